// =============================================================================
// src_top.sv
// Register cluster top level with four slices
// =============================================================================

module src_top
  import src_pkg::*;
#(
  // 1: the 1 GHz grade of release 2.0; 0: the 900 MHz grade
  parameter bit GRADE_1G = GRADE_1G_DEFAULT
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pclk,
  input  logic                  presetn,

  // Request ports
  input  logic                  req0_valid,
  output logic                  req0_ready,
  input  logic [ARRAY_W-1:0]    req0_array,
  input  logic [INDEX_W-1:0]    req0_index,
  input  logic [OPERAND_W-1:0]  req0_operand,
  input  logic [OPCODE_W-1:0]   req0_opcode,

  input  logic                  req1_valid,
  output logic                  req1_ready,
  input  logic [ARRAY_W-1:0]    req1_array,
  input  logic [INDEX_W-1:0]    req1_index,
  input  logic [OPERAND_W-1:0]  req1_operand,
  input  logic [OPCODE_W-1:0]   req1_opcode,

  input  logic                  req2_valid,
  output logic                  req2_ready,
  input  logic [ARRAY_W-1:0]    req2_array,
  input  logic [INDEX_W-1:0]    req2_index,
  input  logic [OPERAND_W-1:0]  req2_operand,
  input  logic [OPCODE_W-1:0]   req2_opcode,

  input  logic                  req3_valid,
  output logic                  req3_ready,
  input  logic [ARRAY_W-1:0]    req3_array,
  input  logic [INDEX_W-1:0]    req3_index,
  input  logic [OPERAND_W-1:0]  req3_operand,
  input  logic [OPCODE_W-1:0]   req3_opcode,

  // Result ports
  output logic                  res0_valid,
  output logic [DATA_W-1:0]     res0_data,
  output logic                  res0_error,

  output logic                  res1_valid,
  output logic [DATA_W-1:0]     res1_data,
  output logic                  res1_error,

  output logic                  res2_valid,
  output logic [DATA_W-1:0]     res2_data,
  output logic                  res2_error,

  output logic                  res3_valid,
  output logic [DATA_W-1:0]     res3_data,
  output logic                  res3_error,

  // APB
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [WORD_W-1:0]     apb_pwdata,
  output logic [WORD_W-1:0]     apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // Scan
  input  logic                  scan_en,
  input  logic                  scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]           scan_out
);

  // ---------------------------------------------------------------------------
  // Port bundles
  // ---------------------------------------------------------------------------
  logic [PIPES-1:0]                req_valid;
  logic [PIPES-1:0]                req_ready;
  logic [PIPES-1:0][ARRAY_W-1:0]   req_array;
  logic [PIPES-1:0][INDEX_W-1:0]   req_index;
  logic [PIPES-1:0][OPERAND_W-1:0] req_operand;
  logic [PIPES-1:0][OPCODE_W-1:0]  req_opcode;
  logic [PIPES-1:0]                res_valid;
  logic [PIPES-1:0][DATA_W-1:0]    res_data;
  logic [PIPES-1:0]                res_error;

  assign req_valid   = {req3_valid,   req2_valid,   req1_valid,   req0_valid};
  assign req_array   = {req3_array,   req2_array,   req1_array,   req0_array};
  assign req_index   = {req3_index,   req2_index,   req1_index,   req0_index};
  assign req_operand = {req3_operand, req2_operand, req1_operand, req0_operand};
  assign req_opcode  = {req3_opcode,  req2_opcode,  req1_opcode,  req0_opcode};

  assign {req3_ready, req2_ready, req1_ready, req0_ready} = req_ready;
  assign {res3_valid, res2_valid, res1_valid, res0_valid} = res_valid;
  assign {res3_data,  res2_data,  res1_data,  res0_data}  = res_data;
  assign {res3_error, res2_error, res1_error, res0_error} = res_error;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic              core_rst_n_async;
  logic              core_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic              core_ready;
  logic              apb_rst_n;

  src_reset_ctrl u_reset_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .core_rst_n_async (core_rst_n_async),
    .core_rst_n       (core_rst_n),
    .slice_rst_n      (slice_rst_n),
    .core_ready       (core_ready),
    .apb_rst_n        (apb_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Request ports and skids
  // ---------------------------------------------------------------------------
  logic [PIPES-1:0][SEQ_W-1:0]                   seq;
  logic [PIPES-1:0]                              allow_next;
  logic [PIPES-1:0]                              allow_accept;
  logic [PIPES-1:0]                              allow_hold;
  logic [PIPES-1:0]                              go;
  logic [PIPES-1:0][1:0]                         rank;
  logic [PIPES-1:0]                              accept;
  logic [PIPES-1:0][SKID_DEPTH-1:0]              slot_valid;
  logic [PIPES-1:0][SKID_DEPTH-1:0]              slot_write;
  logic [PIPES-1:0]                              arrival_head;
  logic [PIPES-1:0]                              arrival_behind;
  logic [PIPES-1:0][SKID_DEPTH-1:0]              head_slot;
  logic [PIPES-1:0][SKID_DEPTH-1:0][SLICE_W-1:0] slot_slice;
  logic [PIPES-1:0][SLICES-1:0]                  head_slice_select;
  logic [PIPES-1:0][BANK_W-1:0]                  head_bank;
  logic [PIPES-1:0][BANKS-1:0]                   head_bank_select;
  logic [PIPES-1:0][ROW_W-1:0]                   head_row;
  logic [PIPES-1:0][ARRAY_W-1:0]                 head_array;
  logic [PIPES-1:0][OPCODE_W-1:0]                head_opcode;
  logic [PIPES-1:0][OPERAND_W-1:0]               head_operand;
  logic [PIPES-1:0][SEQ_W-1:0]                   head_seq;
  logic [PIPES-1:0][SLICE_W-1:0]                 accept_slice;

  for (genvar p = 0; p < PIPES; p++) begin : g_port
    src_request_port #(
      .GRADE_1G (GRADE_1G)
    ) u_port (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .rst_n_async       (core_rst_n_async),
      .scan_en           (scan_en),
      .core_ready        (core_ready),
      .req_valid         (req_valid[p]),
      .req_ready         (req_ready[p]),
      .req_array         (req_array[p]),
      .req_index         (req_index[p]),
      .req_operand       (req_operand[p]),
      .req_opcode        (req_opcode[p]),
      .seq               (seq[p]),
      .allow_next        (allow_next[p]),
      .allow_accept      (allow_accept[p]),
      .allow_hold        (allow_hold[p]),
      .pop               (go[p]),
      .accept            (accept[p]),
      .slot_valid        (slot_valid[p]),
      .slot_write        (slot_write[p]),
      .arrival_head      (arrival_head[p]),
      .arrival_behind    (arrival_behind[p]),
      .head_slot         (head_slot[p]),
      .slot_slice        (slot_slice[p]),
      .head_slice_select (head_slice_select[p]),
      .head_bank         (head_bank[p]),
      .head_bank_select  (head_bank_select[p]),
      .head_row          (head_row[p]),
      .head_array        (head_array[p]),
      .head_opcode       (head_opcode[p]),
      .head_operand      (head_operand[p]),
      .head_seq          (head_seq[p])
    );

    assign accept_slice[p] = req_index[p][SLICE_W-1:0];
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]            space;
  logic [PIPES-1:0]             retire;

  src_sequencer #(
    .GRADE_1G (GRADE_1G)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .arrival_head      (arrival_head),
    .arrival_behind    (arrival_behind),
    .accept            (accept),
    .slot_valid        (slot_valid),
    .slot_write        (slot_write),
    .head_slot         (head_slot),
    .slot_slice        (slot_slice),
    .accept_slice      (accept_slice),
    .seq               (seq),
    .allow_next        (allow_next),
    .allow_accept      (allow_accept),
    .allow_hold        (allow_hold),
    .space             (space),
    .go                (go),
    .rank              (rank),
    .head_slice_select (head_slice_select),
    .retire            (retire)
  );

  // ---------------------------------------------------------------------------
  // Allocator
  // ---------------------------------------------------------------------------
  logic                                dsc_wake;
  logic [SLICES-1:0]                   wake;
  logic [SLICES-1:0][1:0]              upd_valid;
  logic [SLICES-1:0][2*BANK_W-1:0]     upd_bank;
  logic [SLICES-1:0][2*ROW_W-1:0]      upd_row;
  logic [SLICES-1:0][2*ARRAY_W-1:0]    upd_array;
  logic [SLICES-1:0][2*OPCODE_W-1:0]   upd_opcode;
  logic [SLICES-1:0][2*OPERAND_W-1:0]  upd_operand;
  logic [SLICES-1:0][2*PIPE_W-1:0]     upd_pipe;
  logic [SLICES-1:0][2*SEQ_W-1:0]      upd_seq;
  logic [SLICES-1:0][BANKS-1:0]        crd_valid;

  src_allocator #(
    .GRADE_1G (GRADE_1G)
  ) u_allocator (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .accept            (accept),
    .accept_slice      (accept_slice),
    .slot_valid        (slot_valid),
    .slot_slice        (slot_slice),
    .go                (go),
    .rank              (rank),
    .head_slice_select (head_slice_select),
    .head_bank         (head_bank),
    .head_bank_select  (head_bank_select),
    .head_row          (head_row),
    .head_array        (head_array),
    .head_opcode       (head_opcode),
    .head_operand      (head_operand),
    .head_seq          (head_seq),
    .space             (space),
    .dsc_wake          (dsc_wake),
    .wake              (wake),
    .upd_valid         (upd_valid),
    .upd_bank          (upd_bank),
    .upd_row           (upd_row),
    .upd_array         (upd_array),
    .upd_opcode        (upd_opcode),
    .upd_operand       (upd_operand),
    .upd_pipe          (upd_pipe),
    .upd_seq           (upd_seq),
    .crd_valid         (crd_valid)
  );

  // ---------------------------------------------------------------------------
  // APB block
  // ---------------------------------------------------------------------------
  logic                  dsc_valid;
  logic                  dsc_write;
  logic [DSC_ADDR_W-1:0] dsc_addr;
  logic [WORD_W-1:0]     dsc_wdata;
  // Only u_slice0's copy is read back.
  // verilator lint_off UNUSEDSIGNAL
  logic [SLICES-1:0][WORD_W-1:0] dsc_rdata;
  // verilator lint_on UNUSEDSIGNAL

  src_apb u_apb (
    .pclk        (pclk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .core_ready  (core_ready),
    .dsc_wake    (dsc_wake),
    .dsc_valid   (dsc_valid),
    .dsc_write   (dsc_write),
    .dsc_addr    (dsc_addr),
    .dsc_wdata   (dsc_wdata),
    .dsc_rdata   (dsc_rdata[0]),
    .scan_en     (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0][PIPES-1:0]              ret_valid;
  logic [SLICES-1:0][PIPES-1:0][SEQ_W-1:0]   ret_seq;
  logic [SLICES-1:0][PIPES-1:0][DATA_W-1:0]  ret_data;
  logic [SLICES-1:0][PIPES-1:0]              ret_error;
  logic [SLICES-1:0][PIPES-1:0]              ret_pop;

  src_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_rst_n[0]),
    .upd_slice   (2'd0),
    .upd_valid   (upd_valid[0]),
    .upd_bank    (upd_bank[0]),
    .upd_row     (upd_row[0]),
    .upd_array   (upd_array[0]),
    .upd_opcode  (upd_opcode[0]),
    .upd_operand (upd_operand[0]),
    .upd_pipe    (upd_pipe[0]),
    .upd_seq     (upd_seq[0]),
    .crd_valid   (crd_valid[0]),
    .ret_valid   (ret_valid[0]),
    .ret_seq     (ret_seq[0]),
    .ret_data    (ret_data[0]),
    .ret_error   (ret_error[0]),
    .ret_pop     (ret_pop[0]),
    .dsc_valid   (dsc_valid),
    .dsc_write   (dsc_write),
    .dsc_addr    (dsc_addr),
    .dsc_wdata   (dsc_wdata),
    .dsc_rdata   (dsc_rdata[0]),
    .wake        (wake[0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  src_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_rst_n[1]),
    .upd_slice   (2'd1),
    .upd_valid   (upd_valid[1]),
    .upd_bank    (upd_bank[1]),
    .upd_row     (upd_row[1]),
    .upd_array   (upd_array[1]),
    .upd_opcode  (upd_opcode[1]),
    .upd_operand (upd_operand[1]),
    .upd_pipe    (upd_pipe[1]),
    .upd_seq     (upd_seq[1]),
    .crd_valid   (crd_valid[1]),
    .ret_valid   (ret_valid[1]),
    .ret_seq     (ret_seq[1]),
    .ret_data    (ret_data[1]),
    .ret_error   (ret_error[1]),
    .ret_pop     (ret_pop[1]),
    .dsc_valid   (dsc_valid),
    .dsc_write   (dsc_write),
    .dsc_addr    (dsc_addr),
    .dsc_wdata   (dsc_wdata),
    .dsc_rdata   (dsc_rdata[1]),
    .wake        (wake[1]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  src_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_rst_n[2]),
    .upd_slice   (2'd2),
    .upd_valid   (upd_valid[2]),
    .upd_bank    (upd_bank[2]),
    .upd_row     (upd_row[2]),
    .upd_array   (upd_array[2]),
    .upd_opcode  (upd_opcode[2]),
    .upd_operand (upd_operand[2]),
    .upd_pipe    (upd_pipe[2]),
    .upd_seq     (upd_seq[2]),
    .crd_valid   (crd_valid[2]),
    .ret_valid   (ret_valid[2]),
    .ret_seq     (ret_seq[2]),
    .ret_data    (ret_data[2]),
    .ret_error   (ret_error[2]),
    .ret_pop     (ret_pop[2]),
    .dsc_valid   (dsc_valid),
    .dsc_write   (dsc_write),
    .dsc_addr    (dsc_addr),
    .dsc_wdata   (dsc_wdata),
    .dsc_rdata   (dsc_rdata[2]),
    .wake        (wake[2]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  src_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_rst_n[3]),
    .upd_slice   (2'd3),
    .upd_valid   (upd_valid[3]),
    .upd_bank    (upd_bank[3]),
    .upd_row     (upd_row[3]),
    .upd_array   (upd_array[3]),
    .upd_opcode  (upd_opcode[3]),
    .upd_operand (upd_operand[3]),
    .upd_pipe    (upd_pipe[3]),
    .upd_seq     (upd_seq[3]),
    .crd_valid   (crd_valid[3]),
    .ret_valid   (ret_valid[3]),
    .ret_seq     (ret_seq[3]),
    .ret_data    (ret_data[3]),
    .ret_error   (ret_error[3]),
    .ret_pop     (ret_pop[3]),
    .dsc_valid   (dsc_valid),
    .dsc_write   (dsc_write),
    .dsc_addr    (dsc_addr),
    .dsc_wdata   (dsc_wdata),
    .dsc_rdata   (dsc_rdata[3]),
    .wake        (wake[3]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // ---------------------------------------------------------------------------
  // Return crossbar and result buffers
  // ---------------------------------------------------------------------------
  logic [PIPES-1:0]              write;
  logic [PIPES-1:0][SEQ_W-1:0]   write_seq;
  logic [PIPES-1:0][DATA_W-1:0]  write_data;
  logic [PIPES-1:0]              write_error;

  src_return_crossbar u_return_crossbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .ret_valid   (ret_valid),
    .ret_seq     (ret_seq),
    .ret_data    (ret_data),
    .ret_error   (ret_error),
    .ret_pop     (ret_pop),
    .write       (write),
    .write_seq   (write_seq),
    .write_data  (write_data),
    .write_error (write_error)
  );

  for (genvar p = 0; p < PIPES; p++) begin : g_result
    src_result_buffer u_buffer (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .rst_n_async (core_rst_n_async),
      .scan_en     (scan_en),
      .write       (write[p]),
      .write_seq   (write_seq[p]),
      .write_data  (write_data[p]),
      .write_error (write_error[p]),
      .retire      (retire[p]),
      .res_valid   (res_valid[p]),
      .res_data    (res_data[p]),
      .res_error   (res_error[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // The top's own chains (16 to 18 on clk, 19 on pclk) are stitched by the flow.
  assign scan_out[19:16] = '0;

endmodule
