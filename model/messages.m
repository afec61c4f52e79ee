-- =============================================================================
-- messages.m
-- Request and result messages between top and slices
-- =============================================================================
--
-- Reduced size: two pipelines, two slices with one bank and one entry each,
-- skids of 2, merge queues of 2, 2 credits per bank, 1 result place per
-- pipeline in each slice, 2 outstanding updates per pipeline (sequence
-- numbers modulo 2), and a 2-bit count on one watched entry (the others hold
-- the token OTHER). make model also runs one slice with two banks (SLICES 1,
-- BANKS 2, DRAIN_CYCLES 15) for sends to two banks and per-bank credits. The
-- lane takes the head of any bank in any cycle the input allows and applies
-- the update at issue; lane.m checks the lane itself. Not modelled:
-- descriptor accesses, the core reset and clear, and the result-place offset
-- of a second lane.

const
  PIPES          : 2;
  SLICES         : 2;
  BANKS          : 1;
  SKID           : 2;
  MERGE          : 2;
  CREDITS        : 2;
  RESULT_PLACES  : 1;
  OUTSTANDING    : 2;
  VALUES         : 4;
  OTHER          : VALUES;
  DRAIN_CYCLES   : 14;

  -- design options, turned off one at a time by the fault targets
  WAKE_AHEAD     : true;
  RESERVE_RESULT : true;

type
  pipe_t    : 0..PIPES - 1;
  slice_t   : 0..SLICES - 1;
  bank_t    : 0..BANKS - 1;
  index_t   : 0..SLICES * BANKS;    -- 0 none, else 1 + slice * BANKS + bank
  seq_t     : 0..OUTSTANDING - 1;
  value_t   : 0..VALUES;
  skid_n    : 0..SKID;
  merge_n   : 0..MERGE;
  credit_n  : 0..CREDITS;
  result_n  : 0..RESULT_PLACES;
  out_n     : 0..OUTSTANDING;

  -- data is the reference value after this update, OTHER off the watched entry
  skid_entry_t : record
    slice : slice_t;
    bank  : bank_t;
    seq   : seq_t;
    data  : value_t;
  end;

  update_t : record
    valid : boolean;
    bank  : bank_t;
    pipe  : pipe_t;
    seq   : seq_t;
    data  : value_t;
  end;

  -- Entries shift toward the head and take their age marks along. Fixed
  -- slots, as the RTL may use, give the same order.
  skid_t : record
    count : skid_n;
    entry : array [0..SKID - 1] of skid_entry_t;
    -- older[i][j] is set when entry j of the other skid is older than entry i
    older : array [0..SKID - 1] of array [0..SKID - 1] of boolean;
  end;

  merge_t : record
    count : merge_n;
    entry : array [0..MERGE - 1] of update_t;
  end;

  queue_t : record
    count : credit_n;
    entry : array [0..CREDITS - 1] of update_t;
  end;

  result_t : record
    count : result_n;
    seq   : array [0..RESULT_PLACES - 1] of seq_t;
  end;

var
  -- ports, skids and sequencer
  ready        : array [pipe_t] of boolean;
  skid         : array [pipe_t] of skid_t;
  next_seq     : array [pipe_t] of seq_t;
  outstanding  : array [pipe_t] of out_n;

  -- merge queues, credits, wake and upd_ register
  merge        : array [slice_t] of merge_t;
  credit       : array [slice_t] of array [bank_t] of credit_n;
  credit_seen  : array [slice_t] of array [bank_t] of boolean;   -- crd_valid registered
  wake         : array [slice_t] of boolean;
  upd          : array [slice_t] of array [0..1] of update_t;

  -- slice side
  input_reg    : array [slice_t] of array [0..1] of update_t;
  bank_queue   : array [slice_t] of array [bank_t] of queue_t;
  lane         : array [slice_t] of update_t;
  crd_valid    : array [slice_t] of array [bank_t] of boolean;
  result_queue : array [slice_t] of array [pipe_t] of result_t;
  used         : array [slice_t] of array [pipe_t] of 0..RESULT_PLACES + 2;

  -- return crossbar and result buffers
  pick_next    : array [pipe_t] of slice_t;
  buffer_valid : array [pipe_t] of array [seq_t] of boolean;
  read_seq     : array [pipe_t] of seq_t;
  read_stage   : array [pipe_t] of boolean;      -- head read at the last edge
  port_stage   : array [pipe_t] of boolean;      -- result in the port register

  -- watched entry and its reference value
  watch_slice  : slice_t;
  watch_bank   : bank_t;
  entry_value  : value_t;
  reference    : value_t;

  -- cycles with no request and both lanes free, for the progress check
  quiet        : 0..DRAIN_CYCLES;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------
