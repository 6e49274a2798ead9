# Scratchpad column top level: spine, crossbars, port queues and ring around four slices
include = ["signoff/spm_column.limits.toml", "signoff/spm_column.shared.toml"]
design = "designs/spm_column.json"
patience = 3

# Speed grade 800 MHz
[vars]
grade = "800"
build = "build"

[files]
synth = "build/column/results/asap7/spm_column/base/1_2_yosys.v"
def = "build/column/results/asap7/spm_column/base/6_final.def"
gds = "build/column/results/asap7/spm_column/base/6_final.gds"
