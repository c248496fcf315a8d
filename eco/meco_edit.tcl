set out $::env(MECO_OUT)
read_db $::env(MECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library $::env(MECO_LIBS) {
  read_liberty $library
}
read_sdc $::env(MECO_SDC)
set log [open $out/edit.rpt w]

proc note {text} {
  puts $::log $text
  puts $text
}

# Patterns match the names without the DEF's escapes. Only flops are
# matched, since a tie cell may carry the name of the flop whose constant it
# gives.
proc flops_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  return $found
}

proc inst_of {pattern} {
  set found [flops_of $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 130 "meco: $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc bit_order {first second} {
  regexp {\[([0-9]+)} [$first getName] -> a
  regexp {\[([0-9]+)} [$second getName] -> b
  return [expr {$a - $b}]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 131 "meco: net [$net getName] has no driving cell"
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# POLARITY UNDER RESET (DR-29)
# The kit's flops have only QN. With every reset held by case analysis at
# the reset synchronizers' outputs, a flop's D pin shows its reset value
# where the flop stores the RTL register, and the complement where
# synthesis moved the inversion into the D cone.
foreach sync {u_core_reset_sync u_reg_reset_sync u_axi_reset_sync} {
  set_case_analysis 1 [get_pins $sync.u_bypass/Y]
}

proc stored_polarity {inst reset_value} {
  set value [sta::pin_sim_logic_value [sta::db_to_sta_pin [$inst findITerm D]]]
  if {$value ne "0" && $value ne "1"} {
    utl::error FLW 132 "meco: D of [$inst getName] is $value under reset"
  }
  return [expr {$value == $reset_value ? "true" : "complement"}]
}

proc reset_value {inst} {
  if {![regexp {\$_SDFFE?_PP([01])} [$inst getName] -> value]} {
    utl::error FLW 133 "meco: no reset value in the name [$inst getName]"
  }
  return $value
}

set request_flop [inst_of {u_ctrl.u_spill.fill_page_request$_*}]
set first_flop [inst_of {u_ctrl.u_spill.fill_page_first$_*}]
set request_polarity [stored_polarity $request_flop 0]
set first_polarity [stored_polarity $first_flop 0]
note "polarity: [$request_flop getName] D carries the [expr {$request_polarity eq "true" ? "request" : "complement of the request"}]"
note "polarity: [$first_flop getName] D carries the [expr {$first_polarity eq "true" ? "waiting fill" : "complement of the waiting fill"}]"

# Each bit of SPILL_LOW, with the polarity of its QN
set bits {}
for {set bit 0} {$bit < 10} {incr bit} {
  set inst [inst_of "u_regs.cfg_spill_low\\\[$bit\\\]\$_*"]
  set polarity [stored_polarity $inst [reset_value $inst]]
  dict set bits u_regs.cfg_spill_low $bit [list $inst [expr {$polarity eq "true" ? 1 : 0}]]
}

# The registers of the free count's select, each with its QN value when it
# holds a 1
set select_flops [lsort -command bit_order [flops_of {u_ctrl.u_allocator.count_ahead\[*\]$_*}]]
set entries [expr {[llength $select_flops] / 10}]
if {$entries * 10 != [llength $select_flops] || $entries < 2} {
  utl::error FLW 138 "meco: [llength $select_flops] count_ahead flops, not ten for each of several values"
}
set taken_flops {}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend taken_flops [inst_of "u_ctrl.u_allocator.taken_count_q\\\[$bit\\\]\$_*"]
}
set free_valid_flop [inst_of {u_ctrl.u_spill.free_valid$_*}]
set qn_of_one [dict create]
foreach inst [list {*}$select_flops {*}$taken_flops $free_valid_flop] {
  dict set qn_of_one $inst [expr {[stored_polarity $inst [reset_value $inst]] eq "true" ? 0 : 1}]
}

# The D net of fill_page_first carries the waiting fill gated by the reset.
# Where its driver is an AND whose other inputs are all constant under
# reset, the one input that is not carries the waiting fill alone and may
# be tapped in its place.
set first_d [[$first_flop findITerm D] getNet]
set waiting_candidates [list $first_d]
set first_driver [[driver_of $first_d] getInst]
if {[regexp {^AND[2-5]x} [[$first_driver getMaster] getName]]} {
  set free_inputs {}
  foreach iterm [$first_driver getITerms] {
    if {[$iterm isInputSignal] && [sta::pin_sim_logic_value [sta::db_to_sta_pin $iterm]] ni {0 1}} {
      lappend free_inputs [$iterm getNet]
    }
  }
  if {[llength $free_inputs] == 1} {
    lappend waiting_candidates [lindex $free_inputs 0]
  }
}

foreach sync {u_core_reset_sync u_reg_reset_sync u_axi_reset_sync} {
  unset_case_analysis [get_pins $sync.u_bypass/Y]
}

# THE FREE COUNT BY QUERY
# The free count is a select of registered values, count_ahead[port_pick],
# so no flop holds it. Its nets are found by simulation. With the select's
# registers and every count_ahead flop held by case analysis, a net that
# carries a bit of the count, or its complement, follows the selected value
# in every case. Each value is selected under two random patterns and their
# complements. The select is taken_count_q + 1 - free_valid, so value 0 is
# picked by a free and no pick, and value e above it by e - 1 picks.
proc forward_cone {nets levels} {
  set found [dict create]
  set front $nets
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] || [$master isSequential] || [$master getType] ne "CORE"} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          set load_net [$output getNet]
          if {[$output isOutputSignal] && $load_net ne "NULL" && ![dict exists $found [$load_net getName]]} {
            dict set found [$load_net getName] $load_net
            lappend next $load_net
          }
        }
      }
    }
    set front $next
  }
  return [dict values $found]
}

