include $(dir $(DESIGN_CONFIG))config.mk

# SPARE CELLS
# svu_lp holds groups of spare cells for metal-only fixes. They are set down
# after global placement and legalized with the rest.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)global_place_hook_lp.tcl
export SVU_SPARE_PITCH = 30
export SVU_SPARE_HALO = 2

# The control grid's pitch. At half the row grid's, 15 um, the mended spill
# engine's box of 86 x 80 um took 60 groups and the level 87, 1.90% of its
# cells against at most 1.5%; 18 um gives 57 groups.
export SVU_SPARE_FINE_PITCH = 18

$(RESULTS_DIR)/3_3_place_gp.odb: $(FLOW_SCRIPTS)global_place_hook_lp.tcl $(FLOW_SCRIPTS)spare_cells.tcl
