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

ORFS_LP = $(call orfs_updated_kit,$(LP_BUILD),$(LP_SDC),$(LP_PDN),$(LP_THREADS)) \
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

final-lp: route-lp
	$(ORFS_LP) finish
	cp $(LP_RESULTS)/6_final.def $(LP_RESULTS)/final.def
	cp $(LP_RESULTS)/6_final.gds $(LP_RESULTS)/final.gds

flow-lp-clean:
	rm -rf $(LP_BUILD)/results $(LP_BUILD)/reports $(LP_BUILD)/logs $(LP_BUILD)/objects $(LP_FLOORPLAN)
