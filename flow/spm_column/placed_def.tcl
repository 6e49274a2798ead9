# Placed layout as DEF, for the floorplan check and the early sign-off run
write_def $::env(RESULTS_DIR)/3_place.def
