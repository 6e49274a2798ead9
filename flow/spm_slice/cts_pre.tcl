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

# Root buffer at the clock pin (release 3.0)
# The tree builder puts its root where the sinks pull it, about 40 um inside
# the pin, so the cell that drives the pin set the root's input slew and the
# slice's insertion moved with it. A root buffer is placed beside the pin
# ahead of the tree instead, every sink moves to its output, and the tree is
# built and balanced from there, so the pin drives one short wire into one
# known input.
if {[info exists ::env(SPM_NARROW)] && $::env(SPM_NARROW) == 1} {
  set dbu [$block getDbUnitsPerMicron]
  set clock_term [$block findBTerm clk]
  set clock_net [$clock_term getNet]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SLICE_ROOT_CELL)] clock_root]
  set root_net [odb::dbNet_create $block clock_root_out]
  $root_net setSigType CLOCK
  set moved 0
  foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
    incr moved
  }
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $clock_net }
    if {[$iterm isOutputSignal]} { $iterm connect $root_net }
  }
  set pin_box [$clock_term getBBox]
  set root_x [expr {[[$block getCoreArea] xMin] + round($::env(SLICE_ROOT_OFFSET) * $dbu)}]
  set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [[$root getMaster] getHeight] / 2}]
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED
  global_connect
  detailed_placement
  set_dont_touch [get_cells clock_root]
  lassign [$root getLocation] x y
  puts [format "Clock root %s at (%.2f %.2f), %d sinks moved to %s" [$root getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $moved [$root_net getName]]
}

# Clock wires are estimated as M5, where the trunk is routed.
set_wire_rc -clock -layer M5
