// =============================================================================
// src_lane.sv
// ALU lane with issue, forwarding network and execute loop
// =============================================================================

module src_lane
  import src_pkg::*;
#(
  parameter int FIRST_BANK = 0,
  parameter int BANK_COUNT = 4,
  parameter int ENTRY_W    = 62,
  // 1: READ_CLEAR on a meter array fails (release 1.1); 0: release 1.0
  parameter bit METER_READ_CLEAR_FAILS = 1'b1
) (
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            test_enable,
  input  logic [SLICE_W-1:0]                              slice,
  input  logic                                            hold,

  input  logic [BANK_COUNT-1:0]                           head_valid,
  input  logic [BANK_COUNT-1:0][ENTRY_W-1:0]              head_entry,
  output logic [BANK_COUNT-1:0]                           head_pop,

  input  logic [PIPES-1:0]                                room,
  output logic                                            issue_valid,
  output logic [PIPE_W-1:0]                               issue_pipe,

  output logic [ARRAY_W-1:0]                              dsc_array,
  input  logic [1:0]                                      dsc_kind,
  input  logic [INDEX_W-1:0]                              dsc_base,
  input  logic [INDEX_W-1:0]                              dsc_limit,
  input  logic [15:0]                                     dsc_cir_time,
  input  logic [15:0]                                     dsc_pir_time,
  input  logic [TIME_W-1:0]                               dsc_cbs_bound,
  input  logic [TIME_W-1:0]                               dsc_pbs_bound,

  input  logic                                            refresh_valid,
  input  logic [BANK_W-1:0]                               refresh_bank,
  input  logic [ROW_W-1:0]                                refresh_row,
  input  logic                                            refresh_urgent,
  output logic                                            refresh_grant,
  input  logic [TIME_W-1:0]                               now,

  output logic [BANK_COUNT-1:0]                           sram_enable,
  output logic [BANK_COUNT-1:0]                           sram_write,
  output logic [BANK_COUNT-1:0][ROW_W-1:0]                sram_row,
  output logic [BANK_COUNT-1:0][DATA_W-1:0]               sram_write_data,
  input  logic [BANK_COUNT-1:0][DATA_W-1:0]               sram_read_data,
  output logic [BANK_COUNT-1:0]                           sram_due,

  output logic                                            result_valid,
  output logic [PIPE_W-1:0]                               result_pipe,
  output logic [SEQ_W-1:0]                                result_seq,
  output logic [DATA_W-1:0]                               result_data,
  output logic                                            result_error,

  output logic                                            stamp_valid,
  output logic [TIME_W-1:0]                               stamp,
  output logic                                            busy
);

  // Lane stages, as indexed in the in-flight vectors
  localparam int STAGES  = 3;
  localparam int FETCH   = 0;
  localparam int EXECUTE = 1;
  localparam int RETIRE  = 2;

  // Entry layout, matching the packing in src_slice
  localparam int SEQ_LSB     = 0;
  localparam int PIPE_LSB    = SEQ_LSB + SEQ_W;
  localparam int OPERAND_LSB = PIPE_LSB + PIPE_W;
  localparam int OPCODE_LSB  = OPERAND_LSB + OPERAND_W;
  localparam int ARRAY_LSB   = OPCODE_LSB + OPCODE_W;
  localparam int ROW_LSB     = ARRAY_LSB + ARRAY_W;

  // Radix-4 digits of the frame length
  localparam int DIGITS = LENGTH_W / 2 + 1;

  // Bucket numbering inside a meter entry
  localparam int COMMITTED = 0;
  localparam int PEAK      = 1;

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------
  logic                          fetch_valid;
  logic                          fetch_refresh;
  logic [BANK_COUNT-1:0]         fetch_select;
  logic [BANK_W-1:0]             fetch_bank;
  logic [ROW_W-1:0]              fetch_row;
  logic                          fetch_alloc;
  logic [OPCODE_W-1:0]           fetch_opcode;
  logic [LENGTH_W-1:0]           fetch_length;
  logic [DIGITS-1:0][2:0]        fetch_digits;
  logic [TIME_W-1:0]             fetch_time;
  logic [PIPE_W-1:0]             fetch_pipe;
  logic [SEQ_W-1:0]              fetch_seq;
  logic [1:0]                    fetch_kind;
  logic [INDEX_W-1:0]            fetch_base;
  logic [INDEX_W-1:0]            fetch_limit;
  logic [1:0][15:0]              fetch_time_per_byte;
  logic [1:0][TIME_W-1:0]        fetch_bound;

  logic                          execute_valid;
  logic                          execute_refresh;
  logic [BANK_W-1:0]             execute_bank;
  logic [ROW_W-1:0]              execute_row;
  logic                          execute_alloc;
  logic [OPCODE_W-1:0]           execute_opcode;
  logic [LENGTH_W-1:0]           execute_length;
  logic [TIME_W-1:0]             execute_time;
  logic [PIPE_W-1:0]             execute_pipe;
  logic [SEQ_W-1:0]              execute_seq;
  logic                          execute_error;
  logic                          execute_loop;
  logic                          execute_tag;
  logic [DATA_W-1:0]             execute_data;
  logic [1:0][TIME_W-1:0]        execute_cost;
  logic [1:0][TIME_W-1:0]        execute_bound;
  logic [1:0][TIME_W:0]          execute_window;

  logic                          retire_valid;
  logic                          retire_refresh;
  logic [BANK_W-1:0]             retire_bank;
  logic [ROW_W-1:0]              retire_row;
  logic                          retire_alloc;
  logic [PIPE_W-1:0]             retire_pipe;
  logic [SEQ_W-1:0]              retire_seq;
  logic [DATA_W-1:0]             retire_entry;
  logic [DATA_W-1:0]             retire_result;
  logic                          retire_error;

  // ---------------------------------------------------------------------------
  // Head fields
  // ---------------------------------------------------------------------------
  logic [BANK_COUNT-1:0][ROW_W-1:0]     head_row;
  logic [BANK_COUNT-1:0][ARRAY_W-1:0]   head_array;
  logic [BANK_COUNT-1:0][OPCODE_W-1:0]  head_opcode;
  logic [BANK_COUNT-1:0][OPERAND_W-1:0] head_operand;
  logic [BANK_COUNT-1:0][PIPE_W-1:0]    head_pipe;
  logic [BANK_COUNT-1:0][SEQ_W-1:0]     head_seq;

  always_comb begin
    for (int k = 0; k < BANK_COUNT; k++) begin
      head_row[k]     = head_entry[k][ROW_LSB +: ROW_W];
      head_array[k]   = head_entry[k][ARRAY_LSB +: ARRAY_W];
      head_opcode[k]  = head_entry[k][OPCODE_LSB +: OPCODE_W];
      head_operand[k] = head_entry[k][OPERAND_LSB +: OPERAND_W];
      head_pipe[k]    = head_entry[k][PIPE_LSB +: PIPE_W];
      head_seq[k]     = head_entry[k][SEQ_LSB +: SEQ_W];
    end
  end

  // ---------------------------------------------------------------------------
  // Ops in flight per bank
  // ---------------------------------------------------------------------------
  logic [STAGES-1:0]                            stage_valid;
  logic [STAGES-1:0][BANK_W-1:0]                stage_bank;
  logic [STAGES-1:0][ROW_W-1:0]                 stage_row;
  logic [STAGES-1:0]                            stage_alloc;
  logic [BANK_COUNT-1:0][STAGES-1:0]            inflight;

  assign stage_valid[FETCH]   = fetch_valid;
  assign stage_valid[EXECUTE] = execute_valid;
  assign stage_valid[RETIRE]  = retire_valid;
  assign stage_bank[FETCH]    = fetch_bank;
  assign stage_bank[EXECUTE]  = execute_bank;
  assign stage_bank[RETIRE]   = retire_bank;
  assign stage_row[FETCH]     = fetch_row;
  assign stage_row[EXECUTE]   = execute_row;
  assign stage_row[RETIRE]    = retire_row;
  assign stage_alloc[FETCH]   = fetch_alloc;
  assign stage_alloc[EXECUTE] = execute_alloc;
  assign stage_alloc[RETIRE]  = retire_alloc;

  always_comb begin
    for (int k = 0; k < BANK_COUNT; k++) begin
      for (int s = 0; s < STAGES; s++)
        inflight[k][s] = stage_valid[s] && (stage_bank[s] == BANK_W'(FIRST_BANK + k));
    end
  end

  // ---------------------------------------------------------------------------
  // Write-back buffers
  // ---------------------------------------------------------------------------
  logic [BANK_COUNT-1:0][WB_DEPTH-1:0]              place_valid;
  logic [BANK_COUNT-1:0][WB_DEPTH-1:0][ROW_W-1:0]   place_row;
  logic [BANK_COUNT-1:0][WB_DEPTH-1:0][DATA_W-1:0]  place_data;
  logic [BANK_COUNT-1:0]                            drain;
  logic [BANK_COUNT-1:0][ROW_W-1:0]                 drain_row;
  logic [BANK_COUNT-1:0][DATA_W-1:0]                drain_data;
  logic [BANK_COUNT-1:0]                            drain_block;
  logic [BANK_COUNT-1:0]                            issue_pin;
  logic [BANK_COUNT-1:0][ROW_W-1:0]                 issue_pin_row;

  // The op issued this cycle counts as in flight, so the place of a held row
  // cannot drain on its issue edge. The drain is stopped only by the SRAM
  // port's own use, so a hot row leaves its bank's other places free to drain.
  for (genvar k = 0; k < BANK_COUNT; k++) begin : g_writeback
    src_writeback #(
      .DEPTH    (WB_DEPTH),
      .INFLIGHT (STAGES + 1)
    ) u_writeback (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_enable    (test_enable),
      .write_valid    (inflight[k][RETIRE]),
      .write_row      (retire_row),
      .write_data     (retire_entry),
      .bank_read      (drain_block[k] || hold),
      .inflight_valid ({issue_pin[k], inflight[k]}),
      .inflight_row   ({issue_pin_row[k], stage_row}),
      .place_valid    (place_valid[k]),
      .place_row      (place_row[k]),
      .place_data     (place_data[k]),
      .drain          (drain[k]),
      .drain_row      (drain_row[k]),
      .drain_data     (drain_data[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Write-back place check
  // ---------------------------------------------------------------------------
  function automatic logic row_held(
    input logic [WB_DEPTH-1:0]             valid_places,
    input logic [WB_DEPTH-1:0][ROW_W-1:0]  place_rows,
    input logic [STAGES-1:0]               busy_stages,
    input logic [STAGES-1:0][ROW_W-1:0]    busy_rows,
    input logic [ROW_W-1:0]                row
  );
    logic held;
    held = 1'b0;
    for (int j = 0; j < WB_DEPTH; j++)
      held = held || (valid_places[j] && (place_rows[j] == row));
    for (int s = 0; s < STAGES; s++)
      held = held || (busy_stages[s] && (busy_rows[s] == row));
    return held;
  endfunction

  logic [BANK_COUNT-1:0] place_free;
  logic [BANK_COUNT-1:0] head_held;

  always_comb begin
    for (int k = 0; k < BANK_COUNT; k++) begin
      int taken;
      taken = 0;
      for (int j = 0; j < WB_DEPTH; j++)
        taken = taken + int'(place_valid[k][j]);
      for (int s = 0; s < STAGES; s++)
        taken = taken + int'(inflight[k][s] && stage_alloc[s]);
      place_free[k] = (taken < WB_DEPTH);
      head_held[k]  = row_held(place_valid[k], place_row[k], inflight[k], stage_row, head_row[k]);
    end
  end

  // ---------------------------------------------------------------------------
  // Refresh candidate
  // ---------------------------------------------------------------------------
  // A held row goes through the lane, which keeps it in order with the updates
  // in flight. Any other row is refreshed at the SRAM, beside the lane.
  logic [BANK_COUNT-1:0][ROWS-1:0] tag;
  logic [BANK_COUNT-1:0]           refresh_select;
  logic                            refresh_local;
  logic                            refresh_tag;
  logic                            refresh_skip;
  logic                            refresh_held;
  logic                            refresh_ready;
  logic                            direct_ready;
  logic                            urgent;
  logic                            urgent_direct;
  logic [BANK_COUNT-1:0]           reserved;

  always_comb begin
    refresh_held = 1'b0;
    refresh_tag  = 1'b0;
    for (int k = 0; k < BANK_COUNT; k++) begin
      refresh_select[k] = refresh_valid && (refresh_bank == BANK_W'(FIRST_BANK + k));
      if (refresh_select[k]) begin
        refresh_held = row_held(place_valid[k], place_row[k], inflight[k], stage_row, refresh_row);
        refresh_tag  = tag[k][refresh_row];
      end
    end
  end

  // A row without a meter tag is passed over at once, without an SRAM access or
  // an issue slot. A METER in flight that marks it leaves fresh TATs, which a
  // later sweep takes.
  assign refresh_local = |refresh_select;
  assign refresh_skip  = refresh_local && !refresh_tag && !hold;
  assign refresh_ready = refresh_local && refresh_tag && refresh_held && !hold;
  assign direct_ready  = refresh_local && refresh_tag && !refresh_held && !hold;
  assign urgent        = refresh_ready && refresh_urgent;
  assign urgent_direct = direct_ready && refresh_urgent;

  // ---------------------------------------------------------------------------
  // Ready heads
  // ---------------------------------------------------------------------------
  // A held head takes its data from the lane or the write-back buffer and needs
  // no SRAM port. Any other head reads the SRAM, so it waits while a direct
  // refresh holds its bank's port or an urgent one waits for it.
  logic [BANK_COUNT-1:0] ready;

  always_comb begin
    for (int k = 0; k < BANK_COUNT; k++) begin
      ready[k] = head_valid[k] && room[head_pipe[k]] && !hold
              && (head_held[k]
                  || (place_free[k] && !reserved[k] && !(urgent_direct && refresh_select[k])));
    end
  end

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------
  // Round robin over the banks of the lane, with a one-hot grant. Only a bank
  // head can issue, so one bank never reorders. An urgent refresh of a held row
  // takes the issue slot ahead of every head.
  logic [BANK_COUNT-1:0] last_grant;
  logic [BANK_COUNT-1:0] grant;
  logic                  grant_update;
  logic                  grant_refresh;
  logic [BANK_COUNT-1:0] issue_select;

  always_comb begin
    logic found;
    found = 1'b0;
    grant = '0;
    for (int base = 0; base < BANK_COUNT; base++) begin
      if (last_grant[base]) begin
        for (int step = 1; step <= BANK_COUNT; step++) begin
          if (ready[(base + step) % BANK_COUNT] && !found) begin
            grant[(base + step) % BANK_COUNT] = !urgent;
            found = 1'b1;
          end
        end
      end
    end
  end

  assign grant_update  = |grant;
  assign grant_refresh = refresh_ready && (urgent || !(|ready));
  assign head_pop      = grant;
  assign issue_select  = grant | (refresh_select & {BANK_COUNT{grant_refresh}});

  // The last bank starts as granted, so bank 0 has the first turn.
  always_ff @(posedge clk) begin
    if (!rst_n)
      last_grant <= BANK_COUNT'(1) << (BANK_COUNT - 1);
    else if (grant_update)
      last_grant <= grant;
  end

  // ---------------------------------------------------------------------------
  // Granted head
  // ---------------------------------------------------------------------------
  logic [ROW_W-1:0]     issue_row;
  logic                 issue_held;
  logic [ARRAY_W-1:0]   issue_array;
  logic [OPCODE_W-1:0]  issue_opcode;
  logic [OPERAND_W-1:0] issue_operand;
  logic [SEQ_W-1:0]     issue_seq;
  logic [BANK_W-1:0]    issue_bank;

  always_comb begin
    issue_row     = '0;
    issue_held    = 1'b0;
    issue_array   = '0;
    issue_opcode  = '0;
    issue_operand = '0;
    issue_pipe    = '0;
    issue_seq     = '0;
    issue_bank    = '0;
    for (int k = 0; k < BANK_COUNT; k++) begin
      issue_row     = issue_row     | (head_row[k]     & {ROW_W{grant[k]}});
      issue_held    = issue_held    | (head_held[k]    & grant[k]);
      issue_array   = issue_array   | (head_array[k]   & {ARRAY_W{grant[k]}});
      issue_opcode  = issue_opcode  | (head_opcode[k]  & {OPCODE_W{grant[k]}});
      issue_operand = issue_operand | (head_operand[k] & {OPERAND_W{grant[k]}});
      issue_pipe    = issue_pipe    | (head_pipe[k]    & {PIPE_W{grant[k]}});
      issue_seq     = issue_seq     | (head_seq[k]     & {SEQ_W{grant[k]}});
      issue_bank    = issue_bank    | (BANK_W'(FIRST_BANK + k) & {BANK_W{grant[k]}});
    end
  end

  assign issue_valid = grant_update;
  assign dsc_array   = issue_array;

  // ---------------------------------------------------------------------------
  // Length recoding
  // ---------------------------------------------------------------------------
  // The cost product is the longest path of the fetch stage, so the radix-4
  // digits of the length are formed here, where the length is ready early.
  // Each digit is {negative, one, two}.
  logic [DIGITS-1:0][2:0] issue_digits;

  always_comb begin
    logic [LENGTH_W+2:0] bits;
    bits = {2'b00, issue_operand[OPERAND_W-1 -: LENGTH_W], 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      issue_digits[i][2] = bits[2*i+2] && !(bits[2*i+1] && bits[2*i]);
      issue_digits[i][1] = bits[2*i+1] ^ bits[2*i];
      issue_digits[i][0] = (bits[2*i+2] && !bits[2*i+1] && !bits[2*i])
                        || (!bits[2*i+2] && bits[2*i+1] && bits[2*i]);
    end
  end

  // ---------------------------------------------------------------------------
  // Direct refresh
  // ---------------------------------------------------------------------------
  // The candidate reads in a cycle that no update read of its bank takes, and
  // the port is reserved for its write in the next cycle.
  logic [BANK_COUNT-1:0]  update_read;
  logic [BANK_COUNT-1:0]  direct_read;
  logic                   direct_grant;
  logic                   direct_valid;
  logic [BANK_COUNT-1:0]  direct_select;
  logic [ROW_W-1:0]       direct_row;
  logic [DATA_W-1:0]      direct_data;
  logic [1:0][TIME_W-1:0] direct_age;
  logic [1:0]             direct_aged;
  logic [DATA_W-1:0]      direct_cleared;
  logic [BANK_COUNT-1:0]  direct_write;

  assign update_read  = grant & ~head_held;
  assign direct_read  = refresh_select & ~reserved & ~update_read & {BANK_COUNT{direct_ready}};
  assign direct_grant = |direct_read;

  assign refresh_grant = grant_refresh || direct_grant || refresh_skip;
  assign drain_block   = update_read | direct_read | reserved;
  assign issue_pin     = issue_select;

  always_comb begin
    for (int k = 0; k < BANK_COUNT; k++)
      issue_pin_row[k] = grant_refresh ? refresh_row : head_row[k];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      direct_valid <= 1'b0;
    else
      direct_valid <= direct_grant;
  end

  always_ff @(posedge clk) begin
    if (direct_grant) begin
      direct_select <= direct_read;
      direct_row    <= refresh_row;
    end
  end

  assign reserved = direct_select & {BANK_COUNT{direct_valid}};

  // The age test follows the SRAM output in the same cycle. The path runs from
  // SRAM to SRAM, whose clocks are advanced alike, so it keeps the whole period,
  // and synthesis leaves it some 80 ps more slack than the lane loop. A register
  // here would hold the port and the row for a second cycle.
  always_comb begin
    direct_data = '0;
    for (int k = 0; k < BANK_COUNT; k++)
      direct_data = direct_data | (sram_read_data[k] & {DATA_W{direct_select[k]}});
    for (int x = 0; x < 2; x++) begin
      direct_age[x]  = now - direct_data[TIME_W*x +: TIME_W];
      direct_aged[x] = (direct_age[x][TIME_W-1 -: 2] == 2'b01);
    end
  end

  assign direct_cleared = {direct_aged[PEAK]      ? {TIME_W{1'b0}} : direct_data[TIME_W*PEAK +: TIME_W],
                           direct_aged[COMMITTED] ? {TIME_W{1'b0}} : direct_data[TIME_W*COMMITTED +: TIME_W]};
  assign direct_write   = reserved & {BANK_COUNT{|direct_aged}};

  // ---------------------------------------------------------------------------
  // Bank SRAM ports
  // ---------------------------------------------------------------------------
  // A bank reads its own head row, so the grant drives only the select of the
  // address mux and never its data. The reserved cycle's write, the reads and
  // the drain exclude one another.
  // A drain needs a valid place and a refresh write its reservation, so these
  // registered terms cover the lane's writes in the next cycle.
  always_comb begin
    for (int k = 0; k < BANK_COUNT; k++)
      sram_due[k] = (|place_valid[k]) || reserved[k];
  end

  always_comb begin
    for (int k = 0; k < BANK_COUNT; k++) begin
      sram_enable[k]     = update_read[k] || direct_read[k] || drain[k] || direct_write[k];
      sram_write[k]      = drain[k] || direct_write[k];
      sram_write_data[k] = reserved[k] ? direct_cleared : drain_data[k];
      if (reserved[k])
        sram_row[k] = direct_row;
      else if (update_read[k])
        sram_row[k] = head_row[k];
      else if (refresh_select[k] && direct_ready)
        sram_row[k] = refresh_row;
      else
        sram_row[k] = drain_row[k];
    end
  end

  // ---------------------------------------------------------------------------
  // Fetch stage (edge 3)
  // ---------------------------------------------------------------------------
  logic fetch_clk;

  src_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (grant_update || grant_refresh),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= grant_update || grant_refresh;
  end

  always_ff @(posedge fetch_clk) begin
    fetch_refresh <= grant_refresh;
    fetch_select  <= issue_select;
    if (grant_refresh) begin
      fetch_bank  <= refresh_bank;
      fetch_row   <= refresh_row;
      fetch_alloc <= !refresh_held;
      fetch_time  <= now;
    end else begin
      fetch_bank  <= issue_bank;
      fetch_row   <= issue_row;
      fetch_alloc <= !issue_held;
      fetch_time  <= {issue_operand[STAMP_W-1:0], 8'h00};
    end
    fetch_opcode                   <= issue_opcode;
    fetch_length                   <= issue_operand[OPERAND_W-1 -: LENGTH_W];
    fetch_digits                   <= issue_digits;
    fetch_pipe                     <= issue_pipe;
    fetch_seq                      <= issue_seq;
    fetch_kind                     <= dsc_kind;
    fetch_base                     <= dsc_base;
    fetch_limit                    <= dsc_limit;
    fetch_time_per_byte[PEAK]      <= dsc_pir_time;
    fetch_time_per_byte[COMMITTED] <= dsc_cir_time;
    fetch_bound[PEAK]              <= dsc_pbs_bound;
    fetch_bound[COMMITTED]         <= dsc_cbs_bound;
  end

  // ---------------------------------------------------------------------------
  // Forwarding into the execute operand
  // ---------------------------------------------------------------------------
  logic [DATA_W-1:0]  bank_data;
  logic               place_hit;
  logic [DATA_W-1:0]  place_value;
  logic               retire_match;
  logic [DATA_W-1:0]  operand_next;
  logic               loop_next;

  always_comb begin
    bank_data   = '0;
    place_hit   = 1'b0;
    place_value = '0;
    for (int k = 0; k < BANK_COUNT; k++) begin
      bank_data = bank_data | (sram_read_data[k] & {DATA_W{fetch_select[k]}});
      for (int j = 0; j < WB_DEPTH; j++) begin
        if (fetch_select[k] && place_valid[k][j] && (place_row[k][j] == fetch_row)) begin
          place_hit   = 1'b1;
          place_value = place_data[k][j];
        end
      end
    end
  end

  assign retire_match = retire_valid && (retire_bank == fetch_bank) && (retire_row == fetch_row);
  assign loop_next    = execute_valid && (execute_bank == fetch_bank) && (execute_row == fetch_row);

  always_comb begin
    if (retire_match)
      operand_next = retire_entry;
    else if (place_hit)
      operand_next = place_value;
    else
      operand_next = bank_data;
  end

  // ---------------------------------------------------------------------------
  // Meter tags
  // ---------------------------------------------------------------------------
  // One bit per row marks an entry that holds TATs. A METER without error sets
  // it and a COUNT or READ_CLEAR without error clears it, as the update leaves
  // execute. The refresh changes only marked rows, so a row keeps its TATs fresh
  // whatever the descriptors say and a counter row is never cleared.
  localparam int TAG_GROUP  = 16;
  localparam int TAG_GROUPS = ROWS / TAG_GROUP;
  localparam int GROUP_W    = $clog2(TAG_GROUP);

  logic                            tag_write;
  logic                            tag_value;
  logic                            tag_read;
  logic                            fetch_tag;

  assign tag_write = execute_valid && !execute_refresh && !execute_error && (execute_opcode != OP_READ);
  assign tag_value = (execute_opcode == OP_METER);

  // Each group of rows has a clock gate, opened by a write to the group and by
  // the reset.
  for (genvar k = 0; k < BANK_COUNT; k++) begin : g_tag_bank
    for (genvar g = 0; g < TAG_GROUPS; g++) begin : g_tag_group
      logic                 group_write;
      logic                 group_clk;
      logic [TAG_GROUP-1:0] group_tag;

      assign group_write = tag_write
                        && (execute_bank == BANK_W'(FIRST_BANK + k))
                        && (execute_row[ROW_W-1:GROUP_W] == (ROW_W - GROUP_W)'(g));

      src_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (!rst_n || group_write),
        .test_enable (test_enable),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        for (int r = 0; r < TAG_GROUP; r++) begin
          if (!rst_n)
            group_tag[r] <= 1'b0;
          else if (execute_row[GROUP_W-1:0] == GROUP_W'(r))
            group_tag[r] <= tag_value;
        end
      end

      assign tag[k][TAG_GROUP*g +: TAG_GROUP] = group_tag;
    end
  end

  // A refresh through the lane reads its tag again in fetch, since an update of
  // its row ahead of it may change the tag after the grant. An update of the row
  // in execute writes at the end of this cycle, so the read takes its value. A
  // direct refresh has no update of its row in flight, so its grant's tag stands.
  always_comb begin
    tag_read = 1'b0;
    for (int k = 0; k < BANK_COUNT; k++)
      tag_read = tag_read | ((fetch_bank == BANK_W'(FIRST_BANK + k)) && tag[k][fetch_row]);
  end

  assign fetch_tag = (tag_write && loop_next) ? tag_value : tag_read;

  // ---------------------------------------------------------------------------
  // Descriptor checks and meter cost
  // ---------------------------------------------------------------------------
  logic [INDEX_W-1:0]     entry_index;
  logic                   kind_counter;
  logic                   kind_meter;
  logic                   in_range;
  logic                   kind_fits;
  logic                   error_next;
  logic [1:0][TIME_W-1:0] cost_next;
  logic [1:0][TIME_W:0]   window_next;

  assign entry_index      = {fetch_row, fetch_bank, slice};
  assign kind_counter     = (fetch_kind == KIND_COUNTER);
  assign kind_meter       = (fetch_kind == KIND_METER);
  assign in_range         = (entry_index >= fetch_base) && (entry_index <= fetch_limit);

  always_comb begin
    case (fetch_opcode)
      OP_COUNT: kind_fits = kind_counter;
      OP_METER: kind_fits = kind_meter;
      // A meter's TATs belong to the marker: from release 1.1 no pipeline
      // may clear them, so READ_CLEAR fits a counter array only.
      OP_READ_CLEAR: kind_fits = METER_READ_CLEAR_FAILS ? kind_counter : (kind_counter || kind_meter);
      default:  kind_fits = kind_counter || kind_meter;
    endcase
  end

  assign error_next = !fetch_refresh && !(in_range && kind_fits);

  // Length in bytes times 8.8 time per byte gives 24.8 ticks, exactly 32 bits.
  // Each partial product is 18 bits: the multiple, inverted for a negative digit,
  // under an inverted sign bit. The +1 of a negative digit sits at the digit's
  // own bit, and SIGN_BIAS (minus the sum of 2^(17+2i)) stands for all the sign
  // extensions, so no partial product needs an adder or a 32-bit sign.
  localparam logic [TIME_W-1:0] SIGN_BIAS = 32'h5556_0000;

  function automatic logic [TIME_W-1:0] cost_of(
    input logic [DIGITS-1:0][2:0] digits,
    input logic [15:0]            time_per_byte
  );
    logic [TIME_W-1:0] sum;
    logic [16:0]       multiple;
    logic [17:0]       partial;
    sum = SIGN_BIAS;
    for (int i = 0; i < DIGITS; i++) begin
      multiple = '0;
      if (digits[i][1])
        multiple = {1'b0, time_per_byte};
      if (digits[i][0])
        multiple = {time_per_byte, 1'b0};
      partial = {!digits[i][2], multiple ^ {17{digits[i][2]}}};
      sum     = sum + (TIME_W'(partial) << (2 * i)) + (TIME_W'(digits[i][2]) << (2 * i));
    end
    return sum;
  endfunction

  always_comb begin
    for (int x = 0; x < 2; x++)
      cost_next[x] = cost_of(fetch_digits, fetch_time_per_byte[x]);
  end

  // Live window of a TAT, 33 bits so that no bound can wrap it
  always_comb begin
    for (int x = 0; x < 2; x++)
      window_next[x] = {1'b0, fetch_bound[x]} + {1'b0, TIMESTAMP_SKEW};
  end

  // ---------------------------------------------------------------------------
  // Execute stage (edge 4)
  // ---------------------------------------------------------------------------
  logic execute_clk;

  src_clock_gate u_execute_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (test_enable),
    .gated_clk   (execute_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      execute_valid <= 1'b0;
    else
      execute_valid <= fetch_valid;
  end

  always_ff @(posedge execute_clk) begin
    execute_refresh <= fetch_refresh;
    execute_bank    <= fetch_bank;
    execute_row     <= fetch_row;
    execute_alloc   <= fetch_alloc;
    execute_opcode  <= fetch_opcode;
    execute_length  <= fetch_length;
    execute_time    <= fetch_time;
    execute_pipe    <= fetch_pipe;
    execute_seq     <= fetch_seq;
    execute_error   <= error_next;
    execute_loop    <= loop_next;
    execute_tag     <= fetch_tag;
    execute_data    <= operand_next;
    execute_cost    <= cost_next;
    execute_bound   <= fetch_bound;
    execute_window  <= window_next;
  end

  // ---------------------------------------------------------------------------
  // Execute loop
  // ---------------------------------------------------------------------------
  // Only the operand select, the adds, the compares against registered bounds and
  // the final select depend on the loop; every other term comes from registers.
  logic [DATA_W-1:0]        operand;
  logic [PACKETS_W:0]       packets_sum;
  logic [BYTES_W:0]         bytes_sum;
  logic [DATA_W-1:0]        counted;
  logic [1:0][TIME_W-1:0]   tat;
  logic [1:0][TIME_W-1:0]   distance;
  logic [1:0][TIME_W:0]     margin;
  logic [1:0][TIME_W-1:0]   next_stale;
  logic [1:0][TIME_W-1:0]   next_live;
  logic [1:0][TIME_W-1:0]   next_tat;
  logic [1:0]               stale;
  logic [1:0]               conform;
  logic [1:0]               aged;
  logic [1:0]               color;
  logic [DATA_W-1:0]        metered;
  logic [DATA_W-1:0]        refreshed;
  logic [DATA_W-1:0]        entry_next;
  logic [DATA_W-1:0]        result_next;

  assign operand = execute_loop ? retire_entry : execute_data;

  // Counter
  assign packets_sum = {1'b0, operand[DATA_W-1 -: PACKETS_W]} + 1'b1;
  assign bytes_sum   = {1'b0, operand[BYTES_W-1:0]} + (BYTES_W + 1)'(execute_length);
  assign counted     = {packets_sum[PACKETS_W] ? {PACKETS_W{1'b1}} : packets_sum[PACKETS_W-1:0],
                        bytes_sum[BYTES_W]     ? {BYTES_W{1'b1}}   : bytes_sum[BYTES_W-1:0]};

  // Meter buckets and refresh age
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      tat[x]        = operand[TIME_W*x +: TIME_W];
      distance[x]   = tat[x] - execute_time;
      stale[x]      = (tat[x] == '0) || ({1'b0, distance[x]} > execute_window[x]);
      margin[x]     = {1'b0, execute_bound[x]} - {1'b0, execute_cost[x]};
      conform[x]    = !margin[x][TIME_W] && (stale[x] || (distance[x] <= margin[x][TIME_W-1:0]));
      next_stale[x] = execute_time + execute_cost[x];
      next_live[x]  = tat[x] + execute_cost[x];
      next_tat[x]   = stale[x] ? next_stale[x] : next_live[x];
      next_tat[x][0] = next_tat[x][0] || (next_tat[x] == '0);
      // Age now - TAT in [2^30, 2^31) is distance in (2^31, 3 * 2^30].
      aged[x]       = ((distance[x][31:30] == 2'b10) && (distance[x][29:0] != '0))
                   || (distance[x] == 32'hC000_0000);
    end
  end

  always_comb begin
    if (!conform[PEAK]) begin
      color   = COLOR_RED;
      metered = operand;
    end else if (!conform[COMMITTED]) begin
      color   = COLOR_YELLOW;
      metered = {next_tat[PEAK], tat[COMMITTED]};
    end else begin
      color   = COLOR_GREEN;
      metered = {next_tat[PEAK], next_tat[COMMITTED]};
    end
  end

  assign refreshed = {aged[PEAK]      ? {TIME_W{1'b0}} : tat[PEAK],
                      aged[COMMITTED] ? {TIME_W{1'b0}} : tat[COMMITTED]};

  always_comb begin
    entry_next  = operand;
    result_next = '0;
    if (execute_refresh) begin
      if (execute_tag)
        entry_next = refreshed;
    end else if (!execute_error) begin
      case (execute_opcode)
        OP_COUNT: begin
          entry_next  = counted;
          result_next = counted;
        end
        OP_METER: begin
          entry_next  = metered;
          result_next = {{(DATA_W-2){1'b0}}, color};
        end
        OP_READ: begin
          result_next = operand;
        end
        default: begin
          entry_next  = '0;
          result_next = operand;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Retire stage (edge 5)
  // ---------------------------------------------------------------------------
  logic retire_clk;

  src_clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (execute_valid),
    .test_enable (test_enable),
    .gated_clk   (retire_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      retire_valid <= 1'b0;
    else
      retire_valid <= execute_valid;
  end

  always_ff @(posedge retire_clk) begin
    retire_refresh <= execute_refresh;
    retire_bank    <= execute_bank;
    retire_row     <= execute_row;
    retire_alloc   <= execute_alloc;
    retire_pipe    <= execute_pipe;
    retire_seq     <= execute_seq;
    retire_entry   <= entry_next;
    retire_result  <= result_next;
    retire_error   <= execute_error && !execute_refresh;
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign result_valid = retire_valid && !retire_refresh;
  assign result_pipe  = retire_pipe;
  assign result_seq   = retire_seq;
  assign result_data  = retire_result;
  assign result_error = retire_error;

  assign stamp_valid = execute_valid && !execute_refresh && !execute_error && (execute_opcode == OP_METER);
  assign stamp       = execute_time;

  assign busy = (|stage_valid) || (|place_valid) || direct_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
`ifndef SYNTHESIS
  // The checks hold from the first reset on. From a random start the state
  // means nothing until the reset has acted, and the slice's reset arrives
  // from the top's reset register some cycles after the top's own.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(grant_update && grant_refresh));
      assert ((grant & ~ready) == '0);
      assert ((grant & (grant - 1'b1)) == '0);
      assert (!(execute_loop && execute_valid) || retire_valid);
      assert (!(direct_grant && grant_refresh));
      for (int k = 0; k < BANK_COUNT; k++) begin
        // a write only with a valid place or a reservation
        assert (!(sram_write[k] && !sram_due[k]));
        // one SRAM access per bank and cycle
        assert (int'(update_read[k]) + int'(direct_read[k]) + int'(drain[k]) + int'(direct_write[k]) <= 1);
        // a direct refresh writes only a row with a meter tag
        assert (!(direct_write[k] && !tag[k][direct_row]));
        // no direct refresh write to a held row
        assert (!(direct_write[k]
                  && row_held(place_valid[k], place_row[k], inflight[k], stage_row, direct_row)));
      end
    end
  end
`endif

endmodule
