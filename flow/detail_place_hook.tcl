write_def $::env(RESULTS_DIR)/placed.def

# Taps have no Liberty view and no logic, so the netlist for the
# equivalence check leaves them out.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(RESULTS_DIR)/placed.v

set ::timing_report placed
source $::env(SVU_FLOW_SCRIPTS)/timing_report.tcl
