// =============================================================================
// src_allocator.sv
// Request crossbar, merge queues and slice wake
// =============================================================================

module src_allocator
  import src_pkg::*;
#(
  parameter bit GRADE_1G = GRADE_1G_DEFAULT
) (
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_en,

  // Skids
  input  logic [PIPES-1:0]                               accept,
  input  logic [PIPES-1:0][SLICE_W-1:0]                  accept_slice,
  input  logic [PIPES-1:0][SKID_DEPTH-1:0]               slot_valid,
  input  logic [PIPES-1:0][SKID_DEPTH-1:0][SLICE_W-1:0]  slot_slice,
  input  logic [PIPES-1:0]                               go,
  input  logic [PIPES-1:0][1:0]                          rank,
  input  logic [PIPES-1:0][SLICES-1:0]                   head_slice_select,
  input  logic [PIPES-1:0][BANK_W-1:0]                   head_bank,
  input  logic [PIPES-1:0][BANKS-1:0]                    head_bank_select,
  input  logic [PIPES-1:0][ROW_W-1:0]                    head_row,
  input  logic [PIPES-1:0][ARRAY_W-1:0]                  head_array,
  input  logic [PIPES-1:0][OPCODE_W-1:0]                 head_opcode,
  input  logic [PIPES-1:0][OPERAND_W-1:0]                head_operand,
  input  logic [PIPES-1:0][SEQ_W-1:0]                    head_seq,
  output logic [SLICES-1:0]                              space,

  // Descriptor access about to start
  input  logic                                           dsc_wake,

  // Slices
  output logic [SLICES-1:0]                              wake,
  output logic [SLICES-1:0][1:0]                         upd_valid,
  output logic [SLICES-1:0][2*BANK_W-1:0]                upd_bank,
  output logic [SLICES-1:0][2*ROW_W-1:0]                 upd_row,
  output logic [SLICES-1:0][2*ARRAY_W-1:0]               upd_array,
  output logic [SLICES-1:0][2*OPCODE_W-1:0]              upd_opcode,
  output logic [SLICES-1:0][2*OPERAND_W-1:0]             upd_operand,
  output logic [SLICES-1:0][2*PIPE_W-1:0]                upd_pipe,
  output logic [SLICES-1:0][2*SEQ_W-1:0]                 upd_seq,
  input  logic [SLICES-1:0][BANKS-1:0]                   crd_valid
);

  logic [SLICES-1:0] nonempty;

  // ---------------------------------------------------------------------------
  // Merge queues
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [PIPES-1:0] arrive;

    always_comb begin
      for (int p = 0; p < PIPES; p++)
        arrive[p] = go[p] & head_slice_select[p][s];
    end

    src_merge_queue #(
      .GRADE_1G (GRADE_1G)
    ) u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .arrive         (arrive),
      .rank           (rank),
      .in_bank        (head_bank),
      .in_bank_select (head_bank_select),
      .in_row         (head_row),
      .in_array       (head_array),
      .in_opcode      (head_opcode),
      .in_operand     (head_operand),
      .in_seq         (head_seq),
      .space          (space[s]),
      .nonempty       (nonempty[s]),
      .upd_valid      (upd_valid[s]),
      .upd_bank       (upd_bank[s]),
      .upd_row        (upd_row[s]),
      .upd_array      (upd_array[s]),
      .upd_opcode     (upd_opcode[s]),
      .upd_operand    (upd_operand[s]),
      .upd_pipe       (upd_pipe[s]),
      .upd_seq        (upd_seq[s]),
      .crd_valid      (crd_valid[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Wake
  // ---------------------------------------------------------------------------
  // Raised for every cycle that follows one in which an update for the slice waits
  // anywhere at the top or is being accepted. That covers the cycle before each
  // upd_valid, and the slice root gate then passes the capturing edge.
  logic [SLICES-1:0] wake_next;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      wake_next[s] = nonempty[s] | dsc_wake;
      for (int p = 0; p < PIPES; p++) begin
        wake_next[s] = wake_next[s] | (accept[p] & (accept_slice[p] == SLICE_W'(s)));
        for (int j = 0; j < SKID_DEPTH; j++)
          wake_next[s] = wake_next[s] | (slot_valid[p][j] & (slot_slice[p][j] == SLICE_W'(s)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      wake <= '0;
    else
      wake <= wake_next;
  end

endmodule
