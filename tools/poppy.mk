# BENCH IN POPPY
CI_FLOW_TOOLS += poppy
POPPY_DIR := $(BUILD)/sim/poppy
POPPY_TIMEOUT ?= 1800

.PHONY: sim-poppy

sim-poppy:
	@mkdir -p $(POPPY_DIR); \
	printf '%s\n' $(addprefix -I,$(SIM_TB_INC) $(SIM_RTL_INC) $(sort $(dir $(SIM_RTL)))) \
		$(addprefix -y ,$(sort $(dir $(SIM_RTL)))) +libext+.sv $(SIM_SOURCES) > $(POPPY_DIR)/files.f; \
	python3 -c "import json; [print(a) for a in json.load(open('design.json'))['bench']['plusargs']]" | { \
	passed=0; failed=0; \
	while IFS= read -r args; do \
		name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
		case "$$name" in *"$(SIM_ONLY)"*) ;; *) continue ;; esac; \
		log=$(POPPY_DIR)/run.$$name.log; \
		timeout $(POPPY_TIMEOUT) poppy sim --timescale $(SIM_TIMESCALE) --threads 1 --cache $(POPPY_DIR)/cache \
			-f $(POPPY_DIR)/files.f --top $(SIM_TOP) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
		code=$$?; \
		last=$$(grep -v -e '^FIGURE ' -e '^ *$$' $$log | grep -v '^poppy' | tail -n 1); \
		if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			passed=$$((passed + 1)); \
			printf 'PASS  %-24s %s\n' "$$name" "$$(grep '^FIGURE ' $$log | cut -d' ' -f2- | tr '\n' ' ')"; \
		else \
			failed=$$((failed + 1)); \
			printf 'FAIL  %-24s exit %s, %s\n' "$$name" "$$code" "$$(grep -m 1 -e '^ERROR' -e 'rror' $$log | cut -c 1-160)"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]; }

# RESET CHECK IN POPPY
# Every register and memory starts at X, and a run passes only when it exits
# cleanly, prints no error and ends with its pass line.
RESET_X_DIR := $(BUILD)/reset_x
RESET_X_TB := tb/svu_reset_x_tb.sv
RESET_X_TIMEOUT ?= 300
RESET_X_SIM = timeout $(RESET_X_TIMEOUT) poppy sim --timescale 1ns/1ps --threads 1 --seed 1 --top svu_reset_x_tb
RESET_X_BAD_PATCH := tests/cases/reset_x_bad.patch
RESET_X_BAD_OUTPUTS := tests/cases/reset_x_bad.outputs
RESET_X_NETLIST ?= $(FLOW_RESULTS)/synth.v
RESET_X_KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

# Run $(1) on the sources $(2) with the options $(3), leaving the exit code in
# code. The bench comes first, so that the cell models' timescale does not
# reach its clocks.
define reset_x_run
	mkdir -p $(RESET_X_DIR)/$(1); \
	printf '%s\n' $(RESET_X_TB) $(2) > $(RESET_X_DIR)/$(1)/files.f; \
	$(RESET_X_SIM) $(3) --cache $(RESET_X_DIR)/$(1)/cache -f $(RESET_X_DIR)/$(1)/files.f \
		> $(RESET_X_DIR)/$(1).log 2>&1; \
	code=$$?; \
	{ grep -e '^CASE ' -e '^RESET-X ' -e '^ERROR' -e '^FATAL' -e ': error:' $(RESET_X_DIR)/$(1).log; \
	  echo "exit $$code"; } > $(RESET_X_DIR)/$(1).parse; \
	grep -e '^CASE ' -e '^RESET-X ' $(RESET_X_DIR)/$(1).parse
endef

define reset_x_verdict
	if [ $$code -eq 0 ] && grep -q '^RESET-X PASS' $(RESET_X_DIR)/$(1).parse \
		&& ! grep -q -e '^ERROR' -e '^FATAL' -e ': error:' $(RESET_X_DIR)/$(1).parse; then \
		echo "$(1): PASS"; \
	else \
		echo "$(1): FAIL, exit $$code, see $(RESET_X_DIR)/$(1).log"; \
		exit 1; \
	fi
