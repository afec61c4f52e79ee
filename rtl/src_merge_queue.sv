// =============================================================================
// src_merge_queue.sv
// Merge queue, bank credits and update register of one slice
// =============================================================================

module src_merge_queue
  import src_pkg::*;
#(
  parameter bit GRADE_1G = GRADE_1G_DEFAULT
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Heads moving in, by pipeline
  input  logic [PIPES-1:0]                  arrive,
  input  logic [PIPES-1:0][1:0]             rank,
  input  logic [PIPES-1:0][BANK_W-1:0]      in_bank,
  input  logic [PIPES-1:0][BANKS-1:0]       in_bank_select,
  input  logic [PIPES-1:0][ROW_W-1:0]       in_row,
  input  logic [PIPES-1:0][ARRAY_W-1:0]     in_array,
  input  logic [PIPES-1:0][OPCODE_W-1:0]    in_opcode,
  input  logic [PIPES-1:0][OPERAND_W-1:0]   in_operand,
  input  logic [PIPES-1:0][SEQ_W-1:0]       in_seq,
  output logic                              space,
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

  localparam int COUNT_W  = $clog2(MERGE_DEPTH + 1);
  localparam int CREDIT_W = $clog2(BANK_CREDITS + 1);

  // Rotation of a one-hot place by up to seven places
  function automatic logic [MERGE_DEPTH-1:0] rotate(logic [MERGE_DEPTH-1:0] value, logic [2:0] amount);
    rotate = value;
    if (amount[0])
      rotate = {rotate[MERGE_DEPTH-2:0], rotate[MERGE_DEPTH-1]};
    if (amount[1])
      rotate = {rotate[MERGE_DEPTH-3:0], rotate[MERGE_DEPTH-1:MERGE_DEPTH-2]};
    if (amount[2])
      rotate = {rotate[MERGE_DEPTH-5:0], rotate[MERGE_DEPTH-1:MERGE_DEPTH-4]};
  endfunction

  logic [MERGE_DEPTH-1:0] head;
  logic [MERGE_DEPTH-1:0] tail;
  logic [COUNT_W-1:0]     count;
  logic [BANKS-1:0]       credit_return;

  // ---------------------------------------------------------------------------
  // Queue state clock
  // ---------------------------------------------------------------------------
  // Pointers, credits, the entry banks and upd_valid change only with an arrival,
  // a send (which needs a queued entry or an arrival) or a credit return, and the
  // reset. crd_valid opens the gate for the edge that takes it into credit_return.
  logic queue_clk;

  src_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (!rst_n || nonempty || (|arrive) || (|crd_valid) || (|credit_return) || (|upd_valid)),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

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
  logic [PIPES-1:0][MERGE_DEPTH-1:0] place;

  always_comb begin
    for (int p = 0; p < PIPES; p++)
      place[p] = rotate(tail, {1'b0, rank[p]});

    for (int e = 0; e < MERGE_DEPTH; e++) begin
      write_bank[e]    = '0;
      write_row[e]     = '0;
      write_array[e]   = '0;
      write_opcode[e]  = '0;
      write_operand[e] = '0;
      write_pipe[e]    = '0;
      write_seq[e]     = '0;
      for (int p = 0; p < PIPES; p++) begin
        entry_select[e][p] = arrive[p] & place[p][e];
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

    logic [BANK_W-1:0]    bank_q;
    logic [ROW_W-1:0]     row_q;
    logic [ARRAY_W-1:0]   array_q;
    logic [OPCODE_W-1:0]  opcode_q;
    logic [OPERAND_W-1:0] operand_q;
    logic [PIPE_W-1:0]    pipe_q;
    logic [SEQ_W-1:0]     seq_q;

    always_ff @(posedge entry_clk[e]) begin
      bank_q    <= write_bank[e];
      row_q     <= write_row[e];
      array_q   <= write_array[e];
      opcode_q  <= write_opcode[e];
      operand_q <= write_operand[e];
      pipe_q    <= write_pipe[e];
      seq_q     <= write_seq[e];
    end

    assign entry_bank[e]    = bank_q;
    assign entry_row[e]     = row_q;
    assign entry_array[e]   = array_q;
    assign entry_opcode[e]  = opcode_q;
    assign entry_operand[e] = operand_q;
    assign entry_pipe[e]    = pipe_q;
    assign entry_seq[e]     = seq_q;
  end

  // ---------------------------------------------------------------------------
  // Send candidates
  // ---------------------------------------------------------------------------
  // Candidates are the queued entries from the head, then the heads moving in at
  // this edge by rank, so that an update can pass an empty queue in one cycle.
  logic                        candidate_present;
  logic [1:0][BANK_W-1:0]      candidate_bank;
  logic [1:0][ROW_W-1:0]       candidate_row;
  logic [1:0][ARRAY_W-1:0]     candidate_array;
  logic [1:0][OPCODE_W-1:0]    candidate_opcode;
  logic [1:0][OPERAND_W-1:0]   candidate_operand;
  logic [1:0][PIPE_W-1:0]      candidate_pipe;
  logic [1:0][SEQ_W-1:0]       candidate_seq;
  logic [1:0][MERGE_DEPTH-1:0] queued_select;
  logic [BANK_W-1:0]           queued_bank_first;
  logic [BANK_W-1:0]           queued_bank_second;
  logic [BANKS-1:0]            queued_select_first;
  logic [BANKS-1:0]            queued_select_second;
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

    candidate_present = from_queue[0] | (|arrival_select[0]);

    for (int c = 0; c < 2; c++) begin
      candidate_bank[c]    = '0;
      candidate_row[c]     = '0;
      candidate_array[c]   = '0;
      candidate_opcode[c]  = '0;
      candidate_operand[c] = '0;
      candidate_pipe[c]    = '0;
      candidate_seq[c]     = '0;
      if (from_queue[c]) begin
        candidate_bank[c] = (c == 0) ? queued_bank_first : queued_bank_second;
        for (int e = 0; e < MERGE_DEPTH; e++) begin
          if (queued_select[c][e]) begin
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
  // Every credit test that a send can need is formed from registers, beside the
  // move decision, so that only a select follows the arrivals.
  logic [BANKS-1:0][CREDIT_W-1:0] credit;
  logic [BANKS-1:0]               credit_one;
  logic [BANKS-1:0]               credit_two;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_one[b] = (credit[b] != '0);
      credit_two[b] = (credit[b] >= CREDIT_W'(2));
    end
  end

  logic                             queued_ok_first;
  logic                             queued_ok_second;
  logic [PIPES-1:0]                 arrival_ok;
  logic [PIPES-1:0]                 behind_queued_ok;
  logic [PIPES-1:0][PIPES-1:0]      behind_arrival_ok;

  always_comb begin
    queued_ok_first  = |(credit_one & queued_select_first);
    queued_ok_second = (|(queued_select_second & queued_select_first)) ? |(credit_two & queued_select_second)
                                                                       : |(credit_one & queued_select_second);
    for (int p = 0; p < PIPES; p++) begin
      arrival_ok[p]       = |(credit_one & in_bank_select[p]);
      behind_queued_ok[p] = (|(in_bank_select[p] & queued_select_first)) ? |(credit_two & in_bank_select[p])
                                                                         : |(credit_one & in_bank_select[p]);
      for (int a = 0; a < PIPES; a++)
        behind_arrival_ok[a][p] = (|(in_bank_select[p] & in_bank_select[a])) ? |(credit_two & in_bank_select[p])
                                                                             : |(credit_one & in_bank_select[p]);
    end
  end

  // Slot 1 goes only behind slot 0, and with two credits when both share a bank.
  logic [1:0] send;
  logic [1:0] send_arrivals;
  logic       send_behind_queued;

  always_comb begin
    send_arrivals      = '0;
    send_behind_queued = 1'b0;
    for (int a = 0; a < PIPES; a++) begin
      send_arrivals[0]   = send_arrivals[0] | (arrival_select[0][a] & arrival_ok[a]);
      send_behind_queued = send_behind_queued | (arrival_select[0][a] & behind_queued_ok[a]);
      for (int p = 0; p < PIPES; p++)
        send_arrivals[1] = send_arrivals[1]
                         | (arrival_select[0][a] & arrival_ok[a] & arrival_select[1][p] & behind_arrival_ok[a][p]);
    end

    if (from_queue[1]) begin
      send[0] = queued_ok_first;
      send[1] = queued_ok_first & queued_ok_second;
    end else if (from_queue[0]) begin
      send[0] = queued_ok_first;
      send[1] = queued_ok_first & send_behind_queued;
    end else begin
      send[0] = send_arrivals[0];
      send[1] = send_arrivals[1];
    end
  end

  // The counts for none, one and two credits taken are formed ahead of the sends.
  logic [BANKS-1:0][CREDIT_W-1:0] credit_kept;
  logic [BANKS-1:0][CREDIT_W-1:0] credit_less_one;
  logic [BANKS-1:0][CREDIT_W-1:0] credit_less_two;
  logic [BANKS-1:0]               take_first;
  logic [BANKS-1:0]               take_second;
  logic [1:0][BANKS-1:0]          candidate_select;

  always_comb begin
    candidate_select[0] = queued_select_first;
    candidate_select[1] = queued_select_second;
    for (int c = 0; c < 2; c++)
      if (!from_queue[c]) begin
        candidate_select[c] = '0;
        for (int p = 0; p < PIPES; p++)
          if (arrival_select[c][p])
            candidate_select[c] = candidate_select[c] | in_bank_select[p];
      end

    for (int b = 0; b < BANKS; b++) begin
      credit_kept[b]     = credit[b] + CREDIT_W'(credit_return[b]);
      credit_less_one[b] = credit_kept[b] - CREDIT_W'(1);
      credit_less_two[b] = credit_kept[b] - CREDIT_W'(2);
      take_first[b]      = send[0] & candidate_select[0][b];
      take_second[b]     = send[1] & candidate_select[1][b];
    end
  end

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      credit        <= {BANKS{CREDIT_W'(BANK_CREDITS)}};
      credit_return <= '0;
    end else begin
      credit_return <= crd_valid;
      for (int b = 0; b < BANKS; b++)
        credit[b] <= (take_first[b] & take_second[b]) ? credit_less_two[b]
                   : (take_first[b] | take_second[b]) ? credit_less_one[b]
                   :                                    credit_kept[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  logic [2:0]         arrivals;
  logic [COUNT_W-1:0] count_next;

  if (GRADE_1G) begin : g_count_select
    // The count after the edge and both flags are tabled from the count register
    // for every number of arrivals less sends (-2 to 4). The arrivals and then
    // the sends only select, so that neither the move nor the credit tests run
    // through an adder. The tables are kept nets, or synthesis folds the
    // arrivals back into a sum.
    (* keep *) logic [PIPES+2:0][COUNT_W-1:0] count_table;
    (* keep *) logic [PIPES+2:0]              space_table;
    (* keep *) logic [PIPES+2:0]              nonempty_table;
    logic [2:0][COUNT_W-1:0]                  count_less;
    logic [2:0]                               space_less;
    logic [2:0]                               nonempty_less;

    always_comb begin
      for (int d = 0; d <= PIPES + 2; d++) begin
        count_table[d]    = COUNT_W'(int'(count) + d - 2);
        space_table[d]    = (count_table[d] <= COUNT_W'(MERGE_DEPTH - PIPES));
        nonempty_table[d] = (count_table[d] != '0);
      end

      arrivals = '0;
      for (int p = 0; p < PIPES; p++)
        arrivals = arrivals + 3'(arrive[p]);
      for (int k = 0; k < 3; k++) begin
        count_less[k]    = count_table[arrivals + 3'(2 - k)];
        space_less[k]    = space_table[arrivals + 3'(2 - k)];
        nonempty_less[k] = nonempty_table[arrivals + 3'(2 - k)];
      end
      count_next = send[1] ? count_less[2] : send[0] ? count_less[1] : count_less[0];
    end

    always_ff @(posedge queue_clk) begin
      if (!rst_n) begin
        head     <= MERGE_DEPTH'(1);
        tail     <= MERGE_DEPTH'(1);
        count    <= '0;
        space    <= 1'b1;
        nonempty <= 1'b0;
      end else begin
        head     <= rotate(head, {1'b0, send[1], send[0] & ~send[1]});
        tail     <= rotate(tail, arrivals);
        count    <= count_next;
        space    <= send[1] ? space_less[2] : send[0] ? space_less[1] : space_less[0];
        nonempty <= send[1] ? nonempty_less[2] : send[0] ? nonempty_less[1] : nonempty_less[0];
      end
    end
  end else begin : g_count
    logic [COUNT_W-1:0] count_arrived;

    always_comb begin
      arrivals = '0;
      for (int p = 0; p < PIPES; p++)
        arrivals = arrivals + 3'(arrive[p]);
      count_arrived = count + COUNT_W'(arrivals);
      count_next    = send[1] ? count_arrived - COUNT_W'(2)
                    : send[0] ? count_arrived - COUNT_W'(1)
                    :           count_arrived;
    end

    always_ff @(posedge queue_clk) begin
      if (!rst_n) begin
        head     <= MERGE_DEPTH'(1);
        tail     <= MERGE_DEPTH'(1);
        count    <= '0;
        space    <= 1'b1;
        nonempty <= 1'b0;
      end else begin
        head     <= rotate(head, {1'b0, send[1], send[0] & ~send[1]});
        tail     <= rotate(tail, arrivals);
        count    <= count_next;
        space    <= (count_next <= COUNT_W'(MERGE_DEPTH - PIPES));
        nonempty <= (count_next != '0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Banks of the two oldest entries
  // ---------------------------------------------------------------------------
  // Held in registers for the queue after the edge, so that the credit tests of
  // queued entries do not wait for the entry select.
  logic [3:0][MERGE_DEPTH-1:0] head_after;
  logic [3:0][BANK_W-1:0]      bank_after;
  logic [3:0][BANKS-1:0]       select_after;
  logic [BANK_W-1:0]           queued_bank_first_next;
  logic [BANK_W-1:0]           queued_bank_second_next;
  logic [BANKS-1:0]            queued_select_first_next;
  logic [BANKS-1:0]            queued_select_second_next;

  if (GRADE_1G) begin : g_after_select
    // Place k after the head holds a queued entry while the count exceeds k, and
    // else the head arriving with rank k - count. Both are formed apart, the
    // queued side from registers, which takes the place and entry-write selects
    // off the paths from the move. A place that neither fills reads 0, where the
    // queue after the edge is shorter and the value is not used.
    (* keep *) logic [3:0][BANK_W-1:0] queued_bank_after;
    (* keep *) logic [3:0][BANKS-1:0]  queued_select_after;
    (* keep *) logic [3:0]             queued_after;
    (* keep *) logic [3:0][1:0]        rank_after;
    logic [PIPES-1:0][BANK_W-1:0]      ranked_bank;
    logic [PIPES-1:0][BANKS-1:0]       ranked_select;

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        head_after[k]        = rotate(head, 3'(k));
        queued_bank_after[k] = '0;
        for (int e = 0; e < MERGE_DEPTH; e++)
          if (head_after[k][e])
            queued_bank_after[k] = queued_bank_after[k] | entry_bank[e];
        queued_select_after[k] = BANKS'(1) << queued_bank_after[k];
        queued_after[k]        = (count > COUNT_W'(k));
        rank_after[k]          = 2'(k) - 2'(count);
      end

      for (int r = 0; r < PIPES; r++) begin
        ranked_bank[r]   = '0;
        ranked_select[r] = '0;
        for (int p = 0; p < PIPES; p++)
          if (arrive[p] && rank[p] == 2'(r)) begin
            ranked_bank[r]   = ranked_bank[r]   | in_bank[p];
            ranked_select[r] = ranked_select[r] | in_bank_select[p];
          end
      end

      for (int k = 0; k < 4; k++) begin
        bank_after[k]   = queued_after[k] ? queued_bank_after[k]   : ranked_bank[rank_after[k]];
        select_after[k] = queued_after[k] ? queued_select_after[k] : ranked_select[rank_after[k]];
      end
      queued_bank_first_next    = send[1] ? bank_after[2]   : send[0] ? bank_after[1]   : bank_after[0];
      queued_bank_second_next   = send[1] ? bank_after[3]   : send[0] ? bank_after[2]   : bank_after[1];
      queued_select_first_next  = send[1] ? select_after[2] : send[0] ? select_after[1] : select_after[0];
      queued_select_second_next = send[1] ? select_after[3] : send[0] ? select_after[2] : select_after[1];
    end
  end else begin : g_after
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        head_after[k] = rotate(head, 3'(k));
        bank_after[k] = '0;
        for (int e = 0; e < MERGE_DEPTH; e++)
          if (head_after[k][e])
            bank_after[k] = bank_after[k] | (entry_write[e] ? write_bank[e] : entry_bank[e]);
      end
      for (int k = 0; k < 4; k++)
        select_after[k] = BANKS'(1) << bank_after[k];
      queued_bank_first_next    = send[1] ? bank_after[2]   : send[0] ? bank_after[1]   : bank_after[0];
      queued_bank_second_next   = send[1] ? bank_after[3]   : send[0] ? bank_after[2]   : bank_after[1];
      queued_select_first_next  = send[1] ? select_after[2] : send[0] ? select_after[1] : select_after[0];
      queued_select_second_next = send[1] ? select_after[3] : send[0] ? select_after[2] : select_after[1];
    end
  end

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      queued_bank_first    <= '0;
      queued_bank_second   <= '0;
      queued_select_first  <= '0;
      queued_select_second <= '0;
    end else begin
      queued_bank_first    <= queued_bank_first_next;
      queued_bank_second   <= queued_bank_second_next;
      queued_select_first  <= queued_select_first_next;
      queued_select_second <= queued_select_second_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Update register
  // ---------------------------------------------------------------------------
  logic upd_clk;

  src_clock_gate u_upd_gate (
    .clk         (clk),
    .enable      (candidate_present),
    .test_enable (scan_en),
    .gated_clk   (upd_clk)
  );

  always_ff @(posedge queue_clk) begin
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
