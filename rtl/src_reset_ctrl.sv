// =============================================================================
// src_reset_ctrl.sv
// Reset synchronisers, slice resets and the clear counter
// =============================================================================

module src_reset_ctrl
  import src_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pclk,
  input  logic              presetn,
  input  logic              scan_mode,
  input  logic              scan_en,
  output logic              core_rst_n_async,
  output logic              core_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              core_ready,
  output logic              apb_rst_n
);

  // ---------------------------------------------------------------------------
  // Synchronisers
  // ---------------------------------------------------------------------------
  src_reset_sync u_core_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_async)
  );

  src_reset_sync u_apb_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Registered core resets
  // ---------------------------------------------------------------------------
  // One copy per slice, so that each can be placed at its slice's pin field. The
  // top's own logic takes its copy at the same edge as the slices. These follow
  // the synchroniser in every cycle and stay on the ungated clock.
  always_ff @(posedge clk) begin
    core_rst_n  <= core_rst_n_async;
    slice_rst_n <= {SLICES{core_rst_n_async}};
  end

  // ---------------------------------------------------------------------------
  // Clear counter
  // ---------------------------------------------------------------------------
  // The slices clear for CLEAR_CYCLES after their reset rises. Eight cycles of
  // margin cover the slices' own reset registers.
  localparam int CLEAR_MARGIN = 8;
  localparam int CLEAR_LAST   = CLEAR_CYCLES + CLEAR_MARGIN - 1;
  localparam int COUNT_W      = $clog2(CLEAR_LAST + 1);

  logic [COUNT_W-1:0] clear_count;
  logic               clear_clk;

  src_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (!core_rst_n || !core_ready),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (!core_rst_n) begin
      clear_count <= '0;
      core_ready  <= 1'b0;
    end else if (!core_ready) begin
      clear_count <= clear_count + 1'b1;
      core_ready  <= (clear_count == COUNT_W'(CLEAR_LAST));
    end
  end

endmodule
