# Top-level power grid: rails, M7 straps, M8 and M9 mesh, slice connections

# North-edge rails (release 2.3)
# The north pins on M5 leave no room for a via stack onto the two rails at the
# north edge (VDD at y = 262.17 um, VSS at 262.44 um) between x = 5.2 and
# 152.8 um, so the M7 straps there stop one rail of their net short, and those
# rails were fed from their ends alone. Release 2.3 sources this script again
# after pdngen (POST_PDN_TCL), and each such strap then gets an M3 jumper from
# its last via stack up to the north rail, with a copy of the stack's V2 via
# there. The jumper covers the stack's widest M3 pad, since the M3 shapes must
# merge into rectangles. Fed from their ends alone, the rails dropped up to
# 19.5 mV under the clock root buffer on the top row.
if {[info exists ::env(SPM_LOW_POWER)] && $::env(SPM_LOW_POWER) == 1
    && [[ord::get_db_block] findNet VDD] ne "NULL"
    && [llength [[[ord::get_db_block] findNet VDD] getSWires]]} {
  set block [ord::get_db_block]
  set m3 [[ord::get_db_tech] findLayer M3]
  set m7 [[ord::get_db_tech] findLayer M7]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set die_top [[$block getDieArea] yMax]
  foreach net_name {VDD VSS} rail [list [expr {$die_top - $row_height}] $die_top] {
    set net [$block findNet $net_name]
    set below [expr {$rail - 2 * $row_height}]
    set straps {}
    set vias {}
    set pads {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL" || ([$box yMin] + [$box yMax]) / 2 != $below} {
            continue
          }
          if {[string match VIA23* [$via getName]]} {
            dict set vias $x $via
          }
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] eq $m3} {
              dict lappend pads $x [expr {([$via_box xMax] - [$via_box xMin]) / 2}] \
                [expr {([$via_box yMax] - [$via_box yMin]) / 2}]
            }
          }
        } elseif {[$box getTechLayer] eq $m7 && [$box yMax] < $rail && [$box yMax] > $below} {
          lappend straps $x
        }
      }
    }

    set jumpers [odb::dbSWire_create $net ROUTED]
    set count 0
    foreach x $straps {
      if {![dict exists $vias $x]} {
        continue
      }
      set half_width 0
      set half_height 0
      foreach {width height} [dict get $pads $x] {
        set half_width [expr {max($half_width, $width)}]
        set half_height [expr {max($half_height, $height)}]
      }
      odb::dbSBox_create $jumpers $m3 [expr {$x - $half_width}] [expr {$below - $half_height}] \
        [expr {$x + $half_width}] [expr {$rail + $half_height}] STRIPE
      odb::dbSBox_create $jumpers [dict get $vias $x] $x $rail STRIPE
      incr count
    }
    puts [format "pdn.tcl: %d M3 jumpers onto the %s rail at y = %.3f um" $count $net_name [ord::dbu_to_microns $rail]]
  }
  return
}

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and mesh
# The M9 straps are the top's supply pins; the bumps land on them.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
# M8 runs at half the M9 pitch. At 21.6 um a slice's current ran up to 10.8 um
# along the narrow M7 straps to reach an M8 strap of its rail.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M7 M8}

# Cut pitches
# pdngen packs V6 cuts 34 nm apart, and the deck wants 45, so every stack
# through V6 gets a 78 nm pitch. Default V8 arrays on 1.6 um straps fail the
# wire check, which a 114 nm pitch avoids.
# From release 2.3 the stacks from the rails to M7 are three cuts wide, not
# seven. The full-width pads on M3 and M5 left two vertical tracks a gcell
# under each strap, and the router ran out of them where the clock trunk
# crosses the spine's wires at x = 78.3 um.
if {[info exists ::env(SPM_LOW_POWER)] && $::env(SPM_LOW_POWER) == 1} {
  add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 3
} else {
  add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# Each slice brings its supply on M6 straps, and the top's M7 straps cross them.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells spm_slice \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
