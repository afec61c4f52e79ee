# =============================================================================
# power.tcl
# Slice grid: M1/M2 rails, M5/M6 straps, M6 pins
# =============================================================================

# -----------------------------------------------------------------------------
# Standard-cell grid
# -----------------------------------------------------------------------------
# The M6 straps become the supply pins that the top's M7 straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The 1 GHz slice takes twice the M5 straps. With the meter tags its static drop
# reached 0.364 % of VDD and 0.385 % of VSS at the mouth of lane 1, against the
# share of 0.35 %, where a large clock buffer stands among the busiest registers.
if {$grade eq "1g"} {
  add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.096 -pitch 2.40 -offset 1.20
} else {
  add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.096 -pitch 4.80 -offset 1.20
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
# The core straps run on over the SRAMs, whose supply pins are M4 bars across
# their full width, so the M5 straps drop straight onto them.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
