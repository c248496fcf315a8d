# The router moves the wires of untouched neighbours and clock trunks
# whenever it routes a net, whatever their wire type or dont_touch. So in
# this scratch session every untouched net becomes special, its wires held
# as special shapes, and only the changed nets are routed. Their wires are
# then spliced into the edited DEF, which keeps every other wire as it was.
set out $::env(MECO_OUT)
set_thread_count $::env(MECO_THREADS)
foreach lef $::env(MECO_LEFS) {
  read_lef $lef
}
read_def $::env(MECO_DEF)
set block [ord::get_db_block]

# A changed net is routed again whole, or only extended to its new pins
set changed [dict create]
set file [open $::env(MECO_CHANGED_NETS)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line name kind
  dict set changed $name $kind
}
close $file

# HELD NETS
set held 0
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $changed $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL" && [dict get $changed $name] eq "reroute"} {
      odb::dbWire_destroy $wire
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
utl::info FLW 140 "meco route: $held nets held with $shapes shapes, [dict size $changed] nets to route"

# ROUTING OF THE CHANGED NETS
# The global routes keep to the fix's layers. The detailed router keeps the
# design's top layer, since it routes anew every net with wire above its
# own top, and a tapped net keeps its wires on every layer.
set_routing_layers -signal $::env(MECO_LAYERS)
lassign [split $::env(MECO_LAYERS) -] bottom top
global_route -verbose
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $::env(MECO_TOP_LAYER) \
  -verbose 1
set violations [detailed_route_num_drvs]
utl::info FLW 141 "meco route: $violations violations left"
write_def $out/routed_scratch.def
if {$violations > 0} {
  utl::error FLW 142 "meco route: detailed routing left $violations violations, see $out/route_drc.rpt"
}
