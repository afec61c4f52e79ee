// =============================================================================
// scan_top_tb.sv
// Scan shift through the twenty cluster chains
// =============================================================================

module scan_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 20;

  logic              clk;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  // Chain 19 runs on pclk. Both clocks take the same shift clock, which is
  // what the tester applies in shift mode.
  src_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .pclk         (clk),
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

  scan_shift_check #(.CHAINS(CHAINS)) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Shift clock, 100 MHz
  // ---------------------------------------------------------------------------
  initial begin
    clk       = 0;
    scan_en   = 1;
    scan_mode = 1;
    forever #5 clk = ~clk;
  end

endmodule
