# =============================================================================
# src_top_1g.shift.sdc
# Cluster top constraints, scan shift mode
# =============================================================================
# Units are the kit's: ps and fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift mode: the tester holds scan on, which opens every clock gate and bypasses
# the reset synchronisers.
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

# The result buffers have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

# Scan chain 19 runs on pclk, the others on clk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

# Every port gets half the 100 MHz shift period.
set core_inputs  [get_ports {req*_valid req*_array req*_index req*_operand req*_opcode scan_en scan_mode}]
set core_outputs [get_ports {req*_ready res*}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs  [get_ports {apb_prdata apb_pready apb_pslverr}]

# Core ports
set_input_delay  {*}$core_clock -max 5000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# APB
set_input_delay  {*}$apb_clock -max 5000 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# Scan
set_input_delay  {*}$core_clock -max 5000 $core_scan_in
set_input_delay  {*}$core_clock -min 0    $core_scan_in
set_output_delay {*}$core_clock -max 5000 $core_scan_out
set_output_delay {*}$core_clock -min 0    $core_scan_out
set_input_delay  {*}$apb_clock  -max 5000 [get_ports {scan_in[19]}]
set_input_delay  {*}$apb_clock  -min 0    [get_ports {scan_in[19]}]
set_output_delay {*}$apb_clock  -max 5000 [get_ports {scan_out[19]}]
set_output_delay {*}$apb_clock  -min 0    [get_ports {scan_out[19]}]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# rst_n and presetn assert asynchronously and are released through two-stage
# synchronisers. An input delay of 0 on the bare clock, with no reference pin,
# makes the bound below count from the pin. With the reference pin of the port
# budgets it would count from the mean register arrival instead.
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# The timer stops at the asynchronous clear of a flip-flop unless these arcs are
# turned on. Without them no asserting reset is timed through the synchronisers.
set ::sta_preset_clear_arcs_enabled 1

# Each path of an asynchronous reset is bounded to one core period from the pin,
# whichever clock captures it. The bound takes off the output delay of a port and
# the setup of a register.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]
# Only the scan outputs are observed in shift mode. The ready outputs, which rst_n
# gates through the synchroniser bypass, carry no transfer there, and the bound
# above less their 5 ns output delay would be negative.
set_false_path -from [get_ports rst_n] -to [get_ports req*_ready]

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------
# clk and pclk are asynchronous. Every crossing ends on a synchroniser or on data
# that a synchronised handshake qualifies, so it is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The APB side into the core, bounded like the other direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
