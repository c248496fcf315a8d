# UPDATED KIT
# Timing reads only the updated Liberty. The frozen database carries the
# installed cell abstracts, which equal the updated LEF for every cell that
# remains. No withdrawn master is placed, and sign-off reads the result
# against the updated LEF.
set out $::env(ECO_OUT)
set_thread_count $::env(ECO_THREADS)

define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $library
}

# FROZEN DATABASE
read_db $::env(ECO_START)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
source $::env(LAYER_PARASITICS_FILE)

# The frozen flow's bar list: no RVT, no xp drives, no SLVT sequential cells.
set_dont_use $::env(ECO_DONT_USE)

set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(SVU_FLOW_SCRIPTS)global_route_layers.tcl

# TIMING ON THE UPDATED EXTRACTION
define_process_corner -ext_model_index 0 X

proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(ECO_KIT)/rcx_patterns.rules
  write_spef $::env(ECO_OUT)/$name.spef
  read_spef -corner slow $::env(ECO_OUT)/$name.spef
  read_spef -corner fast $::env(ECO_OUT)/$name.spef
}

proc eco_report {name} {
  set ::timing_report $name
  set ::timing_parasitics extraction
  source $::env(SVU_FLOW_SCRIPTS)timing_report.tcl
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ECO_OUT)/${name}_limits.rpt
}

eco_extract frozen
eco_report eco_frozen

# Every instance of the frozen database, with its master and place
set frozen [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# EDITS
remove_fillers
global_route -start_incremental

source $::env(ECO_SCRIPTS)/remap.tcl
eco_remap_withdrawn $::env(ECO_WITHDRAWN)

# The frozen layout was repaired on the installed capacitance. Limits come
# first, since a slew fixed by sizing also moves the delays that follow.
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap

# One buffer at a time in front of each endpoint below the hold margin at the
# fast corner. The resizer's hold repair also pads endpoints that meet hold:
# on the svu of relayout_04 it found no miss and added 888 buffers, which
# took the cell area past its goal of 13,000 um2.
set hold_buffers 0
for {set round 0} {$round < 6} {incr round} {
  set short [find_timing_paths -path_delay min -corner fast -slack_max $::env(ECO_HOLD_MARGIN) \
    -group_path_count 200 -endpoint_path_count 1]
  if {[llength $short] == 0} {
    break
  }
  foreach path_end $short {
    set pin [get_full_name [$path_end pin]]
    utl::info FLW 213 [format "eco: %s at %.1f ps, buffered" $pin [expr {[$path_end slack] * 1e12}]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] -buffer_name hold_eco -net_name hold_eco
    incr hold_buffers
  }
}
utl::info FLW 214 "eco: $hold_buffers hold buffers"

# LEGALIZATION
# Only new and resized cells may move. Every other cell is locked while the
# placer legalizes and is set back to placed afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $frozen $name]} {
    continue
  }
  if {[lindex [dict get $frozen $name] 0] eq [[$inst getMaster] getName]} {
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
# Every net on a new, resized or moved cell loses its wires and is routed
# again from the incremental global route.
set touched_nets [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $frozen $name] && [dict get $frozen $name] eq $now} {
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
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 210 "eco: $changed cells new, resized or moved, [dict size $touched_nets] nets to route again"

global_route -end_incremental
set ::all_args [list -output_drc $out/eco_route_drc.rpt -verbose 1]
detailed_route {*}$::all_args
source $::env(SVU_FLOW_SCRIPTS)detail_route_hook.tcl
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 211 "eco: detailed routing left $violations violations, see $out/eco_route_drc.rpt"
}

# FILL AND SUPPLY
# The frozen flow's fill list, in every flavour, since a gap beside a cell
# takes a filler of that cell's implant.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# RESULT
eco_extract eco
eco_report eco_final

write_db $out/eco.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_sdc $out/6_final.sdc
