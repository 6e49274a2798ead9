# Scratchpad column top level: settings that follow the implementation and hold for every
# configuration of the top (release 1.0's, ECO 1's, the 900 MHz grade's and the narrow column's).
# The including file names its speed grade and build folder in [vars], and includes the bump plan
# of its outline (spm_column.bumps.toml or spm_column_narrow.bumps.toml).

# Scan ports take 40% of the period on each side, in both modes; the including file gives
# the func mode's entries, which follow the grade's period.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
modes = ["shift"]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
modes = ["shift"]

# scan_en is free in shift and takes the core scan ports' budget there; func holds it at 0.
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
modes = ["shift"]

# Column and ring ports keep their functional budgets while the chains shift
[[timing.port]]
name = "p*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
modes = ["shift"]

[[timing.port]]
name = "ring_in*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
modes = ["shift"]

[[timing.port]]
name = "ring_out*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
modes = ["shift"]

# The grade's file gives the core clock period.
[[mode]]
name = "func"
sdc = ["constraints/grade_$grade.sdc", "constraints/spm_column.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_$grade.sdc", "constraints/spm_column.sdc"]

# Hardened slice, placed four times
[[macro]]
name = "spm_slice"
lef = "$build/column/slice_views/spm_slice.lef"
gds = "$build/slice/results/asap7/spm_slice/base/6_final.gds"
lib = { slow = "$build/column/slice_views/spm_slice_slow.lib", fast = "$build/column/slice_views/spm_slice_fast.lib", typical = "$build/column/slice_views/spm_slice_typical.lib" }
report = "$build/slice_signoff/report.json"

# Memories inside the slice
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n", "rst_n"]
reason = "asynchronous reset inputs, each synchronized in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_port_in.seq_error", "status_busy", "u_config.ack", "u_config.configured", "u_ring_node.req", "u_slice_*.dup_tag", "u_slice_*.tag_mismatch"]
reason = "status flags into the ring node and the configuration handshake's request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.shadow_mode_valid", "u_ring_node.shadow_mode", "u_ring_node.shadow_clear"]
to = ["u_config.pending_mode", "u_config.pending_mode_valid", "u_config.pending_clear"]
reason = "the core copies the shadow configuration only after the synchronized request rises, and the shadow stays still while the request is up"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
