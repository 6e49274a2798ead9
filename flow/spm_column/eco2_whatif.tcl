# ECO 2 what-if: timing of the edit before it is routed
#
# One corner a session. With ECO2_WHATIF_EDIT = 1 the session times release
# 2.1's database, applies the edits of eco2.tcl, routes them globally, and
# writes the edited database, the nets it touched and release 2.1's SPEF
# without them. Otherwise it times an edited database with those SPEF values
# for the nets that kept their pins and global-route estimates for the rest.

set ::eco2_procedures_only 1
source $::env(COLUMN_FLOW)/eco2.tcl

set corner $::env(ECO2_WHATIF_CORNER)
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(ECO2_WHATIF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(COLUMN_FLOW)/supply_rc.tcl
set_thread_count $::env(NUM_CORES)
set out [open $::env(ECO2_WHATIF_REPORT).new w]

proc worst_of {args} {
  sta::redirect_string_begin
  report_checks {*}$args -digits 1
  set text [sta::redirect_string_end]
  set slacks [lmap {match slack} [regexp -all -inline {(-?[\d.]+)\s+slack} $text] { set slack }]
  if {![llength $slacks]} { return "none" }
  return [tcl::mathfunc::min {*}$slacks]
}

proc read_constraints {} {
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc $::env(COLUMN_ROOT)/constraints/grade_900.sdc
  read_sdc $::env(COLUMN_ROOT)/constraints/spm_column.sdc
  set_propagated_clock [all_clocks]
}

set mode_pins [get_pins {u_config.mode[*]$_DFFE_PP_/QN}]

# Release 2.1's registers on the clock leaves that gain spare flops
proc leaf_registers {} {
  global eco2_existing
  set leaves {}
  foreach {net_name driver pin loads} $eco2_existing {
    if {![string match clknet_* $net_name]} continue
    set cells {}
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal] || [string match spare_* [[$iterm getInst] getName]]} continue
      lappend cells [get_cells [[$iterm getInst] getName]]
    }
    lappend leaves $net_name $cells
  }
  return $leaves
}

proc report_leaves {out side} {
  foreach {net_name cells} [leaf_registers] {
    set slew 0.0
    set latency {}
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
      if {![string match spare_* [[$iterm getInst] getName]]} {
        lappend latency [get_property $pin arrival_max_rise]
      }
    }
    puts $out [format "  %s registers: worst %s from %s ps, into %s ps; clock pins: slew up to %.1f ps, release 2.1's arrive %.1f to %.1f ps" \
      $net_name [expr {$side eq "max" ? "setup" : "hold"}] \
      [worst_of -from $cells -path_delay $side] [worst_of -to $cells -path_delay $side] $slew \
      [tcl::mathfunc::min {*}$latency] [tcl::mathfunc::max {*}$latency]]
  }
}

