FLOW_SCRIPTS := $(dir $(DESIGN_CONFIG))
export SVU_FLOW_SCRIPTS = $(FLOW_SCRIPTS)

export DESIGN_NAME = svu
export DESIGN_NICKNAME = svu
export PLATFORM = asap7

# NETLIST AND CONSTRAINTS
# Synthesis runs ahead of this flow and leaves its netlist in SVU_NETLIST.
export VERILOG_FILES = $(SVU_NETLIST)
export SDC_FILE = $(SVU_SDC)

# LIBRARIES
# LVT first, so flops and clock buffers are LVT. RVT is loaded only for the
# port driver that the constraints name, and the make include bars its cells.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
SVU_MACROS = fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(SVU_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SVU_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)parasitics.tcl

# FLOORPLAN
# The outline, pins, keep-outs and macro places are written by floorplan.py
# into SVU_FLOORPLAN_DIR from the synthesized netlist.
-include $(SVU_FLOORPLAN_DIR)/outline.mk
export FOOTPRINT_TCL = $(SVU_FLOORPLAN_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SVU_FLOORPLAN_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)scan_swap.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)floorplan_hook.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)global_place_hook.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)detail_place_hook.tcl
export SVU_SCAN_CHAINS = 16

# STAGE INPUTS
# The flow does not know these hooks as inputs of their stages.
$(RESULTS_DIR)/2_1_floorplan.odb: $(FLOW_SCRIPTS)scan_swap.tcl $(FLOW_SCRIPTS)parasitics.tcl
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(FLOW_SCRIPTS)floorplan_hook.tcl
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(FLOW_SCRIPTS)scan_stitch.tcl $(SVU_SDC)
$(RESULTS_DIR)/3_3_place_gp.odb: $(FLOW_SCRIPTS)global_place_hook.tcl $(FLOW_SCRIPTS)place_report.tcl
$(RESULTS_DIR)/3_5_place_dp.odb: $(FLOW_SCRIPTS)detail_place_hook.tcl $(FLOW_SCRIPTS)place_report.tcl
