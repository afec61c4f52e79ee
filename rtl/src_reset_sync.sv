// =============================================================================
// src_reset_sync.sv
// Reset synchroniser with scan bypass
// =============================================================================

module src_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first;
  logic second;

  // Asynchronous assertion and synchronous release. These two flip-flops are the
  // only ones with an asynchronous clear; the tester drives the reset directly in scan.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= 1'b1;
      second <= first;
    end
  end

  assign rst_n_out = scan_mode ? rst_n_in : second;

endmodule
