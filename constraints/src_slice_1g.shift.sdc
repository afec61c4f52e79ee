# =============================================================================
# src_slice_1g.shift.sdc
# Bank slice constraints, scan shift mode
# =============================================================================
# Units are the kit's: ps and fF.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift mode: the tester holds scan on, which opens the clock gates.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: the flip-flops take their scan inputs.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every port gets half the 100 MHz shift period, as at the top.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set_input_delay  {*}$core_clock -max 5000 [all_inputs -no_clocks]
set_input_delay  {*}$core_clock -min 0    [all_inputs -no_clocks]

# The scan inputs are held from the same times as in the functional mode, since
# the top's shift links are the same wires. The earliest reaches a slice pin 16 ps
# after the top's mean register at FF, and scan_in[0], straight from the chip's
# pin, 65 ps after it.
set_input_delay  {*}$core_clock -min 15   [get_ports scan_in]
set_input_delay  {*}$core_clock -min 50   [get_ports {scan_in[0]}]
set_output_delay {*}$core_clock -max 5000 [all_outputs]
set_output_delay {*}$core_clock -min 0    [all_outputs]
