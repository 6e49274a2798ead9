# Bank slice of the narrow column, 900 MHz grade: the partition of the column derivative for a
# 20-column accelerator, at most 126.5 um wide. Every bar is that of the 900 MHz grade; the outline
# follows from the derivative's plan, so no drop-in area goal stands here.
kind = "block"
kit = "asap7"

# Planned size about 11,000 cells, as synthesized with a 32-entry disambiguation queue; the bound
# is twice that, since synthesis settings alone move the count by half.
cells = 22000

[limits]
# 3% static drop per rail, shared between the levels: 0.75% in the slice, 2.25% at the top.
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# Active SRAM power of the specification (1.5 and 2.5 mW at 800 MHz), scaled by 9/8 with the clock.
macro_mw.fakeram7_256x32 = 1.69
macro_mw.fakeregfile_128x64 = 2.82

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]
