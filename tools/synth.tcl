# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT_DIR THREADS [SOURCE_ROOT]
lassign $argv level out_dir threads source_root
if {$threads eq ""} { set threads 6 }
set root [file normalize [file join [file dirname [info script]] ..]]

# An ECO reads its patched copy of rtl/ and constraints/ instead
if {$source_root ne ""} { set root [file normalize $source_root] }
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set_thread_count $threads

# Libraries
# Slow corner for mapping, three thresholds mixed. The first file sets the units.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
if {$level eq "slice"} {
  read_liberty $lib_dir/fakeram7_256x32.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# Cells kept out
# DFFHQx4 has no scan twin, and the other flops and latches have none either or
# take an asynchronous pin. Only the instantiated ICGx1 may gate a clock.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL}
# Release 2.3 instantiates ICGx4 in front of each SRAM clock pin.
if {[info exists ::env(SPM_LOW_POWER)] && $::env(SPM_LOW_POWER) eq "1"} {
  set dont_use [string map {ICGx4* {ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_SL}} $dont_use]
}
set_dont_use $dont_use

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set slice_units {spm_ingress_queue spm_disambiguation_queue spm_bank_array spm_egress_queue spm_tag_match spm_tag_table spm_sram_256x32 spm_clock_gate spm_slice}
set top_units {spm_bypass_queue spm_reset_sync spm_sync spm_port_in spm_port_out spm_crossbar spm_config spm_ring_node spm_column}
set sources [list $root/rtl/spm_pkg.sv]
if {$level eq "slice"} {
  set top spm_slice
  foreach unit $slice_units { lappend sources $root/rtl/$unit.sv }
  read_rtl -top $top {*}$sources
} else {
  # The slice is hardened apart, so the column keeps it as a box.
  set top spm_column
  foreach unit [concat $slice_units $top_units] { lappend sources $root/rtl/$unit.sv }
  read_rtl -top $top -blackbox spm_slice {*}$sources
}

# Constraints
read_sdc -read_dir /opt/signoff $root/constraints/$top.sdc

# Release 2.3's six SRAM clock gates take 0.05% of the slice's starting
# utilization, which release 2.1 left 0.02% under its 54%, so the slice is
# built for area at high effort (1% less area than the default build of the
# same RTL). The column is built as before.
if {$level eq "slice" && [info exists ::env(SPM_LOW_POWER)] && $::env(SPM_LOW_POWER) eq "1"} {
  synthesize -goal area -effort high -stages $out_dir/stages
} else {
  synthesize -stages $out_dir/stages
}
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 5 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
