# Placement blockages of release 2.1, ahead of global placement
# Each entry of COLUMN_PLACEMENT_BLOCKAGES is x_low y_low x_high y_high (um)
# and the share of the box that cells may fill. A share of 0 becomes a
# placement region with no members instead: taps and end caps already stand
# in every row, and the detailed placer refuses fixed cells under a full
# blockage, while a region only keeps the other cells out.

set block [ord::get_db_block]

# Second pass (release 2.3)
# The share of a partial blockage steers the global placer alone. The
# detailed placer and the fill step take such a blockage as a full one, and
# the tree builder pushes cells out of it even when it is soft. So release 2.3
# sources this script again ahead of detailed placement, and the partial
# blockages are removed there.
if {[info exists ::env(SPM_LOW_POWER)] && $::env(SPM_LOW_POWER) == 1} {
  set partial {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      lappend partial $blockage
    }
  }
  if {[llength $partial]} {
    foreach blockage $partial {
      odb::dbBlockage_destroy $blockage
    }
    puts "blockages.tcl: [llength $partial] partial blockages removed ahead of detailed placement"
    return
  }
}

set index 0
foreach {x_low y_low x_high y_high density} $::env(COLUMN_PLACEMENT_BLOCKAGES) {
  set box [list [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $y_low] [ord::microns_to_dbu $x_high] \
    [ord::microns_to_dbu $y_high]]
  if {$density > 0} {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setMaxDensity $density
  } else {
    set region [odb::dbRegion_create $block keep_out_$index]
    odb::dbBox_create $region {*}$box
    odb::dbGroup_create $region keep_out_$index
  }
  puts "blockages.tcl: at most $density% of ($x_low $y_low) ($x_high $y_high) is placed"
  incr index
}
