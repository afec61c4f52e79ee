// =============================================================================
// src_top_tb.sv
// Self-checking top-level testbench
// =============================================================================

module src_top_tb;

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
  localparam int TRAFFIC_OFF    = 0;
  localparam int TRAFFIC_RANDOM = 1;

  localparam int ERROR_LIMIT    = 20;
  localparam int RESULT_TIMEOUT = 2000;
  localparam int APB_TIMEOUT    = 400;

  // Core cycles that a status change may take to cross to the APB side and back
  localparam int CROSSING       = 40;

  // Last edge after the release of rst_n by which reqP_ready must be back
  localparam int READY_RETURN   = 270;

  // APB cycles from the setup phase to completion
  localparam int APB_BOUND      = 16;

  // Longest run is about 92,000 cycles
  localparam int WATCHDOG_CYCLES = 200000;

  // Cycles in which a time base at the top TIME_RATE passes 2^22 ticks and
  // then starts and finishes one more sweep
  localparam int IDLE_STRETCH   = 24000;

  // Rate rule of the time base: 512 ticks per cycle on average, so that a
  // sweep at one row per cycle ends within 2^20 ticks. The average is taken
  // over 2,048 cycles, the length of such a sweep through the 8 banks of 256
  // rows of a slice, and the bound is 2^20 ticks in 24.8.
  localparam int     SWEEP_CYCLES  = 2048;
  localparam longint SWEEP_ADVANCE = 64'sd1 << 28;

  // Profile of the directed meter checks: one tick per byte, bounds in ticks
  localparam bit [31:0] TICK_PER_BYTE = 32'h0100_0100;
  localparam bit [31:0] BOUND_1000    = 32'h0003_E800;
  localparam bit [31:0] BOUND_3000    = 32'h000B_B800;
  localparam int        SKEW_TICKS    = 65536;

  string       test_name;
  int          seed;
  real         period_ns;
  real         pclk_phase_ns;
  bit          started;
  bit          verbose;
  src_random   rng;
  src_ref_model model;

  typedef struct {
    bit [3:0]  array;
    bit [12:0] index;
    bit [1:0]  opcode;
    bit [39:0] operand;
    longint    not_before;
    bit        expect_valid;
    bit        expect_error;
    bit [63:0] expect_data;
  } request_t;

  typedef struct {
    bit [3:0]  array;
    bit [12:0] first;
    bit [12:0] last;
  } target_t;

  // ---------------------------------------------------------------------------
  // Traffic settings, changed by the test between cycles
  // ---------------------------------------------------------------------------
  int          traffic;
  int          load          [PIPES];
  int          burst_max;
  int          gap_max;
  target_t     targets       [$];
  int          target_size;
  bit [12:0]   hot_set       [$];
  bit [3:0]    hot_array     [$];
  int          hot_mask      [PIPES];
  int          mix_read;
  int          mix_clear;
  int          mix_wrong;
  int          mix_outside;
  int          mix_disabled;
  int          mix_change;
  int          stamp_jitter;
  request_t    script        [PIPES][$];

  bit          scripted      [PIPES];
  request_t    driven        [PIPES];
  int          burst_left    [PIPES];
  int          gap_left      [PIPES];

  // ---------------------------------------------------------------------------
  // Core-side state seen by the monitor
  // ---------------------------------------------------------------------------
  longint      cycle;
  event        core_tick;
  bit          ready_seen    [PIPES];
  bit          valid_seen    [PIPES];
  logic        ready_raw     [PIPES];
  logic        res_valid_raw [PIPES];
  logic [63:0] res_data_raw  [PIPES];
  logic        res_error_raw [PIPES];
  logic        rst_n_seen;
  bit          core_held;
  longint      held_periods;
  bit          accepted_now  [PIPES];

  bit          in_reset;
  bit          reset_done_once;
  longint      reset_rise;
  longint      flush_at;
  longint      free_sample;
  bit [63:0]   last_data     [PIPES];
  bit          last_error    [PIPES];
  longint      ready_back;
  int          reset_generation;
  longint      busy_from     [$];
  longint      busy_to       [$];
  longint      status_ready_at;

  longint      window_from;
  longint      window_to;
  longint      window_count;
  longint      phase_from;
  longint      phase_to;
  longint      phase_count;
  longint      phase_results;
  bit          run_over;

  longint      time_history  [SLICES][SWEEP_CYCLES];
  bit          rate_over     [SLICES];
  longint      widest_advance;

  // ---------------------------------------------------------------------------
  // APB state
  // ---------------------------------------------------------------------------
  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] wdata;
    int        ticket;
    bit        done;
    bit [31:0] rdata;
    bit        slverr;
    longint    first;
    longint    last;
    bit        is_status;
    bit        core_side;
    bit        descriptor_word;
    bit        opened;
    bit [31:0] old_value;
    int        generation;
  } apb_access_t;

  apb_access_t apb_queue   [$];
  int          apb_issued;
  int          apb_completed;
  bit [31:0]   apb_rdata   [int];
  bit          apb_slverr  [int];

  event        pclk_tick;
  int          presetn_edges;
  event        apb_done;
  event        apb_setup;
  logic        pready_raw;
  logic        pslverr_raw;
  logic [31:0] prdata_raw;
  bit          apb_abort;
  int          apb_errors_seen;
  int          apb_accesses;
  bit [31:0]   regs_before_reset [int];

  // ---------------------------------------------------------------------------
  // Time helpers
  // ---------------------------------------------------------------------------
  function automatic real edge_time(longint number);
    return 2.0 + real'(number + held_periods) * period_ns;
  endfunction

  task automatic wait_until(real at_ns);
    if (at_ns > $realtime)
      #((at_ns - $realtime) * 1ns);
  endtask

  // A reset that changes at the very time of an edge races the bench's own
  // sample of the ports, so it is moved 10 ps off any edge of either clock.
  task automatic keep_off_edges();
    real core_phase;
    real apb_phase;
    core_phase = $realtime - edge_time(0);
    core_phase = core_phase - period_ns * $floor(core_phase / period_ns);
    apb_phase  = $realtime - pclk_phase_ns;
    apb_phase  = apb_phase - 10.0 * $floor(apb_phase / 10.0);
    if (core_phase < 0.005 || core_phase > period_ns - 0.005 || apb_phase < 0.005 || apb_phase > 9.995)
      #(0.01ns);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(core_tick);
  endtask

  task automatic wait_pclk(int count);
    repeat (count)
      @(pclk_tick);
  endtask

  function automatic void fail(string text);
    model.fail(cycle, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock, monitor and request driver
  // ---------------------------------------------------------------------------
  initial begin : core_clock
    clk = 0;
    cycle = 0;
    wait (started);
    forever begin
      wait_until(edge_time(cycle + 1));

      // A held clock skips whole periods, so every later edge keeps its phase
      if (core_held) begin
        held_periods++;
        continue;
      end

      for (int p = 0; p < PIPES; p++) begin
        ready_raw[p]     = req_ready[p];
        res_valid_raw[p] = res_valid[p];
        res_data_raw[p]  = res_data[p];
        res_error_raw[p] = res_error[p];
        valid_seen[p]    = req_valid[p] === 1'b1;
        ready_seen[p]    = ready_raw[p] === 1'b1;
      end
      rst_n_seen = rst_n;
      clk = 1;
      cycle++;

      // New requests are driven with the falling edge, which saves the
      // simulator a third time step in every cycle
      wait_until(edge_time(cycle) + 0.5 * period_ns);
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
    track_reset();
    take_transfers();
    take_results();
    if (cycle == flush_at)
      model.core_reset(cycle);
    model.evaluate();
    if (!in_reset)
      model.tick();
    check_time_rate();
    watch_progress();
    for (int p = 0; p < PIPES; p++)
      if (accepted_now[p] || req_valid[p] !== 1'b1 || (!scripted[p] && mix_change > 0 && rng.chance(mix_change)))
        drive_next(p);
  endfunction

  // The time base that the stimulus sets in each slice, over the last sweep
  function automatic void check_time_rate();
    int slot;
    slot = int'(cycle % SWEEP_CYCLES);
    for (int s = 0; s < SLICES; s++) begin
      longint advance;
      advance = model.now[s] - time_history[s][slot];
      time_history[s][slot] = model.now[s];
      if (advance > widest_advance)
        widest_advance = advance;
      assert (advance <= SWEEP_ADVANCE || rate_over[s])
        else fail($sformatf("slice %0d time base moved %0d ticks in %0d cycles, more than the %0d of the rate rule",
                            s, advance >> 8, SWEEP_CYCLES, SWEEP_ADVANCE >> 8));
      rate_over[s] = advance > SWEEP_ADVANCE;
    end
  endfunction

  // Reset seen at the sample before this edge
  function automatic void track_reset();
    if (rst_n_seen !== 1'b1) begin
      if (!in_reset) begin
        in_reset   = 1;
        flush_at   = cycle;
        free_sample = cycle + 1;
        busy_from.push_back(cycle);
        busy_to.push_back(NEVER);
        snapshot_registers();
      end
      for (int p = 0; p < PIPES; p++)
        if (ready_raw[p] !== 1'b0 && reset_done_once)
          fail($sformatf("req%0d_ready is %b while rst_n is low", p, ready_raw[p]));
    end else if (in_reset) begin
      in_reset        = 0;
      reset_done_once = 1;
      reset_rise      = cycle;
      ready_back      = -1;
      busy_to[$]      = cycle + CLEAR_CYCLES;
      reset_generation++;
    end
  endfunction

  function automatic void snapshot_registers();
    regs_before_reset.delete();
    for (int a = 0; a < 12'h104; a += 4) begin
      bit [31:0] value;
      if (model.core_register(12'(a), value))
        regs_before_reset[a] = value;
    end
  endfunction

  function automatic void take_transfers();
    bit clearing;
    clearing = reset_done_once && !in_reset && cycle < reset_rise + CLEAR_CYCLES;
    for (int p = 0; p < PIPES; p++) begin
      accepted_now[p] = 0;
      if (reset_done_once && ready_raw[p] !== 1'b0 && ready_raw[p] !== 1'b1)
        fail($sformatf("req%0d_ready is unknown", p));
      if (!ready_seen[p])
        continue;
      if (clearing)
        fail($sformatf("req%0d_ready high %0d cycles after the core reset was released, during the clear",
                       p, cycle - reset_rise));
      if (!in_reset && reset_done_once && ready_back < 0) begin
        ready_back = cycle;
        $display("INFO cycle %0d: requests accepted again %0d cycles after the core reset was released",
                 cycle, cycle - reset_rise);
      end
      if (!valid_seen[p])
        continue;
      accepted_now[p] = 1;
      accept(p);
    end
  endfunction

  function automatic void accept(int p);
    update_t u;
    u.pipe         = p;
    u.cycle        = cycle;
    u.array        = req_array[p];
    u.index        = req_index[p];
    u.opcode       = req_opcode[p];
    u.operand      = req_operand[p];
    u.now          = 0;
    u.expect_valid = scripted[p] && driven[p].expect_valid;
    u.expect_error = driven[p].expect_error;
    u.expect_data  = driven[p].expect_data;
    model.accept(u);
    if (model.outstanding(p) - model.returned[p].size() > 64)
      fail($sformatf("pipeline %0d has more than 64 updates outstanding", p));
    if (cycle > window_from && cycle <= window_to)
      window_count++;
    if (cycle > phase_from && cycle <= phase_to)
      phase_count++;
  endfunction

  // A result seen before this edge was registered at the previous one
  function automatic void take_results();
    for (int p = 0; p < PIPES; p++) begin
      if (!reset_done_once)
        continue;
      if (res_valid_raw[p] !== 1'b0 && res_valid_raw[p] !== 1'b1) begin
        fail($sformatf("res%0d_valid is unknown", p));
        continue;
      end
      if (res_valid_raw[p] !== 1'b1) begin
        if (cycle != free_sample && (res_data_raw[p] !== last_data[p] || res_error_raw[p] !== last_error[p]))
          fail($sformatf("res%0d data %h error %b changed without res%0d_valid (last result %h %b)",
                         p, res_data_raw[p], res_error_raw[p], p, last_data[p], last_error[p]));
        continue;
      end
      last_data[p]  = res_data_raw[p];
      last_error[p] = res_error_raw[p];
      if ($isunknown(res_data_raw[p]) || $isunknown(res_error_raw[p]))
        fail($sformatf("res%0d result has unknown bits: data %h error %b",
                       p, res_data_raw[p], res_error_raw[p]));
      if (model.outstanding(p) == model.returned[p].size()) begin
        fail($sformatf("res%0d_valid with no update outstanding on that pipeline", p));
        continue;
      end
      model.result(p, res_data_raw[p], res_error_raw[p], cycle - 1);
      if (cycle - 1 > phase_from && cycle - 1 <= phase_to)
        phase_results++;
    end

    // The result outputs settle to 0 from the second edge of a core reset
    if (cycle == flush_at) begin
      for (int p = 0; p < PIPES; p++) begin
        last_data[p]  = 0;
        last_error[p] = 0;
      end
    end
  endfunction

  function automatic void watch_progress();
    longint oldest;
    oldest = model.oldest_cycle();
    if (oldest >= 0 && cycle - oldest > RESULT_TIMEOUT) begin
      fail($sformatf("no result for %s after %0d cycles", model.describe(model.pending[0]),
                     RESULT_TIMEOUT));
      model.errors = ERROR_LIMIT;
    end
    if (!in_reset && reset_done_once && ready_back < 0 && cycle > reset_rise + READY_RETURN) begin
      bit waiting;
      waiting = 0;
      for (int p = 0; p < PIPES; p++)
        waiting |= valid_seen[p];
      if (waiting) begin
        fail($sformatf("requests still refused %0d cycles after the core reset was released",
                       cycle - reset_rise));
        ready_back = cycle;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Request generation
  // ---------------------------------------------------------------------------
  function automatic void drive_idle(int p);
    req_valid[p]   = 0;
    req_array[p]   = 0;
    req_index[p]   = 0;
    req_operand[p] = 0;
    req_opcode[p]  = 0;
  endfunction

  function automatic void drive_request(int p, request_t r);
    req_valid[p]   = 1;
    req_array[p]   = r.array;
    req_index[p]   = r.index;
    req_operand[p] = r.operand;
    req_opcode[p]  = r.opcode;
    driven[p]      = r;
  endfunction

  function automatic void drive_next(int p);
    scripted[p] = 0;
    if (script[p].size() > 0) begin
      if (script[p][0].not_before <= cycle) begin
        drive_request(p, script[p].pop_front());
        scripted[p] = 1;
      end else begin
        drive_idle(p);
      end
      return;
    end
    if (traffic == TRAFFIC_RANDOM && pipe_active(p))
      drive_request(p, random_request(p));
    else
      drive_idle(p);
  endfunction

  // Bursts and gaps on top of the load of each pipeline
  function automatic bit pipe_active(int p);
    if (gap_max > 0) begin
      if (gap_left[p] > 0) begin
        gap_left[p]--;
        return 0;
      end
      if (burst_left[p] == 0) begin
        burst_left[p] = rng.between(1, burst_max);
        gap_left[p]   = rng.between(0, gap_max);
      end
      burst_left[p]--;
    end
    return rng.chance(load[p]);
  endfunction

  function automatic bit [15:0] frame_length();
    case (rng.below(12))
      0, 1, 2: return 16'd64;
      3:       return 16'(rng.between(65, 511));
      4, 5:    return 16'(rng.between(512, 1517));
      6, 7:    return 16'd1518;
      8:       return 16'(rng.between(1519, 9216));
      9:       return 16'd576;
      10:      return 16'(rng.below(65536));
      default: return 16'(rng.between(0, 63));
    endcase
  endfunction

  function automatic bit [39:0] operand_for(bit [12:0] index, bit [15:0] length);
    int ticks;
    ticks = stamp_jitter > 0 ? rng.below(stamp_jitter + 1) : 0;
    return {length, model.stamp_behind(int'(index[1:0]), ticks)};
  endfunction

  // Bit k of hot_mask[p] lets pipeline p draw hot index k; a mask of 0 lets it
  // draw them all.
  function automatic request_t random_request(int p);
    request_t       r;
    bit [3:0][31:0] d;
    int             pick;
    int             own [$];
    r.not_before   = 0;
    r.expect_valid = 0;
    r.expect_error = 0;
    r.expect_data  = 0;
    foreach (hot_set[k])
      if (hot_mask[p][k])
        own.push_back(k);
    if (own.size() > 0) begin
      pick    = own[rng.below(own.size())];
      r.index = hot_set[pick];
      r.array = hot_array[pick];
    end else if (hot_set.size() > 0) begin
      pick    = rng.below(hot_set.size());
      r.index = hot_set[pick];
      r.array = hot_array[pick];
    end else begin
      pick = rng.below(target_size);
      foreach (targets[k]) begin
        int size;
        size = int'(targets[k].last) - int'(targets[k].first) + 1;
        if (pick < size) begin
          r.array = targets[k].array;
          r.index = targets[k].first + 13'(pick);
          break;
        end
        pick -= size;
      end
    end
    d = model.descriptor(r.array);
    r.opcode = kind_of(d) == KIND_METER ? OP_METER : OP_COUNT;
    pick = rng.below(1000);
    if (pick < mix_read)
      r.opcode = OP_READ;
    else if (pick < mix_read + mix_clear)
      r.opcode = OP_READ_CLEAR;
    else if (pick < mix_read + mix_clear + mix_wrong)
      r.opcode = r.opcode ^ 2'b01;
    else if (pick < mix_read + mix_clear + mix_wrong + mix_outside)
      r.index = 13'(rng.below(ENTRIES));
    else if (pick < mix_read + mix_clear + mix_wrong + mix_outside + mix_disabled)
      r.array = 4'(rng.between(8, 15));
    r.operand = operand_for(r.index, frame_length());
    return r;
  endfunction

  function automatic void clear_traffic();
    traffic      = TRAFFIC_OFF;
    burst_max    = 1;
    gap_max      = 0;
    mix_read     = 0;
    mix_clear    = 0;
    mix_wrong    = 0;
    mix_outside  = 0;
    mix_disabled = 0;
    mix_change   = 0;
    stamp_jitter = 3;
    targets.delete();
    hot_set.delete();
    hot_array.delete();
    target_size  = 0;
    for (int p = 0; p < PIPES; p++) begin
      load[p]       = 1000;
      hot_mask[p]   = 0;
      burst_left[p] = 0;
      gap_left[p]   = 0;
    end
  endfunction

  function automatic void add_target(bit [3:0] array);
    target_t t;
    bit [3:0][31:0] d;
    d       = model.descriptor(array);
    t.array = array;
    t.first = d[0][12:0];
    t.last  = d[0][28:16];
    targets.push_back(t);
    target_size += int'(t.last) - int'(t.first) + 1;
  endfunction

  function automatic void add_hot(bit [3:0] array, bit [12:0] index);
    hot_set.push_back(index);
    hot_array.push_back(array);
  endfunction

  function automatic bit [12:0] index_of(int slice, int bank, int row);
    return {8'(row), 3'(bank), 2'(slice)};
  endfunction

  // Meter entry with both TATs at the given whole tick
  function automatic bit [63:0] tat_pair(bit [23:0] peak, bit [23:0] committed);
    bit [31:0] tat_peak;
    bit [31:0] tat_committed;
    tat_peak      = {peak, 8'h00};
    tat_committed = {committed, 8'h00};
    return {tat_peak == 0 ? 32'd1 : tat_peak, tat_committed == 0 ? 32'd1 : tat_committed};
  endfunction

  function automatic void push(int p, bit [3:0] array, bit [12:0] index, bit [1:0] opcode,
                               bit [15:0] length, longint not_before = 0);
    request_t r;
    r.array        = array;
    r.index        = index;
    r.opcode       = opcode;
    r.operand      = operand_for(index, length);
    r.not_before   = not_before;
    r.expect_valid = 0;
    r.expect_error = 0;
    r.expect_data  = 0;
    script[p].push_back(r);
  endfunction

  function automatic void push_stamp(int p, bit [3:0] array, bit [12:0] index, bit [1:0] opcode,
                                     bit [15:0] length, bit [23:0] stamp, longint not_before = 0);
    request_t r;
    r.array        = array;
    r.index        = index;
    r.opcode       = opcode;
    r.operand      = {length, stamp};
    r.not_before   = not_before;
    r.expect_valid = 0;
    r.expect_error = 0;
    r.expect_data  = 0;
    script[p].push_back(r);
  endfunction

  // Result that the last scripted request of pipeline p must return, checked
  // beside the reference model
  function automatic void expect_last(int p, bit [63:0] data);
    script[p][$].expect_valid = 1;
    script[p][$].expect_error = 0;
    script[p][$].expect_data  = data;
  endfunction

  // The last scripted request of pipeline p must fail
  function automatic void expect_error_last(int p);
    script[p][$].expect_valid = 1;
    script[p][$].expect_error = 1;
    script[p][$].expect_data  = 0;
  endfunction

  function automatic bit scripts_empty();
    for (int p = 0; p < PIPES; p++)
      if (script[p].size() > 0)
        return 0;
    return 1;
  endfunction

  // Waits until the scripts are sent and every result is back
  task automatic settle(int limit = 4000);
    longint start;
    start = cycle;
    while (!scripts_empty() || model.pending.size() > 0 || any_valid()) begin
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles (%0d updates outstanding)",
                       limit, model.pending.size()));
        end_run();
      end
      wait_cycles(1);
    end
  endtask

  function automatic bit any_valid();
    for (int p = 0; p < PIPES; p++)
      if (req_valid[p] === 1'b1)
        return 1;
    return 0;
  endfunction

  task automatic wait_pipe(int p, int limit = 400);
    longint start;
    start = cycle;
    while (script[p].size() > 0 || model.outstanding(p) > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("pipeline %0d did not drain in %0d cycles", p, limit));
        end_run();
      end
      wait_cycles(1);
    end
  endtask

  task automatic drain(int limit = 4000);
    traffic = TRAFFIC_OFF;
    settle(limit);
  endtask

  // ---------------------------------------------------------------------------
  // APB clock and master
  // ---------------------------------------------------------------------------
  initial begin : apb_clock
    pclk = 0;
    wait (started);
    wait_until(pclk_phase_ns);
    forever begin
      pready_raw  = apb_pready;
      pslverr_raw = apb_pslverr;
      prdata_raw  = apb_prdata;
      if (!run_over)
        apb_monitor();
      pclk = 1;
      #(1ns);
      if (!run_over)
        -> pclk_tick;
      #(4ns);
      pclk = 0;
      #(5ns);
    end
  end

  // Response outputs outside a completing cycle, and during the APB reset
  function automatic void apb_monitor();
    bit completing;
    if (presetn !== 1'b1) begin
      presetn_edges++;
      if (presetn_edges >= 2 && (pready_raw !== 1'b0 || pslverr_raw !== 1'b0 || prdata_raw !== 0))
        fail($sformatf("APB outputs PREADY %b PSLVERR %b PRDATA %h while presetn is low",
                       pready_raw, pslverr_raw, prdata_raw));
      return;
    end
    presetn_edges = 0;
    if (!reset_done_once)
      return;
    if ($isunknown(pready_raw) || $isunknown(pslverr_raw) || $isunknown(prdata_raw)) begin
      fail($sformatf("APB outputs unknown: PREADY %b PSLVERR %b PRDATA %h", pready_raw, pslverr_raw, prdata_raw));
      return;
    end
    completing = apb_psel && apb_penable && pready_raw;
    if (pready_raw && !completing)
      fail("apb_pready high outside an access phase");
    if (pslverr_raw && !completing)
      fail("apb_pslverr high outside a completing cycle");
    if (prdata_raw != 0 && !(completing && !apb_pwrite && !pslverr_raw))
      fail($sformatf("apb_prdata 0x%08h outside the completing cycle of a read", prdata_raw));
  endfunction

  function automatic void apb_idle();
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_paddr   = 0;
    apb_pwdata  = 0;
  endfunction

  // One master serves every caller in order, so that the transfer and its
  // checks stand once in the simulation model.
  initial begin : apb_master
    apb_access_t access;
    int          stopped;
    wait (started);
    forever begin
      @(pclk_tick);
      if (apb_queue.size() == 0 || apb_abort)
        continue;
      access = apb_queue.pop_front();
      apb_prepare(access);
      access.first = cycle;
      apb_psel     = 1;
      apb_penable  = 0;
      apb_pwrite   = access.write;
      apb_paddr    = access.addr;
      apb_pwdata   = access.wdata;
      -> apb_setup;
      stopped = core_held;
      @(pclk_tick);
      if (!apb_abort) begin
        apb_penable = 1;
        for (int k = 0; k < APB_TIMEOUT; k++) begin
          stopped += core_held;
          @(pclk_tick);
          if (apb_abort)
            break;
          if (pready_raw === 1'b1) begin
            // The bound counts only cycles in which the core clock runs
            if (k + 1 - stopped >= APB_BOUND)
              fail($sformatf("APB %s of 0x%03h took %0d cycles", access.write ? "write" : "read",
                             access.addr, k + 2));
            access.done   = 1;
            access.rdata  = prdata_raw;
            access.slverr = pslverr_raw;
            break;
          end
          if (pready_raw !== 1'b0)
            fail($sformatf("apb_pready is %b during a transfer to 0x%03h", pready_raw, access.addr));
        end
      end
      access.last = cycle;
      if (!apb_abort) begin
        apb_idle();
        if (!access.done) begin
          fail($sformatf("APB %s of 0x%03h got no PREADY in %0d cycles",
                         access.write ? "write" : "read", access.addr, APB_TIMEOUT));
          end_run();
        end
      end
      if (verbose)
        $display("INFO APB %s 0x%03h data 0x%08h/0x%08h %s cycles %0d to %0d", access.write ? "write" : "read ",
                 access.addr, access.wdata, access.rdata, access.slverr ? "PSLVERR" : "OKAY",
                 access.first, access.last);
      apb_conclude(access);
      apb_rdata[access.ticket]  = access.rdata;
      apb_slverr[access.ticket] = access.slverr;
      apb_completed = access.ticket;
      -> apb_done;
    end
  end

  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata,
                            output bit slverr);
    apb_access_t access;
    access.write  = write;
    access.addr   = addr;
    access.wdata  = wdata;
    access.done   = 0;
    access.rdata  = 0;
    access.slverr = 0;
    apb_issued++;
    access.ticket = apb_issued;
    apb_queue.push_back(access);
    while (apb_completed < access.ticket)
      @(apb_done);
    rdata  = apb_rdata[access.ticket];
    slverr = apb_slverr[access.ticket];
    apb_rdata.delete(access.ticket);
    apb_slverr.delete(access.ticket);
  endtask

  // ---------------------------------------------------------------------------
  // Core state as the APB side can see it
  // ---------------------------------------------------------------------------
  function automatic bit busy_through(longint first, longint last);
    foreach (busy_from[j])
      if (busy_from[j] <= first && last <= busy_to[j])
        return 1;
    return 0;
  endfunction

  function automatic bit ready_through(longint first, longint last);
    foreach (busy_from[j]) begin
      longint end_busy;
      end_busy = busy_to[j] + longint'(CROSSING);
      if (!(last < busy_from[j] || first > end_busy)) begin
        if (!(status_ready_at > busy_from[j] && first > status_ready_at))
          return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit near_reset_fall(longint first, longint last);
    foreach (busy_from[j])
      if (first <= busy_from[j] + longint'(CROSSING) && last >= busy_from[j] - longint'(CROSSING))
        return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // APB checks against the register model
  // ---------------------------------------------------------------------------
  function automatic void apb_prepare(ref apb_access_t access);
    bit [31:0] value;
    int        addr;
    addr                   = int'(access.addr);
    access.is_status       = access.addr == ADDR_STATUS;
    access.core_side       = model.core_register(access.addr, value);
    access.old_value       = value;
    access.descriptor_word = access.core_side && access.addr < 12'h100;
    access.generation      = reset_generation;
    access.opened          = 0;
    if (access.write && access.descriptor_word && !in_reset && !model.doubt_valid.exists(addr)) begin
      model.begin_write(int'(access.addr[7:4]), int'(access.addr[3:2]), access.wdata, cycle);
      access.opened = 1;
    end
  endfunction

  function automatic void apb_conclude(apb_access_t access);
    int        addr;
    int        array;
    bit        must_fail;
    bit        may_fail;
    bit        same_core;
    bit [31:0] expect_value;

    addr      = int'(access.addr);
    array     = int'(access.addr[7:4]);
    same_core = access.generation == reset_generation && !in_reset;
    apb_accesses++;

    // A transfer cut by the APB reset may or may not have reached the core
    if (!access.done) begin
      if (access.opened && same_core)
        model.cancel_write(array);
      if (access.write && access.core_side)
        doubt(access.addr, access.old_value, access.wdata);
      return;
    end
    if ($isunknown(access.slverr) || (!access.write && !access.slverr && $isunknown(access.rdata)))
      fail($sformatf("APB response of 0x%03h has unknown bits", access.addr));

    // Error expected or allowed
    must_fail = !access.core_side && !access.is_status;
    must_fail |= access.is_status && access.write;
    must_fail |= access.core_side && busy_through(access.first, access.last);
    may_fail  = must_fail || (access.core_side && !ready_through(access.first - 10, access.last + 10));
    if (access.slverr) begin
      apb_errors_seen++;
      if (!may_fail)
        fail($sformatf("APB %s of 0x%03h ended with PSLVERR while the core was ready",
                       access.write ? "write" : "read", access.addr));
      if (access.core_side && !access.write && access.rdata != 0)
        fail($sformatf("APB read of 0x%03h ended with PSLVERR and data 0x%08h, not 0",
                       access.addr, access.rdata));
    end else if (must_fail) begin
      fail($sformatf("APB %s of 0x%03h completed without PSLVERR (data 0x%08h)",
                     access.write ? "write" : "read", access.addr, access.rdata));
    end

    // Writes
    if (access.write) begin
      if (!access.core_side)
        return;
      if (!same_core) begin
        if (!access.slverr) begin
          if (near_reset_fall(access.first, access.last))
            doubt(access.addr, access.descriptor_word ? 0 : 32'(RATE_RESET), access.wdata);
          else
            model.write_register(access.addr, access.wdata, cycle);
        end
      end else if (access.opened) begin
        if (access.slverr)
          model.cancel_write(array);
        else
          model.end_write(array, cycle);
      end else if (!access.slverr) begin
        model.doubt_valid.delete(addr);
        model.write_register(access.addr, access.wdata, cycle);
      end
      return;
    end

    // Reads
    if (access.slverr)
      return;
    if (access.is_status) begin
      if (access.rdata[31:1] != 0)
        fail($sformatf("STATUS reads 0x%08h, upper bits set", access.rdata));
      if (access.rdata[0] && busy_through(access.first - longint'(CROSSING), access.last))
        fail("STATUS reads ready while the core is in reset or clearing");
      if (!access.rdata[0] && ready_through(access.first - longint'(CROSSING), access.last))
        fail("STATUS reads not ready while the core is ready");
      if (access.rdata == 1 && !in_reset && reset_done_once)
        status_ready_at = access.last;
      return;
    end
    if (!access.core_side)
      return;

    void'(model.core_register(access.addr, expect_value));
    if (model.doubt_valid.exists(addr)) begin
      if (access.rdata != expect_value && access.rdata != model.doubt_value[addr])
        fail($sformatf("APB read of 0x%03h gave 0x%08h, expected 0x%08h or 0x%08h",
                       access.addr, access.rdata, expect_value, model.doubt_value[addr]));
      else if (access.rdata != expect_value)
        model.write_register(access.addr, access.rdata, cycle);
      model.doubt_valid.delete(addr);
      return;
    end

    // A read that meets a core reset returns a value held while the core was
    // ready: the one before the reset if it ends before the clear is over.
    if (busy_from.size() > 0 && access.first <= busy_to[$] + longint'(CROSSING)
        && access.last >= busy_from[$]) begin
      bit before_ok;
      bit after_ok;
      before_ok = access.first <= busy_from[$] && regs_before_reset.exists(addr)
                  && access.rdata == regs_before_reset[addr];
      after_ok  = access.last > busy_to[$] && access.rdata == expect_value;
      if (!before_ok && !after_ok)
        fail($sformatf("APB read of 0x%03h across a core reset gave 0x%08h, held 0x%08h before it",
                       access.addr, access.rdata,
                       regs_before_reset.exists(addr) ? regs_before_reset[addr] : 32'h0));
      return;
    end
    if (access.rdata != expect_value)
      fail($sformatf("APB read of 0x%03h gave 0x%08h, expected 0x%08h",
                     access.addr, access.rdata, expect_value));
  endfunction

  // A register whose write may or may not have landed
  function automatic void doubt(bit [11:0] addr, bit [31:0] model_value, bit [31:0] other);
    model.write_register(addr, model_value, cycle);
    model.doubt_valid[int'(addr)] = 1;
    model.doubt_value[int'(addr)] = other;
  endfunction

  task automatic apb_write(bit [11:0] addr, bit [31:0] value);
    bit [31:0] rdata;
    bit        slverr;
    apb_access(1, addr, value, rdata, slverr);
  endtask

  task automatic apb_read(bit [11:0] addr);
    bit [31:0] rdata;
    bit        slverr;
    apb_access(0, addr, 0, rdata, slverr);
  endtask

  task automatic write_descriptor(int array, bit [31:0] word0, bit [31:0] word1 = 0,
                                  bit [31:0] word2 = 0, bit [31:0] word3 = 0);
    apb_write(12'(16 * array + 12), word3);
    apb_write(12'(16 * array + 8), word2);
    apb_write(12'(16 * array + 4), word1);
    apb_write(12'(16 * array), word0);
  endtask

  task automatic read_descriptors(int arrays = ARRAYS);
    for (int a = 0; a < 16 * arrays; a += 4)
      apb_read(12'(a));
    apb_read(ADDR_RATE);
    apb_read(ADDR_STATUS);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // Falls at the given fraction of the cycle after an edge, stays low for the
  // given number of edges. The tick comes at the middle of the cycle, so an
  // earlier fraction waits for the next cycle.
  task automatic core_reset_pulse(int low_cycles, real fraction);
    @(core_tick);
    wait_until(edge_time(fraction < 0.5 ? cycle + 1 : cycle) + fraction * period_ns);
    rst_n = 0;
    $display("INFO cycle %0d: core reset asserted at %.3f of the cycle", cycle, fraction);
    wait_cycles(low_cycles);
    wait_until(edge_time(cycle) + 0.6 * period_ns);
    rst_n = 1;
  endtask

  task automatic apb_reset_pulse(int low_pclks, real offset_ns);
    keep_off_edges();
    presetn   = 0;
    apb_abort = 1;
    apb_idle();
    $display("INFO cycle %0d: APB reset asserted", cycle);
    wait_pclk(low_pclks);
    #(offset_ns * 1ns);
    keep_off_edges();
    presetn   = 1;
    apb_abort = 0;
  endtask

  task automatic wait_core_ready();
    longint start;
    start = cycle;
    while (in_reset || cycle < reset_rise + CLEAR_CYCLES + CROSSING) begin
      if (cycle - start > 20000) begin
        fail("core did not leave reset");
        end_run();
      end
      wait_cycles(1);
    end
  endtask

  task automatic poll_status();
    bit [31:0] rdata;
    bit        slverr;
    for (int k = 0; k < 100; k++) begin
      apb_access(0, ADDR_STATUS, 0, rdata, slverr);
      if (!slverr && rdata[0])
        return;
    end
    fail("STATUS never read ready");
    end_run();
  endtask

  task automatic bring_up();
    wait_cycles(10);
    #(3.3ns);
    keep_off_edges();
    presetn = 1;
    wait_cycles(3);
    wait_until(edge_time(cycle) + 0.6 * period_ns);
    rst_n = 1;
    wait_core_ready();
    poll_status();
  endtask

  // ---------------------------------------------------------------------------
  // Array layouts
  // ---------------------------------------------------------------------------
  // Profile A suits a row that sees a frame every 2,000 ticks or so; profile B
  // is eight times tighter, so the workload gets all three colors.
  task automatic standard_layout();
    write_descriptor(0, make_word0(KIND_COUNTER, 13'h0000, 13'h07FF));
    write_descriptor(1, make_word0(KIND_COUNTER, 13'h0800, 13'h0FFF));
    write_descriptor(2, make_word0(KIND_METER,   13'h1000, 13'h13FF),
                     make_word1(16'h02B3, 16'h019A), 32'h001F_A400, 32'h0025_8000);
    write_descriptor(3, make_word0(KIND_COUNTER, 13'h1400, 13'h17FF));
    write_descriptor(4, make_word0(KIND_METER,   13'h1800, 13'h1BFF),
                     make_word1(16'h0800, 16'h0400), 32'h003E_8000, 32'h003E_8000);
    write_descriptor(5, make_word0(KIND_COUNTER, 13'h1C00, 13'h1FFF));
  endtask

  function automatic void layout_targets();
    for (int a = 0; a < 6; a++)
      add_target(4'(a));
  endfunction

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------
  task automatic end_run();
    int errors;
    run_over = 1;
    errors   = model.errors;
    $display("INFO %0d updates accepted, %0d results checked, %0d error results",
             model.accepted, model.checked, model.error_results);
    $display("INFO %0d READ_CLEAR updates named a meter array", model.meter_clears);
    $display("INFO time base moved at most %0d ticks in %0d cycles", widest_advance >> 8, SWEEP_CYCLES);
    $display("INFO %0d APB accesses, %0d ended with PSLVERR", apb_accesses, apb_errors_seen);
    $display("INFO meter colors green %0d yellow %0d red %0d, %0d outcomes with more than one reading",
             model.colors[GREEN], model.colors[YELLOW], model.colors[RED], model.undetermined);
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic finish_run();
    drain();
    for (int p = 0; p < PIPES; p++)
      if (model.returned[p].size() > 0)
        fail($sformatf("pipeline %0d returned %0d results too many", p, model.returned[p].size()));
    wait_cycles(20);
    for (int p = 0; p < PIPES; p++)
      if (model.returned[p].size() > 0)
        fail($sformatf("pipeline %0d returned a result after the drain", p));
    end_run();
  endtask

  // ---------------------------------------------------------------------------
  // Run: uniform workload
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    real rate;
    bring_up();
    standard_layout();
    wait_cycles(20);
    clear_traffic();
    layout_targets();
    traffic     = TRAFFIC_RANDOM;
    window_from = cycle + 1000;
    window_to   = cycle + 9000;
    $display("FIGURE uniform_start_ns %.1f", edge_time(window_from));
    wait_cycles(9100);
    $display("FIGURE uniform_end_ns %.1f", edge_time(window_to));
    drain();
    rate = real'(window_count) / real'(window_to - window_from);
    $display("FIGURE uniform_rate %.4f", rate);
    if (rate < 4.0)
      fail($sformatf("uniform rate %.4f below 4 updates per clock", rate));
  endtask

  // ---------------------------------------------------------------------------
  // Run: one hot counter index
  // ---------------------------------------------------------------------------
  // The hot counter goes on through more than 2^24 ticks at the top TIME_RATE,
  // while a dormant meter of the same slice and bank waits, and the meter rows
  // of every lane are swept about once per 4,100 cycles. Every sweep must be
  // served without taking an issue cycle from the hot index, and the dormant
  // meter, whose TAT then looks 800 ticks ahead, must find full buckets.
  task automatic hot_against_refresh();
    bit [12:0] dormant;
    bit [23:0] stamp;
    longint    start;
    longint    lost;
    real       rate;

    dormant = index_of(1, 5, 200);
    write_descriptor(6, make_word0(KIND_METER, dormant, dormant), TICK_PER_BYTE, BOUND_1000, BOUND_1000);
    stamp = model.stamp_behind(1, 0);
    push_stamp(0, 6, dormant, OP_METER, 900, stamp, cycle + 1);
    expect_last(0, GREEN);
    while (script[0].size() > 0)
      wait_cycles(1);
    start = model.now[1];

    apb_write(ADDR_RATE, 32'h0000_FFFF);
    wait_cycles(100);
    phase_from    = cycle;
    phase_to      = NEVER;
    phase_count   = 0;
    phase_results = 0;
    while (model.now[1] - start < ((64'sd1 << 24) + 100) * 256)
      wait_cycles(1);
    phase_to = cycle;
    wait_cycles(2);

    // All four pipelines wait on one index, so requests are taken up to four
    // at a time and the accepted count may be three short at the edges of the
    // window. The lane returns one result per cycle, which is counted exactly.
    rate = real'(phase_count) / real'(phase_to - phase_from);
    lost = (phase_to - phase_from) - phase_results;
    $display("FIGURE hot_refresh_rate %.4f", rate);
    if (phase_count < phase_to - phase_from - (PIPES - 1))
      fail($sformatf("%0d requests accepted in %0d cycles of hot load while the meter rows were swept",
                     phase_count, phase_to - phase_from));
    if (lost > 0)
      fail($sformatf("hot index returned no result in %0d of %0d cycles while the meter rows were swept",
                     lost, phase_to - phase_from));

    push_stamp(0, 6, dormant, OP_METER, 900, stamp + 24'd100, cycle + 1);
    expect_last(0, GREEN);
    push(0, 6, dormant, OP_READ, 0, cycle + 1);
    expect_last(0, tat_pair(stamp + 24'd1000, stamp + 24'd1000));
    while (script[0].size() > 0)
      wait_cycles(1);
    apb_write(ADDR_RATE, 32'h0000_0100);
  endtask

  task automatic run_hot();
    real rate;
    bring_up();
    standard_layout();
    wait_cycles(20);
    clear_traffic();
    add_hot(1, 13'h0A55);
    traffic     = TRAFFIC_RANDOM;
    window_from = cycle + 500;
    window_to   = cycle + 4500;
    wait_cycles(4600);
    rate = real'(window_count) / real'(window_to - window_from);
    $display("FIGURE hot_rate %.4f", rate);
    if (rate < 1.0)
      fail($sformatf("hot rate %.4f below 1 update per clock", rate));
    hot_against_refresh();

    // One hot meter, then reads and clears on the hot counter
    clear_traffic();
    add_hot(2, 13'h1236);
    traffic = TRAFFIC_RANDOM;
    wait_cycles(800);
    clear_traffic();
    add_hot(1, 13'h0A55);
    mix_read  = 100;
    mix_clear = 100;
    traffic   = TRAFFIC_RANDOM;
    wait_cycles(600);
  endtask

  // ---------------------------------------------------------------------------
  // Run: uncontended latency after idle
  // ---------------------------------------------------------------------------
  task automatic run_latency();
    int worst;
    bring_up();
    standard_layout();
    model.record_latency = 1;
    for (int kind = 0; kind < 2; kind++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int p = 0; p < PIPES; p++) begin
          int bank;
          bank = rng.below(8);
          wait_cycles(60);
          if (kind == 0)
            push(p, 0, index_of(slice, bank, rng.below(64)), OP_COUNT, frame_length(), cycle + 1);
          else
            push(p, 2, index_of(slice, bank, rng.between(128, 159)), OP_METER, frame_length(), cycle + 1);
          settle(200);
        end
      end
    end
    model.record_latency = 0;
    worst = 0;
    foreach (model.latencies[k]) begin
      if (model.latencies[k] > worst)
        worst = model.latencies[k];
      if (model.latencies[k] != 9)
        fail($sformatf("probe %0d took %0d cycles, the specification gives 9", k, model.latencies[k]));
    end
    if (model.latencies.size() != 2 * SLICES * PIPES)
      fail($sformatf("%0d latency probes returned, %0d sent", model.latencies.size(), 2 * SLICES * PIPES));
    $display("FIGURE latency %0d", worst);

    // Probes from one pipeline while the other three keep one other slice
    // full. The probe shares no queue, lane, bank or result port with that
    // traffic, so it is still uncontended.
    model.latencies.delete();
    for (int p = 0; p < PIPES; p++) begin
      int busy_slice;
      busy_slice = (p + 1) % SLICES;
      clear_traffic();
      add_hot(0, index_of(busy_slice, 2, 9));
      load[p] = 0;
      traffic = TRAFFIC_RANDOM;
      wait_cycles(40);
      model.latency_pipe   = p;
      model.record_latency = 1;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (slice == busy_slice)
          continue;
        repeat (2) begin
          push(p, 0, index_of(slice, rng.below(8), rng.below(64)), OP_COUNT, frame_length(), cycle + 1);
          wait_pipe(p);
          wait_cycles(rng.between(1, 8));
        end
      end
      model.record_latency = 0;
      model.latency_pipe   = -1;
      drain();
    end
    foreach (model.latencies[k])
      if (model.latencies[k] != 9)
        fail($sformatf("probe %0d beside a busy slice took %0d cycles, the specification gives 9",
                       k, model.latencies[k]));
    if (model.latencies.size() != 2 * (SLICES - 1) * PIPES)
      fail($sformatf("%0d probes beside a busy slice returned, %0d sent", model.latencies.size(),
                     2 * (SLICES - 1) * PIPES));
  endtask

  // ---------------------------------------------------------------------------
  // Run: idle after bring-up
  // ---------------------------------------------------------------------------
  task automatic run_idle();
    longint written;
    bring_up();
    standard_layout();

    // A descriptor word whose low half would be a fast TIME_RATE, written to
    // the disabled array 6, and meter rows read at the end of the run. At one
    // tick per cycle they stay far younger than 2^22 ticks, so the sweep must
    // leave them and the reads return the stored TATs.
    apb_write(12'h068, 32'h0000_FFFF);
    written = cycle;
    for (int slice = 0; slice < SLICES; slice++)
      push(slice, 2, index_of(slice, 7 - slice, 150), OP_METER, 1000, cycle + 1);
    settle(200);

    clear_traffic();
    layout_targets();
    traffic = TRAFFIC_RANDOM;
    wait_cycles(200);
    drain();
    wait_cycles(100);
    $display("FIGURE idle_start_ns %.1f", edge_time(cycle));
    wait_cycles(3000);
    $display("FIGURE idle_end_ns %.1f", edge_time(cycle));
    for (int slice = 0; slice < SLICES; slice++)
      push(slice, 0, index_of(slice, slice, 5), OP_READ, 0, cycle + 1);
    settle(200);

    wait_cycles(int'(IDLE_STRETCH - (cycle - written)));
    for (int slice = 0; slice < SLICES; slice++)
      push(slice, 2, index_of(slice, 7 - slice, 150), OP_READ, 0, cycle + 1);
    settle(200);

    age_held_rows();
    meter_tags();
  endtask

  // Two rows in each lane reach exact ages while failing updates keep them in
  // flight, and a sweep then takes them through their lanes. Row 2, at
  // 2^22 - 2^17 ticks, is just short of the refresh window and must keep its
  // TATs. Row 1, at 2^23 - 2^17 ticks, must read 0. Its array 6 is disabled
  // while it ages, so that no earlier sweep takes it as a meter row. TIME_RATE
  // is 0, and pacer METERs of 30,000 ticks every 64 cycles move the time base,
  // some 470 ticks per cycle. Row 1 takes a timestamp up to 2^20 ticks back,
  // so that the last pacer lands just past a 2^20-tick boundary and starts the
  // sweep with both ages exact.
  task automatic age_held_rows();
    localparam longint OUTSIDE = (64'sd1 << 23) - (64'sd1 << 17);
    localparam longint INSIDE  = (64'sd1 << 22) - (64'sd1 << 17);
    localparam longint PAST    = 200;
    localparam longint STEP    = 30000;
    bit [31:0] old_rows;
    longint    target      [SLICES];
    bit [23:0] old_stamp   [SLICES];
    bit [23:0] young_stamp [SLICES];
    bit        young_done  [SLICES];
    bit [12:0] pacer       [SLICES];
    bit        paced;
    longint    start;

    old_rows = make_word0(KIND_METER, index_of(0, 0, 1), index_of(SLICES - 1, 7, 1));
    write_descriptor(6, old_rows, TICK_PER_BYTE, BOUND_1000, BOUND_1000);
    write_descriptor(7, make_word0(KIND_METER, index_of(0, 0, 2), index_of(SLICES - 1, 7, 2)),
                     TICK_PER_BYTE, BOUND_1000, BOUND_1000);

    // READ_CLEAR fails on a meter array, so the rows are cleared through the
    // counter array 0 that holds them as well
    for (int slice = 0; slice < SLICES; slice++)
      for (int bank = 0; bank < 8; bank++)
        for (int row = 1; row <= 2; row++)
          push(slice, 0, index_of(slice, bank, row), OP_READ_CLEAR, 0, cycle + 1);
    settle(400);

    apb_write(ADDR_RATE, 0);
    wait_cycles(20);
    for (int slice = 0; slice < SLICES; slice++) begin
      longint ticks;
      longint back;
      ticks              = model.now[slice] >> 8;
      back               = (ticks + 100 + OUTSIDE - PAST) % (64'sd1 << 20);
      target[slice]      = ticks - back + 100 + OUTSIDE;
      old_stamp[slice]   = 24'(target[slice] - 100 - OUTSIDE);
      young_stamp[slice] = 24'(target[slice] - 100 - INSIDE);
      young_done[slice]  = 0;
      pacer[slice]       = index_of(slice, 2, 2);
      push_stamp(slice, 6, index_of(slice, 0, 1), OP_METER, 100, old_stamp[slice], cycle + 1);
      expect_last(slice, GREEN);
      push_stamp(slice, 6, index_of(slice, 4, 1), OP_METER, 100, old_stamp[slice], cycle + 1);
      expect_last(slice, GREEN);
    end
    settle(200);
    apb_write(12'h060, make_word0(KIND_DISABLED, index_of(0, 0, 1), index_of(SLICES - 1, 7, 1)));

    // Pace up to 1,000 ticks short of the boundary, metering row 2 on the way
    do begin
      paced = 1;
      for (int slice = 0; slice < SLICES; slice++) begin
        longint last;
        longint ticks;
        last  = target[slice] - PAST - 1000;
        ticks = model.now[slice] >> 8;
        if (!young_done[slice] && ticks >= target[slice] - 100 - INSIDE) begin
          push_stamp(slice, 7, index_of(slice, 0, 2), OP_METER, 100, young_stamp[slice], cycle + 1);
          expect_last(slice, GREEN);
          push_stamp(slice, 7, index_of(slice, 4, 2), OP_METER, 100, young_stamp[slice], cycle + 1);
          expect_last(slice, GREEN);
          young_done[slice] = 1;
        end
        if (ticks < last) begin
          push_stamp(slice, 7, pacer[slice], OP_METER, 64, 24'(ticks + STEP < last ? ticks + STEP : last),
                     cycle + 1);
          paced = 0;
        end
      end
      wait_cycles(64);
    end while (!paced);
    $display("INFO cycle %0d: slice 0 time base %0d ticks past the TATs of row 1", cycle,
             (model.now[0] >> 8) - (target[0] - OUTSIDE));

    // The sweep that passed row 1 last started more than 2,000 cycles ago
    apb_write(12'h060, old_rows);

    // COUNT through a meter array fails and leaves the entry alone
    start = cycle + 4;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int k = 0; k < 80; k++) begin
        if (k == 10)
          push_stamp(slice, 7, pacer[slice], OP_METER, 100, 24'(target[slice]), start + k);
        else
          push(slice, 4'(6 + k % 4 / 2), index_of(slice, 4 * (k % 2), 1 + k % 4 / 2), OP_COUNT, 64, start + k);
      end
    end
    settle(600);

    for (int slice = 0; slice < SLICES; slice++) begin
      for (int bank = 0; bank < 8; bank += 4) begin
        push(slice, 6, index_of(slice, bank, 1), OP_READ, 0, cycle + 1);
        expect_last(slice, 0);
        push(slice, 7, index_of(slice, bank, 2), OP_READ, 0, cycle + 1);
        expect_last(slice, tat_pair(young_stamp[slice] + 24'd100, young_stamp[slice] + 24'd100));
      end
    end
    settle(200);
    apb_write(ADDR_RATE, 32'h0000_0100);
  endtask

  // Each entry is made a meter or a counter entry, ages past the refresh window
  // with its meter array disabled or moved, and is read back. The TATs of a
  // meter entry must read 0, and a counter must keep its counts, which a METER
  // and a COUNT make as large as a TAT. The first round writes the counters of
  // each row group before its meters, the second round the meters first, so
  // that a tag written into the wrong row of a group or bank shows in one of
  // them. Pacer METERs through array 12 double the speed of each time base.
  task automatic meter_tags();
    localparam longint AGED  = AGE_CLEARED + (64'sd8000 << 8);
    localparam int     AHEAD = 15000;
    bit     is_meter  [ENTRIES];
    longint start_now [SLICES];
    bit     aged;

    write_descriptor(10, make_word0(KIND_COUNTER, 13'h0000, 13'h1FFF));
    write_descriptor(11, make_word0(KIND_METER, 13'h0000, 13'h1FFF), TICK_PER_BYTE, BOUND_3000, BOUND_3000);
    write_descriptor(12, make_word0(KIND_METER, 13'h1FFC, 13'h1FFF), TICK_PER_BYTE, BOUND_3000, BOUND_3000);
    apb_write(ADDR_RATE, 32'h0000_FFFF);
    for (int i = 0; i < ENTRIES; i++)
      is_meter[i] = i >= 13'h1FFC || rng.chance(500);

    for (int round = 0; round < 2; round++) begin
      // All rows of one slice share a pipeline, so each group keeps this order
      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < ENTRIES; i++) begin
          if (is_meter[i] != ((pass == 0) == (round == 1)))
            continue;
          push(i % PIPES, 10, 13'(i), OP_READ_CLEAR, 0);
          push(i % PIPES, 11, 13'(i), OP_METER, 16'(rng.between(1, 1000)));
          if (!is_meter[i])
            push(i % PIPES, 10, 13'(i), OP_COUNT, 16'(rng.between(1, 1000)));
        end
      end
      settle(20000);

      if (round == 0)
        apb_write(12'h0B0, make_word0(KIND_DISABLED, 13'h0000, 13'h1FFF));
      else
        apb_write(12'h0B0, make_word0(KIND_METER, 13'h1FFC, 13'h1FFF));
      foreach (start_now[s])
        start_now[s] = model.now[s];
      do begin
        aged = 1;
        for (int s = 0; s < SLICES; s++)
          if (model.now[s] - start_now[s] < AGED) begin
            aged = 0;
            push_stamp(s, 12, index_of(s, 7, 255), OP_METER, 64, 24'((model.now[s] >> 8) + AHEAD), cycle + 1);
          end
        wait_cycles(64);
      end while (!aged);
      settle(200);

      apb_write(12'h0B0, make_word0(KIND_METER, 13'h0000, 13'h1FFF));
      for (int i = 0; i < ENTRIES; i++)
        push(i % PIPES, 4'(rng.below(2) ? 10 : 11), 13'(i), OP_READ, 0, cycle + 1 + i / 8);
      settle(8000);
    end
    apb_write(ADDR_RATE, 32'h0000_0100);
  endtask

  // ---------------------------------------------------------------------------
  // Run: ordering stress
  // ---------------------------------------------------------------------------
  function automatic bit [3:0] ordering_array(int row);
    return row < 64 ? 4'd0 : 4'd2;
  endfunction

  function automatic bit [1:0] main_op(int row);
    return row < 64 ? OP_COUNT : OP_METER;
  endfunction

  task automatic run_ordering();
    int     rows [3];
    longint start;
    rows = '{3, 7, 130};
    bring_up();
    standard_layout();

    // Random mix on a few rows shared by the banks of each lane
    clear_traffic();
    for (int slice = 1; slice <= 2; slice++)
      for (int bank = 0; bank < 8; bank++)
        foreach (rows[r])
          add_hot(ordering_array(rows[r]), index_of(slice, bank, rows[r]));
    mix_read  = 120;
    mix_clear = 80;
    mix_wrong = 30;
    burst_max = 12;
    gap_max   = 6;
    for (int p = 0; p < PIPES; p++)
      load[p] = 800;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(2500);
    drain();

    // Same index from every pipeline in one cycle, with clears among counts
    start = cycle + 4;
    for (int k = 0; k < 120; k++) begin
      int        pick;
      int        row;
      bit [12:0] index;
      pick  = rng.below(hot_set.size());
      index = hot_set[pick];
      row   = int'(index[12:5]);
      for (int p = 0; p < PIPES; p++) begin
        bit [1:0] op;
        op = main_op(row);
        case (rng.below(6))
          0: op = OP_READ_CLEAR;
          1: op = OP_READ;
          default: ;
        endcase
        push(p, ordering_array(row), index, op, frame_length(), start + 2 * k);
      end
    end
    settle();

    // Same index back to back, from one pipeline and then from all
    start = cycle + 4;
    for (int k = 0; k < 64; k++)
      push(0, 0, index_of(1, 2, 7), OP_COUNT, frame_length(), start + k);
    for (int k = 0; k < 64; k++)
      for (int p = 0; p < PIPES; p++)
        push(p, 2, index_of(2, 5, 130), OP_METER, frame_length(), start + 80 + k);
    settle();

    // One row in the banks of one lane, back to back
    start = cycle + 4;
    for (int k = 0; k < 48; k++) begin
      int row;
      int slice;
      row   = rows[k % 3];
      slice = 1 + k % 2;
      for (int bank = 0; bank < 4; bank++) begin
        push(0, ordering_array(row), index_of(slice, bank, row), main_op(row), frame_length(),
             start + 6 * k + bank);
        push(1, ordering_array(row), index_of(slice, 3 - bank, row), main_op(row), frame_length(),
             start + 6 * k + bank);
        push(2, ordering_array(row), index_of(slice, 4 + bank, row), main_op(row), frame_length(),
             start + 6 * k + bank);
        push(3, ordering_array(row), index_of(slice, (bank + 1) % 4, row), OP_READ, 0,
             start + 6 * k + bank);
      end
    end
    settle();

    // READ_CLEAR against COUNT on one index
    start = cycle + 4;
    for (int k = 0; k < 40; k++) begin
      bit [12:0] index;
      index = index_of(1 + k % 2, k % 8, 3);
      push(0, 0, index, OP_COUNT, frame_length(), start + 3 * k);
      push(1, 0, index, OP_READ_CLEAR, 0, start + 3 * k);
      push(2, 0, index, OP_COUNT, frame_length(), start + 3 * k + 1);
      push(3, 0, index, OP_READ, 0, start + 3 * k + 1);
    end
    settle();

    // Coalescing and drain: one hot row against two others of the same bank,
    // with gaps that leave the bank idle for draining
    start = cycle + 4;
    for (int k = 0; k < 400; k++) begin
      longint when;
      int     bank;
      when = start + k;
      bank = (k / 100) * 2 + 1;
      if (rng.chance(700))
        push(0, 0, index_of(2, bank, 7), OP_COUNT, frame_length(), when);
      if (rng.chance(300))
        push(1, 0, index_of(2, bank, 3), OP_COUNT, frame_length(), when);
      if (rng.chance(300))
        push(2, 2, index_of(2, bank, 130), OP_METER, frame_length(), when);
      if (rng.chance(100))
        push(3, 0, index_of(2, bank, 7), OP_READ, 0, when + rng.below(3));
      while (script[3].size() > 1 && script[3][$].not_before < script[3][$ - 1].not_before)
        script[3][$].not_before = script[3][$ - 1].not_before;
    end
    settle();

    // Final values of every row used
    foreach (hot_set[k])
      push(k % PIPES, hot_array[k], hot_set[k], OP_READ, 0, cycle + 1);
    settle();

    ordering_refresh();
  endtask

  // Pacer meters that move every slice time base ahead by 15,360 ticks, or up
  // to the given limit in ticks
  function automatic void pace_slices(bit [12:0] pacer [SLICES], longint limit);
    for (int slice = 0; slice < SLICES; slice++) begin
      longint stamp;
      stamp = (model.now[slice] >> 8) + 15360 - rng.below(4);
      if (stamp > limit)
        stamp = limit;
      push_stamp(slice, 4, pacer[slice], OP_METER, 64, 24'(stamp), cycle + 1);
    end
  endfunction

  function automatic longint slowest_time_base();
    longint slowest;
    slowest = model.now[0];
    for (int slice = 1; slice < SLICES; slice++)
      if (model.now[slice] < slowest)
        slowest = model.now[slice];
    return slowest;
  endfunction

  // Meter rows 8 to 15 of every bank and slice age into the refresh window,
  // and each gets its next update while the sweep passes it. About 496 ticks
  // per cycle (TIME_RATE near its top and pacer meters) bring the rows to an
  // age of 2^22 + 2^19 ticks at the sweep that starts on the boundary.
  //
  // The sweep starts a fixed number of cycles after the aligning pacers, which
  // set every time base two ticks short of a multiple of 2^20 ticks. At this
  // TIME_RATE the sweep falls behind its schedule unless it visits a row in
  // every cycle, so it reaches pointer 8 * row + bank at about that fixed
  // number of cycles plus the pointer. Each row gets its update at its pointer
  // plus a random offset of -8 to 8 cycles, which spreads the updates evenly
  // around the visit, so about a third of them reach the lane within two
  // cycles of the refresh of their row. A quarter of the rows get a second
  // update a few cycles later, and every row is read at the end, so an update
  // that the refresh overwrote shows.
  task automatic ordering_refresh();
    localparam longint EPOCH = 64'sd1 << 28;
    bit [12:0] pacer [SLICES];
    longint    boundary;
    longint    written;
    longint    aligned;
    longint    last_pace;
    request_t  slots [PIPES][256];
    bit        taken [PIPES][256];

    write_descriptor(6, make_word0(KIND_METER, 13'h0100, 13'h01FF), TICK_PER_BYTE, BOUND_1000, BOUND_1000);
    apb_write(ADDR_RATE, 32'h0000_FFFF);
    for (int slice = 0; slice < SLICES; slice++)
      pacer[slice] = index_of(slice, slice % 2 ? 1 : 5, 200);

    // Pace up to the write time, 2^22 + 2^19 ticks before a boundary
    boundary  = ((slowest_time_base() + (64'sd1 << 30) + (64'sd1 << 27) + (64'sd1 << 24)) / EPOCH + 1) * EPOCH;
    written   = boundary - (64'sd1 << 30) - (64'sd1 << 27);
    last_pace = cycle;
    while (slowest_time_base() < written) begin
      if (cycle - last_pace >= 64) begin
        pace_slices(pacer, written >> 8);
        last_pace = cycle;
      end
      wait_cycles(1);
    end
    settle();
    for (int row = 8; row < 16; row++)
      for (int bank = 0; bank < 8; bank++)
        for (int slice = 0; slice < SLICES; slice++)
          push(slice, 6, index_of(slice, bank, row), OP_METER, 16'(400 + 32 * (row - 8) + 4 * bank), cycle + 1);
    settle();

    // Every row holds its own TAT, and the sweeps that pass the rows before
    // they age must leave them as they are
    while (slowest_time_base() < written + (64'sd1 << 29)) begin
      if (cycle - last_pace >= 64) begin
        pace_slices(pacer, (boundary >> 8) - 50000);
        last_pace = cycle;
      end
      wait_cycles(1);
    end
    for (int row = 8; row < 16; row++)
      for (int bank = 0; bank < 8; bank++)
        for (int slice = 0; slice < SLICES; slice++)
          push(slice, 6, index_of(slice, bank, row), OP_READ, 0, cycle + 1);
    settle();

    // Pace up to 40,000 ticks before the boundary, then align
    while (slowest_time_base() < boundary - 40000 * 256) begin
      if (cycle - last_pace >= 64) begin
        pace_slices(pacer, (boundary >> 8) - 50000);
        last_pace = cycle;
      end
      wait_cycles(1);
    end
    settle();
    aligned = cycle + 1;
    for (int slice = 0; slice < SLICES; slice++)
      push_stamp(slice, 4, pacer[slice], OP_METER, 64, 24'((boundary >> 8) - 2), aligned);

    // Updates placed in the first free cycle of their pipeline from the wanted one
    foreach (taken[p, k])
      taken[p][k] = 0;
    for (int pointer = 64; pointer < 128; pointer++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        int        when;
        bit [12:0] index;
        index = index_of(slice, pointer % 8, pointer / 8);
        when  = pointer + rng.between(-8, 8);
        for (int update = 0; update < (pointer % 4 == 0 ? 2 : 1); update++) begin
          while (taken[slice][when])
            when++;
          taken[slice][when]            = 1;
          slots[slice][when].array      = 6;
          slots[slice][when].index      = index;
          slots[slice][when].opcode     = OP_METER;
          slots[slice][when].operand    = operand_for(index, 600);
          when += rng.between(1, 6);
        end
      end
    end
    foreach (taken[p, k]) begin
      if (taken[p][k]) begin
        slots[p][k].not_before   = aligned + longint'(k);
        slots[p][k].expect_valid = 0;
        slots[p][k].expect_error = 0;
        slots[p][k].expect_data  = 0;
        script[p].push_back(slots[p][k]);
      end
    end
    settle();

    for (int row = 8; row < 16; row++)
      for (int bank = 0; bank < 8; bank++)
        for (int slice = 0; slice < SLICES; slice++)
          push(slice, 6, index_of(slice, bank, row), OP_READ, 0, cycle + 1);
    settle();
    apb_write(ADDR_RATE, 32'h0000_0100);
  endtask

  // ---------------------------------------------------------------------------
  // Run: counter and meter limits
  // ---------------------------------------------------------------------------
  // Descriptors that the limits run leaves free before its fast time base
  localparam bit [3:0] REFRESH_ARRAYS [8] = '{0, 7, 8, 9, 10, 11, 12, 13};

  task automatic limits_layout();
    write_descriptor(0, make_word0(KIND_COUNTER, 13'h0000, 13'h00FF));
    write_descriptor(1, make_word0(KIND_COUNTER, 13'h0800, 13'h0FFF));
    write_descriptor(2, make_word0(KIND_METER,   13'h1000, 13'h13FF),
                     make_word1(16'h02B3, 16'h019A), 32'h001F_A400, 32'h0025_8000);
    write_descriptor(3, make_word0(KIND_COUNTER, 13'h1400, 13'h15FF));
    write_descriptor(4, make_word0(KIND_METER,   13'h1800, 13'h1BFF),
                     make_word1(16'h0800, 16'h0400), 32'h003E_8000, 32'h003E_8000);
    write_descriptor(5, make_word0(KIND_COUNTER, 13'h1C00, 13'h1FFF));
    write_descriptor(6, make_word0(KIND_METER,   13'h1600, 13'h17FF),
                     make_word1(16'h0100, 16'h0080), 32'h0007_D000, 32'h000F_A000);
    write_descriptor(9, make_word0(2'd3,         13'h0000, 13'h1FFF));
    write_descriptor(10, make_word0(KIND_COUNTER, 13'h0300, 13'h0200));
  endtask

  // Older timestamps from another pipeline. A TAT up to the bound plus the
  // 2^16 ticks of skew ahead of the timestamp is live, so the review's example
  // must end RED with the entry unchanged.
  task automatic limits_skew();
    bit [12:0] index;

    write_descriptor(11, make_word0(KIND_METER, index_of(0, 0, 60), index_of(3, 7, 61)),
                     TICK_PER_BYTE, BOUND_1000, BOUND_1000);
    write_descriptor(12, make_word0(KIND_METER, index_of(0, 0, 62), index_of(3, 7, 62)),
                     TICK_PER_BYTE, BOUND_3000, BOUND_1000);

    index = index_of(0, 3, 60);
    push_stamp(0, 11, index, OP_METER, 900, 24'd5000, cycle + 1);
    expect_last(0, GREEN);
    push_stamp(0, 11, index, OP_METER, 100, 24'd5000, cycle + 2);
    expect_last(0, GREEN);
    settle();
    push_stamp(1, 11, index, OP_METER, 100, 24'd4997, cycle + 1);
    expect_last(1, RED);
    push(1, 11, index, OP_READ, 0, cycle + 2);
    expect_last(1, tat_pair(6000, 6000));
    settle();

    // Random distances within two ticks of the bound plus the skew. Even
    // entries sit at the peak bound (1,000 ticks, RED or YELLOW), odd ones at
    // the committed bound (3,000 ticks, YELLOW or GREEN).
    for (int k = 0; k < 8; k++) begin
      int        p;
      int        offset;
      int        distance;
      bit [15:0] first_cost;
      bit [15:0] cost;
      bit [23:0] first_stamp;
      bit [23:0] stamp;
      bit [23:0] peak;
      bit [23:0] committed;
      bit [1:0]  color;
      p           = k % PIPES;
      index       = index_of(k % SLICES, k, 62);
      first_cost  = 16'(rng.between(100, 900));
      cost        = 16'(rng.between(100, 900));
      offset      = rng.between(-2, 2);
      distance    = (k % 2 ? 3000 : 1000) + SKEW_TICKS + offset;
      first_stamp = model.stamp_behind(k % SLICES, 0);
      stamp       = first_stamp + 24'(first_cost) - 24'(distance);
      peak        = first_stamp + 24'(first_cost);
      committed   = peak;
      if (k % 2 == 0)
        color = offset <= 0 ? RED : YELLOW;
      else
        color = offset <= 0 ? YELLOW : GREEN;
      if (color != RED)
        peak = stamp + 24'(cost);
      if (color == GREEN)
        committed = stamp + 24'(cost);
      push_stamp(p, 12, index, OP_METER, first_cost, first_stamp, cycle + 1);
      expect_last(p, GREEN);
      push_stamp(p, 12, index, OP_METER, cost, stamp, cycle + 2);
      expect_last(p, 64'(color));
      push(p, 12, index, OP_READ, 0, cycle + 3);
      expect_last(p, tat_pair(peak, committed));
    end
    settle();
  endtask

  // A meter left alone for more than 2^24 ticks with every slice idle. Its
  // TAT of 5,900 then looks 800 ticks ahead of the timestamp 5,100, so only a
  // refresh that ran while the root gate was closed lets it find full buckets.
  task automatic limits_gated_idle();
    bit [12:0] index;
    longint    start;

    index = index_of(2, 5, 61);
    push_stamp(2, 11, index, OP_METER, 900, 24'd5000, cycle + 1);
    expect_last(2, GREEN);
    settle();
    start = model.now[2];

    apb_write(ADDR_RATE, 32'h0000_FFFF);
    $display("INFO cycle %0d: slices idle at the top TIME_RATE", cycle);
    while (model.now[2] - start < ((64'sd1 << 24) + 100) * 256)
      wait_cycles(1);
    $display("INFO cycle %0d: slice 2 time base %0d ticks on", cycle, (model.now[2] - start) >> 8);

    push_stamp(2, 11, index, OP_METER, 900, 24'd5100, cycle + 1);
    expect_last(2, GREEN);
    push(2, 11, index, OP_READ, 0, cycle + 2);
    expect_last(2, tat_pair(6000, 6000));
    settle();
    apb_write(ADDR_RATE, 32'h0000_0100);
  endtask

  function automatic bit [63:0] counts(int packets, int bytes);
    return {28'(packets), 36'(bytes)};
  endfunction

  // Meter entry given TATs 900 ticks past the timestamp
  function automatic void arm_meter(int p, bit [3:0] array, bit [12:0] index, bit [23:0] stamp,
                                    longint when);
    push_stamp(p, array, index, OP_METER, 900, stamp, when);
    expect_last(p, GREEN);
  endfunction

  // Two READ_CLEARs that must fail, a METER of 200 ticks between them that
  // must be RED on the unchanged TATs (a cleared entry gives GREEN), and a
  // READ of the TATs. From three cycles apart, a READ of another row of the
  // bank in the cycle before each update keeps the SRAM port busy, so the
  // write-back place of the entry cannot drain.
  function automatic void meter_clear_fails(int p, bit [3:0] array, bit [12:0] index, bit [12:0] other,
                                            bit [23:0] stamp, longint when, int spacing);
    for (int step = 0; step < 4; step++) begin
      if (spacing >= 3)
        push(p, array, other, OP_READ, 0, when + step * spacing - 1);
      case (step)
        0, 2: begin
          push(p, array, index, OP_READ_CLEAR, 0, when + step * spacing);
          expect_error_last(p);
        end
        1: begin
          push_stamp(p, array, index, OP_METER, 200, stamp, when + step * spacing);
          expect_last(p, RED);
        end
        default: begin
          push(p, array, index, OP_READ, 0, when + step * spacing);
          expect_last(p, tat_pair(stamp + 24'd900, stamp + 24'd900));
        end
      endcase
    end
  endfunction

  // READ_CLEAR on meter entries, which fails from release 1.1, taken from the
  // SRAM, through the forwarding network and from the write-back places, and
  // READ_CLEAR on counter entries, which still clears.
  task automatic limits_meter_clear();
    localparam bit [3:0] METERS = 13;
    localparam int       ROW    = 56;
    bit [23:0] stamp [SLICES];
    bit [12:0] index;
    longint    start;

    write_descriptor(METERS, make_word0(KIND_METER, index_of(0, 0, ROW), index_of(SLICES - 1, 7, ROW + 1)),
                     TICK_PER_BYTE, BOUND_1000, BOUND_1000);
    for (int slice = 0; slice < SLICES; slice++)
      stamp[slice] = model.stamp_behind(slice, 0);

    // From the SRAM, all four pipelines in the same cycles
    start = cycle + 2;
    for (int p = 0; p < PIPES; p++)
      arm_meter(p, METERS, index_of(p, 2 * p, ROW), stamp[p], start);
    settle();
    start = cycle + 2;
    for (int p = 0; p < PIPES; p++)
      meter_clear_fails(p, METERS, index_of(p, 2 * p, ROW), index_of(p, 2 * p + 1, ROW), stamp[p],
                        start, 30);
    settle();

    // One to six cycles after the update before: the execute loop, the retire
    // register, then the write-back places
    for (int spacing = 1; spacing <= 6; spacing++) begin
      start = cycle + 2;
      for (int p = 0; p < PIPES; p++) begin
        int bank;
        bank  = (p + spacing) % 8;
        index = index_of(p, bank, ROW + 1);
        arm_meter(p, METERS, index, stamp[p], start);
        meter_clear_fails(p, METERS, index, index_of(p, bank, ROW), stamp[p], start + spacing, spacing);
      end
      settle();
    end

    // One entry from all four pipelines in one cycle, twice, with METERs
    // among the clears in the second
    index = index_of(1, 7, ROW);
    arm_meter(0, METERS, index, stamp[1], cycle + 2);
    settle();
    start = cycle + 2;
    for (int p = 0; p < PIPES; p++) begin
      push(p, METERS, index, OP_READ_CLEAR, 0, start);
      expect_error_last(p);
    end
    for (int p = 0; p < PIPES; p++) begin
      if (p % 2) begin
        push_stamp(p, METERS, index, OP_METER, 200, stamp[1], start + 1);
        expect_last(p, RED);
      end else begin
        push(p, METERS, index, OP_READ_CLEAR, 0, start + 1);
        expect_error_last(p);
      end
    end
    for (int p = 0; p < PIPES; p++) begin
      push(p, METERS, index, OP_READ, 0, start + 2);
      expect_last(p, tat_pair(stamp[1] + 24'd900, stamp[1] + 24'd900));
    end
    settle();
    write_descriptor(METERS, 0);

    // Counter entries of array 1, back to back and three cycles apart
    for (int spacing = 1; spacing <= 3; spacing += 2) begin
      start = cycle + 2;
      for (int p = 0; p < PIPES; p++) begin
        index = index_of(p, 4, 80 + spacing);
        push(p, 1, index, OP_COUNT, 64, start);
        expect_last(p, counts(1, 64));
        push(p, 1, index, OP_COUNT, 100, start + spacing);
        expect_last(p, counts(2, 164));
        push(p, 1, index, OP_READ_CLEAR, 0, start + 2 * spacing);
        expect_last(p, counts(2, 164));
        push(p, 1, index, OP_COUNT, 64, start + 3 * spacing);
        expect_last(p, counts(1, 64));
        push(p, 1, index, OP_READ_CLEAR, 0, start + 4 * spacing);
        expect_last(p, counts(1, 64));
        push(p, 1, index, OP_READ, 0, start + 5 * spacing);
        expect_last(p, 0);
      end
      settle();
    end

    // One counter entry from all four pipelines in one cycle
    index = index_of(2, 4, 84);
    start = cycle + 2;
    push(0, 1, index, OP_COUNT, 64, start);
    expect_last(0, counts(1, 64));
    push(1, 1, index, OP_READ_CLEAR, 0, start);
    expect_last(1, counts(1, 64));
    push(2, 1, index, OP_COUNT, 100, start);
    expect_last(2, counts(1, 100));
    push(3, 1, index, OP_READ_CLEAR, 0, start);
    expect_last(3, counts(1, 100));
    for (int p = 0; p < PIPES; p++) begin
      push(p, 1, index, OP_READ, 0, start + 1);
      expect_last(p, 0);
    end
    settle();
  endtask

  task automatic run_limits();
    bit [15:0] lengths [4];
    bit [12:0] index;
    longint    start;
    longint    origin [SLICES];
    bit [12:0] stale_read [SLICES];
    bit [12:0] idle_meter [SLICES];
    bit [12:0] pacer [SLICES];
    bit [3:0]  swept_array [$];
    bit [12:0] swept_index [$];
    bit [3:0]  kept_array [$];
    bit [12:0] kept_index [$];
    int        stage;
    bit        hot;

    bring_up();
    limits_layout();
    limits_skew();
    limits_gated_idle();
    limits_meter_clear();
    write_descriptor(11, 0);
    write_descriptor(12, 0);

    // Counter saturation. Meter updates at the last timestamp before the wrap
    // leave TATs whose bits, read as a counter, sit just below both limits.
    write_descriptor(7, make_word0(KIND_METER, 13'h0100, 13'h011F), make_word1(16'h0000, 16'h0001),
                     32'h0000_1000, 32'h0000_1000);
    lengths = '{16'h00EF, 16'h00FF, 16'h00E0, 16'h000F};
    for (int k = 0; k < 4; k++)
      push_stamp(k, 7, 13'h0100 + 13'(k), OP_METER, lengths[k], 24'hFF_FFFF, cycle + 1);
    settle();
    apb_write(12'h070, make_word0(KIND_COUNTER, 13'h0100, 13'h011F));
    start = cycle + 2;
    push(0, 7, 13'h0100, OP_COUNT, 100, start);
    push(0, 7, 13'h0100, OP_COUNT, 200, start + 1);
    push(0, 7, 13'h0100, OP_COUNT, 0, start + 2);
    push(0, 7, 13'h0100, OP_READ, 0, start + 3);
    push(1, 7, 13'h0101, OP_COUNT, 0, start);
    push(1, 7, 13'h0101, OP_COUNT, 16'hFFFF, start + 1);
    push(1, 7, 13'h0101, OP_READ, 0, start + 2);
    push(2, 7, 13'h0102, OP_COUNT, 300, start);
    for (int k = 0; k < 5; k++)
      push(2, 7, 13'h0102, OP_COUNT, 16'hFFFF, start + 1 + k);
    push(2, 7, 13'h0102, OP_READ_CLEAR, 0, start + 8);
    push(2, 7, 13'h0102, OP_COUNT, 64, start + 9);
    for (int k = 0; k < 20; k++)
      push(3, 7, 13'h0103, OP_COUNT, 16, start + k);
    push(3, 7, 13'h0103, OP_READ, 0, start + 20);
    settle();

    // Every pipeline reads the three all-ones entries, so that each result bit
    // of each port is seen high
    for (int p = 0; p < PIPES; p++) begin
      push(p, 7, 13'h0100, OP_READ, 0, cycle + 1);
      push(p, 7, 13'h0101, OP_READ, 0, cycle + 1);
      push(p, 7, 13'h0103, OP_READ, 0, cycle + 1);
    end
    settle();

    // Saturated entries read back as TATs of all ones
    apb_write(12'h070, make_word0(KIND_METER, 13'h0100, 13'h011F));
    for (int k = 0; k < 4; k++)
      push(k, 7, 13'h0100 + 13'(k), OP_METER, 16'h0010, cycle + 1);
    settle();
    apb_write(12'h070, make_word0(KIND_DISABLED, 13'h0100, 13'h011F));

    // Largest frames on one counter from every pipeline
    for (int k = 0; k < 150; k++)
      for (int p = 0; p < PIPES; p++)
        push(p, 1, 13'h0ABC, OP_COUNT, 16'hFFFF, cycle + 1);
    settle();
    push(0, 1, 13'h0ABC, OP_READ, 0, cycle + 1);
    settle();

    // Errors: outside the range, disabled, reserved kind, empty range, kind mismatch
    start = cycle + 2;
    for (int p = 0; p < PIPES; p++) begin
      push(p, 0, 13'h0100 + 13'(p), OP_COUNT, 64, start);
      push(p, 1, 13'h07FC + 13'(p), OP_COUNT, 64, start + 1);
      push(p, 1, 13'h1000 + 13'(p), OP_READ, 0, start + 2);
      push(p, 8, 13'h0010 + 13'(p), OP_READ, 0, start + 3);
      push(p, 9, 13'h0010 + 13'(p), OP_COUNT, 64, start + 4);
      push(p, 9, 13'h0010 + 13'(p), OP_READ_CLEAR, 0, start + 5);
      push(p, 10, 13'h0280 + 13'(p), OP_COUNT, 64, start + 6);
      push(p, 2, 13'h1010 + 13'(p), OP_COUNT, 64, start + 7);
      push(p, 0, 13'h0010 + 13'(p), OP_METER, 64, start + 8);
      push(p, 2, 13'h1010 + 13'(p), OP_READ, 0, start + 9);
      push(p, 0, 13'h0010 + 13'(p), OP_READ_CLEAR, 0, start + 10);
      push(p, 2, 13'h1010 + 13'(p), OP_READ_CLEAR, 0, start + 11);
      push(p, 0, 13'h0010 + 13'(p), OP_COUNT, 64, start + 12);
    end
    settle();

    // Timestamps across the wrap, starting on cleared rows
    start = cycle + 2;
    for (int j = 0; j < 40; j++) begin
      bit [23:0] stamp;
      stamp = 24'(32'h0100_0000 - 2500 + 125 * j);
      for (int k = 0; k < 8; k++)
        push_stamp(k % PIPES, 6, 13'h1600 + 13'(k), OP_METER, 16'(rng.between(64, 1518)), stamp,
                   start + 4 * j);
    end
    settle();
    for (int k = 0; k < 8; k++)
      push(k % PIPES, 6, 13'h1600 + 13'(k), OP_READ, 0, cycle + 1);
    settle();

    // Every descriptor but arrays 1 and 15 becomes a meter array for the
    // sweep's range lookup, and array 15 a counter array above all of them.
    // Zero times and bounds leave both TATs at the timestamp. Array 14 holds
    // only bank 6 of row 44, so that the sweep offers that row to lane 1 alone,
    // between the lane's updates.
    foreach (REFRESH_ARRAYS[k])
      apb_write(12'(16 * REFRESH_ARRAYS[k]),
                make_word0(KIND_METER, 13'h0180 + 13'(k * 128), 13'h01FF + 13'(k * 128)));
    apb_write(12'h0E0, make_word0(KIND_METER,   index_of(0, 6, 44), index_of(3, 6, 44)));
    apb_write(12'h030, make_word0(KIND_METER,   13'h1400, 13'h15FF));
    apb_write(12'h050, make_word0(KIND_METER,   13'h1C00, 13'h1DFF));
    apb_write(12'h0F0, make_word0(KIND_COUNTER, 13'h1E00, 13'h1FFF));

    // Fast slice time base: TIME_RATE near its top and pacer meters that keep
    // the timestamps ahead, about 496 ticks per cycle in all, under the 512 of
    // the specification. The pacers carry more than half of it. Those of the
    // even slices sit in lane 1 and those of the odd slices in lane 0, so that
    // the timestamps of each lane alone carry the time base of two slices.
    apb_write(ADDR_RATE, 32'h0000_FFFF);
    for (int slice = 0; slice < SLICES; slice++) begin
      stale_read[slice] = index_of(slice, 2, 140);
      idle_meter[slice] = index_of(slice, 6, 141);
      pacer[slice]      = index_of(slice, slice % 2 ? 1 : 5, 200);
      push(slice, 2, stale_read[slice], OP_METER, 64, cycle + 1);
      push(slice, 2, idle_meter[slice], OP_METER, 64, cycle + 2);
      push(slice, 1, index_of(slice, 3, 100), OP_COUNT, 1000, cycle + 3);
    end
    settle();

    // Rows that the sweep must clear: one in every bank, one in every other
    // meter array. Counters above the meter ranges must keep their values.
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int bank = 0; bank < 8; bank++) begin
        swept_array.push_back(2);
        swept_index.push_back(index_of(slice, bank, 146));
      end
      swept_array.push_back(3);
      swept_index.push_back(index_of(slice, (slice + 1) % 8, 161));
      swept_array.push_back(4);
      swept_index.push_back(index_of(slice, (slice + 3) % 8, 210));
      swept_array.push_back(5);
      swept_index.push_back(index_of(slice, (slice + 4) % 8, 230));
      swept_array.push_back(6);
      swept_index.push_back(index_of(slice, (slice + 5) % 8, 180));
      foreach (REFRESH_ARRAYS[k]) begin
        swept_array.push_back(REFRESH_ARRAYS[k]);
        swept_index.push_back(13'h0180 + 13'(k * 128) + 13'(((k + slice) % 8) * 4) + 13'(slice));
      end
      swept_array.push_back(14);
      swept_index.push_back(index_of(slice, 6, 44));
      kept_array.push_back(15);
      kept_index.push_back(index_of(slice, (2 * slice) % 8, 240));
      kept_array.push_back(15);
      kept_index.push_back(index_of(slice, (2 * slice + 1) % 8, 255));
    end
    foreach (swept_index[k])
      push(int'(swept_index[k][1:0]), swept_array[k], swept_index[k], OP_METER, 16'(64 + k), cycle + 1);
    foreach (kept_index[k])
      push(int'(kept_index[k][1:0]), kept_array[k], kept_index[k], OP_COUNT, 16'(1000 + k), cycle + 1);
    settle();
    for (int slice = 0; slice < SLICES; slice++)
      origin[slice] = model.now[slice];

    // From just before the swept rows age into the refresh window until they
    // are read, pipelines 0 and 2 keep lane 1 of slice 1 and lane 0 of slice 2
    // busy in every cycle with counts on two rows of bank 6 and three rows of
    // bank 2, and the hot rows hold both write-back places of the bank.
    // Pipelines 1 and 3 meter row 130 of bank 5 and bank 1 of the same lanes in
    // every cycle, so that row is never free of updates in flight. The sweep
    // must then take it through the lane, ahead of the updates, or the rows
    // after it are never cleared.
    clear_traffic();
    add_hot(1, index_of(1, 6, 110));
    add_hot(1, index_of(1, 6, 111));
    add_hot(1, index_of(2, 2, 110));
    add_hot(1, index_of(2, 2, 111));
    add_hot(1, index_of(2, 2, 112));
    add_hot(2, index_of(1, 5, 130));
    add_hot(2, index_of(2, 1, 130));
    hot_mask = '{7'b0000011, 7'b0100000, 7'b0011100, 7'b1000000};
    hot      = 0;

    stage = 0;
    while (stage < 3) begin
      longint advance;
      advance = NEVER;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (model.now[slice] - origin[slice] < advance)
          advance = model.now[slice] - origin[slice];
        push_stamp(slice, 4, pacer[slice], OP_METER, 64,
                   24'((model.now[slice] >> 8) + 15360 - rng.below(4)), cycle + 1);
      end
      if (!hot && advance >= AGE_WINDOW - (64'sd1 << 27)) begin
        traffic = TRAFFIC_RANDOM;
        hot     = 1;
        $display("INFO cycle %0d: hot lanes from %0d ticks", cycle, advance >> 8);
      end
      if (stage == 0 && advance >= (64'sd1 << 28)) begin
        for (int slice = 0; slice < SLICES; slice++)
          push(slice, 2, stale_read[slice], OP_READ, 0, cycle + 2);
        stage = 1;
      end else if (stage == 1 && advance >= AGE_CLEARED + (64'sd1 << 27)) begin
        for (int slice = 0; slice < SLICES; slice++)
          push(slice, 2, stale_read[slice], OP_READ, 0, cycle + 2);
        foreach (swept_index[k])
          push(int'(swept_index[k][1:0]), swept_array[k], swept_index[k], OP_READ, 0, cycle + 2);
        traffic = TRAFFIC_OFF;
        $display("INFO cycle %0d: meter rows read after the refresh window", cycle);
        stage = 2;
      end else if (stage == 2 && advance >= (64'sd1 << 31) + (64'sd1 << 28)) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          push(slice, 2, idle_meter[slice], OP_METER, 1500, cycle + 2);
          push(slice, 2, idle_meter[slice], OP_READ, 0, cycle + 3);
          push(slice, 1, index_of(slice, 3, 100), OP_READ, 0, cycle + 4);
        end
        foreach (kept_index[k])
          push(int'(kept_index[k][1:0]), kept_array[k], kept_index[k], OP_READ, 0, cycle + 4);
        $display("INFO cycle %0d: meter rows used again after %0d ticks", cycle, advance >> 8);
        stage = 3;
      end
      wait_cycles(64);
    end
    settle();
    apb_write(ADDR_RATE, 32'h0000_0100);
    apb_read(ADDR_RATE);
  endtask

  // ---------------------------------------------------------------------------
  // Run: descriptor changes at bring-up and in traffic
  // ---------------------------------------------------------------------------
  // Committed burst bound of array a in the bound checks, below 2^16
  function automatic bit [15:0] bound_of(int a);
    return a % 2 ? 16'h4AC3 : 16'h353C;
  endfunction

  task automatic run_descriptors();
    bring_up();

    // Every slice idle with its clock gated
    wait_cycles(100);
    for (int a = 0; a < ARRAYS; a++) begin
      bit [1:0]  kind;
      bit [12:0] first;
      kind  = 2'(a % 4);
      first = 13'(a * 512);
      write_descriptor(a, make_word0(kind, first, first + 13'd511) | 32'h2000_E000,
                       32'h0180_0300 + 32'(a), 32'h0010_0000 + 32'(a << 12), 32'h0020_0000 + 32'(a << 8));
    end
    read_descriptors();
    apb_write(ADDR_RATE, 32'hFFFF_0180);
    apb_read(ADDR_RATE);
    apb_read(ADDR_STATUS);

    // Every array reaches every slice
    for (int a = 0; a < ARRAYS; a++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        bit [1:0] op;
        op = (a % 4 == 2) ? OP_METER : OP_COUNT;
        push(slice, 4'(a), index_of(slice, a % 8, (a * 512 + 64) >> 5), op, frame_length(), cycle + 1);
      end
      wait_cycles(2);
    end
    settle();

    // Burst bounds of every array in every slice, each met exactly and missed
    // by one. At 1/256 tick per byte the cost is the length itself, and the
    // peak bound is the complement of the committed one.
    // The bound is taken into a variable first: Verilator evaluated the
    // function calls inside the list of lengths wrongly.
    for (int a = 0; a < ARRAYS; a++) begin
      bit [15:0] committed;
      committed = bound_of(a);
      write_descriptor(a, make_word0(KIND_METER, 13'(a * 512), 13'(a * 512 + 511)),
                       make_word1(16'h0001, 16'h0001), {16'h0000, committed}, {16'h0000, ~committed});
    end
    for (int a = 0; a < ARRAYS; a++) begin
      bit [15:0] committed;
      bit [15:0] lengths [4];
      committed = bound_of(a);
      lengths   = '{committed, committed + 16'd1, ~committed, ~committed + 16'd1};
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int k = 0; k < 4; k++) begin
          bit [12:0] index;
          index = index_of(slice, 2 * k + a % 2, a * 16 + 9);
          push(slice, 4'(a), index, OP_METER, lengths[k], cycle + 1);
          push(slice, 4'(a), index, OP_READ, 0, cycle + 1);
        end
      end
    end
    settle();

    // Changes in traffic
    apb_write(ADDR_RATE, 32'h0000_0100);
    standard_layout();
    for (int a = 6; a < ARRAYS; a++)
      apb_write(12'(16 * a), 0);
    clear_traffic();
    layout_targets();
    mix_read     = 80;
    mix_clear    = 40;
    mix_wrong    = 20;
    mix_outside  = 20;
    mix_disabled = 10;
    for (int p = 0; p < PIPES; p++)
      load[p] = 900;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(100);

    apb_write(12'h000, make_word0(KIND_COUNTER, 13'h0000, 13'h03FF));
    apb_read(12'h000);
    wait_cycles(rng.between(20, 200));
    apb_write(12'h030, make_word0(KIND_DISABLED, 13'h1400, 13'h17FF));
    wait_cycles(rng.between(20, 200));
    apb_write(12'h024, make_word1(16'h0400, 16'h0200));
    apb_write(12'h028, 32'h0008_0000);
    apb_write(12'h02C, 32'h0010_0000);
    wait_cycles(rng.between(20, 200));
    apb_write(12'h050, make_word0(KIND_METER, 13'h1C00, 13'h1FFF));
    apb_write(12'h054, make_word1(16'h0100, 16'h0080));
    apb_write(12'h058, 32'h0004_0000);
    apb_write(12'h05C, 32'h0008_0000);
    wait_cycles(rng.between(100, 300));
    apb_write(12'h000, make_word0(KIND_COUNTER, 13'h0000, 13'h07FF));
    apb_write(12'h030, make_word0(KIND_COUNTER, 13'h1400, 13'h17FF));
    apb_write(ADDR_RATE, 32'h0000_0200);
    wait_cycles(rng.between(20, 200));
    apb_write(12'h050, make_word0(KIND_COUNTER, 13'h1C00, 13'h1FFF));
    apb_write(12'h048, 32'h0001_0000);
    apb_write(12'h04C, 32'h0002_0000);
    wait_cycles(rng.between(100, 300));
    read_descriptors();
    drain();

    // Clears resolve every entry that a change left in doubt
    for (int a = 0; a < 6; a++)
      for (int k = 0; k < 64; k++)
        push(k % PIPES, 4'(a), 13'(a * 1024 + rng.below(1024)), OP_READ, 0, cycle + 1);
    settle();
  endtask

  // ---------------------------------------------------------------------------
  // Run: core reset alone in traffic
  // ---------------------------------------------------------------------------
  function automatic bit [3:0] standard_array(bit [12:0] index);
    case (index[12:10])
      3'd0, 3'd1: return 0;
      3'd2, 3'd3: return 1;
      3'd4:       return 2;
      3'd5:       return 3;
      3'd6:       return 4;
      default:    return 5;
    endcase
  endfunction

  task automatic read_all_entries();
    for (int i = 0; i < ENTRIES; i++)
      push(i % PIPES, standard_array(13'(i)), 13'(i), OP_READ, 0, cycle + 1 + i / 64);
    settle(8000);
  endtask

  task automatic check_after_reset();
    wait_core_ready();
    poll_status();
    read_descriptors(6);
    standard_layout();
  endtask

  task automatic run_core_reset();
    bring_up();
    standard_layout();
    clear_traffic();
    layout_targets();
    mix_read  = 100;
    mix_clear = 50;
    traffic   = TRAFFIC_RANDOM;
    wait_cycles(1500);

    // In full traffic; the pipelines keep their requests up through the reset
    core_reset_pulse(rng.between(4, 20), 0.3 + real'(rng.below(600)) / 1000.0);
    wait_core_ready();
    wait_cycles(60);
    traffic = TRAFFIC_OFF;
    check_after_reset();
    drain();
    read_all_entries();

    // With every slice idle
    for (int k = 0; k < 64; k++)
      push(k % PIPES, standard_array(13'(k * 127)), 13'(k * 127),
           kind_of(model.descriptor(standard_array(13'(k * 127)))) == KIND_METER ? OP_METER : OP_COUNT,
           frame_length(), cycle + 1);
    settle();
    wait_cycles(100);
    core_reset_pulse(4, 0.9);
    check_after_reset();
    for (int k = 0; k < 64; k++)
      push(k % PIPES, standard_array(13'(k * 127)), 13'(k * 127), OP_READ, 0, cycle + 1);
    settle();

    // Just before an edge, on one hot index
    clear_traffic();
    add_hot(1, 13'h0F0F);
    traffic = TRAFFIC_RANDOM;
    wait_cycles(300);
    core_reset_pulse(4, 0.97);
    check_after_reset();
    wait_cycles(50);
    push(0, 1, 13'h0F0F, OP_READ, 0, cycle + 1);
    wait_cycles(200);
  endtask

  // ---------------------------------------------------------------------------
  // Run: APB reset alone in traffic
  // ---------------------------------------------------------------------------
  // The APB reset falls the given time after the setup phase of the access.
  task automatic apb_cut(bit write, bit [11:0] addr, bit [31:0] value, real delay_ns);
    bit [31:0] rdata;
    bit        slverr;
    fork
      apb_access(write, addr, value, rdata, slverr);
      begin
        @(apb_setup);
        #(delay_ns * 1ns);
        apb_reset_pulse(4 + rng.below(3), 0.7 + real'(rng.below(8000)) / 1000.0);
      end
    join
  endtask

  // The core clock stops the given number of edges after a read has raised
  // its request, runs the given number of edges while presetn is low and stops
  // again until the next read is up. The core side may then see the first
  // request fall and rise again within one access, and it must still answer the
  // second read from its own register.
  task automatic apb_cut_held_core(int run_edges, int low_edges, bit [11:0] first, bit [11:0] second);
    bit [31:0] rdata;
    bit        slverr;
    fork
      apb_access(0, first, 0, rdata, slverr);
      begin
        @(apb_setup);
        wait_pclk(2);
        wait_cycles(run_edges);
        core_held = 1;
        keep_off_edges();
        presetn   = 0;
        apb_abort = 1;
        apb_idle();
        $display("INFO cycle %0d: APB reset asserted with the core clock stopped", cycle);
        wait_pclk(2);
        core_held = 0;
        wait_cycles(low_edges);
        core_held = 1;
        wait_pclk(3);
        keep_off_edges();
        presetn   = 1;
        apb_abort = 0;
      end
    join
    fork
      apb_access(0, second, 0, rdata, slverr);
      begin
        wait_pclk(14);
        core_held = 0;
      end
    join
  endtask

  task automatic run_apb_reset();
    bring_up();
    standard_layout();
    clear_traffic();
    layout_targets();
    mix_read  = 100;
    mix_clear = 50;
    burst_max = 30;
    gap_max   = 8;
    for (int p = 0; p < PIPES; p++)
      load[p] = 700;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(200);

    // Cuts from the setup phase to past the crossing, in steps of 1.7 ns so
    // that some land while the core side holds the request; the first access
    // after each cut starts in the first cycle after presetn rises.
    for (int k = 0; k < 24; k++) begin
      real delay;
      delay = 3.0 + 1.7 * real'(k);
      case (k % 4)
        1: begin
          apb_cut(1, ADDR_RATE, 32'h0000_0100 + 32'(k), delay);
          apb_read(ADDR_RATE);
        end
        3: begin
          apb_cut(0, 12'h028, 0, delay);
          apb_read(12'h028);
        end
        default: begin
          apb_cut(1, 12'h0F4, 32'hA5A5_0000 + 32'(k), delay);
          apb_read(12'h0F4);
        end
      endcase
      wait_cycles(rng.between(10, 60));
    end

    // Cuts with the core clock stopped, over the steps of the core-side access
    for (int run_edges = 0; run_edges <= 7; run_edges++) begin
      for (int low_edges = 1; low_edges <= 3; low_edges++) begin
        if ((run_edges + low_edges) % 2)
          apb_cut_held_core(run_edges, low_edges, 12'h024, 12'h04C);
        else
          apb_cut_held_core(run_edges, low_edges, 12'h04C, 12'h024);
        wait_cycles(rng.between(5, 20));
      end
    end

    // With the bus idle, then a descriptor change in traffic
    apb_reset_pulse(4, 3.1);
    apb_write(12'h048, 32'h0020_0000);
    apb_read(12'h048);
    apb_write(ADDR_RATE, 32'h0000_0100);
    wait_cycles(300);
  endtask

  // ---------------------------------------------------------------------------
  // Run: APB errors and core resets during APB transfers
  // ---------------------------------------------------------------------------
  // The core reset falls the given time after the setup phase of the access.
  task automatic apb_with_core_reset(bit write, bit [11:0] addr, bit [31:0] value, real delay_ns,
                                     output bit slverr);
    bit [31:0] rdata;
    fork
      apb_access(write, addr, value, rdata, slverr);
      begin
        @(apb_setup);
        #(delay_ns * 1ns);
        keep_off_edges();
        rst_n = 0;
        $display("INFO cycle %0d: core reset asserted %.2f ns into an APB %s", cycle, delay_ns,
                 write ? "write" : "read");
        wait_cycles(rng.between(4, 8));
        wait_until(edge_time(cycle) + 0.6 * period_ns);
        rst_n = 1;
      end
    join
    wait_core_ready();
    poll_status();
  endtask

  // A read that meets the reset must end with PSLVERR or with the value held
  // before it. The outcome changes from PSLVERR to OKAY at one delay, and the
  // hazard of a late reset lies just before it, so that delay is searched and
  // the reads are repeated around it in steps below one core cycle.
  task automatic search_read_hazard();
    real       early;
    real       late;
    real       middle;
    bit        slverr;
    bit [11:0] addr;
    addr  = 12'h028;
    early = 0.0;
    late  = 10.0 * APB_BOUND;
    for (int k = 0; k < 7; k++) begin
      middle = (early + late) / 2.0;
      apb_write(addr, 32'h0012_3400 + 32'(k));
      apb_with_core_reset(0, addr, 0, middle, slverr);
      if (slverr)
        early = middle;
      else
        late = middle;
    end
    $display("INFO reads end with PSLVERR up to %.2f ns after the setup phase, with OKAY from %.2f ns",
             early, late);
    for (int k = -6; k <= 3; k++) begin
      apb_write(addr, 32'h00AB_CD00 + 32'(k + 8));
      apb_with_core_reset(0, addr, 0, late + real'(k) * 0.7 * period_ns, slverr);
    end
  endtask

  task automatic run_apb_errors();
    bit [11:0] bad [12];
    bring_up();
    standard_layout();
    clear_traffic();
    layout_targets();
    for (int p = 0; p < PIPES; p++)
      load[p] = 300;
    traffic = TRAFFIC_RANDOM;

    // Addresses outside the map, and writes to STATUS
    bad = '{12'h108, 12'h10C, 12'h1FC, 12'h200, 12'h800, 12'hFFC,
            12'h001, 12'h002, 12'h103, 12'h0FE, 12'h101, 12'h105};
    foreach (bad[k]) begin
      apb_read(bad[k]);
      apb_write(bad[k], 32'hFFFF_FFFF);
    end
    apb_write(ADDR_STATUS, 0);
    apb_write(ADDR_STATUS, 1);
    read_descriptors(6);

    // Accesses during the reset and the clear fail, STATUS reads 0
    fork
      core_reset_pulse(8, 0.45);
      begin
        wait_cycles(2);
        apb_read(12'h028);
        apb_write(12'h010, 32'h1234_5678);
        apb_read(ADDR_RATE);
        apb_read(ADDR_STATUS);
        apb_write(ADDR_RATE, 32'h0000_0200);
        apb_read(12'h010);
      end
    join
    wait_core_ready();
    poll_status();
    read_descriptors(6);

    // Core reset in the middle of reads and writes
    search_read_hazard();
    for (int k = 0; k < 3; k++) begin
      bit slverr;
      apb_with_core_reset(1, 12'h044, 32'h0001_2300 + 32'(k), real'(rng.below(120000)) / 1000.0, slverr);
      apb_read(12'h044);
    end
    standard_layout();
    read_descriptors(6);
    wait_cycles(200);
  endtask

  // ---------------------------------------------------------------------------
  // Run: random mix with APB traffic
  // ---------------------------------------------------------------------------
  task automatic random_apb(int count);
    for (int k = 0; k < count; k++) begin
      int array;
      array = rng.below(8);
      case (rng.below(10))
        0: apb_read(12'(rng.below(66) * 4));
        1: apb_read(ADDR_STATUS);
        2: apb_write(ADDR_RATE, 32'(rng.between(16'h0080, 16'h0400)));
        3: apb_write(12'(16 * 2 + 4), make_word1(16'(rng.between(16'h0080, 16'h0800)),
                                                  16'(rng.between(16'h0040, 16'h0400))));
        4: apb_write(12'(16 * 4 + 8 + 4 * rng.below(2)), 32'(rng.between(32'h0001_0000, 32'h0080_0000)));
        5: apb_write(12'(16 * 7), make_word0(2'(rng.below(3)), 13'h0400, 13'(rng.between(13'h0400, 13'h04FF))));
        6: apb_write(12'(16 * 0), make_word0(KIND_COUNTER, 13'h0000, 13'(rng.between(13'h0600, 13'h07FF))));
        7: apb_read(12'(rng.between(12'h108, 12'hFFF)));
        default: apb_read(12'(16 * array + 4 * rng.below(4)));
      endcase
      wait_cycles(rng.between(10, 120));
    end
  endtask

  task automatic random_traffic(int phases);
    for (int k = 0; k < phases; k++) begin
      clear_traffic();
      mix_read     = 100;
      mix_clear    = 50;
      mix_wrong    = 30;
      mix_outside  = 20;
      mix_disabled = 20;
      mix_change   = 200;
      burst_max    = rng.between(1, 40);
      gap_max      = rng.below(12);
      for (int p = 0; p < PIPES; p++)
        load[p] = rng.between(400, 1000);
      if (k % 2) begin
        for (int n = 0; n < 1 + rng.below(12); n++) begin
          bit [12:0] index;
          index = 13'(rng.below(ENTRIES));
          add_hot(standard_array(index), index);
        end
        add_hot(7, 13'h0400 + 13'(rng.below(256)));
      end else begin
        layout_targets();
        add_target(7);
      end
      traffic = TRAFFIC_RANDOM;
      wait_cycles(rng.between(400, 900));
    end
  endtask

  task automatic run_random();
    bring_up();
    standard_layout();
    write_descriptor(7, make_word0(KIND_COUNTER, 13'h0400, 13'h04FF));
    fork
      random_traffic(8);
      random_apb(30);
    join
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
    rst_n     = 0;
    presetn   = 0;
    scan_en   = 0;
    scan_mode = 0;
    scan_in   = 0;
    apb_idle();
    for (int p = 0; p < PIPES; p++)
      drive_idle(p);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    rng           = new(seed);
    model         = new();
    pclk_phase_ns = 1.0 + real'(rng.below(8000)) / 1000.0 + 0.0137;
    window_from   = -1;
    window_to     = -1;
    phase_from    = -1;
    phase_to      = -1;
    reset_rise    = 0;
    flush_at      = -1;
    free_sample   = -1;
    ready_back    = 0;
    status_ready_at = -1;
    clear_traffic();
    $display("INFO run %s, seed %0d, clk period %.3f ns, pclk phase %.3f ns",
             test_name, seed, period_ns, pclk_phase_ns);
    started = 1;

    case (test_name)
      "workload":    run_workload();
      "hot":         run_hot();
      "latency":     run_latency();
      "idle":        run_idle();
      "ordering":    run_ordering();
      "limits":      run_limits();
      "descriptors": run_descriptors();
      "core_reset":  run_core_reset();
      "apb_reset":   run_apb_reset();
      "apb_errors":  run_apb_errors();
      "random":      run_random();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        end_run();
      end
    endcase
    finish_run();
  end

endmodule
