# Scratchpad column top level of release 2.1: the 900 MHz grade of release 2.0 laid out again
# with spare cells, around four slices of release 2.1. The function is release 1.1's (the RTL
# patched by ECO 1, make eco-tree).
include = ["signoff/spm_column_900.limits.toml", "signoff/spm_column.shared.toml", "signoff/spm_column.bumps.toml"]
design = "designs/spm_column_spares.json"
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
synth = "build/g900s/column/results/asap7/spm_column/base/1_2_yosys.v"
def = "build/g900s/column/results/asap7/spm_column/base/6_final.def"
gds = "build/g900s/column/results/asap7/spm_column/base/6_final.gds"

# Drop-in for release 2.0
# The chip's floorplan takes release 2.1 in place of release 2.0, whose outline,
# ports and pins are release 1.1's, so they stay as release 2.0's final layout
# has them, in their order.
[frozen]
start = "build/g900/column/results/asap7/spm_column/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 is placed, clocked and routed afresh with spare cells inside release 2.0's outline and pins, so cells, nets, wires, clock tree and layers all change"