function count_value(value: value_t): value_t;
begin
  if value = OTHER then
    return OTHER;
  end;
  return (value + 1) % VALUES;
end;

procedure clear_update(var update: update_t);
begin
  undefine update;
  update.valid := false;
end;

-- some older entry of the other skid for this slice is still behind its head
function blocked(p: pipe_t; s: slice_t): boolean;
var q: pipe_t;
begin
  q := PIPES - 1 - p;
  for j := 1 to SKID - 1 do
    if j < skid[q].count then
      if skid[q].entry[j].slice = s & skid[p].older[0][j] then
        return true;
      end;
    end;
  end;
  return false;
end;

function eligible(p: pipe_t; s: slice_t): boolean;
begin
  return skid[p].count > 0 & skid[p].entry[0].slice = s & !blocked(p, s);
end;

-- number of eligible heads of other skids that are older (0 or 1 with two pipes)
function rank(p: pipe_t; s: slice_t): 0..PIPES - 1;
var q: pipe_t;
begin
  q := PIPES - 1 - p;
  if eligible(q, s) & skid[p].older[0][0] then
    return 1;
  end;
  return 0;
end;

function seq_in_window(p: pipe_t; seq: seq_t): boolean;
begin
  return (seq + 2 * OUTSTANDING - next_seq[p] + outstanding[p]) % OUTSTANDING < outstanding[p];
end;

-- number of places that hold update (p, seq)
function holders(p: pipe_t; seq: seq_t): 0..20;
var count: 0..20;
begin
  count := 0;
  for k := 0 to SKID - 1 do
    if k < skid[p].count then
      if skid[p].entry[k].seq = seq then count := count + 1; end;
    end;
  end;
  for s: slice_t do
    for k := 0 to MERGE - 1 do
      if k < merge[s].count then
        if merge[s].entry[k].pipe = p & merge[s].entry[k].seq = seq then count := count + 1; end;
      end;
    end;
    for k := 0 to 1 do
      if upd[s][k].valid then
        if upd[s][k].pipe = p & upd[s][k].seq = seq then count := count + 1; end;
      end;
      if input_reg[s][k].valid then
        if input_reg[s][k].pipe = p & input_reg[s][k].seq = seq then count := count + 1; end;
      end;
    end;
    for b: bank_t do
      for k := 0 to CREDITS - 1 do
        if k < bank_queue[s][b].count then
          if bank_queue[s][b].entry[k].pipe = p & bank_queue[s][b].entry[k].seq = seq then
            count := count + 1;
          end;
        end;
      end;
    end;
    if lane[s].valid then
      if lane[s].pipe = p & lane[s].seq = seq then count := count + 1; end;
    end;
    for k := 0 to RESULT_PLACES - 1 do
      if k < result_queue[s][p].count then
        if result_queue[s][p].seq[k] = seq then count := count + 1; end;
      end;
    end;
  end;
  if buffer_valid[p][seq] then
    count := count + 1;
  end;
  if read_stage[p] & seq = (read_seq[p] + OUTSTANDING - 1) % OUTSTANDING then
    count := count + 1;
  end;
  if port_stage[p] & seq = (read_seq[p] + OUTSTANDING - (read_stage[p] ? 2 : 1)) % OUTSTANDING then
    count := count + 1;
  end;
  return count;
