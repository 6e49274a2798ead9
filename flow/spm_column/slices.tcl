# Slice placement: two slices each side of the spine, pins facing it

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set channel $::env(SLICE_CHANNEL)

# Every slice has its pins on its own west edge. The east pair stands R0 and
# the west pair MY, which turns that edge to face the spine.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "spm_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 4} {
  error "slices.tcl: [llength $slices] slices found, 4 expected"
}

foreach inst $slices {
  set name [$inst getName]
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  switch -- $name {
    u_slice_0 { set x 0; set row north; set orientation MY }
    u_slice_1 { set x [expr {$die_width - $width}]; set row north; set orientation R0 }
    u_slice_2 { set x 0; set row south; set orientation MY }
    u_slice_3 { set x [expr {$die_width - $width}]; set row south; set orientation R0 }
    default { error "slices.tcl: unexpected slice $name" }
  }
  set y [expr {$row eq "north" ? $height + $channel : 0}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "slices.tcl: %s %s at (%.3f %.3f) to (%.3f %.3f)" $name $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
