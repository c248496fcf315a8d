# BENCH OF THE 1.0 GHZ GRADE
# tb/svu_1g_tb.sv runs clk_core at 1.0 ns against clk_axi at 1.004 ns and applies every reset at its minimum length
# in ns. Each run starts from a random state of the simulator, seeded by the run's seed.
GRADE_BENCH_DIR = $(BUILD)/grade_bench
GRADE_BENCH_TOP = svu_1g_tb
GRADE_BENCH_TB = tb/svu_1g_tb.sv
GRADE_BENCH_JOBS ?= 4
GRADE_BENCH_TIMEOUT ?= 300
GRADE_BENCH_BAD_PATCH = tests/cases/grade_bench_bad.patch
GRADE_BENCH_BAD_FAILS = tests/cases/grade_bench_bad.fails

GRADE_BENCH_RUNS = \
	test=core_alone,seed=1 \
	test=core_alone,seed=2 \
	test=axi_alone,seed=1 \
	test=axi_alone,seed=2 \
	test=reg_alone,seed=1 \
	test=all_together,seed=1 \
	test=all_together,seed=2 \
	test=sweep_core,seed=1 \
	test=sweep_axi,seed=1 \
	test=sweep_reg,seed=1

GRADE_BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
GRADE_BENCH_SOURCES = $(GRADE_BENCH_RTL) $(wildcard models/*.sv) $(GRADE_BENCH_TB) tb/svu_model.sv tb/svu_axi_memory.sv

GRADE_BENCH_FLAGS = --binary --timing --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
	-DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	-j $(GRADE_BENCH_JOBS) -CFLAGS -O1 --top-module $(GRADE_BENCH_TOP) -o $(GRADE_BENCH_TOP) -Itb

# Build the bench from the RTL under $(1) into $(2)/obj
define grade_bench_build
	mkdir -p $(2); \
	verilator $(GRADE_BENCH_FLAGS) --Mdir $(2)/obj -I$(1)/rtl $(addprefix $(1)/,$(GRADE_BENCH_RTL)) $(wildcard models/*.sv) \
		$(GRADE_BENCH_TB) > $(2)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(2)/build.log; echo "grade bench build failed, see $(2)/build.log"; exit 1; }
endef

# Run every entry of GRADE_BENCH_RUNS with the bench in $(1), GRADE_BENCH_JOBS at a time, leaving one line per run in
# $(1)/NAME.result. A run passes as in make sim: clean exit, BENCH PASS last, no failure printed. A run that failed
# with ERROR lines and BENCH FAIL also gets $(1)/NAME.caught.
define grade_bench_runs
	rm -f $(1)/*.result $(1)/*.caught; \
	run_one() { \
		name=$$1; log=$(1)/run.$$name.log; \
		args=$$(echo "+$$name" | sed 's/,/ +/g'); \
		seed=$$(echo "$$name" | sed -n 's/.*seed=\([0-9]*\).*/\1/p'); \
		start=$$(date +%s%N); \
		timeout $(GRADE_BENCH_TIMEOUT) $(1)/obj/$(GRADE_BENCH_TOP) +verilator+seed+$$seed +verilator+rand+reset+2 $$args \
			> $$log 2>&1; \
		code=$$?; \
		tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
		seconds=$$((tenths / 10)).$$((tenths % 10)); \
		last=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^ *$$' $$log | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then \
			printf 'PASS  %-26s %6s s  %s\n' "$$name" "$$seconds" \
				"$$(grep '^FIGURE ' $$log | cut -d' ' -f2- | tr '\n' ' ' | cut -c 1-400)" > $(1)/$$name.result; \
		else \
			printf 'FAIL  %-26s %6s s  exit %s, %s\n' "$$name" "$$seconds" "$$code" \
				"$$(grep -m 1 -e '^ERROR' -e '%Error' $$log | cut -c 1-160)" > $(1)/$$name.result; \
			if grep -q '^ERROR' $$log && grep -q '^BENCH FAIL' $$log; then touch $(1)/$$name.caught; fi; \
		fi; \
	}; \
	count=0; \
	for name in $(GRADE_BENCH_RUNS); do \
		run_one $$name & \
		count=$$((count + 1)); \
		if [ $$((count % $(GRADE_BENCH_JOBS))) -eq 0 ]; then wait; fi; \
	done; \
	wait; \
	for name in $(GRADE_BENCH_RUNS); do cat $(1)/$$name.result; done
endef

.PHONY: grade-bench grade-bench-build grade-bench-bad

grade-bench-build: $(GRADE_BENCH_DIR)/rtl/obj/$(GRADE_BENCH_TOP)

$(GRADE_BENCH_DIR)/rtl/obj/$(GRADE_BENCH_TOP): $(GRADE_BENCH_SOURCES) design.json
	@$(call grade_bench_build,.,$(GRADE_BENCH_DIR)/rtl)

grade-bench: $(GRADE_BENCH_DIR)/rtl/obj/$(GRADE_BENCH_TOP)
	@$(call grade_bench_runs,$(GRADE_BENCH_DIR)/rtl); \
	passed=$$(cat $(GRADE_BENCH_DIR)/rtl/*.result | grep -c '^PASS'); \
	failed=$$(cat $(GRADE_BENCH_DIR)/rtl/*.result | grep -c '^FAIL'); \
	echo "grade bench: $$passed passed, $$failed failed, logs in $(GRADE_BENCH_DIR)/rtl"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(GRADE_BENCH_RUNS)) ]

# The patch puts a fault into a copy of the RTL. The bench must stop with ERROR lines in exactly the runs of the fails
# list and pass the others.
grade-bench-bad:
	@rm -rf $(GRADE_BENCH_DIR)/bad; mkdir -p $(GRADE_BENCH_DIR)/bad; \
	cp -r rtl $(GRADE_BENCH_DIR)/bad/; \
	patch -d $(GRADE_BENCH_DIR)/bad -p1 --quiet --forward < $(GRADE_BENCH_BAD_PATCH) \
		|| { echo "grade bench bad: FAIL, $(GRADE_BENCH_BAD_PATCH) does not apply"; exit 1; }; \
	$(call grade_bench_build,$(GRADE_BENCH_DIR)/bad,$(GRADE_BENCH_DIR)/bad); \
	$(call grade_bench_runs,$(GRADE_BENCH_DIR)/bad); \
	expected=$$(grep -v '^ *$$' $(GRADE_BENCH_BAD_FAILS) | sort | tr '\n' ' '); \
	caught=$$(cd $(GRADE_BENCH_DIR)/bad && ls *.caught 2> /dev/null | sed 's/\.caught$$//' | sort | tr '\n' ' '); \
	failed=$$(cat $(GRADE_BENCH_DIR)/bad/*.result | grep '^FAIL' | awk '{print $$2}' | sort | tr '\n' ' '); \
	if [ -n "$$expected" ] && [ "$$caught" = "$$expected" ] && [ "$$failed" = "$$expected" ]; then \
		echo "grade bench bad: PASS, the fault is caught in $$caught"; \
	else \
		echo "grade bench bad: FAIL, expected to fail: $$expected"; \
		echo "  failed with ERROR lines: $$caught"; \
		echo "  failed in any way: $$failed"; \
		exit 1; \
	fi
