// =============================================================================
// src_refresh_tb.sv
// Meter refresh of disabled, wrapped and counter entries, and of every row
// =============================================================================

module src_refresh_tb;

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
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int ERROR_LIMIT     = 20;
  localparam int RESULT_TIMEOUT  = 2000;
  localparam int APB_TIMEOUT     = 40;
  localparam int READY_FIRST     = 256;
  localparam int READY_LAST      = 270;
  localparam int SETTLE_CYCLES   = 10;

  // Time base and meter profile
  localparam bit [31:0] FAST_RATE   = 32'h0000_FFFF;
  localparam bit [31:0] METER_TIMES = 32'h0100_0100;
  localparam bit [31:0] METER_CBS   = 32'h1000_0000;
  localparam bit [31:0] METER_PBS   = 32'h1800_0000;
  localparam bit [15:0] FRAME_MAX   = 16'hFFFF;

  // Ages in ticks
  localparam longint AGE_CLEARED = (64'sd1 << 22) + (64'sd1 << 21);
  localparam longint AGE_LAST    = 64'sd1 << 23;
  localparam longint STAMP_RANGE = 64'sd1 << 24;

  // Arrays
  localparam bit [3:0] COUNTERS = 4'd1;
  localparam bit [3:0] METERS   = 4'd4;
  localparam bit [3:0] RETIRED  = 4'd5;

  // Entries: slice 3 bank 0 row 9, slice 1 bank 1 row 7, slice 2 bank 5
  // row 15 and slice 0 bank 1 row 5
  localparam bit [12:0] SWEPT_INDEX   = 13'h123;
  localparam bit [12:0] METERED_INDEX = 13'h0E5;
  localparam bit [12:0] RETIRED_INDEX = 13'h1F6;
  localparam bit [12:0] CONTROL_INDEX = 13'h0A4;

  // refresh_disabled: 28,500 cycles of the fast rate age the TAT past the
  // point where it must read as 0 (interface specification, section 4.6)
  localparam int IDLE_CYCLES = 28500;

  // refresh_wrap: the old TAT_C is enabled again just under one wrap of the
  // timestamp ahead of the time base
  localparam longint WRAP_LEAD = 1040000;

  // refresh_counter: the entries are read back before their halves leave the
  // refresh window
  localparam longint READ_TICKS = 8100000;

  // refresh_rows: each pipeline keeps two requests waiting. The bench's time
  // base runs a little ahead of the slices' one, so the reads wait 2^16 ticks
  // past the age at which every TAT must read as 0.
  localparam int     FEED_DEPTH  = 2;
  localparam longint READ_MARGIN = 64'sd1 << 16;

  typedef struct {
    bit [3:0]  array;
    bit [12:0] index;
    bit [1:0]  opcode;
    bit [39:0] operand;
    bit        error;
    bit [63:0] data;
  } request_t;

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
  int           outstanding   [PIPES];
  int           next_pipe;

  // ---------------------------------------------------------------------------
  // APB state
  // ---------------------------------------------------------------------------
  event         pclk_tick;
  logic         pready_raw;
  logic         pslverr_raw;
  logic [31:0]  prdata_raw;

  // ---------------------------------------------------------------------------
  // Common functions
  // ---------------------------------------------------------------------------
  function automatic void fail(string text);
    model.fail(cycle, text);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(core_tick);
  endtask

  function automatic int slice_of(bit [12:0] index);
    return int'(index[1:0]);
  endfunction

  function automatic bit [15:0] frame_length();
    return 16'(rng.between(40, 1518));
  endfunction

  // Time base of a slice in whole ticks, as the bench follows it
  function automatic longint ticks_now(int slice);
    return model.now[slice] >>> 8;
  endfunction

  function automatic bit [23:0] stamp_now(int slice);
    return model.stamp_behind(slice, 0);
  endfunction

  // Age of a 24.8 time behind the time base, in ticks
  function automatic longint age_of(int slice, bit [31:0] time_value);
    bit [31:0] age;
    age = model.now[slice][31:0] - time_value;
    return longint'(age >> 8);
  endfunction

  function automatic bit [31:0] desc_addr(bit [3:0] array, int word);
    return 32'(16 * int'(array) + 4 * word);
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

  // Every update of these runs carries its expected result
  function automatic void accept(int p);
    update_t u;
    u.pipe         = p;
    u.cycle        = cycle;
    u.array        = req_array[p];
    u.index        = req_index[p];
    u.opcode       = req_opcode[p];
    u.operand      = req_operand[p];
    u.now          = 0;
    u.expect_valid = 1;
    u.expect_error = driven[p].error;
    u.expect_data  = driven[p].data;
    model.accept(u);
    outstanding[p]++;
    if (outstanding[p] > 64)
      fail($sformatf("pipeline %0d has more than 64 updates outstanding", p));
  endfunction

  // A result seen before this edge was driven by the previous one
  function automatic void take_results();
    for (int p = 0; p < PIPES; p++) begin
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
      if (outstanding[p] == 0) begin
        fail($sformatf("res%0d_valid with no update outstanding on that pipeline", p));
        continue;
      end
      outstanding[p]--;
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
  endfunction

  function automatic void drive_next(int p);
    request_t r;
    if (script[p].size() == 0) begin
      drive_idle(p);
      return;
    end
    r              = script[p].pop_front();
    req_valid[p]   = 1;
    req_array[p]   = r.array;
    req_index[p]   = r.index;
    req_operand[p] = r.operand;
    req_opcode[p]  = r.opcode;
    driven[p]      = r;
  endfunction

  function automatic bit all_quiet();
    for (int p = 0; p < PIPES; p++)
      if (script[p].size() > 0 || req_valid[p] === 1'b1 || outstanding[p] > 0)
        return 0;
    return model.pending.size() == 0;
  endfunction

  task automatic drain(int limit = 1000);
    longint start;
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

  // One update from a random pipeline, checked against the result given
  task automatic update(bit [3:0] array, bit [12:0] index, bit [1:0] opcode, bit [39:0] operand,
                        bit [63:0] data, bit error = 0);
    request_t r;
    r.array   = array;
    r.index   = index;
    r.opcode  = opcode;
    r.operand = operand;
    r.data    = data;
    r.error   = error;
    script[rng.below(PIPES)].push_back(r);
    drain();
  endtask

  // READ, COUNT and READ_CLEAR ignore the timestamp, so it is random
  function automatic bit [39:0] length_only(bit [15:0] length);
    return {length, 24'(rng.below(1 << 24))};
  endfunction

  // ---------------------------------------------------------------------------
  // Streamed updates
  // ---------------------------------------------------------------------------
  task automatic wait_room();
    while (script[next_pipe].size() >= FEED_DEPTH)
      wait_cycles(1);
  endtask

  task automatic send(bit [3:0] array, bit [12:0] index, bit [1:0] opcode, bit [39:0] operand,
                      bit [63:0] data);
    request_t r;
    wait_room();
    r.array   = array;
    r.index   = index;
    r.opcode  = opcode;
    r.operand = operand;
    r.data    = data;
    r.error   = 0;
    script[next_pipe].push_back(r);
    next_pipe = (next_pipe + 1) % PIPES;
  endtask

  // The timestamp is taken once the pipeline has room, so that it stays at the
  // time base. Both buckets are full or stale, so the METER is GREEN and its
  // TATs land 65,535 ticks after the timestamp.
  task automatic send_meter(bit [12:0] index, output bit [31:0] tat, output longint placed);
    bit [23:0] stamp;
    wait_room();
    stamp  = stamp_now(slice_of(index));
    tat    = {stamp + 24'(FRAME_MAX), 8'h00};
    placed = ticks_now(slice_of(index)) + longint'(FRAME_MAX);
    send(METERS, index, OP_METER, {FRAME_MAX, stamp}, 64'(GREEN));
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

  // Words 1 to 3 first, word 0 last
  task automatic write_meter_array(bit [3:0] array, bit [12:0] first, bit [12:0] last);
    apb_write(12'(desc_addr(array, 1)), METER_TIMES);
    apb_write(12'(desc_addr(array, 2)), METER_CBS);
    apb_write(12'(desc_addr(array, 3)), METER_PBS);
    apb_write(12'(desc_addr(array, 0)), make_word0(KIND_METER, first, last));
    wait_cycles(SETTLE_CYCLES);
  endtask

  task automatic write_kind(bit [3:0] array, bit [1:0] kind, bit [12:0] first, bit [12:0] last);
    apb_write(12'(desc_addr(array, 0)), make_word0(kind, first, last));
    wait_cycles(SETTLE_CYCLES);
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

    // About 256 ticks per cycle, 2^19 ticks in 2,048 cycles. The bench takes
    // the new rate from the start of the write, before the slices do, so its
    // timestamps are never behind their time base and a METER brings its slice
    // up to the bench's time base.
    model.time_rate = FAST_RATE[15:0];
    apb_write(ADDR_RATE, FAST_RATE);
    wait_cycles(SETTLE_CYCLES);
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
      if (model.returned[p].size() > 0 || outstanding[p] > 0)
        fail($sformatf("pipeline %0d returned a result after the drain", p));
    end_run();
  endtask

  // ---------------------------------------------------------------------------
  // Fresh meter entry
  // ---------------------------------------------------------------------------
  // A METER of 65,535 bytes at the time base finds full buckets, so both TATs
  // land exactly 65,535 ticks after its timestamp.
  task automatic meter_fresh(bit [3:0] array, bit [12:0] index, output bit [31:0] tat,
                             output longint placed);
    bit [23:0] stamp;
    stamp  = stamp_now(slice_of(index));
    tat    = {stamp + 24'(FRAME_MAX), 8'h00};
    placed = ticks_now(slice_of(index)) + longint'(FRAME_MAX);
    update(array, index, OP_METER, {FRAME_MAX, stamp}, 64'(GREEN));
    update(array, index, OP_READ, length_only(0), {tat, tat});
    $display("INFO index 0x%04h metered at stamp 0x%06h, TATs 0x%08h", index, stamp, tat);
  endtask

  // The run's own timing must put the entry where the test needs it
  function automatic void expect_age(string what, bit [12:0] index, bit [31:0] time_value,
                                     longint low, longint high);
    longint age;
    age = age_of(slice_of(index), time_value);
    $display("INFO %s of index 0x%04h is %0d ticks behind the time base", what, index, age);
    if (age < low || age >= high)
      fail($sformatf("run timing: %s of index 0x%04h is %0d ticks behind the time base, outside [%0d, %0d)",
                     what, index, age, low, high));
  endfunction

  // ---------------------------------------------------------------------------
  // Run: meter entry of a disabled array
  // ---------------------------------------------------------------------------
  // The entry stays a meter entry while its array is disabled, so the sweep
  // must clear its TATs although no descriptor covers it.
  task automatic run_refresh_disabled();
    bit [31:0] tat;
    longint    placed;
    bring_up();
    write_meter_array(METERS, 13'h0000, 13'h1FFF);
    meter_fresh(METERS, SWEPT_INDEX, tat, placed);

    write_kind(METERS, KIND_DISABLED, 13'h0000, 13'h1FFF);
    wait_cycles(IDLE_CYCLES);
    write_kind(METERS, KIND_METER, 13'h0000, 13'h1FFF);

    expect_age("TAT", SWEPT_INDEX, tat, AGE_CLEARED, AGE_LAST);
    update(METERS, SWEPT_INDEX, OP_READ, length_only(0), 64'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Run: meter entry that wraps back into the live window
  // ---------------------------------------------------------------------------
  // Left alone, the old TAT_C comes back about 1,040,000 ticks ahead of the
  // time base, inside the live window of the committed bucket, and a frame of
  // 65,535 bytes would find that bucket short.
  task automatic run_refresh_wrap();
    bit [31:0] tat;
    longint    placed;
    longint    due;
    bit [23:0] stamp;
    bit [23:0] lead;
    longint    live_limit;
    longint    short_limit;
    bring_up();
    write_meter_array(METERS, 13'h0000, 13'h1FFF);
    meter_fresh(METERS, SWEPT_INDEX, tat, placed);

    write_kind(METERS, KIND_DISABLED, 13'h0000, 13'h1FFF);
    due = placed + STAMP_RANGE - WRAP_LEAD;
    while (ticks_now(slice_of(SWEPT_INDEX)) < due)
      wait_cycles(1);
    write_kind(METERS, KIND_METER, 13'h0000, 13'h1FFF);

    // The old TAT_C must be live and leave too little for the frame
    stamp       = stamp_now(slice_of(SWEPT_INDEX));
    lead        = tat[31:8] - stamp;
    live_limit  = longint'(METER_CBS >> 8) + (longint'(STAMP_SKEW) >>> 8);
    short_limit = longint'(METER_CBS >> 8) - longint'(FRAME_MAX);
    $display("INFO old TAT_C lies %0d ticks ahead of the time base modulo 2^24", lead);
    if (longint'(lead) <= short_limit || longint'(lead) >= live_limit)
      fail($sformatf("run timing: old TAT_C lies %0d ticks ahead, outside (%0d, %0d)",
                     lead, short_limit, live_limit));

    update(METERS, SWEPT_INDEX, OP_METER, {FRAME_MAX, stamp}, 64'(GREEN));
    tat = {stamp + 24'(FRAME_MAX), 8'h00};
    update(METERS, SWEPT_INDEX, OP_READ, length_only(0), {tat, tat});
  endtask

  // ---------------------------------------------------------------------------
  // Run: counter entries under an enabled meter array
  // ---------------------------------------------------------------------------
  // METERS overlaps COUNTERS on indices 0x000 to 0x17F and RETIRED on 0x180 to
  // 0x1FF. The halves of a few counts are small, so they lie in the refresh
  // window once the time base is between 2^22 and 2^23 ticks. A meter entry
  // that is then counted through COUNTERS is a counter entry from that COUNT
  // on, whether or not a meter array still covers it. The control entry stays
  // a meter entry and shows that the sweeps ran.
  task automatic run_refresh_counter();
    bit [63:0] counted;
    bit [63:0] metered;
    bit [63:0] retired;
    bit [31:0] tat;
    bit [31:0] control;
    longint    placed;
    bit [15:0] length;
    bring_up();
    write_kind(COUNTERS, KIND_COUNTER, 13'h0000, 13'h1FFF);
    write_meter_array(METERS, 13'h0000, 13'h017F);
    write_meter_array(RETIRED, 13'h0180, 13'h01FF);

    // Plain counts
    counted = 0;
    for (int k = 0; k < 4; k++) begin
      length  = frame_length();
      counted = count(counted, length);
      update(COUNTERS, SWEPT_INDEX, OP_COUNT, length_only(length), counted);
    end

    // Meter entries counted afterwards
    meter_fresh(METERS, METERED_INDEX, tat, placed);
    length  = frame_length();
    metered = count({tat, tat}, length);
    update(COUNTERS, METERED_INDEX, OP_COUNT, length_only(length), metered);

    meter_fresh(RETIRED, RETIRED_INDEX, tat, placed);
    length  = frame_length();
    retired = count({tat, tat}, length);
    update(COUNTERS, RETIRED_INDEX, OP_COUNT, length_only(length), retired);
    write_kind(RETIRED, KIND_DISABLED, 13'h0180, 13'h01FF);

    meter_fresh(METERS, CONTROL_INDEX, control, placed);

    // Several sweeps while the halves lie in the refresh window
    while (ticks_now(slice_of(SWEPT_INDEX)) < READ_TICKS)
      wait_cycles(1);
    expect_age("bits 63:32", SWEPT_INDEX, counted[63:32], AGE_CLEARED, AGE_LAST);
    expect_age("bits 31:0", SWEPT_INDEX, counted[31:0], AGE_CLEARED, AGE_LAST);
    expect_age("bits 63:32", METERED_INDEX, metered[63:32], AGE_CLEARED, AGE_LAST);
    expect_age("bits 31:0", METERED_INDEX, metered[31:0], AGE_CLEARED, AGE_LAST);
    expect_age("bits 63:32", RETIRED_INDEX, retired[63:32], AGE_CLEARED, AGE_LAST);
    expect_age("bits 31:0", RETIRED_INDEX, retired[31:0], AGE_CLEARED, AGE_LAST);
    expect_age("TAT", CONTROL_INDEX, control, AGE_CLEARED, AGE_LAST);

    update(COUNTERS, SWEPT_INDEX, OP_READ, length_only(0), counted);
    update(COUNTERS, METERED_INDEX, OP_READ, length_only(0), metered);
    update(COUNTERS, RETIRED_INDEX, OP_READ, length_only(0), retired);
    update(METERS, CONTROL_INDEX, OP_READ, length_only(0), 64'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Run: meter tags of every row
  // ---------------------------------------------------------------------------
  // An entry is metered first where its bank and row add up to an even number
  // and counted otherwise, so the kinds alternate along each group of 16 rows
  // and between neighbouring banks. A second METER pass then turns one counter
  // row of each group into a meter row, at the offset whose bits 3:1 equal the
  // group's bits 2:0, so that the groups of one bank differ in their kinds.
  function automatic bit first_meter(bit [12:0] index);
    return index[2] == index[5];
  endfunction

  function automatic bit late_meter(bit [12:0] index);
    return !first_meter(index) && index[8:6] == index[11:9];
  endfunction

  // Each pass drains before the next starts, since updates of different
  // entries may be applied out of acceptance order. A tag write that lands on
  // another row of its group, on the same group of another bank or on another
  // group of its bank then leaves some row's tag unlike its entry's kind. The
  // reads start once every TAT must read as 0, when the halves of every count
  // have lain in the refresh window for at least 2^21 ticks.
  task automatic run_refresh_rows();
    bit [63:0] counts [ENTRIES];
    bit [31:0] tat;
    longint    placed;
    bit [12:0] newest_index;
    bit [31:0] newest_tat;
    longint    newest_placed;
    bit [12:0] counted_index;
    bit [15:0] length;
    int        metered;
    int        counted;
    int        turned;
    bring_up();
    write_kind(COUNTERS, KIND_COUNTER, 13'h0000, 13'h1FFF);
    write_meter_array(METERS, 13'h0000, 13'h1FFF);
    metered = 0;
    counted = 0;
    turned  = 0;

    // First meter pass
    for (int i = 0; i < ENTRIES; i++) begin
      if (!first_meter(13'(i)))
        continue;
      send_meter(13'(i), tat, placed);
      metered++;
    end
    drain();

    // Count pass
    for (int i = 0; i < ENTRIES; i++) begin
      if (first_meter(13'(i)))
        continue;
      length    = frame_length();
      counts[i] = count(64'h0, length);
      send(COUNTERS, 13'(i), OP_COUNT, length_only(length), counts[i]);
      if (!late_meter(13'(i)))
        counted_index = 13'(i);
      counted++;
    end
    drain();

    // Second meter pass
    for (int i = 0; i < ENTRIES; i++) begin
      if (!late_meter(13'(i)))
        continue;
      send_meter(13'(i), newest_tat, newest_placed);
      newest_index = 13'(i);
      turned++;
    end
    drain();
    $display("INFO %0d entries metered, %0d counted, %0d of them metered afterwards",
             metered, counted, turned);

    // Ageing
    while (ticks_now(slice_of(newest_index)) < newest_placed + AGE_CLEARED + READ_MARGIN)
      wait_cycles(1);
    expect_age("newest TAT", newest_index, newest_tat, AGE_CLEARED, AGE_LAST);
    expect_age("bits 63:32", counted_index, counts[counted_index][63:32], AGE_CLEARED, AGE_LAST);
    expect_age("bits 31:0", counted_index, counts[counted_index][31:0], AGE_CLEARED, AGE_LAST);

    // Reads of every entry
    for (int i = 0; i < ENTRIES; i++) begin
      if (first_meter(13'(i)) || late_meter(13'(i)))
        send(METERS, 13'(i), OP_READ, length_only(0), 64'h0);
      else
        send(COUNTERS, 13'(i), OP_READ, length_only(0), counts[i]);
    end
    drain();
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
      outstanding[p] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "refresh_disabled";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    rng           = new(seed);
    model         = new();
    pclk_phase_ns = 1.0 + real'(rng.below(8000)) / 1000.0 + 0.0137;
    ready_edge    = -1;
    release_edge  = 0;
    next_pipe     = 0;
    $display("INFO run %s, seed %0d, clk period %.3f ns, pclk phase %.3f ns",
             test_name, seed, period_ns, pclk_phase_ns);
    started = 1;

    case (test_name)
      "refresh_disabled": run_refresh_disabled();
      "refresh_wrap":     run_refresh_wrap();
      "refresh_counter":  run_refresh_counter();
      "refresh_rows":     run_refresh_rows();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        end_run();
      end
    endcase
    finish_run();
  end

endmodule
