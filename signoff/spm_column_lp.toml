# Scratchpad column top level of release 2.3: release 2.2's function (ECO 1 and ECO 2 in the
# RTL, make change-tree) laid out afresh around four slices of release 2.3, whose SRAM clocks
# are gated.
include = ["signoff/spm_column_900.limits.toml", "signoff/spm_column.shared.toml", "signoff/spm_column.bumps.toml"]
design = "designs/spm_column_lp.json"
patience = 3

# Speed grade 900 MHz, release 2.3's build folder
[vars]
grade = "900"
build = "build/g900lp"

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
synth = "build/g900lp/column/results/asap7/spm_column/base/1_2_yosys.v"
def = "build/g900lp/column/results/asap7/spm_column/base/6_final.def"
gds = "build/g900lp/column/results/asap7/spm_column/base/6_final.gds"

# Drop-in for release 2.2
# The chip's floorplan takes release 2.3 in place of release 2.2, so the outline,
# ports and pins stay as release 2.2's final column has them, in their order.
[frozen]
start = "build/g900s/column_eco2/results/asap7/spm_column/eco2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.3 is placed, clocked and routed afresh on new base layers around four new slices, with a repaired north-edge rail, so cells, nets, wires, clock tree and layers all change"

# Power with the slices' SRAM clocks gated, under sign-off's own workload at
# 1.111 ns: at most 80% of release 2.2's 127.31 mW (run eco-2)
[[goal]]
figure = "power_mw"
max = 101.8

# The mode's one-hot copy crosses into the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_config.mode_hot_n*"]
reason = "the core's one-hot copy of its applied mode, each bit through a two-flop synchronizer into the ring node, which takes a sample only when exactly one bit is set"

# The bench's coherence assertion, seen to fail on a crossing of the mode as a
# plain two-bit code with no filter, whose high bit arrives a clk cycle late.
[[fault]]
name = "unfiltered_mode_sync"
build = "sh -c 'patch -p1 -d build/g900lp/change/tree < eco/faults/unfiltered_mode_sync.patch'"
fails = "bench"
