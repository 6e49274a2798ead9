# Clock arrivals at the top's flops and at the slice clock pins, by corner

# Arrival midway between early and late at a rising edge of one clock, in ps
proc column_clock_arrival {pin corner {clock clk}} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 2 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[\\d.\]+):(\[\\d.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc column_spread {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $low $high $mean]
}

# Writes one block of lines a corner to the report and returns the failures.
# Clock gates sit higher up the tree and are left out of the windows.
proc column_clock_report {report} {
  set block [ord::get_db_block]
  set failures {}
  set core {}
  set ring {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} continue
    lappend core [get_pins [$inst getName]/CLK]
  }
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "spm_slice"} {
      lappend slices [$inst getName]
    }
  }

  set out [open $report a]
  foreach corner $::env(CORNERS) {
    set times [dict create clk {} ring_clk {}]
    foreach pin $core {
      sta::redirect_string_begin
      report_arrival -scene $corner -digits 2 $pin
      set text [sta::redirect_string_end]
      if {![regexp {\(((?:ring_)?clk) \^\) r ([\d.]+):([\d.]+)} $text -> clock early late]} {
        lappend failures "no clock arrival at [get_full_name $pin] ($corner)"
        continue
      }
      dict lappend times $clock [expr {($early + $late) / 2.0}]
    }
    foreach clock {clk ring_clk} {
      if {![llength [dict get $times $clock]]} {
        lappend failures "no $clock flops timed at $corner"
        continue
      }
      lassign [column_spread [dict get $times $clock]] low high mean
      puts $out [format "%-5s %-8s flops %5d: %.1f to %.1f ps, mean %.1f, window %.1f" \
        $corner $clock [llength [dict get $times $clock]] $low $high $mean [expr {$high - $low}]]
    }
    set pins {}
    foreach slice $slices {
      set time [column_clock_arrival [get_pins $slice/clk] $corner]
      if {$time eq ""} {
        lappend failures "no clock arrival at $slice/clk ($corner)"
        continue
      }
      lappend pins $time
      puts $out [format "%-5s %-8s pin clk: %.1f ps" $corner $slice $time]
    }
    if {[llength $pins]} {
      lassign [column_spread $pins] low high mean
      puts $out [format "%-5s slice clock pins: %.1f to %.1f ps, spread %.1f" $corner $low $high [expr {$high - $low}]]
    }
  }
  close $out
  return $failures
}

# Worst slack of one corner, setup (max) or hold (min), in ps
proc column_worst_slack {corner side args} {
  sta::redirect_string_begin
  report_checks -scene $corner -path_delay $side -digits 1 {*}$args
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
