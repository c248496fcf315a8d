set out $::env(MECO_OUT)
set_thread_count $::env(MECO_THREADS)
foreach lef $::env(MECO_LEFS) {
  read_lef $lef
}
read_def $::env(MECO_DEF)
set block [ord::get_db_block]

# A changed net of this pass is routed again whole, or only extended to its
# new pins. Changed nets of the other pass are held with the rest.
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
# The pass's top is MECO_TOP_LAYER or the highest layer of an extended
# net's wires, if that is higher.
set held 0
set shapes 0
set top_level [[[ord::get_db_tech] findLayer $::env(MECO_TOP_LAYER)] getRoutingLevel]
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $changed $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL" && [dict get $changed $name] eq "reroute"} {
      odb::dbWire_destroy $wire
    } elseif {$wire ne "NULL"} {
      $itr begin $wire
      while {[$itr next $shape]} {
        if {![$shape isVia]} {
          set top_level [expr {max($top_level, [[$shape getTechLayer] getRoutingLevel])}]
        }
      }
    }
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
set top_layer [[[ord::get_db_tech] findRoutingLayer $top_level] getName]
utl::info FLW 140 "meco route: $held nets held with $shapes shapes, [dict size $changed] nets to route up to $top_layer"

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
# So the first pass keeps to the fix's layers, and a tapped net with wires
# above them is extended in a second pass whose top is the highest layer of
# its wires.
set_routing_layers -signal $::env(MECO_LAYERS)
global_route -verbose
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top_layer \
  -verbose 1
# Held wires against the keep-outs are no concern of this pass: only the
# violations that name a routed net count.
set violations 0
set file [open $out/route_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*srcs:} $line]} {
    foreach word [lrange $line 1 end] {
      if {[regexp {^net:(.*)$} $word -> name] && [dict exists $changed $name]} {
        incr violations
        break
      }
    }
  }
}
close $file
utl::info FLW 141 "meco route: $violations violations left on the routed nets, [detailed_route_num_drvs] in all"
write_def $out/routed_scratch.def
if {$violations > 0} {
  utl::error FLW 142 "meco route: detailed routing left $violations violations on the routed nets, see $out/route_drc.rpt"
}
