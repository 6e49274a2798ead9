# Scratchpad column top level, ECO 1 (release 1.1): interleave mode 3 as a functional ECO on the
# routed column of release 1.0. The RTL is the patched copy (make eco-tree); the layout is release
# 1.0's routed database with the ECO's cells added by flow/spm_column/eco.tcl.
include = ["signoff/spm_column.limits.toml", "signoff/spm_column.shared.toml", "signoff/spm_column.bumps.toml"]
design = "designs/spm_column_eco.json"
patience = 3

# Speed grade 800 MHz
[vars]
grade = "800"
build = "build"

# Scan ports in func mode: 40% of the core period on each side
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
modes = ["func"]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
modes = ["func"]

[files]
synth = "build/synth/column_eco/spm_column.v"
def = "build/column_eco/results/asap7/spm_column/base/6_final.def"
gds = "build/column_eco/results/asap7/spm_column/base/6_final.gds"

# What the ECO keeps of release 1.0's routed column
# The outline, pins, ports and clock tree are kept whole, and no start cell is
# moved or removed. Logic and netlist change by the ECO's nature. The base
# layers and the wires of each layer change where the new cells take fill
# sites and where the edited nets are routed again.
[frozen]
start = "build/column/results/asap7/spm_column/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "logic, netlist, base layers and wires change with the new cells; the design plan (ECO 1) gives each"

# ECO 1's plan: 4 mode buffers, 4 decodes of two gates and at most 28 selects;
# new nets, nets that lose or gain a pin and the two mode nets
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 90

# Sustained spread workload in mode 3
[[goal]]
figure = "bench_mode3_mem_tokens_per_cycle"
min = 4.0

[[goal]]
figure = "bench_mode3_operand_tokens_per_cycle"
min = 4.0
