# Bank slice of release 2.3: release 2.2's function with a clock gate in front of every SRAM
# clock pin, laid out afresh inside release 2.1's outline and pins, hardened and placed four times
include = "signoff/spm_slice_900.limits.toml"
design = "designs/spm_slice_lp.json"
patience = 2

[files]
synth = "build/g900lp/synth/slice/spm_slice.v"
def = "build/g900lp/slice/results/asap7/spm_slice/base/6_final.def"
gds = "build/g900lp/slice/results/asap7/spm_slice/base/6_final.gds"

# Drop-in for release 2.2
# The chip's floorplan takes release 2.3 in place of release 2.2, whose slice is
# release 2.1's, so the outline, ports and pins stay as release 2.1's final
# slice has them, in their order.
[frozen]
start = "build/g900s/slice/results/asap7/spm_slice/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.3 adds six clock gates and is placed, clocked and routed afresh on new base layers inside release 2.1's outline and pins, so cells, nets, wires, clock tree and layers all change"

# Power with the SRAM clocks gated, under sign-off's own workload at 1.111 ns:
# at most 80% of release 2.1's 29.03 mW (run spare-1)
[[goal]]
figure = "power_mw"
max = 23.2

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

# The bench, seen to fail on a tag table read clock gate whose enable comes
# through a register, one core cycle after the read that it should clock.
[[fault]]
name = "late_gate_enable"
build = "sh -c 'patch -p1 -d build/g900lp/change/tree < changes/faults/late_gate_enable.patch'"
fails = "bench"
