# SRAM clock gate what-if on the signed-off slice, one corner a session

set corner $::env(GATING_WHATIF_CORNER)
set libraries [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner]

# Sign-off times with its own copies of the sequential libraries, whose clock
# gate arcs carry no condition. They are read in place of the kit's for setup
# and hold, so that the input budgets take the same reference pin.
foreach library $::env($libraries) {
  set copy [file join $::env(GATING_WHATIF_LIBERTY) [file tail $library]]
  if {$corner ne "typical" && [file exists $copy]} {
    set library $copy
  }
  read_liberty $library
}
read_db $::env(GATING_WHATIF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(GATING_WHATIF_REPORT).new w]
set rpt $::env(GATING_WHATIF_REPORT)

read_spef $::env(GATING_WHATIF_SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/grade_900.sdc
read_sdc $::env(PROJECT_ROOT)/constraints/spm_slice.sdc
set_propagated_clock [all_clocks]

# SRAM clock pins and their enables
set gates {
  {u_banks.g_bank\[0\].u_sram.u_macro clk ce_in}
  {u_banks.g_bank\[1\].u_sram.u_macro clk ce_in}
  {u_banks.g_bank\[2\].u_sram.u_macro clk ce_in}
  {u_banks.g_bank\[3\].u_sram.u_macro clk ce_in}
  {u_tag_table.u_macro rclk ren_in}
  {u_tag_table.u_macro wclk wen_in}
}
set gate_cell $::env(GATING_WHATIF_CELL)
set head_gate {u_operand_queue.u_head_gate.u_icg/ENA}
set side [expr {$corner eq "fast" ? "min" : "max"}]

proc worst {args} {
  set ends [find_timing_paths {*}$args -path_delay $::side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return "none" }
  set end [lindex $ends 0]
  format "%.1f ps, %s -> %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

proc arrival {pin} {
  format %.1f [get_property [get_pins $pin] arrival_${::side}_rise]
}

# Register and SRAM clock pins, for the spread of arrivals
proc clock_spread {out label} {
  set flops {}
  set srams {}
  foreach pin [all_registers -clock_pins] {
    set time [get_property $pin arrival_${::side}_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} continue
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend srams $time
    } else {
      lappend flops $time
    }
  }
  set all [concat $flops $srams]
  puts $out [format "  %s: flops %.1f to %.1f ps, SRAM pins %.1f to %.1f ps, spread over both %.1f ps" $label \
    [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] \
    [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

proc report_timing {out label suffix} {
  global gates head_gate side rpt
  puts $out "$label"
  puts $out "  slice, worst: [worst]"
  puts $out "  cfg_clear -> operand queue head gate: [worst -from [get_ports cfg_clear] -to [get_pins $head_gate]]"
  foreach entry $gates {
    lassign $entry inst_name clock_pin enable_pin
    puts $out "  $inst_name/$enable_pin: [worst -to [get_pins $inst_name/$enable_pin]]; $clock_pin at [arrival $inst_name/$clock_pin] ps"
  }
  clock_spread $out "clock arrivals"
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 4 > ${rpt}_${suffix}_worst.rpt
  file delete ${rpt}_${suffix}_enables.rpt
  foreach entry $gates {
    lassign $entry inst_name clock_pin enable_pin
    report_checks -to [get_pins $inst_name/$enable_pin] -path_delay $side -format full_clock_expanded \
      -fields {slew cap fanout} -digits 4 >> ${rpt}_${suffix}_enables.rpt
  }
  report_clock_skew -digits 1 > ${rpt}_${suffix}_skew.rpt
}

proc report_power_of {out label cells} {
  set total 0.0
  foreach cell $cells {
    lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage sum
    puts $out [format "  %-40s %-22s internal %.4f switching %.4f leakage %.4f total %.4f mW" \
      [get_full_name $cell] [get_property $cell ref_name] \
      [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}]]
    set total [expr {$total + $sum}]
  }
  puts $out [format "  %s: %.4f mW" $label [expr {$total * 1e3}]]
}

proc design_power {} {
  set total 0.0
  foreach cell [get_cells *] {
    set total [expr {$total + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  }
  return [expr {$total * 1e3}]
}

# Release 2.2 as signed off
if {$corner eq "typical"} {
  # Sign-off's activity file sets its table and then annotates with a call
  # that the router lacks, so only the table is taken and the annotation is
  # made with set_power_activity, per clock period.
  namespace eval ::so {}
  set in [open $::env(GATING_WHATIF_ACTIVITY)]
  while {[gets $in line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} { eval $line }
  }
  close $in
  set period [expr {[get_property [get_clocks clk] period] * 1e-12}]
  proc annotate {pin toggles high} {
    set_power_activity -pins $pin -activity [expr {$toggles * $::period}] -duty $high -clock clk
  }
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} { annotate $pin {*}$::so::activity($name) }
  }
  foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[info exists ::so::activity($name)]} {
      lassign $::so::activity($name) toggles high
      set_power_activity -input_ports $port -activity [expr {$toggles * $period}] -duty $high -clock clk
    }
  }
  puts $out "release 2.2, typical corner, sign-off's activity"
  report_power_of $out "SRAM macros" [get_cells -filter "ref_name =~ fake*" *]
  puts $out [format "  slice cells and macros: %.4f mW" [design_power]]
} else {
  report_timing $out "release 2.2, $corner corner, sign-off's extraction" before
}

# Gate cells
# Each gate is dropped on the macro's clock buffer, at the pin's row, and
# legalized from there.
# Its scan enable comes from the scan_en net of the nearest clock gate already
# in the slice, which is on the scan_en buffer tree.
set scan_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend scan_gates [[$inst findITerm SE] getNet] {*}[$inst getLocation]
  }
}

