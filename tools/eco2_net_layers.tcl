# ECO 2: layer range of the nets that the ECO routes again, by the router's
# own per-net setting. flow/spm_column/eco2.tcl and eco2_whatif.tcl source
# this file with the list of touched nets in eco2_touched and the layers in
# eco2_layers. A top layer for the whole design would have the detailed router
# route anew every net with wire above it.
set_net_routing -layers $eco2_layers [get_nets [lmap net $eco2_touched { $net getName }]]
