write_def $::env(RESULTS_DIR)/placed.def
set ::timing_report placed
source $::env(SVU_FLOW_SCRIPTS)/place_report.tcl
