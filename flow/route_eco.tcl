set out $::env(ROUTE_ECO_OUT)
set_thread_count $::env(ROUTE_ECO_THREADS)

define_corners slow fast
foreach library $::env(ROUTE_ECO_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(ROUTE_ECO_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ROUTE_ECO_START)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ROUTE_ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_dont_use $::env(ROUTE_ECO_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(SVU_FLOW_SCRIPTS)global_route_layers.tcl

# EXTRACTION
define_process_corner -ext_model_index 0 X
proc route_eco_extract {name} {
  extract_parasitics -ext_model_file $::env(ROUTE_ECO_RCX_RULES)
  write_spef $::env(ROUTE_ECO_OUT)/$name.spef
  read_spef -corner slow $::env(ROUTE_ECO_OUT)/$name.spef
  read_spef -corner fast $::env(ROUTE_ECO_OUT)/$name.spef
}

proc route_eco_report {name} {
  set ::timing_report $name
  set ::timing_parasitics extraction
  source $::env(SVU_FLOW_SCRIPTS)timing_report.tcl
}

proc placement_snapshot {} {
  set routed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $routed
}

# LEGALIZATION AND ROUTING
# Only the resized drivers, the new buffers and the cells that they displace
# move. Every other cell is locked, and only the nets on moved cells and the
# split leaves are routed again.
proc route_changes {routed split_nets} {
  set block [ord::get_db_block]
  set out $::env(ROUTE_ECO_OUT)
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $routed $name]} {
      continue
    }
    if {[lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $::env(SVU_FLOW_SCRIPTS)padding.tcl
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # ROUTING
  set touched_nets [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $routed $name] && [dict get $routed $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched_nets [$net getName] $net
      }
    }
  }
  foreach net $split_nets {
    dict set touched_nets [$net getName] $net
  }
  dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 220 "route eco: $changed cells new, resized or moved, [dict size $touched_nets] nets to route again"

  global_route -end_incremental
  set ::all_args [list -output_drc $out/route_eco_route_drc.rpt -verbose 1]
  detailed_route {*}$::all_args
  source $::env(SVU_FLOW_SCRIPTS)detail_route_hook.tcl
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    utl::error FLW 221 "route eco: detailed routing left $violations violations, see $out/route_eco_route_drc.rpt"
  }
}

route_eco_extract routed
route_eco_report route_eco_routed

set routed [placement_snapshot]

# CLOCK LEAF DRIVE
# A tree buffer whose routed net leaves a sink above the slew bound at the
# slow corner takes the next larger buffer of the tree's list, one step a
# round. The bound stands for sign-off's 60 ps at the typical corner, since
# a leaf read 115 ps at SS where it read 78 ps at TT.
remove_fillers
global_route -start_incremental
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set resized 0
for {set round 0} {$round < 3} {incr round} {
  set grown 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set step [lsearch -exact $tree_buffers $master]
    if {![string match clkbuf* [$inst getName]] || $step < 0 || $step == [llength $tree_buffers] - 1} {
      continue
    }
    set worst 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
      }
    }
    if {$worst > $::env(ROUTE_ECO_CLOCK_SLEW)} {
      set bigger [lindex $tree_buffers [expr {$step + 1}]]
      utl::info FLW 224 [format "route eco: %s %s to %s, sink slew %.1f ps" [$inst getName] $master $bigger $worst]
      $inst swapMaster [[ord::get_db] findMaster $bigger]
      incr grown
    }
  }
  incr resized $grown
  if {$grown == 0} {
    break
  }
}
utl::info FLW 225 "route eco: $resized tree buffers resized"

