# Top-level power grid: rails, M7 straps, M8 and M9 mesh, slice connections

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
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# Each slice brings its supply on M6 straps, and the top's M7 straps cross them.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells spm_slice \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
