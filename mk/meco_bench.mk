# BENCH OF THE METAL-ONLY ECO
# The added test spill_low_idle must fail on svu_lp with a spill write seen on
# AXI and pass on svu_lp_meco, where every locked run must pass too. It runs
# alone and after the host test of the sign-off runs. Every run uses
# the patched bench that MECO_DESIGN names.
MECO_BENCH_DIR ?= $(BUILD)/meco_bench
MECO_BENCH_JOBS ?= 4
MECO_BENCH_TIMEOUT ?= 600
MECO_DESIGN ?= $(MECO_BUILD)/design.json
MECO_ADDED_TEST = $(patsubst +then=%,%,$(MECO_TEST))
MECO_ALONE_RUN = +test=$(MECO_ADDED_TEST)
MECO_JOINT_RUN = $(MECO_HOST_RUN) $(MECO_TEST)
MECO_BENCH_ERROR = ^ERROR .* test=$(MECO_ADDED_TEST): spill write on AXI
MECO_BASE_DESIGN ?= $(LP_BUILD)/design.json
MECO_BASE_DIR ?= $(MECO_BENCH_DIR)/base

# The flags of make sim, with the object folder and include paths of each build
MECO_BENCH_FLAGS = $(filter-out --Mdir $(SIM_OBJ) -I%,$(SIM_FLAGS))

meco_design = python3 -c "import json; d = json.load(open('$(1)')); v = $(2); print(' '.join(v) if isinstance(v, list) else v)"
meco_run_name = $$(echo "$(1)" | sed 's/^+//; s/ +/,/g')

# The bench sources that MECO_DESIGN names, so that a changed bench is built again
MECO_BENCH_SOURCES := $(if $(wildcard $(MECO_DESIGN)),$(shell python3 -c 'import glob, json, sys; \
	bench = json.load(open(sys.argv[1]))["bench"]; \
	print(" ".join(bench["files"] + [name for folder in bench["inc"] for name in glob.glob(folder + "/*.sv")]))' \
	$(MECO_DESIGN)))

# Both runs of the added test, one a line
meco_added_runs = printf '%s\n' "$(MECO_ALONE_RUN)" "$(MECO_JOINT_RUN)"

# Build the bench of the design description $(1) into $(2)/obj
define meco_bench_build
	rm -rf $(2)/obj; mkdir -p $(2); \
	rtl=$$($(call meco_design,$(1),d['files'])); \
	bench=$$($(call meco_design,$(1),d['bench']['files'])); \
	includes=$$($(call meco_design,$(1),d['bench']['inc'])); \
	verilator $(MECO_BENCH_FLAGS) --Mdir $(2)/obj \
		$$(for dir in $$includes $$(dirname $$rtl | sort -u); do printf -- '-I%s ' $$dir; done) \
		$$rtl $(SIM_MODELS) $$bench > $(2)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(2)/build.log; echo "bench build failed, see $(2)/build.log"; exit 1; }
endef

# Run the bench of $(1) for every line of $(1)/runs.txt, MECO_BENCH_JOBS at a
# time, with a log and a result line per run. A run passes as in make sim.
define meco_bench_runs
	rm -f $(1)/*.result; \
	run_one() { \
		name=$(call meco_run_name,$$1); log=$(1)/run.$$name.log; \
		start=$$(date +%s%N); \
		timeout $(MECO_BENCH_TIMEOUT) $(1)/obj/$(SIM_TOP) +verilator+seed+1 $$1 +period_ns=$(SIM_PERIOD) < /dev/null > $$log 2>&1; \
		code=$$?; \
		tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
		seconds=$$((tenths / 10)).$$((tenths % 10)); \
		last=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^ *$$' $$log | tail -n 1); \
		cycles=$$(sed -n 's/^SUMMARY .* \(cycles=[0-9]*\) .*/\1/p' $$log); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then \
			printf 'PASS  %-24s %6s s  %s %s\n' "$$name" "$$seconds" "$$cycles" \
				"$$(grep '^FIGURE ' $$log | cut -d' ' -f2- | tr '\n' ' ')" > $(1)/$$name.result; \
		else \
			printf 'FAIL  %-24s %6s s  exit %s, %s %s\n' "$$name" "$$seconds" "$$code" "$$cycles" \
				"$$(grep -m 1 -e '^ERROR' -e '%Error' $$log | cut -c 1-220)" > $(1)/$$name.result; \
		fi; \
	}; \
	count=0; \
	while IFS= read -r args; do \
		run_one "$$args" & \
		count=$$((count + 1)); \
		if [ $$((count % $(MECO_BENCH_JOBS))) -eq 0 ]; then wait; fi; \
	done < $(1)/runs.txt; \
	wait; \
	while IFS= read -r args; do cat $(1)/$(call meco_run_name,$$args).result; done < $(1)/runs.txt
