# Final report steps shared by both levels

# Parasitics by corner
# The stock report reads the SPEF once, which leaves the fast corner's hold
# a few ps off what sign-off finds.
proc final_read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}

proc final_worst_slack {corner side} {
  sta::redirect_string_begin
  report_checks -scene $corner -path_delay $side -digits 1
  set text [sta::redirect_string_end]
  set slacks {}
  foreach {match slack} [regexp -all -inline {(-?[\d.]+)\s+slack} $text] {
    lappend slacks $slack
  }
  if {![llength $slacks]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Worst setup and hold at each corner, then the totals; returns the failures
proc final_slack_table {out} {
  set failures {}
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set slack [final_worst_slack $corner $side]
      if {$slack eq ""} {
        lappend failures "no $side slack at $corner"
        set slack nan
      }
      puts $out [format "%-5s %-5s worst slack %s ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
    }
  }
  sta::redirect_string_begin
  report_tns -max -digits 1
  report_tns -min -digits 1
  puts -nonewline $out [sta::redirect_string_end]
  return $failures
}

# Cell mix
# Standard cells exclude macros, hardened blocks, taps, fill and decap cells.
# A hold buffer keeps the name that the flow's hold repair gave it.
proc final_cell_mix {out hold_max slvt_max} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set slvt 0
  set hold_count 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL $name]} { incr slvt }
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  set hold_share [expr {$hold_area / $area}]
  set slvt_share [expr {double($slvt) / $cells}]
  puts $out [format "standard cells %d, %.1f um2" $cells $area]
  puts $out [format "hold buffers %d, %.1f um2 (%.1f%% of cell area)" $hold_count $hold_area [expr {100 * $hold_share}]]
  puts $out [format "SLVT cells %d (%.1f%%)" $slvt [expr {100 * $slvt_share}]]

  set failures {}
  if {$hold_share > $hold_max} {
    lappend failures [format "hold buffers take %.1f%% of the cell area" [expr {100 * $hold_share}]]
  }
  if {$slvt_share > $slvt_max} {
    lappend failures [format "SLVT share %.1f%% is over the limit" [expr {100 * $slvt_share}]]
  }
  return $failures
}

# Print the report, then stop the stage on any failure
proc final_verdict {report title failures} {
  puts "$title:\n[exec cat $report]"
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  if {[llength $failures]} {
    utl::error FLW 980 "[llength $failures] final checks failed"
  }
}
