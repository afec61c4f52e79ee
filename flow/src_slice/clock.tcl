# =============================================================================
# clock.tcl
# Slice settings for the clock tree and repair
# =============================================================================

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set clock_root_buffer   BUFx12f_ASAP7_75t_L
set clock_max_skew      25          ;# ps
set clock_max_slew      45          ;# ps at the clock pins, rule is 60 at TT

# The bank SRAMs leave the tree while it is built and are hung on it after,
# on a net that leads the registers by about this much. The SRAM inputs hold
# for 50 ps and repair keeps 15 ps in hand, against a register clock-to-output
# of at least 20 ps at FF, so a lead of 45 ps needs no hold buffer on a direct
# path. Every picosecond beyond that comes off the SRAM input setup.
set clock_macros        fakeram_256x64
set macro_lead          45          ;# ps
set macro_lead_range    {30 60}     ;# ps
set macro_clock_pins    {clk rclk wclk}
set macro_buffer_sizes  {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set macro_tries         2           ;# nearest tree nets tried in each band

# -----------------------------------------------------------------------------
# Repair after the tree
# -----------------------------------------------------------------------------
set case_ports          {scan_mode}
set slew_margin         20          ;# percent of the slew limit kept in hand
set cap_margin          20          ;# percent of the capacitance limit
set port_buffer         BUFx4_ASAP7_75t_R
set setup_margin        10          ;# ps
set hold_margin         15          ;# ps, flat timing reads 4 to 6 ps worse

# -----------------------------------------------------------------------------
# 1 GHz grade
# -----------------------------------------------------------------------------
if {$grade eq "1g"} {
  set macro_lead_range  {25 60}   ;# ps
}

# In the 1 GHz grade the static drop peaked at 0.38 % of VDD where four large
# clock buffers and two bank queue gates stood side by side in the middle of the
# slice, between two M5 straps. Each of these keeps 12 sites free on either side
# from the tree on, and stands under an M5 strap.
if {$grade eq "1g"} {
  set clock_padding_masters {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
  set clock_padding_sites   12
  set clock_strap_layer     M5
}

# Each bank SRAM of the 1 GHz grade sits behind a clock gate of its own, which
# is hung on the tree in the SRAM's place. The gate and the SRAM's buffer take
# about 60 ps more, so taps are sought further up the tree.
set macro_reach         110         ;# ps before the aim, earliest tap tried
if {$grade eq "1g"} {
  set macro_reach       170
  set macro_tries       4
}
