# LOW-POWER REVISION SVU_LP
# The revision is synthesized at 800 MHz from its patched RTL (mk/lp.mk) on
# the updated kit, and laid out by the updated kit's flow on the outline and
# grid of svu in a build folder of its own.

.PHONY: synth-lp floorplan-lp place-lp cts-lp grt-lp route-lp final-lp flow-lp-clean

synth-lp: $(LP_RESULTS)/synth.v

$(LP_RESULTS)/synth.v: $(LP_BUILD)/design.json $(LP_RTL) $(LP_SDC_FILES) tools/synth.tcl $(KIT_DIR)/notes.txt
	mkdir -p $(LP_RESULTS) $(LP_REPORTS) $(LP_LOGS)
	SYNTH_TOP=svu SYNTH_RTL="$(LP_RTL)" SYNTH_INCLUDE="$(LP_RTL_DIR)" SYNTH_PARAMS="" \
	SYNTH_SDC=$(LP_SDC) SYNTH_SDC_DIRS="/opt/signoff constraints" SYNTH_LIBS="$(G1_SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_THREADS=$(LP_THREADS) \
	SYNTH_OUT=$(LP_RESULTS) SYNTH_REPORTS=$(LP_REPORTS) \
	$(GATESYN) --run-record $(LP_LOGS)/synth.run.json tools/synth.tcl > $(LP_LOGS)/synth.log 2>&1
	{ git rev-parse --short HEAD; git status --short rtl constraints; } > $(LP_REPORTS)/synth_commit.txt
	cp $@ $(LP_RESULTS)/1_2_yosys.v
	cp $(LP_SDC) $(LP_RESULTS)/1_2_yosys.sdc
	rm -f $(LP_RESULTS)/1_synth.odb $(LP_RESULTS)/1_synth.sdc

ORFS_LP = $(call orfs_updated_kit,$(LP_BUILD),$(LP_SDC),$(LP_PDN),$(LP_THREADS),flow/config_lp.mk) \
          -o $(abspath $(LP_RESULTS)/1_2_yosys.v) -o $(abspath $(LP_RESULTS)/1_2_yosys.sdc)

$(LP_FLOORPLAN)/floorplan.tcl: $(LP_RESULTS)/synth.v flow/floorplan.py
	mkdir -p $(LP_FLOORPLAN)
	python3 flow/floorplan.py --netlist $< --tech-lef $(KIT_TECH_LEF) --lef $(G1_CELL_LEFS) \
	  --height $(SVU_HEIGHT) --out $(LP_FLOORPLAN) | tee $(LP_REPORTS)/floorplan_plan.rpt

floorplan-lp: $(LP_FLOORPLAN)/floorplan.tcl
	$(ORFS_LP) floorplan

place-lp: floorplan-lp
	$(ORFS_LP) place

cts-lp: place-lp
	$(ORFS_LP) cts

grt-lp: cts-lp
	$(ORFS_LP) grt

route-lp: grt-lp
	$(ORFS_LP) route

# REPAIR AFTER ROUTING
# flow/route_eco.tcl repairs the clock leaf drive and hold once more on the
# extracted routed layout, and the flow's GDS step streams its result.
# Sign-off, the checks and the hand-off views read final.* in the results
# folder.
LP_ROUTE_ECO = $(LP_BUILD)/route_eco
LP_ROUTE_HOLD_MARGIN ?= 5
LP_ROUTE_CLOCK_SLEW ?= 85

$(LP_ROUTE_ECO)/6_final.def: $(LP_RESULTS)/6_final.odb flow/route_eco.tcl flow/padding.tcl flow/timing_report.tcl \
  flow/detail_route_hook.tcl flow/global_route_layers.tcl flow/parasitics_1g.tcl
	mkdir -p $(LP_ROUTE_ECO)
	ROUTE_ECO_START=$(LP_RESULTS)/6_final.odb ROUTE_ECO_SDC=$(LP_RESULTS)/6_final.sdc ROUTE_ECO_OUT=$(LP_ROUTE_ECO) \
	ROUTE_ECO_SLOW_LIBS="$$(ls $(KIT)/lib/*_SS_*) $(ECO_MACRO_LIBS)" ROUTE_ECO_FAST_LIBS="$$(ls $(KIT)/lib/*_FF_*) $(ECO_MACRO_LIBS)" \
	ROUTE_ECO_RCX_RULES=$(KIT)/rcx_patterns.rules ROUTE_ECO_THREADS=$(LP_THREADS) ROUTE_ECO_DONT_USE="$(FLOW_DONT_USE)" \
	ROUTE_ECO_MARGIN=$(LP_ROUTE_HOLD_MARGIN) ROUTE_ECO_CLOCK_SLEW=$(LP_ROUTE_CLOCK_SLEW) \
	LAYER_PARASITICS_FILE=flow/parasitics_1g.tcl SVU_KIT=$(KIT) SVU_FLOW_SCRIPTS=flow/ \
	REPORTS_DIR=$(LP_ROUTE_ECO) \
	  $(LAYPNR) -exit flow/route_eco.tcl > $(LP_ROUTE_ECO)/route_eco.log 2>&1 \
	  || { grep -E '^\[(ERROR|WARNING FLW)' $(LP_ROUTE_ECO)/route_eco.log | tail -n 20; exit 1; }
	grep 'FLW-022' $(LP_ROUTE_ECO)/route_eco.log

final-lp: route-lp
	$(ORFS_LP) finish
	$(MAKE) --no-print-directory $(LP_ROUTE_ECO)/6_final.def
	mkdir -p $(LP_ROUTE_ECO)/logs $(LP_ROUTE_ECO)/reports $(LP_ROUTE_ECO)/objects
	$(ORFS_LP) RESULTS_DIR=$(abspath $(LP_ROUTE_ECO)) LOG_DIR=$(abspath $(LP_ROUTE_ECO)/logs) \
	  REPORTS_DIR=$(abspath $(LP_ROUTE_ECO)/reports) OBJECTS_DIR=$(abspath $(LP_ROUTE_ECO)/objects) do-gds
	for kind in def gds odb v sdc; do cp $(LP_ROUTE_ECO)/6_final.$$kind $(LP_RESULTS)/final.$$kind; done

flow-lp-clean:
	rm -rf $(LP_BUILD)/results $(LP_BUILD)/reports $(LP_BUILD)/logs $(LP_BUILD)/objects $(LP_FLOORPLAN)
