# ECO 2: the applied interleave mode at STATUS [7:6], from release 2.1's spare cells
#
# The core keeps a one-hot copy of its mode (mode_hot_n), each bit crosses down
# the spine through its own two-flop synchronizer, and the ring node takes a
# sample only when exactly one bit is set. Every gate and flop is a spare of
# release 2.1, so no cell is added, moved or removed, and only the nets whose
# pins change are routed again, on M2 to M4.

# Functions
# One line a function: name, spare, and the pins it uses with their nets.
# Nets named eco2_* are new, the others are release 2.1's. Pins left out stay
# on the group's tie net (the flops' SE and SI, SV's B1 and B2).
set eco2_functions {
  TAP1  spare_g32_buf_0   {A _01750_ Y eco2_qn1}
  TAP0  spare_g44_buf_0   {A _01749_ Y eco2_qn0}
  INV1  spare_g32_inv_0   {A eco2_qn1 Y eco2_m1}
  INV0  spare_g44_inv_0   {A eco2_qn0 Y eco2_m0}
  N0    spare_g44_nand2_0 {A eco2_qn1 B eco2_qn0 Y eco2_hn0}
  N1    spare_g41_nand2_0 {A eco2_qn1 B eco2_m0 Y eco2_hn1}
  N2    spare_g33_nand2_0 {A eco2_m1 B eco2_qn0 Y eco2_hn2}
  N3    spare_g32_nand2_0 {A eco2_m1 B eco2_m0 Y eco2_hn3}
  H0    spare_g44_dff_0   {CLK clknet_leaf_43_clk D eco2_hn0 QN eco2_h0}
  H1    spare_g41_dff_0   {CLK clknet_leaf_44_clk D eco2_hn1 QN eco2_h1}
  H2    spare_g33_dff_0   {CLK clknet_leaf_86_clk D eco2_hn2 QN eco2_h2}
  H3    spare_g32_dff_0   {CLK clknet_leaf_86_clk D eco2_hn3 QN eco2_h3}
  RP0A  spare_g12_buf_0   {A eco2_h0 Y eco2_h0_a}
  RP0B  spare_g07_buf_0   {A eco2_h0_a Y eco2_h0_b}
  RP1A  spare_g11_buf_0   {A eco2_h1 Y eco2_h1_a}
  RP1B  spare_g06_buf_0   {A eco2_h1_a Y eco2_h1_b}
  RP2A  spare_g24_buf_0   {A eco2_h2 Y eco2_h2_a}
  RP2B  spare_g19_buf_0   {A eco2_h2_a Y eco2_h2_b}
  RP3A  spare_g25_buf_0   {A eco2_h3 Y eco2_h3_a}
  RP3B  spare_g20_buf_0   {A eco2_h3_a Y eco2_h3_b}
  S1_0  spare_g04_dff_0   {CLK clknet_leaf_6_ring_clk D eco2_h0_b QN eco2_s1n0}
  SI_0  spare_g04_inv_0   {A eco2_s1n0 Y eco2_s1_0}
  S2_0  spare_g03_dff_0   {CLK clknet_leaf_6_ring_clk D eco2_s1_0 QN eco2_n0}
  S1_1  spare_g02_dff_0   {CLK clknet_leaf_2_ring_clk D eco2_h1_b QN eco2_s1n1}
  SI_1  spare_g02_inv_0   {A eco2_s1n1 Y eco2_s1_1}
  S2_1  spare_g01_dff_0   {CLK clknet_leaf_2_ring_clk D eco2_s1_1 QN eco2_n1}
  S1_2  spare_g15_dff_0   {CLK clknet_leaf_2_ring_clk D eco2_h2_b QN eco2_s1n2}
  SI_2  spare_g15_inv_0   {A eco2_s1n2 Y eco2_s1_2}
  S2_2  spare_g14_dff_0   {CLK clknet_leaf_2_ring_clk D eco2_s1_2 QN eco2_n2}
  S1_3  spare_g17_dff_0   {CLK clknet_leaf_6_ring_clk D eco2_h3_b QN eco2_s1n3}
  SI_3  spare_g17_inv_0   {A eco2_s1n3 Y eco2_s1_3}
  S2_3  spare_g16_dff_0   {CLK clknet_leaf_6_ring_clk D eco2_s1_3 QN eco2_n3}
  X01   spare_g02_xor2_0  {A eco2_n0 B eco2_n1 Y eco2_p1}
  X23   spare_g15_xor2_0  {A eco2_n2 B eco2_n3 Y eco2_p2}
  XP    spare_g14_xor2_0  {A eco2_p1 B eco2_p2 Y eco2_x}
  B     spare_g14_ao22_0  {A1 eco2_x A2 eco2_n2 B1 eco2_x B2 eco2_n3 Y eco2_b}
  NV    spare_g01_oai21_0 {A1 eco2_n0 A2 eco2_n1 B eco2_b Y eco2_nvalid}
  V     spare_g01_inv_0   {A eco2_nvalid Y eco2_valid}
  D1    spare_g01_nand2_0 {A eco2_n2 B eco2_n3 Y eco2_d1}
  D0    spare_g14_nand2_0 {A eco2_n1 B eco2_n3 Y eco2_d0}
  M1    spare_g00_ao22_0  {A1 eco2_valid A2 eco2_d1 B1 eco2_nvalid B2 eco2_o1 Y eco2_o1_next}
  M0    spare_g14_ao22_1  {A1 eco2_valid A2 eco2_d0 B1 eco2_nvalid B2 eco2_o0 Y eco2_o0_next}
  O1    spare_g00_dff_0   {CLK clknet_leaf_1_ring_clk D eco2_o1_next QN eco2_o1n}
  O0    spare_g13_dff_0   {CLK clknet_leaf_0_ring_clk D eco2_o0_next QN eco2_o0n}
  OI1   spare_g00_inv_0   {A eco2_o1n Y eco2_o1}
  OI0   spare_g13_inv_0   {A eco2_o0n Y eco2_o0}
  SV    spare_g00_ao22_1  {A1 _07642_ A2 net461 Y eco2_sv}
  R7    spare_g13_ao22_0  {A1 eco2_sv A2 eco2_o1 B1 _07677_ B2 _07677_ Y eco2_r7}
  R6    spare_g13_ao22_1  {A1 eco2_sv A2 eco2_o0 B1 _07672_ B2 _07672_ Y eco2_r6}
}

