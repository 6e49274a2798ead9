# Scan chains stitched by location after a first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SLICE_SCAN_CHAINS)

# First placement
# The pins are placed with the floorplan, so the stage itself places nothing.
# A plain placement gives the flops the rough places that the chains follow.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
  global_placement -density [place_density_with_lb_addon]
}

# Flops by place
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 930 "only $flop_count scan flops for $chain_count chains"
}

# Chain order
# Each chain takes an equal share of the flops in a horizontal band, south
# first, since the scan pins sit at the south end of the west edge. Within a
# band the chain snakes through strips a few rows high.
set strip_height 2.7
set by_height [lsort -real -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $by_height $first $last]
  set strips {}
  foreach flop $band {
    dict lappend strips [expr {int(floor([lindex $flop 2] / $strip_height))}] $flop
  }
  set order {}
  set eastward 1
  foreach strip [lsort -integer [dict keys $strips]] {
    set members [lsort -real -index 1 [dict get $strips $strip]]
    if {!$eastward} { set members [lreverse $members] }
    foreach flop $members { lappend order [lindex $flop 0] }
    set eastward [expr {!$eastward}]
  }
  lappend chains $order
}

# Wiring
# A chain runs from scan_in through SI to QN of each flop and leaves through
# the buffer that synthesis put on scan_out, whose tie cell goes.
proc port_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    utl::error FLW 931 "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

proc drop_if_unused {net} {
  if {$net eq "NULL"} return
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

set chain 0
foreach order $chains {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $previous
    }
  }

  set out_net [port_net $block "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    drop_if_unused $tie_net
    $input connect $previous
  } else {
    if {$driver ne ""} {
      odb::dbInst_destroy $driver
    }
    set term [$block findBTerm "scan_out\[$chain\]"]
    $term disconnect
    odb::dbNet_destroy $out_net
    $term connect $previous
  }
  puts "Scan chain $chain: [llength $order] flops"
  incr chain
}
