# The final report has extracted the routed wires by now.
set ::timing_report final
set ::timing_parasitics extraction
source $::env(SVU_FLOW_SCRIPTS)/timing_report.tcl
