# Timing of one level at one corner and mode, for the hand-off views

set corner $::env(HANDOFF_CORNER)
set sdc_file $::env(HANDOFF_SDC)
set memory_cells {fakeram7_256x32 fakeregfile_128x64}
set views [expr {[info exists ::env(HANDOFF_VIEWS)] ? $::env(HANDOFF_VIEWS) : {}}]

# Corners
# The hand-off SDC is written from a session with the slow and the fast
# corner loaded, so that the register to which the port delays refer lies
# near the mean clock arrival at both. Every other session has one corner.
set corners [expr {[info exists ::env(HANDOFF_CORNERS)] ? $::env(HANDOFF_CORNERS) : [list $corner]}]
set several [expr {[llength $corners] > 1}]
if {$several} {
  define_corners {*}$corners
}
proc read_corner_liberty {several corner file} {
  if {$several} {
    read_liberty -corner $corner $file
  } else {
    read_liberty $file
  }
}

# Libraries
# The SRAMs have a typical view only, which serves every corner.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach view_corner $corners {
  set corner_tag [dict get {slow SS typical TT fast FF} $view_corner]
  foreach vt {RVT LVT SLVT} {
    set tag ${vt}_${corner_tag}_nldm
    foreach file [list AO_${tag}_211120.lib.gz INVBUF_${tag}_220122.lib.gz OA_${tag}_211120.lib.gz \
        SIMPLE_${tag}_211120.lib.gz SEQ_${tag}_220123.lib] {
      read_corner_liberty $several $view_corner $kit/asap7sc7p5t_$file
    }
  }
  foreach cell $memory_cells {
    read_corner_liberty $several $view_corner $kit/$cell.lib
  }
  foreach view $views {
    read_corner_liberty $several $view_corner [string map [list @CORNER@ $view_corner] $view]
  }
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
proc read_parasitics {several corners} {
  foreach view_corner $corners {
    if {$several} {
      read_spef -corner $view_corner $::env(HANDOFF_SPEF)
    } else {
      read_spef $::env(HANDOFF_SPEF)
    }
  }
}
read_parasitics $several $corners
set ::clock_tree_built 1
if {[info exists ::env(HANDOFF_MODE)]} {
  set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
}
read_sdc $sdc_file
read_parasitics $several $corners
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
