# Pin access at the tag table

# The tag table's M4 obstruction stops 0.1 um short of its west edge, so the
# router drops vias from M5 onto its pins there and runs into the table's own
# supply bars. An M5 blockage over that strip leaves it the planar M4 entry
# that the banks' pins get. The flow removes blockages before the final DEF.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set strip [expr {round(0.2 * $dbu)}]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
  incr count
}
if {!$count} {
  utl::error FLW 960 "no tag table found for its pin access blockage"
}
