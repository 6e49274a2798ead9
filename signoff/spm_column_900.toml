# Scratchpad column top level of the 900 MHz grade (release 2.0): release 1.1's function, from
# the RTL patched by ECO 1 (make eco-tree), synthesized, placed, clocked and routed afresh at
# 1.111 ns around four slices of the same grade.
include = ["signoff/spm_column_900.limits.toml", "signoff/spm_column.shared.toml", "signoff/spm_column.bumps.toml"]
design = "designs/spm_column_900.json"
patience = 3

# Speed grade 900 MHz
[vars]
grade = "900"
build = "build/g900"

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
synth = "build/g900/column/results/asap7/spm_column/base/1_2_yosys.v"
def = "build/g900/column/results/asap7/spm_column/base/6_final.def"
gds = "build/g900/column/results/asap7/spm_column/base/6_final.gds"

# Drop-in for release 1.1
# The chip's floorplan takes the grade in place of release 1.1, so the outline,
# ports and pins stay as release 1.1's final layout has them, in their order.
[frozen]
start = "build/column_eco/results/asap7/spm_column/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is placed, clocked and routed afresh inside release 1.1's outline and pins, so cells, nets, wires, clock tree and layers all change"
