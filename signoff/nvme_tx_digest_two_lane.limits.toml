# NVMe/TCP transmit digest engine, two fold lanes: the specification's limits.
kind = "block"
kit = "asap7"

# about 50,000 placed cells planned with two fold lanes; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each 256x64 macro at full access rate
[power]
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# input stream, DMA neighbour adjacent
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# output stream, checksum block farther away
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# sustained workload: one beat per cycle at full rate, ten cycles in to out
[[goal]]
figure = "bench_latency_cycles"
min = 10
max = 10

[[goal]]
figure = "bench_full_rate_pct"
min = 100

# small PDUs: a beat that ends two digests, with a data region left open, one beat a cycle
[[goal]]
figure = "bench_charged_rate_pct"
min = 100

# outline fixed at RTL freeze: 56% utilization, 1.25 times as tall as wide
[[goal]]
figure = "die_area_um2"
max = 34545
