// =============================================================================
// fakeregfile_64x64.v
// Simulation model of the result buffer macro
// =============================================================================

// One write port and one read port, both on rising edges. A read at the edge of a write
// to the same address returns the old word. With the read enable low the output is unknown.
module fakeregfile_64x64 (
  output reg  [63:0] rdata_out,
  input  wire [5:0]  raddr_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  waddr_in,
  input  wire        wclk,
  input  wire [63:0] wdata_in,
  input  wire        wen_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule
