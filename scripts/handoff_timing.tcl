# Timing of one level at one corner and mode, for the hand-off views

set corner $::env(HANDOFF_CORNER)
set sdc_file $::env(HANDOFF_SDC)
set memory_cells {fakeram7_256x32 fakeregfile_128x64}
set views [expr {[info exists ::env(HANDOFF_VIEWS)] ? $::env(HANDOFF_VIEWS) : {}}]

# Libraries
# Each session loads one corner. The own constraints pick the port delays'
# reference register at the corner loaded, so a hand-off SDC written here keeps
# that corner's register. The SRAMs have a typical view only, which serves
# every corner.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  set tag ${vt}_${corner_tag}_nldm
  foreach file [list AO_${tag}_211120.lib.gz INVBUF_${tag}_220122.lib.gz OA_${tag}_211120.lib.gz \
      SIMPLE_${tag}_211120.lib.gz SEQ_${tag}_220123.lib] {
    read_liberty $kit/asap7sc7p5t_$file
  }
}
foreach cell $memory_cells {
  read_liberty $kit/$cell.lib
}
foreach view $views {
  read_liberty [string map [list @CORNER@ $corner] $view]
}

# Netlists
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(HANDOFF_TOP)

# Parasitics and constraints
# A load set after a SPEF is read is timed wrongly until the SPEF is read
# again, so the parasitics are read before and after the SDC. The mode is
# given only with the level's own constraints.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
if {[info exists ::env(HANDOFF_MODE)]} {
  set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
}
read_sdc $sdc_file
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# Summary
foreach {side figure} {max setup min hold} {
  puts [format "figure %s_slack_ps %.3f" $figure [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  puts [format "figure %s_tns_ps %.3f" $figure [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  puts [format "figure %s_violations %d" $figure [sta::endpoint_violation_count $side]]
}

# Ten worst paths of each kind
if {[info exists ::env(HANDOFF_REPORT)]} {
  set report $::env(HANDOFF_REPORT)
  report_checks -path_delay max -group_path_count 10 -format end > $report
  report_checks -path_delay min -group_path_count 10 -format end >> $report
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $report
}

# Constraints as the session holds them
if {[info exists ::env(HANDOFF_WRITE_SDC)]} {
  write_sdc -no_timestamp -digits 4 $::env(HANDOFF_WRITE_SDC)
}
puts "figure complete 1"
