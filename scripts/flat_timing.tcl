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

# Unconstrained endpoints
# Every register, macro and port endpoint needs a check in each mode and
# corner. The timer's listing is a count line and one name a line; any other
# line stops the session.
set listing $report.unconstrained
check_setup -verbose -unconstrained_endpoints > $listing
set stream [open $listing]
set lines [lsearch -all -inline -not [split [read $stream] \n] {}]
close $stream
set unconstrained 0
set named {}
foreach line $lines {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set unconstrained $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend named $name
  } else {
    error "unparsed line in $listing: $line"
  }
}
if {[llength $named] != $unconstrained} {
  error "$listing names [llength $named] endpoints against a count of $unconstrained"
}
puts "figure unconstrained_endpoints $unconstrained"
if {$unconstrained} {
  puts "unconstrained endpoints such as [lrange $named 0 2]"
}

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
# The flops of every other clock must see a rising edge of it too, though
# they take no part in the insertion and skew of the core clock.
set other_flops {}
foreach clock [all_clocks] {
  if {[get_name $clock] eq $clock_name} continue
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell in $memory_cells || $cell in $block_cells} continue
    lappend other_flops $pin
  }
}
puts "flops of other clocks: [llength $other_flops]"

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
foreach pin $other_flops {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival <= -1e9} {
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

# Clock entry and mean arrival
# The entry is the late arrival at the cells that a clock pin drives. A
# slice's own insertion is counted from there, alone and in place, because the
# timer keeps no arrival at a hierarchical pin.
proc clock_entry {net_name} {
  set nets [get_nets -quiet $net_name]
  if {![llength $nets]} {
    error "no clock net $net_name"
  }
  set times {}
  foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $times]} {
    error "clock net $net_name drives no cell"
  }
  return [tcl::mathfunc::max {*}$times]
}
set times [lmap item $arrivals { lindex $item 0 }]
puts [format "figure insertion_mean_ps %.2f" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
puts [format "figure clock_entry_ps %.2f" [clock_entry $clock_name]]

# Sinks of each block read flat and of the top
set groups [dict create]
foreach item $arrivals {
  lassign $item time name
  set group top
  foreach instance [dict keys $block_spefs] {
    if {[string match $instance/* $name]} {
      set group $instance
      break
    }
  }
  dict lappend groups $group $time
}
if {[llength $block_spefs]} {
  foreach group [concat top [dict keys $block_spefs]] {
    if {![dict exists $groups $group]} {
      error "no clock sink in $group"
    }
    set times [dict get $groups $group]
    puts [format "figure sinks %s %d %.2f %.2f %.2f" $group [llength $times] [tcl::mathfunc::min {*}$times] \
              [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  foreach instance [dict keys $block_spefs] {
    puts [format "figure block_entry %s %.2f" $instance [clock_entry $instance/$clock_name]]
  }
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

# Paths between the blocks and the top
# Setup is searched at SS and hold at FF, in func mode only. A search frees
# the paths of the one before and the timer crashes on them, so each result is
# copied out before the next search or arrival query.
proc worst_path {from to side} {
  set worst {}
  foreach end [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1] {
    if {[$end is_unconstrained]} continue
    set slack [get_property $end slack]
    if {[llength $worst] && $slack >= [dict get $worst slack]} continue
    set points [lmap point [get_property $end points] { list [get_property $point pin] [get_property $point arrival] }]
    set worst [dict create slack $slack start [get_property $end startpoint] capture [[$end target_clk_path] pin] \
                   capture_time [sta::time_sta_ui [$end target_clk_delay]] points $points from $from to $to]
  }
  return $worst
}

proc report_path {kind check side path report} {
  set start [dict get $path start]
  set launch {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input"] {
    if {[sta::is_clock $pin] && [llength [get_timing_edges -from $pin -to $start]]} {
      lappend launch $pin
    }
  }
  if {[llength $launch] != 1} {
    error "no single launching clock pin for [get_full_name $start]"
  }
  set launch_time [get_property $launch [dict get {max arrival_max_rise min arrival_min_rise} $side]]
  puts [format "figure cross %s %s %.2f %s %.2f %s %.2f" $kind $check [dict get $path slack] [get_full_name $launch] \
            $launch_time [get_full_name [dict get $path capture]] [dict get $path capture_time]]
  set previous $launch_time
  set points [dict get $path points]
  foreach point $points {
    lassign $point pin arrival
    if {[get_property $pin direction] eq "input" && $point ne [lindex $points end]} continue
    puts [format "figure cross_step %s %s %s %s %.2f %.2f" $kind $check [get_full_name $pin] \
              [get_property [get_cells -of_objects $pin] ref_name] [expr {$arrival - $previous}] $arrival]
    set previous $arrival
  }
  report_checks -from [dict get $path from] -to [dict get $path to] -path_delay $side \
      -format full_clock_expanded -digits 1 >> $report
}

if {$mode eq "func" && [llength $block_spefs]} {
  set side [dict get {slow max fast min} $corner]
  set check [dict get {max setup min hold} $side]
  set registers [dict create]
  foreach cell [all_registers -clock $clock_name -edge_triggered -cells] {
    set group top
    foreach instance [dict keys $block_spefs] {
      if {[string match $instance/* [get_full_name $cell]]} {
        set group $instance
        break
      }
    }
    dict lappend registers $group $cell
  }
  foreach group [concat top [dict keys $block_spefs]] {
    if {![dict exists $registers $group]} {
      error "no register on $clock_name in $group"
    }
  }

  # Block to block, each destination with every other block as source
  set worst {}
  set untimed 0
  foreach instance [dict keys $block_spefs] {
    set others {}
    foreach other [dict keys $block_spefs] {
      if {$other ne $instance} {
        lappend others {*}[dict get $registers $other]
      }
    }
    set path [worst_path $others [dict get $registers $instance] $side]
    if {[llength $path] && (![llength $worst] || [dict get $path slack] < [dict get $worst slack])} {
      set worst $path
    }
    set inputs [get_pins $instance/* -filter "direction == input"]
    foreach end [find_timing_paths -from $others -through $inputs -path_delay max -unconstrained -group_path_count 1] {
      incr untimed [$end is_unconstrained]
    }
  }
  puts "figure cross_untimed slice_to_slice $untimed"
  puts "figure cross_paths slice_to_slice $check [expr {[llength $worst] ? 1 : 0}]"
  if {[llength $worst]} {
    report_path slice_to_slice $check $side $worst $report
  }

  # Block to top and top to block
  set inside [concat {*}[lmap instance [dict keys $block_spefs] { dict get $registers $instance }]]
  foreach {kind from to} [list slice_to_spine $inside [dict get $registers top] spine_to_slice [dict get $registers top] $inside] {
    set path [worst_path $from $to $side]
    puts "figure cross_paths $kind $check [expr {[llength $path] ? 1 : 0}]"
    if {[llength $path]} {
      report_path $kind $check $side $path $report
    }
  }
}

puts "figure complete 1"
