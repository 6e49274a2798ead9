# Picture of the routed slice from its final DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# Fill and decap cells hide the logic, so only instances and routing show.
save_image -width 300 -display_option {Instances/Physical/* false} $::env(SLICE_PICTURE)
