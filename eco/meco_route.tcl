set out $::env(MECO_OUT)
set_thread_count $::env(MECO_THREADS)
foreach lef $::env(MECO_LEFS) {
  read_lef $lef
}
read_def $::env(MECO_DEF)
set block [ord::get_db_block]

# A changed net of this pass is routed again whole, or only extended to its
# new pins. Changed nets of the other pass are held with the rest.
# MECO_KINDS names the kinds of this pass.
set changed [dict create]
set file [open $::env(MECO_CHANGED_NETS)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line name kind
  if {$kind in $::env(MECO_KINDS)} {
    dict set changed $name $kind
  }
}
close $file

if {[dict size $changed] == 0} {
  utl::info FLW 143 "meco route: no changed net in this pass"
  write_def $out/routed_scratch.def
  exit
}

# HELD NETS
# The router moves the wires of untouched neighbours and clock trunks
# whenever it routes a net, whatever their wire type or dont_touch. So every
# untouched net becomes special here, its wires held as special shapes, and
# only the changed nets are routed. make splices their wires into the edited
# DEF, which keeps every other wire as it was.
set held 0
set shapes 0
set top_level [[[ord::get_db_tech] findLayer $::env(MECO_TOP_LAYER)] getRoutingLevel]
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]

proc hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  $::itr begin $wire
  while {[$::itr next $::shape]} {
    if {[$::shape isVia]} {
      lassign [$::shape getViaXY] x y
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# BRANCHES
# The router reroutes the upper wires of a net that it extends, so a tapped
# net with wires above the fix's layers (extend_high) keeps all of its wires
# as held shapes. Its new pins are joined by a branch from the old pin
# nearest to them, and its other old pins leave the net in this session
# only. splice_nets.py adds the branch to the net's old wiring.
set branch_pins [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $changed $name]} {
    continue
  }
  set wire [$net getWire]
  set kind [dict get $changed $name]
  if {$wire ne "NULL" && $kind eq "reroute"} {
    odb::dbWire_destroy $wire
  } elseif {$wire ne "NULL" && $kind eq "extend_high"} {
    set new_pins {}
    set old_pins {}
    foreach iterm [$net getITerms] {
      if {[string match spare_* [[$iterm getInst] getName]]} {
        lappend new_pins $iterm
      } else {
        lappend old_pins $iterm
      }
    }
    if {[llength $new_pins] == 0 || [llength $old_pins] == 0} {
      utl::error FLW 146 "meco route: $name has [llength $new_pins] spare pins and [llength $old_pins] others"
    }
    set cx 0.0
    set cy 0.0
    foreach iterm $new_pins {
      lassign [$iterm getAvgXY] found x y
      set cx [expr {$cx + $x / double([llength $new_pins])}]
      set cy [expr {$cy + $y / double([llength $new_pins])}]
    }
    set anchor {}
    foreach iterm $old_pins {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$anchor eq "" || $distance < $anchor_distance} {
        set anchor $iterm
        set anchor_distance $distance
      }
    }
    foreach iterm $old_pins {
      if {$iterm ne $anchor} {
        set box [$iterm getBBox]
        dict lappend branch_pins $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $iterm disconnect
      }
    }
    set count [hold_wire $net]
    utl::info FLW 147 "meco route: $name keeps its $count shapes, branch from [[$anchor getInst] getName]/[[$anchor getMTerm] getName]"
  } elseif {$wire ne "NULL"} {
    $itr begin $wire
    while {[$itr next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        utl::error FLW 144 "meco route: $name has wire on [[$shape getTechLayer] getName], above $::env(MECO_TOP_LAYER)"
      }
    }
  }
}

foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr shapes [hold_wire $net]
  }
  $net setSpecial
  incr held
}
utl::info FLW 140 "meco route: $held nets held with $shapes shapes, [dict size $changed] nets to route"

