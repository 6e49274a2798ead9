# Flat timing of the routed column with the routed slice netlist in all four places

# Sign-off times the top by the slice's Liberty views, which leave out the
# paths inside the slice and the window that both trees make together. Here
# both netlists are linked, each slice copy takes the slice's own parasitics,
# and the SRAMs are the only macros left.
set slice_results $::env(SLICE_RESULTS)
set report $::env(REPORTS_DIR)/6_flat.rpt
set memories [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib]

define_corners slow fast
foreach corner {slow fast} files [list $::env(WC_NLDM_LIB_FILES) $::env(BC_NLDM_LIB_FILES)] {
  foreach file [concat $files $memories] {
    read_liberty -corner $corner $file
  }
}
read_verilog $slice_results/6_final.v
read_verilog $::env(RESULTS_DIR)/6_final.v
link_design spm_column

# The port budgets' helper does not read a linked hierarchy, so the
# constraints are read as before the tree and the clocks are propagated
# afterwards. Port paths then count from the ideal edge, and only paths
# between registers are judged here.
set ::SIGNOFF_MODE func
set ::clock_tree_built 0
read_sdc $::env(COLUMN_SDC)
set_propagated_clock [all_clocks]

set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  foreach slice $slices {
    read_spef -corner $corner -path $slice $slice_results/6_final.spef
  }
}

# Slack by corner
source $::env(COLUMN_FLOW)/clock_report.tcl
set out [open $report w]
set registers [all_registers]
foreach corner {slow fast} {
  foreach side {max min} {
    puts $out [format "%-5s %-5s worst slack %s ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      [column_worst_slack $corner $side -from $registers -to $registers]]
  }
}

# Clock window over every core flop and SRAM clock pin
# Arrivals are midway between early and late, at a rising edge of clk, so
# the ring node's flops drop out.
set sinks {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH* || ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {CLK clk rclk wclk}} { lappend sinks $pin }
  }
}
foreach corner {slow fast} {
  set groups [dict create top {} slice {} sram {}]
  foreach pin $sinks {
    set name [get_full_name $pin]
    set time [column_clock_arrival $pin $corner]
    if {$time eq ""} continue
    if {[regexp {/[rw]?clk$} $name]} {
      dict lappend groups sram $time
    } elseif {[string match u_slice_* $name]} {
      dict lappend groups slice $time
    } else {
      dict lappend groups top $time
    }
  }
  set all {}
  dict for {group times} $groups {
    lassign [column_spread $times] low high mean
    puts $out [format "%-5s %-5s clock pins %5d: %.1f to %.1f ps, mean %.1f" $corner $group [llength $times] $low $high $mean]
    lappend all {*}$times
  }
  lassign [column_spread $all] low high mean
  puts $out [format "%-5s all   clock pins %5d: %.1f to %.1f ps, window %.1f" $corner [llength $all] $low $high [expr {$high - $low}]]
}
close $out

foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -scene $corner -path_delay $side -digits 1 -fields {slew cap} \
      -from $registers -to $registers >> $report
  }
}
puts "Flat timing:\n[exec head -20 $report]"
