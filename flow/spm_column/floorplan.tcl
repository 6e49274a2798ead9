# Placement regions: spine registers beside the slices, port logic under its pins

set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set depth [ord::microns_to_dbu 4.32]
set margin [ord::microns_to_dbu 2.16]

# The cell that drives a slice input, and any inverters or buffers between it
# and the register behind them. Synthesis keeps flops with an inverted output,
# so most slice inputs hang on an inverter.
proc driver_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    lappend chain $inst
    if {[$master isSequential] || [$master isBlock] || [llength $chain] > 3} {
      break
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input getSigType] eq "SIGNAL" && [$input getIoType] eq "INPUT"} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $chain
}

# Spine
# Each slice's input pins are driven by spine registers (crossbar outputs,
# credit returns, reset and clear), which stand in a strip along the slice.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "spm_slice"} {
    lappend slices $inst
  }
}

foreach inst $slices {
  set slice [$inst getName]
  set box [$inst getBBox]

  # Registers found from the slice's own input pins
  set members {}
  set low [$box yMax]
  set high [$box yMin]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {$name eq "clk" || [string match scan_* $name]} {
      continue
    }
    set chain [driver_chain $iterm]
    if {![llength $chain] || ![[[lindex $chain end] getMaster] isSequential]} {
      continue
    }
    lappend members {*}$chain
    set pin_box [$iterm getBBox]
    set low [expr {min($low, [$pin_box yMin])}]
    set high [expr {max($high, [$pin_box yMax])}]
  }
  set members [lsort -unique $members]
  if {![llength $members]} {
    error "floorplan.tcl: no spine register drives $slice"
  }

  # Region on the spine side of the slice, over its input pins
  if {[$inst getOrient] eq "MY"} {
    set x_low [expr {[$box xMax] + $halo}]
    set x_high [expr {$x_low + $depth}]
  } else {
    set x_high [expr {[$box xMin] - $halo}]
    set x_low [expr {$x_high - $depth}]
  }
  set y_low [expr {max([$box yMin], $low - $margin)}]
  set y_high [expr {min([$box yMax], $high + $margin)}]
  set region [odb::dbRegion_create $block ${slice}_spine]
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region ${slice}_spine]
  foreach member $members {
    $group addInst $member
  }
  puts [format "floorplan.tcl: %d cells beside %s in (%.2f %.2f) (%.2f %.2f)" [llength $members] $slice \
    [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $y_low] \
    [ord::dbu_to_microns $x_high] [ord::dbu_to_microns $y_high]]
}

# North strip
# Each port's queues, its output register and the pair crossbar register that
# feeds it stand under the port's pins. A cell joins the port when all of its
# inputs come from the port's own cells or pins, or from a wide control net
# (clock, reset, mode). Cells outside every region may not enter one, so two
# bands stay free: one along the north edge for the port buffers, which are
# added later, and one above the slices for the crossbar arbiters and the
# queue pop logic that they drive.
set die [$block getDieArea]
set edge_band [ord::microns_to_dbu 3.24]
set arbiter_band [ord::microns_to_dbu 6.48]
set wide_net 32
set strip_low 0
foreach inst $slices {
  set strip_low [expr {max($strip_low, [[$inst getBBox] yMax] + $halo + $arbiter_band)}]
}
set strip_high [expr {[$die yMax] - $edge_band}]

set span {}
foreach bterm [$block getBTerms] {
  if {[regexp {^p(\d)_} [$bterm getName] -> port]} {
    set box [$bterm getBBox]
    if {![dict exists $span $port]} {
      dict set span $port [list [$box xMin] [$box xMax]]
    }
    lassign [dict get $span $port] low high
    dict set span $port [list [expr {min($low, [$box xMin])}] [expr {max($high, [$box xMax])}]]
  }
}
set ports [lsort -integer [dict keys $span]]

proc port_seed {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp {^g_port\[(\d)\]\.u_port_(in|out)\.} $plain -> port]} {
    return $port
  }
  if {[regexp {^u_pair_xbar\.g_output\[(\d)\]\.} $plain -> port]} {
    return $port
  }
  return ""
}

proc input_owner {iterm owner wide_net} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] > $wide_net} {
    return any
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^p(\d)_} [$bterm getName] -> port]} {
      return $port
    }
    return any
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return any
  }
  set inst [$driver getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    return any
  }
  if {[dict exists $owner [$inst getName]]} {
    return [dict get $owner [$inst getName]]
  }
  return none
}

set owner {}
set work {}
foreach inst [$block getInsts] {
  set port [port_seed [$inst getName]]
  if {$port ne "" && [[$inst getMaster] isSequential]} {
    dict set owner [$inst getName] $port
    lappend work $inst
  }
}
while {[llength $work]} {
  set inst [lindex $work end]
  set work [lrange $work 0 end-1]
  set port [dict get $owner [$inst getName]]
  foreach output [$inst getITerms] {
    if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$output getNet] getITerms]] > $wide_net} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set candidate [$load getInst]
      set master [$candidate getMaster]
      if {[dict exists $owner [$candidate getName]] || [$master isSequential] || [$master isBlock]} {
        continue
      }
      set joins 1
      foreach input [$candidate getITerms] {
        if {[$input getSigType] ne "SIGNAL" || [$input getIoType] ne "INPUT"} {
          continue
        }
        if {[input_owner $input $owner $wide_net] ni [list any $port]} {
          set joins 0
          break
        }
      }
      if {$joins} {
        dict set owner [$candidate getName] $port
        lappend work $candidate
      }
    }
  }
}

set edges [list [$die xMin]]
foreach port [lrange $ports 1 end] {
  set left [lindex [dict get $span [expr {$port - 1}]] 1]
  set right [lindex [dict get $span $port] 0]
  lappend edges [expr {($left + $right) / 2}]
}
lappend edges [$die xMax]

foreach port $ports {
  set x_low [lindex $edges $port]
  set x_high [lindex $edges [expr {$port + 1}]]
  set region [odb::dbRegion_create $block port${port}_strip]
  odb::dbBox_create $region $x_low $strip_low $x_high $strip_high
  set group [odb::dbGroup_create $region port${port}_strip]
  set count 0
  dict for {name member} $owner {
    if {$member == $port} {
      $group addInst [$block findInst $name]
      incr count
    }
  }
  puts [format "floorplan.tcl: %d cells of port %d in (%.2f %.2f) (%.2f %.2f)" $count $port \
    [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $strip_low] \
    [ord::dbu_to_microns $x_high] [ord::dbu_to_microns $strip_high]]
}
