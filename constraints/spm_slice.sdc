# Bank slice constraints (ps, fF)

# Mode
# Sign-off names the mode. The flow runs without one and leaves scan_en free,
# so that shift paths get hold repair alongside the functional ones.
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {flow func shift}} {
  error "unknown constraint mode $sdc_mode"
}

# Core clock
# The period is the speed grade's, from constraints/grade_*.sdc, which
# sign-off reads ahead of this file; the flow has it in the environment.
if {[info exists ::spm_clk_period]} {
  set grade_period $::spm_clk_period
} elseif {[info exists ::env(SPM_CLK_PERIOD)]} {
  set grade_period $::env(SPM_CLK_PERIOD)
} else {
  error "spm_slice.sdc: no core clock period; read a grade file first or set SPM_CLK_PERIOD"
}
set clk_period [expr {$sdc_mode eq "shift" ? 10000.0 : double($grade_period)}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan enable
# Held at 0 by case analysis in func, which selects functional data. In shift
# it stays free: held at 1, it would also hold the test enable of every clock
# gate, and the timer passes no rising edge through such a gate, so the
# registers and SRAM clock pins behind the gates would go untimed. Free, it
# lets the gates pass both edges, and every path, scan hops and functional
# data alike, is timed at the shift period.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# Port budgets
# Every link pin faces a spine register a few um away, so the spine side needs
# little of the cycle and the slice gets the rest.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tokens, valids, reset and clear leave a spine register and cross the abutment.
set input_share 0.40
# A credit pulse is used in its arrival cycle to load an egress register, so the spine delivers it sooner.
set credit_input_share 0.25
# Outputs all leave slice registers and need only the spine's setup beyond the wire.
set output_share 0.40
# Scan ports are budgeted like the links, against the shift clock in shift mode.
set scan_share 0.40

set link_inputs [get_ports {rst_n cfg_clear rq_valid rq_token[*] op_valid op_token[*] ri_valid ri_token[*]}]
set credit_inputs [get_ports {ro_credit pr_credit}]
set link_outputs [get_ports {rq_credit op_credit ri_credit ro_valid ro_token[*] pr_valid pr_token[*] dup_tag tag_mismatch busy}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay {*}$outside -max [expr {$input_share * $clk_period}] $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_input_delay {*}$outside -max [expr {$credit_input_share * $clk_period}] $credit_inputs
set_input_delay {*}$outside -min 0 $credit_inputs
set_output_delay {*}$outside -max [expr {$output_share * $clk_period}] $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Scan ports
set_input_delay {*}$outside -max [expr {$scan_share * $clk_period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {$scan_share * $clk_period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
