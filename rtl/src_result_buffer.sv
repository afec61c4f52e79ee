// =============================================================================
// src_result_buffer.sv
// In-order result buffer and result port of one pipeline
// =============================================================================

module src_result_buffer
  import src_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_n_async,
  input  logic              scan_en,

  // Return crossbar
  input  logic              write,
  input  logic [SEQ_W-1:0]  write_seq,
  input  logic [DATA_W-1:0] write_data,
  input  logic              write_error,

  // Sequencer
  output logic              retire,

  // Result port
  output logic              res_valid,
  output logic [DATA_W-1:0] res_data,
  output logic              res_error
);

  // ---------------------------------------------------------------------------
  // Valid and error marks
  // ---------------------------------------------------------------------------
  logic [OUTSTANDING-1:0] valid;
  logic [OUTSTANDING-1:0] error;
  logic [SEQ_W-1:0]       head;
  logic                   read;
  logic                   read_q;
  logic                   error_q;
  logic                   marks_clk;

  assign read = valid[head];

  // The marks, the head and the read stage change only with a write, a read or a
  // result leaving. error_q also loads at write edges, which is harmless because
  // it is used only at the edge after a read.
  src_clock_gate u_marks_gate (
    .clk         (clk),
    .enable      (write | read | read_q | res_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (marks_clk)
  );

  always_ff @(posedge marks_clk) begin
    if (!rst_n) begin
      valid <= '0;
      error <= '0;
    end else begin
      if (read)
        valid[head] <= 1'b0;
      if (write) begin
        valid[write_seq] <= 1'b1;
        error[write_seq] <= write_error;
      end
    end
  end

  always_ff @(posedge marks_clk) begin
    if (!rst_n)
      head <= '0;
    else if (read)
      head <= head + 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Result RAM
  // ---------------------------------------------------------------------------
  logic [DATA_W-1:0] read_data;

  src_result_ram u_ram (
    .clk        (clk),
    .write      (write),
    .write_addr (write_seq),
    .write_data (write_data),
    .read       (read),
    .read_addr  (head),
    .read_data  (read_data)
  );

  // ---------------------------------------------------------------------------
  // Result port
  // ---------------------------------------------------------------------------
  logic port_clk;

  // An update counts as outstanding until the receiver has taken its result, one
  // edge after the edge that drives it, which keeps a margin of one on the limit.
  assign retire = res_valid;

  always_ff @(posedge marks_clk) begin
    if (!rst_n) begin
      read_q  <= 1'b0;
      error_q <= 1'b0;
    end else begin
      read_q  <= read;
      error_q <= error[head];
    end
  end

  // The valid flag takes the reset straight from the synchroniser, so that no
  // result leaves after the first edge of a core reset. The gate is open for that
  // edge whenever the flag is set.
  always_ff @(posedge marks_clk) begin
    if (!rst_n_async)
      res_valid <= 1'b0;
    else
      res_valid <= read_q;
  end

  src_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (read_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      res_data  <= '0;
      res_error <= 1'b0;
    end else begin
      res_data  <= read_data;
      res_error <= error_q;
    end
  end

endmodule
