// =============================================================================
// src_return_crossbar.sv
// Round-robin return of slice results per pipeline
// =============================================================================

module src_return_crossbar
  import src_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // Slices
  input  logic [SLICES-1:0][PIPES-1:0]              ret_valid,
  input  logic [SLICES-1:0][PIPES-1:0][SEQ_W-1:0]   ret_seq,
  input  logic [SLICES-1:0][PIPES-1:0][DATA_W-1:0]  ret_data,
  input  logic [SLICES-1:0][PIPES-1:0]              ret_error,
  output logic [SLICES-1:0][PIPES-1:0]              ret_pop,

  // Result buffers
  output logic [PIPES-1:0]                          write,
  output logic [PIPES-1:0][SEQ_W-1:0]               write_seq,
  output logic [PIPES-1:0][DATA_W-1:0]              write_data,
  output logic [PIPES-1:0]                          write_error
);

  // ---------------------------------------------------------------------------
  // Arbiters
  // ---------------------------------------------------------------------------
  // mask[p] holds the slices after the last one granted. The pop goes back into
  // the slice in the same cycle, so the request-to-grant logic is kept to two
  // first-one finders and a select.
  logic [PIPES-1:0][SLICES-1:0] mask;
  logic [PIPES-1:0][SLICES-1:0] request;
  logic [PIPES-1:0][SLICES-1:0] masked;
  logic [PIPES-1:0][SLICES-1:0] grant;

  function automatic logic [SLICES-1:0] first_one(logic [SLICES-1:0] value);
    logic [SLICES-1:0] lower;
    lower = '0;
    for (int s = 0; s < SLICES; s++) begin
      first_one[s] = value[s] & ~|lower;
      lower[s]     = value[s];
    end
  endfunction

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      for (int s = 0; s < SLICES; s++)
        request[p][s] = ret_valid[s][p];
      masked[p] = request[p] & mask[p];
      grant[p]  = (|masked[p]) ? first_one(masked[p]) : first_one(request[p]);
      for (int s = 0; s < SLICES; s++)
        ret_pop[s][p] = grant[p][s];
    end
  end

  logic mask_clk;

  src_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (!rst_n || (|ret_valid)),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n) begin
      mask <= '1;
    end else begin
      for (int p = 0; p < PIPES; p++)
        if (|grant[p])
          for (int s = 0; s < SLICES; s++)
            mask[p][s] <= |(grant[p] & SLICES'((1 << s) - 1));
    end
  end

  // ---------------------------------------------------------------------------
  // Result select
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      write[p]       = |grant[p];
      write_seq[p]   = '0;
      write_data[p]  = '0;
      write_error[p] = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        if (grant[p][s]) begin
          write_seq[p]   = write_seq[p]   | ret_seq[s][p];
          write_data[p]  = write_data[p]  | ret_data[s][p];
          write_error[p] = write_error[p] | ret_error[s][p];
        end
      end
    end
  end

endmodule
