// =============================================================================
// src_sequencer.sv
// Acceptance order, sequence numbers and outstanding limit
// =============================================================================

module src_sequencer
  import src_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              scan_en,

  // Request ports
  input  logic [PIPES-1:0]                                  accept,
  input  logic [PIPES-1:0][SKID_DEPTH-1:0]                  slot_valid,
  input  logic [PIPES-1:0][SKID_DEPTH-1:0]                  slot_write,
  input  logic [PIPES-1:0][SKID_DEPTH-1:0]                  head_slot,
  input  logic [PIPES-1:0][SKID_DEPTH-1:0][SLICE_W-1:0]     slot_slice,
  input  logic [PIPES-1:0][SLICE_W-1:0]                     accept_slice,
  input  logic [PIPES-1:0][SLICES-1:0]                      head_slice_select,
  output logic [PIPES-1:0][SEQ_W-1:0]                       seq,
  output logic [PIPES-1:0]                                  allow_next,

  // Merge queues: space[s] is high when queue s has four free places or more
  input  logic [SLICES-1:0]                                 space,
  output logic [PIPES-1:0]                                  go,
  output logic [PIPES-1:0][1:0]                             rank,

  // Result buffers
  input  logic [PIPES-1:0]                                  retire
);

  localparam int COUNT_W = $clog2(OUTSTANDING + 1);

  // ---------------------------------------------------------------------------
  // Sequencer clock
  // ---------------------------------------------------------------------------
  // Every register below changes only with an accept, a move or a retire. The
  // accept is the one term after a request input, one AND behind req_valid.
  logic sequencer_clk;

  src_clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || (|accept) || (|go) || (|retire)),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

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

  always_ff @(posedge sequencer_clk) begin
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
  // State after this edge
  // ---------------------------------------------------------------------------
  logic [PIPES-1:0][SKID_DEPTH-1:0]              remain;
  logic [PIPES-1:0][SKID_DEPTH-1:0]              valid_next;
  logic [PIPES-1:0][SKID_DEPTH-1:0]              head_next;
  logic [PIPES-1:0][SKID_DEPTH-1:0][SLICE_W-1:0] slice_next;

  always_comb begin
    for (int q = 0; q < PIPES; q++) begin
      remain[q]     = slot_valid[q] & ~(go[q] ? head_slot[q] : '0);
      valid_next[q] = remain[q] | slot_write[q];
      head_next[q]  = go[q] ? {head_slot[q][SKID_DEPTH-2:0], head_slot[q][SKID_DEPTH-1]} : head_slot[q];
      for (int i = 0; i < SKID_DEPTH; i++)
        slice_next[q][i] = slot_write[q][i] ? accept_slice[q] : slot_slice[q][i];
    end
  end

  // ---------------------------------------------------------------------------
  // Age marks
  // ---------------------------------------------------------------------------
  // older[p][j][q][i] is set when entry i of skid q was accepted before entry j of
  // skid p. Within one edge a lower pipeline number is older.
  logic [PIPES-1:0][SKID_DEPTH-1:0][PIPES-1:0][SKID_DEPTH-1:0] older;
  logic [PIPES-1:0][SKID_DEPTH-1:0][PIPES-1:0][SKID_DEPTH-1:0] older_next;

  always_comb begin
    older_next = '0;
    for (int p = 0; p < PIPES; p++)
      for (int j = 0; j < SKID_DEPTH; j++)
        for (int q = 0; q < PIPES; q++)
          for (int i = 0; i < SKID_DEPTH; i++)
            if (q != p) begin
              if (slot_write[p][j])
                older_next[p][j][q][i] = remain[q][i] | ((q < p) & slot_write[q][i]);
              else if (slot_write[q][i])
                older_next[p][j][q][i] = 1'b0;
              else
                older_next[p][j][q][i] = older[p][j][q][i];
            end
  end

  // ---------------------------------------------------------------------------
  // Heads after the edge
  // ---------------------------------------------------------------------------
  // A head is eligible when no older entry for its slice waits behind the head of
  // another skid. Older heads for the same slice move with it, ahead of it in the
  // merge queue. Both marks are formed for the state after the edge, so that the
  // move decision starts from registers.
  logic [PIPES-1:0][SKID_DEPTH-1:0] blocked_next;
  logic [PIPES-1:0]                 eligible;
  logic [PIPES-1:0]                 eligible_next;
  logic [PIPES-1:0][PIPES-1:0]      older_head;
  logic [PIPES-1:0][PIPES-1:0]      older_head_next;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      for (int j = 0; j < SKID_DEPTH; j++) begin
        blocked_next[p][j] = 1'b0;
        for (int q = 0; q < PIPES; q++)
          if (q != p)
            for (int i = 0; i < SKID_DEPTH; i++)
              blocked_next[p][j] = blocked_next[p][j]
                                 | (valid_next[q][i] & ~head_next[q][i] & older_next[p][j][q][i]
                                    & (slice_next[q][i] == slice_next[p][j]));
      end
    end

    for (int p = 0; p < PIPES; p++) begin
      eligible_next[p]   = 1'b0;
      older_head_next[p] = '0;
      for (int j = 0; j < SKID_DEPTH; j++) begin
        if (head_next[p][j]) begin
          eligible_next[p] = eligible_next[p] | (valid_next[p][j] & ~blocked_next[p][j]);
          for (int q = 0; q < PIPES; q++)
            if (q != p)
              for (int i = 0; i < SKID_DEPTH; i++)
                older_head_next[p][q] = older_head_next[p][q] | (head_next[q][i] & older_next[p][j][q][i]);
        end
      end
    end
  end

  always_ff @(posedge sequencer_clk) begin
    if (!rst_n) begin
      older      <= '0;
      eligible   <= '0;
      older_head <= '0;
    end else begin
      older      <= older_next;
      eligible   <= eligible_next;
      older_head <= older_head_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Move and rank
  // ---------------------------------------------------------------------------
  // An eligible head moves when its merge queue has at least four free places,
  // which holds every head that can arrive in one edge. The rank, its place among
  // the heads moving into the same queue, only steers the data.
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      go[p]   = eligible[p] & |(space & head_slice_select[p]);
      rank[p] = '0;
      for (int q = 0; q < PIPES; q++)
        if (q != p)
          rank[p] = rank[p] + {1'b0, eligible[q] & older_head[p][q] & |(head_slice_select[q] & head_slice_select[p])};
    end
  end

endmodule
