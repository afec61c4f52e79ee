// =============================================================================
// src_ref_model.sv
// Reference model and random source for the top testbench
// =============================================================================

package src_ref_pkg;

  // ---------------------------------------------------------------------------
  // Sizes and encodings
  // ---------------------------------------------------------------------------
  localparam int PIPES         = 4;
  localparam int SLICES        = 4;
  localparam int ENTRIES       = 8192;
  localparam int ARRAYS        = 16;
  localparam int CLEAR_CYCLES  = 256;

  localparam bit [1:0] OP_COUNT      = 2'd0;
  localparam bit [1:0] OP_METER      = 2'd1;
  localparam bit [1:0] OP_READ       = 2'd2;
  localparam bit [1:0] OP_READ_CLEAR = 2'd3;

  localparam bit [1:0] KIND_DISABLED = 2'd0;
  localparam bit [1:0] KIND_COUNTER  = 2'd1;
  localparam bit [1:0] KIND_METER    = 2'd2;

  localparam bit [1:0] GREEN         = 2'd0;
  localparam bit [1:0] YELLOW        = 2'd1;
  localparam bit [1:0] RED           = 2'd2;

  localparam bit [31:0] WORD0_MASK   = 32'hDFFF_1FFF;
  localparam bit [15:0] RATE_RESET   = 16'h0100;

  localparam bit [11:0] ADDR_RATE    = 12'h100;
  localparam bit [11:0] ADDR_STATUS  = 12'h104;

  // Refresh window in 24.8 time units. A TAT is cleared while its age lies in
  // [2^30, 2^31), and every meter row is swept once per 2^29, so an older TAT
  // has surely been cleared. The extra 2^28 covers the error of the time base
  // that the bench estimates for each slice.
  localparam longint AGE_WINDOW      = 64'sd1 << 30;
  localparam longint AGE_CLEARED     = (64'sd1 << 30) + (64'sd1 << 29) + (64'sd1 << 28);

  // Timestamps of METER updates to one entry may run backwards by up to
  // 2^16 ticks, so a TAT that far beyond the burst bound still counts as live.
  localparam bit [32:0] STAMP_SKEW   = 33'd1 << 24;

  // Two extra cycles either side of a descriptor write cover the crossing.
  localparam longint WRITE_MARGIN    = 2;

  // Cycle number that stands for "not yet", far from overflow
  localparam longint NEVER           = 64'sd1 << 60;

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------
  typedef struct {
    int          pipe;
    longint      cycle;
    bit [3:0]    array;
    bit [12:0]   index;
    bit [1:0]    opcode;
    bit [39:0]   operand;
    longint      now;
    bit          expect_valid;
    bit          expect_error;
    bit [63:0]   expect_data;
  } update_t;

  typedef struct {
    bit [63:0]   data;
    bit          error;
    longint      cycle;
  } result_t;

  typedef struct {
    bit [3:0][31:0] words;
    longint         start;
    longint         done;
  } version_t;

  typedef struct {
    bit [63:0]   data;
    bit          error;
    bit [63:0]   entry;
    longint      version;
  } outcome_t;

  // ---------------------------------------------------------------------------
  // Descriptor fields
  // ---------------------------------------------------------------------------
  function automatic bit [1:0] kind_of(bit [3:0][31:0] d);
    return d[0][31:30];
  endfunction

  function automatic bit [31:0] make_word0(bit [1:0] kind, bit [12:0] first, bit [12:0] last);
    return {kind, 1'b0, last, 3'b000, first};
  endfunction

  function automatic bit [31:0] make_word1(bit [15:0] cir_time, bit [15:0] pir_time);
    return {pir_time, cir_time};
  endfunction

  // ---------------------------------------------------------------------------
  // Random source
  // ---------------------------------------------------------------------------
  // xorshift64, so that Verilator and the four-state simulator draw the same stimulus
  class src_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
      if (state == 0)
        state = 1;
      repeat (8)
        void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1)
        return 0;
      value = next();
      return int'(value % 64'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int per_mille);
      return below(1000) < per_mille;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Operations
  // ---------------------------------------------------------------------------
  function automatic bit update_error(bit [3:0][31:0] d, bit [12:0] index, bit [1:0] opcode);
    bit [1:0] kind;
    kind = kind_of(d);
    if (kind != KIND_COUNTER && kind != KIND_METER)
      return 1;
    if (index < d[0][12:0] || index > d[0][28:16])
      return 1;
    if (opcode == OP_COUNT && kind == KIND_METER)
      return 1;
    if (opcode == OP_METER && kind == KIND_COUNTER)
      return 1;
    if (opcode == OP_READ_CLEAR && kind == KIND_METER)
      return 1;
    return 0;
  endfunction

  function automatic bit [63:0] count(bit [63:0] entry, bit [15:0] length);
    bit [28:0] packets;
    bit [36:0] bytes;
    packets = {1'b0, entry[63:36]} + 29'd1;
    bytes   = {1'b0, entry[35:0]} + 37'(length);
    if (packets[28])
      packets = {1'b0, {28{1'b1}}};
    if (bytes[36])
      bytes = {1'b0, {36{1'b1}}};
    return {packets[27:0], bytes[35:0]};
  endfunction

  // One bucket of the marker in TAT form
  function automatic void bucket(bit [31:0] tat, bit [31:0] stamp, bit [31:0] cost, bit [31:0] bound,
                                 output bit conform, output bit [31:0] next_tat);
    bit [31:0] base;
    bit [32:0] need;
    if (tat == 0 || {1'b0, tat - stamp} > {1'b0, bound} + STAMP_SKEW)
      base = stamp;
    else
      base = tat;
    need     = {1'b0, base - stamp} + {1'b0, cost};
    conform  = need <= {1'b0, bound};
    next_tat = base + cost;
    if (next_tat == 0)
      next_tat = 32'd1;
  endfunction

  function automatic void meter(bit [63:0] entry, bit [3:0][31:0] d, bit [39:0] operand,
                                output bit [63:0] next_entry, output bit [1:0] color);
    bit [31:0] stamp;
    bit [31:0] cost_peak;
    bit [31:0] cost_committed;
    bit        conform_peak;
    bit        conform_committed;
    bit [31:0] next_peak;
    bit [31:0] next_committed;
    stamp          = {operand[23:0], 8'h00};
    cost_peak      = 32'(operand[39:24]) * 32'(d[1][31:16]);
    cost_committed = 32'(operand[39:24]) * 32'(d[1][15:0]);
    bucket(entry[63:32], stamp, cost_peak, d[3], conform_peak, next_peak);
    bucket(entry[31:0], stamp, cost_committed, d[2], conform_committed, next_committed);
    next_entry = entry;
    if (!conform_peak) begin
      color = RED;
    end else if (!conform_committed) begin
      color = YELLOW;
      next_entry[63:32] = next_peak;
    end else begin
      color = GREEN;
      next_entry = {next_peak, next_committed};
    end
  endfunction

  function automatic outcome_t apply(bit [63:0] entry, bit [3:0][31:0] d, update_t u);
    outcome_t  result;
    bit [1:0]  color;
    result.entry = entry;
    result.data  = 0;
    result.error = update_error(d, u.index, u.opcode);
    if (result.error)
      return result;
    case (u.opcode)
      OP_COUNT: begin
        result.entry = count(entry, u.operand[39:24]);
        result.data  = result.entry;
      end
      OP_METER: begin
        meter(entry, d, u.operand, result.entry, color);
        result.data = 64'(color);
      end
      OP_READ: begin
        result.data = entry;
      end
      default: begin
        result.data  = entry;
        result.entry = 0;
      end
    endcase
    return result;
  endfunction

  function automatic string op_name(bit [1:0] opcode);
    case (opcode)
      OP_COUNT: return "COUNT";
      OP_METER: return "METER";
      OP_READ:  return "READ";
      default:  return "READ_CLEAR";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Cluster model
  // ---------------------------------------------------------------------------
  class src_ref_model;

    // Entries in acceptance order
    bit [63:0]   entry     [ENTRIES];
    bit          unknown   [ENTRIES];
    longint      tat_place [ENTRIES][2];
    bit          tat_odd   [ENTRIES][2];

    // Meter entries: set by a METER without error, cleared by a COUNT or
    // READ_CLEAR without error. The refresh clears the TATs of these alone.
    bit          metered   [ENTRIES];

    // Descriptor history, newest last
    version_t    versions  [ARRAYS][$];

    // Core-side registers and slice time bases
    bit [15:0]   time_rate;
    longint      now       [SLICES];

    // Updates waiting for their result, and results waiting for the model
    update_t     pending   [$];
    result_t     returned  [PIPES][$];

    // Per array and index, the start of the newest descriptor value seen in use
    longint      used_since [int];

    // Register words that a lost write leaves in doubt
    bit          doubt_valid [int];
    bit [31:0]   doubt_value [int];

    // Tallies
    int          errors;
    int          max_errors;
    longint      accepted;
    longint      checked;
    longint      undetermined;
    longint      colors [3];
    longint      error_results;
    longint      meter_clears;
    int          latency_max;
    bit          record_latency;
    int          latency_pipe;
    int          latencies [$];

    function new();
      max_errors   = 20;
      latency_pipe = -1;
      reset_state(0);
    endfunction

    function void fail(longint cycle, string text);
      errors++;
      if (errors <= max_errors)
        $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    // -------------------------------------------------------------------------
    // Reset
    // -------------------------------------------------------------------------
    function void reset_state(longint cycle);
      version_t cleared;
      foreach (entry[i]) begin
        entry[i]        = 0;
        unknown[i]      = 0;
        tat_place[i][0] = 0;
        tat_place[i][1] = 0;
        tat_odd[i][0]   = 0;
        tat_odd[i][1]   = 0;
        metered[i]      = 0;
      end
      cleared.words = '0;
      cleared.start = cycle;
      cleared.done  = cycle;
      for (int a = 0; a < ARRAYS; a++) begin
        versions[a].delete();
        versions[a].push_back(cleared);
      end
      time_rate = RATE_RESET;
      foreach (now[s])
        now[s] = 0;
      doubt_valid.delete();
      doubt_value.delete();
      used_since.delete();
    endfunction

    // Results of updates that the reset dropped never come. The ones that did come
    // are checked first, in order.
    function void core_reset(longint cycle);
      while (pending.size() > 0) begin
        update_t u;
        u = pending.pop_front();
        if (returned[u.pipe].size() > 0)
          check(u, returned[u.pipe].pop_front());
      end
      for (int p = 0; p < PIPES; p++) begin
        if (returned[p].size() > 0)
          fail(cycle, $sformatf("pipeline %0d returned %0d results with no update outstanding",
                                p, returned[p].size()));
        returned[p].delete();
      end
      reset_state(cycle);
    endfunction

    // -------------------------------------------------------------------------
    // Slice time base
    // -------------------------------------------------------------------------
    function void tick();
      foreach (now[s])
        now[s] += longint'(time_rate);
    endfunction

    function void observe_stamp(int slice, bit [23:0] stamp);
      bit [31:0] ahead;
      ahead = {stamp, 8'h00} - now[slice][31:0];
      if (ahead != 0 && ahead < 32'h8000_0000)
        now[slice] += longint'(ahead);
    endfunction

    // Timestamp that lies the given number of ticks behind the slice time base
    function bit [23:0] stamp_behind(int slice, int ticks);
      return 24'((now[slice] >> 8) - longint'(ticks));
    endfunction

    // -------------------------------------------------------------------------
    // Descriptors
    // -------------------------------------------------------------------------
    function bit [3:0][31:0] descriptor(int array);
      return versions[array][$].words;
    endfunction

    function void begin_write(int array, int word, bit [31:0] value, longint cycle);
      version_t next;
      next = versions[array][$];
      next.words[word] = (word == 0) ? (value & WORD0_MASK) : value;
      next.start = cycle;
      next.done  = NEVER;
      versions[array].push_back(next);
      while (versions[array].size() > 8)
        void'(versions[array].pop_front());
    endfunction

    function void end_write(int array, longint cycle);
      versions[array][$].done = cycle;
    endfunction

    function void cancel_write(int array);
      void'(versions[array].pop_back());
    endfunction

    // Every descriptor value that the slice may have read between acceptance and
    // result. Once an index has been seen to use a new value, older ones are out.
    function void candidates(int array, int index, longint first, longint last,
                             ref bit [3:0][31:0] found [$], ref longint starts [$]);
      int     count;
      longint newest_used;
      found.delete();
      starts.delete();
      count       = versions[array].size();
      newest_used = used_since.exists(array * ENTRIES + index) ? used_since[array * ENTRIES + index] : -1;
      for (int k = 0; k < count; k++) begin
        bit possible;
        possible = versions[array][k].start <= last + WRITE_MARGIN;
        if (k + 1 < count)
          possible &= first < versions[array][k + 1].done + WRITE_MARGIN;
        if (k + 1 < count && versions[array][k + 1].start <= newest_used)
          possible = 0;
        if (possible) begin
          bit seen;
          seen = 0;
          foreach (found[j])
            if (found[j] == versions[array][k].words)
              seen = 1;
          if (!seen) begin
            found.push_back(versions[array][k].words);
            starts.push_back(versions[array][k].start);
          end
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Register map
    // -------------------------------------------------------------------------
    // Returns 1 where the address is a core-side register and sets its value.
    function bit core_register(bit [11:0] addr, output bit [31:0] value);
      value = 0;
      if (addr[1:0] != 0)
        return 0;
      if (addr < 12'h100) begin
        value = versions[addr[7:4]][$].words[addr[3:2]];
        return 1;
      end
      if (addr == ADDR_RATE) begin
        value = {16'h0, time_rate};
        return 1;
      end
      return 0;
    endfunction

    function void write_register(bit [11:0] addr, bit [31:0] value, longint cycle);
      if (addr == ADDR_RATE) begin
        time_rate = value[15:0];
      end else if (addr < 12'h100 && addr[1:0] == 0) begin
        begin_write(addr[7:4], addr[3:2], value, cycle);
        end_write(addr[7:4], cycle);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Acceptance and results
    // -------------------------------------------------------------------------
    function void accept(update_t u);
      int slice;
      slice = u.index[1:0];
      if (u.opcode == OP_METER)
        observe_stamp(slice, u.operand[23:0]);
      u.now = now[slice];
      pending.push_back(u);
      accepted++;
    endfunction

    function void result(int pipe, bit [63:0] data, bit error, longint cycle);
      result_t r;
      r.data  = data;
      r.error = error;
      r.cycle = cycle;
      returned[pipe].push_back(r);
    endfunction

    // Checks every update whose result is in, in acceptance order
    function void evaluate();
      while (pending.size() > 0) begin
        update_t u;
        u = pending[0];
        if (returned[u.pipe].size() == 0)
          break;
        void'(pending.pop_front());
        check(u, returned[u.pipe].pop_front());
      end
    endfunction

    function int outstanding(int pipe);
      int count;
      count = 0;
      foreach (pending[k])
        if (pending[k].pipe == pipe)
          count++;
      return count;
    endfunction

    function longint oldest_cycle();
      if (pending.size() == 0)
        return -1;
      return pending[0].cycle;
    endfunction

    // -------------------------------------------------------------------------
    // Entry as the slice holds it, with the refresh applied
    // -------------------------------------------------------------------------
    function void entry_candidates(int index, longint stamp_now, bit [3:0][31:0] d,
                                   ref bit [63:0] found [$]);
      bit        in_meter;
      bit        maybe [2];
      bit [63:0] value;
      found.delete();
      value    = entry[index];
      in_meter = metered[index];
      maybe[0] = 0;
      maybe[1] = 0;
      if (in_meter) begin
        for (int half = 0; half < 2; half++) begin
          bit [31:0] tat;
          longint    age;
          tat = half ? value[63:32] : value[31:0];
          age = stamp_now - tat_place[index][half];
          if (tat != 0 && age >= AGE_WINDOW) begin
            if (age >= AGE_CLEARED && !tat_odd[index][half]) begin
              if (half)
                value[63:32] = 0;
              else
                value[31:0] = 0;
            end else begin
              maybe[half] = 1;
            end
          end
        end
      end
      entry[index] = value;
      found.push_back(value);
      if (maybe[0])
        found.push_back({value[63:32], 32'h0});
      if (maybe[1])
        found.push_back({32'h0, value[31:0]});
      if (maybe[0] && maybe[1])
        found.push_back(64'h0);
    endfunction

    function void store(int index, bit [63:0] value, longint stamp_now);
      for (int half = 0; half < 2; half++) begin
        bit [31:0] tat;
        int        ahead;
        tat   = half ? value[63:32] : value[31:0];
        ahead = int'(tat - stamp_now[31:0]);
        tat_place[index][half] = stamp_now + longint'(ahead);
        tat_odd[index][half]   = -longint'(ahead) >= AGE_WINDOW;
      end
      entry[index] = value;
    endfunction

    // -------------------------------------------------------------------------
    // Compare one result
    // -------------------------------------------------------------------------
    function string describe(update_t u);
      return $sformatf("pipe %0d accepted at %0d: %s array %0d index 0x%04h operand 0x%010h",
                       u.pipe, u.cycle, op_name(u.opcode), u.array, u.index, u.operand);
    endfunction

    function void check(update_t u, result_t r);
      bit [3:0][31:0] descs   [$];
      longint         starts  [$];
      bit [63:0]      entries [$];
      outcome_t       matched [$];
      outcome_t       first;
      bit             all_error;
      bit             any_error;
      bit             same;

      checked++;
      if (u.expect_valid && (r.error != u.expect_error || r.data != u.expect_data))
        fail(r.cycle, $sformatf("%s: directed check expects error %0d data 0x%016h, got error %0d data 0x%016h",
                                describe(u), u.expect_error, u.expect_data, r.error, r.data));
      if (int'(r.cycle - u.cycle) > latency_max)
        latency_max = int'(r.cycle - u.cycle);
      if (record_latency && (latency_pipe < 0 || u.pipe == latency_pipe))
        latencies.push_back(int'(r.cycle - u.cycle));
      candidates(u.array, u.index, u.cycle, r.cycle, descs, starts);

      all_error = 1;
      any_error = 0;
      foreach (descs[k]) begin
        bit e;
        e = update_error(descs[k], u.index, u.opcode);
        all_error &= e;
        any_error |= e;
      end
      if (descs.size() > 1)
        undetermined++;
      if (u.opcode == OP_READ_CLEAR && kind_of(descs[0]) == KIND_METER)
        meter_clears++;

      // An entry in doubt is learnt back from results that show it
      if (unknown[u.index]) begin
        undetermined++;
        if (all_error && !(r.error && r.data == 0))
          fail(r.cycle, $sformatf("%s: expected error, got error %0d data 0x%016h",
                                  describe(u), r.error, r.data));
        else if (!any_error && r.error)
          fail(r.cycle, $sformatf("%s: unexpected error", describe(u)));
        else if (r.error && r.data != 0)
          fail(r.cycle, $sformatf("%s: error result with data 0x%016h", describe(u), r.data));
        if (!r.error) begin
          case (u.opcode)
            OP_COUNT: begin
              unknown[u.index] = 0;
              store(u.index, r.data, u.now);
            end
            OP_READ: begin
              unknown[u.index] = 0;
              store(u.index, r.data, u.now);
            end
            OP_READ_CLEAR: begin
              unknown[u.index] = 0;
              store(u.index, 0, u.now);
            end
            default: begin
              if (r.data > 2)
                fail(r.cycle, $sformatf("%s: color 0x%016h", describe(u), r.data));
            end
          endcase
        end
        tally(u, r);
        return;
      end

      // Every descriptor and refresh outcome that matches the result
      foreach (descs[k]) begin
        entry_candidates(u.index, u.now, descs[k], entries);
        foreach (entries[j]) begin
          outcome_t o;
          o = apply(entries[j], descs[k], u);
          o.version = starts[k];
          if (k == 0 && j == 0)
            first = o;
          if (entries.size() > 1)
            undetermined++;
          if (o.data == r.data && o.error == r.error)
            matched.push_back(o);
        end
      end

      if (matched.size() == 0) begin
        fail(r.cycle, $sformatf("%s: expected error %0d data 0x%016h, got error %0d data 0x%016h (entry 0x%016h, %0d descriptor readings, word 0 0x%08h)",
                                describe(u), first.error, first.data, r.error, r.data, entry[u.index],
                                descs.size(), descs[0][0]));
        store(u.index, first.entry, u.now);
        tally(u, r);
        return;
      end

      same = 1;
      foreach (matched[k])
        if (matched[k].entry != matched[0].entry)
          same = 0;
      if (descs.size() > 1) begin
        longint oldest;
        oldest = matched[0].version;
        foreach (matched[k])
          if (matched[k].version < oldest)
            oldest = matched[k].version;
        used_since[int'(u.array) * ENTRIES + int'(u.index)] = oldest;
      end
      if (same) begin
        if (matched[0].entry != entry[u.index])
          store(u.index, matched[0].entry, u.now);
      end else begin
        unknown[u.index] = 1;
      end
      tally(u, r);
    endfunction

    function void tally(update_t u, result_t r);
      if (!r.error && u.opcode == OP_METER)
        metered[u.index] = 1;
      if (!r.error && (u.opcode == OP_COUNT || u.opcode == OP_READ_CLEAR))
        metered[u.index] = 0;
      if (r.error)
        error_results++;
      else if (u.opcode == OP_METER && r.data < 3)
        colors[r.data[1:0]]++;
    endfunction

  endclass

endpackage
