write_def $::env(RESULTS_DIR)/floorplan.def
