kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_32x46 = 0.6

[[goal]]
figure = "die_area_um2"
max = 26200.2