proc hold_value {inst value} {
  set pin [sta::db_to_sta_pin [$inst findITerm QN]]
  set_case_analysis [expr {!($value ^ [dict get $::qn_of_one $inst])}] $pin
  return $pin
}

set cone [forward_cone [lmap inst $select_flops {[$inst findITerm QN] getNet}] 6]
set follows [dict create]
set cases 0
expr {srand(29)}
for {set entry 0} {$entry < $entries} {incr entry} {
  set picks [expr {max($entry - 1, 0)}]
  set freed [expr {$entry == 0}]
  for {set draw 0} {$draw < 2} {incr draw} {
    set pattern [lmap inst $select_flops {expr {int(2 * rand())}}]
    foreach flip {0 1} {
      set held {}
      foreach inst $select_flops value $pattern {
        lappend held [hold_value $inst [expr {$value ^ $flip}]]
      }
      for {set bit 0} {$bit < 3} {incr bit} {
        lappend held [hold_value [lindex $taken_flops $bit] [expr {($picks >> $bit) & 1}]]
      }
      lappend held [hold_value $free_valid_flop $freed]
      foreach net $cone {
        set value [sta::pin_sim_logic_value [sta::db_to_sta_pin [driver_of $net]]]
        set hits {}
        if {$value in {0 1}} {
          for {set bit 0} {$bit < 10} {incr bit} {
            lappend hits [list $bit [expr {$value != ([lindex $pattern [expr {10 * $entry + $bit}]] ^ $flip)}]]
          }
        }
        if {$cases > 0} {
          set earlier [dict get $follows [$net getName]]
          set hits [lmap hit $hits {if {$hit ni $earlier} continue; set hit}]
        }
        dict set follows [$net getName] $hits
      }
      foreach pin $held {
        unset_case_analysis $pin
      }
      incr cases
    }
  }
}
set count_candidates [dict create]
dict for {name hits} $follows {
  foreach hit $hits {
    lassign $hit bit polarity
    dict lappend count_candidates $bit [list [[ord::get_db_block] findNet $name] $polarity]
  }
}
for {set bit 0} {$bit < 10} {incr bit} {
  if {![dict exists $count_candidates $bit]} {
    utl::error FLW 139 "meco: no net follows bit $bit of the free count in $cases cases"
  }
}
note "tap: [llength [concat {*}[dict values $count_candidates]]] of the [llength $cone] nets behind the count_ahead flops follow a bit of the free count in all $cases cases"

