# Timing and clock figures of one or more levels at one corner and mode

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set report $::env(CHECK_REPORT)
# The SDC runs in this scope, so these names keep clear of its variables.
set clock_name clk
set memory_cells {fakeram7_256x32 fakeregfile_128x64}
set block_cells [expr {[info exists ::env(CHECK_BLOCK_CELLS)] ? $::env(CHECK_BLOCK_CELLS) : {}}]
set block_spefs [expr {[info exists ::env(CHECK_BLOCK_SPEFS)] ? $::env(CHECK_BLOCK_SPEFS) : {}}]

# Libraries
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  set tag ${vt}_${corner_tag}_nldm
  foreach file [list AO_${tag}_211120.lib.gz INVBUF_${tag}_220122.lib.gz OA_${tag}_211120.lib.gz \
      SIMPLE_${tag}_211120.lib.gz SEQ_${tag}_220123.lib] {
    read_liberty $kit/asap7sc7p5t_$file
  }
}
# The SRAMs have a typical view only, which serves every corner.
foreach cell $memory_cells {
  read_liberty $kit/$cell.lib
}
foreach view [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : {}}] {
  read_liberty $view
}

# Netlists
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# Parasitics and constraints
# The SDC sets loads, which are timed right only once the parasitics are read
# again, so the SPEF files are read before and after it.
proc read_parasitics {top_spef block_spefs} {
  read_spef $top_spef
  foreach {instance spef} $block_spefs {
    read_spef -path $instance $spef
  }
}
read_parasitics $::env(CHECK_SPEF) $block_spefs
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(CHECK_SDC)

# The timer passes no rising edge through a clock gate whose test enable is
# held at 1, which would leave the gated registers untimed in shift mode. So
# scan_en is freed again there: functional and shift paths are then both timed
# at the shift period, which covers what the mode needs.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
read_parasitics $::env(CHECK_SPEF) $block_spefs
report_parasitic_annotation
report_parasitic_annotation -report_unannotated > $report

# Worst slack
foreach {side figure} {max setup min hold} {
  puts [format "figure %s_slack_ps %.1f" $figure [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  puts [format "figure %s_tns_ps %.1f" $figure [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report

# Paths across each block boundary
# A result leaves one slice's tree for the spine's and goes on into another
# slice's, so each boundary is reported on its own and the result buses apart.
set boundaries {
  in * input
  out * output
  result_in {ri_valid ri_token*} input
  result_out {ro_valid ro_token*} output
}
foreach {instance spef} $block_spefs {
  foreach {label patterns direction} $boundaries {
    set pins [get_pins [lmap pattern $patterns { string cat $instance/ $pattern }] -filter "direction == $direction"]
    if {![llength $pins]} {
      error "no $label pins on $instance"
    }
    foreach {side figure} {max setup min hold} {
      set ends [find_timing_paths -through $pins -path_delay $side]
      if {![llength $ends]} {
        puts "no $figure path through the $label pins of $instance"
        continue
      }
      set slack [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
      puts [format "figure crossing %s %s %s %.1f" $instance $label $figure $slack]
      report_checks -through $pins -path_delay $side -digits 1 >> $report
    }
  }
}

# Clock sinks
# Every flop on the core clock and every SRAM clock pin is a sink. A block
# instance's clock pin is a sink only of the top's tree and is reported apart.
set flops {}
set srams {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell in $memory_cells || $cell in $block_cells} continue
  lappend flops $pin
}
set block_pins {}
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
  set ref [get_property $cell ref_name]
  if {$ref ni $memory_cells && $ref ni $block_cells} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![sta::is_clock $pin] || $clock_name ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    if {$ref in $memory_cells} {
      lappend srams $pin
    } else {
      lappend block_pins $pin
    }
  }
}
puts "clock sinks: [llength $flops] flops, [llength $srams] SRAM clock pins, [llength $block_pins] block clock pins"
if {![llength $flops]} {
  error "no flop on clock $clock_name"
}

# Insertion and skew
# Insertion is the late arrival of the rising edge, with the cell and wire
# derates of the SDC, counted from the clock port.
set arrivals {}
set unclocked {}
foreach pin [concat $flops $srams] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && $arrival > -1e9} {
    lappend arrivals [list $arrival [get_full_name $pin]]
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
puts "figure unclocked_sinks [llength $unclocked]"
if {[llength $unclocked]} {
  puts "no rising clock edge at [llength $unclocked] sinks, such as [lrange $unclocked 0 2]"
}
if {![llength $arrivals]} {
  error "no sink has a clock arrival"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] early_time early_pin
lassign [lindex $arrivals end] late_time late_pin
puts [format "earliest sink %s %.1f ps, latest %s %.1f ps" $early_pin $early_time $late_pin $late_time]
puts [format "figure insertion_min_ps %.1f" $early_time]
puts [format "figure insertion_max_ps %.1f" $late_time]
puts [format "figure skew_ps %.1f" [expr {$late_time - $early_time}]]
if {[llength $srams]} {
  set sram_times [lmap pin $srams { get_property $pin arrival_max_rise }]
  puts [format "SRAM clock pins %.1f to %.1f ps" [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
}
foreach pin $block_pins {
  puts [format "figure pin_latency_%s_ps %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# Clock path slew limit
# The written SDC gives every -clock_path limit in the session's units.
set written $report.sdc
write_sdc -no_timestamp $written
set limits {}
set sdc [open $written]
foreach line [split [read $sdc] \n] {
  if {[regexp {^set_max_transition\s.*-clock_path} $line]
      && [regexp {^set_max_transition\s+(?:-\S+\s+)*([\d.]+)\s.*get_clocks\s+\{?([^\]\}]+)} $line -> limit clocks]} {
    foreach clock $clocks {
      if {![dict exists $limits $clock] || $limit < [dict get $limits $clock]} {
        dict set limits $clock $limit
      }
    }
  } elseif {[regexp {^set_max_transition\s.*-clock_path} $line]} {
    error "unparsed clock path slew limit: $line"
  }
}
close $sdc
if {![dict size $limits]} {
  puts "no clock path slew limit in the SDC, clock slew not judged"
} else {
  set worst 0.0
  set worst_pin ""
  set over 0
  set slew_faults {}
  foreach pin [get_pins -hierarchical * -filter "is_hierarchical == 0"] {
    if {![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {![dict exists $limits $name]} continue
      if {$slew > [dict get $limits $name]} {
        incr over
        lappend slew_faults [format "clock slew %s %.1f ps over %s ps" [get_full_name $pin] $slew [dict get $limits $name]]
      }
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts "clock path slew limits: $limits"
  puts [format "worst clock pin slew %s %.1f ps" $worst_pin $worst]
  puts [format "figure clock_slew_ps %.1f" $worst]
  puts "figure clock_slew_over $over"
  set out [open $report a]
  puts $out [join $slew_faults \n]
  close $out
}
puts "figure complete 1"
