# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_axi -period 10000 [get_ports clk_axi]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_axi clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_axi clk_reg}]

# TEST INPUTS
# Shift holds the scan enable and the reset bypass on
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# DERATES, DRIVERS, LOADS AND CROSSINGS
set common_sdc [file join [file dirname [info script]] svu_common.sdc]
if {![file exists $common_sdc]} {
  set common_sdc constraints/svu_common.sdc
}
source $common_sdc

# PORT BUDGETS
# Every port gets 40% of the shift period on the clock of its own logic.
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 4000 $pipe_inputs
set_input_delay {*}$core_clock -min 0 $pipe_inputs
set_output_delay {*}$core_clock -max 4000 $pipe_outputs
set_output_delay {*}$core_clock -min 0 $pipe_outputs

set axi_clock [at_mean_arrival clk_axi]
set_input_delay {*}$axi_clock -max 4000 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 4000 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

set reg_clock [at_mean_arrival clk_reg]
set_input_delay {*}$reg_clock -max 4000 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set_output_delay {*}$reg_clock -max 4000 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs

# Scan ports, on the clock of their chain
set scan_reference [dict create clk_core $core_clock clk_axi $axi_clock clk_reg $reg_clock]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set reference [dict get $scan_reference [scan_chain_clock $port]]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$reference -max 4000 $port
    set_input_delay {*}$reference -min 0 $port
  } else {
    set_output_delay {*}$reference -max 4000 $port
    set_output_delay {*}$reference -min 0 $port
  }
}
