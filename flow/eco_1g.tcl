# ECO ON THE ROUTED GRADE
# The last violations of the routed svu_1g are fixed here, on its routed
# database, so that the rest of the layout keeps its wires.
set out $::env(ECO_OUT)
set_thread_count $::env(ECO_THREADS)

define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $library
}

read_db $::env(ECO_START)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(ECO_DONT_USE)

set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(SVU_FLOW_SCRIPTS)global_route_layers.tcl

# TIMING ON THE KIT'S EXTRACTION
define_process_corner -ext_model_index 0 X

proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(ECO_RCX)
  write_spef $::env(ECO_OUT)/$name.spef
  read_spef -corner slow $::env(ECO_OUT)/$name.spef
  read_spef -corner fast $::env(ECO_OUT)/$name.spef
}

proc eco_report {name} {
  set ::timing_report $name
  set ::timing_parasitics extraction
  source $::env(SVU_FLOW_SCRIPTS)timing_report.tcl
}

eco_extract routed
eco_report eco_1g_routed

set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# PORT BUFFERS
# The flow's setup repair can merge a port's buffer into the logic behind
# it. Every input port gets its buffer back. An output port whose driver
# is no buffer stops the run, since no output lost its buffer so far.
# A repeater may be an inverter, and constant outputs are driven by tie
# cells.
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bare {}
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] ne "INPUT" && ![$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|TIE)} $master]} {
      lappend bare [$iterm getInst]
    }
  }
  if {![llength $bare]} {
    continue
  }
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT"} {
    utl::error FLW 221 "eco: output port $port is driven without a buffer"
  }
  insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name eco_port_buffer -net_name eco_port_net
  utl::info FLW 220 "eco: buffer inserted after input port $port"
  incr buffered
}

# CLOCK LEAF DRIVE
# A tree buffer whose routed net leaves a sink above 85 ps of slew at the
# slow corner takes the next larger buffer of the tree's list, as in the
# revision's repair after routing. The grade on the mended RTL read 64.4 ps
# at TT at the spill staging data registers, against sign-off's 60 ps.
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
    if {$worst > 85} {
      set bigger [lindex $tree_buffers [expr {$step + 1}]]
      utl::info FLW 226 [format "eco: %s %s to %s, sink slew %.1f ps" [$inst getName] $master $bigger $worst]
      $inst swapMaster [[ord::get_db] findMaster $bigger]
      incr grown
    }
  }
  incr resized $grown
  if {$grown == 0} {
    break
  }
}
utl::info FLW 227 "eco: $resized tree buffers resized"

# HOLD
# One buffer at a time in front of each endpoint within ECO_HOLD_MARGIN ps
# of hold at the fast corner, as in the revision's repair after routing. The
# routed grade on the mended RTL missed hold by 1.8 ps at FF at the spill
# staging macro.
set hold_added 0
for {set round 0} {$round < 6} {incr round} {
  set short [find_timing_paths -path_delay min -corner fast -slack_max $::env(ECO_HOLD_MARGIN) \
    -group_path_count 200 -endpoint_path_count 1]
  if {[llength $short] == 0} {
    break
  }
  foreach path_end $short {
    set pin [get_full_name [$path_end pin]]
    utl::info FLW 224 [format "eco: %s at %.1f ps, buffered" $pin [expr {[$path_end slack] * 1e12}]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] -buffer_name hold_eco -net_name hold_eco
    incr hold_added
  }
}
utl::info FLW 225 "eco: $hold_added hold buffers"

# LEGALIZATION
# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed $name] &&
      [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq \
        [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 222 "eco: $buffered port buffers inserted, [dict size $touched_nets] nets to route again"

global_route -end_incremental
set ::all_args [list -output_drc $out/eco_route_drc.rpt -verbose 1]
detailed_route {*}$::all_args
source $::env(SVU_FLOW_SCRIPTS)detail_route_hook.tcl
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 223 "eco: detailed routing left $violations violations, see $out/eco_route_drc.rpt"
}

# FILL AND SUPPLY
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# RESULT
eco_extract eco
eco_report eco_1g_final

write_db $out/eco.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_sdc $out/6_final.sdc