set master [[ord::get_db] findMaster $gate_cell]
set touched {}
set index 0
foreach entry $gates {
  lassign $entry inst_name clock_pin enable_pin
  set macro [$block findInst $inst_name]
  set clock_iterm [$macro findITerm $clock_pin]
  set clock_net [$clock_iterm getNet]
  set enable_net [[$macro findITerm $enable_pin] getNet]
  set box [$clock_iterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} { set gate_x [lindex [[$iterm getInst] getLocation] 0] }
  }

  set scan_net ""
  set best 0
  foreach {net x y} $scan_gates {
    set distance [expr {abs($x - $gate_x) + abs($y - $pin_y)}]
    if {$scan_net eq "" || $distance < $best} {
      set scan_net $net
      set best $distance
    }
  }

  set gate [odb::dbInst_create $block $master clkgate_sram_$index]
  set gated [odb::dbNet_create $block clknet_sram_gated_$index]
  $gated setSigType CLOCK
  $clock_iterm disconnect
  $clock_iterm connect $gated
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm ENA] connect $enable_net
  [$gate findITerm SE] connect $scan_net
  [$gate findITerm GCLK] connect $gated
  $gate setLocation $gate_x $pin_y
  $gate setPlacementStatus PLACED
  lappend touched $clock_net $enable_net $scan_net $gated
  incr index
}

# Legalize, and take the nets of any cell that moved out of the extraction
# The routed slice is full of filler and decap cells, which hold no power or
# timing, so they are taken out to make room.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
check_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] eq [$inst getLocation]} continue
  incr moved
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { lappend touched [$iterm getNet] }
  }
}
set names [lsort -unique [lmap net $touched { $net getName }]]
puts $out "gates: $index x $gate_cell; cells moved by legalization: $moved; nets estimated from placement: [llength $names]"
puts $out "  [join $names { }]"
foreach inst [$block getInsts] {
  if {[string match clkgate_sram_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $out [format "  %s at (%.2f, %.2f) um" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# Extraction without the touched nets
# The estimates are made first and the extraction read over them, so that
# every net that kept its pins keeps sign-off's values.
set skip {}
foreach name $names { dict set skip $name 1 }
set in [open $::env(GATING_WHATIF_SPEF)]
set kept [open ${rpt}_kept.spef w]
set map {}
set keep 1
while {[gets $in line] >= 0} {
  if {[regexp {^(\*\d+) (\S+)$} $line -> index name] && [dict exists $skip $name]} {
    dict set map $index 1
  } elseif {[regexp {^\*D_NET (\S+)} $line -> index]} {
    set keep [expr {![dict exists $map $index] && ![dict exists $skip $index]}]
  }
  if {$keep} { puts $kept $line }
  if {!$keep && [string match {\*END*} $line]} { set keep 1 }
}
close $in
close $kept
estimate_parasitics -placement
read_spef ${rpt}_kept.spef

# With the gates
if {$corner eq "typical"} {
  # The gated clock pulses in the cycles that the enable is high, so its rate
  # is the clock's times the enable's static probability.
  set index 0
  foreach entry $gates {
    lassign $entry inst_name clock_pin enable_pin
    set name [string map {\\ {}} $inst_name].$enable_pin
    lassign $::so::activity($name) toggles high
    lassign $::so::activity(clk) clock_toggles clock_high
    set gate clkgate_sram_$index
    annotate [get_pins $gate/CLK] $clock_toggles $clock_high
    annotate [get_pins $gate/ENA] $toggles $high
    annotate [get_pins $gate/SE] 0 0
    annotate [get_pins $gate/GCLK] [expr {$clock_toggles * $high}] [expr {$clock_high * $high}]
    annotate [get_pins $inst_name/$clock_pin] [expr {$clock_toggles * $high}] [expr {$clock_high * $high}]
    incr index
  }
  puts $out "with the gates, typical corner"
  report_power_of $out "SRAM macros" [get_cells -filter "ref_name =~ fake*" *]
  report_power_of $out "gates" [get_cells clkgate_sram_*]
  report_power_of $out "SRAM clock buffers" [get_cells clkbuf_sram_*]
  puts $out [format "  slice cells and macros: %.4f mW" [design_power]]
} else {
  report_timing $out "with the gates, $corner corner, placement estimates for the touched nets" after
  file delete ${rpt}_gates.rpt
  foreach gate [get_cells clkgate_sram_*] {
    set name [get_full_name $gate]
    set load [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction == input"]
    puts $out [format "  %s/ENA: %s; CLK at %s ps, GCLK at %s ps, slew at the SRAM pin %.1f ps" $name \
      [worst -to [get_pins $name/ENA]] [arrival $name/CLK] [arrival $name/GCLK] [get_property $load slew_max]]
    report_checks -to [get_pins $name/ENA] -path_delay $side -format full_clock_expanded \
      -fields {slew cap fanout} -digits 4 >> ${rpt}_gates.rpt
  }
  report_check_types -max_slew -max_capacitance -violators > ${rpt}_limits.rpt
}
close $out
file rename -force $::env(GATING_WHATIF_REPORT).new $::env(GATING_WHATIF_REPORT)
