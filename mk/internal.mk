# INTERNAL-STATE CHECKS
# The assertions of tb/svu_tb_internal.sv are bound into the units of a Verilator build of a bench. Each case runs
# on the unchanged RTL, where it must pass and reach its counter, and on a copy of rtl/ with its fault patch, where it
# must stop on one of these assertions.
INTERNAL_DIR = $(BUILD)/internal
INTERNAL_JOBS ?= 4
INTERNAL_TIMEOUT ?= 120
INTERNAL_CHECKS ?= tb/svu_tb_internal.sv
INTERNAL_CANCEL_TB = tb/svu_cancel_tb.sv

# The RTL is read from $(INTERNAL_SOURCE)/rtl, which internal-checks-lp points at the revision's patched copy.
INTERNAL_SOURCE ?= .
INTERNAL_RTL ?= $(SIM_RTL)

# Case, bench top, plusargs (commas for spaces) and the counter that the run must raise on the unchanged RTL
INTERNAL_CASES = \
	mutant_26:svu_cancel_tb::u_spill.u_internal_checks.opened_landings[2][1] \
	mutant_90:svu_tb:+test=reset_reg:u_reg_reset_sync.u_internal_checks.releases \
	mutant_95:svu_tb:+test=directed:g_pipe[2].u_pipe.u_internal_checks.dropped_pushes \
	mutant_7:svu_tb:+test=reset_axi:u_axi.u_spill_done_fifo.u_internal_checks.cleared_write_pointers \
	mutant_10:svu_cancel_tb:+test=register_release:u_regs.u_internal_checks.early_requests

# The C++ is built without optimization, since the runs are short and the builds are most of the time.
INTERNAL_FLAGS = --binary --timing --assert --timescale $(SIM_TIMESCALE) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	-DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	-j $(INTERNAL_JOBS) -CFLAGS -O0 $(addprefix -I,$(SIM_TB_INC))

.PHONY: internal-checks internal-checks-lp

# build SOURCE DIR TOP builds TOP from SOURCE/rtl into DIR, once, and run DIR TOP ARGS leaves code, seconds, log and
# last for one run. A run passes as in make sim, and a fault counts as caught only when an assertion of the checks
# file stops its run.
internal-checks:
	@rm -rf $(INTERNAL_DIR); mkdir -p $(INTERNAL_DIR)/rtl; \
	build() { \
		case "$$3" in svu_tb) bench="$(SIM_TB)" ;; *) bench="$(INTERNAL_CANCEL_TB)" ;; esac; \
		[ -x $$2/$$3/$$3 ] && return 0; \
		verilator $(INTERNAL_FLAGS) --top-module $$3 -o $$3 --Mdir $$2/$$3 \
			$$(for file in $(INTERNAL_RTL); do printf '%s ' $$1/$$file; done) $(SIM_MODELS) $$bench $(INTERNAL_CHECKS) \
			> $$2/$$3.build.log 2>&1; \
	}; \
	run() { \
		log=$$1/$$2.$$(echo "$${3:-sweep}" | sed 's/^+//; s/,+/,/g').log; \
		start=$$(date +%s%N); \
		timeout $(INTERNAL_TIMEOUT) $$1/$$2/$$2 +verilator+seed+1 $$(echo "$$3" | tr ',' ' ') +period_ns=$(SIM_PERIOD) \
			> $$log 2>&1; \
		code=$$?; \
		tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
		seconds=$$((tenths / 10)).$$((tenths % 10)); \
		last=$$(grep -v -e '^FIGURE ' -e '^COVER ' -e '^- ' -e '^ *$$' $$log | tail -n 1); \
	}; \
	passed=0; caught=0; failed=0; \
	\
	for entry in $(INTERNAL_CASES); do \
		name=$${entry%%:*}; rest=$${entry#*:}; top=$${rest%%:*}; rest=$${rest#*:}; args=$${rest%%:*}; counter=$${rest#*:}; \
		\
		dir=$(INTERNAL_DIR)/rtl; \
		if ! build $(INTERNAL_SOURCE) $$dir $$top; then \
			failed=$$((failed + 1)); \
			printf 'FAIL  %-10s %-14s build failed, see %s\n' rtl $$top $$dir/$$top.build.log; \
			continue; \
		fi; \
		run $$dir $$top "$$args"; \
		count=$$(grep -F "$$counter " $$log | awk '{ total += $$NF } END { print total + 0 }'); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log \
			&& [ $$count -gt 0 ]; then \
			passed=$$((passed + 1)); \
			printf 'PASS  %-10s %-14s %-16s %5s s  %s %s\n' rtl $$top "$${args:-sweep}" $$seconds $$counter $$count; \
		else \
			failed=$$((failed + 1)); \
			printf 'FAIL  %-10s %-14s %-16s %5s s  exit %s, %s %s, %s\n' rtl $$top "$${args:-sweep}" $$seconds $$code \
				$$counter $$count "$$(grep -m 1 -e '^ERROR' -e '%Error' $$log | cut -c 1-160)"; \
		fi; \
		\
		dir=$(INTERNAL_DIR)/$$name; \
		mkdir -p $$dir; cp -r $(INTERNAL_SOURCE)/rtl $$dir/; \
		if ! patch -d $$dir -p1 --quiet --forward < tests/cases/$$name.patch > $$dir/patch.log 2>&1; then \
			failed=$$((failed + 1)); \
			printf 'FAIL  %-10s tests/cases/%s.patch does not apply\n' $$name $$name; \
			continue; \
		fi; \
		if ! build $$dir $$dir $$top; then \
			failed=$$((failed + 1)); \
			printf 'FAIL  %-10s %-14s build failed, see %s\n' $$name $$top $$dir/$$top.build.log; \
			continue; \
		fi; \
		run $$dir $$top "$$args"; \
		assertion=$$(grep -m 1 'Assertion failed in .*INTERNAL' $$log | sed 's/.*Assertion failed in \([^:]*\):.*/\1/'); \
		if [ -n "$$assertion" ] && [ $$code -ne 0 ]; then \
			caught=$$((caught + 1)); \
			printf 'PASS  %-10s %-14s %-16s %5s s  caught by %s\n' $$name $$top "$${args:-sweep}" $$seconds "$$assertion"; \
		else \
			failed=$$((failed + 1)); \
			printf 'FAIL  %-10s %-14s %-16s %5s s  survived: exit %s, last line %s\n' $$name $$top "$${args:-sweep}" \
				$$seconds $$code "$$last"; \
		fi; \
	done; \
	\
	echo "internal checks: $$passed runs passed on the RTL, $$caught faults caught, $$failed failed"; \
	[ $$failed -eq 0 ]

# The same cases on the low-power revision's RTL, each fault patch applied to
# a copy of the patched files.
# A fourth case holds a macro clock gate's test enable inverted, which
# leaves that macro clocked every cycle with the same function.
INTERNAL_CASES_LP = $(INTERNAL_CASES) \
	lp_mutant_14:svu_tb:+test=directed:u_axi.u_fill_stage.u_read_gate.u_internal_checks.held_edges

internal-checks-lp: $(BUILD)/svu_lp/design.json
	$(MAKE) --no-print-directory internal-checks INTERNAL_SOURCE=$(LP_BUILD) INTERNAL_RTL="$(LP_FILES)" \
	  INTERNAL_DIR=$(BUILD)/internal_lp INTERNAL_CASES="$(INTERNAL_CASES_LP)" \
	  INTERNAL_CHECKS="$(INTERNAL_CHECKS) tb/svu_tb_internal_lp.sv"
