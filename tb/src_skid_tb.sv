// =============================================================================
// src_skid_tb.sv
// Skid order, lane fairness and bank rate tests
// =============================================================================

module src_skid_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import src_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;

  logic        req_valid   [PIPES];
  wire         req_ready   [PIPES];
  logic [3:0]  req_array   [PIPES];
  logic [12:0] req_index   [PIPES];
  logic [39:0] req_operand [PIPES];
  logic [1:0]  req_opcode  [PIPES];
  wire         res_valid   [PIPES];
  wire  [63:0] res_data    [PIPES];
  wire         res_error   [PIPES];

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  logic        scan_en;
  logic        scan_mode;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;

  src_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .req0_valid    (req_valid[0]),
    .req0_ready    (req_ready[0]),
    .req0_array    (req_array[0]),
    .req0_index    (req_index[0]),
    .req0_operand  (req_operand[0]),
    .req0_opcode   (req_opcode[0]),
    .req1_valid    (req_valid[1]),
    .req1_ready    (req_ready[1]),
    .req1_array    (req_array[1]),
    .req1_index    (req_index[1]),
    .req1_operand  (req_operand[1]),
    .req1_opcode   (req_opcode[1]),
    .req2_valid    (req_valid[2]),
    .req2_ready    (req_ready[2]),
    .req2_array    (req_array[2]),
    .req2_index    (req_index[2]),
    .req2_operand  (req_operand[2]),
    .req2_opcode   (req_opcode[2]),
    .req3_valid    (req_valid[3]),
    .req3_ready    (req_ready[3]),
    .req3_array    (req_array[3]),
    .req3_index    (req_index[3]),
    .req3_operand  (req_operand[3]),
    .req3_opcode   (req_opcode[3]),
    .res0_valid    (res_valid[0]),
    .res0_data     (res_data[0]),
    .res0_error    (res_error[0]),
    .res1_valid    (res_valid[1]),
    .res1_data     (res_data[1]),
    .res1_error    (res_error[1]),
    .res2_valid    (res_valid[2]),
    .res2_data     (res_data[2]),
    .res2_error    (res_error[2]),
    .res3_valid    (res_valid[3]),
    .res3_data     (res_data[3]),
    .res3_error    (res_error[3]),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int ERROR_LIMIT     = 20;
  localparam int RESULT_TIMEOUT  = 2000;
  localparam int APB_TIMEOUT     = 40;
  localparam int READY_FIRST     = 256;
  localparam int READY_LAST      = 270;

  // Skid order episodes per run
  localparam int EPISODES        = 48;

  // A probe to an idle bank waits behind three full skids, a full merge queue
  // and one turn of its lane, 25 cycles at both grades. A lane that serves its
  // hot bank alone keeps the probe for as long as the hot traffic lasts.
  localparam int PROBE_LIMIT     = 100;

  // One bank takes distinct rows at 0.4 per clock at both grades, because its
  // one SRAM port serves the reads and the drains of the write-back places.
  // With one place held for good the rate halves.
  localparam int  RATE_FILL      = 150;
  localparam int  RATE_WINDOW    = 600;
  localparam real BANK_RATE_MIN  = 0.33;

  // Tags of requests that a test follows
  localparam int TAG_NONE        = 0;
  localparam int TAG_OLDER       = 1;
  localparam int TAG_PROBE       = 2;

  localparam int STREAM_OFF      = 0;
  localparam int STREAM_HOT      = 1;
  localparam int STREAM_ROWS     = 2;

  localparam bit [3:0] COUNTERS  = 4'd0;

  typedef struct {
    bit [3:0]  array;
    bit [12:0] index;
    bit [1:0]  opcode;
    bit [39:0] operand;
    longint    not_before;
    int        tag;
  } request_t;

  typedef struct {
    int     tag;
    longint cycle;
  } issued_t;

  string        test_name;
  int           seed;
  real          period_ns;
  real          pclk_phase_ns;
  bit           started;
  bit           run_over;
  src_random    rng;
  src_ref_model model;

  // ---------------------------------------------------------------------------
  // Core-side state
  // ---------------------------------------------------------------------------
  longint       cycle;
  event         core_tick;
  logic         ready_raw     [PIPES];
  logic         res_valid_raw [PIPES];
  logic [63:0]  res_data_raw  [PIPES];
  logic         res_error_raw [PIPES];
  bit           valid_seen    [PIPES];
  bit           accepted_now  [PIPES];
  bit           out_of_reset;
  longint       release_edge;
  longint       ready_edge;

  request_t     script        [PIPES][$];
  request_t     driven        [PIPES];
  int           stream        [PIPES];
  bit [12:0]    stream_index  [PIPES];
  int           stream_row    [PIPES];
  issued_t      issued        [PIPES][$];

  longint       tag_accepted  [int];
  longint       tag_returned  [int];
  longint       accepts       [PIPES];
  int           probe_worst;

  // ---------------------------------------------------------------------------
  // APB state
  // ---------------------------------------------------------------------------
  event         pclk_tick;
  logic         pready_raw;
  logic         pslverr_raw;
  logic [31:0]  prdata_raw;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  function automatic void fail(string text);
    model.fail(cycle, text);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(core_tick);
  endtask

  function automatic bit [12:0] index_of(int slice, int bank, int row);
    return {8'(row), 3'(bank), 2'(slice)};
  endfunction

  function automatic bit [15:0] frame_length();
    return 16'(rng.between(40, 1518));
  endfunction

  function automatic request_t make_request(bit [12:0] index, bit [1:0] opcode, int tag = TAG_NONE);
    request_t r;
    r.array      = COUNTERS;
    r.index      = index;
    r.opcode     = opcode;
    r.operand    = {frame_length(), 24'(rng.below(1 << 24))};
    r.not_before = 0;
    r.tag        = tag;
    return r;
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock, monitor and driver
  // ---------------------------------------------------------------------------
  // Outputs are sampled just before each rising edge and new inputs are driven
  // at the falling edge.
  initial begin : core_clock
    clk = 0;
    wait (started);
    forever begin
      #(0.5 * period_ns * 1ns);
      for (int p = 0; p < PIPES; p++) begin
        ready_raw[p]     = req_ready[p];
        valid_seen[p]    = req_valid[p] === 1'b1;
        res_valid_raw[p] = res_valid[p];
        res_data_raw[p]  = res_data[p];
        res_error_raw[p] = res_error[p];
      end
      clk = 1;
      cycle++;
      #(0.5 * period_ns * 1ns);
      clk = 0;
      if (!run_over) begin
        on_edge();
        if (model.errors >= ERROR_LIMIT)
          end_run();
        -> core_tick;
      end
    end
  end

  function automatic void on_edge();
    take_transfers();
    take_results();
    model.evaluate();
    model.tick();
    watch_results();
    for (int p = 0; p < PIPES; p++)
      if (accepted_now[p] || req_valid[p] !== 1'b1)
        drive_next(p);
  endfunction

  function automatic void take_transfers();
    for (int p = 0; p < PIPES; p++) begin
      accepted_now[p] = 0;
      if (!out_of_reset)
        continue;
      if (ready_raw[p] !== 1'b0 && ready_raw[p] !== 1'b1) begin
        fail($sformatf("req%0d_ready is unknown", p));
        continue;
      end
      if (ready_raw[p] && cycle - release_edge < READY_FIRST)
        fail($sformatf("req%0d_ready high %0d edges after the core reset was released", p, cycle - release_edge));
      if (ready_raw[p] && ready_edge < 0)
        ready_edge = cycle;
      if (!(ready_raw[p] && valid_seen[p]))
        continue;
      accepted_now[p] = 1;
      accept(p);
    end
  endfunction

  function automatic void accept(int p);
    update_t u;
    issued_t i;
    u.pipe         = p;
    u.cycle        = cycle;
    u.array        = req_array[p];
    u.index        = req_index[p];
    u.opcode       = req_opcode[p];
    u.operand      = req_operand[p];
    u.now          = 0;
    u.expect_valid = 0;
    u.expect_error = 0;
    u.expect_data  = 0;
    model.accept(u);
    i.tag   = driven[p].tag;
    i.cycle = cycle;
    issued[p].push_back(i);
    if (i.tag != TAG_NONE)
      tag_accepted[i.tag] = cycle;
    accepts[p]++;
    if (issued[p].size() > 64)
      fail($sformatf("pipeline %0d has more than 64 updates outstanding", p));
  endfunction

  // A result seen before this edge was driven by the previous one
  function automatic void take_results();
    for (int p = 0; p < PIPES; p++) begin
      issued_t i;
      if (!out_of_reset)
        continue;
      if (res_valid_raw[p] !== 1'b0 && res_valid_raw[p] !== 1'b1) begin
        fail($sformatf("res%0d_valid is unknown", p));
        continue;
      end
      if (!res_valid_raw[p])
        continue;
      if ($isunknown(res_data_raw[p]) || $isunknown(res_error_raw[p]))
        fail($sformatf("res%0d result has unknown bits", p));
      if (issued[p].size() == 0) begin
        fail($sformatf("res%0d_valid with no update outstanding on that pipeline", p));
        continue;
      end
      i = issued[p].pop_front();
      if (i.tag != TAG_NONE)
        tag_returned[i.tag] = cycle - 1;
      model.result(p, res_data_raw[p], res_error_raw[p], cycle - 1);
    end
  endfunction

  function automatic void watch_results();
    longint oldest;
    oldest = model.oldest_cycle();
    if (oldest >= 0 && cycle - oldest > RESULT_TIMEOUT) begin
      fail($sformatf("no result for %s after %0d cycles", model.describe(model.pending[0]), RESULT_TIMEOUT));
      model.errors = ERROR_LIMIT;
    end
  endfunction

  function automatic void drive_idle(int p);
    req_valid[p]   = 0;
    req_array[p]   = 0;
    req_index[p]   = 0;
    req_operand[p] = 0;
    req_opcode[p]  = 0;
    driven[p].tag  = TAG_NONE;
  endfunction

  function automatic void present(int p, request_t r);
    req_valid[p]   = 1;
    req_array[p]   = r.array;
    req_index[p]   = r.index;
    req_operand[p] = r.operand;
    req_opcode[p]  = r.opcode;
    driven[p]      = r;
  endfunction

  function automatic void drive_next(int p);
    if (script[p].size() > 0 && script[p][0].not_before <= cycle) begin
      present(p, script[p].pop_front());
      return;
    end
    case (stream[p])
      STREAM_HOT:
        present(p, make_request(stream_index[p], OP_COUNT));
      STREAM_ROWS: begin
        // Rows step by 37, so no row comes back within 256 updates
        stream_row[p] = (stream_row[p] + 37) % 256;
        present(p, make_request({8'(stream_row[p]), stream_index[p][4:0]}, OP_COUNT));
      end
      default:
        drive_idle(p);
    endcase
  endfunction

  function automatic void stop_streams();
    for (int p = 0; p < PIPES; p++)
      stream[p] = STREAM_OFF;
  endfunction

  function automatic bit all_quiet();
    for (int p = 0; p < PIPES; p++)
      if (script[p].size() > 0 || req_valid[p] === 1'b1 || issued[p].size() > 0)
        return 0;
    return model.pending.size() == 0;
  endfunction

  task automatic drain(int limit = 1000);
    longint start;
    stop_streams();
    start = cycle;
    while (!all_quiet()) begin
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles (%0d updates outstanding)",
                       limit, model.pending.size()));
        end_run();
      end
      wait_cycles(1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------
  initial begin : apb_clock
    pclk = 0;
    wait (started);
    #(pclk_phase_ns * 1ns);
    forever begin
      pready_raw  = apb_pready;
      pslverr_raw = apb_pslverr;
      prdata_raw  = apb_prdata;
      pclk = 1;
      #(1ns);
      -> pclk_tick;
      #(4ns);
      pclk = 0;
      #(5ns);
    end
  end

  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata,
                            output bit slverr);
    @(pclk_tick);
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(pclk_tick);
    apb_penable = 1;
    rdata  = 0;
    slverr = 1;
    for (int k = 0; k < APB_TIMEOUT; k++) begin
      @(pclk_tick);
      if (pready_raw === 1'b1) begin
        rdata  = prdata_raw;
        slverr = pslverr_raw;
        break;
      end
      if (k == APB_TIMEOUT - 1) begin
        fail($sformatf("APB %s of 0x%03h got no PREADY", write ? "write" : "read", addr));
        end_run();
      end
    end
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] value);
    bit [31:0] rdata;
    bit        slverr;
    apb_access(1, addr, value, rdata, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("APB write of 0x%03h ended with PSLVERR", addr));
    else
      model.write_register(addr, value, cycle);
  endtask

  // ---------------------------------------------------------------------------
  // Bring-up
  // ---------------------------------------------------------------------------
  task automatic bring_up();
    bit [31:0] status;
    bit        slverr;
    wait_cycles(6);
    presetn = 1;
    wait_cycles(4);
    rst_n        = 1;
    release_edge = cycle;
    out_of_reset = 1;
    while (ready_edge < 0) begin
      if (cycle - release_edge > READY_LAST) begin
        fail($sformatf("req_ready still low %0d edges after the core reset was released", READY_LAST));
        end_run();
      end
      wait_cycles(1);
    end
    for (int k = 0; k < 20; k++) begin
      apb_access(0, ADDR_STATUS, 0, status, slverr);
      if (!slverr && status == 1)
        break;
      if (k == 19) begin
        fail("STATUS never read 1");
        end_run();
      end
    end

    // One counter array over all 8,192 entries
    apb_write(12'h000, make_word0(KIND_COUNTER, 13'h0000, 13'h1FFF));
    wait_cycles(10);
  endtask

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------
  task automatic end_run();
    run_over = 1;
    $display("INFO %0d updates accepted, %0d results checked", model.accepted, model.checked);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors > 0) begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic finish_run();
    drain();
    wait_cycles(20);
    for (int p = 0; p < PIPES; p++)
      if (model.returned[p].size() > 0 || issued[p].size() > 0)
        fail($sformatf("pipeline %0d returned a result after the drain", p));
    end_run();
  endtask

  // ---------------------------------------------------------------------------
  // Run: skid head against older updates held in other skids
  // ---------------------------------------------------------------------------
  // Two or three pipelines keep one index of a slice hot, so that the slice's
  // merge queue fills and their skids stay full. One of them then sends an
  // update X to another slice, which waits in its skid behind hot updates. An
  // idle pipeline sends an update to the same entry 0 to 4 edges after X is
  // accepted, on the same edge only from a higher pipeline number so that X
  // stays the older one. It lands at the head of an empty skid and must still
  // wait for X.
  task automatic run_skid_head();
    int conflicts;
    bring_up();
    conflicts = 0;
    for (int episode = 0; episode < EPISODES; episode++) begin
      int conflict;
      skid_episode(conflict);
      conflicts += conflict;
    end
    $display("INFO %0d of %0d episodes sent the younger update 0 to 4 edges after X", conflicts, EPISODES);
  endtask

  function automatic bit [1:0] order_opcode();
    case (rng.below(4))
      0:       return OP_READ;
      1:       return OP_READ_CLEAR;
      default: return OP_COUNT;
    endcase
  endfunction

  task automatic skid_episode(output int conflict);
    int        pipes [PIPES];
    int        holder;
    int        feeder;
    int        arriving;
    int        spare;
    int        congested;
    int        target;
    int        delay;
    bit [12:0] hot;
    bit [12:0] shared;
    request_t  older;
    request_t  younger;
    longint    start;

    foreach (pipes[k])
      pipes[k] = k;
    for (int k = PIPES - 1; k > 0; k--) begin
      int j;
      int swap;
      j        = rng.below(k + 1);
      swap     = pipes[k];
      pipes[k] = pipes[j];
      pipes[j] = swap;
    end
    holder   = pipes[0];
    feeder   = pipes[1];
    arriving = pipes[2];
    spare    = pipes[3];
    delay    = rng.below(5);
    if (delay == 0 && arriving < holder) begin
      arriving = holder;
      holder   = pipes[2];
    end

    congested = rng.below(SLICES);
    target    = (congested + 1 + rng.below(SLICES - 1)) % SLICES;
    hot       = index_of(congested, rng.below(8), rng.below(256));
    shared    = index_of(target, rng.below(8), rng.below(256));

    // Congest the slice and give the shared entry a count to start from
    stream_index[holder] = hot;
    stream_index[feeder] = hot;
    stream[holder]       = STREAM_HOT;
    stream[feeder]       = STREAM_HOT;
    if (rng.chance(500)) begin
      stream_index[spare] = hot;
      stream[spare]       = STREAM_HOT;
    end
    script[arriving].push_back(make_request(shared, OP_COUNT));
    wait_cycles(30 + rng.below(20));

    // The older update, and the younger one when X is accepted
    older   = make_request(shared, order_opcode(), TAG_OLDER);
    younger = make_request(shared, older.opcode == OP_READ ? OP_COUNT : order_opcode());
    tag_accepted.delete(TAG_OLDER);
    script[holder].push_back(older);
    start    = cycle;
    conflict = 0;
    forever begin
      if (delay == 0 && driven[holder].tag == TAG_OLDER && req_valid[holder] === 1'b1
          && req_ready[holder] === 1'b1) begin
        present(arriving, younger);
        conflict = 1;
        break;
      end
      if (tag_accepted.exists(TAG_OLDER)) begin
        if (delay > 0) begin
          wait_cycles(delay - 1);
          present(arriving, younger);
          conflict = 1;
        end
        break;
      end
      if (cycle - start > 500) begin
        fail("the older update was not accepted in 500 cycles");
        break;
      end
      wait_cycles(1);
    end
    wait_cycles(8);
    drain();

    // The entry as all of them left it
    script[spare].push_back(make_request(shared, OP_READ));
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Run: idle banks beside a hot bank of the same lane
  // ---------------------------------------------------------------------------
  // Pipelines 1 to 3 keep one index hot, one update per clock. Pipeline 0 sends
  // one probe at a time to every other bank of that slice, and each probe must
  // return within PROBE_LIMIT cycles while the hot index goes on.
  task automatic run_lanes();
    bring_up();
    probe_worst = 0;
    for (int slice = 0; slice < SLICES; slice++)
      for (int hot_bank = 0; hot_bank < 8; hot_bank += 4)
        lanes_phase(slice, hot_bank);
    $display("INFO slowest probe beside a hot bank took %0d cycles", probe_worst);
  endtask

  task automatic lanes_phase(int slice, int hot_bank);
    bit [12:0] hot;
    hot = index_of(slice, hot_bank, rng.below(256));
    for (int p = 1; p < PIPES; p++) begin
      stream_index[p] = hot;
      stream[p]       = STREAM_HOT;
    end
    wait_cycles(40);
    for (int step = 1; step < 8; step++) begin
      int        bank;
      longint    start;
      int        took;
      bank = (hot_bank + step) % 8;
      tag_accepted.delete(TAG_PROBE);
      tag_returned.delete(TAG_PROBE);
      script[0].push_back(make_request(index_of(slice, bank, rng.below(256)), OP_COUNT, TAG_PROBE));
      start = cycle;
      while (!tag_returned.exists(TAG_PROBE)) begin
        if (tag_accepted.exists(TAG_PROBE) && cycle - tag_accepted[TAG_PROBE] > PROBE_LIMIT) begin
          fail($sformatf("probe to slice %0d bank %0d got no result in %0d cycles beside hot bank %0d",
                         slice, bank, PROBE_LIMIT, hot_bank));
          end_run();
        end
        if (cycle - start > RESULT_TIMEOUT) begin
          fail($sformatf("probe to slice %0d bank %0d was not accepted", slice, bank));
          end_run();
        end
        wait_cycles(1);
      end
      took = int'(tag_returned[TAG_PROBE] - tag_accepted[TAG_PROBE]);
      if (took > probe_worst)
        probe_worst = took;
    end
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Run: distinct rows of one bank
  // ---------------------------------------------------------------------------
  // Pipeline p sends a new row of bank b of slice p in every cycle. Every row
  // reads the SRAM and leaves a write-back place to drain, so each slice takes
  // them at the rate of one bank.
  task automatic run_banks();
    real worst;
    bring_up();
    worst = 1.0;
    for (int bank = 0; bank < 8; bank++) begin
      longint counted [PIPES];
      for (int p = 0; p < PIPES; p++) begin
        stream_index[p] = index_of(p, bank, 0);
        stream_row[p]   = rng.below(256);
        stream[p]       = STREAM_ROWS;
      end
      wait_cycles(RATE_FILL);
      for (int p = 0; p < PIPES; p++)
        counted[p] = accepts[p];
      wait_cycles(RATE_WINDOW);
      for (int p = 0; p < PIPES; p++) begin
        real rate;
        rate = real'(accepts[p] - counted[p]) / real'(RATE_WINDOW);
        if (rate < worst)
          worst = rate;
        if (rate < BANK_RATE_MIN)
          fail($sformatf("slice %0d bank %0d took distinct rows at %.3f per clock, below %.2f",
                         p, bank, rate, BANK_RATE_MIN));
      end
      drain();
    end
    $display("INFO slowest bank took distinct rows at %.4f per clock", worst);
  endtask

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------
  initial begin : watchdog
    wait (started);
    #(real'(WATCHDOG_CYCLES) * period_ns * 1ns);
    $display("ERROR watchdog: run %s still going at cycle %0d", test_name, cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : run_sequence
    rst_n       = 0;
    presetn     = 0;
    scan_en     = 0;
    scan_mode   = 0;
    scan_in     = 0;
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_paddr   = 0;
    apb_pwdata  = 0;
    for (int p = 0; p < PIPES; p++) begin
      drive_idle(p);
      stream[p]  = STREAM_OFF;
      accepts[p] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "skid_head";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    rng           = new(seed);
    model         = new();
    pclk_phase_ns = 1.0 + real'(rng.below(8000)) / 1000.0 + 0.0137;
    ready_edge    = -1;
    release_edge  = 0;
    $display("INFO run %s, seed %0d, clk period %.3f ns, pclk phase %.3f ns",
             test_name, seed, period_ns, pclk_phase_ns);
    started = 1;

    case (test_name)
      "skid_head": run_skid_head();
      "lanes":     run_lanes();
      "banks":     run_banks();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        end_run();
      end
    endcase
    finish_run();
  end

endmodule