endef

# The run logged in $(1) must end in BENCH FAIL, and its first failure must be
# the spill write, so that a run that failed to reach the window never counts.
define meco_expect_spill_write
	first=$$(grep -m 1 -e '^ERROR' -e '%Error' -e '%Fatal' $(1)); \
	if grep -q '^BENCH FAIL' $(1) && echo "$$first" | grep -q -E '$(MECO_BENCH_ERROR)'; then \
		echo "$(2): PASS, the added test fails as it must: $$(echo "$$first" | cut -c 1-240)"; \
	else \
		echo "$(2): FAIL, expected BENCH FAIL with a spill write on AXI first, got: $${first:-no ERROR line}"; \
		echo "  $$(grep '^SUMMARY' $(1) || echo 'no SUMMARY line'), log $(1)"; \
		exit 1; \
	fi
endef

.PHONY: bench-meco bench-meco-base bench-meco-netlist bench-meco-netlist-base

# SVU_LP_MECO
$(MECO_BENCH_DIR)/meco/obj/$(SIM_TOP): $(MECO_DESIGN) $(MECO_BENCH_SOURCES) $(SIM_MODELS)
	@$(call meco_bench_build,$<,$(MECO_BENCH_DIR)/meco)

bench-meco: $(MECO_BENCH_DIR)/meco/obj/$(SIM_TOP)
	@$(call meco_design,$(MECO_DESIGN),'\n'.join(d['bench']['plusargs'])) > $(MECO_BENCH_DIR)/meco/runs.txt; \
	$(call meco_bench_runs,$(MECO_BENCH_DIR)/meco) | tee $(MECO_BENCH_DIR)/meco/results.txt; \
	passed=$$(grep -c '^PASS' $(MECO_BENCH_DIR)/meco/results.txt); \
	failed=$$(grep -c -v '^PASS' $(MECO_BENCH_DIR)/meco/results.txt); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $$(wc -l < $(MECO_BENCH_DIR)/meco/runs.txt) ]

# SVU_LP
# The ECO's design description with the files of MECO_BASE_DESIGN and the two
# runs of the added test. With MECO_BASE_DESIGN=$(MECO_BUILD)/design.json it
# runs on the fixed RTL, where this target must fail.
$(MECO_BASE_DIR)/design.json: $(MECO_DESIGN) $(MECO_BASE_DESIGN)
	mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = json.load(open(sys.argv[2]))["files"]; design["bench"]["plusargs"] = sys.argv[4:]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(MECO_DESIGN) $(MECO_BASE_DESIGN) $@ \
	  "$(MECO_ALONE_RUN)" "$(MECO_JOINT_RUN)"

$(MECO_BASE_DIR)/obj/$(SIM_TOP): $(MECO_BASE_DIR)/design.json $(MECO_BENCH_SOURCES) $(SIM_MODELS)
	@$(call meco_bench_build,$<,$(MECO_BASE_DIR))

