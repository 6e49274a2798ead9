# Picture of the routed slice from its final DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# Fill and decap cells hide the logic, so only instances and routing show.
set options [list -display_option {Instances/Physical/* false}]

# Cells marked by a pattern of their names, such as the spares
# The supply straps would cover the boxes, so they are left out as well.
if {[info exists ::env(SLICE_PICTURE_MARK)]} {
  source $::env(SLICE_DIR)/../picture_marks.tcl
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    {*}[picture_mark $::env(SLICE_PICTURE_MARK)]
}
save_image -width 300 {*}$options $::env(SLICE_PICTURE)
