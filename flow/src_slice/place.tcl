# =============================================================================
# place.tcl
# Slice settings for taps and placement
# =============================================================================

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25.0        ;# every cell within 25 um, rule is 30

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
set place_density     0.62
set place_seed        1

# -----------------------------------------------------------------------------
# Signal routing, used by the estimates
# -----------------------------------------------------------------------------
# M6 carries only the supply straps inside the slice, so that the top can
# route across the slices on M6 between them.
set signal_layers     M2-M5
set clock_layers      M4-M5