end;

-- updates of one bank between the top's credit counter and the lane
function bank_holds(s: slice_t; b: bank_t): 0..CREDITS + 4;
var count: 0..CREDITS + 4;
begin
  count := bank_queue[s][b].count;
  for k := 0 to 1 do
    if upd[s][k].valid then
      if upd[s][k].bank = b then count := count + 1; end;
    end;
    if input_reg[s][k].valid then
      if input_reg[s][k].bank = b then count := count + 1; end;
    end;
  end;
  return count;
end;

-- bank head: its queue, else input slot 0, else slot 1 (bypass)
function head_slot(s: slice_t; b: bank_t): 0..3;      -- 0 queue, 1 and 2 slots, 3 none
begin
  if bank_queue[s][b].count > 0 then
    return 0;
  end;
  for k := 0 to 1 do
    if input_reg[s][k].valid then
      if input_reg[s][k].bank = b then
        return k + 1;
      end;
    end;
  end;
  return 3;
end;

function has_head(s: slice_t): boolean;
begin
  for b: bank_t do
    if head_slot(s, b) != 3 then
      return true;
    end;
  end;
  return false;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------
ruleset watched: slice_t; watched_bank: bank_t do
startstate "reset"
begin
  watch_slice := watched;
  watch_bank := watched_bank;
  entry_value := 0;
  reference := 0;
  quiet := 0;
  for p: pipe_t do
    ready[p] := true;
    undefine skid[p];
    skid[p].count := 0;
    next_seq[p] := 0;
    outstanding[p] := 0;
    pick_next[p] := 0;
    read_seq[p] := 0;
    read_stage[p] := false;
    port_stage[p] := false;
    for q: seq_t do
      buffer_valid[p][q] := false;
    end;
  end;
  for s: slice_t do
    undefine merge[s];
    merge[s].count := 0;
    for b: bank_t do
      credit[s][b] := CREDITS;
      credit_seen[s][b] := false;
      crd_valid[s][b] := false;
      undefine bank_queue[s][b];
      bank_queue[s][b].count := 0;
    end;
    wake[s] := false;
    for k := 0 to 1 do
      clear_update(upd[s][k]);
      clear_update(input_reg[s][k]);
    end;
    clear_update(lane[s]);
    for p: pipe_t do
      undefine result_queue[s][p];
      result_queue[s][p].count := 0;
      used[s][p] := 0;
    end;
  end;
end;
end;

-- -----------------------------------------------------------------------------
-- One clock edge
-- -----------------------------------------------------------------------------
-- Inputs: each pipeline's request (0 none, else 1 + entry) and, for each slice,
-- the bank whose head its lane takes this cycle (0 none, else 1 + bank).
-- A request to a pipeline that is not ready, and a stall of a lane with no
-- head, change nothing, so only one of each is explored.
ruleset request0: index_t; request1: index_t; issue0: 0..BANKS; issue1: 0..BANKS do
rule "edge"
  (request0 = 0 | ready[0]) & (request1 = 0 | ready[1])
  & (issue0 = 0 | head_slot(0, issue0 - 1) != 3)
  & (SLICES = 1 & issue1 = 0 | SLICES = 2 & (issue1 = 0 | head_slot(SLICES - 1, issue1 - 1) != 3))
