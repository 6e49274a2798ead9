# Slice pins on the spine-facing (west) edge

# Pin order from north to south
# Requests, operands and incoming results sit together at the north, the clock
# at the middle, outgoing results and pairs below it, and the single control
# and scan pins at the south end, where the spine's own scan and reset run.
set pin_groups {
  rq_credit rq_valid rq_token
  op_credit op_valid op_token
  ri_credit ri_valid ri_token
  clk
  ro_credit ro_valid ro_token
  pr_credit pr_valid pr_token
  cfg_clear dup_tag tag_mismatch busy
  rst_n scan_en scan_in scan_out
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bus bits from the most significant down, found in the block's terminals
set ordered {}
foreach group $pin_groups {
  set found {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {$name eq $group} {
      lappend found [list 0 $name]
    } elseif {[regexp "^${group}\\\[(\\d+)\\\]$" $name -> bit]} {
      lappend found [list $bit $name]
    }
  }
  if {![llength $found]} {
    utl::error FLW 901 "no port matches pin group $group"
  }
  foreach entry [lsort -integer -decreasing -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
}
if {[llength $ordered] != [llength [$block getBTerms]]} {
  utl::error FLW 902 "pin groups place [llength $ordered] of [llength [$block getBTerms]] ports"
}

# Even spacing along the core height on M4 tracks
set core [$block getCoreArea]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M4]
set track_pitch 0.048
set track_offset 0.012
set bottom [expr {double([$core yMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
set step [expr {($top - $bottom) / [llength $ordered]}]
set west [expr {double([$die xMin]) / $dbu}]

set index 0
foreach name $ordered {
  set y [expr {$top - ($index + 0.5) * $step}]
  set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer M4 -location [list $west $y] -pin_size {0.192 0.024} -force_to_die_boundary
  incr index
}
puts "Placed [llength $ordered] slice pins on the west edge, [format %.3f $step] um apart"
