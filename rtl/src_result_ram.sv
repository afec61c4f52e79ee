// =============================================================================
// src_result_ram.sv
// Result buffer wrapper, 64 entries of 64 bits
// =============================================================================

module src_result_ram (
  input  logic        clk,
  input  logic        write,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  // Both clocks stay ungated. The clock tree step hangs these pins on buffered
  // tree nets 30 to 95 ps ahead of the registers, and a gate in front of them
  // would leave no net that early.
  fakeregfile_64x64 u_ram (
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

endmodule
