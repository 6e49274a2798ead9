# SRAM clock pins off the clock net, clock wire values

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off the net here and hung on
# the register tree after it is built.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set term [$block findBTerm [get_full_name $source]]
    if {$term ne "NULL"} { lappend clock_nets [$term getNet] }
  }
}
set ::slice_macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net ni $clock_nets} continue
    lappend ::slice_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}

# Release 2.3 gates each SRAM clock, so the gate's clock pin comes off the
# net in place of the SRAM's, and the gate stands in the tree where the
# SRAM's own buffer stood.
if {[info exists ::env(SPM_LOW_POWER)] && $::env(SPM_LOW_POWER) == 1} {
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set drives_macro 0
    foreach load [$gated getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} { set drives_macro 1 }
    }
    if {!$drives_macro} continue
    if {[llength [$gated getITerms]] != 2} {
      utl::error FLW 952 "SRAM clock gate [$inst getName] drives more than its SRAM pin"
    }
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net ni $clock_nets} {
      utl::error FLW 953 "SRAM clock gate [$inst getName] is not on the clock net"
    }
    lappend ::slice_macro_clock_pins [list [$inst getName] CLK [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::slice_macro_clock_pins]"
if {[llength $::slice_macro_clock_pins] != 6} {
  utl::error FLW 950 "expected six SRAM clock pins, found [llength $::slice_macro_clock_pins]"
}

# Clock wires are estimated as M5, where the trunk is routed.
set_wire_rc -clock -layer M5
