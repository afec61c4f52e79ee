# Bank slice, the hardened partition placed four times in src_top.
kind  = "block"
kit   = "asap7"
cells = 52000                      # twice the 26,000-cell estimate

[limits]
ir_drop_pct = 0.5                  # the slice's share of the 3% per rail

[routing]
top_layer = "M6"                   # M7 belongs to the top, M8 and M9 to power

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

[power]
macro_mw = { fakeram_256x64 = 3.0 }

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: 149.26 x 162.54 um, 54% starting utilization
max    = 24261
