# Slice abstract and timing view for one corner

# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  utl::error FLW 970 "views are written one corner at a time, not for $view_corner"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints without driving cells
# The timing model would count the input driver into every arc and hand the
# column a block that looks faster for hold than it is, so those lines go.
set sdc_in [open $::env(SLICE_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set dropped 0
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {!$dropped} {
  utl::error FLW 971 "no set_driving_cell line found in $::env(SLICE_SDC)"
}
set view_sdc $::env(RESULTS_DIR)/spm_slice_views.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [join $kept "\n"]
close $sdc_out

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Views
write_timing_model -scene $view_corner -library_name spm_slice_$view_corner \
  $::env(SLICE_VIEWS)/spm_slice_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEWS)/spm_slice.lef
}
puts "Slice view written for the $view_corner corner"