bench-meco-base: $(MECO_BASE_DIR)/obj/$(SIM_TOP)
	@$(meco_added_runs) > $(MECO_BASE_DIR)/runs.txt; \
	$(call meco_bench_runs,$(MECO_BASE_DIR)); \
	status=0; \
	while IFS= read -r args; do \
		( $(call meco_expect_spill_write,$(MECO_BASE_DIR)/run.$(call meco_run_name,$$args).log,bench-meco-base $$args) ) \
			|| status=1; \
	done < $(MECO_BASE_DIR)/runs.txt; \
	exit $$status

# NETLISTS
# The two runs of the added test on a synthesized netlist, in the simulator of
# the netlist checks with the kit's cell models, prepared as for the reset
# check. The netlists are never remade from here.
MECO_NETLIST ?= $(MECO_RESULTS)/synth.v
MECO_BASE_NETLIST = $(LP_RESULTS)/synth.v
MECO_NETLIST_TIMEOUT ?= 1800
MECO_BENCH_TB = $$($(call meco_design,$(MECO_DESIGN),d['bench']['inc'][0]))

# Run both on the netlist $(1) in the folder $(2), one log each. The kit
# ships its cell models in RVT only, so each threshold gets a renamed copy,
# with the shared primitives written once. The bench comes first, so that the
# models' timescale does not reach its clocks.
define meco_netlist_runs
	test -f $(1) || { echo "netlist $(1) is missing"; exit 1; }; \
	[ -n "$(RESET_X_KIT_MODELS)" ] || { echo "no cell models in $(FLOW_HOME)"; exit 1; }; \
	bench=$(MECO_BENCH_TB); \
	[ -f "$$bench/svu_tb.sv" ] || { echo "no bench in '$$bench', from $(MECO_DESIGN)"; exit 1; }; \
	rm -rf $(2); mkdir -p $(2)/cells; \
	awk '/^primitive /{inside=1; keep=!seen[$$2]++} inside && keep {print} /^endprimitive/{inside=0}' \
		$(RESET_X_KIT_MODELS) > $(2)/cells/primitives.v; \
	for vt in R L SL; do \
		awk '/^primitive /{inside=1} !inside {print} /^endprimitive/{inside=0}' $(RESET_X_KIT_MODELS) \
			| sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(2)/cells/cells_$$vt.v; \
	done; \
	printf '%s\n' -I$$bench $$bench/svu_tb.sv $(2)/cells/primitives.v $(2)/cells/cells_R.v \
		$(2)/cells/cells_L.v $(2)/cells/cells_SL.v $(filter-out %_ASAP7_75t_L.sv,$(SIM_MODELS)) $(1) > $(2)/files.f; \
	$(meco_added_runs) > $(2)/runs.txt; \
	while IFS= read -r args; do \
		log=$(2)/run.$(call meco_run_name,$$args).log; \
		start=$$(date +%s); \
		$(SCAN_SIM) -f $(2)/files.f --top $(SIM_TOP) $$args +period_ns=$(SIM_PERIOD) < /dev/null > $$log 2>&1; \
		echo "$(1) $$args: exit $$? after $$(( $$(date +%s) - start )) s, $$(grep '^SUMMARY' $$log | grep -o 'cycles=[0-9]*')"; \
	done < $(2)/runs.txt
endef

# The netlist simulator's command stands with the scan check's, so that its
# cache is moved into each target's folder here.
bench-meco-netlist-base: SCAN_DIR = $(MECO_BENCH_DIR)/netlist_base
bench-meco-netlist-base: SCAN_TIMEOUT = $(MECO_NETLIST_TIMEOUT)
bench-meco-netlist-base: $(MECO_DESIGN)
	@$(call meco_netlist_runs,$(MECO_BASE_NETLIST),$(MECO_BENCH_DIR)/netlist_base); \
	status=0; \
	while IFS= read -r args; do \
		( $(call meco_expect_spill_write,$(MECO_BENCH_DIR)/netlist_base/run.$(call meco_run_name,$$args).log,bench-meco-netlist-base $$args) ) \
			|| status=1; \
	done < $(MECO_BENCH_DIR)/netlist_base/runs.txt; \
	exit $$status

