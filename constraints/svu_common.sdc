# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays get 10% either way.
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports -filter "direction == output" axi_*]

# PORTS BY INTERFACE
set pipe_inputs [get_ports -filter "direction == input" pipe*]
set pipe_outputs [get_ports -filter "direction == output" pipe*]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports reg_ack]

# Each chain keeps to one clock, which is read from the flop behind its
# port. Before the chains are stitched a port reaches no flop and is given
# clk_core.
proc scan_chain_clock {port} {
  if {[get_property $port direction] eq "input"} {
    set cells [get_cells -of_objects [get_fanout -from $port -endpoints_only -flat]]
    set pins [get_pins -of_objects $cells -filter "is_register_clock == 1"]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    foreach clock [get_property $pin clocks] {
      return [get_name $clock]
    }
  }
  return clk_core
}

# CORE PERIOD
# The functional period of clk_core in ps. A speed grade sets it before this
# file is read (constraints/svu_1g_func.sdc); svu keeps 1,250. Every bound
# below that stands for one core period is derived from it, in the shift
# mode too, where the clocks themselves run at the shift period.
if {![info exists ::svu_core_period]} {
  set ::svu_core_period 1250
}
set core_period $::svu_core_period

# RESETS
# The reset ports are asynchronous. A release must reach the flops of its
# synchronizer within one period of their clock, so that recovery is met
# at one known edge.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n] -to [get_cells u_core_reset_sync.release_stage*]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_axi_n] -to [get_cells u_axi_reset_sync.release_stage*]

# In scan mode each reset port also drives its domain's flops through the
# synchronizer bypass, so the ports get one shift period everywhere else.
# This also bounds the register clock's synchronizers, whose period is as long.
set reset_ports [get_ports {rst_core_n rst_axi_n rst_reg_n}]
set_max_delay -ignore_clock_latency 10000 -from $reset_ports
set_false_path -hold -from $reset_ports

# CLK_CORE AND CLK_AXI CROSSINGS
# Gray pointers of the command and completion FIFOs may skew by less than
# the AXI period, so they are bounded below it in both directions.
set gray_pointers [get_pins {u_axi.u_*_fifo.*sync_stage1*/D}]
set_max_delay -ignore_clock_latency 800 -to $gray_pointers
set_false_path -hold -to $gray_pointers

# A FIFO entry is read only after its write pointer has crossed, so the
# entries get the pointers' bound to the reading clock. Command entries are
# read in clk_axi.
set command_entries [get_cells {u_axi.u_spill_cmd_fifo.storage* u_axi.u_fill_cmd_fifo.storage*}]
set_max_delay -ignore_clock_latency 800 -from $command_entries -to [get_clocks clk_axi]
set_false_path -hold -from $command_entries -to [get_clocks clk_axi]

# Completion entries are read in clk_core
set completion_entries [get_cells {u_axi.u_spill_done_fifo.storage* u_axi.u_fill_done_fifo.storage*}]
set_max_delay -ignore_clock_latency 800 -from $completion_entries -to [get_clocks clk_core]
set_false_path -hold -from $completion_entries -to [get_clocks clk_core]

# Core link level into clk_axi, one AXI period
set core_up_level [get_pins {u_axi.u_core_up_sync.sync_stage1*/D}]
set_max_delay -ignore_clock_latency 1000 -to $core_up_level
set_false_path -hold -to $core_up_level

# AXI link level into clk_core, one core period
set axi_up_level [get_pins {u_axi.u_axi_up_sync.sync_stage1*/D}]
set_max_delay -ignore_clock_latency $core_period -to $axi_up_level
set_false_path -hold -to $axi_up_level

# CLK_CORE AND CLK_REG CROSSINGS
# Request and port reset levels, one core period
set register_levels [get_pins {u_regs.u_req_sync.sync_stage1*/D u_regs.u_port_reset_sync.sync_stage1*/D}]
set_max_delay -ignore_clock_latency $core_period -to $register_levels
set_false_path -hold -to $register_levels

# The port registers hold still while the request level crosses, so they
# get its bound into the core logic.
set register_fields [get_cells {u_regs.port_write* u_regs.port_addr* u_regs.port_wdata*}]
set_max_delay -ignore_clock_latency $core_period -from $register_fields -to [get_clocks clk_core]
set_false_path -hold -from $register_fields -to [get_clocks clk_core]

# Acknowledge level, one register clock period
set acknowledge_level [get_pins {u_regs.u_ack_sync.sync_stage1*/D}]
set_max_delay -ignore_clock_latency 10000 -to $acknowledge_level
set_false_path -hold -to $acknowledge_level

# The read data leaves from core flops and is loaded a core cycle before
# the acknowledge level rises. It is given one register clock period to the
# port, where it then waits at least one more period for reg_ack.
set read_data [get_ports {reg_rdata[*]}]
set_max_delay -ignore_clock_latency 10000 -from [get_cells u_regs.reg_rdata*] -to $read_data
set_false_path -hold -to $read_data
