# =============================================================================
# release_1_1/src_slice.toml
# Sign-off configuration of the bank slice partition of release 1.1, the
# metal-only patch of release 1.0's routed slice. It is signoff/src_slice.toml
# of commit d0e6c4e, where it runs; no make target or continuous-integration
# step of a later checkout reads it.
# =============================================================================
include = "signoff/src_slice.limits.toml"
design  = "designs/src_slice.json"

# Release 1.1: the layout of release 1.0 with a metal-only patch, judged
# against the function of release 1.1
[files]
synth = "build/src_slice/synth_1_1/src_slice.v"
def   = "build/src_slice/final/src_slice.def"
gds   = "build/src_slice/final/src_slice.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/src_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/src_slice.shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# -----------------------------------------------------------------------------
# Port budgets, the slice's share of each spine crossing
# -----------------------------------------------------------------------------
[[timing.port]]
name     = ["upd_*", "dsc_valid", "dsc_write", "dsc_addr", "dsc_wdata", "scan_en", "scan_mode", "scan_in"]
modes    = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name     = ["wake"]
modes    = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name     = ["ret_pop"]
modes    = ["func"]
input_ns = [0.0, 0.70]

[[timing.port]]
name      = ["crd_valid", "dsc_rdata", "scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.70]

[[timing.port]]
name      = ["ret_valid", "ret_seq", "ret_data", "ret_error"]
modes     = ["func"]
output_ns = [0.0, 0.85]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# -----------------------------------------------------------------------------
# Scan added by the flow
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports only"

# -----------------------------------------------------------------------------
# Metal-only patch of release 1.1
# -----------------------------------------------------------------------------
# The start is the routed and filled slice of release 1.0, as the base flow
# rebuilds it.
[frozen]
start  = "build/src_slice/pnr/12_fill.def"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "release 1.1 changes the error decision of both lanes by spare gates and new wires only"

# The patch adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