==>
var
  request    : array [pipe_t] of index_t;
  used_before : array [slice_t] of array [pipe_t] of 0..RESULT_PLACES + 2;
  issue      : array [slice_t] of 0..BANKS;
  lanes_free : boolean;
  slot       : 0..3;
  accept     : array [pipe_t] of boolean;
  moves      : array [pipe_t] of boolean;
  picked     : array [pipe_t] of 0..SLICES;
  sent       : array [slice_t] of 0..2;
  issued     : array [slice_t] of 0..BANKS;       -- 0 none, else 1 + bank
  waking     : array [slice_t] of boolean;
  candidate  : array [0..MERGE + PIPES - 1] of update_t;
  candidates : 0..MERGE + PIPES;
  update     : update_t;
  position   : 0..SKID;
  bank       : bank_t;
  q          : pipe_t;
  s          : slice_t;
begin
  request[0] := request0;
  request[1] := request1;
  lanes_free := true;
  for t: slice_t do
    issue[t] := (t = 0 ? issue0 : issue1);
    lanes_free := lanes_free & (issue[t] != 0 | !has_head(t));
  end;
  used_before := used;

  -- wake for the next cycle, from this cycle's skids, merge queues and transfers
  for t: slice_t do
    waking[t] := merge[t].count > 0;
    for p: pipe_t do
      for k := 0 to SKID - 1 do
        if k < skid[p].count then
          if skid[p].entry[k].slice = t then waking[t] := true; end;
        end;
      end;
      if request[p] != 0 & ready[p] then
        if (request[p] - 1) / BANKS = t then waking[t] := true; end;
      end;
    end;
  end;

  -- result buffer read
  for p: pipe_t do
    -- an update counts until the edge after its port register
    if port_stage[p] then
      outstanding[p] := outstanding[p] - 1;
    end;
    port_stage[p] := read_stage[p];
    read_stage[p] := buffer_valid[p][read_seq[p]];
    if buffer_valid[p][read_seq[p]] then
      buffer_valid[p][read_seq[p]] := false;
      read_seq[p] := (read_seq[p] + 1) % OUTSTANDING;
    end;
  end;

  -- return crossbar
  for p: pipe_t do
    picked[p] := SLICES;
    for k := 0 to SLICES - 1 do
      if picked[p] = SLICES & result_queue[(pick_next[p] + k) % SLICES][p].count > 0 then
        picked[p] := (pick_next[p] + k) % SLICES;
      end;
    end;
    if picked[p] != SLICES then
      s := picked[p];
      assert !buffer_valid[p][result_queue[s][p].seq[0]] "result for a buffer slot that is still valid";
      buffer_valid[p][result_queue[s][p].seq[0]] := true;
      for k: 0..RESULT_PLACES - 1 do
        if k + 1 < result_queue[s][p].count then
          result_queue[s][p].seq[k] := result_queue[s][p].seq[k + 1];
        else
          undefine result_queue[s][p].seq[k];
        end;
      end;
      result_queue[s][p].count := result_queue[s][p].count - 1;
      used[s][p] := used[s][p] - 1;
      pick_next[p] := (s + 1) % SLICES;
    end;
  end;

  -- slices
  for t: slice_t do
    if lane[t].valid then
      assert result_queue[t][lane[t].pipe].count < RESULT_PLACES "result queue overflow";
      result_queue[t][lane[t].pipe].seq[result_queue[t][lane[t].pipe].count] := lane[t].seq;
      result_queue[t][lane[t].pipe].count := result_queue[t][lane[t].pipe].count + 1;
    end;
    clear_update(lane[t]);

    -- the lane takes the head of the chosen bank
    issued[t] := 0;
    if issue[t] != 0 then
      slot := head_slot(t, issue[t] - 1);
      if slot = 0 then
        update := bank_queue[t][issue[t] - 1].entry[0];
      else
        update := input_reg[t][slot - 1];
      end;
      if !RESERVE_RESULT | used_before[t][update.pipe] < RESULT_PLACES then
        issued[t] := issue[t];
      end;
    end;
    if issued[t] != 0 then
      if t = watch_slice & update.bank = watch_bank then
        entry_value := count_value(entry_value);
        assert entry_value = update.data "result differs from the reference";
      else
        assert update.data = OTHER "update carries the watched entry's value";
      end;
      lane[t] := update;
      used[t][update.pipe] := used[t][update.pipe] + 1;
      if slot = 0 then
        for k := 1 to CREDITS - 1 do
          bank_queue[t][update.bank].entry[k - 1] := bank_queue[t][update.bank].entry[k];
        end;
        undefine bank_queue[t][update.bank].entry[CREDITS - 1];
        bank_queue[t][update.bank].count := bank_queue[t][update.bank].count - 1;
      else
        clear_update(input_reg[t][slot - 1]);
      end;
    end;

    -- slots left in the input register join their bank queues, slot 0 first
    for k := 0 to 1 do
      if input_reg[t][k].valid then
        bank := input_reg[t][k].bank;
        assert bank_queue[t][bank].count < CREDITS "bank queue overflow";
        bank_queue[t][bank].entry[bank_queue[t][bank].count] := input_reg[t][k];
        bank_queue[t][bank].count := bank_queue[t][bank].count + 1;
      end;
      input_reg[t][k] := upd[t][k];
    end;
  end;

  -- skids to merge queues and upd_, from the skids before the edge
  for p: pipe_t do
    moves[p] := false;
  end;
  for t: slice_t do
    candidates := merge[t].count;
    for k := 0 to MERGE - 1 do
      if k < merge[t].count then
        candidate[k] := merge[t].entry[k];
      else
        clear_update(candidate[k]);
      end;
    end;
    for k := MERGE to MERGE + PIPES - 1 do
      clear_update(candidate[k]);
    end;
    -- All eligible heads move together, and only while the queue has a free
    -- place for each pipeline at the start of the cycle.
    for r := 0 to PIPES - 1 do
      for p: pipe_t do
        if eligible(p, t) then
          if rank(p, t) = r & merge[t].count <= MERGE - PIPES then
            moves[p] := true;
            candidate[candidates].valid := true;
            candidate[candidates].pipe := p;
            candidate[candidates].bank := skid[p].entry[0].bank;
            candidate[candidates].seq := skid[p].entry[0].seq;
            candidate[candidates].data := skid[p].entry[0].data;
            candidates := candidates + 1;
          end;
        end;
      end;
    end;

    -- two slots in order, each with a credit of its bank
    sent[t] := 0;
    if candidates >= 1 then
      if credit[t][candidate[0].bank] >= 1 then
        sent[t] := 1;
        if candidates >= 2 then
          if credit[t][candidate[1].bank] >= (candidate[1].bank = candidate[0].bank ? 2 : 1) then
            sent[t] := 2;
          end;
        end;
      end;
    end;
    for k := 0 to 1 do
      if k < sent[t] then
        upd[t][k] := candidate[k];
      else
        clear_update(upd[t][k]);
      end;
    end;
    if sent[t] > 0 then
      assert wake[t] "update sent to a slice whose wake was low in the cycle before";
    end;
    -- the counter takes the pulse registered in the cycle before
    for k := 0 to 1 do
      if k < sent[t] then
        credit[t][candidate[k].bank] := credit[t][candidate[k].bank] - 1;
      end;
    end;
    for b: bank_t do
      if credit_seen[t][b] then
        assert credit[t][b] < CREDITS "credit returned to a full counter";
        credit[t][b] := credit[t][b] + 1;
      end;
      credit_seen[t][b] := crd_valid[t][b];
      crd_valid[t][b] := issued[t] = b + 1;
    end;

    assert candidates - sent[t] <= MERGE "merge queue overflow";
    undefine merge[t];
    merge[t].count := candidates - sent[t];
    for k := 0 to MERGE - 1 do
      if k < merge[t].count then
        merge[t].entry[k] := candidate[k + sent[t]];
      end;
    end;
  end;

  -- skid pops and age marks
  for p: pipe_t do
    if moves[p] then
      q := PIPES - 1 - p;
      for k := 1 to SKID - 1 do
        skid[p].entry[k - 1] := skid[p].entry[k];
        skid[p].older[k - 1] := skid[p].older[k];
        for i := 0 to SKID - 1 do
          if i < skid[q].count & k < skid[p].count then
            skid[q].older[i][k - 1] := skid[q].older[i][k];
          else
            undefine skid[q].older[i][k - 1];
          end;
        end;
      end;
      undefine skid[p].entry[SKID - 1];
      undefine skid[p].older[SKID - 1];
      for i := 0 to SKID - 1 do
        undefine skid[q].older[i][SKID - 1];
      end;
      skid[p].count := skid[p].count - 1;
    end;
  end;

  -- acceptance: entries already in the other skid are older, and so is the
  -- lower pipeline's entry of the same edge, written first
  for p: pipe_t do
    accept[p] := request[p] != 0 & ready[p];
  end;
  for p: pipe_t do
    if accept[p] then
      q := PIPES - 1 - p;
      assert skid[p].count < SKID "skid overflow";
      position := skid[p].count;
      skid[p].entry[position].slice := (request[p] - 1) / BANKS;
      skid[p].entry[position].bank := (request[p] - 1) % BANKS;
      skid[p].entry[position].seq := next_seq[p];
      if request[p] - 1 = watch_slice * BANKS + watch_bank then
        reference := count_value(reference);
        skid[p].entry[position].data := reference;
      else
        skid[p].entry[position].data := OTHER;
      end;
      for j := 0 to SKID - 1 do
        if j < skid[q].count then
          skid[p].older[position][j] := true;
          skid[q].older[j][position] := false;
        end;
      end;
      skid[p].count := skid[p].count + 1;
      next_seq[p] := (next_seq[p] + 1) % OUTSTANDING;
      assert outstanding[p] < OUTSTANDING "more updates outstanding than sequence numbers";
      outstanding[p] := outstanding[p] + 1;
    end;
  end;

  -- registered ready and wake
  for p: pipe_t do
    ready[p] := skid[p].count < SKID & outstanding[p] < OUTSTANDING;
  end;
  -- with WAKE_AHEAD off, wake rises only with the update itself
  for t: slice_t do
    if WAKE_AHEAD then
      wake[t] := waking[t];
    else
      wake[t] := sent[t] > 0;
    end;
  end;

  if request0 = 0 & request1 = 0 & lanes_free then
    if quiet < DRAIN_CYCLES then
      quiet := quiet + 1;
    end;
  else
    quiet := 0;
  end;
