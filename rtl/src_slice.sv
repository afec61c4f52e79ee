// =============================================================================
// src_slice.sv
// Bank slice partition of the register cluster
// =============================================================================

module src_slice
  import src_pkg::*;
#(
  parameter int N_LANES = 2,
  // Release of the lane's error decision: 1 gives release 1.1, where
  // READ_CLEAR on a meter array fails; 0 gives release 1.0, where it reads
  // and clears the entry. The base layout is built from 0 and changed to 1
  // by a metal-only patch.
  parameter bit METER_READ_CLEAR_FAILS = 1'b1,
  // 1: the 1 GHz grade of release 2.0; 0: the 900 MHz grade
  parameter bit GRADE_1G = GRADE_1G_DEFAULT
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [SLICE_W-1:0]          upd_slice,
  input  logic [1:0]                  upd_valid,
  input  logic [2*BANK_W-1:0]         upd_bank,
  input  logic [2*ROW_W-1:0]          upd_row,
  input  logic [2*ARRAY_W-1:0]        upd_array,
  input  logic [2*OPCODE_W-1:0]       upd_opcode,
  input  logic [2*OPERAND_W-1:0]      upd_operand,
  input  logic [2*PIPE_W-1:0]         upd_pipe,
  input  logic [2*SEQ_W-1:0]          upd_seq,

  output logic [BANKS-1:0]            crd_valid,

  output logic [PIPES-1:0]            ret_valid,
  output logic [PIPES*SEQ_W-1:0]      ret_seq,
  output logic [PIPES*DATA_W-1:0]     ret_data,
  output logic [PIPES-1:0]            ret_error,
  input  logic [PIPES-1:0]            ret_pop,

  input  logic                        dsc_valid,
  input  logic                        dsc_write,
  input  logic [DSC_ADDR_W-1:0]       dsc_addr,
  input  logic [WORD_W-1:0]           dsc_wdata,
  output logic [WORD_W-1:0]           dsc_rdata,

  input  logic                        wake,

  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out
);

  // Queue entry, unpacked by src_lane: {row, array, opcode, operand, pipe, seq}
  localparam int ENTRY_W = ROW_W + ARRAY_W + OPCODE_W + OPERAND_W + PIPE_W + SEQ_W;

  logic gclk;
  logic test_enable;
  logic work;

  assign test_enable = scan_en || scan_mode;

  // ---------------------------------------------------------------------------
  // Root clock gate
  // ---------------------------------------------------------------------------
  // The enable is formed on the ungated clock, so the edges that capture an update,
  // a descriptor word or the reset are never blocked.
  logic wake_delayed;
  logic root_enable;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wake_delayed <= 1'b0;
    else
      wake_delayed <= wake;
  end

  assign root_enable = wake || wake_delayed || !rst_n || work;

  src_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (test_enable),
    .gated_clk   (gclk)
  );

  // ---------------------------------------------------------------------------
  // Clear after reset
  // ---------------------------------------------------------------------------
  logic             clearing;
  logic [ROW_W-1:0] clear_row;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == '1)
        clearing <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic [1:0]                         input_valid;
  logic [1:0][BANK_W-1:0]             input_bank;
  logic [1:0][ENTRY_W-1:0]            input_entry;
  logic                               input_clk;
  logic [1:0][ENTRY_W-1:0]            upd_entry;
  logic [BANKS-1:0][1:0]              bank_arrive;
  logic [BANKS-1:0][1:0]              bank_push;
  logic [BANKS-1:0][1:0][ENTRY_W-1:0] bank_entry;

  always_ff @(posedge gclk) begin
    if (!rst_n)
      input_valid <= '0;
    else
      input_valid <= upd_valid;
  end

  src_clock_gate u_input_gate (
    .clk         (gclk),
    .enable      (|upd_valid),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      upd_entry[s] = {upd_row[ROW_W*s +: ROW_W],
                      upd_array[ARRAY_W*s +: ARRAY_W],
                      upd_opcode[OPCODE_W*s +: OPCODE_W],
                      upd_operand[OPERAND_W*s +: OPERAND_W],
                      upd_pipe[PIPE_W*s +: PIPE_W],
                      upd_seq[SEQ_W*s +: SEQ_W]};
      for (int b = 0; b < BANKS; b++)
        bank_arrive[b][s] = upd_valid[s] && (upd_bank[BANK_W*s +: BANK_W] == BANK_W'(b));
    end
  end

  // One register for both lanes
  if (!GRADE_1G) begin : g_input
    always_ff @(posedge input_clk) begin
      for (int s = 0; s < 2; s++) begin
        input_bank[s]  <= upd_bank[BANK_W*s +: BANK_W];
        input_entry[s] <= upd_entry[s];
      end
    end

    assign bank_push  = '0;
    assign bank_entry = '0;
  end else begin : g_input_split
    assign input_bank  = '0;
    assign input_entry = '0;
  end

  // One copy per lane, at the mouth of the lane's channel. A single register
  // sits between the lanes and reaches the far lane's issue late. The bank is
  // decoded ahead of the edge, so the push enables of the bank queues come
  // straight from registers. The copies share the input clock gate, and
  // input_valid keeps the root gate open for them.
  for (genvar h = 0; h < (GRADE_1G ? N_LANES : 0); h++) begin : g_half
    localparam int FIRST = (h * BANKS + N_LANES - 1) / N_LANES;
    localparam int AFTER = ((h + 1) * BANKS + N_LANES - 1) / N_LANES;

    logic [AFTER-1:FIRST][1:0] input_push;
    logic [1:0][ENTRY_W-1:0]   input_entry;

    always_ff @(posedge gclk) begin
      if (!rst_n)
        input_push <= '0;
      else
        input_push <= bank_arrive[AFTER-1:FIRST];
    end

    always_ff @(posedge input_clk) begin
      input_entry <= upd_entry;
    end

    for (genvar b = FIRST; b < AFTER; b++) begin : g_bank
      assign bank_push[b]  = input_push[b];
      assign bank_entry[b] = input_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank queues
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0]              head_valid;
  logic [BANKS-1:0][ENTRY_W-1:0] head_entry;
  logic [BANKS-1:0]              head_pop;
  logic [BANKS-1:0]              queue_occupied;

  // In the 1 GHz grade an empty queue loads its head straight from the ports.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_queue
    src_bank_queue #(
      .WIDTH         (ENTRY_W),
      .DEPTH         (BANK_DEPTH),
      .HEAD_REGISTER (GRADE_1G)
    ) u_bank_queue (
      .clk                 (gclk),
      .rst_n               (rst_n),
      .test_enable         (test_enable),
      .push_first          (GRADE_1G ? bank_push[b][0] : input_valid[0] && (input_bank[0] == BANK_W'(b))),
      .push_first_entry    (GRADE_1G ? bank_entry[b][0] : input_entry[0]),
      .push_second         (GRADE_1G ? bank_push[b][1] : input_valid[1] && (input_bank[1] == BANK_W'(b))),
      .push_second_entry   (GRADE_1G ? bank_entry[b][1] : input_entry[1]),
      .arrive_any          (GRADE_1G && (|upd_valid)),
      .arrive_first        (GRADE_1G && bank_arrive[b][0]),
      .arrive_first_entry  (upd_entry[0]),
      .arrive_second       (GRADE_1G && bank_arrive[b][1]),
      .arrive_second_entry (upd_entry[1]),
      .head_valid          (head_valid[b]),
      .head_entry          (head_entry[b]),
      .pop                 (head_pop[b]),
      .occupied            (queue_occupied[b])
    );
  end

  always_ff @(posedge gclk) begin
    if (!rst_n)
      crd_valid <= '0;
    else
      crd_valid <= head_pop;
  end

  // ---------------------------------------------------------------------------
  // Descriptor table
  // ---------------------------------------------------------------------------
  logic [N_LANES-1:0][ARRAY_W-1:0] lane_array;
  logic [N_LANES-1:0][1:0]         lane_kind;
  logic [N_LANES-1:0][INDEX_W-1:0] lane_base;
  logic [N_LANES-1:0][INDEX_W-1:0] lane_limit;
  logic [N_LANES-1:0][15:0]        lane_cir_time;
  logic [N_LANES-1:0][15:0]        lane_pir_time;
  logic [N_LANES-1:0][TIME_W-1:0]  lane_cbs_bound;
  logic [N_LANES-1:0][TIME_W-1:0]  lane_pbs_bound;
  logic [15:0]                     time_rate;
  logic                            table_busy;

  src_descriptor_table #(
    .N_LANES (N_LANES)
  ) u_descriptor_table (
    .clk            (gclk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .dsc_valid      (dsc_valid),
    .dsc_write      (dsc_write),
    .dsc_addr       (dsc_addr),
    .dsc_wdata      (dsc_wdata),
    .dsc_rdata      (dsc_rdata),
    .lane_array     (lane_array),
    .lane_kind      (lane_kind),
    .lane_base      (lane_base),
    .lane_limit     (lane_limit),
    .lane_cir_time  (lane_cir_time),
    .lane_pir_time  (lane_pir_time),
    .lane_cbs_bound (lane_cbs_bound),
    .lane_pbs_bound (lane_pbs_bound),
    .time_rate      (time_rate),
    .busy           (table_busy)
  );

  // ---------------------------------------------------------------------------
  // Time base and refresh sweep
  // ---------------------------------------------------------------------------
  logic [N_LANES-1:0]              stamp_valid;
  logic [N_LANES-1:0][TIME_W-1:0]  stamp;
  logic                            refresh_valid;
  logic [BANK_W-1:0]               refresh_bank;
  logic [ROW_W-1:0]                refresh_row;
  logic                            refresh_urgent;
  logic [N_LANES-1:0]              refresh_grant;
  logic [TIME_W-1:0]               now;
  logic                            refresh_busy;

  src_meter_refresh #(
    .N_LANES (N_LANES)
  ) u_meter_refresh (
    .clk              (clk),
    .gated_clk        (gclk),
    .rst_n            (rst_n),
    .time_rate        (time_rate),
    .stamp_valid      (stamp_valid),
    .stamp            (stamp),
    .candidate_valid  (refresh_valid),
    .candidate_bank   (refresh_bank),
    .candidate_row    (refresh_row),
    .candidate_urgent (refresh_urgent),
    .grant            (|refresh_grant),
    .now              (now),
    .busy             (refresh_busy)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0]                 lane_sram_enable;
  logic [BANKS-1:0]                 lane_sram_write;
  logic [BANKS-1:0][ROW_W-1:0]      lane_sram_row;
  logic [BANKS-1:0][DATA_W-1:0]     lane_sram_write_data;
  logic [BANKS-1:0][DATA_W-1:0]     sram_read_data;
  logic [BANKS-1:0]                 lane_sram_due;

  logic [N_LANES-1:0][PIPES-1:0]    lane_room;
  logic [N_LANES-1:0]               issue_valid;
  logic [N_LANES-1:0][PIPE_W-1:0]   issue_pipe;
  logic [N_LANES-1:0]               result_valid;
  logic [N_LANES-1:0][PIPE_W-1:0]   result_pipe;
  logic [N_LANES-1:0][SEQ_W-1:0]    result_seq;
  logic [N_LANES-1:0][DATA_W-1:0]   result_data;
  logic [N_LANES-1:0]               result_error;
  logic [N_LANES-1:0]               lane_busy;

  // Lane l serves banks b with b * N_LANES / 8 == l.
  for (genvar l = 0; l < N_LANES; l++) begin : g_lane
    localparam int FIRST = (l * BANKS + N_LANES - 1) / N_LANES;
    localparam int AFTER = ((l + 1) * BANKS + N_LANES - 1) / N_LANES;

    src_lane #(
      .FIRST_BANK (FIRST),
      .BANK_COUNT (AFTER - FIRST),
      .ENTRY_W    (ENTRY_W),
      .METER_READ_CLEAR_FAILS (METER_READ_CLEAR_FAILS)
    ) u_lane (
      .clk             (gclk),
      .rst_n           (rst_n),
      .test_enable     (test_enable),
      .slice           (upd_slice),
      .hold            (clearing),
      .head_valid      (head_valid[AFTER-1:FIRST]),
      .head_entry      (head_entry[AFTER-1:FIRST]),
      .head_pop        (head_pop[AFTER-1:FIRST]),
      .room            (lane_room[l]),
      .issue_valid     (issue_valid[l]),
      .issue_pipe      (issue_pipe[l]),
      .dsc_array       (lane_array[l]),
      .dsc_kind        (lane_kind[l]),
      .dsc_base        (lane_base[l]),
      .dsc_limit       (lane_limit[l]),
      .dsc_cir_time    (lane_cir_time[l]),
      .dsc_pir_time    (lane_pir_time[l]),
      .dsc_cbs_bound   (lane_cbs_bound[l]),
      .dsc_pbs_bound   (lane_pbs_bound[l]),
      .refresh_valid   (refresh_valid),
      .refresh_bank    (refresh_bank),
      .refresh_row     (refresh_row),
      .refresh_urgent  (refresh_urgent),
      .refresh_grant   (refresh_grant[l]),
      .now             (now),
      .sram_enable     (lane_sram_enable[AFTER-1:FIRST]),
      .sram_write      (lane_sram_write[AFTER-1:FIRST]),
      .sram_row        (lane_sram_row[AFTER-1:FIRST]),
      .sram_write_data (lane_sram_write_data[AFTER-1:FIRST]),
      .sram_read_data  (sram_read_data[AFTER-1:FIRST]),
      .sram_due        (lane_sram_due[AFTER-1:FIRST]),
      .result_valid    (result_valid[l]),
      .result_pipe     (result_pipe[l]),
      .result_seq      (result_seq[l]),
      .result_data     (result_data[l]),
      .result_error    (result_error[l]),
      .stamp_valid     (stamp_valid[l]),
      .stamp           (stamp[l]),
      .busy            (lane_busy[l])
    );
  end

  // ---------------------------------------------------------------------------
  // Bank SRAMs
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic              enable;
    logic              write;
    logic [ROW_W-1:0]  row;
    logic [DATA_W-1:0] write_data;

    always_comb begin
      if (clearing) begin
        enable     = 1'b1;
        write      = 1'b1;
        row        = clear_row;
        write_data = '0;
      end else begin
        enable     = lane_sram_enable[b];
        write      = lane_sram_write[b];
        row        = lane_sram_row[b];
        write_data = lane_sram_write_data[b];
      end
    end

    // In the 1 GHz grade each SRAM has a clock gate of its own. Its enable is
    // formed from registers alone (a queue head, a write-back place, a reserved
    // refresh write, the refresh candidate and the clear), so that it settles
    // early against the SRAM's clock, which leads the registers'. Every access
    // of the next edge needs one of these terms.
    logic bank_clk;

    if (GRADE_1G) begin : g_gate
      logic due;

      assign due = clearing
                || head_valid[b]
                || lane_sram_due[b]
                || (refresh_valid && (refresh_bank == BANK_W'(b)));

      src_clock_gate u_bank_gate (
        .clk         (gclk),
        .enable      (due),
        .test_enable (test_enable),
        .gated_clk   (bank_clk)
      );

`ifndef SYNTHESIS
      always_ff @(posedge gclk) begin
        if (rst_n)
          assert (!enable || due);
      end
`endif
    end else begin : g_free
      assign bank_clk = gclk;
    end

    src_bank_ram u_bank_ram (
      .clk        (bank_clk),
      .enable     (enable),
      .write      (write),
      .row        (row),
      .write_data (write_data),
      .read_data  (sram_read_data[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Result queues
  // ---------------------------------------------------------------------------
  logic [PIPES-1:0]                queue_busy;
  logic [PIPES-1:0][N_LANES-1:0]   queue_room;

  always_comb begin
    for (int l = 0; l < N_LANES; l++) begin
      for (int p = 0; p < PIPES; p++)
        lane_room[l][p] = queue_room[p][l];
    end
  end

  for (genvar p = 0; p < PIPES; p++) begin : g_result_queue
    logic [N_LANES-1:0] issue;
    logic [N_LANES-1:0] arrive;

    always_comb begin
      for (int l = 0; l < N_LANES; l++) begin
        issue[l]  = issue_valid[l] && (issue_pipe[l] == PIPE_W'(p));
        arrive[l] = result_valid[l] && (result_pipe[l] == PIPE_W'(p));
      end
    end

    src_result_queue #(
      .N_LANES (N_LANES),
      .PLACES  (RESULT_DEPTH)
    ) u_result_queue (
      .clk         (gclk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .issue       (issue),
      .room        (queue_room[p]),
      .in_valid    (arrive),
      .in_seq      (result_seq),
      .in_data     (result_data),
      .in_error    (result_error),
      .ret_valid   (ret_valid[p]),
      .ret_seq     (ret_seq[SEQ_W*p +: SEQ_W]),
      .ret_data    (ret_data[DATA_W*p +: DATA_W]),
      .ret_error   (ret_error[p]),
      .ret_pop     (ret_pop[p]),
      .busy        (queue_busy[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Work that keeps the root gate open
  // ---------------------------------------------------------------------------
  assign work = clearing
             || (|input_valid)
             || (|queue_occupied)
             || (|crd_valid)
             || (|lane_busy)
             || (|queue_busy)
             || table_busy
             || refresh_busy;

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // The chains are stitched after placement; the RTL only reserves the ports.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out    = '0;

endmodule
