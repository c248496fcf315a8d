# CLOCKS
# The core period is 1,250 ps unless a speed grade sets it first
# (constraints/svu_1g_func.sdc). The setup uncertainty of clk_core is 3% of
# it, and the traversal ports take 40% of it.
if {![info exists ::svu_core_period]} {
  set ::svu_core_period 1250
}
set core_period $::svu_core_period
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_axi -period 1000 [get_ports clk_axi]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_axi]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_axi clk_reg}]

# TEST INPUTS
# Sign-off holds the scan controls at their functional values. The flow
# leaves them free, so that the shift paths through the scan inputs of the
# flops are timed and repaired for hold in the same run.
set test_inputs [get_ports {scan_en scan_mode}]
if {[info exists ::scan_controls] && $::scan_controls eq "held"} {
  set_case_analysis 0 $test_inputs
} else {
  # Both are static in functional operation and change only between test
  # patterns. The input delay keeps their endpoints clocked, and the bound
  # of one shift period replaces the relation to each capturing clock.
  set_input_delay -clock clk_core 500 $test_inputs
  set_max_delay -ignore_clock_latency 10000 -from $test_inputs
  set_false_path -hold -from $test_inputs
}

# DERATES, DRIVERS, LOADS AND CROSSINGS
# A copy of this file in the flow's results folder finds the common part
# under the checkout's constraints folder.
set common_sdc [file join [file dirname [info script]] svu_common.sdc]
if {![file exists $common_sdc]} {
  set common_sdc constraints/svu_common.sdc
}
source $common_sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Traversal pipes, clk_core, 40% of the core period
set core_clock [at_mean_arrival clk_core]
set core_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_clock -max $core_budget $pipe_inputs
set_input_delay {*}$core_clock -min 0 $pipe_inputs
set_output_delay {*}$core_clock -max $core_budget $pipe_outputs
set_output_delay {*}$core_clock -min 0 $pipe_outputs

# AXI4 master, clk_axi
set axi_clock [at_mean_arrival clk_axi]
set_input_delay {*}$axi_clock -max 500 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 500 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Register port, clk_reg
set reg_clock [at_mean_arrival clk_reg]
set_input_delay {*}$reg_clock -max 5500 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set_output_delay {*}$reg_clock -max 5500 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs

# Scan ports, 40% of the period of their chain's clock
set scan_budget [dict create clk_core $core_budget clk_axi 400 clk_reg 4000]
set scan_reference [dict create clk_core $core_clock clk_axi $axi_clock clk_reg $reg_clock]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set clock [scan_chain_clock $port]
  set budget [dict get $scan_budget $clock]
  set reference [dict get $scan_reference $clock]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$reference -max $budget $port
    set_input_delay {*}$reference -min 0 $port
  } else {
    set_output_delay {*}$reference -max $budget $port
    set_output_delay {*}$reference -min 0 $port
  }
}
