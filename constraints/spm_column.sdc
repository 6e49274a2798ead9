# Scratchpad column top level, modes func and shift (ps, fF)

# Sign-off names the mode. The flow runs without one and leaves scan_en free,
# so that shift paths get hold repair alongside the functional ones.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "spm_column.sdc: unknown mode $mode"
}

# Clocks
# The core period is the speed grade's, from constraints/grade_*.sdc, which
# sign-off reads ahead of this file; the flow has it in the environment.
if {[info exists ::spm_clk_period]} {
  set grade_period $::spm_clk_period
} elseif {[info exists ::env(SPM_CLK_PERIOD)]} {
  set grade_period $::env(SPM_CLK_PERIOD)
} else {
  error "spm_column.sdc: no core clock period; read a grade file first or set SPM_CLK_PERIOD"
}
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period $grade_period
}
set ring_period 10000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# scan_en selects the scan path of every scan flop and opens every clock gate.
# func holds it at 0. shift leaves it free: held at 1, it would also hold the
# test enable of every clock gate, and the timer passes no rising edge through
# such a gate, so the registers and SRAM clock pins behind the gates would go
# untimed. Free, it lets the gates pass both edges, and every path, scan hops
# and functional data alike, is timed at the shift period.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs inside the slices have a typical view only, so they take a wider
# derate wherever a flat run loads them.
set sram_cells [get_lib_cells -quiet {*/fakeram7_256x32 */fakeregfile_128x64}]
if {[llength $sram_cells]} {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# Port groups
set column_inputs [get_ports {p*_req_valid p*_req_token* p*_opd_valid p*_opd_token* p*_pair_credit}]
set column_outputs [get_ports {p*_req_credit p*_opd_credit p*_pair_valid p*_pair_token*}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]

# Chains 0 to 19 shift on clk, chain 20 on ring_clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set ring_scan_input [get_ports {scan_in[20]}]
set ring_scan_output [get_ports {scan_out[20]}]

# Loads and drivers
set_load 2 [all_outputs]
set_load 4 [concat $ring_inputs $ring_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# Column ports
# The processing-element column abuts the north edge and takes 500 ps of the
# period on each side.
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 500 $column_inputs
set_input_delay {*}$core_outside -min 0 $column_inputs
set_output_delay {*}$core_outside -max 500 $column_outputs
set_output_delay {*}$core_outside -min 0 $column_outputs

# Configuration ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports
# The tester takes 40% of the period on each side, as the column ports do in
# func mode.
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] $ring_scan_input
set_input_delay {*}$ring_outside -min 0 $ring_scan_input
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] $ring_scan_output
set_output_delay {*}$ring_outside -min 0 $ring_scan_output

# Scan enable
# shift times scan_en with the core scan ports' budget. The flow gives it no
# outside delay, and func holds it at 0.
if {$mode eq "shift"} {
  set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
} else {
  set_input_delay {*}$core_outside 0 [get_ports scan_en]
}

# Scan enable into the ring domain
# scan_en is held still whenever a clock runs; the tester changes it with the
# clocks stopped. Chain 20's flops take it in the ring domain, where the flow
# and shift, which leave scan_en free, time it between the nearest edges of
# the two clocks. Those come the greatest common divisor of the periods apart:
# 1250 ps at 800 MHz, one core period, but 1 ps at 900 MHz (9999 against
# 10000). Where they come closer than a core period, the path is bounded like
# a crossing, at one core period. In shift both clocks run at 10 ns, so the
# path has a whole period, and func holds scan_en by case analysis.
proc period_gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
if {$mode ne "func" && [period_gcd [expr {int($ring_period)}] [expr {int($core_period)}]] < $core_period} {
  set_max_delay $grade_period -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# Synchronizer first stages
# Each spm_sync and spm_reset_sync samples a signal of the other clock, or an
# asynchronous reset, in its first stage only.
proc first_stage_inputs {pattern} {
  set pins [get_pins -quiet "${pattern}*first_stage*/D"]
  if {![llength $pins]} {
    error "spm_column.sdc: no synchronizer first stage matches $pattern"
  }
  return $pins
}

set core_side_stages [first_stage_inputs u_config*u_req_sync]
set ring_side_stages [first_stage_inputs u_ring_node*u_*sync]
set core_reset_stage [first_stage_inputs u_core_reset]
set ring_reset_stage [first_stage_inputs u_ring_reset]

# Clock crossings
# A synchronized signal only has to settle within one core period, so each
# crossing is bounded at the grade's core period of data path, with no hold
# check between the unrelated clocks.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_side_stages
set_false_path -hold -from [get_clocks ring_clk] -to $core_side_stages
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks clk] -to $ring_side_stages
set_false_path -hold -from [get_clocks clk] -to $ring_side_stages

# Applied mode (release 2.2)
# ECO 2 builds the applied mode's four synchronizers from spare flops, whose
# names the patterns above miss, so their first stages are named here. A
# first stage takes the same bound once its D pin is off the group's tie
# cell. Earlier layouts have these flops tied, or have none, and get nothing.
set applied_mode_stages {}
foreach flop {spare_g04_dff_0 spare_g02_dff_0 spare_g15_dff_0 spare_g17_dff_0} {
  set data_pin [get_pins -quiet $flop/D]
  if {![llength $data_pin]} continue
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $data_pin] -filter "direction == output"]
  if {![llength $drivers]} continue
  if {[string match TIELO* [get_property [get_cells -of_objects $drivers] ref_name]]} continue
  lappend applied_mode_stages {*}$data_pin
}
if {[llength $applied_mode_stages]} {
  set_max_delay $grade_period -ignore_clock_latency -from [get_clocks clk] -to $applied_mode_stages
  set_false_path -hold -from [get_clocks clk] -to $applied_mode_stages
}

# Shadow configuration
# The core copies the ring domain's shadow only after seeing the synchronized
# request, and the shadow stays still while the request is up. The copy is
# bounded like a synchronizer input, with no hold check.
set pending_inputs [get_pins u_config*pending_*/D]
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks ring_clk] -to $pending_inputs
set_false_path -hold -from [get_clocks ring_clk] -to $pending_inputs

# Asynchronous resets
# rst_n and ring_rst_n reach only the first stage of their reset
# synchronizers. The outside drives them at any time, so they count from
# their own clock edge and are bounded like a crossing.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay $grade_period -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_stage
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stage
set_max_delay $grade_period -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_stage
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_stage