proc wire_top_layer {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {![$shape isVia]} {
      set top [expr {max($top, [[$shape getTechLayer] getRoutingLevel])}]
    }
  }
  return $top
}

# THE REQUEST FLOP
# Where D carries the request and its driver is an AND, the term goes on the
# driver input whose net has the fewest loads among those wired on M1 to M4
# only, or else on any input, so that the D net keeps its wires and the net
# that loses the pin is routed again on the fix's layers. Otherwise the D pin
# leaves the old cone for the new gate: AND with the term where D carries the
# request, OR with the blocking condition where it carries the complement.
set request_d [$request_flop findITerm D]
set old_d [$request_d getNet]
set driver [driver_of $old_d]
set driver_inst [$driver getInst]
set cut $request_d
if {$request_polarity eq "true" && [regexp {^AND[2-5]x} [[$driver_inst getMaster] getName]]} {
  foreach iterm [$driver_inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set rank [list [expr {[wire_top_layer [$iterm getNet]] > 4}] [llength [[$iterm getNet] getITerms]]]
    if {$cut eq $request_d || [lindex $rank 0] < [lindex $cut_rank 0] ||
        ([lindex $rank 0] == [lindex $cut_rank 0] && [lindex $rank 1] < [lindex $cut_rank 1])} {
      set cut $iterm
      set cut_rank $rank
    }
  }
}
# TAPS
# A bit of SPILL_LOW is taken from its flop's QN net or from a net behind up
# to three inverters or buffers on it, and a bit of the free count from a net
# that follows it, the nearest to the request flop. A tapped net
# only gains a pin, so it keeps its wires and the router adds the branch to
# the new pin. A net with wires above M4 is taken only if no other serves,
# since it must be extended in a pass of its own. So is a net with a scan
# input or a hold buffer among its loads, although the added load slows
# such a net and never speeds it.

proc sensitive_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" || [string match hold* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc tap_candidates {inst inverted} {
  set qn [[$inst findITerm QN] getNet]
  set found [list [list $qn $inverted]]
  set front [list [list $qn $inverted]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach item $front {
      lassign $item net polarity
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^(INV|BUF)} [[$load getMaster] getName] -> kind]} {
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$kind eq "INV" ? !$polarity : $polarity}]]
          }
        }
      }
    }
    lappend found {*}$next
    set front $next
  }
  return $found
}

set target [pin_location $cut]
# A SPILL_LOW bit also feeds the zero detect, which wants the complement,
# so for those a complement net comes before a true one.
proc nearest_tap {name candidates want_complement} {
  set best {}
  foreach candidate $candidates {
    lassign $candidate net polarity
    lassign [pin_location [driver_of $net]] x y
    set distance [expr {hypot($x - [lindex $::target 0], $y - [lindex $::target 1])}]
    set rank [list [expr {4 * ([wire_top_layer $net] > 4) + 2 * [sensitive_net $net] + ($want_complement && !$polarity)}] \
      $distance]
    if {$best eq "" || [lindex $rank 0] < [lindex $best 2 0] ||
        ([lindex $rank 0] == [lindex $best 2 0] && $distance < [lindex $best 2 1])} {
      set best [list $net $polarity $rank]
    }
  }
  if {$best eq ""} {
    utl::error FLW 134 "meco: no tap of $name"
  }
  if {[lindex $best 2 0] >= 4} {
    note "tap: $name is taken from a net with wires above M4"
  } elseif {[lindex $best 2 0] >= 2} {
    note "tap: $name is taken from a net with a scan input or a hold buffer"
  }
  return [lrange $best 0 1]
}

