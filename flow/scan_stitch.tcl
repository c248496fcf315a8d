# FIRST PLACEMENT
# Chains are ordered by location, so the scan flops get rough places first.
# The timing-driven placement that follows starts again from the centre.
global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

set block [ord::get_db_block]
set chain_count $::env(SVU_SCAN_CHAINS)

# SCAN FLOPS BY CLOCK
set domains {}
set total 0
foreach clock [all_clocks] {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] > 0} {
    lappend domains [list [get_name $clock] $flops]
    incr total [llength $flops]
  }
}
if {[llength $domains] > $chain_count} {
  utl::error FLW 111 "scan: more clock domains than chains"
}

# CHAINS PER DOMAIN
# Each domain starts with one chain, and every further chain goes to the
# domain whose chains are longest, so chains of one domain differ in length
# by one flop at most.
set shares [lrepeat [llength $domains] 1]
set given [llength $domains]
while {$given < $chain_count} {
  set best 0
  set best_length 0
  for {set index 0} {$index < [llength $domains]} {incr index} {
    set length [expr {double([llength [lindex $domains $index 1]]) / [lindex $shares $index]}]
    if {$length > $best_length} {
      set best $index
      set best_length $length
    }
  }
  lset shares $best [expr {[lindex $shares $best] + 1}]
  incr given
}

proc flop_location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# The first synchronizer stage may not drive a scan output, since the
# crossing check reads that as a second path out of the synchronizer.
proc is_sync_first {inst} {
  return [string match *sync_stage1* [lindex [split [$inst getName] ./] end]]
}

# ORDER AND STITCH
# Flops of a domain are cut into vertical strips of equal count, and each
# strip is walked in rows of 10 um, alternating direction.
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {10 * $dbu}]
set chain 0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach domain $domains share $shares {
  lassign $domain clock flops
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[flop_location $inst]}]]
  set count [llength $by_x]
  for {set strip 0} {$strip < $share} {incr strip} {
    set first [expr {$strip * $count / $share}]
    set last [expr {($strip + 1) * $count / $share - 1}]
    set members [lrange $by_x $first $last]
    set rows {}
    foreach member $members {
      set row [expr {[lindex $member 2] / $row_height}]
      dict lappend rows $row $member
    }
    set walk {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set in_row [lsort -integer -index 1 [dict get $rows $row]]
      if {!$forward} {
        set in_row [lreverse $in_row]
      }
      lappend walk {*}[lmap member $in_row {lindex $member 0}]
      set forward [expr {!$forward}]
    }
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 113 "scan: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }

    # The last flop drives its scan output in functional timing too, so the
    # walk ends at the end nearer that port.
    set port_box [$scan_out getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    lassign [flop_location [lindex $walk 0]] first_x first_y
    lassign [flop_location [lindex $walk end]] last_x last_y
    if {abs($first_x - $port_x) + abs($first_y - $port_y) < abs($last_x - $port_x) + abs($last_y - $port_y)} {
      set walk [lreverse $walk]
    }

    if {[is_sync_first [lindex $walk end]]} {
      set index [expr {[llength $walk] - 2}]
      while {$index >= 0 && [is_sync_first [lindex $walk $index]]} {
        incr index -1
      }
      if {$index < 0} {
        utl::error FLW 112 "scan: chain $chain holds only first synchronizer stages"
      }
      set walk [concat [lreplace $walk $index $index] [list [lindex $walk $index]]]
    }

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $walk {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $net
      }
      puts $order "$chain $clock [$inst getName]"
    }
    $scan_out disconnect
    $scan_out connect $net
    puts $report [format "chain %2d  %-9s %5d flops  first %s  last %s" $chain $clock [llength $walk] \
      [[lindex $walk 0] getName] [[lindex $walk end] getName]]
    incr chain
  }
}
close $report
close $order

# TIES LEFT WITHOUT LOADS
# The scan outputs were tied low in the RTL. Tie cells, and buffers or
# inverters after them, whose outputs now drive nothing go with their nets.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" &&
          ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
    set removed 1
  }
}
utl::info FLW 114 "scan: $chain chains stitched over $total flops"

# CONSTRAINTS OF THE STITCHED CHAINS
# The constraints give each scan port the clock of the flop behind it, which
# only the stitched netlist shows. They are read again and written where the
# later placement stages load them.
read_sdc $::env(SVU_SDC)
write_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
