// =============================================================================
// scan_slice_tb.sv
// Scan shift through the four slice chains
// =============================================================================

module scan_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 4;

  logic              clk;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic              done;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  src_slice dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .upd_slice   (2'd0),
    .upd_valid   ('0),
    .upd_bank    ('0),
    .upd_row     ('0),
    .upd_array   ('0),
    .upd_opcode  ('0),
    .upd_operand ('0),
    .upd_pipe    ('0),
    .upd_seq     ('0),
    .crd_valid   (),
    .ret_valid   (),
    .ret_seq     (),
    .ret_data    (),
    .ret_error   (),
    .ret_pop     ('0),
    .dsc_valid   (1'b0),
    .dsc_write   (1'b0),
    .dsc_addr    ('0),
    .dsc_wdata   ('0),
    .dsc_rdata   (),
    .wake        (1'b0),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift_check #(.CHAINS(CHAINS)) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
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

  initial begin
    wait (done);
    $finish;
  end

endmodule
