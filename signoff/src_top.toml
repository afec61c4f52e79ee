# =============================================================================
# src_top.toml
# Sign-off configuration of the cluster top
# =============================================================================
include = "signoff/src_top.limits.toml"
design  = "designs/src_top.json"

[files]
synth = "build/src_top/synth/src_top.v"
def   = "build/src_top/pnr/7_detail_place.def"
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
