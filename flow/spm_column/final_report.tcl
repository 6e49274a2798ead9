# Routed top: timing by corner, clock arrivals, cell mix

source $::env(COLUMN_FLOW)/../final_report.tcl
source $::env(COLUMN_FLOW)/clock_report.tcl

set report $::env(REPORTS_DIR)/6_final_column.rpt

final_read_parasitics
set out [open $report w]
set failures [final_slack_table $out]
close $out

# Clock arrivals
lappend failures {*}[column_clock_report $report]

set out [open $report a]
lappend failures {*}[final_cell_mix $out $::env(COLUMN_HOLD_AREA_MAX) $::env(COLUMN_SLVT_SHARE_MAX)]
close $out
final_verdict $report "Final column report" $failures
