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
puts "SRAM clock pins taken off the tree: [llength $::slice_macro_clock_pins]"
if {[llength $::slice_macro_clock_pins] != 6} {
  utl::error FLW 950 "expected six SRAM clock pins, found [llength $::slice_macro_clock_pins]"
}

# Clock wires are estimated as M5, where the trunk is routed.
set_wire_rc -clock -layer M5
