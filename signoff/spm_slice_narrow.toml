# Bank slice of release 3.0: release 2.3's slice (its function and SRAM clock gates) laid out
# afresh in the narrow column's outline, hardened and placed four times
include = "signoff/spm_slice_narrow.limits.toml"
design = "designs/spm_slice_narrow.json"
patience = 2

[files]
synth = "build/g900n/synth/slice/spm_slice.v"
def = "build/g900n/slice/results/asap7/spm_slice/base/6_final.def"
gds = "build/g900n/slice/results/asap7/spm_slice/base/6_final.gds"

# Same interface as release 2.3
# The outline and pin places are new, so only the ports and their order along
# the spine-facing edge are held to release 2.3's final slice.
[frozen]
start = "build/g900lp/slice/results/asap7/spm_slice/base/6_final.def"
keep = ["ports", "pin_order"]
reason = "release 3.0 lays release 2.3's slice out afresh at the narrow column's width, so the outline, pin places, cells, nets, wires, clock tree and layers all change"

# Outline of the plan: two slices and the 36.072 um spine within the column's
# 126.5 um, and the height that the area gives at that width (doc/plan.rst, Release 3.0)
[[goal]]
figure = "die_width_um"
max = 45.214

[[goal]]
figure = "die_area_um2"
max = 7079

# Power with the SRAM clocks gated, under sign-off's own workload at 1.111 ns, as release 2.3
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
build = "sh -c 'patch -p1 -d build/g900n/change/tree < changes/faults/late_gate_enable.patch'"
fails = "bench"
