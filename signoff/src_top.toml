# =============================================================================
# src_top.toml
# Sign-off configuration of the cluster top
# =============================================================================
include = "signoff/src_top.limits.toml"
design  = "designs/src_top.json"

[files]
synth = "build/src_top/synth/src_top.v"
def   = "build/src_top/final/src_top.def"
gds   = "build/src_top/final/src_top.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/src_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/src_top.shift.sdc"]

# -----------------------------------------------------------------------------
# Macros and the hardened slice
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "src_slice"
lef  = "build/src_slice/abstract/src_slice.lef"
gds  = "build/src_slice/final/src_slice.gds"
lib  = { slow = "build/src_slice/abstract/src_slice_ss.lib", typical = "build/src_slice/abstract/src_slice_tt.lib", fast = "build/src_slice/abstract/src_slice_ff.lib" }

# -----------------------------------------------------------------------------
# Scan added by the flow
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports only"

# -----------------------------------------------------------------------------
# Supply
# -----------------------------------------------------------------------------
# The mesh is fed from bumps, a VDD and a VSS bump every 50 um in each
# direction on a staggered grid. Each bump is given as three points along its
# M9 strap, 6 um apart, under a 16 um pad.
[power]
sources.VDD = [
  ["M9", 9.28, 4.0], ["M9", 9.28, 10.0], ["M9", 9.28, 16.0], ["M9", 9.28, 54.0],
  ["M9", 9.28, 60.0], ["M9", 9.28, 66.0], ["M9", 9.28, 104.0], ["M9", 9.28, 110.0],
  ["M9", 9.28, 116.0], ["M9", 9.28, 154.0], ["M9", 9.28, 160.0], ["M9", 9.28, 166.0],
  ["M9", 9.28, 204.0], ["M9", 9.28, 210.0], ["M9", 9.28, 216.0], ["M9", 9.28, 254.0],
  ["M9", 9.28, 260.0], ["M9", 9.28, 266.0], ["M9", 9.28, 304.0], ["M9", 9.28, 310.0],
  ["M9", 9.28, 316.0], ["M9", 9.28, 354.0], ["M9", 9.28, 360.0], ["M9", 9.28, 366.0],
  ["M9", 59.28, 4.0], ["M9", 59.28, 10.0], ["M9", 59.28, 16.0], ["M9", 59.28, 54.0],
  ["M9", 59.28, 60.0], ["M9", 59.28, 66.0], ["M9", 59.28, 104.0], ["M9", 59.28, 110.0],
  ["M9", 59.28, 116.0], ["M9", 59.28, 154.0], ["M9", 59.28, 160.0], ["M9", 59.28, 166.0],
  ["M9", 59.28, 204.0], ["M9", 59.28, 210.0], ["M9", 59.28, 216.0], ["M9", 59.28, 254.0],
  ["M9", 59.28, 260.0], ["M9", 59.28, 266.0], ["M9", 59.28, 304.0], ["M9", 59.28, 310.0],
  ["M9", 59.28, 316.0], ["M9", 59.28, 354.0], ["M9", 59.28, 360.0], ["M9", 59.28, 366.0],
  ["M9", 109.28, 4.0], ["M9", 109.28, 10.0], ["M9", 109.28, 16.0], ["M9", 109.28, 54.0],
  ["M9", 109.28, 60.0], ["M9", 109.28, 66.0], ["M9", 109.28, 104.0], ["M9", 109.28, 110.0],
  ["M9", 109.28, 116.0], ["M9", 109.28, 154.0], ["M9", 109.28, 160.0], ["M9", 109.28, 166.0],
  ["M9", 109.28, 204.0], ["M9", 109.28, 210.0], ["M9", 109.28, 216.0], ["M9", 109.28, 254.0],
  ["M9", 109.28, 260.0], ["M9", 109.28, 266.0], ["M9", 109.28, 304.0], ["M9", 109.28, 310.0],
  ["M9", 109.28, 316.0], ["M9", 109.28, 354.0], ["M9", 109.28, 360.0], ["M9", 109.28, 366.0],
  ["M9", 159.28, 4.0], ["M9", 159.28, 10.0], ["M9", 159.28, 16.0], ["M9", 159.28, 54.0],
  ["M9", 159.28, 60.0], ["M9", 159.28, 66.0], ["M9", 159.28, 104.0], ["M9", 159.28, 110.0],
  ["M9", 159.28, 116.0], ["M9", 159.28, 154.0], ["M9", 159.28, 160.0], ["M9", 159.28, 166.0],
  ["M9", 159.28, 204.0], ["M9", 159.28, 210.0], ["M9", 159.28, 216.0], ["M9", 159.28, 254.0],
  ["M9", 159.28, 260.0], ["M9", 159.28, 266.0], ["M9", 159.28, 304.0], ["M9", 159.28, 310.0],
  ["M9", 159.28, 316.0], ["M9", 159.28, 354.0], ["M9", 159.28, 360.0], ["M9", 159.28, 366.0],
  ["M9", 209.28, 4.0], ["M9", 209.28, 10.0], ["M9", 209.28, 16.0], ["M9", 209.28, 54.0],
  ["M9", 209.28, 60.0], ["M9", 209.28, 66.0], ["M9", 209.28, 104.0], ["M9", 209.28, 110.0],
  ["M9", 209.28, 116.0], ["M9", 209.28, 154.0], ["M9", 209.28, 160.0], ["M9", 209.28, 166.0],
  ["M9", 209.28, 204.0], ["M9", 209.28, 210.0], ["M9", 209.28, 216.0], ["M9", 209.28, 254.0],
  ["M9", 209.28, 260.0], ["M9", 209.28, 266.0], ["M9", 209.28, 304.0], ["M9", 209.28, 310.0],
  ["M9", 209.28, 316.0], ["M9", 209.28, 354.0], ["M9", 209.28, 360.0], ["M9", 209.28, 366.0],
  ["M9", 259.28, 4.0], ["M9", 259.28, 10.0], ["M9", 259.28, 16.0], ["M9", 259.28, 54.0],
  ["M9", 259.28, 60.0], ["M9", 259.28, 66.0], ["M9", 259.28, 104.0], ["M9", 259.28, 110.0],
  ["M9", 259.28, 116.0], ["M9", 259.28, 154.0], ["M9", 259.28, 160.0], ["M9", 259.28, 166.0],
  ["M9", 259.28, 204.0], ["M9", 259.28, 210.0], ["M9", 259.28, 216.0], ["M9", 259.28, 254.0],
  ["M9", 259.28, 260.0], ["M9", 259.28, 266.0], ["M9", 259.28, 304.0], ["M9", 259.28, 310.0],
  ["M9", 259.28, 316.0], ["M9", 259.28, 354.0], ["M9", 259.28, 360.0], ["M9", 259.28, 366.0],
  ["M9", 309.28, 4.0], ["M9", 309.28, 10.0], ["M9", 309.28, 16.0], ["M9", 309.28, 54.0],
  ["M9", 309.28, 60.0], ["M9", 309.28, 66.0], ["M9", 309.28, 104.0], ["M9", 309.28, 110.0],
  ["M9", 309.28, 116.0], ["M9", 309.28, 154.0], ["M9", 309.28, 160.0], ["M9", 309.28, 166.0],
  ["M9", 309.28, 204.0], ["M9", 309.28, 210.0], ["M9", 309.28, 216.0], ["M9", 309.28, 254.0],
  ["M9", 309.28, 260.0], ["M9", 309.28, 266.0], ["M9", 309.28, 304.0], ["M9", 309.28, 310.0],
  ["M9", 309.28, 316.0], ["M9", 309.28, 354.0], ["M9", 309.28, 360.0], ["M9", 309.28, 366.0],
]
sources.VSS = [
  ["M9", 6.08, 29.0], ["M9", 6.08, 35.0], ["M9", 6.08, 41.0], ["M9", 6.08, 79.0],
  ["M9", 6.08, 85.0], ["M9", 6.08, 91.0], ["M9", 6.08, 129.0], ["M9", 6.08, 135.0],
  ["M9", 6.08, 141.0], ["M9", 6.08, 179.0], ["M9", 6.08, 185.0], ["M9", 6.08, 191.0],
  ["M9", 6.08, 229.0], ["M9", 6.08, 235.0], ["M9", 6.08, 241.0], ["M9", 6.08, 279.0],
  ["M9", 6.08, 285.0], ["M9", 6.08, 291.0], ["M9", 6.08, 329.0], ["M9", 6.08, 335.0],
  ["M9", 6.08, 341.0], ["M9", 56.08, 29.0], ["M9", 56.08, 35.0], ["M9", 56.08, 41.0],
  ["M9", 56.08, 79.0], ["M9", 56.08, 85.0], ["M9", 56.08, 91.0], ["M9", 56.08, 129.0],
  ["M9", 56.08, 135.0], ["M9", 56.08, 141.0], ["M9", 56.08, 179.0], ["M9", 56.08, 185.0],
  ["M9", 56.08, 191.0], ["M9", 56.08, 229.0], ["M9", 56.08, 235.0], ["M9", 56.08, 241.0],
  ["M9", 56.08, 279.0], ["M9", 56.08, 285.0], ["M9", 56.08, 291.0], ["M9", 56.08, 329.0],
  ["M9", 56.08, 335.0], ["M9", 56.08, 341.0], ["M9", 106.08, 29.0], ["M9", 106.08, 35.0],
  ["M9", 106.08, 41.0], ["M9", 106.08, 79.0], ["M9", 106.08, 85.0], ["M9", 106.08, 91.0],
  ["M9", 106.08, 129.0], ["M9", 106.08, 135.0], ["M9", 106.08, 141.0], ["M9", 106.08, 179.0],
  ["M9", 106.08, 185.0], ["M9", 106.08, 191.0], ["M9", 106.08, 229.0], ["M9", 106.08, 235.0],
  ["M9", 106.08, 241.0], ["M9", 106.08, 279.0], ["M9", 106.08, 285.0], ["M9", 106.08, 291.0],
  ["M9", 106.08, 329.0], ["M9", 106.08, 335.0], ["M9", 106.08, 341.0], ["M9", 156.08, 29.0],
  ["M9", 156.08, 35.0], ["M9", 156.08, 41.0], ["M9", 156.08, 79.0], ["M9", 156.08, 85.0],
  ["M9", 156.08, 91.0], ["M9", 156.08, 129.0], ["M9", 156.08, 135.0], ["M9", 156.08, 141.0],
  ["M9", 156.08, 179.0], ["M9", 156.08, 185.0], ["M9", 156.08, 191.0], ["M9", 156.08, 229.0],
  ["M9", 156.08, 235.0], ["M9", 156.08, 241.0], ["M9", 156.08, 279.0], ["M9", 156.08, 285.0],
  ["M9", 156.08, 291.0], ["M9", 156.08, 329.0], ["M9", 156.08, 335.0], ["M9", 156.08, 341.0],
  ["M9", 206.08, 29.0], ["M9", 206.08, 35.0], ["M9", 206.08, 41.0], ["M9", 206.08, 79.0],
  ["M9", 206.08, 85.0], ["M9", 206.08, 91.0], ["M9", 206.08, 129.0], ["M9", 206.08, 135.0],
  ["M9", 206.08, 141.0], ["M9", 206.08, 179.0], ["M9", 206.08, 185.0], ["M9", 206.08, 191.0],
  ["M9", 206.08, 229.0], ["M9", 206.08, 235.0], ["M9", 206.08, 241.0], ["M9", 206.08, 279.0],
  ["M9", 206.08, 285.0], ["M9", 206.08, 291.0], ["M9", 206.08, 329.0], ["M9", 206.08, 335.0],
  ["M9", 206.08, 341.0], ["M9", 256.08, 29.0], ["M9", 256.08, 35.0], ["M9", 256.08, 41.0],
  ["M9", 256.08, 79.0], ["M9", 256.08, 85.0], ["M9", 256.08, 91.0], ["M9", 256.08, 129.0],
  ["M9", 256.08, 135.0], ["M9", 256.08, 141.0], ["M9", 256.08, 179.0], ["M9", 256.08, 185.0],
  ["M9", 256.08, 191.0], ["M9", 256.08, 229.0], ["M9", 256.08, 235.0], ["M9", 256.08, 241.0],
  ["M9", 256.08, 279.0], ["M9", 256.08, 285.0], ["M9", 256.08, 291.0], ["M9", 256.08, 329.0],
  ["M9", 256.08, 335.0], ["M9", 256.08, 341.0], ["M9", 306.08, 29.0], ["M9", 306.08, 35.0],
  ["M9", 306.08, 41.0], ["M9", 306.08, 79.0], ["M9", 306.08, 85.0], ["M9", 306.08, 91.0],
  ["M9", 306.08, 129.0], ["M9", 306.08, 135.0], ["M9", 306.08, 141.0], ["M9", 306.08, 179.0],
  ["M9", 306.08, 185.0], ["M9", 306.08, 191.0], ["M9", 306.08, 229.0], ["M9", 306.08, 235.0],
  ["M9", 306.08, 241.0], ["M9", 306.08, 279.0], ["M9", 306.08, 285.0], ["M9", 306.08, 291.0],
  ["M9", 306.08, 329.0], ["M9", 306.08, 335.0], ["M9", 306.08, 341.0],
]
