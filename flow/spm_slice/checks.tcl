# Placed slice: constraint, macro and supply checks, timing report and DEF

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints as written
# The flow's own copy of the constraints is rewritten at each stage, so the
# file itself is read again here and every warning it raises counts.
sta::redirect_string_begin
set read_failed [catch {read_sdc $::env(SLICE_SDC)} message]
set sdc_text [sta::redirect_string_end]
puts $sdc_text
if {$read_failed} {
  lappend failures "constraints do not read: $message"
}
foreach line [split $sdc_text "\n"] {
  if {[string match "*WARNING*" $line] || [string match "*ERROR*" $line]} {
    lappend failures "constraints: $line"
  }
}

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay
set setup_text [sta::redirect_string_end]
puts $setup_text
# Spare flops have their clock pin tied low, so they alone may be unclocked.
set spare_clocks [llength [get_pins -quiet spare_g*/CLK]]
foreach line [split $setup_text "\n"] {
  if {[string match "  spare_g*/CLK" $line]} continue
  if {[regexp {There are (\d+) unclocked register/latch pins} $line -> count] && $count == $spare_clocks} continue
  if {[regexp -nocase {warning|unconstrained|no clock|not clocked|delay} $line]} {
    lappend failures "timing setup: $line"
  }
}

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set halo_x [expr {round($::env(SLICE_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(SLICE_HALO_Y) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend failures "macro $name is [$inst getOrient], its pins must face west"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# Halo
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$cell xMax] &&
        [$cell yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$cell yMax]} {
      lappend failures "cell [$inst getName] lies in the halo of [$macro getName]"
    }
  }
}

# Legal placement
if {[catch {check_placement -verbose} message] || ($message ne "" && $message != 0)} {
  lappend failures "placement is not legal: $message"
}

# Supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid of $net: $message"
  }
}

# Threshold mix
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_SL $master]} { incr slvt }
}
set slvt_share [expr {double($slvt) / $cells}]
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100 * $slvt_share}]]
if {$slvt_share > $::env(SLICE_SLVT_SHARE_MAX)} {
  lappend failures [format "SLVT share %.1f%% is over the limit" [expr {100 * $slvt_share}]]
}

# Placed timing at the slow corner
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
puts "Placed timing: [exec head -3 $report]"

if {[llength $failures]} {
  write_def $::env(RESULTS_DIR)/3_place-failed.def
  set shown {}
  foreach failure $failures {
    set kind [lindex $failure 0]
    dict incr shown $kind
    if {[dict get $shown $kind] <= 10} { puts "FAIL: $failure" }
  }
  utl::error FLW 940 "[llength $failures] placement checks failed"
}
puts "Placement checks passed"

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v
