// =============================================================================
// src_bank_queue.sv
// Per-bank update FIFO with bypass
// =============================================================================

module src_bank_queue #(
  parameter int WIDTH = 62,
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             push_first,
  input  logic [WIDTH-1:0] push_first_entry,
  input  logic             push_second,
  input  logic [WIDTH-1:0] push_second_entry,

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

  logic                        empty;
  logic                        bypass;
  logic                        write_first;
  logic                        write_second;
  logic [PTR_W-1:0]            first_slot;
  logic [PTR_W-1:0]            second_slot;
  logic [1:0]                  write_count;
  logic                        storage_clk;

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
  assign bypass     = empty && pop;

  always_comb begin
    if (!empty)
      head_entry = storage[read_ptr];
    else if (push_first)
      head_entry = push_first_entry;
    else
      head_entry = push_second_entry;
  end

  // A bypassed head is the first pushing slot; only a second slot behind it is stored.
  always_comb begin
    write_first  = push_first && !bypass;
    write_second = push_second && !(bypass && !push_first);
    first_slot   = write_ptr;
    second_slot  = write_first ? advance(write_ptr, 1) : write_ptr;
    write_count  = {1'b0, write_first} + {1'b0, write_second};
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (pop && !empty)
        read_ptr <= advance(read_ptr, 1);
      write_ptr <= advance(write_ptr, int'(write_count));
      count     <= count + COUNT_W'(write_count) - COUNT_W'(pop && !empty);
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  src_clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (push_first || push_second),
    .test_enable (test_enable),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (write_first)
      storage[first_slot] <= push_first_entry;
    if (write_second)
      storage[second_slot] <= push_second_entry;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!pop || head_valid);
      assert (int'(count) + int'(write_count) - int'(pop && !empty) <= DEPTH);
    end
  end

endmodule
