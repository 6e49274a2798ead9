# Picture of the routed top from its final DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# Fill and decap cells and the supply mesh hide the logic, so only instances
# and signal and clock routing show.
set options [list -display_option {Instances/Physical/* false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false}]

# Cells marked by a pattern of their names, such as an ECO's or the spares
if {[info exists ::env(COLUMN_PICTURE_MARK)]} {
  source $::env(COLUMN_FLOW)/../picture_marks.tcl
  lappend options {*}[picture_mark $::env(COLUMN_PICTURE_MARK)]
}
save_image -width $::env(COLUMN_PICTURE_WIDTH) {*}$options $::env(COLUMN_PICTURE)
