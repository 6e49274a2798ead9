# Bank slice of release 2.1: the 900 MHz grade laid out again with spare cells, hardened and
# placed four times
include = "signoff/spm_slice_900.limits.toml"
design = "designs/spm_slice_spares.json"
patience = 2

[files]
synth = "build/g900s/synth/slice/spm_slice.v"
def = "build/g900s/slice/results/asap7/spm_slice/base/6_final.def"
gds = "build/g900s/slice/results/asap7/spm_slice/base/6_final.gds"

# Drop-in for release 2.0
# The chip's floorplan takes release 2.1 in place of release 2.0, so the slice
# keeps release 2.0's outline (release 1.0's die), ports and pins in their order.
[frozen]
start = "build/g900/slice/results/asap7/spm_slice/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 is placed, clocked and routed afresh with spare cells inside release 2.0's outline and pins, so cells, nets, wires, clock tree and layers all change"

# Port budgets from the spine registers beside each slice, against the mean clock arrival.
# A credit is used in its arrival cycle to load an egress register, so the spine delivers it sooner.
[[timing.port]]
name = "*_credit"
modes = ["func", "shift"]
input_pct = [0, 25]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# Tokens, valids, clear, reset and flags leave or reach a register a few um across the abutment.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# The grade's file gives the core clock period.
[[mode]]
name = "func"
sdc = ["constraints/grade_900.sdc", "constraints/spm_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_900.sdc", "constraints/spm_slice.sdc"]

# Scratchpad banks; the kit's model ORs writes into the old word, so the project's own model is used
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.sv"]

# Tag table; the kit's model has single-port pins
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
