# MACRO CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers around them. Their clock pins are taken off the
# clock nets here and hung on the register tree once it is built.
set ::macro_clock_pins {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $clock_ports} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
# MACRO CLOCK GATES
# A macro clock pin behind a clock gate of its own (svu_lp) hangs on the
# gate's output. The gate's clock pin is taken off the clock net instead,
# and the gate is hung on the register tree in the place of the macro's
# buffer. The macro pins are listed apart from the gates, since the macro
# pins keep the hold margin of the macros (design review DR-26).
set ::macro_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver getIoType] ne "OUTPUT"} {
        continue
      }
      set gate [$driver getInst]
      set gate_clock [$gate findITerm CLK]
      if {![string match ICG* [[$gate getMaster] getName]] || [$gate_clock getNet] eq "NULL"} {
        continue
      }
      set clock_net [[$gate_clock getNet] getName]
      if {$clock_net ni $clock_ports} {
        continue
      }
      lappend ::macro_clock_gates [list [$gate getName] $clock_net [$inst getName] [[$iterm getMTerm] getName]]
      $gate_clock disconnect
    }
  }
}
utl::info FLW 134 "clock tree: [llength $::macro_clock_gates] macro clock gates taken off their clock nets"
utl::info FLW 131 "clock tree: [llength $::macro_clock_pins] macro clock pins taken off their clock nets"

source $::env(SVU_FLOW_SCRIPTS)padding.tcl
