# Scratchpad column top level, ECO 1 (release 1.1): interleave mode 3 as a functional ECO on the
# routed column of release 1.0. The RTL is the patched copy (make eco-tree); the layout is release
# 1.0's routed database with the ECO's cells added by flow/spm_column/eco.tcl.
include = ["signoff/spm_column.limits.toml", "signoff/spm_column.shared.toml"]
design = "designs/spm_column_eco.json"
patience = 3

[files]
synth = "build/synth/column_eco/spm_column.v"
def = "build/column_eco/results/asap7/spm_column/base/6_final.def"
gds = "build/column_eco/results/asap7/spm_column/base/6_final.gds"

# What the ECO keeps of release 1.0's routed column
# The outline, pins, ports and clock tree are kept whole, and no start cell is
# moved. The ECO's cells take the place of fill and decap cells, which are
# removed and, where a run was wider than the new cell, filled again.
[frozen]
start = "build/column/results/asap7/spm_column/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["FILLER_*", "ECO1_FILL_*"]
reason = "fill and decap cells carry no logic; the ECO's cells replace some of them"
