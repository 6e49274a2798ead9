# Narrow scratchpad column, 900 MHz grade: the top level of the column derivative for a 20-column
# accelerator, whose column pitch leaves it at most 126.5 um wide, around four slices of the same
# derivative. Every bar is that of the 900 MHz grade; the outline follows from the derivative's
# plan, so no drop-in area goal stands here.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic 13,000 cells; the bound is twice that.
cells = 26000

[limits]
# 3% static drop per rail, shared between the levels: 2.25% at the top, 0.75% in the slice.
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# Longest bound on a crossing between clk and ring_clk or on an asynchronous input: one core period.
max_delay_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Column ports p0_ to p3_: the processing-element column abuts the north edge and keeps its
# 500 ps at the faster clock.
[[timing.port]]
name = "p*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# Configuration ring: the chain runs on to the next column.
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_out*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every other port, in both modes: drivers and loads only; scan and reset budgets are set by the design.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# Sustained workload with addresses and tags spread across slices, in interleave modes 0 and 3.
[[goal]]
figure = "bench_mem_tokens_per_cycle"
min = 4.0

[[goal]]
figure = "bench_operand_tokens_per_cycle"
min = 4.0

[[goal]]
figure = "bench_mode3_mem_tokens_per_cycle"
min = 4.0

[[goal]]
figure = "bench_mode3_operand_tokens_per_cycle"
min = 4.0

# Uncontended load, its operand already waiting, from request at the port to paired token at the port.
[[goal]]
figure = "bench_load_pair_latency_cycles"
max = 13
