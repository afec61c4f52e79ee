// =============================================================================
// src_merge_queue.sv
// Merge queue, bank credits and update register of one slice
// =============================================================================

module src_merge_queue
  import src_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Heads moving in, by pipeline
  input  logic [PIPES-1:0]                  arrive,
  input  logic [PIPES-1:0][1:0]             rank,
  input  logic [PIPES-1:0][BANK_W-1:0]      in_bank,
  input  logic [PIPES-1:0][ROW_W-1:0]       in_row,
  input  logic [PIPES-1:0][ARRAY_W-1:0]     in_array,
  input  logic [PIPES-1:0][OPCODE_W-1:0]    in_opcode,
  input  logic [PIPES-1:0][OPERAND_W-1:0]   in_operand,
  input  logic [PIPES-1:0][SEQ_W-1:0]       in_seq,
  output logic [PIPES-1:0]                  space,
  output logic                              nonempty,

  // Slice
  output logic [1:0]                        upd_valid,
  output logic [2*BANK_W-1:0]               upd_bank,
  output logic [2*ROW_W-1:0]                upd_row,
  output logic [2*ARRAY_W-1:0]              upd_array,
  output logic [2*OPCODE_W-1:0]             upd_opcode,
  output logic [2*OPERAND_W-1:0]            upd_operand,
  output logic [2*PIPE_W-1:0]               upd_pipe,
  output logic [2*SEQ_W-1:0]                upd_seq,
  input  logic [BANKS-1:0]                  crd_valid
);

  localparam int COUNT_W = $clog2(MERGE_DEPTH + 1);
  localparam int CREDIT_W = $clog2(BANK_CREDITS + 1);

  logic [MERGE_DEPTH-1:0] head;
  logic [MERGE_DEPTH-1:0] tail;
  logic [COUNT_W-1:0]     count;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic [MERGE_DEPTH-1:0][BANK_W-1:0]    entry_bank;
  logic [MERGE_DEPTH-1:0][ROW_W-1:0]     entry_row;
  logic [MERGE_DEPTH-1:0][ARRAY_W-1:0]   entry_array;
  logic [MERGE_DEPTH-1:0][OPCODE_W-1:0]  entry_opcode;
  logic [MERGE_DEPTH-1:0][OPERAND_W-1:0] entry_operand;
  logic [MERGE_DEPTH-1:0][PIPE_W-1:0]    entry_pipe;
  logic [MERGE_DEPTH-1:0][SEQ_W-1:0]     entry_seq;
  logic [MERGE_DEPTH-1:0][PIPES-1:0]     entry_select;
  logic [MERGE_DEPTH-1:0]                entry_write;
  logic [MERGE_DEPTH-1:0]                entry_clk;

  logic [MERGE_DEPTH-1:0][BANK_W-1:0]    write_bank;
  logic [MERGE_DEPTH-1:0][ROW_W-1:0]     write_row;
  logic [MERGE_DEPTH-1:0][ARRAY_W-1:0]   write_array;
  logic [MERGE_DEPTH-1:0][OPCODE_W-1:0]  write_opcode;
  logic [MERGE_DEPTH-1:0][OPERAND_W-1:0] write_operand;
  logic [MERGE_DEPTH-1:0][PIPE_W-1:0]    write_pipe;
  logic [MERGE_DEPTH-1:0][SEQ_W-1:0]     write_seq;

  // A head of rank r goes to the place r after the tail.
  always_comb begin
    for (int e = 0; e < MERGE_DEPTH; e++) begin
      write_bank[e]    = '0;
      write_row[e]     = '0;
      write_array[e]   = '0;
      write_opcode[e]  = '0;
      write_operand[e] = '0;
      write_pipe[e]    = '0;
      write_seq[e]     = '0;
      for (int p = 0; p < PIPES; p++) begin
        entry_select[e][p] = arrive[p] & tail[(e - int'(rank[p]) + MERGE_DEPTH) % MERGE_DEPTH];
        if (entry_select[e][p]) begin
          write_bank[e]    = write_bank[e]    | in_bank[p];
          write_row[e]     = write_row[e]     | in_row[p];
          write_array[e]   = write_array[e]   | in_array[p];
          write_opcode[e]  = write_opcode[e]  | in_opcode[p];
          write_operand[e] = write_operand[e] | in_operand[p];
          write_pipe[e]    = write_pipe[e]    | PIPE_W'(p);
          write_seq[e]     = write_seq[e]     | in_seq[p];
        end
      end
      entry_write[e] = |entry_select[e];
    end
  end

  for (genvar e = 0; e < MERGE_DEPTH; e++) begin : g_entry
    src_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_bank[e]    <= write_bank[e];
      entry_row[e]     <= write_row[e];
      entry_array[e]   <= write_array[e];
      entry_opcode[e]  <= write_opcode[e];
      entry_operand[e] <= write_operand[e];
      entry_pipe[e]    <= write_pipe[e];
      entry_seq[e]     <= write_seq[e];
    end
  end

  // ---------------------------------------------------------------------------
  // Send candidates
  // ---------------------------------------------------------------------------
  // Candidates are the queued entries from the head, then the heads moving in at
  // this edge by rank, so that an update can pass an empty queue in one cycle.
  logic [1:0]                 candidate_valid;
  logic [1:0][BANK_W-1:0]     candidate_bank;
  logic [1:0][ROW_W-1:0]      candidate_row;
  logic [1:0][ARRAY_W-1:0]    candidate_array;
  logic [1:0][OPCODE_W-1:0]   candidate_opcode;
  logic [1:0][OPERAND_W-1:0]  candidate_operand;
  logic [1:0][PIPE_W-1:0]     candidate_pipe;
  logic [1:0][SEQ_W-1:0]      candidate_seq;

  logic [1:0][MERGE_DEPTH-1:0] queued_select;
  logic [1:0][PIPES-1:0]       arrival_select;
  logic [1:0]                  from_queue;

  always_comb begin
    queued_select[0] = head;
    queued_select[1] = {head[MERGE_DEPTH-2:0], head[MERGE_DEPTH-1]};
    from_queue[0]    = (count >= COUNT_W'(1));
    from_queue[1]    = (count >= COUNT_W'(2));

    // Candidate 1 is the first arrival behind one queued entry, else the second.
    for (int p = 0; p < PIPES; p++) begin
      arrival_select[0][p] = arrive[p] & (rank[p] == 2'd0);
      arrival_select[1][p] = arrive[p] & (rank[p] == ((count == COUNT_W'(1)) ? 2'd0 : 2'd1));
    end

    for (int c = 0; c < 2; c++) begin
      candidate_valid[c]   = from_queue[c] | (|arrival_select[c]);
      candidate_bank[c]    = '0;
      candidate_row[c]     = '0;
      candidate_array[c]   = '0;
      candidate_opcode[c]  = '0;
      candidate_operand[c] = '0;
      candidate_pipe[c]    = '0;
      candidate_seq[c]     = '0;
      if (from_queue[c]) begin
        for (int e = 0; e < MERGE_DEPTH; e++) begin
          if (queued_select[c][e]) begin
            candidate_bank[c]    = candidate_bank[c]    | entry_bank[e];
            candidate_row[c]     = candidate_row[c]     | entry_row[e];
            candidate_array[c]   = candidate_array[c]   | entry_array[e];
            candidate_opcode[c]  = candidate_opcode[c]  | entry_opcode[e];
            candidate_operand[c] = candidate_operand[c] | entry_operand[e];
            candidate_pipe[c]    = candidate_pipe[c]    | entry_pipe[e];
            candidate_seq[c]     = candidate_seq[c]     | entry_seq[e];
          end
        end
      end else begin
        for (int p = 0; p < PIPES; p++) begin
          if (arrival_select[c][p]) begin
            candidate_bank[c]    = candidate_bank[c]    | in_bank[p];
            candidate_row[c]     = candidate_row[c]     | in_row[p];
            candidate_array[c]   = candidate_array[c]   | in_array[p];
            candidate_opcode[c]  = candidate_opcode[c]  | in_opcode[p];
            candidate_operand[c] = candidate_operand[c] | in_operand[p];
            candidate_pipe[c]    = candidate_pipe[c]    | PIPE_W'(p);
            candidate_seq[c]     = candidate_seq[c]     | in_seq[p];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank credits
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0][CREDIT_W-1:0] credit;
  logic [BANKS-1:0]               credit_return;
  logic [1:0]                     send;
  logic                           same_bank;

  assign same_bank = (candidate_bank[1] == candidate_bank[0]);

  always_comb begin
    send[0] = candidate_valid[0] & (credit[candidate_bank[0]] != '0);
    send[1] = send[0] & candidate_valid[1]
            & (same_bank ? (credit[candidate_bank[1]] >= CREDIT_W'(2))
                         : (credit[candidate_bank[1]] != '0));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit        <= {BANKS{CREDIT_W'(BANK_CREDITS)}};
      credit_return <= '0;
    end else begin
      credit_return <= crd_valid;
      for (int b = 0; b < BANKS; b++)
        credit[b] <= credit[b] + CREDIT_W'(credit_return[b])
                   - CREDIT_W'(send[0] & (candidate_bank[0] == BANK_W'(b)))
                   - CREDIT_W'(send[1] & (candidate_bank[1] == BANK_W'(b)));
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  logic [2:0]         arrivals;
  logic [COUNT_W-1:0] count_next;

  function automatic logic [MERGE_DEPTH-1:0] rotate(logic [MERGE_DEPTH-1:0] value, logic [2:0] amount);
    for (int k = 0; k < MERGE_DEPTH; k++)
      rotate[k] = value[(k + MERGE_DEPTH - int'(amount)) % MERGE_DEPTH];
  endfunction

  always_comb begin
    arrivals = '0;
    for (int p = 0; p < PIPES; p++)
      arrivals = arrivals + 3'(arrive[p]);
    count_next = count + COUNT_W'(arrivals) - COUNT_W'(send[0]) - COUNT_W'(send[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head     <= MERGE_DEPTH'(1);
      tail     <= MERGE_DEPTH'(1);
      count    <= '0;
      space    <= '1;
      nonempty <= 1'b0;
    end else begin
      head     <= rotate(head, {1'b0, send[1], send[0] & ~send[1]});
      tail     <= rotate(tail, arrivals);
      count    <= count_next;
      nonempty <= (count_next != '0);
      for (int r = 0; r < PIPES; r++)
        space[r] <= (count_next < COUNT_W'(MERGE_DEPTH - r));
    end
  end

  // ---------------------------------------------------------------------------
  // Update register
  // ---------------------------------------------------------------------------
  logic upd_clk;

  src_clock_gate u_upd_gate (
    .clk         (clk),
    .enable      (candidate_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (upd_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      upd_valid <= '0;
    else
      upd_valid <= send;
  end

  always_ff @(posedge upd_clk) begin
    for (int c = 0; c < 2; c++) begin
      upd_bank[c*BANK_W +: BANK_W]          <= candidate_bank[c];
      upd_row[c*ROW_W +: ROW_W]             <= candidate_row[c];
      upd_array[c*ARRAY_W +: ARRAY_W]       <= candidate_array[c];
      upd_opcode[c*OPCODE_W +: OPCODE_W]    <= candidate_opcode[c];
      upd_operand[c*OPERAND_W +: OPERAND_W] <= candidate_operand[c];
      upd_pipe[c*PIPE_W +: PIPE_W]          <= candidate_pipe[c];
      upd_seq[c*SEQ_W +: SEQ_W]             <= candidate_seq[c];
    end
  end

endmodule
