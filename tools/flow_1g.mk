# SPEED GRADE SVU_1G
# The 1.0 GHz grade is laid out from synthesis on the updated kit that make
# kit writes into $(KIT_DIR): Liberty, cell and technology LEFs, extraction
# rules and the flow's layer RC all come from that copy. The outline, pins
# and their order are those of svu (doc/speed_grade.rst). It runs in a build
# folder of its own (mk/grade.mk), so that it can be built beside the 1.0
# layouts.

# The updated kit's Liberty at SS for synthesis, in the order and with the
# flavours of svu's synthesis. Its SLVT sequential file holds no cell.
G1_SYNTH_LIBS = $(addprefix $(KIT_DIR)/lib/asap7sc7p5t_,$(SYNTH_LVT) $(SYNTH_SLVT) $(SYNTH_RVT)) \
                $(foreach macro,$(SVU_MACROS),$(NLDM)/$(macro).lib)
G1_MACRO_LEFS = $(foreach macro,$(SVU_MACROS),$(ASAP7)/lef/$(macro).lef)
G1_CELL_LEFS = $(KIT_CELL_LEFS) $(G1_MACRO_LEFS)

.PHONY: synth-1g floorplan-1g place-1g cts-1g grt-1g route-1g final-1g equiv-1g flow-1g-clean

synth-1g: $(G1_RESULTS)/synth.v

$(G1_RESULTS)/synth.v: design.json $(SYNTH_RTL) $(G1_SDC_FILES) tools/synth.tcl $(KIT_DIR)/notes.txt
	mkdir -p $(G1_RESULTS) $(G1_REPORTS) $(G1_LOGS)
	SYNTH_TOP=svu SYNTH_RTL="$(SYNTH_RTL)" SYNTH_INCLUDE="rtl" SYNTH_PARAMS="NUM_BANKS=$(NUM_BANKS)" \
	SYNTH_SDC=$(G1_SDC) SYNTH_SDC_DIRS="/opt/signoff constraints" SYNTH_LIBS="$(G1_SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_THREADS=$(G1_THREADS) \
	SYNTH_OUT=$(G1_RESULTS) SYNTH_REPORTS=$(G1_REPORTS) \
	$(GATESYN) --run-record $(G1_LOGS)/synth.run.json tools/synth.tcl > $(G1_LOGS)/synth.log 2>&1
	{ git rev-parse --short HEAD; git status --short rtl constraints; } > $(G1_REPORTS)/synth_commit.txt
	cp $@ $(G1_RESULTS)/1_2_yosys.v
	cp $(G1_SDC) $(G1_RESULTS)/1_2_yosys.sdc
	rm -f $(G1_RESULTS)/1_synth.odb $(G1_RESULTS)/1_synth.sdc

# The flow of svu with the updated kit's files in place of the platform's,
# for a level in the build folder $(1) with the constraints $(2), the grid
# $(3), $(4) threads and the design configuration $(5) if given. The
# platform adds its own cell LEFs to ADDITIONAL_LEFS, so the list is given
# whole; the macros keep their installed views.
orfs_updated_kit = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(or $(5),flow/config.mk)) \
          WORK_HOME=$(abspath $(1)) RESULTS_DIR=$(abspath $(1)/results) \
          REPORTS_DIR=$(abspath $(1)/reports) LOG_DIR=$(abspath $(1)/logs) \
          OBJECTS_DIR=$(abspath $(1)/objects) \
          OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(4) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
          LIB_DIR=$(abspath $(KIT_DIR)/lib) TECH_LEF=$(abspath $(KIT_TECH_LEF)) \
          SC_LEF=$(abspath $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef) \
          ADDITIONAL_LEFS="$(abspath $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef) $(G1_MACRO_LEFS)" \
          RCX_RULES=$(abspath $(KIT_DIR)/rcx_patterns.rules) \
          LAYER_PARASITICS_FILE=$(abspath flow/parasitics_1g.tcl) PDN_TCL=$(abspath $(3)) FOOTPRINT_TCL=$(abspath flow/footprint_1g.tcl) SVU_KIT=$(abspath $(KIT_DIR)) \
          SVU_NETLIST=$(abspath $(1)/results/synth.v) SVU_SDC=$(abspath $(2)) \
          SVU_FLOORPLAN_DIR=$(abspath $(1)/floorplan)