# A netlist run passes as in make sim, and the simulator's own errors fail it too
bench-meco-netlist: SCAN_DIR = $(MECO_BENCH_DIR)/netlist
bench-meco-netlist: SCAN_TIMEOUT = $(MECO_NETLIST_TIMEOUT)
bench-meco-netlist: $(MECO_DESIGN)
	@$(call meco_netlist_runs,$(MECO_NETLIST),$(MECO_BENCH_DIR)/netlist); \
	status=0; \
	while IFS= read -r args; do \
		log=$(MECO_BENCH_DIR)/netlist/run.$(call meco_run_name,$$args).log; \
		last=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^ *$$' $$log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^ERROR' -e ': error:' $$log; then \
			echo "bench-meco-netlist $$args: PASS on $(MECO_NETLIST)"; \
		else \
			echo "bench-meco-netlist $$args: FAIL on $(MECO_NETLIST), $$(grep -m 1 -e '^ERROR' -e 'rror' $$log | cut -c 1-200)"; \
			status=1; \
		fi; \
	done < $(MECO_BENCH_DIR)/netlist/runs.txt; \
	exit $$status

# ROUTED NETLIST
# Every locked run of the ECO's bench on its routed netlist, in the simulator
# of the netlist checks with the kit's cell models, MECO_ROUTED_JOBS at a
# time. This stands in for the sign-off command's gate-level run of the
# directed test (signoff/pending). Tap, fill and decap cells hold no logic and
# have no model, so they are taken out first. The bad case swaps the first
# spare XNOR of the edit for an XOR, and its run of the added test must fail
# on the spill write.
MECO_ROUTED_DIR = $(MECO_BENCH_DIR)/routed
MECO_ROUTED_NETLIST ?= $(MECO_RESULTS)/final.v
MECO_ROUTED_JOBS ?= 4
MECO_PHYSICAL_CELLS = (TAPCELL|FILLER|FILLERxp5|DECAPx[0-9]+)_ASAP7_75t_(L|R|SL)

.PHONY: bench-meco-routed bench-meco-routed-bad

