# Clock arrival and slew at every macro clock pin, one corner a session.
suppress_message STA 1212
foreach lef $::env(ARRIVAL_LEFS) { read_lef $lef }
foreach lib $::env(ARRIVAL_LIBS) { read_liberty $lib }
read_verilog $::env(ARRIVAL_NETLIST)
link_design svu
read_spef $::env(ARRIVAL_SPEF)
read_sdc $::env(ARRIVAL_SDC)

set out [open $::env(ARRIVAL_OUT) w]
puts $out "corner\tpin\tclock\tdriver\tarrival_ps\tslew_ps"
set found 0
foreach pin [get_pins -quiet {*/clk */rclk */wclk}] {
  set cell [get_cells -of_objects $pin]
  if {![string match fake* [get_property $cell ref_name]]} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set clocks [get_property $pin clocks]
  puts $out [join [list $::env(ARRIVAL_CORNER) [get_full_name $pin] [get_name $clocks] \
    [get_property [get_cells -of_objects $driver] ref_name] \
    [format %.1f [get_property $pin arrival_max_rise]] [format %.1f [get_property $pin slew_max_rise]]] \t]
  incr found
}
close $out
puts "MACRO CLOCK PINS $found"
