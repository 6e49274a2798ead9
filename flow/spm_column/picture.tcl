# Picture of the routed top from its final DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# An ECO's cells can be marked, given a pattern of their names
# The picture is drawn without a window, where nothing can be selected, so
# each marked cell gets a placement blockage 2 um wider than itself in the
# picture's own copy of the layout.
if {[info exists ::env(COLUMN_PICTURE_MARK)]} {
  set block [ord::get_db_block]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set marked 0
  foreach inst [$block getInsts] {
    if {![string match $::env(COLUMN_PICTURE_MARK) [$inst getName]]} { continue }
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    incr marked
  }
  if {!$marked} { utl::error FLW 991 "no instance matches $::env(COLUMN_PICTURE_MARK)" }
  puts "marked $marked instances"
}

# Fill and decap cells and the supply mesh hide the logic, so only instances
# and signal and clock routing show. With marks, the routing is left out too.
set options [list -display_option {Instances/Physical/* false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false}]
if {[info exists ::env(COLUMN_PICTURE_MARK)]} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Blockages/Placement true}
}
save_image -width $::env(COLUMN_PICTURE_WIDTH) {*}$options $::env(COLUMN_PICTURE)
