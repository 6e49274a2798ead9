# SRAM placement from the slice's data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]

# Placement grid
# x on both the site and the M5 track pitch, y on both the row and the M4
# track pitch, so that every macro pin meets a track and rows cut cleanly.
set x_grid 0.432
set y_grid 2.16
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }

# Macros by master
set banks {}
set tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x32"} {
    lappend banks [$inst getName]
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend tables [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4 || [llength $tables] != 1} {
  utl::error FLW 910 "expected four banks and one tag table, found [llength $banks] and [llength $tables]"
}
set bank_master [[[$block findInst [lindex $banks 0]] getMaster] getName]
set bank_width [expr {double([[[$block findInst [lindex $banks 0]] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[$block findInst [lindex $banks 0]] getMaster] getHeight]) / $dbu}]
set table_width [expr {double([[[$block findInst [lindex $tables 0]] getMaster] getWidth]) / $dbu}]
set table_height [expr {double([[[$block findInst [lindex $tables 0]] getMaster] getHeight]) / $dbu}]

# Banks
# Two columns of two along the east edge, pins facing west. The outer column
# is flush with the core so that no sliver of rows is left behind it, and the
# channel in front of it takes its wires and the hold buffers of its inputs.
set channel $::env(SLICE_BANK_CHANNEL)
set outer_x [snap_down [expr {$core_east - $bank_width}] $x_grid]
set inner_x [snap_down [expr {$outer_x - $channel - $bank_width}] $x_grid]
set column_height [expr {2 * $bank_height + $y_grid}]
set column_south [snap_down [expr {$core_south + ($core_north - $core_south - $column_height) / 2}] $y_grid]
set upper_south [expr {$column_south + ceil($bank_height / $y_grid) * $y_grid}]

# Narrow slice (release 3.0)
# At 44 um the west band and the tag table no longer fit beside the banks, so
# the table stands in the inner column's line, south of the banks and level with
# the outgoing pair pins, and the banks stack on it. The band then keeps the
# full width west of the inner column, and the rows above the banks take the
# disambiguation queue beside the request pins.
if {[info exists ::env(SPM_NARROW)] && $::env(SPM_NARROW) == 1} {
  set table_x $inner_x
  set table_y [snap_down $::env(SLICE_TABLE_Y) $y_grid]
  set column_south [expr {ceil(($table_y + $table_height + $y_grid) / $y_grid - 1e-6) * $y_grid}]
  set upper_south [expr {$column_south + ceil($bank_height / $y_grid) * $y_grid}]
}

set bank_places [list \
  [list $inner_x $column_south] [list $inner_x $upper_south] \
  [list $outer_x $column_south] [list $outer_x $upper_south]]
foreach name $banks place $bank_places {
  place_macro -macro_name $name -location $place -orientation R0
}

# Tag table
# Beside the west band that holds the queues and the tag-match logic, level
# with the clock pin, its pins facing that band.
if {![info exists table_x]} {
  set band [expr {$::env(SLICE_BAND_SHARE) * ($core_east - $core_west)}]
  set table_x [snap_down [expr {$core_west + $band}] $x_grid]
  set table_y [snap_down [expr {$core_south + ($core_north - $core_south - $table_height) / 2}] $y_grid]
}
place_macro -macro_name [lindex $tables 0] -location [list $table_x $table_y] -orientation R0

foreach name [concat $banks $tables] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %s at (%.3f %.3f) to (%.3f %.3f) %s" $name \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getOrient]]
}