endef

.PHONY: reset-x reset-x-bad reset-x-netlist

reset-x:
	@$(call reset_x_run,rtl,$(SIM_RTL) $(SIM_MODELS),); \
	$(call reset_x_verdict,rtl)

# The patch takes a reset off a copy of the RTL. The bench must fail and name
# every output listed for the fault.
reset-x-bad:
	@rm -rf $(RESET_X_DIR)/bad/rtl; mkdir -p $(RESET_X_DIR)/bad; \
	cp -r rtl $(RESET_X_DIR)/bad/; \
	patch -d $(RESET_X_DIR)/bad -p1 --quiet --forward < $(RESET_X_BAD_PATCH) \
		|| { echo "bad: FAIL, $(RESET_X_BAD_PATCH) does not apply"; exit 1; }; \
	$(call reset_x_run,bad,$(addprefix $(RESET_X_DIR)/bad/,$(SIM_RTL)) $(SIM_MODELS),); \
	missing=$$(grep -v '^ *$$' $(RESET_X_BAD_OUTPUTS) | while read -r name; do \
		grep -q "^ERROR: .* X on $$name at " $(RESET_X_DIR)/bad.parse || echo "$$name"; done); \
	if [ $$code -ne 0 ] && grep -q '^RESET-X FAIL' $(RESET_X_DIR)/bad.parse \
		&& ! grep -q ': error:' $(RESET_X_DIR)/bad.parse \
		&& [ -s $(RESET_X_BAD_OUTPUTS) ] && [ -z "$$missing" ]; then \
		echo "bad: PASS, the fault is found on $$(grep -v '^ *$$' $(RESET_X_BAD_OUTPUTS) | tr '\n' ' ')"; \
	else \
		echo "bad: FAIL, exit $$code, not named: $$(echo $$missing | tr '\n' ' ')"; \
		exit 1; \
	fi

# The kit ships cell models in RVT only, so each threshold gets a renamed
# copy, with the shared primitives written once. These replace the models of
# kit cells in models/.
reset-x-netlist: $(RESET_X_NETLIST)
	@[ -n "$(RESET_X_KIT_MODELS)" ] || { echo "netlist: FAIL, no cell models in $(FLOW_HOME)"; exit 1; }; \
	cells=$(RESET_X_DIR)/netlist/cells; \
	rm -rf $$cells; mkdir -p $$cells; \
	awk '/^primitive /{inside=1; keep=!seen[$$2]++} inside && keep {print} /^endprimitive/{inside=0}' \
		$(RESET_X_KIT_MODELS) > $$cells/primitives.v; \
	for vt in R L SL; do \
		awk '/^primitive /{inside=1} !inside {print} /^endprimitive/{inside=0}' $(RESET_X_KIT_MODELS) \
			| sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $$cells/cells_$$vt.v; \
	done; \
	$(call reset_x_run,netlist,$$cells/primitives.v $$cells/cells_R.v $$cells/cells_L.v $$cells/cells_SL.v \
		$(filter-out %_ASAP7_75t_L.sv,$(SIM_MODELS)) $(RESET_X_NETLIST),-nospecify); \
	$(call reset_x_verdict,netlist)

# GRADE BENCH IN POPPY
# The runs of mk/grade_bench.mk in four states: every register and memory
# starts at X, so an unknown that reaches a checked output fails the run, and
# no random start state can hide a missing reset. A run passes as in
# grade-bench.
GRADE_POPPY_DIR := $(BUILD)/grade_bench/poppy
GRADE_POPPY_TIMEOUT ?= 600

