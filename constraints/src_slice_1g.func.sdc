# =============================================================================
# src_slice_1g.func.sdc
# Bank slice constraints, functional mode
# =============================================================================
# Units are the kit's: ps and fF.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional mode: the tester holds scan off.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: no shift, so the chains are not timed through their scan inputs.
set_case_analysis 0 [get_ports scan_en]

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
# The slice shares each boundary path with the top. A delay below is the top's part,
# counted from the mean clock arrival at the registers, and the slice keeps the rest
# of the 1000 ps period less 33 ps of uncertainty. Each top's part is the worst that
# the routed 1 GHz top measured over its four slices (scripts/port_budgets.tcl),
# rounded up with at least 10 ps in hand.
#
#   Ports                      Path at the top            Measured  Delay   Slice keeps
#   upd_*, dsc_ inputs         spine register to pin      476       500 in  467
#   scan_en, scan_mode         spine register to pin      -         500 in  467
#   scan_in                    chip pin to slice pin      695       720 in  247
#   rst_n                      reset register to pin      246       315 in  652
#   wake                       spine register to pin      287       360 in  607
#   ret_pop                    ret_valid, arbiter, back   635       660 in  307
#   crd_valid, dsc_rdata       pin to spine register      372       630 out 337
#   scan_out                   pin to chip pin            678       700 out 267
#   ret_*                      pin to crossbar and buffer 740       750 out 217
#
# scan_in and scan_out carry the chip's own 500 and 445 ps at the top. The earliest
# scan_in reaches a slice pin 16 ps after the top's mean register at FF (a shift link
# from another slice), so the slice holds its scan inputs from 15 ps rather than from
# the edge, and spends no hold buffers on a margin that the top's wires already give.
# scan_in[0] comes straight from the chip's pin, 65 ps after that register at the
# earliest, and is held from 50 ps.
# ret_pop closes
# the one combinational loop across the boundary. The slice drives ret_valid within
# 217 ps, the top returns ret_pop by 660 ps, and the slice advances its result queue
# in the remaining 307 ps.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Update and descriptor inputs
set registered_inputs [get_ports {upd_* dsc_valid dsc_write dsc_addr dsc_wdata}]
set_input_delay  {*}$core_clock -max 500 $registered_inputs
set_input_delay  {*}$core_clock -min 0   $registered_inputs

# Reset and wake
set_input_delay  {*}$core_clock -max 315 [get_ports rst_n]
set_input_delay  {*}$core_clock -min 0   [get_ports rst_n]
set_input_delay  {*}$core_clock -max 360 [get_ports wake]
set_input_delay  {*}$core_clock -min 0   [get_ports wake]

# Result return
set_output_delay {*}$core_clock -max 750 [get_ports {ret_valid ret_seq ret_data ret_error}]
set_output_delay {*}$core_clock -min 0   [get_ports {ret_valid ret_seq ret_data ret_error}]
set_input_delay  {*}$core_clock -max 660 [get_ports ret_pop]
set_input_delay  {*}$core_clock -min 0   [get_ports ret_pop]

# Credits and descriptor read data
set_output_delay {*}$core_clock -max 630 [get_ports {crd_valid dsc_rdata}]
set_output_delay {*}$core_clock -min 0   [get_ports {crd_valid dsc_rdata}]

# Scan
set_input_delay  {*}$core_clock -max 500 [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core_clock -min 0   [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core_clock -max 720 [get_ports scan_in]
set_input_delay  {*}$core_clock -min 15  [get_ports scan_in]
set_input_delay  {*}$core_clock -min 50  [get_ports {scan_in[0]}]
set_output_delay {*}$core_clock -max 700 [get_ports scan_out]
set_output_delay {*}$core_clock -min 0   [get_ports scan_out]
