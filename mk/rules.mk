# DIRECTED RULE TESTS
# tb/svu_rules_tb.sv is built in Verilator once for each RTL set, the released RTL, svu_b16, svu_lp and svu_lp_meco,
# and each of its tests runs on every build. A run passes as in make sim.
RULES_DIR = $(BUILD)/rules
RULES_TB = tb/svu_rules_tb.sv
RULES_TB_FILES = $(RULES_TB) tb/svu_rules_fabric.sv
RULES_TESTS = spill_high rsp_reset fill_wait_slots fill_wait_copy victim_shrink own_shrink held_spill_idle
RULES_SETS = svu svu_b16 svu_lp svu_lp_meco
RULES_JOBS ?= 4
RULES_TIMEOUT ?= 120
RULES_SEED ?= 1

# Listed misses, set:test. Each still runs and prints FAIL, but only a pass
# of a listed miss, or a failure of any other run, fails the target.
RULES_MISSES =

# Prerequisites name the files themselves, since mk/sim.mk, mk/lp.mk and mk/meco.mk may be read after this file.
RULES_SOURCES = $(RULES_TB_FILES) $(wildcard rtl/*.sv) $(wildcard models/*.sv)

RULES_FLAGS = --binary --timing --timescale $(SIM_TIMESCALE) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	-DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	-j $(RULES_JOBS) -CFLAGS -O1 -Itb --top-module svu_rules_tb -o svu_rules_tb

# rules_build SET FILES. Verilator leaves the binary alone when its C++ is unchanged, so the binary is touched.
define rules_build
	@mkdir -p $(RULES_DIR)/$(1)
	@verilator $(RULES_FLAGS) --Mdir $(RULES_DIR)/$(1) $(2) $(wildcard models/*.sv) $(RULES_TB) \
		> $(RULES_DIR)/$(1).build.log 2>&1 \
		|| { grep -m 20 '%Error' $(RULES_DIR)/$(1).build.log; echo "rule bench build failed, see $(RULES_DIR)/$(1).build.log"; \
		     exit 1; }
	@touch $(RULES_DIR)/$(1)/svu_rules_tb
endef

$(RULES_DIR)/svu/svu_rules_tb: $(RULES_SOURCES) design.json
	$(call rules_build,svu,$(SIM_RTL))

$(RULES_DIR)/svu_b16/svu_rules_tb: $(RULES_SOURCES) design.json $(BUILD)/svu_b16/rtl/svu.sv
	$(call rules_build,svu_b16,$(patsubst rtl/svu.sv,$(B16_TOP),$(SIM_RTL)))

$(RULES_DIR)/svu_lp/svu_rules_tb: $(RULES_SOURCES) $(BUILD)/svu_lp/rtl/patched.txt
	$(call rules_build,svu_lp,$(LP_RTL))

$(RULES_DIR)/svu_lp_meco/svu_rules_tb: $(RULES_SOURCES) $(BUILD)/svu_lp_meco/rtl/patched.txt
	$(call rules_build,svu_lp_meco,$(MECO_RTL))

.PHONY: rules-tests

# A set whose bench does not build fails each of its tests. The runs of one set go side by side in groups of
# RULES_JOBS, and print in the order of RULES_TESTS.
rules-tests:
	@mkdir -p $(RULES_DIR); passed=0; failed=0; missed=0; \
	for set in $(RULES_SETS); do \
		if ! $(MAKE) --no-print-directory $(RULES_DIR)/$$set/svu_rules_tb > $(RULES_DIR)/$$set.make.log 2>&1; then \
			for test in $(RULES_TESTS); do \
				failed=$$((failed + 1)); \
				printf 'FAIL  %-12s %-16s build failed, see %s\n' $$set $$test $(RULES_DIR)/$$set.make.log; \
			done; \
			continue; \
		fi; \
		started=0; \
		for test in $(RULES_TESTS); do \
			[ $$started -gt 0 ] && [ $$((started % $(RULES_JOBS))) -eq 0 ] && wait; \
			started=$$((started + 1)); \
			( log=$(RULES_DIR)/$$set.$$test.log; start=$$(date +%s%N); \
			  timeout $(RULES_TIMEOUT) $(RULES_DIR)/$$set/svu_rules_tb +verilator+seed+$(RULES_SEED) +test=$$test \
				+seed=$(RULES_SEED) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
			  echo "$$? $$(( ($$(date +%s%N) - start) / 100000000 ))" > $$log.code ) & \
		done; \
		wait; \
		for test in $(RULES_TESTS); do \
			log=$(RULES_DIR)/$$set.$$test.log; \
			read code tenths < $$log.code; \
			seconds=$$((tenths / 10)).$$((tenths % 10)); \
			last=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^ *$$' $$log | tail -n 1); \
			case " $(RULES_MISSES) " in *" $$set:$$test "*) listed=1 ;; *) listed=0 ;; esac; \
			if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then \
				if [ $$listed -eq 1 ]; then failed=$$((failed + 1)); note='  (a listed miss that passes)'; \
				else passed=$$((passed + 1)); note=''; fi; \
				printf 'PASS  %-12s %-16s %5s s  %s%s\n' $$set $$test $$seconds "$$(grep '^FIGURE ' $$log | cut -d' ' -f2- | tr '\n' ' ')" "$$note"; \
			else \
				if [ $$listed -eq 1 ]; then missed=$$((missed + 1)); note='listed miss, '; \
				else failed=$$((failed + 1)); note=''; fi; \
				printf 'FAIL  %-12s %-16s %5s s  %sexit %s, %s\n' $$set $$test $$seconds "$$note" $$code \
					"$$(grep -m 1 -e '^ERROR' -e '%Error' -e '%Fatal' $$log | cut -c 1-200)"; \
			fi; \
		done; \
	done; \
	echo "rule tests: $$passed passed, $$missed listed misses failed, $$failed failed"; \
	[ $$failed -eq 0 ]
