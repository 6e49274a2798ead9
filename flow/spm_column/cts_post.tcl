# Scan order by clock leaf, constraints again, tree report and repair after the tree

source $::env(COLUMN_FLOW)/clock_report.tcl
source $::env(COLUMN_FLOW)/scan_reorder.tcl

# Constraints after the tree
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(COLUMN_SDC)
estimate_parasitics -placement

# Slice clock pins
# Release 2.3's slice has its root clock buffer about 40 um inside its clock
# pin, so the cell that drives the pin sets the root's input slew. The slice
# was built and signed off with the pin driven by the BUFx2 that its
# constraints name (set_driving_cell), so the column drives each slice pin
# with that cell, placed beside the pin, and the slice's tree sees in place
# the slew it was timed with. Earlier releases keep their BUFx4.
source $::env(COLUMN_FLOW)/slice_clock.tcl
set slice_pin_buffer BUFx4_ASAP7_75t_R
if {[info exists ::env(SPM_LOW_POWER)] && $::env(SPM_LOW_POWER) == 1} {
  set slice_pin_buffer BUFx2_ASAP7_75t_R
}

# Release 3.0's slice has its root buffer beside its clock pin, so the cell
# that drives the pin hardly matters, but the wire to it still does: driven
# straight from a leaf of the spine, each slice came 5.5 to 6.2 ps later in
# place than alone at SS (run narrow-2, third column). Every slice pin
# therefore gets one BUFx2 beside it, the cell that the slice's constraints
# name, and further ones only where it still comes early.
set slice_pin_minimum 0
if {[info exists ::env(SPM_NARROW)] && $::env(SPM_NARROW) == 1} {
  set slice_pin_minimum 1
}
column_delay_slice_pins slow $::env(SLICE_SINK_INSERTION_PS) $slice_pin_buffer $slice_pin_minimum

set report $::env(REPORTS_DIR)/4_cts_clock.rpt
file delete $report
set failures [column_clock_report $report]
set out [open $report a]
foreach corner $::env(CORNERS) {
  puts $out [format "%-5s before repair: setup %s ps, hold %s ps" $corner \
    [column_worst_slack $corner max] [column_worst_slack $corner min]]
}
close $out
puts "Tree before repair:\n[exec cat $report]"
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  utl::error FLW 940 "[llength $failures] clock arrivals missing after the tree"
}

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
