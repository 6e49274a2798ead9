# Spare cell groups after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cells of a group
set mix {}
foreach {function master_name count} $::env(SPARE_MIX) {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 960 "spare $function cell $master_name is not in the libraries"
  }
  if {![string is integer -strict $count] || $count < 1} {
    utl::error FLW 961 "spare $function count '$count' is not a positive number"
  }
  lappend mix $function $master $count
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
if {$tie_master eq "NULL"} {
  utl::error FLW 960 "spare tie cell $::env(SPARE_TIE_CELL) is not in the libraries"
}
set tie_output ""
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} { set tie_output [$mterm getName] }
}

# Sites
if {![llength $::env(SPARE_SITES)] || [llength $::env(SPARE_SITES)] % 2} {
  utl::error FLW 962 "SPARE_SITES must hold x y pairs"
}
set sites {}
foreach {x y} $::env(SPARE_SITES) {
  if {![string is double -strict $x] || ![string is double -strict $y]} {
    utl::error FLW 962 "spare site ($x, $y) is not a pair of numbers"
  }
  lappend sites [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}

# Rows by height
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows_at {}
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set row_heights [lsort -integer [dict keys $rows_at]]

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Groups
# Each group is laid out in three abutting rows around its site, widest cells
# first into the shortest row, so that it spans about 2 um.
set group_rows 3
set spares {}
set index 0
foreach site $sites {
  lassign $site center_x center_y
  set prefix [format "spare_g%02d" $index]
  set where [format "(%.2f, %.2f)" [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}]]

  set cells {}
  foreach {function master count} $mix {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list ${prefix}_${function}_$k $master [$master getWidth]]
    }
  }
  lappend cells [list ${prefix}_tie $tie_master [$tie_master getWidth]]
  foreach cell $cells {
    if {[$block findInst [lindex $cell 0]] ne "NULL"} {
      utl::error FLW 963 "instance name [lindex $cell 0] is already taken"
    }
  }
  if {[$block findNet ${prefix}_lo] ne "NULL"} {
    utl::error FLW 963 "net name ${prefix}_lo is already taken"
  }

  set row_cells [lrepeat $group_rows {}]
  set row_widths [lrepeat $group_rows 0]
  foreach cell [lsort -decreasing -integer -index 2 $cells] {
    set shortest [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
    lset row_cells $shortest [concat [lindex $row_cells $shortest] [list $cell]]
    lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [lindex $cell 2]}]
  }
  set half_width [expr {[tcl::mathfunc::max {*}$row_widths] / 2}]
  set half_height [expr {$group_rows * $row_height / 2}]

  if {$center_x - $half_width < [$core xMin] || $center_x + $half_width > [$core xMax] ||
      $center_y - $half_height < [$core yMin] || $center_y + $half_height > [$core yMax]} {
    utl::error FLW 964 "spare group $prefix at $where does not fit in the core"
  }
  foreach macro $macros {
    set box [$macro getBBox]
    if {$center_x - $half_width < [$box xMax] && [$box xMin] < $center_x + $half_width &&
        $center_y - $half_height < [$box yMax] && [$box yMin] < $center_y + $half_height} {
      utl::error FLW 965 "spare group $prefix at $where lies on [$macro getName]"
    }
  }

  # A group whose site lies in a placement region joins the region, wholly
  # inside it, because the legalizer keeps every other cell out.
  set region_group ""
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$center_x < [$box xMin] || $center_x >= [$box xMax] ||
          $center_y < [$box yMin] || $center_y >= [$box yMax]} continue
      set center_x [expr {min(max($center_x, [$box xMin] + $half_width + $site_width), [$box xMax] - $half_width - $site_width)}]
      set center_y [expr {min(max($center_y, [$box yMin] + $half_height + $row_height), [$box yMax] - $half_height - $row_height)}]
      set region_group [lindex [$region getGroups] 0]
      if {$region_group eq ""} {
        utl::error FLW 966 "region [$region getName] around spare group $prefix has no group"
      }
    }
  }

  # Rows nearest the site
  set by_distance [lsort -integer -index 1 [lmap y $row_heights {
    list $y [expr {abs($y + $row_height / 2 - $center_y)}]}]]
  set group_heights [lsort -integer [lmap entry [lrange $by_distance 0 [expr {$group_rows - 1}]] {lindex $entry 0}]]

  # Cells, tie net and supplies
  set tie_net [odb::dbNet_create $block ${prefix}_lo]
  set members {}
  foreach y $group_heights cells_in_row $row_cells row_width $row_widths {
    set x_low [expr {$center_x - $row_width / 2}]
    set row ""
    foreach candidate [dict get $rows_at $y] {
      set box [$candidate getBBox]
      if {$x_low >= [$box xMin] && $x_low + $row_width <= [$box xMax]} { set row $candidate }
    }
    if {$row eq ""} {
      utl::error FLW 967 "no free row for spare group $prefix at $where"
    }
    set row_x [[$row getBBox] xMin]
    set x [expr {$row_x + ($x_low - $row_x) / $site_width * $site_width}]
    foreach cell $cells_in_row {
      lassign $cell name master width
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq "INPUT"} { $iterm connect $tie_net }
      }
      lappend members $inst
      set x [expr {$x + $width}]
    }
  }
  [[$block findInst ${prefix}_tie] findITerm $tie_output] connect $tie_net
  if {$region_group ne ""} {
    foreach inst $members { $region_group addInst $inst }
  }
  lappend spares {*}$members
  puts [format "Spare group %s: %d cells at %s, rows %.2f to %.2f um%s" $prefix [llength $members] $where \
    [expr {double([lindex $group_heights 0]) / $dbu}] [expr {double([lindex $group_heights end] + $row_height) / $dbu}] \
    [expr {$region_group eq "" ? "" : " in region [[$region_group getRegion] getName]"}]]
  incr index
}
global_connect

# Holds
# Gates and tie cells are held against repair. The flops stay free, because
# the tree builder stops on a held flop (ODB-0370) even off the tree. The tie
# nets are held too, or repair would split them over new tie cells
# (RSZ-9918 then only notes their fanout).
foreach inst $spares {
  if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
for {set group 0} {$group < $index} {incr group} {
  [$block findNet [format "spare_g%02d_lo" $group]] setDoNotTouch 1
}

# Distance rule on the global placement
# Every functional cell must have a spare of each function within reach.
# Legalization still moves cells by a few sites, so this is a first check.
set reach [expr {round($::env(SPARE_DISTANCE) * $dbu)}]
set centers {}
foreach inst $spares {
  if {![regexp {^spare_g\d+_(.+)_\d+$} [$inst getName] -> function]} continue
  set box [$inst getBBox]
  dict lappend centers $function [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set worst 0
set worst_cell ""
set misses 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] ||
      [string match spare_g* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {function points} $centers {
    set nearest inf
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [format "%s (%s) at (%.2f, %.2f)" [$inst getName] $function [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}]]
    }
    if {$nearest > $reach} { incr misses }
  }
}
puts [format "Spare cells: %d groups, %d cells; farthest spare from a functional cell %.2f um, %s" \
  $index [llength $spares] [expr {double($worst) / $dbu}] $worst_cell]
if {$misses} {
  utl::error FLW 968 "$misses cell and function pairs lie over $::env(SPARE_DISTANCE) um from a spare"
}