# Polarity 1 marks a net that carries the complement of its register
set taps {}
set tap_file [open $out/taps.txt w]
for {set bit 0} {$bit < 10} {incr bit} {
  lassign [dict get $bits u_regs.cfg_spill_low $bit] inst stored
  set sources [list u_ctrl.u_allocator.free_count "u_ctrl.u_allocator.free_count\[$bit\]" [dict get $count_candidates $bit] 0 \
                    u_regs.cfg_spill_low [$inst getName] [tap_candidates $inst $stored] 1]
  foreach {register name candidates want_complement} $sources {
    lassign [nearest_tap $name $candidates $want_complement] net polarity
    dict set taps $register $bit [list $net $polarity]
    note "tap: $name from net [$net getName] ([expr {$polarity ? "complement" : "true"}])"
    puts $tap_file "[$net getName] $register\[$bit\]"
  }
}

# SPARE CELLS BY QUERY
# A free spare of a type is one whose output is on no net. The nearest to
# the centroid of the pins that the new gate joins is taken.
proc free_spares {type} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_g\[0-9\]+_${type}_\[0-9\]+\$" [$inst getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used && ![info exists ::taken([$inst getName])]} {
      lappend found $inst
    }
  }
  return $found
}

# A spare and its tie nets are dont_touch. They are released for the edit
# and held again at its end.
set ::released {}
proc release {inst} {
  lappend ::released $inst
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      lappend ::released $net
      $net setDoNotTouch 0
    }
  }
}

proc take_spare {type points} {
  set cx 0.0
  set cy 0.0
  foreach point $points {
    set cx [expr {$cx + [lindex $point 0] / double([llength $points])}]
    set cy [expr {$cy + [lindex $point 1] / double([llength $points])}]
  }
  set best {}
  foreach inst [free_spares $type] {
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $cx, ([$box yMin] + [$box yMax]) / 2.0 - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 135 "meco: no free spare $type"
  }
  set ::taken([$best getName]) 1
  lappend ::used_spares $best
  release $best
  return $best
}

# CONNECTIONS
# Each line joins one pin of a spare to a net. A spare input leaves its tie
# net; the tie nets keep their other inputs.
# A net that loses a pin or is new is routed again whole; a net that only
# gains a pin keeps its wires.
set ::used_spares {}
set ::changed_nets [dict create]
proc changed {net kind} {
  set name [$net getName]
  if {![dict exists $::changed_nets $name] || $kind eq "reroute"} {
    dict set ::changed_nets $name $kind
  }
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 136 "meco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    changed $old reroute
    $iterm disconnect
  }
  $iterm connect $net
  changed $net [expr {[$net getWire] eq "NULL" ? "reroute" : ([wire_top_layer $net] > 4 ? "extend_high" : "extend")}]
  note "connect: [$inst getName]/$pin ([[$inst getMaster] getName]) to [$net getName]"
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  changed $net reroute
  return $net
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
}

# A gate of the given type whose inputs join the given nets, and whose
# output drives a new net of the given name. Past the taps, the pin where
# the term ends counts among the pins that a gate joins, since its output's
# loads are not chosen yet.
proc gate {type inputs output_name {toward {}}} {
  set points {}
  foreach net $inputs {
    lappend points [pin_location [driver_of $net]]
  }
  if {$toward ne ""} {
    lappend points $toward
  }
  set inst [take_spare $type $points]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  set pins [lsort $pins]
  if {[llength $pins] != [llength $inputs]} {
    utl::error FLW 137 "meco: [$inst getName] has [llength $pins] inputs, not [llength $inputs]"
  }
  foreach pin $pins net $inputs {
    join_pin $inst $pin $net
  }
  set output [new_net $output_name]
  join_pin $inst [output_pin $inst] $output
  return $output
}

