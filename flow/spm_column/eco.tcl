# ECO 1: interleave mode 3 on the routed column of release 1.0
#
# In mode 3 a port's request takes slice addr[5:4] and local address
# {addr[11:6], addr[3:0]}. The released mapping treats mode 3 as mode 0, which
# takes slice addr[1:0] and local address addr[11:2], so the same result comes
# from feeding the released mapping the head address with its low six bits
# rotated, {addr[11:6], addr[3:0], addr[5:4]}, whenever the mode is 3. Each
# port gets a two-way select on head address bits 0 to 5 (AO22 with a decoded
# mode 3 and its complement), ahead of every functional load of those bits.
# The scan path keeps the flops' own outputs.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(COLUMN_FLOW)/supply_rc.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc eco_fail {message} {
  utl::error FLW 990 "ECO 1: $message"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { eco_fail "no instance $name" }
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { eco_fail "no cell $name" }
  return $master
}

# Cut points of an address bit
# The bit reaches the released mapping through buffers and inverters, some of
# which also feed the scan chain. The select goes on the last net that still
# leads to a scan input, ahead of every branch that leads only to logic, so
# the scan path keeps its wires and cells. Returns, for each such net, its
# polarity (0 for the flop's QN) and the pins cut from it, and also every net
# of the tree with its polarity.
proc reaches_scan {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && [reaches_scan $next]} { return 1 }
    }
  }
  return 0
}

proc bit_cuts {net} {
  set cuts {}
  set nets {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current polarity
    lappend nets [list $current $polarity]
    set scan [reaches_scan $current]
    set pins {}
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      if {[[$iterm getMTerm] getName] eq "SI"} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next eq "NULL"} { continue }
        set next_polarity [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]
        if {$scan && [reaches_scan $next]} {
          lappend queue [list $next $next_polarity]
          continue
        }
        if {!$scan} {
          lappend queue [list $next $next_polarity]
          continue
        }
      }
      if {$scan} { lappend pins $iterm }
    }
    if {[llength $pins]} { lappend cuts [list $current $polarity $pins] }
  }
  return [list $nets $cuts]
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [inst_point [$iterm getInst]] }
  }
  eco_fail "net [$net getName] has no driver"
}

proc nearest_pin {net place} {
  set best -1
  foreach iterm [$net getITerms] {
    set cost [distance [inst_point [$iterm getInst]] $place]
    if {$best < 0 || $cost < $best} { set best $cost }
  }
  return $best
}

proc net_centre {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [inst_point [$iterm getInst]]
  }
  return [centre $points]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $points]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Room for the new cells
# New nets are named after the cell that drives them, with _y added, since
# a netlist may not give a net and a cell the same name.
# Each new cell is placed by hand, legal from the start, and is locked while
# the edit is routed. It takes the run of abutting fill and decap cells nearest to its
# target point that is wide enough, in the nearest rows first. Those fill cells
# are removed and the cell is put at the start of the run. What is left of the
# run is filled again at the end.
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { continue }
  lassign [$inst getLocation] x y
  dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
}
foreach y [dict keys $fill_rows] {
  dict set fill_rows $y [lsort -integer -index 0 [dict get $fill_rows $y]]
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

proc take_room {inst target} {
  upvar #0 fill_rows fill_rows row_height row_height
  lassign $target tx ty
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost -1
  foreach y [dict keys $fill_rows] {
    set dy [expr {abs($y + $row_height / 2 - $ty)}]
    if {$best_cost >= 0 && $dy >= $best_cost} { continue }
    set cells [dict get $fill_rows $y]
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      set run_x [lindex [lindex $cells $first] 0]
      set run_end $run_x
      set last $first
      while {$last < $count} {
        lassign [lindex $cells $last] cx cw
        if {$cx != $run_end} { break }
        set run_end [expr {$cx + $cw}]
        if {$run_end - $run_x >= $width} { break }
        incr last
      }
      if {$run_end - $run_x < $width || $last >= $count} { continue }
      set cost [expr {$dy + abs($run_x + $width / 2 - $tx)}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best_cost $cost
        set best [list $y $first $last]
      }
    }
  }
  if {$best eq ""} { eco_fail "no room for [$inst getName]" }
  lassign $best y first last
  set cells [dict get $fill_rows $y]
  set orient [[lindex [lindex $cells $first] 2] getOrient]
  set x [lindex [lindex $cells $first] 0]
  set removed {}
  foreach cell [lrange $cells $first $last] {
    lappend removed [[lindex $cell 2] getName]
    odb::dbInst_destroy [lindex $cell 2]
  }
  dict set fill_rows $y [lreplace $cells $first $last]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  return $removed
}

