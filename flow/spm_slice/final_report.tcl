# Routed slice: timing by corner, clock window, cell mix

source [file join [file dirname [info script]] .. final_report.tcl]

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/6_final_slice.rpt

final_read_parasitics
set out [open $report w]
set failures [final_slack_table $out]

# Clock window
# Arrivals are midway between early and late, at the flops and the SRAM
# clock pins. Clock gates sit higher up the tree and are left out.
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_g* [$inst getName]]} continue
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

lappend failures {*}[final_cell_mix $out $::env(SLICE_HOLD_AREA_MAX) $::env(SLICE_SLVT_SHARE_MAX)]
close $out
final_verdict $report "Final slice report" $failures
