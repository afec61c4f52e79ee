# Cluster top: spine logic, result buffers and four src_slice partitions.
kind  = "block"
kit   = "asap7"
cells = 32000                      # twice the top's own 16,000-cell estimate

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"                   # M8 and M9 carry power only

[timing]
max_delay_ns = 1.111               # crossings and asynchronous inputs, one core period

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.111             # 900 MHz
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
macro_mw = { fakeregfile_64x64 = 2.0 }

[[goal]]
figure = "bench_uniform_rate"      # FIGURE uniform_rate: updates per clock, four pipelines, uniform random indices
min    = 4.0

[[goal]]
figure = "bench_hot_rate"          # FIGURE hot_rate: updates per clock, four pipelines on one counter index
min    = 1.0

[[goal]]
figure = "bench_latency"           # FIGURE latency: cycles from request port to result port, no contention
max    = 12
