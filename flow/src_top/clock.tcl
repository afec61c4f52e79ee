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
# the slice's view session measures on the routed slice at each corner.
# The top's tree holds its registers back with chains of buffers and slows
# more from FF to SS than the slices' trees, so the slices drift 14 ps later
# against it from SS to FF. The offset is aimed on the placement estimates,
# which the routed slices end 7 ps earlier than: +2 ps lands them at about -5
# ps at SS and +9 ps at FF (run clocks_1). RVT buffers at the pins narrow the
# drift, since they slow more at SS than the LVT tree.
set partition_masters             src_slice
set partition_clock_pin           clk
set partition_corners             $corner     ;# corners at which the pins are aimed
set partition_offset              2           ;# ps, slice registers against the top's
set partition_buffer_sizes        {BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
                                   BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set partition_rounds_after_macros 0           ;# aiming rounds once the macros hang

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
# The top holds its registers about 330 ps behind the slice pins at SS. From
# the whole buffer list the tree builder did that with chains of small and RVT
# buffers, whose stages slow 1.9 to 2.1 times from FF to SS, while a slice's
# own tree of large LVT buffers on long wires slows 1.60 times. The top's
# registers slowed 1.77 times, so the slices drifted about 29 ps later against
# them from SS to FF, and no offset kept the mean over all registers within
# 10 ps at both corners (-16.6 ps at SS, +9.2 ps at FF in release 2.0). Built
# from LVT buffers of x8 and up, the top's registers slow 1.64 times and the
# drift on the placement estimates falls to 1 ps or less.
#
# The pins are aimed at SS and FF together, and once more after the result
# buffers hang, whose buffers had moved the register mean 26 ps later at SS
# after the pins were aimed. Routing moved the mean over all registers by -1.7
# ps at SS and -3.4 ps at FF on average against the placement estimate,
# scattered by up to 7 ps from one layout to the next (run clocks_2). The
# offset of -2 ps leaves the slices a little early, which the paths from the
# slices into the result buffers need at SS. With the gated SRAMs of release
# 2.1 the slices' trees grew. One routed top read the mean over all registers
# 12.2 ps early at SS at that offset, and one at +3 ps put it 2.1 ps late and
# cost the request inputs 4.3 ps of flat setup slack, since flat timing counts
# their budget from the mean over all registers. At 0 ps it reads -2.6, -3.9
# and -4.0 ps at SS, TT and FF (run release_5). The meter tags of release 2.2
# made the slices' trees larger again. At 0 ps the routed top read the mean
# over all registers 12.6 ps late at SS (run release_6), and at -6 ps the next
# layout read it 17.3 ps early, since the pins' taps and routes differed. The
# first repair round on the routed top therefore aims the pins once more on
# the extracted wires, at -2 ps (flow/eco.tcl).
if {$grade eq "1g"} {
  set clock_tree_buffers            {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                                     BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set partition_corners             {SS FF}
  set partition_offset              -2          ;# ps
  set partition_rounds_after_macros 1
  set partition_aim_routed          1
}
