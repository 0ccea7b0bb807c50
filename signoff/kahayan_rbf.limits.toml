kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

[power]
macro_mw.fakeram7_2048x39 = 2.5
macro_mw.fakeram_256x128 = 2.0

[[goal]]
figure = "bench_output_interval_cycles"
max = 40.0

[[goal]]
figure = "bench_latency_cycles"
max = 192.0

[[goal]]
figure = "die_area_um2"
max = 154010.0