# The two STATUS read bits take their D pins from the new selects.
set eco2_moves {
  {u_ring_node.out_data[7]$_SDFF_PP0_} D _07677_ eco2_r7
  {u_ring_node.out_data[6]$_SDFF_PP0_} D _07672_ eco2_r6
}

# Release 2.1's nets that the table names: driver and number of loads
set eco2_existing {
  _01750_                {u_config.mode[1]$_DFFE_PP_} QN 3
  _01749_                {u_config.mode[0]$_DFFE_PP_} QN 3
  _07642_                _17405_ Y 2
  net461                 input461 Y 15
  _07677_                _17440_ Y 1
  _07672_                _17435_ Y 1
  clknet_leaf_43_clk     clkbuf_leaf_43_clk Y 10
  clknet_leaf_44_clk     clkbuf_leaf_44_clk Y 7
  clknet_leaf_86_clk     clkbuf_leaf_86_clk Y 8
  clknet_leaf_0_ring_clk clkbuf_leaf_0_ring_clk Y 9
  clknet_leaf_1_ring_clk clkbuf_leaf_1_ring_clk Y 11
  clknet_leaf_2_ring_clk clkbuf_leaf_2_ring_clk Y 10
  clknet_leaf_6_ring_clk clkbuf_leaf_6_ring_clk Y 4
}

# Crossing
# The first stages take the crossing's bound from clk, as in
# constraints/spm_column.sdc. They are named here for the stage's own timing.
set eco2_first_stages {S1_0 S1_1 S1_2 S1_3}

proc eco2_spare {function} {
  global eco2_functions
  foreach {name spare pins} $eco2_functions {
    if {$name eq $function} { return $spare }
  }
  eco2_fail "no function $function"
}

proc eco2_fail {message} {
  utl::error FLW 970 "ECO 2: $message"
}

proc eco2_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { eco2_fail "no instance $name" }
  return $inst
}

proc eco2_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc eco2_signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lappend iterms $iterm
  }
  return $iterms
}

