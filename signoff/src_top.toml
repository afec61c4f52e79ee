# =============================================================================
# src_top.toml
# Sign-off configuration of the cluster top
# =============================================================================
include  = "signoff/src_top.limits.toml"
design   = "designs/src_top.json"

# The top reads four slices and their views, and its checks take about twice a
# slice's time.
patience = 2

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
lef  = "build/src_slice/views/src_slice.lef"
gds  = "build/src_slice/final/src_slice.gds"
lib  = { slow = "build/src_slice/views/src_slice_ss.lib", typical = "build/src_slice/views/src_slice_tt.lib", fast = "build/src_slice/views/src_slice_ff.lib" }

# -----------------------------------------------------------------------------
# Scan added by the flow
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports only"

# -----------------------------------------------------------------------------
# Second bench and planted fault
# -----------------------------------------------------------------------------
# The locked bench holds its twelve runs, so the skid order, lane and bank
# rate tests stand in a second bench.
[[extra_bench]]
top      = "src_skid_tb"
files    = ["tb/src_ref_model.sv", "tb/src_skid_tb.sv"]
plusargs = ["+test=skid_head +seed=1", "+test=lanes +seed=2", "+test=banks +seed=3"]

# The meter refresh of an entry in a disabled array, of an entry that wraps,
# of counter entries under an enabled meter array and of every row's tag
[[extra_bench]]
top      = "src_refresh_tb"
files    = ["tb/src_ref_model.sv", "tb/src_refresh_tb.sv"]
plusargs = ["+test=refresh_disabled +seed=1", "+test=refresh_wrap +seed=2", "+test=refresh_counter +seed=3",
            "+test=refresh_rows +seed=4"]

# The bench check runs the locked bench alone, so the fault is judged by the
# second bench's own runs.
[[fault]]
patch   = "tests/faults/skid_head_never_blocked.patch"
command = "make bench-extra"
says    = "BENCH FAIL"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
# Handshake synchronizers
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request"]
to     = ["u_apb.u_request_sync.first"]
reason = "APB request of the four-phase handshake, held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.acknowledge"]
to     = ["u_apb.u_acknowledge_sync.first"]
reason = "core acknowledge of the four-phase handshake, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_ctrl.core_ready"]
to     = ["u_apb.u_ready_sync.first"]
reason = "core ready level read in the APB status register, which may lag the core by four pclk cycles"

# Handshake data on gated clocks
[[crossing]]
scheme   = "qualified"
from     = ["u_apb.cross_addr", "u_apb.cross_write", "u_apb.cross_wdata"]
to       = ["u_apb.dsc_addr", "u_apb.dsc_write", "u_apb.dsc_wdata"]
gated_by = ["u_apb.u_dsc_gate"]
reason   = "loaded at the edge where the request rises and held until the acknowledge is seen, taken in the first step after the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_apb.cross_rdata", "u_apb.cross_error"]
to       = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
gated_by = ["u_apb.u_prdata_gate"]
reason   = "loaded at the edge where the acknowledge rises and held until the next answer, taken in the cycle that sees the synchronized acknowledge"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_ctrl.u_core_sync.first", "u_reset_ctrl.u_core_sync.second"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through two stages on clk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_reset_ctrl.u_apb_sync.first", "u_reset_ctrl.u_apb_sync.second"]
modes  = ["func"]
reason = "APB reset, asserted asynchronously and released through two stages on pclk"

# Core reset through the synthesized scan bypass
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_reset_ctrl.core_rst_n", "u_reset_ctrl.slice_rst_n", "g_result[*].u_buffer.res_valid",
          "g_port[*].u_port.*", "u_sequencer.*", "u_allocator.wake"]
modes  = ["func"]
reason = """Synthesis maps the bypass mux of u_core_sync to an OA222 that keeps the redundant \
term (!rst_n | !second) beside !second. With scan_mode at 0 the mux output equals the second \
stage, so rst_n reaches req_ready's accept logic, the valid flags and the registered resets \
only through the synchronizer."""

# -----------------------------------------------------------------------------
# Supply
# -----------------------------------------------------------------------------
# The mesh is fed from bumps, a VDD and a VSS bump every 50 um in each
# direction on a staggered grid. Each bump is given as three points along its
# M9 strap, 6 um apart, under a 16 um pad.
# Power is taken over the bench's uniform window, from the workload run's
# FIGURE lines: 8,000 cycles of full load, with the bring-up, the clear, the
# descriptor writes and the drain left out.
[power]
from_ns = "uniform_start_ns"
to_ns   = "uniform_end_ns"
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
