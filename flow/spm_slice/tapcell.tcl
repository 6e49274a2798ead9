# Taps, end caps and macro keep-outs

# Rows are cut around each macro by the halo, which also keeps standard cells
# off the macro pins.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Rows without a tap
# Short rows in the bank channel can end up with none, so each gets one at its
# west end.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set found 0
  if {[dict exists $tapped $y]} {
    foreach x [dict get $tapped $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { set found 1 }
    }
  }
  if {$found} continue
  set tap [odb::dbInst_create $block $tap_master "TAP_ROW_[incr added]"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] $y
  $tap setPlacementStatus LOCKED
}
puts "Rows given a tap: $added"
