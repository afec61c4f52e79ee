# =============================================================================
# src_top.sdc
# Clock and derates of the unbalanced case
# =============================================================================
create_clock -name clk -period 1111 [get_ports clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
