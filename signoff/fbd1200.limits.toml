kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 2.5
macro_mw.fakeregfile_32x46 = 2.5

# speed grade: core clock 1.2 GHz, scan shift on the same pin
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# register port clock
# optional in shift, where the domain may run from clk
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
optional = true
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# clock pins
[[timing.port]]
name = ["clk", "reg_clk"]
driver = "BUFx8_ASAP7_75t_L"

# port budgets stay in absolute time: the neighbours' delays do not shrink with the clock
# burst port to the adjacent L2 slice
[[timing.port]]
name = ["burst_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# pixel port to the crossbar
[[timing.port]]
name = ["pixel_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

# register port
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# other ports and scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# sustained worst-case tile rate
[[goal]]
figure = "tile_cycles_over_target"
value = "bench_tile_cycles / max(272 / bench_lanes, 16)"
max = 1.0

# last compressed beat to first decoded beat, worst tile of any bench run
[[goal]]
figure = "bench_max_latency_cycles"
max = 31

# outline fixed at RTL freeze: 240.84 x 120.42 um, 2:1 at 46% starting utilization
[[goal]]
figure = "die_area_um2"
min = 29001.0
max = 29003.0
