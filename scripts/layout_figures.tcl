# Cell mix, utilization, signal layers and partition outlines of one DEF

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell mix
# Standard cells are the CORE class, so fill, decap, taps and end caps are
# left out. The hold repair names every buffer it adds hold followed by a
# number, and that name is kept at every later stage. Spare cells (spare_g*)
# serve no function yet, so the hold and SLVT shares leave them out, while
# utilization counts them.
set cells 0
set cell_area 0.0
set spares 0
set spare_area 0.0
set slvt 0
set hold_cells 0
set hold_area 0.0
set macro_area 0.0
set tap_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set tap_area [expr {$tap_area + $area}]
  }
  if {$type eq "BLOCK" && [$master getName] in $::env(CHECK_PARTITIONS)} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  if {$type ne "CORE"} continue
  if {[string match spare_g* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
if {!$cells} {
  error "no standard cells in $::env(CHECK_DEF)"
}
puts [format "standard cells %d, %.1f um2, hold buffers %d, %.1f um2, SLVT cells %d, spare cells %d, %.1f um2" \
  $cells $cell_area $hold_cells $hold_area $slvt $spares $spare_area]
puts [format "figure hold_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
puts [format "figure slvt_cells_pct %.2f" [expr {100.0 * $slvt / $cells}]]

# Utilization
# Standard cells and macros over the core area, as the outline is sized. Taps
# and end caps come after that and are reported apart.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "core %.2f x %.2f um, macros %.1f um2, taps and end caps %.1f um2 (%.2f%% of the core)" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $macro_area $tap_area [expr {100.0 * $tap_area / $core_area}]]
puts [format "figure utilization_pct %.2f" [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]]

# Signal layers
# Wires, vias and block pins of every net that is not a supply.
set layers {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step == $odb::dbWireDecoder_TECH_VIA} {
      dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
    } elseif {$step == $odb::dbWireDecoder_VIA} {
      dict set layers [[[$decoder getVia] getTopLayer] getName] 1
    } elseif {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
}
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [dict exists $layers [$layer getName]]} {
    lappend routing_layers [$layer getRoutingLevel]
  }
}
puts "routed signal nets $routed, layers [lsort [dict keys $layers]]"
puts "figure routed_nets $routed"
if {[llength $routing_layers]} {
  puts "figure top_signal_layer [tcl::mathfunc::max {*}$routing_layers]"
}

# Partition outlines
foreach partition $partitions {
  puts "figure partition [join $partition { }]"
}
puts "figure complete 1"
