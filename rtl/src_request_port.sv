// =============================================================================
// src_request_port.sv
// Request port with a three-entry skid
// =============================================================================

module src_request_port
  import src_pkg::*;
#(
  parameter bit GRADE_1G = GRADE_1G_DEFAULT
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 rst_n_async,
  input  logic                                 scan_en,
  input  logic                                 core_ready,

  // Port
  input  logic                                 req_valid,
  output logic                                 req_ready,
  input  logic [ARRAY_W-1:0]                   req_array,
  input  logic [INDEX_W-1:0]                   req_index,
  input  logic [OPERAND_W-1:0]                 req_operand,
  input  logic [OPCODE_W-1:0]                  req_opcode,

  // Sequencer
  input  logic [SEQ_W-1:0]                     seq,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                 allow_next,
  input  logic                                 allow_accept,
  input  logic                                 allow_hold,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                                 pop,
  output logic                                 accept,
  output logic [SKID_DEPTH-1:0]                slot_valid,
  output logic [SKID_DEPTH-1:0]                slot_write,
  output logic                                 arrival_head,
  output logic                                 arrival_behind,
  output logic [SKID_DEPTH-1:0]                head_slot,
  output logic [SKID_DEPTH-1:0][SLICE_W-1:0]   slot_slice,

  // Head entry
  output logic [SLICES-1:0]                    head_slice_select,
  output logic [BANK_W-1:0]                    head_bank,
  output logic [BANKS-1:0]                     head_bank_select,
  output logic [ROW_W-1:0]                     head_row,
  output logic [ARRAY_W-1:0]                   head_array,
  output logic [OPCODE_W-1:0]                  head_opcode,
  output logic [OPERAND_W-1:0]                 head_operand,
  output logic [SEQ_W-1:0]                     head_seq
);

  logic                  ready_q;
  logic [SKID_DEPTH-1:0] write_slot;
  logic [SKID_DEPTH-1:0] valid_next;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  // The asynchronously asserted reset closes the port before the first edge of
  // the reset, so that no transfer is counted that the reset then drops.
  assign req_ready = ready_q & rst_n_async;
  assign accept    = req_valid & req_ready;

  assign slot_write = accept ? write_slot : '0;
  assign valid_next = (slot_valid & ~(pop ? head_slot : '0)) | slot_write;

  // ---------------------------------------------------------------------------
  // Skid state clock
  // ---------------------------------------------------------------------------
  // The slot marks and the head registers change only with an accept or a pop.
  // ready_q stays on the ungated clock, since it follows allow_next and core_ready
  // as well.
  logic state_clk;

  src_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (!rst_n || accept || pop),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  if (GRADE_1G) begin : g_ready_select
    // The next ready is formed from registers for an accept and for none, so that
    // req_valid passes one select on its way to ready_q.
    logic [SKID_DEPTH-1:0] remain;
    (* keep *) logic       ready_accept;
    (* keep *) logic       ready_hold;

    always_comb begin
      remain       = slot_valid & ~(pop ? head_slot : '0);
      ready_accept = ~&(remain | write_slot) & allow_accept & core_ready;
      ready_hold   = ~&remain & allow_hold & core_ready;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        ready_q <= 1'b0;
      else
        ready_q <= accept ? ready_accept : ready_hold;
    end
  end else begin : g_ready
    always_ff @(posedge clk) begin
      if (!rst_n)
        ready_q <= 1'b0;
      else
        ready_q <= ~&valid_next & allow_next & core_ready;
    end
  end

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      write_slot <= SKID_DEPTH'(1);
      head_slot  <= SKID_DEPTH'(1);
    end else begin
      slot_valid <= valid_next;
      if (accept)
        write_slot <= {write_slot[SKID_DEPTH-2:0], write_slot[SKID_DEPTH-1]};
      if (pop)
        head_slot <= {head_slot[SKID_DEPTH-2:0], head_slot[SKID_DEPTH-1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Skid entries
  // ---------------------------------------------------------------------------
  logic [SKID_DEPTH-1:0][INDEX_W-1:0]   slot_index;
  logic [SKID_DEPTH-1:0][ARRAY_W-1:0]   slot_array;
  logic [SKID_DEPTH-1:0][OPERAND_W-1:0] slot_operand;
  logic [SKID_DEPTH-1:0][OPCODE_W-1:0]  slot_opcode;
  logic [SKID_DEPTH-1:0][SEQ_W-1:0]     slot_seq;
  logic [SKID_DEPTH-1:0]                slot_clk;

  for (genvar j = 0; j < SKID_DEPTH; j++) begin : g_slot
    src_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[j]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[j])
    );

    logic [INDEX_W-1:0]   index_q;
    logic [ARRAY_W-1:0]   array_q;
    logic [OPERAND_W-1:0] operand_q;
    logic [OPCODE_W-1:0]  opcode_q;
    logic [SEQ_W-1:0]     seq_q;

    always_ff @(posedge slot_clk[j]) begin
      index_q   <= req_index;
      array_q   <= req_array;
      operand_q <= req_operand;
      opcode_q  <= req_opcode;
      seq_q     <= seq;
    end

    assign slot_index[j]   = index_q;
    assign slot_array[j]   = array_q;
    assign slot_operand[j] = operand_q;
    assign slot_opcode[j]  = opcode_q;
    assign slot_seq[j]     = seq_q;
    assign slot_slice[j] = slot_index[j][SLICE_W-1:0];
  end

  // ---------------------------------------------------------------------------
  // Head select
  // ---------------------------------------------------------------------------
  // The slice and bank of the head steer the move and the credit tests, so they
  // are kept in registers of their own, loaded for the head after the edge. Both
  // are held decoded, which shortens the move and credit logic across the spine.
  logic [SKID_DEPTH-1:0] head_next;

  assign head_next = pop ? {head_slot[SKID_DEPTH-2:0], head_slot[SKID_DEPTH-1]} : head_slot;

  if (GRADE_1G) begin : g_head_select
    // The held head and req_index are decoded side by side, and req_valid only
    // selects between them at the head registers. The held side and the arrival
    // flags are kept nets, because synthesis would otherwise share one decoder
    // behind the select and put it on the req_valid paths. The sequencer takes
    // the same two arrival flags for its marks.
    (* keep *) logic [INDEX_W-1:0] held_index;
    (* keep *) logic [SLICES-1:0]  held_slice_select;
    (* keep *) logic [BANKS-1:0]   held_bank_select;
    (* keep *) logic               head_ready;
    (* keep *) logic               behind_ready;
    logic                          take_request;
    logic [SLICES-1:0]             request_slice_select;
    logic [BANKS-1:0]              request_bank_select;

    always_comb begin
      held_index = '0;
      for (int j = 0; j < SKID_DEPTH; j++)
        if (head_next[j])
          held_index = held_index | slot_index[j];
      held_slice_select    = SLICES'(1) << held_index[SLICE_W-1:0];
      held_bank_select     = BANKS'(1) << held_index[SLICE_W +: BANK_W];
      request_slice_select = SLICES'(1) << req_index[SLICE_W-1:0];
      request_bank_select  = BANKS'(1) << req_index[SLICE_W +: BANK_W];

      head_ready     = req_ready & |(head_next & write_slot);
      behind_ready   = req_ready & |(write_slot & ~head_next);
      arrival_head   = head_ready;
      arrival_behind = behind_ready;
      take_request   = req_valid & head_ready;
    end

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        head_slice_select <= '0;
        head_bank         <= '0;
        head_bank_select  <= '0;
      end else begin
        head_slice_select <= ({SLICES{take_request}} & request_slice_select)
                           | ({SLICES{!take_request}} & held_slice_select);
        head_bank         <= ({BANK_W{take_request}} & req_index[SLICE_W +: BANK_W])
                           | ({BANK_W{!take_request}} & held_index[SLICE_W +: BANK_W]);
        head_bank_select  <= ({BANKS{take_request}} & request_bank_select)
                           | ({BANKS{!take_request}} & held_bank_select);
      end
    end
  end else begin : g_head
    logic [INDEX_W-1:0] head_index_next;

    assign arrival_head   = 1'b0;
    assign arrival_behind = 1'b0;

    always_comb begin
      head_index_next = '0;
      for (int j = 0; j < SKID_DEPTH; j++)
        if (head_next[j])
          head_index_next = head_index_next | (slot_write[j] ? req_index : slot_index[j]);
    end

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        head_slice_select <= '0;
        head_bank         <= '0;
        head_bank_select  <= '0;
      end else begin
        head_slice_select <= SLICES'(1) << head_index_next[SLICE_W-1:0];
        head_bank         <= head_index_next[SLICE_W +: BANK_W];
        head_bank_select  <= BANKS'(1) << head_index_next[SLICE_W +: BANK_W];
      end
    end
  end

  always_comb begin
    head_row     = '0;
    head_array   = '0;
    head_opcode  = '0;
    head_operand = '0;
    head_seq     = '0;
    for (int j = 0; j < SKID_DEPTH; j++) begin
      if (head_slot[j]) begin
        head_row     = head_row     | slot_index[j][SLICE_W+BANK_W +: ROW_W];
        head_array   = head_array   | slot_array[j];
        head_opcode  = head_opcode  | slot_opcode[j];
        head_operand = head_operand | slot_operand[j];
        head_seq     = head_seq     | slot_seq[j];
      end
    end
  end

endmodule