# Run every line of $(2)/runs.txt on the netlist $(1), one log and one result each
define meco_routed_runs
	test -f $(1) || { echo "netlist $(1) is missing"; exit 1; }; \
	[ -n "$(RESET_X_KIT_MODELS)" ] || { echo "no cell models in $(FLOW_HOME)"; exit 1; }; \
	bench=$(MECO_BENCH_TB); \
	[ -f "$$bench/svu_tb.sv" ] || { echo "no bench in '$$bench', from $(MECO_DESIGN)"; exit 1; }; \
	mkdir -p $(2)/cells; rm -f $(2)/*.result $(2)/run.*.log; \
	awk '/^primitive /{inside=1; keep=!seen[$$2]++} inside && keep {print} /^endprimitive/{inside=0}' \
		$(RESET_X_KIT_MODELS) > $(2)/cells/primitives.v; \
	for vt in R L SL; do \
		awk '/^primitive /{inside=1} !inside {print} /^endprimitive/{inside=0}' $(RESET_X_KIT_MODELS) \
			| sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(2)/cells/cells_$$vt.v; \
	done; \
	grep -v -E '^ *$(MECO_PHYSICAL_CELLS) [^ ]+ \(\);$$' $(1) > $(2)/netlist.v; \
	! grep -q -E '$(MECO_PHYSICAL_CELLS)' $(2)/netlist.v || { echo "tap, fill or decap cells left in $(2)/netlist.v"; exit 1; }; \
	printf '%s\n' -I$$bench $$bench/svu_tb.sv $(2)/cells/primitives.v $(2)/cells/cells_R.v \
		$(2)/cells/cells_L.v $(2)/cells/cells_SL.v $(filter-out %_ASAP7_75t_L.sv,$(SIM_MODELS)) $(2)/netlist.v > $(2)/files.f; \
	run_one() { \
		name=$(call meco_run_name,$$1); log=$(2)/run.$$name.log; \
		$(NETLIST_SIM) --cache $(2)/cache.$$name -f $(2)/files.f --top $(SIM_TOP) $$1 +period_ns=$(SIM_PERIOD) \
			< /dev/null > $$log 2>&1; \
		code=$$?; \
		last=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^ *$$' $$log | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^ERROR' -e ': error:' $$log; then \
			echo "PASS  $$name  $$(grep '^SUMMARY' $$log | grep -o 'cycles=[0-9]*')" > $(2)/$$name.result; \
		else \
			echo "FAIL  $$name  exit $$code, $$(grep -m 1 -e '^ERROR' -e 'rror' $$log | cut -c 1-200)" > $(2)/$$name.result; \
		fi; \
	}; \
	count=0; \
	while IFS= read -r args; do \
		run_one "$$args" & \
		count=$$((count + 1)); \
		if [ $$((count % $(MECO_ROUTED_JOBS))) -eq 0 ]; then wait; fi; \
	done < $(2)/runs.txt; \
	wait; \
	while IFS= read -r args; do cat $(2)/$(call meco_run_name,$$args).result; done < $(2)/runs.txt
endef

bench-meco-routed: SCAN_TIMEOUT = $(MECO_NETLIST_TIMEOUT)
bench-meco-routed: $(MECO_DESIGN)
	@rm -rf $(MECO_ROUTED_DIR)/good; mkdir -p $(MECO_ROUTED_DIR)/good; \
	$(call meco_design,$(MECO_DESIGN),'\n'.join(d['bench']['plusargs'])) > $(MECO_ROUTED_DIR)/good/runs.txt; \
	$(call meco_routed_runs,$(MECO_ROUTED_NETLIST),$(MECO_ROUTED_DIR)/good) | tee $(MECO_ROUTED_DIR)/good/results.txt; \
	passed=$$(grep -c '^PASS' $(MECO_ROUTED_DIR)/good/results.txt); \
	failed=$$(grep -c -v '^PASS' $(MECO_ROUTED_DIR)/good/results.txt); \
	echo "bench-meco-routed: $$passed passed, $$failed failed on $(MECO_ROUTED_NETLIST)"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $$(wc -l < $(MECO_ROUTED_DIR)/good/runs.txt) ]

bench-meco-routed-bad: SCAN_TIMEOUT = $(MECO_NETLIST_TIMEOUT)
bench-meco-routed-bad: $(MECO_DESIGN)
	@rm -rf $(MECO_ROUTED_DIR)/bad; mkdir -p $(MECO_ROUTED_DIR)/bad; \
	spare=$$(sed -n 's/^connect: \([^/]*\)\/A (XNOR2x1_ASAP7_75t_L) .*/\1/p' $(MECO_EDIT)/edit.rpt | head -n 1); \
	[ -n "$$spare" ] || { echo "no spare XNOR in $(MECO_EDIT)/edit.rpt"; exit 1; }; \
	sed "s/^ *XNOR2x1_ASAP7_75t_L $$spare (/ XOR2x1_ASAP7_75t_L $$spare (/" $(MECO_ROUTED_NETLIST) > $(MECO_ROUTED_DIR)/bad.v; \
	[ $$(grep -c "^ XOR2x1_ASAP7_75t_L $$spare (" $(MECO_ROUTED_DIR)/bad.v) -eq 1 ] || { echo "spare $$spare not swapped"; exit 1; }; \
	echo "$(MECO_JOINT_RUN)" > $(MECO_ROUTED_DIR)/bad/runs.txt; \
	$(call meco_routed_runs,$(MECO_ROUTED_DIR)/bad.v,$(MECO_ROUTED_DIR)/bad); \
	$(call meco_expect_spill_write,$(MECO_ROUTED_DIR)/bad/run.$(call meco_run_name,$(MECO_JOINT_RUN)).log,bench-meco-routed-bad with $$spare as XOR)
