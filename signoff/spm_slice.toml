# Bank slice, hardened and placed four times
include = "signoff/spm_slice.limits.toml"
design = "designs/spm_slice.json"
patience = 2

[files]
synth = "build/slice/results/asap7/spm_slice/base/1_synth.v"
def = "build/slice/results/asap7/spm_slice/base/6_final.def"
gds = "build/slice/results/asap7/spm_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spm_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spm_slice.sdc"]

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