# CLOCK LEAF SPLIT
# A tree buffer of the largest size whose sinks still read above
# ROUTE_ECO_CLOCK_SPLIT (ps at the slow corner) drives too wide a leaf: on
# svu_b16 a BUFx12f leaf held 58 sinks over 29 x 24 um and read 79 ps here
# and 60.8 ps in sign-off at TT, since its slew is mostly wire. Its sinks
# are cut at the median of the longer side of their box; the half away from
# the driver moves to a second buffer of the same size on the same input
# net, placed at that half's centre. Only leaves are split: a buffer that
# drives other tree buffers, the root among them, keeps its branches. Without
# the variable no leaf is split,
# so that a level whose tree passes keeps its layout.
set split_nets {}
if {[info exists ::env(ROUTE_ECO_CLOCK_SPLIT)] && $::env(ROUTE_ECO_CLOCK_SPLIT) ne ""} {
  set largest [lindex $tree_buffers end]
  set wide {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [[$inst getMaster] getName] ne $largest} {
      continue
    }
    set worst 0.0
    set feeds_tree 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match clkbuf* [[$iterm getInst] getName]]} {
        set feeds_tree 1
      }
      set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
    }
    if {!$feeds_tree && $worst > $::env(ROUTE_ECO_CLOCK_SPLIT)} {
      lappend wide [list $inst $worst]
    }
  }
  foreach entry $wide {
    lassign $entry inst worst
    set leaf [[$inst findITerm Y] getNet]
    set sinks {}
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
      }
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set driver_at [lindex [$inst getLocation] [expr {$axis - 1}]]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set median [lindex [lindex $sorted $half] $axis]
    set far [expr {$driver_at < $median ? $high : $low}]
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$inst getMaster] ${name}_split]
    set twin_net [odb::dbNet_create $block [$leaf getName]_split]
    $twin_net setSigType CLOCK
    if {[$leaf getNonDefaultRule] ne "NULL"} {
      $twin_net setNonDefaultRule [$leaf getNonDefaultRule]
    }
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    set sum_x 0
    set sum_y 0
    foreach sink $far {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $twin_net
      incr sum_x $x
      incr sum_y $y
    }
    $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $twin setPlacementStatus PLACED
    lappend split_nets $leaf
    utl::info FLW 228 [format "route eco: %s split, %d of %d sinks to %s, sink slew %.1f ps" \
      $name [llength $far] [llength $sinks] ${name}_split $worst]
  }
}
utl::info FLW 229 "route eco: [llength $split_nets] clock leaves split"

# DATA DRIVE
# A buffer whose output or load is above 300 ps of slew at the slow corner,
# against the kit's 320 ps at the output, takes larger buffers until it
# reads 300 ps or less. On the mended RTL a hold buffer in front of eleven
# table pins read 498 ps as BUFx2, and the one step to BUFx3 still read
# 336.5 ps at sign-off.
set data_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set data_resized 0

proc output_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
  }
  return $worst
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set step [lsearch -exact $data_buffers $master]
  if {[string match clkbuf* [$inst getName]] || $step < 0 || $step == [llength $data_buffers] - 1} {
    continue
  }
  set worst [output_slew $inst]
  if {$worst <= 300} {
    continue
  }
  while {$worst > 300 && $step < [llength $data_buffers] - 1} {
    incr step
    $inst swapMaster [[ord::get_db] findMaster [lindex $data_buffers $step]]
    set now [output_slew $inst]
    utl::info FLW 226 [format "route eco: %s %s to %s, slew %.1f to %.1f ps" [$inst getName] $master \
      [lindex $data_buffers $step] $worst $now]
    set master [lindex $data_buffers $step]
    set worst $now
  }
  incr data_resized
}
utl::info FLW 227 "route eco: $data_resized data buffers resized"

# ROUTING BEFORE HOLD
# With ROUTE_ECO_HOLD_REROUTE at 1 the resized tree buffers and drivers are
# routed and extracted before hold is read. On svu hold read -9.8 ps at the
# fast corner on the old wires and -12.4 ps once the seven resized tree
# buffers were routed again, and sign-off found 30 endpoints up to 7 ps
# short, most of them scan inputs in pipe 2.
if {[info exists ::env(ROUTE_ECO_HOLD_REROUTE)] && $::env(ROUTE_ECO_HOLD_REROUTE) eq "1"} {
  route_changes $routed $split_nets
  route_eco_extract resized
  set routed [placement_snapshot]
  set split_nets {}
  global_route -start_incremental
}

# HOLD
# One buffer at a time in front of each endpoint below the margin at the
# fast corner. The resizer's own hold repair went after every endpoint near
# the margin and added 1,651 buffers for three misses.
set added 0
for {set round 0} {$round < 6} {incr round} {
  set short [find_timing_paths -path_delay min -corner fast -slack_max $::env(ROUTE_ECO_MARGIN) \
    -group_path_count 200 -endpoint_path_count 1]
  if {[llength $short] == 0} {
    break
  }
  foreach path_end $short {
    set pin [get_full_name [$path_end pin]]
    utl::info FLW 222 [format "route eco: %s at %.1f ps, buffered" $pin [expr {[$path_end slack] * 1e12}]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] -buffer_name hold_eco -net_name hold_eco
    incr added
  }
}
utl::info FLW 223 "route eco: $added buffers"

route_changes $routed $split_nets

# FILL AND SUPPLY
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# RESULT
route_eco_extract final
route_eco_report route_eco_final

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_sdc $out/6_final.sdc
