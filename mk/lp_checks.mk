# OWN CHECKS OF THE LOW-POWER REVISION
# The checks of svu, run on the revision's layout and netlists in a folder of
# their own. Each has a bad case, which passes only when the check fails on
# it as listed in tests/cases. The layout is read here and never remade.
LP_CHECKS = $(BUILD)/lp_checks
LP_CHECK_THREADS = 4
LP_SYNTH = $(LP_RESULTS)/synth.v
LP_ROUTED = $(LP_RESULTS)/final.v

.PHONY: check-floorplan-lp check-floorplan-lp-bad scan-shift-lp scan-shift-lp-bad \
        reset-x-netlist-lp reset-x-netlist-lp-bad withdrawn-lp withdrawn-lp-bad equiv-lp equiv-lp-bad equiv-placed-lp

# FLOORPLAN AND SCAN CHAINS
# The revision is held to svu's targets with svu's settings and 12 banks, so
# svu's bad layout already tests this check and serves as its bad case. It
# is read with the installed kit's LEFs, since it holds an SLVT flop that the
# updated kit withdraws.
check-floorplan-lp: $(LP_RESULTS)/placed.def
	python3 scripts/check_floorplan.py --def $< --tech-lef $(KIT_TECH_LEF) --lef $(G1_CELL_LEFS) --config flow/config.mk

check-floorplan-lp-bad:
	$(MAKE) --no-print-directory check-floorplan-bad FLOW_REPORTS=$(LP_CHECKS)

# SCAN SHIFT
# Every chain of the routed netlist is traced and shifted. The bad case
# takes flop 300 out of chain 5, as for svu.
LP_SCAN = SCAN_NETLIST=$(LP_ROUTED) SCAN_CHAINS=$(LP_RESULTS)/scan_chains.txt SCAN_DIR=$(LP_CHECKS)/scan

scan-shift-lp: $(LP_ROUTED) $(LP_RESULTS)/scan_chains.txt
	$(MAKE) --no-print-directory scan-shift $(LP_SCAN)

scan-shift-lp-bad: $(LP_ROUTED) $(LP_RESULTS)/scan_chains.txt
	$(MAKE) --no-print-directory scan-shift-bad $(LP_SCAN)

# RESET IN FOUR STATES
# The synthesized netlist keeps the flop names and reset synchronizer of
# svu_b16, so the derivative's fault and its outputs serve.
reset-x-netlist-lp:
	test -f $(LP_SYNTH)
	$(MAKE) --no-print-directory -o $(LP_SYNTH) reset-x-netlist RESET_X_NETLIST=$(LP_SYNTH) \
	  RESET_X_DIR=$(LP_CHECKS)/reset_x

reset-x-netlist-lp-bad:
	$(call reset_x_netlist_bad,$(LP_SYNTH),$(LP_CHECKS)/reset_x_bad)

# WITHDRAWN CELLS
# The list is written from the kit's LEFs into this folder, so that the
# check leaves the ECO's results as they are.
LP_WITHDRAWN = $(LP_CHECKS)/withdrawn.txt

$(LP_WITHDRAWN): $(KIT_DIR)/notes.txt scripts/eco_check.py
	mkdir -p $(@D)
	python3 scripts/eco_check.py withdrawn --installed $(INSTALLED_CELL_LEFS) --updated $(KIT_CELL_LEFS) > $@

withdrawn-lp: $(LP_WITHDRAWN) $(LP_ROUTED)
	test -f $(LP_SYNTH)
	for netlist in $(LP_SYNTH) $(LP_ROUTED); do $(WITHDRAWN_CHECK) $< --netlist $$netlist || exit 1; done

withdrawn-lp-bad: $(LP_WITHDRAWN)
	$(call withdrawn_bad,$<,$(LP_CHECKS))

# EQUIVALENCE
# The placed netlist is proved against the patched RTL on the updated kit.
LP_EQUIV = SYNTH_RTL="$(LP_RTL)" NUM_BANKS=12 SYNTH_LIBS="$(abspath $(G1_SYNTH_LIBS))" \
           FLOW_THREADS=$(LP_CHECK_THREADS)

equiv-lp: $(LP_RESULTS)/placed.v
	$(MAKE) --no-print-directory equiv FLOW_RESULTS=$(LP_RESULTS) EQUIV_DIR=$(LP_CHECKS)/equiv $(LP_EQUIV)

equiv-lp-bad: $(LP_RESULTS)/placed.v
	$(call equiv_bad,$(LP_RESULTS),$(LP_CHECKS)/equiv_bad,$(LP_EQUIV))

equiv-placed-lp: $(LP_RESULTS)/placed.v
	$(MAKE) --no-print-directory equiv-placed FLOW_RESULTS=$(LP_RESULTS) EQUIV_PLACED_DIR=$(LP_CHECKS)/equiv_placed \
	  $(LP_EQUIV)
