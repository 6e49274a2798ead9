# Placed layout as DEF and netlist, for the floorplan and scan checks and the
# early sign-off run
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v
