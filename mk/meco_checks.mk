# OWN CHECKS OF THE METAL-ONLY ECO
# The checks of svu_lp, run on the ECO's layout and netlists in a folder of
# their own, with the same bad cases. The layout is read here and never
# remade.
MECO_CHECKS = $(MECO_BUILD)/checks
MECO_CHECK_THREADS = 4
MECO_SYNTH = $(MECO_RESULTS)/synth.v
MECO_ROUTED = $(MECO_RESULTS)/final.v

.PHONY: check-floorplan-meco scan-shift-meco scan-shift-meco-bad reset-x-netlist-meco reset-x-netlist-meco-bad \
        withdrawn-meco withdrawn-meco-bad equiv-meco equiv-meco-bad equiv-placed-meco \
        meco-tap-slack meco-edit-hold

# FLOORPLAN AND SCAN CHAINS
# The ECO keeps svu_lp's cells and places, which sign-off's frozen check
# holds, and adds no flop to a chain. So svu_lp's placed layout is read,
# with its bad case, and the chains are traced again on the ECO's final
# layout, whose fill makes its utilization that of a routed layout.
check-floorplan-meco: check-floorplan-lp
	mkdir -p $(MECO_CHECKS)
	-python3 scripts/check_floorplan.py --def $(MECO_RESULTS)/final.def --tech-lef $(KIT_TECH_LEF) --lef $(G1_CELL_LEFS) \
	  --config flow/config.mk > $(MECO_CHECKS)/floorplan.txt
	grep -A4 'scan chains over' $(MECO_CHECKS)/floorplan.txt
	grep -q '^PASS .* scan chains over' $(MECO_CHECKS)/floorplan.txt

# SCAN SHIFT
MECO_SCAN = SCAN_NETLIST=$(MECO_ROUTED) SCAN_CHAINS=$(LP_RESULTS)/scan_chains.txt SCAN_DIR=$(MECO_CHECKS)/scan

scan-shift-meco:
	test -f $(MECO_ROUTED)
	$(MAKE) --no-print-directory -o $(MECO_ROUTED) scan-shift $(MECO_SCAN)

scan-shift-meco-bad:
	test -f $(MECO_ROUTED)
	$(MAKE) --no-print-directory -o $(MECO_ROUTED) scan-shift-bad $(MECO_SCAN)

# RESET IN FOUR STATES
reset-x-netlist-meco:
	test -f $(MECO_SYNTH)
	$(MAKE) --no-print-directory -o $(MECO_SYNTH) reset-x-netlist RESET_X_NETLIST=$(MECO_SYNTH) \
	  RESET_X_DIR=$(MECO_CHECKS)/reset_x

reset-x-netlist-meco-bad:
	$(call reset_x_netlist_bad,$(MECO_SYNTH),$(MECO_CHECKS)/reset_x_bad)

# WITHDRAWN CELLS
withdrawn-meco: $(LP_WITHDRAWN)
	test -f $(MECO_SYNTH)
	test -f $(MECO_ROUTED)
	for netlist in $(MECO_SYNTH) $(MECO_ROUTED); do $(WITHDRAWN_CHECK) $< --netlist $$netlist || exit 1; done

withdrawn-meco-bad: $(LP_WITHDRAWN)
	$(call withdrawn_bad,$<,$(MECO_CHECKS))

# EQUIVALENCE
# The final netlist, spare cells and all, against the ECO's RTL. The proof
# of the edited netlist before routing is make meco-edit-equiv.
MECO_FINAL_EQUIV = $(MECO_CHECKS)/final_netlist

$(MECO_FINAL_EQUIV)/placed.v: $(MECO_ROUTED) $(MECO_SYNTH)
	rm -rf $(MECO_FINAL_EQUIV)
	mkdir -p $(MECO_FINAL_EQUIV)
	cp $(MECO_ROUTED) $@
	cp -r $(MECO_RESULTS)/stages $(MECO_FINAL_EQUIV)/stages

equiv-meco: $(MECO_FINAL_EQUIV)/placed.v
	$(MAKE) --no-print-directory equiv FLOW_RESULTS=$(MECO_FINAL_EQUIV) EQUIV_DIR=$(MECO_CHECKS)/equiv $(MECO_EQUIV)

equiv-meco-bad: $(MECO_FINAL_EQUIV)/placed.v
	$(call equiv_bad,$(MECO_FINAL_EQUIV),$(MECO_CHECKS)/equiv_bad,$(MECO_EQUIV))

# The edited netlist against the synthesized netlist of the ECO's RTL,
# register by register
equiv-placed-meco: $(MECO_EDIT)/placed.v
	$(MAKE) --no-print-directory equiv-placed FLOW_RESULTS=$(MECO_EDIT) EQUIV_PLACED_GOLDEN=$(MECO_RESULTS)/synth.v \
	  EQUIV_PLACED_DIR=$(MECO_CHECKS)/equiv_placed $(MECO_EQUIV)

# SLACK BEHIND THE TAPS
# The endpoints behind every tapped net, with their setup slack at SS and
# hold slack at FF from svu_lp's sign-off.
MECO_TAP_SLACK = $(MECO_BUILD)/tap_slack