# EQUALITY OF THE FREE COUNT AND SPILL_LOW
# Bits 0 to 7 give their equality to two AND4, bits 8 and 9 their
# difference to the NOR3 that also takes the waiting fill.
set equal {}
set differ {}
for {set bit 0} {$bit < 10} {incr bit} {
  lassign [dict get $taps u_ctrl.u_allocator.free_count $bit] count_net count_polarity
  lassign [dict get $taps u_regs.cfg_spill_low $bit] low_net low_polarity
  set same [expr {$count_polarity == $low_polarity}]
  if {$bit < 8} {
    lappend equal [gate [expr {$same ? "xnor2" : "xor2"}] [list $count_net $low_net] meco_equal_$bit]
  } else {
    lappend differ [gate [expr {$same ? "xor2" : "xnor2"}] [list $count_net $low_net] meco_differ_$bit]
  }
}
set equal_low [gate and4 [lrange $equal 0 3] meco_equal_low $target]
set equal_high [gate and4 [lrange $equal 4 7] meco_equal_high $target]

# The waiting fill is the D net of the fill_page_first flop
set waiting [lindex $waiting_candidates 0]
foreach candidate $waiting_candidates {
  if {[wire_top_layer $candidate] < [wire_top_layer $waiting]} {
    set waiting $candidate
  }
}
note "tap: the waiting fill from net [$waiting getName]"
puts $tap_file "[$waiting getName] waiting_fill"
close $tap_file
if {$first_polarity ne "true"} {
  set waiting [gate inv [list $waiting] meco_waiting]
}
set equal_top [gate nor3 [list {*}$differ $waiting] meco_equal_top $target]

# SPILL_LOW OF ZERO
# At SPILL_LOW 0 the count cannot fall below the threshold, so a fill asks
# for its page as before.
set zero {}
for {set bit 0} {$bit < 10} {incr bit} {
  lassign [dict get $taps u_regs.cfg_spill_low $bit] low_net low_polarity
  if {$low_polarity} {
    lappend zero $low_net
  } else {
    lappend zero [gate inv [list $low_net] meco_low_clear_$bit]
  }
}
set zero_low [gate and4 [lrange $zero 0 3] meco_low_zero_low $target]
set zero_high [gate and4 [lrange $zero 4 7] meco_low_zero_high $target]
set zero_top [gate and2 [lrange $zero 8 9] meco_low_zero_top $target]
set nonzero [gate nand3 [list $zero_low $zero_high $zero_top] meco_low_nonzero $target]

# A background fill is blocked with the count at a SPILL_LOW above 0 and no
# waiting fill
set blocked [gate and4 [list $equal_low $equal_high $equal_top $nonzero] meco_fill_request_blocked $target]

# THE TERM INTO THE REQUEST FLOP
set old_net [$cut getNet]
if {$request_polarity eq "true"} {
  set allowed [gate inv [list $blocked] meco_fill_request_allowed $target]
  set new_net [gate and2 [list $old_net $allowed] meco_fill_request_term $target]
} else {
  set new_net [gate or2 [list $old_net $blocked] meco_fill_request_term $target]
}
$cut disconnect
$cut connect $new_net
changed $old_net reroute
set cut_name "[[$cut getInst] getName]/[[$cut getMTerm] getName]"
note "connect: $cut_name ([[[$cut getInst] getMaster] getName]) to [$new_net getName] (was [$old_net getName])"
set file [open $out/moved_pins.txt w]
puts $file [string map {\\ ""} $cut_name]
close $file

foreach object $::released {
  if {![string match *_sdfh_* [$object getName]]} {
    $object setDoNotTouch 1
  }
}

# RESULTS
foreach inst $::used_spares {
  lassign [$inst getLocation] x y
  note "spare: [$inst getName] [[$inst getMaster] getName] at [um $x] [um $y]"
}
set file [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $::changed_nets]] {
  puts $file "$name [dict get $::changed_nets $name]"
}
close $file
note "spares used: [llength $::used_spares], nets changed: [dict size $::changed_nets]"
close $log
write_db $out/edit.odb
write_def $out/edit.def
write_verilog $out/edit.v
