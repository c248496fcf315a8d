write_def $::env(RESULTS_DIR)/global_route.def

set ::timing_report global_route
set ::timing_parasitics global_routing
source $::env(SVU_FLOW_SCRIPTS)/timing_report.tcl
