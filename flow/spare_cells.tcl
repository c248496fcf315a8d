set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {$::env(SVU_SPARE_PITCH) * $dbu}]
set fine_pitch [expr {$::env(SVU_SPARE_FINE_PITCH) * double($dbu)}]
set halo [expr {round($::env(SVU_SPARE_HALO) * $dbu)}]

# THE MIX OF A GROUP
# type, master, count, tie of its inputs. AND-like cells have their inputs
# tied high, the others low.
set spare_mix {
  xnor2 XNOR2x1  2 lo
  xor2  XOR2x1   1 lo
  nand2 NAND2x1  2 hi
  nor2  NOR2x1   2 lo
  nand3 NAND3x1  1 hi
  nor3  NOR3x1   1 lo
  and4  AND4x1   1 hi
  and2  AND2x2   1 hi
  or2   OR2x2    1 lo
  aoi22 AOI22x1  1 hi
  oai22 OAI22x1  1 lo
  inv   INVx2    2 lo
  buf   BUFx4f   1 lo
  sdfh  SDFHx1   1 lo
}
proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    utl::error FLW 120 "spare cells: no master ${name}_ASAP7_75t_L"
  }
  return $master
}

# KEEP-OUTS: MACROS WITH THEIR HALOS
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

# A spot serves if a row holds it with room for a group around it and no
# macro halo comes within that room. The notch has no rows. A grid point
# that does not serve moves to the nearest spot that does, within half its
# pitch, so that the channels between macros get groups too.
set group_span [expr {round(2.0 * $dbu)}]
set ::spare_block $block
set ::spare_keepouts $keepouts
set ::spare_group_span $group_span
set ::spare_step [expr {round(0.5 * $dbu)}]
proc usable {x y} {
  set block $::spare_block
  set keepouts $::spare_keepouts
  set group_span $::spare_group_span
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 - $group_span && $x <= $x2 + $group_span && $y >= $y1 - $group_span && $y <= $y2 + $group_span} {
      return 0
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] + $group_span && $x <= [$box xMax] - $group_span} {
      return 1
    }
  }
  return 0
}
proc nearest_usable {x y reach} {
  set step $::spare_step
  for {set radius 0} {$radius <= $reach} {incr radius $step} {
    set best {}
    set best_distance {}
    for {set dx [expr {-$radius}]} {$dx <= $radius} {incr dx $step} {
      foreach dy [list [expr {-$radius}] $radius] {
        foreach {px py} [list [expr {$x + $dx}] [expr {$y + $dy}] [expr {$x + $dy}] [expr {$y + $dx}]] {
          if {[usable $px $py]} {
            set distance [expr {hypot($px - $x, $py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best [list $px $py]
              set best_distance $distance
            }
          }
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return {}
}

# CONTROL UNITS BY QUERY
# A unit's box spans the 10th to 90th percentile of its cells' places, so
# that a few far cells do not stretch it over the whole block.
proc percentile {values fraction} {
  set sorted [lsort -integer $values]
  set index [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
  return [lindex $sorted $index]
}
set unit_boxes {}
set control_cells {}
foreach pattern {u_ctrl.u_spill.* u_ctrl.u_allocator.* u_regs.*} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend control_cells [list [lindex $xs end] [lindex $ys end]]
    }
  }
  if {[llength $xs] < 20} {
    utl::error FLW 121 "spare cells: only [llength $xs] cells match $pattern"
  }
  set box [list [percentile $xs 0.1] [percentile $ys 0.1] [percentile $xs 0.9] [percentile $ys 0.9]]
  lappend unit_boxes $box
  utl::info FLW 122 [format "spare cells: %s, %d cells, box %.1f %.1f %.1f %.1f um" $pattern [llength $xs] \
    {*}[lmap value $box {expr {$value / double($dbu)}}]]
}

# GRID POINTS
set core [$block getCoreArea]
set points {}
# Fine grid over each unit's box, centred on the box
foreach box $unit_boxes {
  lassign $box x1 y1 x2 y2
  set nx [expr {max(1, int(ceil(($x2 - $x1) / $fine_pitch)))}]
  set ny [expr {max(1, int(ceil(($y2 - $y1) / $fine_pitch)))}]
  set x0 [expr {($x1 + $x2) / 2.0 - ($nx - 1) * $fine_pitch / 2.0}]
  set y0 [expr {($y1 + $y2) / 2.0 - ($ny - 1) * $fine_pitch / 2.0}]
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      lappend points [list [expr {round($x0 + $i * $fine_pitch)}] [expr {round($y0 + $j * $fine_pitch)}] fine]
    }
  }
}
# Coarse grid over the core, left out inside the units' boxes
for {set x [expr {[$core xMin] + $pitch / 2.0}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
  for {set y [expr {[$core yMin] + $pitch / 2.0}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    set covered 0
    foreach box $unit_boxes {
      if {[inside $x $y $box]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend points [list [expr {round($x)}] [expr {round($y)}] coarse]
    }
  }
}
# Points of overlapping boxes closer than half the fine pitch are one group,
# and a row-grid point within the fine pitch of a kept point is left out.
set kept {}
foreach point $points {
  lassign $point x y kind
  set reach [expr {round(($kind eq "fine" ? $fine_pitch : $pitch) / 2.0)}]
  set spot [nearest_usable $x $y $reach]
  if {$spot eq ""} {
    continue
  }
  lassign $spot x y
  set near 0
  set spacing [expr {$kind eq "fine" ? 0.5 * $fine_pitch : 1.5 * $fine_pitch}]
  foreach other $kept {
    if {hypot($x - [lindex $other 0], $y - [lindex $other 1]) < $spacing} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend kept [list $x $y $kind]
  }
}

# Control cells outside the boxes, such as the register port's address flops
# at its pins, may lie between the grids. A control cell farther than half
# the row grid's diagonal from every group gets a group of its own at the
# nearest spot that serves.
set cover_reach [expr {$pitch / sqrt(2.0)}]
foreach cell $control_cells {
  lassign $cell x y
  set far 1
  foreach other $kept {
    if {hypot($x - [lindex $other 0], $y - [lindex $other 1]) <= $cover_reach} {
      set far 0
      break
    }
  }
  if {$far} {
    set spot [nearest_usable $x $y [expr {round($pitch / 2.0)}]]
    if {$spot ne ""} {
      lappend kept [list {*}$spot cover]
    }
  }
}

# GROUPS
# The spare flop is kept free of dont_touch, since a dont_touch flop stops
# the tree builder; its clock is tied low and it joins no scan chain. The tie
# nets are dont_touch, or the tie repair gives the flop's inputs tie cells
# of their own.
# A group's cells are set down in three rows around its point, and detailed
# placement legalizes them.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group 0
set spare_count 0
foreach point $kept {
  lassign $point gx gy kind
  set prefix [format "spare_g%03d" $group]
  set nets [dict create]
  foreach tie {lo hi} master {TIELOx1 TIEHIx1} pin {L H} {
    set inst [odb::dbInst_create $block [spare_master $master] ${prefix}_tie$tie]
    set net [odb::dbNet_create $block ${prefix}_$tie]
    [$inst findITerm $pin] connect $net
    $inst setDoNotTouch 1
    dict set nets $tie $net
  }
  set cells [list [$block findInst ${prefix}_tielo] [$block findInst ${prefix}_tiehi]]
  foreach {type master count tie} $spare_mix {
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block [spare_master $master] ${prefix}_${type}_$k]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        $iterm connect [dict get $nets $tie]
      }
      if {$type ne "sdfh"} {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
  }
  foreach tie {lo hi} {
    [dict get $nets $tie] setDoNotTouch 1
  }

  # Three rows of cells around the point
  set widths 0
  foreach inst $cells {
    incr widths [[$inst getMaster] getWidth]
  }
  set row_width [expr {$widths / 3 + [[[$block findInst ${prefix}_sdfh_0] getMaster] getWidth]}]
  set x [expr {$gx - $row_width / 2}]
  set y [expr {$gy - $row_height}]
  set used 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$used + $width > $row_width} {
      set x [expr {$gx - $row_width / 2}]
      set y [expr {$y + $row_height}]
      set used 0
    }
    $inst setLocation [expr {$x + $used}] $y
    $inst setPlacementStatus PLACED
    incr used $width
  }
  incr spare_count [llength $cells]
  incr group
}

# The tie nets are signal nets; the flow's global connection gives the new
# cells their supplies.
global_connect
set total 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isFiller] && [[$inst getMaster] getType] eq "CORE"} {
    incr total
  }
}
set kinds [dict create fine 0 coarse 0 cover 0]
foreach point $kept {
  dict incr kinds [lindex $point 2]
}
utl::info FLW 123 [format "spare cells: %d groups (%d on the control grid, %d on the row grid, %d beside outlying control cells), %d cells, %.2f%% of %d standard cells" \
  $group [dict get $kinds fine] [dict get $kinds coarse] [dict get $kinds cover] $spare_count [expr {100.0 * $spare_count / $total}] $total]