# Checks before any edit
# Each spare must still be one: every input on its group's tie net and its
# output open. Each existing net must have release 2.1's driver and number of
# loads, and each clock leaf must reach its port through buffers alone.
proc eco2_check {} {
  global eco2_functions eco2_moves eco2_existing
  set block [ord::get_db_block]

  set seen {}
  foreach {function spare pins} $eco2_functions {
    if {[dict exists $seen $spare]} { eco2_fail "$spare is taken by [dict get $seen $spare] and $function" }
    dict set seen $spare $function
    if {![regexp {^(spare_g\d\d)_} $spare -> group]} { eco2_fail "$function: $spare is no spare name" }
    set tie [$block findNet ${group}_lo]
    if {$tie eq "NULL"} { eco2_fail "$function: no tie net ${group}_lo" }
    set inst [eco2_inst $spare]
    foreach iterm [eco2_signal_iterms $inst] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} { eco2_fail "$function: $spare/$pin is on [$net getName], so the spare is used" }
      } elseif {$net eq "NULL" || [$net getName] ne "${group}_lo"} {
        eco2_fail "$function: $spare/$pin is not on ${group}_lo, so the spare is used"
      }
    }
    dict for {pin net_name} $pins {
      if {[$inst findITerm $pin] eq "NULL"} { eco2_fail "$function: $spare has no pin $pin" }
      if {![string match eco2_* $net_name] && [$block findNet $net_name] eq "NULL"} {
        eco2_fail "$function: no net $net_name"
      }
      if {[string match eco2_* $net_name] && [$block findNet $net_name] ne "NULL"} {
        eco2_fail "$function: net $net_name is there before the edit"
      }
    }
  }

  foreach {net_name driver_name driver_pin loads} $eco2_existing {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { eco2_fail "no net $net_name" }
    set drivers {}
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      } else {
        incr count
      }
    }
    set expected "[[eco2_inst $driver_name] getName]/$driver_pin"
    if {$drivers ne [list $expected]} { eco2_fail "$net_name is driven by [join $drivers], not by $expected" }
    if {$count != $loads} { eco2_fail "$net_name has $count loads, not $loads" }
  }

  foreach {flop pin old new} $eco2_moves {
    set iterm [[eco2_inst $flop] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old} {
      eco2_fail "$flop/$pin is not on $old"
    }
  }

  foreach {function spare pins} $eco2_functions {
    if {![dict exists $pins CLK]} continue
    eco2_check_leaf [$block findNet [dict get $pins CLK]]
  }
}

# A clock gate or any other logic above the leaf fails it.
proc eco2_check_leaf {net} {
  set name [$net getName]
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { eco2_fail "clock leaf $name: [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|CLKBUF)} $master]} {
      eco2_fail "clock leaf $name is behind [$inst getName] ($master), which is no buffer"
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { eco2_fail "clock leaf $name: [$inst getName]/A is open" }
  }
}

# Edits
# Returns the nets whose pins change: release 2.1's nets, the tie nets that
# lose pins, and the new nets. The spares' gates and tie nets are dont_touch
# from the spare step, so the used gates and their tie nets are freed for the
# edit, and the tie nets are held again afterwards.
proc eco2_edit {} {
  global eco2_functions eco2_moves
  set block [ord::get_db_block]
  set touched {}
  set ties {}
  set ::eco2_ties_removed 0
  foreach {function spare pins} $eco2_functions {
    regexp {^(spare_g\d\d)_} $spare -> group
    set tie [$block findNet ${group}_lo]
    $tie setDoNotTouch 0
    dict set ties [$tie getName] $tie
    set inst [eco2_inst $spare]
    $inst setDoNotTouch 0
    dict for {pin net_name} $pins {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
        incr ::eco2_ties_removed
        dict set touched [$tie getName] $tie
      }
      $iterm connect $net
      dict set touched $net_name $net
    }
  }
  foreach {flop pin old new} $eco2_moves {
    set iterm [[eco2_inst $flop] findITerm $pin]
    $iterm disconnect
    $iterm connect [$block findNet $new]
    dict set touched $old [$block findNet $old]
  }
  dict for {name tie} $ties {
    $tie setDoNotTouch 1
  }

  # Every new net has one driver and a load
  dict for {name net} $touched {
    if {![string match eco2_* $name]} continue
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || $loads < 1} { eco2_fail "new net $name has $drivers drivers and $loads loads" }
  }
  return [dict values $touched]
}

# Pins of the first stages' D, for the crossing's bound
proc eco2_first_stage_pins {} {
  global eco2_functions eco2_first_stages
  set pins {}
  foreach {function spare connections} $eco2_functions {
    if {$function in $eco2_first_stages} { lappend pins [get_pins $spare/D] }
  }
  return $pins
}

