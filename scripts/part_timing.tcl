# Setup slack of every endpoint of a placed layout at the slow corner, on
# wires estimated from the placement, written as the sign-off timing table.
foreach lef $::env(PART_LEFS) { read_lef $lef }
foreach lib $::env(PART_LIBS) { read_liberty $lib }
read_def $::env(PART_DEF)

set ::scan_controls held
source $::env(PART_SDC)
source $::env(PART_PARASITICS)
estimate_parasitics -placement

# ENDPOINTS
set table [open $::env(PART_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max $::env(PART_SLACK_MAX) -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [expr {[get_property $path slack] / 1000.0}]
  puts $table [join [list slack max [get_name [get_property $path endpoint_clock]] - $slack $end $start] "\t"]
  incr count
}
close $table
puts "PART_TIMING endpoints $count"
