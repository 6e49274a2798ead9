# Slice abstract and timing views for the top, one corner a session
# (SLICE_DB, SLICE_CORNER of slow, typical or fast, SLICE_VIEWS)

set root [file normalize [file join [file dirname [info script]] ../..]]
set corner $::env(SLICE_CORNER)
set views $::env(SLICE_VIEWS)
set database $::env(SLICE_DB)
file mkdir $views

# Libraries of this corner only
# With both corners loaded, the fast view would take the slow clock-to-output.
switch -- $corner {
  slow { set tag SS }
  fast { set tag FF }
  typical { set tag TT }
  default { error "slice_views.tcl: unknown corner $corner" }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                   OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                   SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_db $database

# Constraints without the driving cells
# A driving cell on the clock port would count its delay into every arc of the
# model, and the top adds its own clock buffers anyway. The mode is left open,
# so the view keeps both the functional and the scan arcs.
set stage [lindex [regexp -inline {^(\d)_} [file tail $database]] 1]
set clocked [expr {$stage ne "" && $stage >= 4}]
if {$clocked} {
  set ::clock_tree_built 1
}
set source [open $root/constraints/spm_slice.sdc]
set text [read $source]
close $source
set lines [split $text \n]
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}]
if {[llength $kept] == [llength $lines]} {
  error "slice_views.tcl: no set_driving_cell line in the slice constraints"
}
set filtered $views/spm_slice_$corner.sdc
set sink [open $filtered w]
puts $sink [join $kept \n]
close $sink
read_sdc $filtered

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Parasitics
set spef [file rootname $database].spef
if {$stage eq "6" && [file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Clock latency from the slice's pin only
if {$clocked} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -cell_name spm_slice -library_name spm_slice_$corner $views/spm_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/spm_slice.lef
}
