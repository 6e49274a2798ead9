# Routed slice: timing by corner, clock window, cell mix

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/6_final_slice.rpt
set failures {}

# Parasitics by corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Slack by corner
set out [open $report w]
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    sta::redirect_string_begin
    report_checks -scene $corner -path_delay $side -digits 1
    set text [sta::redirect_string_end]
    if {![regexp {(-?[\d.]+)\s+slack} $text -> slack]} {
      lappend failures "no $side slack at $corner"
      set slack nan
    }
    puts $out [format "%-5s %-5s worst slack %s ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
  }
}
sta::redirect_string_begin
report_tns -max -digits 1
report_tns -min -digits 1
set text [sta::redirect_string_end]
puts -nonewline $out $text

# Clock window
# Arrivals are midway between early and late, at the flops and the SRAM
# clock pins. Clock gates sit higher up the tree and are left out.
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    lappend sinks [get_pins [$inst getName]/CLK]
  } elseif {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
foreach corner $::env(CORNERS) {
  set times {}
  set macro_times {}
  foreach pin $sinks {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 2 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r ([\d.]+):([\d.]+)} $text -> early late]} {
      lappend failures "no clock arrival at [get_full_name $pin]"
      continue
    }
    set time [expr {($early + $late) / 2.0}]
    lappend times $time
    if {![string match */CLK [get_full_name $pin]]} { lappend macro_times $time }
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $out [format "%-5s clock at %d sinks: %.1f to %.1f ps, mean %.1f, window %.1f; SRAM pins %.1f to %.1f" \
    $corner [llength $times] $low $high $mean [expr {$high - $low}] \
    [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
}

# Cell mix
# Standard cells exclude macros, taps, fill and decap cells.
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
close $out
puts "Final slice report:\n[exec cat $report]"

if {$hold_share > $::env(SLICE_HOLD_AREA_MAX)} {
  lappend failures [format "hold buffers take %.1f%% of the cell area" [expr {100 * $hold_share}]]
}
if {$slvt_share > $::env(SLICE_SLVT_SHARE_MAX)} {
  lappend failures [format "SLVT share %.1f%% is over the limit" [expr {100 * $slvt_share}]]
}
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  utl::error FLW 980 "[llength $failures] final checks failed"
}
