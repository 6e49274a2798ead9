# SRAM clocks on the register tree, constraints again, repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leaf nets of the tree
# A leaf net is driven by a tree buffer or inverter and reaches at least one
# flop. Only leaves whose path up to the clock port passes no clock gate can
# clock an SRAM, since the SRAM clocks are free running.
proc slice_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc slice_ungated {inst} {
  while {1} {
    set net [slice_input_net $inst]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return 0 }
    set inst $driver
  }
}

proc slice_leaf_drivers {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set drives_flop 0
    foreach load [[$output getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
        set drives_flop 1
        break
      }
    }
    if {$drives_flop && [slice_ungated $inst]} { lappend leaves $inst }
  }
  return $leaves
}

proc slice_pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM clock pins
# Each pin gets a buffer of its own, of the same cell as the nearest leaf
# driver and fed from that driver's input, so that it is clocked at the depth
# of the flops around it. The buffer stands just west of the macro's halo.
set leaves [slice_leaf_drivers $block]
if {![llength $leaves]} {
  utl::error FLW 951 "the clock tree has no ungated leaf drivers"
}
set index 0
foreach entry $::slice_macro_clock_pins {
  lassign $entry inst_name pin_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  lassign [slice_pin_center $iterm] pin_x pin_y

  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set parent [slice_input_net $nearest]

  # A clock gate is hung on the leaf's input as it stands. In the narrow
  # slice (release 3.0) it goes one level higher, on the input of the buffer
  # that drives that leaf: the gate takes about 35 ps more than a leaf buffer,
  # so on the leaf's input the SRAM pins came that much after the flops and
  # set both the slice's window and its latest sink.
  if {![[$macro getMaster] isBlock] && [info exists ::env(SPM_NARROW)] && $::env(SPM_NARROW) == 1} {
    set upper ""
    foreach load [$parent getITerms] {
      if {[$load isOutputSignal]} { set upper [$load getInst] }
    }
    if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} {
      utl::error FLW 957 "no tree buffer drives [$parent getName] above SRAM clock gate $inst_name"
    }
    set parent [slice_input_net $upper]
  }
  if {![[$macro getMaster] isBlock]} {
    $iterm connect $parent
    puts [format "SRAM clock gate %s on %s beside %s" $inst_name [$parent getName] [$nearest getName]]
    continue
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} { $buffer_iterm connect $parent }
    if {[$buffer_iterm isOutputSignal]} { $buffer_iterm connect $net }
  }
  $iterm connect $net
  set macro_west [[$macro getBBox] xMin]
  $buffer setLocation [expr {$macro_west - round(2.5 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock %s/%s on %s beside %s" $inst_name $pin_name [$parent getName] [$nearest getName]]
  incr index
}
global_connect
detailed_placement

# The root must still stand beside the pin once legalized.
if {[info exists ::env(SPM_NARROW)] && $::env(SPM_NARROW) == 1} {
  set root [$block findInst clock_root]
  set pin_box [[$block findBTerm clk] getBBox]
  lassign [$root getLocation] x y
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set distance [expr {(abs($x - [$pin_box xMax]) + abs($y - $pin_y)) / double($dbu)}]
  if {$distance > $::env(SLICE_ROOT_DISTANCE_MAX)} {
    utl::error FLW 956 [format "clock root %s stands %.2f um from the clock pin" [$root getName] $distance]
  }
  puts [format "Clock root %s %.2f um from the clock pin" [$root getName] $distance]
}

# Constraints after the tree
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/4_cts_clock.rpt
report_clock_latency -digits 1 > $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
puts "Tree before repair: [exec cat $report]"

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
