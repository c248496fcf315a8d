write_def $::env(RESULTS_DIR)/global_place.def
set ::timing_report global_place
source $::env(SVU_FLOW_SCRIPTS)/timing_report.tcl
