// =============================================================================
// src_bank_queue.sv
// Per-bank update FIFO with bypass
// =============================================================================

module src_bank_queue #(
  parameter int WIDTH = 62,
  parameter int DEPTH = 6,
  // 1: the head is a register loaded one edge ahead (1 GHz grade)
  parameter bit HEAD_REGISTER = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             push_first,
  input  logic [WIDTH-1:0] push_first_entry,
  input  logic             push_second,
  input  logic [WIDTH-1:0] push_second_entry,

  input  logic             arrive_any,
  input  logic             arrive_first,
  input  logic [WIDTH-1:0] arrive_first_entry,
  input  logic             arrive_second,
  input  logic [WIDTH-1:0] arrive_second_entry,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry,
  input  logic             pop,

  output logic             occupied
);

  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [PTR_W-1:0]            read_ptr;
  logic [PTR_W-1:0]            write_ptr;
  logic [COUNT_W-1:0]          count;

  logic [WIDTH-1:0]            stored;
  logic                        empty;
  logic [PTR_W-1:0]            second_slot;
  logic [1:0]                  arriving;
  logic [DEPTH-1:0]            entry_clk;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr, input int step);
    int sum;
    sum = int'(ptr) + step;
    if (sum >= DEPTH)
      sum = sum - DEPTH;
    return PTR_W'(sum);
  endfunction

  // ---------------------------------------------------------------------------
  // Head and bypass
  // ---------------------------------------------------------------------------
  assign empty      = (count == '0);
  assign occupied   = !empty;
  assign head_valid = !empty || push_first || push_second;

  if (!HEAD_REGISTER) begin : g_head_select
    always_comb begin
      stored = '0;
      for (int k = 0; k < DEPTH; k++)
        stored = stored | (storage[k] & {WIDTH{read_ptr == PTR_W'(k)}});
    end

    always_comb begin
      if (!empty)
        head_entry = stored;
      else if (push_first)
        head_entry = push_first_entry;
      else
        head_entry = push_second_entry;
    end
  end else begin : g_head_register
    // The head is loaded at the edge before it is needed, so the lane's issue
    // starts from a register instead of the storage read and the bypass. It
    // takes the entry behind a leaving head, or else the first update that
    // arrives for this bank. The late pop only opens the clock gate. An empty
    // queue loads on any update to the slice, which keeps the bank decode out
    // of the gate enable.
    logic [PTR_W-1:0] next_ptr;
    logic [WIDTH-1:0] behind;
    logic             second_valid;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] arrival;
    logic             head_load;
    logic             head_clk;

    assign next_ptr = advance(read_ptr, 1);

    always_comb begin
      behind = '0;
      for (int k = 0; k < DEPTH; k++)
        behind = behind | (storage[k] & {WIDTH{next_ptr == PTR_W'(k)}});
    end

    always_comb begin
      if (count > COUNT_W'(1))
        second = behind;
      else if ((count == COUNT_W'(1)) && push_first)
        second = push_first_entry;
      else
        second = push_second_entry;
    end

    assign second_valid = (count > COUNT_W'(1))
                       || ((count == COUNT_W'(1)) && (push_first || push_second))
                       || (push_first && push_second);
    assign arrival      = arrive_first ? arrive_first_entry : arrive_second_entry;
    assign head_load    = pop || (!head_valid && arrive_any);

    src_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (test_enable),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_entry <= second_valid ? second : arrival;
    end

    // Bypass head for the check below, read by nothing else
    always_comb begin
      stored = '0;
      for (int k = 0; k < DEPTH; k++)
        stored = stored | (storage[k] & {WIDTH{read_ptr == PTR_W'(k)}});
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  // Every push is stored, also one that leaves at once through the bypass; the
  // read pointer then steps over it. The entry write enables so never wait for
  // the lane's grant.
  assign second_slot = push_first ? advance(write_ptr, 1) : write_ptr;
  assign arriving    = {1'b0, push_first} + {1'b0, push_second};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (pop)
        read_ptr <= advance(read_ptr, 1);
      write_ptr <= advance(write_ptr, int'(arriving));
      count     <= count + COUNT_W'(arriving) - COUNT_W'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             take_first;
    logic             take_second;
    logic [WIDTH-1:0] value;

    assign take_first  = push_first && (write_ptr == PTR_W'(k));
    assign take_second = push_second && (second_slot == PTR_W'(k));

    src_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (take_first || take_second),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      if (take_first)
        value <= push_first_entry;
      else
        value <= push_second_entry;
    end

    assign storage[k] = value;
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
      assert (!pop || head_valid);
      assert (int'(count) + int'(arriving) - int'(pop) <= DEPTH);
      // the head register holds the entry that the bypass would select
      if (HEAD_REGISTER && head_valid)
        assert (head_entry == (!empty ? stored : (push_first ? push_first_entry : push_second_entry)));
    end
  end
`endif

endmodule