meco-tap-slack: $(MECO_EDIT)/edit.def
	mkdir -p $(MECO_TAP_SLACK)
	test -s $(BUILD)/signoff/svu_lp/timing/func/SS/sta.tsv
	test -s $(BUILD)/signoff/svu_lp/timing/func/FF/sta.tsv
	TAP_DB=$(MECO_BASE).odb TAP_SDC=$(MECO_BASE).sdc TAP_NETS=$(MECO_EDIT)/taps.txt \
	TAP_LIBS="$$(ls $(KIT)/lib/*_SS_*) $(ECO_MACRO_LIBS)" TAP_OUT=$(MECO_TAP_SLACK)/endpoints.tsv \
	  $(ROUTER_SCRIPT) eco/tap_slack.tcl > $(MECO_TAP_SLACK)/endpoints.log 2>&1 \
	  || { tail -n 5 $(MECO_TAP_SLACK)/endpoints.log; exit 1; }
	python3 eco/tap_slack.py --endpoints $(MECO_TAP_SLACK)/endpoints.tsv \
	  --setup $(BUILD)/signoff/svu_lp/timing/func/SS/sta.tsv --hold $(BUILD)/signoff/svu_lp/timing/func/FF/sta.tsv \
	  | tee $(MECO_TAP_SLACK)/tap_slack.txt

# HOLD IN THE EDITED REGION
# Hold at FF at every endpoint behind a changed net, in svu_lp's sign-off
# and in svu_lp_meco's. The tie nets drive nothing that is timed.
meco-edit-hold:
	mkdir -p $(MECO_TAP_SLACK)
	test -s $(BUILD)/signoff/svu_lp/timing/func/FF/sta.tsv
	test -s $(BUILD)/signoff/svu_lp_meco/timing/func/FF/sta.tsv
	grep -vE '^spare_g[0-9]+_(lo|hi) ' $(MECO_EDIT)/changed_nets.txt > $(MECO_TAP_SLACK)/changed_signal_nets.txt
	TAP_DB=$(MECO_RESULTS)/final.odb TAP_SDC=$(MECO_BASE).sdc TAP_NETS=$(MECO_TAP_SLACK)/changed_signal_nets.txt \
	TAP_LIBS="$$(ls $(KIT)/lib/*_SS_*) $(ECO_MACRO_LIBS)" TAP_OUT=$(MECO_TAP_SLACK)/changed_endpoints.tsv \
	  $(ROUTER_SCRIPT) eco/tap_slack.tcl > $(MECO_TAP_SLACK)/changed_endpoints.log 2>&1 \
	  || { tail -n 5 $(MECO_TAP_SLACK)/changed_endpoints.log; exit 1; }
	python3 eco/edit_hold.py --endpoints $(MECO_TAP_SLACK)/changed_endpoints.tsv \
	  --base $(BUILD)/signoff/svu_lp/timing/func/FF/sta.tsv --eco $(BUILD)/signoff/svu_lp_meco/timing/func/FF/sta.tsv \
	  | tee $(MECO_TAP_SLACK)/edit_hold.txt

# PICTURE
# svu_lp_meco's layout with every spare cell marked, and the ones the ECO
# uses marked larger.
.PHONY: layout-image-meco

layout-image-meco:
	grep '^spare:' $(MECO_EDIT)/edit.rpt | cut -d' ' -f2 > $(MECO_EDIT)/used_spares.txt
	test -s $(MECO_EDIT)/used_spares.txt
	python3 flow/layout_image.py --def $(MECO_RESULTS)/final.def --tech-lef $(KIT_TECH_LEF) --lef $(G1_CELL_LEFS) \
	  --spares --used $(MECO_EDIT)/used_spares.txt --out doc/layout_meco.png

# BAD CASES OF THE READINGS
# With a bound above the worst slack the tap reading must name the taps
# and fail (the worst tap slack is 110.2 ps on the layout of
# relayout_02), and with one endpoint's hold made negative in a copy of the
# ECO's table the hold reading must fail.
.PHONY: meco-tap-slack-bad meco-edit-hold-bad

meco-tap-slack-bad:
	test -s $(MECO_TAP_SLACK)/endpoints.tsv
	! python3 eco/tap_slack.py --endpoints $(MECO_TAP_SLACK)/endpoints.tsv --margin 200 \
	  --setup $(BUILD)/signoff/svu_lp/timing/func/SS/sta.tsv --hold $(BUILD)/signoff/svu_lp/timing/func/FF/sta.tsv \
	  > $(MECO_TAP_SLACK)/tap_slack_bad.txt
	grep -q 'under 200 ps, isolate with a spare buffer: ' $(MECO_TAP_SLACK)/tap_slack_bad.txt

meco-edit-hold-bad:
	test -s $(MECO_TAP_SLACK)/changed_endpoints.tsv
	pin=$$(head -n 1 $(MECO_TAP_SLACK)/changed_endpoints.tsv | cut -f3); \
	awk -F'\t' -v OFS='\t' -v pin="$$pin" '$$1 == "slack" && $$2 == "min" && $$6 == pin { $$5 = "-0.001" } { print }' \
	  $(BUILD)/signoff/svu_lp_meco/timing/func/FF/sta.tsv > $(MECO_TAP_SLACK)/hold_bad.tsv
	! python3 eco/edit_hold.py --endpoints $(MECO_TAP_SLACK)/changed_endpoints.tsv \
	  --base $(BUILD)/signoff/svu_lp/timing/func/FF/sta.tsv --eco $(MECO_TAP_SLACK)/hold_bad.tsv \
	  > $(MECO_TAP_SLACK)/edit_hold_bad.txt
	grep -q -- '-1.0 ps in svu_lp_meco' $(MECO_TAP_SLACK)/edit_hold_bad.txt
