# SCAN SHIFT
# The chains of the routed netlist are traced against the flow's chain list
# and then shifted in poppy from X with the kit's cell models. The check
# reads the trace record and the log, so a trace fault still lets the
# simulation run and both are reported.
SCAN_DIR = $(BUILD)/scan
SCAN_TIMEOUT ?= 900
SCAN_NETLIST = $(FLOW_RESULTS)/final.v
SCAN_CHAINS = $(FLOW_RESULTS)/scan_chains.txt
SCAN_SIM = timeout $(SCAN_TIMEOUT) poppy sim -nospecify --timescale 1ns/1ps --threads 1 --cache $(SCAN_DIR)/cache

# The same simulator without a cache folder, for runs that go side by side,
# each with a cache of its own
NETLIST_SIM = timeout $(SCAN_TIMEOUT) poppy sim -nospecify --timescale 1ns/1ps --threads 1

.PHONY: scan-shift scan-shift-bad

# The layout is built only when its netlist is missing.
$(SCAN_NETLIST):
	$(MAKE) --no-print-directory final

# $(1) is the run folder, $(2) more options of the trace
define scan_run
	rm -rf $(1)
	mkdir -p $(1)
	-python3 scripts/scan_shift.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --sdc constraints/svu_shift.sdc --kit-models $(ASAP7)/verilog/stdcell --models models --out $(1) $(2)
	$(SCAN_SIM) -f $(1)/files.f --top scan_shift_tb > $(1)/sim.log 2>&1; \
	  python3 scripts/scan_shift.py check --out $(1) --exit-status $$? > $(1)/check.txt; \
	  status=$$?; cat $(1)/check.txt; test $$status -eq 0
endef

scan-shift: $(SCAN_NETLIST)
	$(call scan_run,$(SCAN_DIR)/routed)

# The check must fail on this fault with exactly the items listed beside it,
# so the status of the run is dropped and its items are compared instead.
scan-shift-bad: $(SCAN_NETLIST)
	$(call scan_run,$(SCAN_DIR)/bad,--fault tests/cases/scan_shift_bad.toml) || true
	grep -v '^PASS' $(SCAN_DIR)/bad/check.txt | sed 's/ (.*//' | diff tests/cases/scan_shift_bad.fails -
