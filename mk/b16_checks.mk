# OWN CHECKS OF THE DERIVATIVE
# The checks of svu, run on the derivative's layout and netlists in a folder
# of their own. Each has a bad case, which passes only when the check fails
# on it as listed in tests/cases.
B16_CHECKS = $(BUILD)/b16_checks
B16_CHECK_THREADS = 4
B16_SYNTH = $(B16_RESULTS)/synth.v
B16_ROUTED = $(B16_RESULTS)/final.v

.PHONY: check-floorplan-b16 check-floorplan-b16-bad scan-shift-b16 scan-shift-b16-bad \
        reset-x-netlist-b16 reset-x-netlist-b16-bad withdrawn-b16 withdrawn-b16-bad equiv-b16 equiv-b16-bad \
        equiv-placed-b16 equiv-placed-bad

# FLOORPLAN AND SCAN CHAINS
# The targets of svu, and each pipe's two bank pairs in their bands. The bad
# layout is a copy of the placed DEF with a top-arm bank raised off its
# partner's row, two banks of pipes 0 and 1 exchanged, a table turned
# upside down and a register in the notch.
B16_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --tech-lef $(KIT_TECH_LEF) --lef $(G1_CELL_LEFS) \
                      --config flow/config.mk --banks 16

check-floorplan-b16: $(B16_RESULTS)/placed.def
	$(B16_FLOORPLAN_CHECK) --def $<

check-floorplan-b16-bad: $(B16_RESULTS)/placed.def
	mkdir -p $(B16_CHECKS)
	python3 tests/cases/b16_floorplan_bad.py $< -o $(B16_CHECKS)/floorplan_bad.def
	$(B16_FLOORPLAN_CHECK) --def $(B16_CHECKS)/floorplan_bad.def > $(B16_CHECKS)/floorplan_bad.txt; \
	  status=$$?; cat $(B16_CHECKS)/floorplan_bad.txt; test $$status -eq 1
	awk '/^PASS /{keep = 0; next} /^FAIL /{keep = 1; sub(/ \(.*/, "")} keep || /^FAILED/' \
	  $(B16_CHECKS)/floorplan_bad.txt | diff tests/cases/b16_floorplan_bad.fails -

# SCAN SHIFT
# Every chain of the routed netlist is traced and shifted. The bad case
# takes flop 300 out of chain 5, as for svu.
B16_SCAN = SCAN_NETLIST=$(B16_ROUTED) SCAN_CHAINS=$(B16_RESULTS)/scan_chains.txt SCAN_DIR=$(B16_CHECKS)/scan

scan-shift-b16: $(B16_ROUTED) $(B16_RESULTS)/scan_chains.txt
	$(MAKE) --no-print-directory scan-shift $(B16_SCAN)

scan-shift-b16-bad: $(B16_ROUTED) $(B16_RESULTS)/scan_chains.txt
	$(MAKE) --no-print-directory scan-shift-bad $(B16_SCAN)

# RESET IN FOUR STATES
# The synthesized netlist is never remade from here.
reset-x-netlist-b16:
	test -f $(B16_SYNTH)
	$(MAKE) --no-print-directory -o $(B16_SYNTH) reset-x-netlist RESET_X_NETLIST=$(B16_SYNTH) \
	  RESET_X_DIR=$(B16_CHECKS)/reset_x

reset-x-netlist-b16-bad:
	$(call reset_x_netlist_bad,$(B16_SYNTH),$(B16_CHECKS)/reset_x_bad)

# WITHDRAWN CELLS
# Neither the synthesized nor the routed netlist may hold a cell that the kit
# update withdraws.
B16_WITHDRAWN = $(BUILD)/eco/results/withdrawn.txt

withdrawn-b16: $(B16_WITHDRAWN) $(B16_ROUTED)
	test -f $(B16_SYNTH)
	for netlist in $(B16_SYNTH) $(B16_ROUTED); do $(WITHDRAWN_CHECK) $(B16_WITHDRAWN) --netlist $$netlist || exit 1; done

withdrawn-b16-bad: $(B16_WITHDRAWN)
	$(call withdrawn_bad,$(B16_WITHDRAWN),$(B16_CHECKS))

# EQUIVALENCE
# The proof of svu on the derivative's placed netlist and RTL.
B16_EQUIV = SYNTH_RTL="$(B16_RTL)" NUM_BANKS=16 SYNTH_LIBS="$(abspath $(G1_SYNTH_LIBS))" \
            FLOW_THREADS=$(B16_CHECK_THREADS)

equiv-b16: $(B16_RESULTS)/placed.v
	$(MAKE) --no-print-directory equiv FLOW_RESULTS=$(B16_RESULTS) EQUIV_DIR=$(B16_CHECKS)/equiv $(B16_EQUIV)

equiv-b16-bad: $(B16_RESULTS)/placed.v
	$(call equiv_bad,$(B16_RESULTS),$(B16_CHECKS)/equiv_bad,$(B16_EQUIV))

# The placed netlist against the synthesized one. The bad case is the copy
# of equiv-b16-bad, and the proof must end not equivalent (status 1).
equiv-placed-b16: $(B16_RESULTS)/placed.v
	$(MAKE) --no-print-directory equiv-placed FLOW_RESULTS=$(B16_RESULTS) EQUIV_PLACED_DIR=$(B16_CHECKS)/equiv_placed \
	  $(B16_EQUIV)

equiv-placed-bad: $(B16_RESULTS)/placed.v
	rm -rf $(B16_CHECKS)/equiv_placed_bad
	mkdir -p $(B16_CHECKS)/equiv_placed_bad/results
	python3 tests/cases/b16_equiv_bad.py $< -o $(B16_CHECKS)/equiv_placed_bad/results/placed.v
	$(MAKE) --no-print-directory equiv-placed FLOW_RESULTS=$(B16_CHECKS)/equiv_placed_bad/results \
	  EQUIV_PLACED_GOLDEN=$(B16_RESULTS)/synth.v EQUIV_PLACED_DIR=$(B16_CHECKS)/equiv_placed_bad/proof $(B16_EQUIV) \
	  > $(B16_CHECKS)/equiv_placed_bad/proof.txt 2>&1; cat $(B16_CHECKS)/equiv_placed_bad/proof.txt
	test -s $(B16_CHECKS)/equiv_placed_bad/proof/report.json
	tail -n 1 $(B16_CHECKS)/equiv_placed_bad/proof.txt | grep -q ': equiv-placed\] Error 1$$'
