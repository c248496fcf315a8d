# An unconnected supply stops the flow here.
check_power_grid -net VDD
check_power_grid -net VSS

# MACRO PLACES
# A macro that is not fixed, R0 or MY, inside the core and clear of the
# other macros stops the flow too.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "$name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare $name [$other getName]] < 0 &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
foreach fault $faults {
  utl::warn FLW 121 "macro: $fault"
}
if {[llength $faults] > 0} {
  utl::error FLW 122 "macro: [llength $faults] illegal macro places"
}
utl::info FLW 123 "macro: [llength $macros] macros placed legally"

write_def $::env(RESULTS_DIR)/floorplan.def
