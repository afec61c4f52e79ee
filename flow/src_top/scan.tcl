# =============================================================================
# scan.tcl
# Top scan chains
# =============================================================================

# Chains by clock, as indices of scan_in and scan_out. Chains 0 to 15 run
# through the slices and are joined in the RTL.
set scan_chains       {clk {16 17 18} pclk {19}}
set scan_enable_port  scan_en
set scan_band         4.0         ;# band of the serpentine over clock gates, um