ORFS_1G = $(call orfs_updated_kit,$(G1_BUILD),$(G1_SDC),flow/pdn_1g.tcl,$(G1_THREADS)) $(G1_FLOW_SETTINGS) \
          -o $(abspath $(G1_RESULTS)/1_2_yosys.v) -o $(abspath $(G1_RESULTS)/1_2_yosys.sdc)

$(G1_FLOORPLAN)/floorplan.tcl: $(G1_RESULTS)/synth.v flow/floorplan.py
	mkdir -p $(G1_FLOORPLAN)
	python3 flow/floorplan.py --netlist $< --tech-lef $(KIT_TECH_LEF) --lef $(G1_CELL_LEFS) \
	  --height $(SVU_HEIGHT) $(G1_FLOORPLAN_OPTIONS) --out $(G1_FLOORPLAN) | tee $(G1_REPORTS)/floorplan_plan.rpt

floorplan-1g: $(G1_FLOORPLAN)/floorplan.tcl
	$(ORFS_1G) floorplan

place-1g: floorplan-1g
	$(ORFS_1G) place

cts-1g: place-1g
	$(ORFS_1G) cts

grt-1g: cts-1g
	$(ORFS_1G) grt

route-1g: grt-1g
	$(ORFS_1G) route

final-1g: route-1g
	$(ORFS_1G) finish
	cp $(G1_RESULTS)/6_final.def $(G1_RESULTS)/final.def
	cp $(G1_RESULTS)/6_final.gds $(G1_RESULTS)/final.gds

flow-1g-clean:
	rm -rf $(G1_BUILD)

# ECO ON THE ROUTED GRADE
# The router runs flow/eco_1g.tcl on the routed database, and the flow's GDS
# step streams the result with the updated kit's LEFs, as for svu_eco.
G1_ECO = $(G1_BUILD)/eco
G1_ECO_SCRIPTS = flow/eco_1g.tcl flow/parasitics_1g.tcl flow/global_route_layers.tcl flow/padding.tcl \
                 flow/timing_report.tcl flow/detail_route_hook.tcl

.PHONY: eco-1g eco-final-1g

G1_ECO_HOLD_MARGIN ?= 10

$(G1_ECO)/6_final.def: $(G1_RESULTS)/6_final.odb $(G1_ECO_SCRIPTS)
	mkdir -p $(G1_ECO)
	ECO_START=$(G1_RESULTS)/6_final.odb ECO_SDC=$(G1_RESULTS)/6_final.sdc ECO_RCX=$(KIT_DIR)/rcx_patterns.rules \
	ECO_SLOW_LIBS="$$(ls $(KIT_DIR)/lib/*_SS_*) $(foreach macro,$(SVU_MACROS),$(NLDM)/$(macro).lib)" \
	ECO_FAST_LIBS="$$(ls $(KIT_DIR)/lib/*_FF_*) $(foreach macro,$(SVU_MACROS),$(NLDM)/$(macro).lib)" \
	ECO_OUT=$(G1_ECO) ECO_THREADS=$(G1_THREADS) ECO_DONT_USE="$(FLOW_DONT_USE)" ECO_PORT_BUFFER=BUFx4_ASAP7_75t_L ECO_HOLD_MARGIN=$(G1_ECO_HOLD_MARGIN) \
	LAYER_PARASITICS_FILE=flow/parasitics_1g.tcl SVU_KIT=$(KIT_DIR) SVU_FLOW_SCRIPTS=flow/ REPORTS_DIR=$(G1_ECO) \
	  $(LAYPNR) -exit flow/eco_1g.tcl > $(G1_BUILD)/eco.log 2>&1 \
	  || { grep -E '^\[(ERROR|WARNING FLW)' $(G1_BUILD)/eco.log | tail -n 20; exit 1; }
	grep 'FLW-02' $(G1_BUILD)/eco.log

eco-1g: $(G1_ECO)/6_final.def

eco-final-1g: $(G1_ECO)/6_final.def
	mkdir -p $(G1_BUILD)/eco_logs $(G1_BUILD)/eco_reports $(G1_BUILD)/eco_objects
	$(ORFS_1G) RESULTS_DIR=$(abspath $(G1_ECO)) LOG_DIR=$(abspath $(G1_BUILD)/eco_logs) \
	  REPORTS_DIR=$(abspath $(G1_BUILD)/eco_reports) OBJECTS_DIR=$(abspath $(G1_BUILD)/eco_objects) do-gds
	cp $(G1_ECO)/6_final.def $(G1_ECO)/final.def
	cp $(G1_ECO)/6_final.gds $(G1_ECO)/final.gds
