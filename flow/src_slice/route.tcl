# =============================================================================
# route.tcl
# Slice settings for routing and fill
# =============================================================================

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
set layer_adjustment    0.25        ;# the platform's own value
set route_seed          1

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
set route_top_layer     M5
set route_time_limit    3600        ;# s

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Each threshold flavour has its own implant, so every row gap is filled
# with cells of all three.
set fill_cells          {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