# Run every entry of GRADE_BENCH_RUNS on the RTL under $(1), with results in
# $(2), GRADE_BENCH_JOBS at a time.
define grade_poppy_runs
	mkdir -p $(2); rm -f $(2)/*.result $(2)/*.caught; \
	printf '%s\n' -Itb -I$(1)/rtl $(addprefix $(1)/,$(GRADE_BENCH_RTL)) $(wildcard models/*.sv) $(GRADE_BENCH_TB) \
		> $(2)/files.f; \
	run_one() { \
		name=$$1; log=$(2)/run.$$name.log; \
		args=$$(echo "+$$name" | sed 's/,/ +/g'); \
		seed=$$(echo "$$name" | sed -n 's/.*seed=\([0-9]*\).*/\1/p'); \
		timeout $(GRADE_POPPY_TIMEOUT) poppy sim --timescale 1ns/1ps --threads 1 --seed $$seed \
			--cache $(2)/cache.$$name -f $(2)/files.f --top $(GRADE_BENCH_TOP) $$args > $$log 2>&1; \
		code=$$?; \
		last=$$(grep -v -e '^FIGURE ' -e '^SUMMARY ' -e '^- ' -e '^ *$$' -e '^poppy' $$log | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^ERROR' -e ': error:' $$log; then \
			printf 'PASS  %-26s %s\n' "$$name" "$$(grep '^SUMMARY ' $$log | cut -c 1-200)" > $(2)/$$name.result; \
		else \
			printf 'FAIL  %-26s exit %s, %s\n' "$$name" "$$code" \
				"$$(grep -m 1 -e '^ERROR' -e 'rror' $$log | cut -c 1-160)" > $(2)/$$name.result; \
			if grep -q '^ERROR' $$log && grep -q '^BENCH FAIL' $$log; then touch $(2)/$$name.caught; fi; \
		fi; \
	}; \
	count=0; \
	for name in $(GRADE_BENCH_RUNS); do \
		run_one $$name & \
		count=$$((count + 1)); \
		if [ $$((count % $(GRADE_BENCH_JOBS))) -eq 0 ]; then wait; fi; \
	done; \
	wait; \
	for name in $(GRADE_BENCH_RUNS); do cat $(2)/$$name.result; done
endef

.PHONY: grade-bench-4state grade-bench-4state-bad

grade-bench-4state:
	@$(call grade_poppy_runs,.,$(GRADE_POPPY_DIR)/rtl); \
	passed=$$(cat $(GRADE_POPPY_DIR)/rtl/*.result | grep -c '^PASS'); \
	failed=$$(cat $(GRADE_POPPY_DIR)/rtl/*.result | grep -c '^FAIL'); \
	echo "grade bench in four states: $$passed passed, $$failed failed, logs in $(GRADE_POPPY_DIR)/rtl"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(GRADE_BENCH_RUNS)) ]

# The fault of grade-bench-bad must be caught in four states too, in exactly
# the runs of its fails list.
grade-bench-4state-bad:
	@rm -rf $(GRADE_POPPY_DIR)/bad; mkdir -p $(GRADE_POPPY_DIR)/bad; \
	cp -r rtl $(GRADE_POPPY_DIR)/bad/; \
	patch -d $(GRADE_POPPY_DIR)/bad -p1 --quiet --forward < $(GRADE_BENCH_BAD_PATCH) \
		|| { echo "grade bench in four states, bad: FAIL, $(GRADE_BENCH_BAD_PATCH) does not apply"; exit 1; }; \
	$(call grade_poppy_runs,$(GRADE_POPPY_DIR)/bad,$(GRADE_POPPY_DIR)/bad); \
	expected=$$(grep -v '^ *$$' $(GRADE_BENCH_BAD_FAILS) | sort | tr '\n' ' '); \
	caught=$$(cd $(GRADE_POPPY_DIR)/bad && ls *.caught 2> /dev/null | sed 's/\.caught$$//' | sort | tr '\n' ' '); \
	failed=$$(cat $(GRADE_POPPY_DIR)/bad/*.result | grep '^FAIL' | awk '{print $$2}' | sort | tr '\n' ' '); \
	if [ -n "$$expected" ] && [ "$$caught" = "$$expected" ] && [ "$$failed" = "$$expected" ]; then \
		echo "grade bench in four states, bad: PASS, the fault is caught in $$caught"; \
	else \
		echo "grade bench in four states, bad: FAIL, expected to fail: $$expected"; \
		echo "  failed with ERROR lines: $$caught"; \
		echo "  failed in any way: $$failed"; \
		exit 1; \
	fi
