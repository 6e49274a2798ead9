# Scratchpad column top level: spine, crossbars, port queues and ring around four slices
include = ["signoff/spm_column.limits.toml", "signoff/spm_column.shared.toml", "signoff/spm_column.bumps.toml"]
design = "designs/spm_column.json"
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
synth = "build/column/results/asap7/spm_column/base/1_2_yosys.v"
def = "build/column/results/asap7/spm_column/base/6_final.def"
gds = "build/column/results/asap7/spm_column/base/6_final.gds"
