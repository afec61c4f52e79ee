// =============================================================================
// src_result_queue.sv
// Result queue and reservations of one pipeline
// =============================================================================

module src_result_queue
  import src_pkg::*;
#(
  parameter int N_LANES = 2,
  parameter int PLACES  = RESULT_DEPTH
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,

  input  logic [N_LANES-1:0]               issue,
  output logic [N_LANES-1:0]               room,

  input  logic [N_LANES-1:0]               in_valid,
  input  logic [N_LANES-1:0][SEQ_W-1:0]    in_seq,
  input  logic [N_LANES-1:0][DATA_W-1:0]   in_data,
  input  logic [N_LANES-1:0]               in_error,

  output logic                             ret_valid,
  output logic [SEQ_W-1:0]                 ret_seq,
  output logic [DATA_W-1:0]                ret_data,
  output logic                             ret_error,
  input  logic                             ret_pop,

  output logic                             busy
);

  localparam int DEPTH    = PLACES - 1;
  localparam int RESULT_W = SEQ_W + DATA_W + 1;
  localparam int PTR_W    = $clog2(DEPTH);
  localparam int COUNT_W  = $clog2(PLACES + 1);

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr, input int step);
    int sum;
    sum = int'(ptr) + step;
    if (sum >= DEPTH)
      sum = sum - DEPTH;
    return PTR_W'(sum);
  endfunction

  // ---------------------------------------------------------------------------
  // Reservations
  // ---------------------------------------------------------------------------
  // Lane l may issue while used + l < PLACES, so the places stay sufficient even
  // when every lane issues for this pipeline in the same cycle.
  logic [COUNT_W-1:0] used;
  logic [COUNT_W-1:0] issued;

  always_comb begin
    issued = '0;
    for (int l = 0; l < N_LANES; l++)
      issued = issued + COUNT_W'(issue[l]);
  end

  always_comb begin
    for (int l = 0; l < N_LANES; l++)
      room[l] = (int'(used) + l < PLACES);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      used <= '0;
    else
      used <= used + issued - COUNT_W'(ret_pop && ret_valid);
  end

  // ---------------------------------------------------------------------------
  // Queue behind the head
  // ---------------------------------------------------------------------------
  // Every incoming result is written into the queue, also the one that goes
  // straight to the head, which is then skipped by the read pointer. This keeps
  // the late ret_pop away from the storage write enables.
  logic [DEPTH-1:0][RESULT_W-1:0] storage;
  logic [PTR_W-1:0]               read_ptr;
  logic [PTR_W-1:0]               write_ptr;
  logic [COUNT_W-1:0]             count;
  logic [COUNT_W-1:0]             arriving;
  logic [N_LANES-1:0][PTR_W-1:0]  slot;
  logic [RESULT_W-1:0]            first_in;
  logic [RESULT_W-1:0]            stored;
  logic                           take;
  logic                           queued;
  logic                           available;
  logic                           head_clk;

  always_comb begin
    int rank;
    rank     = 0;
    first_in = {in_seq[0], in_data[0], in_error[0]};
    for (int l = N_LANES - 1; l >= 0; l--) begin
      if (in_valid[l])
        first_in = {in_seq[l], in_data[l], in_error[l]};
    end
    for (int l = 0; l < N_LANES; l++) begin
      slot[l] = advance(write_ptr, rank);
      rank    = rank + int'(in_valid[l]);
    end
    arriving = COUNT_W'(rank);
  end

  assign take      = ret_pop || !ret_valid;
  assign queued    = (count != '0);
  assign available = queued || (arriving != '0);

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [N_LANES-1:0]  landing;
    logic [RESULT_W-1:0] incoming;
    logic [RESULT_W-1:0] value;
    logic                entry_clk;

    always_comb begin
      incoming = {in_seq[0], in_data[0], in_error[0]};
      for (int l = 0; l < N_LANES; l++) begin
        landing[l] = in_valid[l] && (slot[l] == PTR_W'(k));
        if (landing[l])
          incoming = {in_seq[l], in_data[l], in_error[l]};
      end
    end

    src_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (|landing),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= incoming;
    end

    assign storage[k] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      write_ptr <= advance(write_ptr, int'(arriving));
      read_ptr  <= advance(read_ptr, int'(take && available));
      count     <= count + arriving - COUNT_W'(take && available);
    end
  end

  always_comb begin
    stored = '0;
    for (int k = 0; k < DEPTH; k++)
      stored = stored | (storage[k] & {RESULT_W{read_ptr == PTR_W'(k)}});
  end

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------
  // The late ret_pop only opens the head's clock gate; the data select does not
  // depend on it.
  src_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      ret_valid <= 1'b0;
    else if (take)
      ret_valid <= available;
  end

  always_ff @(posedge head_clk) begin
    if (queued)
      {ret_seq, ret_data, ret_error} <= stored;
    else
      {ret_seq, ret_data, ret_error} <= first_in;
  end

  assign busy = ret_valid || (count != '0);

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
      assert (int'(used) <= PLACES);
      assert (int'(count) + int'(arriving) <= DEPTH);
      assert (!ret_pop || ret_valid);
    end
  end
`endif

endmodule
