// =============================================================================
// scan_top_tb.sv
// Scan shift through the twenty cluster chains
// =============================================================================

module scan_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 20;

  logic              clk;
  logic              pclk;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic              core_done;
  logic              apb_done;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  src_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .pclk         (pclk),
    .presetn      (1'b1),
    .req0_valid   (1'b0),
    .req0_ready   (),
    .req0_array   ('0),
    .req0_index   ('0),
    .req0_operand ('0),
    .req0_opcode  ('0),
    .req1_valid   (1'b0),
    .req1_ready   (),
    .req1_array   ('0),
    .req1_index   ('0),
    .req1_operand ('0),
    .req1_opcode  ('0),
    .req2_valid   (1'b0),
    .req2_ready   (),
    .req2_array   ('0),
    .req2_index   ('0),
    .req2_operand ('0),
    .req2_opcode  ('0),
    .req3_valid   (1'b0),
    .req3_ready   (),
    .req3_array   ('0),
    .req3_index   ('0),
    .req3_operand ('0),
    .req3_opcode  ('0),
    .res0_valid   (),
    .res0_data    (),
    .res0_error   (),
    .res1_valid   (),
    .res1_data    (),
    .res1_error   (),
    .res2_valid   (),
    .res2_data    (),
    .res2_error   (),
    .res3_valid   (),
    .res3_data    (),
    .res3_error   (),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    ('0),
    .apb_pwdata   ('0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Chains 0 to 18 shift on clk and chain 19 on pclk
  scan_shift_check #(.CHAINS(19)) core_check (
    .clk      (clk),
    .scan_in  (scan_in[18:0]),
    .scan_out (scan_out[18:0]),
    .done     (core_done)
  );

  scan_shift_check #(.CHAINS(1), .FIRST(19), .LONGEST(1024)) apb_check (
    .clk      (pclk),
    .scan_in  (scan_in[19]),
    .scan_out (scan_out[19]),
    .done     (apb_done)
  );

  // ---------------------------------------------------------------------------
  // Shift clocks
  // ---------------------------------------------------------------------------
  // pclk shifts at a third of the rate of clk and out of phase with it, so a
  // flop of one clock on a chain of the other breaks that chain.
  initial begin
    clk       = 0;
    scan_en   = 1;
    scan_mode = 1;
    forever #5 clk = ~clk;
  end

  initial begin
    pclk = 0;
    #7;
    forever #15 pclk = ~pclk;
  end

  initial begin
    wait (core_done && apb_done);
    $finish;
  end

endmodule