# Start cells stay where they are
# Every placed start cell, fill included, is locked while the edit is routed,
# and gets its own status back afterwards.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked [$inst getName]
}
puts $report "start cells locked: [llength $locked]"

# Timing before the edit, through the head address flops
read_spef $::env(ECO_START_SPEF)
set head_pins {}
for {set port 0} {$port < 4} {incr port} {
  for {set bit 32} {$bit < 38} {incr bit} {
    lappend head_pins [get_pins "g_port\\\[$port\\\].u_port_in.u_request_queue.head_token\\\[$bit\\\]\\\$_DFF_P_/QN"]
  }
}
report_checks -through $head_pins -path_delay max -corner slow -fields {slew cap fanout} > $::env(ECO_TIMING)_before_SS.rpt
report_checks -through $head_pins -path_delay min -corner fast -fields {slew cap fanout} > $::env(ECO_TIMING)_before_FF.rpt

# and from the mode register's flops, whose QN the ECO's decode will load
set mode_pins {}
for {set bit 0} {$bit < 2} {incr bit} {
  lappend mode_pins [get_pins "u_config.mode\\\[$bit\\\]\\\$_DFFE_PP_/QN"]
}
report_checks -from $mode_pins -path_delay max -corner slow -fields {slew cap fanout} > $::env(ECO_TIMING)_before_mode_SS.rpt
report_checks -from $mode_pins -path_delay min -corner fast -fields {slew cap fanout} > $::env(ECO_TIMING)_before_mode_FF.rpt

# Open the incremental session before any edit
follow_edits

# Mode 3 decode
# The mode register's flops give the complement of the mode on QN, so mode 3
# is the NOR of the two outputs. QN is a weak output far from the ports, so
# each flop gets two strong buffers beside it, one for the west ports and one
# for the east ports. The ECO's cells are SLVT, since the mode's path to the
# port has little slack.
set select_master [find_master NOR2x2_ASAP7_75t_SL]
set select_n_master [find_master OR2x4_ASAP7_75t_SL]
set buffer_master [find_master BUFx12f_ASAP7_75t_SL]
set mux_master [find_master AO22x2_ASAP7_75t_SL]
set added {}
set removed_fill {}
foreach bit {0 1} {
  set flop [find_inst "u_config.mode\[$bit\]\$_DFFE_PP_"]
  foreach side {west east} {
    set name "eco_mode3_mode${bit}_$side"
    set net [odb::dbNet_create $block ${name}_y]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect [output_net $flop QN]
    [$buffer findITerm Y] connect $net
    lappend removed_fill {*}[take_room $buffer [inst_point $flop]]
    lappend added $buffer
    dict set mode_nets $side $bit $net
  }
}

# Head address bits of every port, with their cut points, all found before
# any edit. Each cut gets its own select beside its net's driver, whose
# rotated input is the net of the other bit's tree with the same polarity
# that passes nearest, leaving out delay cells.
set source {4 5 0 1 2 3}
set moved_loads 0
for {set port 0} {$port < 4} {incr port} {
  for {set bit 0} {$bit < 6} {incr bit} {
    set flop [find_inst "g_port\[$port\].u_port_in.u_request_queue.head_token\[[expr {32 + $bit}]\]\$_DFF_P_"]
    set found [bit_cuts [output_net $flop QN]]
    if {![llength [lindex $found 1]]} { eco_fail "port $port address bit $bit has no logic load" }
    dict set trees $port $bit $found
  }
}

