# Bank slice, the hardened partition placed four times in the scratchpad column.
kind = "block"
kit = "asap7"

# Planned size about 11,000 cells, as synthesized with a 32-entry disambiguation queue against
# the statement of work's estimate of 22,000. The bound is twice that, since synthesis settings
# alone move the count by half.
cells = 22000

[limits]
# 3% static drop per rail, shared between the levels: 0.75% in the slice, 2.25% at the top.
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# Active SRAM power as stated by the specification.
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_128x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Outline at RTL freeze: the frozen netlist's cells, scan growth and macros at 54% utilization,
# 61.02 x 116.10 um.
[[goal]]
figure = "die_area_um2"
max = 7085
