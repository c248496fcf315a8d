# Worst setup paths at the traversal ports of the named pipes, on a routed
# netlist with its extracted parasitics, in the functional mode.
foreach lib $::env(PORT_LIBS) { read_liberty $lib }
read_verilog $::env(PORT_NETLIST)
link_design svu
read_spef $::env(PORT_SPEF)

set ::scan_controls held
set ::clock_tree_built 1
if {[info exists ::env(PORT_SDC)]} {
  source $::env(PORT_SDC)
} else {
  source constraints/svu_func.sdc
}
foreach clock [all_clocks] { set_propagated_clock $clock }

# PORT PATHS
proc print_paths {label paths} {
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "PORT_PATH\t%s\t%.1f\t%s\t%s" $label [get_property $path slack] $start $end]
  }
}

foreach pipe $::env(PORT_PIPES) {
  set inputs [get_ports -quiet pipe${pipe}_* -filter "direction == input"]
  set outputs [get_ports -quiet pipe${pipe}_* -filter "direction == output"]
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    puts "ERROR: no ports of pipe $pipe"
    exit 1
  }
  print_paths "pipe $pipe input" [find_timing_paths -from $inputs -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  print_paths "pipe $pipe output" [find_timing_paths -to $outputs -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
}