if {$::env(ECO2_WHATIF_EDIT)} {

  # Release 2.1 as signed off
  read_spef $::env(ECO2_WHATIF_SPEF)
  read_constraints
  puts $out "release 2.1, $corner corner, SPEF of release 2.1"
  if {$corner eq "slow"} {
    puts $out "  mode register outputs, worst setup: [worst_of -through $mode_pins -path_delay max] ps"
    puts $out "  column, worst setup: [worst_of -path_delay max] ps"
    report_checks -through $mode_pins -path_delay max -fields {slew cap fanout} -digits 1 > $::env(ECO2_WHATIF_REPORT)_mode.rpt
    report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(ECO2_WHATIF_REPORT)_worst.rpt
    report_leaves $out max
  } else {
    puts $out "  mode register outputs, worst hold: [worst_of -through $mode_pins -path_delay min] ps"
    puts $out "  column, worst hold: [worst_of -path_delay min] ps"
    report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(ECO2_WHATIF_REPORT)_worst.rpt
    report_leaves $out min
  }

  # Edit and global route
  eco2_check
  eco2_table $out
  global_route -start_incremental
  set touched [eco2_edit]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set eco2_touched $touched
  set eco2_layers M2-M4
  source $::env(ECO2_NET_LAYERS_TCL)
  global_route -end_incremental
  write_db $::env(ECO2_WHATIF_OUT)

  set names [lsort [lmap net $touched { $net getName }]]
  set list [open $::env(ECO2_WHATIF_OUT).nets w]
  puts $list [join $names \n]
  close $list

  # Release 2.1's SPEF without the touched nets
  set skip {}
  foreach name $names { dict set skip $name 1 }
  set in [open $::env(ECO2_WHATIF_SPEF)]
  set copy [open $::env(ECO2_WHATIF_OUT).spef w]
  set map {}
  set dropped 0
  set keep 1
  while {[gets $in line] >= 0} {
    if {[regexp {^(\*\d+) (\S+)$} $line -> index name] && [dict exists $skip $name]} {
      dict set map $index 1
    } elseif {[regexp {^\*D_NET (\S+)} $line -> index]} {
      set keep [expr {![dict exists $map $index] && ![dict exists $skip $index]}]
      if {!$keep} { incr dropped }
    }
    if {$keep} { puts $copy $line }
    if {!$keep && [string match {\*END*} $line]} { set keep 1 }
  }
  close $in
  close $copy
  set new [llength [lsearch -all -glob $names eco2_*]]
  puts $out "nets touched: [llength $names] ($new new), tie pins freed: $::eco2_ties_removed, nets taken out of the SPEF: $dropped"
  puts $out "  [join $names { }]"

} else {

  # Edited database: estimates first, then release 2.1's values for the nets
  # that kept their pins
  estimate_parasitics -global_routing
  read_spef $::env(ECO2_WHATIF_SPEF)
  read_constraints
  puts $out "ECO 2 edit, $corner corner, global-route estimates for the touched nets"
  set first_stages [eco2_first_stage_pins]
  if {$corner eq "slow"} {
    puts $out "  mode register outputs, worst setup: [worst_of -through $mode_pins -path_delay max] ps"
    puts $out "  column, worst setup: [worst_of -path_delay max] ps"
    report_checks -through $mode_pins -path_delay max -fields {slew cap fanout} -digits 1 > $::env(ECO2_WHATIF_REPORT)_mode.rpt
    report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(ECO2_WHATIF_REPORT)_worst.rpt
    report_leaves $out max
    foreach bit {0 1 2 3} {
      set clock_pin [get_pins [eco2_spare H$bit]/CLK]
      set data_pin [get_pins [eco2_spare S1_$bit]/D]
      puts $out [format "  bit %d: H%d clock at %.1f ps, S1_%d/D from %.1f to %.1f ps after the clk edge" $bit $bit \
        [get_property $clock_pin arrival_max_rise] $bit \
        [expr {min([get_property $data_pin arrival_min_rise], [get_property $data_pin arrival_min_fall])}] \
        [expr {max([get_property $data_pin arrival_max_rise], [get_property $data_pin arrival_max_fall])}]]
    }
    foreach bit {0 1 2 3} {
      set from [get_pins [eco2_spare H$bit]/CLK]
      set to [get_pins [eco2_spare S1_$bit]/D]
      puts $out "  crossing $bit, setup: [worst_of -from $from -to $to -path_delay max] ps"
      report_checks -from $from -to $to -path_delay max -fields {slew cap fanout} -digits 1 \
        > $::env(ECO2_WHATIF_REPORT)_crossing$bit.rpt
    }
    report_checks -through [get_pins spare_g*/*] -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $::env(ECO2_WHATIF_REPORT)_spares.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ECO2_WHATIF_REPORT)_limits.rpt
  } else {
    puts $out "  mode register outputs, worst hold: [worst_of -through $mode_pins -path_delay min] ps"
    puts $out "  column, worst hold: [worst_of -path_delay min] ps"
    report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(ECO2_WHATIF_REPORT)_worst.rpt
    report_leaves $out min
    set stages {
      S1_0 S2_0  S1_1 S2_1  S1_2 S2_2  S1_3 S2_3
      S2_0 O1  S2_0 O0  S2_1 O1  S2_1 O0  S2_2 O1  S2_2 O0  S2_3 O1  S2_3 O0
      O1 O1  O0 O0
    }
    foreach {from_function to_function} $stages {
      set from [get_pins [eco2_spare $from_function]/CLK]
      set to [get_pins [eco2_spare $to_function]/D]
      puts $out "  $from_function -> $to_function, hold: [worst_of -from $from -to $to -path_delay min] ps"
    }
    foreach bit {0 1 2 3} {
      set clock_pin [get_pins [eco2_spare H$bit]/CLK]
      set data_pin [get_pins [eco2_spare S1_$bit]/D]
      puts $out [format "  bit %d: H%d clock at %.1f ps, S1_%d/D from %.1f to %.1f ps after the clk edge" $bit $bit \
        [get_property $clock_pin arrival_min_rise] $bit \
        [expr {min([get_property $data_pin arrival_min_rise], [get_property $data_pin arrival_min_fall])}] \
        [expr {max([get_property $data_pin arrival_max_rise], [get_property $data_pin arrival_max_fall])}]]
    }
    foreach bit {0 1 2 3} {
      set to [get_pins [eco2_spare H$bit]/D]
      puts $out "  mode register -> H$bit, hold: [worst_of -from [get_pins {u_config.mode[*]$_DFFE_PP_/CLK}] -to $to -path_delay min] ps"
    }
    foreach function {O1 O0} {
      set from [get_pins [eco2_spare $function]/CLK]
      foreach bit {7 6} {
        set to [get_pins "u_ring_node.out_data\\\[$bit\\\]\$_SDFF_PP0_/D"]
        puts $out "  $function -> out_data\[$bit\], hold: [worst_of -from $from -to $to -path_delay min] ps"
      }
    }
    report_checks -through [get_pins spare_g*/*] -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
      > $::env(ECO2_WHATIF_REPORT)_spares.rpt
  }
}
close $out
file rename -force $::env(ECO2_WHATIF_REPORT).new $::env(ECO2_WHATIF_REPORT)
