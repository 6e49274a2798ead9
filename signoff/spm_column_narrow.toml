# Scratchpad column top level of release 3.0, the narrow column: release 2.3's design (ECO 1,
# ECO 2 and the SRAM clock gates, make change-tree) laid out afresh at most 126.5 um wide around
# four slices of the same release.
include = ["signoff/spm_column_narrow.limits.toml", "signoff/spm_column.shared.toml", "signoff/spm_column_narrow.bumps.toml"]
design = "designs/spm_column_narrow.json"
patience = 3

# Speed grade 900 MHz, release 3.0's build folder
[vars]
grade = "900"
build = "build/g900n"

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
synth = "build/g900n/column/results/asap7/spm_column/base/1_2_yosys.v"
def = "build/g900n/column/results/asap7/spm_column/base/6_final.def"
gds = "build/g900n/column/results/asap7/spm_column/base/6_final.gds"

# Same interface as release 2.3
# The processing-element column of the derivative keeps release 2.3's ports in
# their order along the north and south edges; the outline and pin places are new.
[frozen]
start = "build/g900lp/column/results/asap7/spm_column/base/6_final.def"
keep = ["ports", "pin_order"]
reason = "release 3.0 lays release 2.3's column out afresh in the narrow outline around four new slices, so the outline, pin places, cells, nets, wires, clock tree and layers all change"

# Outline: the derivative's column pitch, and 10% over release 2.3's 41,494.9 um2
[[goal]]
figure = "die_width_um"
max = 126.5

[[goal]]
figure = "die_area_um2"
max = 45650

# Power with the slices' SRAM clocks gated, under sign-off's own workload at 1.111 ns, as release 2.3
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
build = "sh -c 'patch -p1 -d build/g900n/change/tree < eco/faults/unfiltered_mode_sync.patch'"
fails = "bench"
