// =============================================================================
// src_pkg.sv
// Shared sizes and encodings of the register cluster
// =============================================================================

package src_pkg;

  // ---------------------------------------------------------------------------
  // Speed grade
  // ---------------------------------------------------------------------------
  // SRC_GRADE_1G selects the 1 GHz grade (release 2.0) as the default of the
  // GRADE_1G parameter of src_top and src_slice. Without it, both build the
  // 900 MHz grade of release 1.1.
`ifdef SRC_GRADE_1G
  localparam bit GRADE_1G_DEFAULT = 1'b1;
`else
  localparam bit GRADE_1G_DEFAULT = 1'b0;
`endif

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int PIPES        = 4;
  localparam int SLICES       = 4;
  localparam int BANKS        = 8;
  localparam int ROWS         = 256;
  localparam int INDEX_W      = 13;
  localparam int SLICE_W      = 2;
  localparam int BANK_W       = 3;
  localparam int ROW_W        = 8;
  localparam int ARRAY_W      = 4;
  localparam int ARRAYS       = 16;
  localparam int OPCODE_W     = 2;
  localparam int OPERAND_W    = 40;
  localparam int PIPE_W       = 2;
  localparam int SEQ_W        = 6;
  localparam int DATA_W       = 64;
  localparam int LENGTH_W     = 16;
  localparam int STAMP_W      = 24;
  localparam int TIME_W       = 32;
  localparam int DSC_ADDR_W   = 7;
  localparam int WORD_W       = 32;

  // ---------------------------------------------------------------------------
  // Queue depths
  // ---------------------------------------------------------------------------
  localparam int SKID_DEPTH   = 3;
  localparam int MERGE_DEPTH  = 12;
  localparam int BANK_CREDITS = 8;
  localparam int BANK_DEPTH   = 8;
  localparam int WB_DEPTH     = 2;
  localparam int RESULT_DEPTH = 8;
  localparam int OUTSTANDING  = 64;
  localparam int CLEAR_CYCLES = 256;

  // ---------------------------------------------------------------------------
  // Opcodes
  // ---------------------------------------------------------------------------
  localparam logic [OPCODE_W-1:0] OP_COUNT      = 2'd0;
  localparam logic [OPCODE_W-1:0] OP_METER      = 2'd1;
  localparam logic [OPCODE_W-1:0] OP_READ       = 2'd2;
  localparam logic [OPCODE_W-1:0] OP_READ_CLEAR = 2'd3;

  // ---------------------------------------------------------------------------
  // Descriptor kinds and meter colors
  // ---------------------------------------------------------------------------
  localparam logic [1:0] KIND_DISABLED = 2'd0;
  localparam logic [1:0] KIND_COUNTER  = 2'd1;
  localparam logic [1:0] KIND_METER    = 2'd2;

  localparam logic [1:0] COLOR_GREEN   = 2'd0;
  localparam logic [1:0] COLOR_YELLOW  = 2'd1;
  localparam logic [1:0] COLOR_RED     = 2'd2;

  // ---------------------------------------------------------------------------
  // Entry and descriptor fields
  // ---------------------------------------------------------------------------
  localparam int PACKETS_W    = 28;
  localparam int BYTES_W      = 36;

  localparam logic [DSC_ADDR_W-1:0] DSC_TIME_RATE = 7'd64;
  localparam logic [15:0]           TIME_RATE_RESET = 16'h0100;

  // ---------------------------------------------------------------------------
  // Meter timing (24.8 ticks)
  // ---------------------------------------------------------------------------
  // Timestamps of one entry may run backwards by up to 2^16 ticks, so a TAT stays
  // live up to the bound plus this much ahead of the update.
  localparam logic [TIME_W-1:0]     TIMESTAMP_SKEW  = 32'h0100_0000;

endpackage
