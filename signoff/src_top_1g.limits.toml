# Cluster top, 1 GHz grade: spine logic, result buffers and four src_slice_1g partitions,
# closed at 1.000 ns in the footprint of release 1.1.
kind  = "block"
kit   = "asap7"
cells = 51800                      # twice the 25,896 cells of the 900 MHz top's synthesis

[limits]
ir_drop_pct = 2.65                 # the top's share of the 3% per rail, re-split for 1 GHz

[routing]
top_layer = "M7"                   # M8 and M9 carry power only

[timing]
max_delay_ns = 1.000               # crossings and asynchronous inputs, one core period

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.000             # 1 GHz
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0              # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func", "shift"]
period_ns      = 10.0              # APB at 100 MHz
uncertainty_ns = [0.010, 0.033]

[[timing.port]]
name      = ["apb_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Request and result budgets are those of the 900 MHz grade: the chip's wires
# to and from the pipelines do not get shorter with the period.
[[timing.port]]
name      = ["req*", "res*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[power]
macro_mw = { fakeregfile_64x64 = 2.23 }   # 2 mW at 900 MHz, scaled to 1 GHz

[[goal]]
figure = "bench_uniform_rate"      # FIGURE uniform_rate: updates per clock, four pipelines, uniform random indices
min    = 4.0

[[goal]]
figure = "bench_hot_rate"          # FIGURE hot_rate: updates per clock, four pipelines on one counter index
min    = 1.0

[[goal]]
figure = "bench_latency"           # FIGURE latency: cycles from request port to result port, no contention
max    = 12

[[goal]]
figure = "die_area_um2"            # the cluster's footprint of release 1.1 (114,373 um2): the grade drops into the same place
max    = 114374
