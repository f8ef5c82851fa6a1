# Merlin-NLU eight-lane block, 1.1 GHz speed grade: sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 104000

# static drop per rail
[limits]
ir_drop_pct = 3

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each memory counted at 2.5 mW
[power]
macro_mw.fakeregfile_128x64 = 2.5

# crossings between clk and hclk, asynchronous inputs: one core period
[timing]
max_delay_ns = 0.909

# clocks by mode: clk at 1.1 GHz in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# port budgets, functional mode
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# drivers and loads of every other port, both modes
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# release 2.0's cycle behaviour, so the grade drops in: rows no slower, GELU latency exactly 11
[[goal]]
figure = "bench_softmax_row_cycles"
max = 287

[[goal]]
figure = "bench_layernorm_row_cycles"
max = 151

[[goal]]
figure = "bench_gelu_row_cycles"
max = 128

[[goal]]
figure = "bench_gelu_latency_cycles"
min = 11
max = 11

# release 2.0's outline, so the grade drops into the same column of four: 239.76 by 119.88 um
[[goal]]
figure = "die_area_um2"
min = 28742
max = 28743
