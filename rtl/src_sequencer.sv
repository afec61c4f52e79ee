// =============================================================================
// src_sequencer.sv
// Acceptance order, sequence numbers and outstanding limit
// =============================================================================

module src_sequencer
  import src_pkg::*;
#(
  parameter bit GRADE_1G = GRADE_1G_DEFAULT
) (
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              scan_en,

  // Request ports
  // verilator lint_off UNUSEDSIGNAL
  input  logic [PIPES-1:0]                                  req_valid,
  input  logic [PIPES-1:0]                                  arrival_head,
  input  logic [PIPES-1:0]                                  arrival_behind,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [PIPES-1:0]                                  accept,
  input  logic [PIPES-1:0][SKID_DEPTH-1:0]                  slot_valid,
  input  logic [PIPES-1:0][SKID_DEPTH-1:0]                  slot_write,
  input  logic [PIPES-1:0][SKID_DEPTH-1:0]                  head_slot,
  input  logic [PIPES-1:0][SKID_DEPTH-1:0][SLICE_W-1:0]     slot_slice,
  input  logic [PIPES-1:0][SLICE_W-1:0]                     accept_slice,
  input  logic [PIPES-1:0][SLICES-1:0]                      head_slice_select,
  output logic [PIPES-1:0][SEQ_W-1:0]                       seq,
  output logic [PIPES-1:0]                                  allow_next,
  output logic [PIPES-1:0]                                  allow_accept,
  output logic [PIPES-1:0]                                  allow_hold,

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
  logic             sequencer_clk;
  logic [PIPES-1:0] gate_request;

  if (GRADE_1G) begin : g_gate_valid
    // The gate opens on req_valid without ready, which saves the accept AND on
    // the enable path. In a cycle with a request and no accept every register
    // below loads the value it holds.
    assign gate_request = req_valid;
  end else begin : g_gate_accept
    assign gate_request = accept;
  end

  src_clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || (|gate_request) || (|go) || (|retire)),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  // ---------------------------------------------------------------------------
  // Sequence numbers and outstanding count
  // ---------------------------------------------------------------------------
  logic [PIPES-1:0][COUNT_W-1:0] outstanding;
  logic [PIPES-1:0][COUNT_W-1:0] outstanding_next;

  if (GRADE_1G) begin : g_count_select
    // Both counts and both limit tests are formed from registers, and accept
    // only selects, which keeps the adders off the req_valid paths. The sums are
    // kept nets, or synthesis takes accept back in as a carry.
    (* keep *) logic [PIPES-1:0][COUNT_W-1:0] outstanding_hold;
    (* keep *) logic [PIPES-1:0][COUNT_W-1:0] outstanding_accept;
    (* keep *) logic [PIPES-1:0][SEQ_W-1:0]   seq_accept;

    always_comb begin
      for (int p = 0; p < PIPES; p++) begin
        seq_accept[p]         = seq[p] + SEQ_W'(1);
        outstanding_hold[p]   = outstanding[p] - COUNT_W'(retire[p]);
        outstanding_accept[p] = outstanding[p] + COUNT_W'(1) - COUNT_W'(retire[p]);
        allow_hold[p]         = (outstanding_hold[p] < COUNT_W'(OUTSTANDING));
        allow_accept[p]       = (outstanding_accept[p] < COUNT_W'(OUTSTANDING));
        outstanding_next[p]   = accept[p] ? outstanding_accept[p] : outstanding_hold[p];
        allow_next[p]         = accept[p] ? allow_accept[p] : allow_hold[p];
      end
    end

    always_ff @(posedge sequencer_clk) begin
      if (!rst_n) begin
        seq         <= '0;
        outstanding <= '0;
      end else begin
        for (int p = 0; p < PIPES; p++) begin
          seq[p]         <= accept[p] ? seq_accept[p] : seq[p];
          outstanding[p] <= outstanding_next[p];
        end
      end
    end
  end else begin : g_count
    assign allow_accept = '0;
    assign allow_hold   = '0;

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
  end

  // ---------------------------------------------------------------------------
  // State after this edge
  // ---------------------------------------------------------------------------
  logic [PIPES-1:0][SKID_DEPTH-1:0] remain;
  logic [PIPES-1:0][SKID_DEPTH-1:0] head_next;

  always_comb begin
    for (int q = 0; q < PIPES; q++) begin
      remain[q]    = slot_valid[q] & ~(go[q] ? head_slot[q] : '0);
      head_next[q] = go[q] ? {head_slot[q][SKID_DEPTH-2:0], head_slot[q][SKID_DEPTH-1]} : head_slot[q];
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
  logic [PIPES-1:0]            eligible;
  logic [PIPES-1:0]            eligible_next;
  logic [PIPES-1:0][PIPES-1:0] older_head;
  logic [PIPES-1:0][PIPES-1:0] older_head_next;

  if (GRADE_1G) begin : g_heads_select
    // The head after the edge is either an entry already held or the request
    // being accepted. Both cases are formed from registers, with the held entries
    // that could block an arriving head listed by slice, and req_valid and the
    // request slices only select at the end. This takes the slice compares and
    // the OR trees off the req_valid and req_index paths. The held terms are kept
    // nets, so that synthesis does not fold the request back into them.
    //
    // The split relies on two properties of the skids: head_slot is one-hot, and
    // an entry still held is never written at the same edge, since ready is low
    // while the skid is full.
    (* keep *) logic [PIPES-1:0]             head_held;
    (* keep *) logic [PIPES-1:0]             eligible_held;
    (* keep *) logic [PIPES-1:0][PIPES-1:0]  older_head_held;
    (* keep *) logic [PIPES-1:0][SLICES-1:0] waiting;
    logic [PIPES-1:0][SKID_DEPTH-1:0]        blocked_held;
    logic [PIPES-1:0]                        take_arrival;
    logic [PIPES-1:0]                        arrival_waits;
    logic [PIPES-1:0]                        blocked_arrival;

    // Held state
    always_comb begin
      for (int q = 0; q < PIPES; q++)
        head_held[q] = |(head_next[q] & remain[q]);

      for (int p = 0; p < PIPES; p++) begin
        eligible_held[p]   = 1'b0;
        older_head_held[p] = '0;
        waiting[p]         = '0;
        for (int j = 0; j < SKID_DEPTH; j++) begin
          blocked_held[p][j] = 1'b0;
          for (int q = 0; q < PIPES; q++)
            if (q != p)
              for (int i = 0; i < SKID_DEPTH; i++) begin
                blocked_held[p][j] = blocked_held[p][j]
                                   | (remain[q][i] & ~head_next[q][i] & older[p][j][q][i]
                                      & (slot_slice[q][i] == slot_slice[p][j]));
                older_head_held[p][q] = older_head_held[p][q]
                                      | (head_next[p][j] & head_next[q][i] & older[p][j][q][i]);
              end
          eligible_held[p] = eligible_held[p] | (head_next[p][j] & remain[p][j] & ~blocked_held[p][j]);
        end
        for (int q = 0; q < PIPES; q++)
          if (q != p)
            for (int i = 0; i < SKID_DEPTH; i++)
              for (int s = 0; s < SLICES; s++)
                waiting[p][s] = waiting[p][s]
                              | (remain[q][i] & ~head_next[q][i] & (slot_slice[q][i] == SLICE_W'(s)));
      end
    end

    // Request select
    always_comb begin
      for (int q = 0; q < PIPES; q++) begin
        take_arrival[q]  = req_valid[q] & arrival_head[q];
        arrival_waits[q] = req_valid[q] & arrival_behind[q];
      end

      for (int p = 0; p < PIPES; p++) begin
        blocked_arrival[p] = waiting[p][accept_slice[p]];
        for (int q = 0; q < p; q++)
          blocked_arrival[p] = blocked_arrival[p] | (arrival_waits[q] & (accept_slice[q] == accept_slice[p]));
        eligible_next[p] = take_arrival[p] ? ~blocked_arrival[p] : eligible_held[p];

        older_head_next[p] = '0;
        for (int q = 0; q < PIPES; q++)
          if (q != p)
            older_head_next[p][q] = take_arrival[p] ? (head_held[q] | ((q < p) & take_arrival[q]))
                                                    : (~take_arrival[q] & older_head_held[p][q]);
      end
    end
  end else begin : g_heads
    logic [PIPES-1:0][SKID_DEPTH-1:0]              valid_next;
    logic [PIPES-1:0][SKID_DEPTH-1:0][SLICE_W-1:0] slice_next;
    logic [PIPES-1:0][SKID_DEPTH-1:0]              blocked_next;

    always_comb begin
      for (int q = 0; q < PIPES; q++) begin
        valid_next[q] = remain[q] | slot_write[q];
        for (int i = 0; i < SKID_DEPTH; i++)
          slice_next[q][i] = slot_write[q][i] ? accept_slice[q] : slot_slice[q][i];
      end
    end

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
