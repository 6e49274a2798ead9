# Slice outline from the synthesized netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area
# Every plain flop becomes its scan twin in this stage, so the twin's extra
# width is counted now and the floorplan opens at the target utilization.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}

# Width and height
# The height is a multiple of the width plus a constant, so that two slices
# stacked beside the spine keep the column near its own aspect ratio.
set utilization $::env(SLICE_UTILIZATION)
set slope $::env(SLICE_HEIGHT_PER_WIDTH)
set extra $::env(SLICE_HEIGHT_EXTRA)
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set width [expr {(-$extra + sqrt($extra * $extra + 4.0 * $slope * $core_area)) / (2.0 * $slope)}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil(($slope * $width + $extra) / $row_height) * $row_height}]

# A given width
# The narrow column (release 3.0) sets the slice's width, and the height then
# follows from the area at the utilization target.
if {[info exists ::env(SLICE_CORE_WIDTH)] && [string trim $::env(SLICE_CORE_WIDTH)] ne ""} {
  set width [expr {round($::env(SLICE_CORE_WIDTH) / $site_width) * $site_width}]
  set height [expr {ceil($core_area / $width / $row_height) * $row_height}]
}

set margin $::env(SLICE_CORE_MARGIN)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

# A given die
# A drop-in grade keeps an earlier release's die. The netlist must then fit
# it at the utilization target, or the floorplan stops here.
if {[info exists ::env(SLICE_DIE)] && [string trim $::env(SLICE_DIE)] ne ""} {
  lassign $::env(SLICE_DIE) die_width die_height
  set width [expr {$die_width - 2 * $margin}]
  set height [expr {$die_height - 2 * $margin}]
  set start_utilization [expr {($cell_area + $scan_growth + $macro_area) / ($width * $height)}]
  puts [format "Slice die given: %.3f x %.3f um, starting utilization %.2f%% against %.2f%%" \
    $die_width $die_height [expr {100.0 * $start_utilization}] [expr {100.0 * $utilization}]]
  if {$start_utilization > $utilization} {
    utl::error FLW 972 [format "the netlist needs %.2f%% of the given die, above the target of %.2f%%" \
      [expr {100.0 * $start_utilization}] [expr {100.0 * $utilization}]]
  }
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

puts [format "Slice outline: cells %.1f um2 (+%.1f scan), macros %.1f um2, core %.2f x %.2f um, die %s" \
  $cell_area $scan_growth $macro_area $width $height $::env(DIE_AREA)]