for {set port 0} {$port < 4} {incr port} {

  # Cuts and their rotated inputs
  set groups {}
  for {set bit 0} {$bit < 6} {incr bit} {
    foreach cut [lindex [dict get $trees $port $bit] 1] {
      lassign $cut net polarity pins
      set points [list [driver_point $net]]
      foreach pin $pins { lappend points [inst_point [$pin getInst]] }
      set place [centre $points]
      set rotated ""
      set best -1
      foreach candidate [lindex [dict get $trees $port [lindex $source $bit]] 0] {
        lassign $candidate candidate_net candidate_polarity
        if {$candidate_polarity != $polarity} { continue }
        set driver ""
        foreach iterm [$candidate_net getITerms] {
          if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
        }
        if {[string match HB* $driver]} { continue }
        set cost [nearest_pin $candidate_net $place]
        if {$best < 0 || $cost < $best} {
          set best $cost
          set rotated $candidate_net
        }
      }
      if {$rotated eq ""} { eco_fail "port $port bit $bit: no net of polarity $polarity in the rotated bit's tree" }
      lappend groups [list $bit $net $polarity $rotated $place $pins]
    }
  }

  # Decode beside the selects
  set places {}
  foreach group $groups { lappend places [lindex $group 4] }
  set side [expr {$port < 2 ? "west" : "east"}]
  set select_net [odb::dbNet_create $block "eco_mode3_port${port}_select_y"]
  set select_n_net [odb::dbNet_create $block "eco_mode3_port${port}_select_n_y"]
  set select [odb::dbInst_create $block $select_master "eco_mode3_port${port}_select"]
  set select_n [odb::dbInst_create $block $select_n_master "eco_mode3_port${port}_select_n"]
  foreach inst [list $select $select_n] output [list $select_net $select_n_net] {
    [$inst findITerm A] connect [dict get $mode_nets $side 0]
    [$inst findITerm B] connect [dict get $mode_nets $side 1]
    [$inst findITerm Y] connect $output
    lappend removed_fill {*}[take_room $inst [centre $places]]
    lappend added $inst
  }

  # Selects
  set index 0
  foreach group $groups {
    lassign $group bit net polarity rotated place pins
    set name "eco_mode3_port${port}_addr${bit}_$index"
    incr index
    set out [odb::dbNet_create $block ${name}_y]
    set mux [odb::dbInst_create $block $mux_master $name]
    foreach pin $pins {
      $pin disconnect
      $pin connect $out
      incr moved_loads
    }
    [$mux findITerm A1] connect $select_net
    [$mux findITerm A2] connect $rotated
    [$mux findITerm B1] connect $select_n_net
    [$mux findITerm B2] connect $net
    [$mux findITerm Y] connect $out
    lappend removed_fill {*}[take_room $mux $place]
    lappend added $mux
    puts $report [format "port %d bit %d: %s, %d pins moved from %s (polarity %d), rotated input %s" \
      $port $bit $name [llength $pins] [$net getName] $polarity [$rotated getName]]
  }
}
global_connect
puts $report "cells added: [llength $added], loads moved: $moved_loads"
puts $report "fill and decap cells removed: [llength $removed_fill]"
foreach inst $added {
  puts $report [format "  %s %s at %s %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Place, route and extract the edit
set result [follow_edits -detailed]
puts $report "follow_edits: $result"
global_route -end_incremental

# Start cells back to their own status
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}

# Rest of the runs that gave way
filler_placement -prefix ECO1_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Wiring and timing after the edit
set faults [check_wiring]
puts $report "wiring faults: $faults"
if {$faults} { eco_fail "$faults wiring faults" }
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set through [get_pins eco_mode3_*/Y]
report_checks -through $through -path_delay max -corner slow -fields {slew cap fanout} > $::env(ECO_TIMING)_after_SS.rpt
report_checks -through $through -path_delay min -corner fast -fields {slew cap fanout} > $::env(ECO_TIMING)_after_FF.rpt
puts $report [format "worst setup at SS: %.1f ps" [worst_slack -max -corner slow]]
puts $report [format "worst hold at FF: %.1f ps" [worst_slack -min -corner fast]]
close $report

write_db $::env(ECO_OUT_DB)