# KEEP-OUTS ABOVE THE FIX'S LAYERS
# A pass whose top lies above the fix's layers would let new wires onto
# those layers too. They get routing obstructions in 5 um tiles within
# 10 um of the pass's nets. A tile that holds the pass's own wires there is
# obstructed but for their box and 0.25 um around it, so that the router
# reaches those wires but lays no new one beside them.
lassign [split $::env(MECO_LAYERS) -] bottom top
set fix_level [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {5 * $dbu}]
set reach [expr {10 * $dbu}]
set margin [expr {round(0.25 * $dbu)}]
set die [$block getDieArea]
set kept [dict create]
set area {}
dict for {name kind} $changed {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$area eq ""} {
      set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $area x1 y1 x2 y2
    set area [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                   [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set level [[$shape getTechLayer] getRoutingLevel]
    if {$level <= $fix_level} {
      continue
    }
    for {set x [expr {[$shape xMin] / $tile}]} {$x <= [$shape xMax] / $tile} {incr x} {
      for {set y [expr {[$shape yMin] / $tile}]} {$y <= [$shape yMax] / $tile} {incr y} {
        set open [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                       [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
        if {[dict exists $kept "$level $x $y"]} {
          lassign [dict get $kept "$level $x $y"] ox1 oy1 ox2 oy2
          set open [list [expr {min($ox1, [lindex $open 0])}] [expr {min($oy1, [lindex $open 1])}] \
                         [expr {max($ox2, [lindex $open 2])}] [expr {max($oy2, [lindex $open 3])}]]
        }
        dict set kept "$level $x $y" $open
      }
    }
  }
}
set obstructions 0
lassign $area x1 y1 x2 y2
for {set level [expr {$fix_level + 1}]} {$level <= $top_level} {incr level} {
  set layer [[ord::get_db_tech] findRoutingLayer $level]
  for {set x [expr {max(0, ($x1 - $reach) / $tile)}]} {$x * $tile < min([$die xMax], $x2 + $reach)} {incr x} {
    for {set y [expr {max(0, ($y1 - $reach) / $tile)}]} {$y * $tile < min([$die yMax], $y2 + $reach)} {incr y} {
      set tx1 [expr {$x * $tile}]
      set ty1 [expr {$y * $tile}]
      set tx2 [expr {min(($x + 1) * $tile, [$die xMax])}]
      set ty2 [expr {min(($y + 1) * $tile, [$die yMax])}]
      if {![dict exists $kept "$level $x $y"]} {
        set boxes [list [list $tx1 $ty1 $tx2 $ty2]]
      } else {
        lassign [dict get $kept "$level $x $y"] ox1 oy1 ox2 oy2
        set ox1 [expr {max($ox1, $tx1)}]
        set oy1 [expr {max($oy1, $ty1)}]
        set ox2 [expr {min($ox2, $tx2)}]
        set oy2 [expr {min($oy2, $ty2)}]
        set boxes [list [list $tx1 $ty1 $ox1 $ty2] [list $ox2 $ty1 $tx2 $ty2] \
                        [list $ox1 $ty1 $ox2 $oy1] [list $ox1 $oy2 $ox2 $ty2]]
      }
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$bx2 > $bx1 && $by2 > $by1} {
          odb::dbObstruction_create $block $layer $bx1 $by1 $bx2 $by2
          incr obstructions
        }
      }
    }
  }
}
if {$obstructions > 0} {
  utl::info FLW 145 "meco route: $obstructions obstructions above $top, [dict size $kept] tiles open around the pass's wires"
}

# ROUTING OF THE CHANGED NETS
# The detailed router routes anew every net with wire above its top layer.
# So the first pass keeps to the fix's layers, and the branches of tapped
# nets with wires above them go in a second pass.
set_routing_layers -signal $::env(MECO_LAYERS)
global_route -verbose
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $::env(MECO_TOP_LAYER) \
  -verbose 1
# Held wires against the keep-outs are no concern of this pass: only the
# violations that name a routed net count. A branch net's violations on the
# box of an old pin that left it here are counted apart, since that pin is on
# the net again in the spliced DEF.
set dbu [$block getDbUnitsPerMicron]
set violations 0
set scratch_only 0
set names {}
set file [open $out/route_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*srcs:} $line]} {
    set names {}
    foreach word [regexp -all -inline {\S+} $line] {
      if {[regexp {^net:(.*)$} $word -> name] && [dict exists $changed $name]} {
        lappend names $name
      }
    }
  } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
    if {[llength $names] == 0} {
      continue
    }
    set at_left_pin 1
    foreach name $names {
      set on_pin 0
      if {[dict exists $branch_pins $name]} {
        foreach box [dict get $branch_pins $name] {
          lassign $box bx1 by1 bx2 by2
          if {$x1 * $dbu <= $bx2 && $x2 * $dbu >= $bx1 && $y1 * $dbu <= $by2 && $y2 * $dbu >= $by1} {
            set on_pin 1
          }
        }
      }
      set at_left_pin [expr {$at_left_pin && $on_pin}]
    }
    if {$at_left_pin} {
      incr scratch_only
    } else {
      incr violations
    }
    set names {}
  }
}
close $file
if {$scratch_only > 0} {
  utl::info FLW 148 "meco route: $scratch_only violations on old pins that left a branch net in this session only"
}
utl::info FLW 141 "meco route: $violations violations left on the routed nets, [detailed_route_num_drvs] in all"
write_def $out/routed_scratch.def
if {$violations > 0} {
  utl::error FLW 142 "meco route: detailed routing left $violations violations on the routed nets, see $out/route_drc.rpt"
}
