// =============================================================================
// src_writeback.sv
// Per-bank write-back buffer with coalescing and drain
// =============================================================================

module src_writeback
  import src_pkg::*;
#(
  parameter int DEPTH    = WB_DEPTH,
  parameter int INFLIGHT = 3
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,

  input  logic                              write_valid,
  input  logic [ROW_W-1:0]                  write_row,
  input  logic [DATA_W-1:0]                 write_data,

  input  logic                              bank_read,
  input  logic [INFLIGHT-1:0]               inflight_valid,
  input  logic [INFLIGHT-1:0][ROW_W-1:0]    inflight_row,

  output logic [DEPTH-1:0]                  place_valid,
  output logic [DEPTH-1:0][ROW_W-1:0]       place_row,
  output logic [DEPTH-1:0][DATA_W-1:0]      place_data,

  output logic                              drain,
  output logic [ROW_W-1:0]                  drain_row,
  output logic [DATA_W-1:0]                 drain_data
);

  logic [DEPTH-1:0] hit;
  logic [DEPTH-1:0] allocate;
  logic [DEPTH-1:0] take;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] drain_select;
  logic             any_hit;

  // ---------------------------------------------------------------------------
  // Coalescing write
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < DEPTH; k++)
      hit[k] = place_valid[k] && (place_row[k] == write_row);
    any_hit = |hit;
  end

  always_comb begin
    logic found;
    found    = 1'b0;
    allocate = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (!place_valid[k] && !found) begin
        allocate[k] = 1'b1;
        found       = 1'b1;
      end
    end
  end

  assign take = write_valid ? (any_hit ? hit : allocate) : '0;

  // ---------------------------------------------------------------------------
  // Drain
  // ---------------------------------------------------------------------------
  // A place whose row still has an op in flight is kept, so that op finds it on
  // its own write.
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      eligible[k] = place_valid[k];
      for (int j = 0; j < INFLIGHT; j++) begin
        if (inflight_valid[j] && (inflight_row[j] == place_row[k]))
          eligible[k] = 1'b0;
      end
    end
  end

  always_comb begin
    logic found;
    found        = 1'b0;
    drain_select = '0;
    drain_row    = place_row[0];
    drain_data   = place_data[0];
    for (int k = 0; k < DEPTH; k++) begin
      if (eligible[k] && !found) begin
        drain_select[k] = !bank_read;
        drain_row       = place_row[k];
        drain_data      = place_data[k];
        found           = 1'b1;
      end
    end
  end

  assign drain = |drain_select;

  // ---------------------------------------------------------------------------
  // Places
  // ---------------------------------------------------------------------------
  // A write on the edge of a drain keeps the place valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= '0;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (take[k])
          place_valid[k] <= 1'b1;
        else if (drain_select[k])
          place_valid[k] <= 1'b0;
      end
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_place
    logic [ROW_W-1:0]  row;
    logic [DATA_W-1:0] data;
    logic              place_clk;

    src_clock_gate u_place_gate (
      .clk         (clk),
      .enable      (take[k]),
      .test_enable (test_enable),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      row  <= write_row;
      data <= write_data;
    end

    assign place_row[k]  = row;
    assign place_data[k] = data;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
`ifndef SYNTHESIS
  // The checks hold from the first reset on. From a random start the state
  // means nothing until the reset has acted, and the slice's reset arrives
  // from the top's reset register some cycles after the top's own.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!write_valid || (take != '0));
      assert (!write_valid || !(|(take & drain_select)));
      assert ((hit & (hit - 1'b1)) == '0);
    end
  end
`endif

endmodule