end;
end;

-- -----------------------------------------------------------------------------
-- Checks
-- -----------------------------------------------------------------------------
invariant "every outstanding update held by exactly one place"
  forall p: pipe_t do
    forall q: seq_t do
      holders(p, q) = (seq_in_window(p, q) ? 1 : 0)
    end
  end;

invariant "credits plus updates in the slice equal the bank queue size"
  forall s: slice_t do
    forall b: bank_t do
      credit[s][b] + bank_holds(s, b) + (crd_valid[s][b] ? 1 : 0) + (credit_seen[s][b] ? 1 : 0)
      = CREDITS
    end
  end;

invariant "result places match results held and in the lane"
  forall s: slice_t do
    forall p: pipe_t do
      used[s][p] = result_queue[s][p].count + (lane[s].valid & lane[s].pipe = p ? 1 : 0)
      & used[s][p] <= RESULT_PLACES
    end
  end;

invariant "skid age marks agree"
  forall i: 0..SKID - 1 do
    forall j: 0..SKID - 1 do
      i >= skid[0].count | j >= skid[1].count | skid[0].older[i][j] != skid[1].older[j][i]
    end
  end;

-- Progress: after DRAIN_CYCLES cycles with no request and the lanes free,
-- every accepted update has left its result port. 14 is the smallest bound
-- that holds.
invariant "all results return"
  quiet < DRAIN_CYCLES
  | forall p: pipe_t do outstanding[p] = 0 end;
