# Scratchpad column top level, ECO 2 (release 2.2): the interleave mode that the core applies,
# readable at STATUS [7:6], as a metal-only ECO on the routed column of release 2.1. The RTL is
# ECO 2's patched copy (make eco-tree ECO_LEVEL=2); the layout is release 2.1's routed database
# with its spare cells wired up by flow/spm_column/eco2.tcl.
include = ["signoff/spm_column_900.limits.toml", "signoff/spm_column.shared.toml", "signoff/spm_column.bumps.toml"]
design = "designs/spm_column_eco2.json"
patience = 3

# Speed grade 900 MHz, release 2.1's build folder
[vars]
grade = "900"
build = "build/g900s"

# Scan ports in func mode: 40% of the core period on each side
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.4444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
modes = ["func"]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.4444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
modes = ["func"]

[files]
synth = "build/g900s/synth/column_eco2/spm_column.v"
def = "build/g900s/column_eco2/results/asap7/spm_column/eco2/6_final.def"
gds = "build/g900s/column_eco2/results/asap7/spm_column/eco2/6_final.gds"

# What the ECO keeps of release 2.1's routed column
# Every cell, fill included, stays as release 2.1 placed it, and so do the
# outline, ports, pins and their order. The nets that the ECO touches lose
# their wires and are routed again on M2 to M4, and none of them had wire or
# via on M6 or above, so those masks are held. Logic, netlist and clock tree
# change by the ECO's nature, and M1 to M5 with their vias where nets are
# routed again.
[frozen]
start = "build/g900s/column/results/asap7/spm_column/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "a metal-only ECO from release 2.1's spare cells, routed on M2 to M4: the spares' pins move off their tie nets onto 49 new nets and 13 existing ones, which are routed again with the 22 tie nets that lose pins"

# ECO 2's plan: no cell added, removed, moved or resized; 84 nets routed
# again (49 new, 13 that gain or lose pins, 22 tie nets), and 10 more for
# neighbours that the router moves aside.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 94

# The mode's one-hot copy is built from spare flops, whose names the RTL's
# u_config.mode_hot_n does not have in the layout.
[[crossing]]
scheme = "synchroniser"
from = ["spare_g44_dff_0", "spare_g41_dff_0", "spare_g33_dff_0", "spare_g32_dff_0"]
reason = "the core's one-hot copy of its applied mode (u_config.mode_hot_n[0..3] in the RTL), each bit through a two-flop synchronizer of spare flops into the ring node, which takes a sample only when exactly one bit is set"

# The bench's coherence assertion, seen to fail on a crossing of the mode as a
# plain two-bit code with no filter, whose high bit arrives a clk cycle late
# (the skew that the crossing's bound of one core period allows).
[[fault]]
name = "unfiltered_mode_sync"
build = "sh -c 'patch -p1 -d build/g900s/eco2/tree < eco/faults/unfiltered_mode_sync.patch'"
fails = "bench"
