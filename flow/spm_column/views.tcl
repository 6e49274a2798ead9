# Column abstract and timing view for one corner

# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  utl::error FLW 980 "views are written one corner at a time, not for $view_corner"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_SPEF)

# Constraints without driving cells
# The timing model would count the input driver into every arc, so those
# lines go, as they do for the slice's views.
set sdc_in [open $::env(COLUMN_SDC)]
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
  utl::error FLW 981 "no set_driving_cell line found in $::env(COLUMN_SDC)"
}
set view_sdc $::env(VIEW_DIR)/spm_column_views_$view_corner.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [join $kept "\n"]
close $sdc_out

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Views
write_timing_model -scene $view_corner -library_name spm_column_$view_corner \
  $::env(VIEW_DIR)/spm_column_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/spm_column.lef
}
puts "Column view written for the $view_corner corner"
