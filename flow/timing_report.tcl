# TIMING OF A STAGE
# 5% on-chip variation both ways and the SDC's uncertainty, on wires
# estimated from the placement or, once it is routed, from the global
# routes. The caller names the report and may name the estimate.
source $::env(LAYER_PARASITICS_FILE)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {![info exists ::timing_parasitics]} {
  set ::timing_parasitics placement
}
if {$::timing_parasitics ne "extraction"} {
  estimate_parasitics -$::timing_parasitics
}

set report $::env(REPORTS_DIR)/${::timing_report}_timing.rpt
set file [open $report w]
set clocks [expr {[get_property [lindex [all_clocks] 0] is_propagated] ? "propagated" : "ideal"}]
puts $file "worst setup slack [format %.1f [worst_slack -max -corner slow]] ps at the slow corner"
puts $file "total negative setup slack [format %.1f [total_negative_slack -max -corner slow]] ps at the slow corner"
foreach corner {slow fast} {
  puts $file "worst hold slack [format %.1f [worst_slack -min -corner $corner]] ps at the $corner corner ($clocks clocks)"
  puts $file "total negative hold slack [format %.1f [total_negative_slack -min -corner $corner]] ps at the $corner corner"
}
puts $file "cells [llength [get_cells *]], wires estimated from $::timing_parasitics"
puts $file ""

proc unit_of {name} {
  set name [string map {\\ ""} $name]
  set slash [string last / $name]
  if {$slash < 0} {
    if {[regexp {^pipe(\d)_} $name -> pipe]} {
      return "port pipe$pipe"
    }
    return "port [lindex [split $name _] 0]"
  }
  set path [split [string range $name 0 [expr {$slash - 1}]] .]
  if {[llength $path] == 1} {
    return svu
  }
  if {[lindex $path 0] eq "u_ctrl" && [llength $path] > 2} {
    return "u_ctrl.[lindex $path 1]"
  }
  if {[string match {g_bank\[*} [lindex $path 0]]} {
    return g_bank
  }
  return [lindex $path 0]
}

# CRITICAL ENDPOINTS BY START AND END UNIT
# Endpoints within a tenth of the core period of failing, worst path each
set margin 125.0
puts $file "endpoints with setup slack under $margin ps, by start and end unit"
set groups {}
set worst_paths {}
foreach path_end [find_timing_paths -path_delay max -sort_by_slack -slack_max $margin -group_path_count 100000 \
                    -endpoint_path_count 1 -corner slow] {
  set start [unit_of [get_full_name [get_property $path_end startpoint]]]
  set end [unit_of [get_full_name [get_property $path_end endpoint]]]
  set slack [get_property $path_end slack]
  set key [list $start $end]
  if {![dict exists $worst_paths $key]} {
    dict set worst_paths $key [list [get_property $path_end startpoint] [get_property $path_end endpoint]]
  }
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count worst total
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
  } else {
    dict set groups $key [list 1 $slack $slack]
  }
}
puts $file [format "%-24s %-24s %9s %10s %12s" start end endpoints "worst ps" "total ps"]
foreach key [lsort -real -index 1 [lmap {key value} $groups {list $key [lindex $value 1]}]] {
  set key [lindex $key 0]
  lassign [dict get $groups $key] count worst total
  puts $file [format "%-24s %-24s %9d %10.1f %12.1f" {*}$key $count $worst $total]
}
close $file

# WORST PATH OF EACH GROUP
foreach {key pins} $worst_paths {
  lassign $pins start_pin end_pin
  report_checks -from $start_pin -to $end_pin -path_delay max -corner slow -fields {fanout capacitance} \
    -digits 1 >> $report
}
