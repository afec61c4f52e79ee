// =============================================================================
// src_sequencer.sv
// Acceptance order, sequence numbers and outstanding limit
// =============================================================================

module src_sequencer
  import src_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,

  // Request ports
  input  logic [PIPES-1:0]                                  accept,
  input  logic [PIPES-1:0][SKID_DEPTH-1:0]                  slot_valid,
  input  logic [PIPES-1:0][SKID_DEPTH-1:0]                  slot_write,
  input  logic [PIPES-1:0][SKID_DEPTH-1:0]                  head_slot,
  input  logic [PIPES-1:0][SKID_DEPTH-1:0][SLICE_W-1:0]     slot_slice,
  output logic [PIPES-1:0][SEQ_W-1:0]                       seq,
  output logic [PIPES-1:0]                                  allow_next,

  // Merge queues: space[s][r] is high when slice s has more than r free places
  input  logic [SLICES-1:0][PIPES-1:0]                      space,
  output logic [PIPES-1:0]                                  go,
  output logic [PIPES-1:0][1:0]                             rank,
  output logic [PIPES-1:0][SLICE_W-1:0]                     head_slice,

  // Result buffers
  input  logic [PIPES-1:0]                                  retire
);

  localparam int COUNT_W = $clog2(OUTSTANDING + 1);

  // ---------------------------------------------------------------------------
  // Sequence numbers and outstanding count
  // ---------------------------------------------------------------------------
  logic [PIPES-1:0][COUNT_W-1:0] outstanding;
  logic [PIPES-1:0][COUNT_W-1:0] outstanding_next;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      outstanding_next[p] = outstanding[p] + COUNT_W'(accept[p]) - COUNT_W'(retire[p]);
      allow_next[p]       = (outstanding_next[p] < COUNT_W'(OUTSTANDING));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq         <= '0;
      outstanding <= '0;
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        seq[p]         <= seq[p] + SEQ_W'(accept[p]);
        outstanding[p] <= outstanding_next[p];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Age marks
  // ---------------------------------------------------------------------------
  // older[p][j][q][i] is set when entry i of skid q was accepted before entry j of
  // skid p. Within one edge a lower pipeline number is older.
  logic [PIPES-1:0][SKID_DEPTH-1:0][PIPES-1:0][SKID_DEPTH-1:0] older;
  logic [PIPES-1:0][SKID_DEPTH-1:0]                            remain;

  always_comb begin
    for (int q = 0; q < PIPES; q++)
      remain[q] = slot_valid[q] & ~(go[q] ? head_slot[q] : '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int p = 0; p < PIPES; p++)
        for (int j = 0; j < SKID_DEPTH; j++)
          for (int q = 0; q < PIPES; q++)
            for (int i = 0; i < SKID_DEPTH; i++)
              if (q != p) begin
                if (slot_write[p][j])
                  older[p][j][q][i] <= remain[q][i] | ((q < p) & slot_write[q][i]);
                else if (slot_write[q][i])
                  older[p][j][q][i] <= 1'b0;
              end
    end
  end

  // ---------------------------------------------------------------------------
  // Eligible heads
  // ---------------------------------------------------------------------------
  // A head may leave when no older entry for its slice waits behind another head.
  // Older heads for the same slice leave with it, ahead of it in the merge queue.
  logic [PIPES-1:0][SKID_DEPTH-1:0]            blocked;
  logic [PIPES-1:0][SKID_DEPTH-1:0][PIPES-1:0] older_head_of_slot;
  logic [PIPES-1:0][PIPES-1:0]                 older_head;
  logic [PIPES-1:0]                            eligible;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      for (int j = 0; j < SKID_DEPTH; j++) begin
        blocked[p][j]            = 1'b0;
        older_head_of_slot[p][j] = '0;
        for (int q = 0; q < PIPES; q++) begin
          if (q != p) begin
            for (int i = 0; i < SKID_DEPTH; i++) begin
              blocked[p][j] = blocked[p][j]
                            | (slot_valid[q][i] & ~head_slot[q][i] & older[p][j][q][i]
                               & (slot_slice[q][i] == slot_slice[p][j]));
              older_head_of_slot[p][j][q] = older_head_of_slot[p][j][q]
                                          | (head_slot[q][i] & older[p][j][q][i]);
            end
          end
        end
      end
    end

    for (int p = 0; p < PIPES; p++) begin
      eligible[p]   = 1'b0;
      head_slice[p] = '0;
      older_head[p] = '0;
      for (int j = 0; j < SKID_DEPTH; j++) begin
        if (head_slot[p][j]) begin
          eligible[p]   = eligible[p] | (slot_valid[p][j] & ~blocked[p][j]);
          head_slice[p] = head_slice[p] | slot_slice[p][j];
          older_head[p] = older_head[p] | older_head_of_slot[p][j];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Rank and move
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      rank[p] = '0;
      for (int q = 0; q < PIPES; q++)
        if (q != p)
          rank[p] = rank[p] + {1'b0, eligible[q] & older_head[p][q] & (head_slice[q] == head_slice[p])};
      go[p] = eligible[p] & space[head_slice[p]][rank[p]];
    end
  end

endmodule
