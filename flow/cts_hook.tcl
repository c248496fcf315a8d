# MACROS ON THE REGISTER TREE
# Each macro clock pin is driven by a buffer of its own, fed from the leaf
# net of its own clock whose nearest sink is closest to the pin, so the
# macro is clocked one buffer after the registers beside it. A macro clock
# pin loads about 25 fF, as much as 55 flops, and hung on the leaf directly
# it slowed that leaf's edge to 190 ps at the typical corner.
set block [ord::get_db_block]
set macro_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

proc tree_cell {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc leaf_sinks {root} {
  set sinks {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend sinks [list $net $x $y]
        }
      }
    }
  }
  return $sinks
}

# The leaf net of the tree of root_name whose nearest sink is closest to the
# pin, and the distance to that sink.
proc nearest_leaf {root_name iterm what} {
  set block [ord::get_db_block]
  set sinks [leaf_sinks [$block findNet $root_name]]
  if {[llength $sinks] == 0} {
    utl::error FLW 132 "clock tree: no sink on the tree of $root_name for $what"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach sink $sinks {
    lassign $sink net sink_x sink_y
    set distance [expr {abs($sink_x - $pin_x) + abs($sink_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance $pin_x $pin_y]
}

set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [nearest_leaf $root_name $iterm $inst_name/$pin_name] best best_distance pin_x pin_y

  incr index
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_${index}]
  set net [odb::dbNet_create $block clknet_macro_${index}]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 133 [format "clock tree: %s/%s on %s through %s, %.1f um from its nearest sink" $inst_name \
    $pin_name [$best getName] [$buffer getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# A macro clock gate takes the place of the buffer: its clock pin goes on
# the leaf nearest to the macro's clock pin, and the gate stands beside that
# pin (design review DR-25).
foreach entry $::macro_clock_gates {
  lassign $entry gate_name root_name inst_name pin_name
  set gate [$block findInst $gate_name]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [nearest_leaf $root_name $iterm $gate_name] best best_distance pin_x pin_y
  [$gate findITerm CLK] connect $best
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  utl::info FLW 135 [format "clock tree: %s/%s on %s through the gate %s, %.1f um from its nearest sink" \
    $inst_name $pin_name [$best getName] $gate_name [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival of the registers, which
# only the built tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SVU_SDC)
set_propagated_clock [all_clocks]

# HOLD MARGIN AT THE MACROS
# Data into a macro needs 50 ps of hold and runs on long wires, which lost
# up to 15 ps of hold slack from global to detailed routing. The macro
# clock pins get 18 ps of hold uncertainty, 10 ps above the clocks', so
# only those paths are repaired with the extra margin. The later stages
# read it back from the constraints that the flow writes.
set macro_clock_pins [concat [lmap entry $::macro_clock_pins {get_pins [lindex $entry 0]/[lindex $entry 1]}] \
  [lmap entry $::macro_clock_gates {get_pins [lindex $entry 2]/[lindex $entry 3]}]]
set_clock_uncertainty -hold 18 $macro_clock_pins

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# A leaf that took a macro's clock pin runs late, by over 100 ps where two
# banks share one, so the trees are evened out again with the macros on.
repair_clock_tree
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

set ::timing_report cts
source $::env(SVU_FLOW_SCRIPTS)/timing_report.tcl
