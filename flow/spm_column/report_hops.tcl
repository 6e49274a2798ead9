# Crossbar hops at the slow corner, from a placed or routed top database

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(HOPS_STAGE)] ? $::env(HOPS_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/${stage}_hops.rpt
set fields {-fields {fanout cap slew} -digits 1}

proc hop {title args} {
  upvar report report
  with_output_to_variable text {report_checks -corner slow -path_delay max -format end {*}$args}
  set line ""
  set worst 1e30
  foreach candidate [lsearch -all -inline -regexp [split $text \n] {\((MET|VIOLATED)\)$}] {
    set slack [lindex $candidate end-1]
    if {$slack < $worst} {
      set worst $slack
      set line $candidate
    }
  }
  set channel [open $report a]
  puts $channel [format "%-34s %s" $title [string trim $line]]
  close $channel
}

file delete $report
set channel [open $report w]
puts $channel "Worst setup paths by hop, slow corner ($stage)"
puts $channel [format "%-34s %s" hop "endpoint, required, arrival, slack (ps)"]
close $channel

# Spine registers beside each slice, as grouped by the floorplan
set spine {}
foreach slice {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
  set group [$block findGroup ${slice}_spine]
  set registers {}
  foreach inst [$group getInsts] {
    if {[[$inst getMaster] isSequential]} {
      lappend registers [get_pins [$inst getName]/D]
    }
  }
  dict set spine $slice $registers
  hop "ports to $slice registers" -to $registers
  hop "into $slice pins" -to [get_cells $slice]
  hop "$slice outputs onward" -from [get_cells $slice]
}
hop "column inputs" -from [all_inputs]
hop "column outputs" -to [all_outputs]

# Registers of the north strip, above the north slices
set strip_bottom 0
foreach slice {u_slice_0 u_slice_1} {
  set strip_bottom [expr {max($strip_bottom, [[[$block findInst $slice] getBBox] yMax])}]
}
set strip_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [[$inst getBBox] yMin] >= $strip_bottom} {
    lappend strip_cells [get_cells [$inst getName]]
  }
}
set south_registers [concat [dict get $spine u_slice_2] [dict get $spine u_slice_3]]
hop "south slices to the north strip" -from [get_cells {u_slice_2 u_slice_3}] -to $strip_cells
hop "north strip to south slice registers" -from $strip_cells -to $south_registers

# Worst paths in full
set channel [open $report a]
puts $channel ""
close $channel
foreach {title options} [list \
    "south slices to the north strip" [list -from [get_cells {u_slice_2 u_slice_3}] -to $strip_cells] \
    "north strip to south slice registers" [list -from $strip_cells -to $south_registers] \
    "whole design" {}] {
  with_output_to_variable text {report_checks -corner slow -path_delay max {*}$fields {*}$options}
  set channel [open $report a]
  puts $channel "Worst path: $title"
  puts $channel $text
  close $channel
}
report_worst_slack -max
report_tns
puts "report_hops.tcl: wrote $report"
