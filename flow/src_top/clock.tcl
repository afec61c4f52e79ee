# =============================================================================
# clock.tcl
# Top settings for the clock tree and repair
# =============================================================================

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set clock_root_buffer   BUFx12f_ASAP7_75t_L
set clock_max_skew      25          ;# ps
set clock_max_slew      45          ;# ps at the clock pins, rule is 60 at TT

# The result buffers leave the tree while it is built and are hung on it after,
# on a net that leads the registers by about this much.
set clock_macros        fakeregfile_64x64
set macro_lead          60          ;# ps
set macro_lead_range    {30 95}     ;# ps
set macro_clock_pins    {clk rclk wclk}
set macro_buffer_sizes  {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set macro_tries         2           ;# nearest tree nets tried in each band
set macro_reach         110         ;# ps before the aim, earliest tap tried

# The tree builder balances the slices by the latest register of their timing
# views, which left their mean register 14 ps ahead of the top's at SS. Their
# clock pins are hung anew after the tree, so that pin arrival plus the slice's
# own insertion meets the top's register mean plus the offset below. The
# insertion is the slice's mean register arrival behind its clock pin, which
# the slice's view session measures on the routed slice at the tree's corner.
# The top's tree holds its registers back with chains of buffers and slows
# more from FF to SS than the slices' trees, so the slices drift 14 ps later
# against it from SS to FF. The offset is aimed on the placement estimates,
# which the routed slices end 7 ps earlier than: +2 ps lands them at about -5
# ps at SS and +9 ps at FF (run clocks_1). RVT buffers at the pins narrow the
# drift, since they slow more at SS than the LVT tree.
set partition_masters       src_slice
set partition_clock_pin     clk
set insertion_file          [open $::env(ABSTRACT_DIR)/src_slice_[string tolower $corner].insertion]
set partition_insertion     [string trim [read $insertion_file]]   ;# ps, slice clock pin to mean register
close $insertion_file
set partition_offset        2           ;# ps at SS, slice registers against the top's
set partition_buffer_sizes  {BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
                             BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}

# -----------------------------------------------------------------------------
# Repair after the tree
# -----------------------------------------------------------------------------
set case_ports          {scan_mode}
# Slews came out up to 160 ps over the 320 ps limit after extraction, on
# nets that the routes took round the port regions, so repair keeps a margin.
set slew_margin         20          ;# percent of the slew limit kept in hand
set cap_margin          10          ;# percent of the capacitance limit
set port_buffer         BUFx4_ASAP7_75t_R
set setup_margin        10          ;# ps
set hold_margin         10          ;# ps

# -----------------------------------------------------------------------------
# 1 GHz grade
# -----------------------------------------------------------------------------
# With the offset of 2 ps the routed slices' mean register landed 18.6 ps
# ahead of the top's at SS and 11.1 ps behind at FF, and the mean over all
# registers moved by 13.5 ps at SS, past the top's hold margin of 10 ps. The
# slices hold four fifths of the registers, so the offset moves that mean.
# At +6 ps the mean moved by -11.9 ps at SS and +5.2 ps at FF, and at +12 ps
# by -1.1 and +13.1 ps: the slices drift about 17 ps later against the top
# from SS to FF, and the taps of the tree come in steps.
if {$grade eq "1g"} {
  set partition_offset 6     ;# ps at SS
}
