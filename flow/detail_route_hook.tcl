# EXTRA ROUTER PASSES
# The first call stops once its count of violations no longer falls, and a
# further call goes on from its wires. On the frozen RTL the first call left
# 63 violations at three crowded spots between the bank pairs.
set passes 0
while { [detailed_route_num_drvs] > 0 && $passes < 3 } {
  detailed_route {*}$::all_args
  incr passes
}

# REPAIR OF THE LAST VIOLATIONS
# Where the passes leave violations, the router keeps trading them between
# the same few nets, so the nets that the report names lose their wires and
# are routed again from their guides around the wires of every other net.
# Supply nets keep their special wires.
set repairs 0
while { [detailed_route_num_drvs] > 0 && $repairs < 2 } {
  set report [lindex $::all_args [expr {[lsearch -exact $::all_args -output_drc] + 1}]]
  set names {}
  set stream [open $report r]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        lappend names [string range $source 4 end]
      }
    }
  }
  close $stream
  set block [ord::get_db_block]
  set cleared 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::info FLW 240 "route repair: [detailed_route_num_drvs] violations, $cleared nets routed again"
  detailed_route {*}$::all_args
  incr repairs
}
