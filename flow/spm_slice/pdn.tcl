# Slice power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins

# M5 straps cross every macro at least once a pair, since the macros' own
# supply pins run east to west on M4 and are reached only from above.
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.096 -pitch 4.32 -offset 0.72
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.54
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# SRAM supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeregfile_128x64} \
  -orient {R0} -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid sram -layers {M4 M5}
