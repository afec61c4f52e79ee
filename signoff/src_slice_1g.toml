# =============================================================================
# src_slice_1g.toml
# Sign-off configuration of the 1 GHz bank slice
# =============================================================================
include = "signoff/src_slice_1g.limits.toml"
design  = "designs/src_slice_1g.json"

[files]
synth = "build/1g/src_slice/synth/src_slice.v"
def   = "build/1g/src_slice/final/src_slice.def"
gds   = "build/1g/src_slice/final/src_slice.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/src_slice_1g.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/src_slice_1g.shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# -----------------------------------------------------------------------------
# Port budgets, the slice's share of each spine crossing at 1 GHz
# -----------------------------------------------------------------------------
[[timing.port]]
name     = ["upd_*", "dsc_valid", "dsc_write", "dsc_addr", "dsc_wdata", "scan_en", "scan_mode"]
modes    = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name     = ["scan_in[0]"]
modes    = ["func"]
input_ns = [0.05, 0.72]

[[timing.port]]
name     = ["scan_in"]
modes    = ["func"]
input_ns = [0.015, 0.72]

[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.315]

[[timing.port]]
name     = ["wake"]
modes    = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name     = ["ret_pop"]
modes    = ["func"]
input_ns = [0.0, 0.66]

[[timing.port]]
name      = ["crd_valid", "dsc_rdata"]
modes     = ["func"]
output_ns = [0.0, 0.63]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.70]

[[timing.port]]
name      = ["ret_valid", "ret_seq", "ret_data", "ret_error"]
modes     = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name      = ["scan_in[0]"]
modes     = ["shift"]
input_ns  = [0.05, 5.0]

[[timing.port]]
name      = ["scan_in"]
modes     = ["shift"]
input_ns  = [0.015, 5.0]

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
# Second bench
# -----------------------------------------------------------------------------
# The skid order, lane and bank rate tests of the top, with the slice as
# u_slice0 as in the design's bench.
[[extra_bench]]
top      = "src_skid_tb"
files    = ["rtl/src_top.sv", "rtl/src_request_port.sv", "rtl/src_sequencer.sv",
            "rtl/src_allocator.sv", "rtl/src_merge_queue.sv", "rtl/src_return_crossbar.sv",
            "rtl/src_result_buffer.sv", "rtl/src_result_ram.sv", "rtl/src_apb.sv",
            "rtl/src_reset_ctrl.sv", "rtl/src_reset_sync.sv", "rtl/src_sync.sv",
            "rtl/models/fakeregfile_64x64.v", "tb/src_ref_model.sv", "tb/src_skid_tb.sv"]
plusargs = ["+test=skid_head +seed=1", "+test=lanes +seed=2", "+test=banks +seed=3"]

# The meter refresh tests of the top, with the same slice
[[extra_bench]]
top      = "src_refresh_tb"
files    = ["rtl/src_top.sv", "rtl/src_request_port.sv", "rtl/src_sequencer.sv",
            "rtl/src_allocator.sv", "rtl/src_merge_queue.sv", "rtl/src_return_crossbar.sv",
            "rtl/src_result_buffer.sv", "rtl/src_result_ram.sv", "rtl/src_apb.sv",
            "rtl/src_reset_ctrl.sv", "rtl/src_reset_sync.sv", "rtl/src_sync.sv",
            "rtl/models/fakeregfile_64x64.v", "tb/src_ref_model.sv", "tb/src_refresh_tb.sv"]
plusargs = ["+test=refresh_disabled +seed=1", "+test=refresh_wrap +seed=2", "+test=refresh_counter +seed=3",
            "+test=refresh_rows +seed=4"]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Power is taken over the bench's uniform window, from the workload run's
# FIGURE lines: 8,000 cycles of full load, with the bring-up, the clear, the
# descriptor writes and the drain left out.
[power]
from_ns = "uniform_start_ns"
to_ns   = "uniform_end_ns"
