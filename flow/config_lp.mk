include $(dir $(DESIGN_CONFIG))config.mk

# SPARE CELLS
# svu_lp holds groups of spare cells for metal-only fixes. They are set down
# after global placement and legalized with the rest.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)global_place_hook_lp.tcl
export SVU_SPARE_PITCH = 30
export SVU_SPARE_HALO = 2

$(RESULTS_DIR)/3_3_place_gp.odb: $(FLOW_SCRIPTS)global_place_hook_lp.tcl $(FLOW_SCRIPTS)spare_cells.tcl
