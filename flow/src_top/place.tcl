# =============================================================================
# place.tcl
# Top settings for taps and placement
# =============================================================================

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25.0        ;# every cell within 25 um, rule is 30

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# The merge queues of 12 sit at the slice pin fields, next to the inner edges
# of the port regions, and global route overflowed there at 0.60.
set place_density     0.50
set place_seed        1

# -----------------------------------------------------------------------------
# Signal routing, used by the estimates
# -----------------------------------------------------------------------------
set signal_layers     M2-M7
set clock_layers      M4-M7
