# An unconnected supply stops the flow here.
check_power_grid -net VDD
check_power_grid -net VSS

write_def $::env(RESULTS_DIR)/floorplan.def
