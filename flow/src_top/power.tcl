# =============================================================================
# power.tcl
# Top grid: spine rails, M7 straps, M8/M9 mesh
# =============================================================================

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# The M9 straps are the supply pins, where the bumps land. The grid has no
# M5 or M6 straps: drawn over the slices, these lay on the slices' own M6
# supply pins and in the gaps of their abstract, beside the slices' wires,
# and they would take the M6 tracks that the top's signals use over the
# slices. The spine's rails join the M7 straps by via stacks instead.
#
# M8 repeats every 10 um from 1.2 um, which puts three pairs across the spine
# and each result buffer (y 169.6 to 197.6 um), at the widest that M8 allows.
# Each M9 strap stays under its bumps (VSS at x 6.08 + 50k um, VDD at 9.28 +
# 50k um) and is widened to 3 um, with the 1 um spacing that wide M8 and M9
# need.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.320 -pitch 10.80 -offset  2.70
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.200 -pitch 10.00 -offset  1.20
add_pdn_stripe -grid core -layer M9 -width 3.000 -spacing 1.000 -pitch 25.00 -offset  4.00

add_pdn_connect -grid core -layers {M1 M2}
# V6 and V8 cuts at their default pitch break the spacing rules.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Slices and result buffers
# -----------------------------------------------------------------------------
# The M7 straps cross every slice and land on its M6 supply pins.
define_pdn_grid -name slice -macro -cells src_slice -voltage_domains CORE
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

# The result buffers have M4 supply pins and draw more current than any other
# part of the spine. Their grid climbs over them to M8: M5 every 1.2 um taps
# each M4 pin strip, and M7 straps of their own, three pairs a buffer, land on
# the M8 pairs. The core's M7 straps stop at the halo.
define_pdn_grid -name buffer -macro -cells fakeregfile_64x64 -halo 1.08 -voltage_domains CORE
add_pdn_stripe -grid buffer -layer M5 -width 0.120 -spacing 0.096 -pitch 1.20 -offset 0.60
add_pdn_stripe -grid buffer -layer M6 -width 0.544 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid buffer -layer M7 -width 0.544 -spacing 0.320 -pitch 2.80 -offset 0.30
add_pdn_connect -grid buffer -layers {M4 M5}
add_pdn_connect -grid buffer -layers {M5 M6}
add_pdn_connect -grid buffer -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid buffer -layers {M7 M8}
