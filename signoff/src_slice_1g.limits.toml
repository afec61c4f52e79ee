# Bank slice, 1 GHz grade: the partition of release 1.1, closed at 1.000 ns in the same outline.
kind  = "block"
kit   = "asap7"
cells = 86200                      # twice the 43,076 cells of the 900 MHz slice's synthesis

[limits]
ir_drop_pct = 0.35                 # the slice's share of the 3% per rail, re-split for 1 GHz

[routing]
top_layer = "M6"                   # M7 belongs to the top, M8 and M9 to power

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

[power]
macro_mw = { fakeram_256x64 = 3.34 }   # 3 mW at 900 MHz, scaled to 1 GHz

[[goal]]
figure = "die_area_um2"            # the 900 MHz outline, 149.26 x 162.54 um: the grade drops into the same place
max    = 24261
