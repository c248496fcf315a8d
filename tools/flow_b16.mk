# DERIVATIVE SVU_B16
# The 16-bank derivative is synthesized at 800 MHz from its own top
# (mk/b16.mk) on the updated kit, and laid out by the updated kit's flow of
# the grade in a build folder of its own. Its outline comes from
# B16_HEIGHT, and its grid from B16_PDN.

.PHONY: synth-b16 floorplan-b16 place-b16 cts-b16 grt-b16 route-b16 final-b16 flow-b16-clean

synth-b16: $(B16_RESULTS)/synth.v

$(B16_RESULTS)/synth.v: $(B16_BUILD)/design.json $(B16_RTL) $(B16_SDC_FILES) tools/synth.tcl $(KIT_DIR)/notes.txt
	mkdir -p $(B16_RESULTS) $(B16_REPORTS) $(B16_LOGS)
	SYNTH_TOP=svu SYNTH_RTL="$(B16_RTL)" SYNTH_INCLUDE="rtl" SYNTH_PARAMS="" \
	SYNTH_SDC=$(B16_SDC) SYNTH_SDC_DIRS="/opt/signoff constraints" SYNTH_LIBS="$(G1_SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_THREADS=$(B16_THREADS) \
	SYNTH_OUT=$(B16_RESULTS) SYNTH_REPORTS=$(B16_REPORTS) \
	$(GATESYN) --run-record $(B16_LOGS)/synth.run.json tools/synth.tcl > $(B16_LOGS)/synth.log 2>&1
	{ git rev-parse --short HEAD; git status --short rtl constraints; } > $(B16_REPORTS)/synth_commit.txt
	cp $@ $(B16_RESULTS)/1_2_yosys.v
	cp $(B16_SDC) $(B16_RESULTS)/1_2_yosys.sdc
	rm -f $(B16_RESULTS)/1_synth.odb $(B16_RESULTS)/1_synth.sdc

ORFS_B16 = $(call orfs_updated_kit,$(B16_BUILD),$(B16_SDC),$(B16_PDN),$(B16_THREADS)) \
           -o $(abspath $(B16_RESULTS)/1_2_yosys.v) -o $(abspath $(B16_RESULTS)/1_2_yosys.sdc)

$(B16_FLOORPLAN)/floorplan.tcl: $(B16_RESULTS)/synth.v flow/floorplan.py $(B16_BUILD)/height.txt
	mkdir -p $(B16_FLOORPLAN)
	python3 flow/floorplan.py --netlist $< --tech-lef $(KIT_TECH_LEF) --lef $(G1_CELL_LEFS) \
	  --height $(B16_HEIGHT) $(B16_FLOORPLAN_OPTIONS) --out $(B16_FLOORPLAN) | tee $(B16_REPORTS)/floorplan_plan.rpt

floorplan-b16: $(B16_FLOORPLAN)/floorplan.tcl
	$(ORFS_B16) floorplan

place-b16: floorplan-b16
	$(ORFS_B16) place

cts-b16: place-b16
	$(ORFS_B16) cts

grt-b16: cts-b16
	$(ORFS_B16) grt

route-b16: grt-b16
	$(ORFS_B16) route

# REPAIR AFTER ROUTING
# flow/route_eco.tcl repairs the clock leaf drive, slow data buffers and
# hold once more on the extracted routed layout, as for svu_lp, and splits a
# leaf whose largest buffer still leaves a sink above 75 ps at SS (a BUFx12f
# leaf of 58 sinks read 79 ps there and 60.8 ps at TT in two sign-off runs).
# The drive bound of 82 ps takes the next leaf, a BUFx6f that read 84.8 ps
# at SS and 59.3 ps at TT, one size up. The
# flow's GDS step streams its result. Sign-off, the checks and the hand-off
# views read final.* in the results folder. As on svu, the resized tree
# buffers are routed before hold is read: with the 10 ps margin and the old
# wires, 42 buffers left 4.7 ps at the fast corner once routed.
B16_ROUTE_ECO = $(B16_BUILD)/route_eco
B16_ROUTE_HOLD_MARGIN ?= 10
B16_ROUTE_CLOCK_SLEW ?= 82
B16_ROUTE_CLOCK_SPLIT ?= 75
B16_ROUTE_HOLD_REROUTE ?= 1

$(B16_ROUTE_ECO)/6_final.def: $(B16_RESULTS)/6_final.odb flow/route_eco.tcl flow/padding.tcl flow/timing_report.tcl \
  flow/detail_route_hook.tcl flow/global_route_layers.tcl flow/parasitics_1g.tcl
	mkdir -p $(B16_ROUTE_ECO)
	ROUTE_ECO_START=$(B16_RESULTS)/6_final.odb ROUTE_ECO_SDC=$(B16_RESULTS)/6_final.sdc ROUTE_ECO_OUT=$(B16_ROUTE_ECO) \
	ROUTE_ECO_SLOW_LIBS="$$(ls $(KIT)/lib/*_SS_*) $(ECO_MACRO_LIBS)" ROUTE_ECO_FAST_LIBS="$$(ls $(KIT)/lib/*_FF_*) $(ECO_MACRO_LIBS)" \
	ROUTE_ECO_RCX_RULES=$(KIT)/rcx_patterns.rules ROUTE_ECO_THREADS=$(B16_THREADS) ROUTE_ECO_DONT_USE="$(FLOW_DONT_USE)" \
	ROUTE_ECO_MARGIN=$(B16_ROUTE_HOLD_MARGIN) ROUTE_ECO_CLOCK_SLEW=$(B16_ROUTE_CLOCK_SLEW) ROUTE_ECO_CLOCK_SPLIT=$(B16_ROUTE_CLOCK_SPLIT) ROUTE_ECO_HOLD_REROUTE=$(B16_ROUTE_HOLD_REROUTE) \
	LAYER_PARASITICS_FILE=flow/parasitics_1g.tcl SVU_KIT=$(KIT) SVU_FLOW_SCRIPTS=flow/ \
	REPORTS_DIR=$(B16_ROUTE_ECO) \
	  $(LAYPNR) -exit flow/route_eco.tcl > $(B16_ROUTE_ECO)/route_eco.log 2>&1 \
	  || { grep -E '^\[(ERROR|WARNING FLW)' $(B16_ROUTE_ECO)/route_eco.log | tail -n 20; exit 1; }
	grep 'FLW-022' $(B16_ROUTE_ECO)/route_eco.log

final-b16: route-b16
	$(ORFS_B16) finish
	$(MAKE) --no-print-directory $(B16_ROUTE_ECO)/6_final.def
	mkdir -p $(B16_ROUTE_ECO)/logs $(B16_ROUTE_ECO)/reports $(B16_ROUTE_ECO)/objects
	$(ORFS_B16) RESULTS_DIR=$(abspath $(B16_ROUTE_ECO)) LOG_DIR=$(abspath $(B16_ROUTE_ECO)/logs) \
	  REPORTS_DIR=$(abspath $(B16_ROUTE_ECO)/reports) OBJECTS_DIR=$(abspath $(B16_ROUTE_ECO)/objects) do-gds
	for kind in def gds odb v sdc; do cp $(B16_ROUTE_ECO)/6_final.$$kind $(B16_RESULTS)/final.$$kind; done

flow-b16-clean:
	rm -rf $(B16_BUILD)/results $(B16_BUILD)/reports $(B16_BUILD)/logs $(B16_BUILD)/objects $(B16_FLOORPLAN)