# Mapping with places and distances, for the reports
proc eco2_table {out} {
  global eco2_functions
  set anchors [list core [eco2_point [eco2_inst {u_config.mode[1]$_DFFE_PP_}]] \
    ring [eco2_point [eco2_inst {u_ring_node.out_data[7]$_SDFF_PP0_}]]]
  foreach {function spare pins} $eco2_functions {
    set inst [eco2_inst $spare]
    lassign [eco2_point $inst] x y
    set side [expr {$y > 200 ? "core" : "ring"}]
    lassign [dict get $anchors $side] ax ay
    puts $out [format "%-5s %-18s %-20s (%6.2f, %6.2f) %6.1f um from %s  %s" $function $spare \
      [[$inst getMaster] getName] $x $y [expr {abs($x - $ax) + abs($y - $ay)}] \
      [expr {$side eq "core" ? "mode register" : "out_data"}] $pins]
  }
}

if {[info exists ::eco2_procedures_only]} {
  return
}

# ECO stage
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(COLUMN_FLOW)/supply_rc.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
eco2_check
eco2_table $report

# Places of release 2.1's cells
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Timing before the edit
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set mode_pins [get_pins {u_config.mode[*]$_DFFE_PP_/QN}]
report_checks -through $mode_pins -path_delay max -corner slow -fields {slew cap fanout} > $::env(ECO_TIMING)_before_mode_SS.rpt
puts $report [format "before: worst setup at SS %.1f ps, hold at FF %.1f ps" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Edit and route
# Every cell stays where it is, fill included. The nets whose pins change
# lose their wires and are routed again on M2 to M4. Those layers are given to
# these nets alone, by the router's per-net setting (ECO2_NET_LAYERS_TCL): a
# top layer for the design, in set_routing_layers or the detailed router, has
# every net with wire above it routed anew. On M5 the
# crossing's wires pushed neighbours' jogs up to M6 and M7, which the ECO
# leaves as release 2.1 has them.
global_route -start_incremental
set touched [eco2_edit]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set eco2_touched $touched
set eco2_layers M2-M4
source $::env(ECO2_NET_LAYERS_TCL)
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -verbose 1 -output_drc $::env(ECO_REPORT)_drc.rpt
global_connect
set violations [detailed_route_num_drvs]
puts $report "nets routed again: [llength $touched], router violations left: $violations"

# Cells as release 2.1 placed them
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    lappend changed "$name added"
  } elseif {[dict get $places $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    lappend changed "$name moved or resized"
  }
  dict unset places $name
}
foreach name [dict keys $places] {
  lappend changed "$name removed"
}
if {[llength $changed]} { eco2_fail "[llength $changed] cells changed, such as [lindex $changed 0]" }

# Layers of the nets routed again
set above {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $touched] {
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      catch { dict incr layers [[$decoder getLayer] getName] }
    }
  }
  puts $report "  [$net getName]: [lsort [dict keys $layers]]"
  foreach layer {M5 M6 M7 M8 M9} {
    if {[dict exists $layers $layer]} { lappend above "[$net getName] on $layer" }
  }
}
if {[llength $above]} { utl::warn FLW 971 "ECO 2: routed above M4: [join $above {, }]" }
if {$violations} { eco2_fail "$violations router violations left" }

# Crossing bound of the new first stages
set first_stages [eco2_first_stage_pins]
set_max_delay $::env(SPM_CLK_PERIOD) -ignore_clock_latency -from [get_clocks clk] -to $first_stages
set_false_path -hold -from [get_clocks clk] -to $first_stages

# Wiring and timing after the edit
set faults [check_wiring]
puts $report "wiring faults: $faults"
if {$faults} { eco2_fail "$faults wiring faults" }
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_checks -through $mode_pins -path_delay max -corner slow -fields {slew cap fanout} > $::env(ECO_TIMING)_after_mode_SS.rpt
report_checks -to $first_stages -path_delay max -corner slow -fields {slew cap fanout} -group_path_count 4 \
  > $::env(ECO_TIMING)_after_crossing_SS.rpt
report_checks -through [get_pins spare_g*/*] -path_delay min -corner fast -fields {slew cap fanout} -group_path_count 20 \
  > $::env(ECO_TIMING)_after_FF.rpt
puts $report [format "after: worst setup at SS %.1f ps, hold at FF %.1f ps" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
close $report

write_sdc $::env(ECO_OUT_SDC)
write_db $::env(ECO_OUT_DB)
