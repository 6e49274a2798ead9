# Top-level scan chains stitched by location after a first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Clock domain of a flop
# The clock pin is followed up through clock gates, buffers and inverters to
# the port that drives it. Nothing else may stand in a clock path here.
proc column_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set terms [$net getBTerms]
    if {[llength $terms]} {
      return [[lindex $terms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops by domain and place
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [column_clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    utl::error FLW 932 "scan flop [$inst getName] is clocked from '$port', not clk or ring_clk"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend domains $port [list $inst $x $y]
}

# Chain order
# A chain takes an equal share of its domain's flops in a horizontal band,
# south first, and snakes through the band in strips a few rows high. The scan
# pins are on the south edge, so each core chain also starts and ends on a
# flop of its own next to them: the long way up to a band and back is then
# a flop-to-flop shift path, which has the shift period, and not a port path
# with its functional budget.
set strip_height 2.7
proc column_order {flops strip_height} {
  set strips {}
  foreach flop $flops {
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
  return $order
}

proc column_first_stage {inst} {
  regexp {(^|\.)first_stage(\$|\[|$)} [string map {\\ {}} [$inst getName]]
}

set core_chains {16 17 18 19}
set core_flops [lsort -real -index 2 [dict get $domains clk]]
set ends {}
set rest {}
foreach flop $core_flops {
  if {[llength $ends] < 2 * [llength $core_chains] && ![column_first_stage [lindex $flop 0]]} {
    lappend ends $flop
  } else {
    lappend rest $flop
  }
}
set ends [lsort -real -index 1 $ends]

set plan {}
set count [llength $rest]
foreach chain $core_chains {
  set index [lsearch $core_chains $chain]
  set first [expr {$index * $count / [llength $core_chains]}]
  set last [expr {($index + 1) * $count / [llength $core_chains] - 1}]
  set head [lindex $ends [expr {2 * $index}] 0]
  set tail [lindex $ends [expr {2 * $index + 1}] 0]
  dict set plan $chain [concat $head [column_order [lrange $rest $first $last] $strip_height] $tail]
}
dict set plan 20 [column_order [dict get $domains ring_clk] $strip_height]

# A chain must not end on a synchronizer's first stage, whose output would
# then reach scan_out straight from a register that samples another clock or
# an asynchronous reset. Such a flop trades places with the one before it.
dict for {chain order} $plan {
  if {[llength $order] < 2} {
    utl::error FLW 933 "scan chain $chain has [llength $order] flops"
  }
  set last [expr {[llength $order] - 1}]
  set swap $last
  while {$swap >= 0 && [column_first_stage [lindex $order $swap]]} {
    incr swap -1
  }
  if {$swap < 0} {
    utl::error FLW 934 "scan chain $chain holds only synchronizer first stages"
  }
  if {$swap != $last} {
    set tail [lindex $order $swap]
    set order [lreplace $order $swap $swap]
    lappend order $tail
    dict set plan $chain $order
  }
}

# Wiring
# A chain runs from scan_in through SI to QN of each flop and leaves through
# the buffer that synthesis put on scan_out, whose tie cell goes once no
# chain output uses it.
proc column_port_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    utl::error FLW 935 "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

proc column_drop_if_unused {net} {
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

dict for {chain order} $plan {
  set in_net [column_port_net $block "scan_in\[$chain\]"]
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal]} {
      utl::error FLW 936 "scan_in\[$chain\] already drives [[$iterm getInst] getName]"
    }
  }
  set previous $in_net
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $previous
    }
  }

  set out_net [column_port_net $block "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set term [$block findBTerm "scan_out\[$chain\]"]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    column_drop_if_unused $tie_net
    $input connect $previous
  } else {
    if {$driver ne ""} {
      odb::dbInst_destroy $driver
    }
    $term disconnect
    odb::dbNet_destroy $out_net
    $term connect $previous
  }
  set head [lindex $order 0]
  set tail [lindex $order end]
  puts [format "Scan chain %d: %d flops, %s to %s" $chain [llength $order] [$head getName] [$tail getName]]
}
