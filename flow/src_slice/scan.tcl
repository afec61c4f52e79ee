# =============================================================================
# scan.tcl
# Slice scan chains
# =============================================================================

# Chains by clock, as indices of scan_in and scan_out.
set scan_chains       {clk {0 1 2 3}}
set scan_enable_port  scan_en
set scan_band         6.0         ;# band of the serpentine over clock gates, um
