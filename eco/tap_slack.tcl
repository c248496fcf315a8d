read_db $::env(TAP_DB)
foreach library $::env(TAP_LIBS) {
  read_liberty $library
}
read_sdc $::env(TAP_SDC)

set file [open $::env(TAP_OUT) w]
set taps [open $::env(TAP_NETS)]
foreach line [split [string trim [read $taps]] "\n"] {
  lassign $line name signal
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    utl::error FLW 150 "tap slack: no net $name"
  }
  set ends [get_fanout -from $net -endpoints_only]
  if {[llength $ends] == 0} {
    utl::error FLW 151 "tap slack: nothing behind $name"
  }
  foreach pin $ends {
    puts $file "$name\t$signal\t[get_full_name $pin]"
  }
}
close $taps
close $file
