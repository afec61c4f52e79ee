-- =============================================================================
-- lane.m
-- One slice lane, cycle by cycle
-- =============================================================================
--
-- Reduced size: one lane serving two banks of two rows, one update slot per
-- cycle, 1 credit per bank, 2 write-back places per bank, and a 2-bit count
-- on one watched entry. Every other entry holds the token OTHER, so an op
-- that takes another entry's value fails the data check. Refresh ops of the
-- watched entry are offered in any cycle instead of by the sweep. A held row
-- is refreshed through the lane, any other row at the SRAM (read, then the
-- cleared value written in the next cycle with the port reserved). An op of a
-- held row reads no SRAM, and its SRAM data is the token OTHER. A drain waits
-- only for the port's own use, and the place of the row issued at an edge
-- does not drain at that edge. make model also runs urgent refreshes
-- (REFRESH_INPUTS 2, DRAIN_CYCLES 6) with a 1-bit count (VALUES 2), which
-- keeps that run under five minutes. Not modelled:
-- the second input slot, the result queue (see messages.m), refreshes of
-- rows other than the watched entry, opcodes other than COUNT, descriptors,
-- the time base, the clear and the reset.

const
  BANKS              : 2;
  ROWS               : 2;
  VALUES             : 4;
  OTHER              : VALUES;
  CREDITS            : 1;
  PLACES             : 2;
  REFRESH_INPUTS     : 1;           -- 0 no refresh, 1 offered, 2 also urgent
  DRAIN_CYCLES       : 6;

  -- design options, turned off one at a time by the fault targets
  FORWARD_BY_BANK    : true;
  DRAIN_PINNED       : true;
  DIRECT_HELD_CHECK  : true;        -- a held row is refreshed through the lane
  ISSUE_PINS_PLACE   : true;        -- the issuing op's row counts as in flight

type
  bank_t   : 0..BANKS - 1;
  row_t    : 0..ROWS - 1;
  value_t  : 0..VALUES;
  depth_t  : 0..CREDITS;
  place_t  : 0..PLACES - 1;
  index_t  : 0..BANKS * ROWS;      -- 0 none, else 1 + bank * ROWS + row

  request_t : record
    valid : boolean;
    bank  : bank_t;
    row   : row_t;
  end;

  queue_t : record
    count : depth_t;
    entry : array [0..CREDITS - 1] of request_t;
  end;

  -- op in R, E or W; data is e_data in E and w_entry in W
  op_t : record
    valid    : boolean;
    refresh  : boolean;
    bank     : bank_t;
    row      : row_t;
    alloc    : boolean;
    expect   : value_t;
    data     : value_t;
    fwd_loop : boolean;
  end;

  place_rec_t : record
    valid : boolean;
    row   : row_t;
    data  : value_t;
  end;

var
  input_reg   : request_t;
  bank_queue  : array [bank_t] of queue_t;
  stage_r     : op_t;
  stage_e     : op_t;
  stage_w     : op_t;
  place       : array [bank_t] of array [place_t] of place_rec_t;
  sram        : array [bank_t] of array [row_t] of value_t;
  last_grant  : bank_t;

  -- direct refresh of the watched entry read at the last edge, written at the next
  direct_pending : boolean;

  -- watched entry and its reference after every issued and every landed op
  watch_bank  : bank_t;
  watch_row   : row_t;
  issued_ref  : value_t;
  landed_ref  : value_t;

  -- cycles since the last input, for the progress check
  quiet       : 0..DRAIN_CYCLES;

-- -----------------------------------------------------------------------------
-- Values
-- -----------------------------------------------------------------------------
function watched(bank: bank_t; row: row_t): boolean;
begin
  return bank = watch_bank & row = watch_row;
end;

function count_value(value: value_t): value_t;
begin
  if value = OTHER then
    return OTHER;
  end;
  return (value + 1) % VALUES;
end;

-- A stale meter TAT reads as the top value here and is cleared by a refresh.
function refresh_value(value: value_t): value_t;
begin
  if value = VALUES - 1 then
    return 0;
  end;
  return value;
end;

-- -----------------------------------------------------------------------------
-- Lane tables
-- -----------------------------------------------------------------------------
function in_flight(bank: bank_t; row: row_t): boolean;
begin
  return (stage_r.valid & stage_r.bank = bank & stage_r.row = row)
       | (stage_e.valid & stage_e.bank = bank & stage_e.row = row)
       | (stage_w.valid & stage_w.bank = bank & stage_w.row = row);
end;

function place_of(bank: bank_t; row: row_t): 0..PLACES;
var found: 0..PLACES;
begin
  found := PLACES;
  for k: place_t do
    if place[bank][k].valid & place[bank][k].row = row then
      found := k;
    end;
  end;
  return found;
end;

function places_taken(bank: bank_t): 0..PLACES + 3;
var taken: 0..PLACES + 3;
begin
  taken := 0;
  for k: place_t do
    if place[bank][k].valid then
      taken := taken + 1;
    end;
  end;
  if stage_r.valid & stage_r.bank = bank & stage_r.alloc then taken := taken + 1; end;
  if stage_e.valid & stage_e.bank = bank & stage_e.alloc then taken := taken + 1; end;
  if stage_w.valid & stage_w.bank = bank & stage_w.alloc then taken := taken + 1; end;
  return taken;
end;

-- A row with a place or an op in flight coalesces, else it needs a place.
function coalesces(bank: bank_t; row: row_t): boolean;
begin
  return place_of(bank, row) != PLACES | in_flight(bank, row);
end;

-- A head of a held row needs no place and no SRAM port. Any other head reads
-- the SRAM, so it also waits while the port is reserved for a direct refresh
-- write, or while an urgent direct refresh of its bank waits (blocked).
function head_ready(bank: bank_t; row: row_t; blocked: boolean): boolean;
begin
  return coalesces(bank, row)
       | (places_taken(bank) < PLACES & !blocked
          & !(direct_pending & bank = watch_bank));
end;

-- bank head, with the input register bypass
function has_head(bank: bank_t): boolean;
begin
  return bank_queue[bank].count > 0 | (input_reg.valid & input_reg.bank = bank);
end;

function head_row(bank: bank_t): row_t;
begin
  if bank_queue[bank].count > 0 then
    return bank_queue[bank].entry[0].row;
  end;
  return input_reg.row;
end;

function refresh_in_flight(): boolean;
begin
  return (stage_r.valid & stage_r.refresh) | (stage_e.valid & stage_e.refresh)
       | (stage_w.valid & stage_w.refresh);
end;

function forward_match(valid: boolean; op_bank: bank_t; op_row: row_t;
                       bank: bank_t; row: row_t): boolean;
begin
  if FORWARD_BY_BANK then
    return valid & op_bank = bank & op_row = row;
  end;
  return valid & op_row = row;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------
-- Rows play interchangeable roles, so the watched entry is row 0 of either
-- bank. Banks are not interchangeable, because the round robin starts at one.
ruleset bank: bank_t do
startstate "reset"
begin
  watch_bank := bank;
  watch_row := 0;
  undefine input_reg;
  input_reg.valid := false;
  for b: bank_t do
    undefine bank_queue[b];
    bank_queue[b].count := 0;
    for k: place_t do
      undefine place[b][k];
      place[b][k].valid := false;
    end;
    for r: row_t do
      sram[b][r] := OTHER;
    end;
  end;
  sram[bank][0] := 0;
  issued_ref := 0;
  landed_ref := 0;
  clear_op(stage_r);
  clear_op(stage_e);
  clear_op(stage_w);
  last_grant := BANKS - 1;
  direct_pending := false;
  quiet := 0;
end;
end;

-- -----------------------------------------------------------------------------
-- One clock edge
-- -----------------------------------------------------------------------------
-- Inputs: the update slot of the slice input port, and a refresh op of the
-- watched entry (0 none, 1 offered, 2 urgent). A refresh of a held row
-- issues into the lane in a cycle with no ready head, or before every head
-- when urgent. A refresh of any other row is read at the SRAM in a cycle in
-- which no update reads that bank; when urgent, the bank's reading heads
-- wait for it. The sweep visits a row once, so no second refresh of the
-- watched entry is offered while one is in flight.
ruleset arrival: index_t; refresh: 0..2 do
rule "edge"
  refresh <= REFRESH_INPUTS
  & (refresh = 0 | (!refresh_in_flight() & !direct_pending))
==>
var
  issue_any    : boolean;
  issue_bank   : 0..BANKS;        -- BANKS: the refresh op
  grant        : bank_t;
  lane_path    : boolean;         -- the offered refresh goes through the lane
  read_bank    : 0..BANKS;        -- bank of the issued op
  read_row     : row_t;
  read_alloc   : boolean;         -- the issued op's row is not held: SRAM read
  direct_read  : boolean;
  direct_write : boolean;
  accesses     : 0..4;
  pinned       : boolean;
  drain        : array [bank_t] of 0..PLACES;
  e_data       : value_t;
  e_loop       : boolean;
  w_data       : value_t;
  target       : 0..PLACES;
  bank         : bank_t;
  row          : row_t;
begin
  bank := watch_bank;
  row := watch_row;
  lane_path := refresh != 0 & coalesces(bank, row) & DIRECT_HELD_CHECK;
  direct_write := direct_pending & refresh_value(sram[bank][row]) != sram[bank][row];

  -- round-robin issue, lane refresh when urgent or in a free cycle
  issue_any := false;
  issue_bank := BANKS;
  if refresh = 2 & lane_path then
    issue_any := true;
  else
    for k := 1 to BANKS do
      grant := (last_grant + k) % BANKS;
      if !issue_any & has_head(grant) then
        if head_ready(grant, head_row(grant), refresh = 2 & grant = bank) then
          issue_any := true;
          issue_bank := grant;
        end;
      end;
    end;
    if !issue_any & refresh = 1 & lane_path then
      issue_any := true;
    end;
  end;

  read_bank := BANKS;
  if issue_any then
    if issue_bank = BANKS then
      read_bank := bank;
      read_row := row;
    else
      read_bank := issue_bank;
      read_row := head_row(issue_bank);
    end;
    read_alloc := !coalesces(read_bank, read_row);
  end;

  -- direct refresh read, when no update reads the bank
  direct_read := refresh != 0 & !lane_path
               & !(issue_any & read_bank = bank & read_alloc);

  -- drain choice, in a cycle in which the bank's SRAM port is free; the place
  -- of the row issued at this edge stays
  for b: bank_t do
    drain[b] := PLACES;
    if !(issue_any & read_bank = b & read_alloc)
       & !((direct_read | direct_pending) & b = bank) then
      for k := PLACES - 1 to 0 by -1 do
        if place[b][k].valid then
          pinned := false;
          if issue_any & ISSUE_PINS_PLACE then
            pinned := read_bank = b & read_row = place[b][k].row;
          end;
          if (!DRAIN_PINNED | !in_flight(b, place[b][k].row)) & !pinned then
            drain[b] := k;
          end;
        end;
      end;
    end;
  end;

  -- one SRAM access per bank and cycle
  for b: bank_t do
    accesses := 0;
    if issue_any & read_bank = b & read_alloc then accesses := accesses + 1; end;
    if direct_read & b = bank then accesses := accesses + 1; end;
    if direct_write & b = bank then accesses := accesses + 1; end;
    if drain[b] != PLACES then accesses := accesses + 1; end;
    assert accesses <= 1 "two accesses to one bank's SRAM in a cycle";
  end;

  -- forwarding into E; an op of a held row read no SRAM
  if stage_r.valid then
    bank := stage_r.bank;
    row := stage_r.row;
    target := place_of(bank, row);
    if forward_match(stage_w.valid, stage_w.bank, stage_w.row, bank, row) then
      e_data := stage_w.data;
    elsif target != PLACES then
      e_data := place[bank][target].data;
    elsif stage_r.alloc then
      e_data := sram[bank][row];
    else
      e_data := OTHER;
    end;
    e_loop := forward_match(stage_e.valid, stage_e.bank, stage_e.row, bank, row);
  end;

  -- execute with the loop
  if stage_e.valid then
    if stage_e.fwd_loop then
      w_data := stage_w.data;
    else
      w_data := stage_e.data;
    end;
    if stage_e.refresh then
      w_data := refresh_value(w_data);
    else
      w_data := count_value(w_data);
    end;
  end;

  -- W lands in the write-back buffer
  if stage_w.valid then
    bank := stage_w.bank;
    row := stage_w.row;
    assert stage_w.data = stage_w.expect "value differs from the reference";
    target := place_of(bank, row);
    -- An allocating op takes the lowest place that was invalid before the edge.
    -- Any free place would do, and the RTL may pick another.
    if stage_w.alloc then
      assert target = PLACES "allocating op found its row already in a place";
      for k := PLACES - 1 to 0 by -1 do
        if !place[bank][k].valid then
          target := k;
        end;
      end;
      assert target != PLACES "allocating op found no free place";
    else
      assert target != PLACES "coalescing op found no place for its row";
    end;
    if watched(bank, row) then
      landed_ref := stage_w.data;
    end;
  end;

  -- drains, then the landing write, which wins over a drain of its own place
  for b: bank_t do
    if drain[b] != PLACES then
      sram[b][place[b][drain[b]].row] := place[b][drain[b]].data;
      undefine place[b][drain[b]];
      place[b][drain[b]].valid := false;
    end;
  end;
  if stage_w.valid then
    place[stage_w.bank][target].valid := true;
    place[stage_w.bank][target].row := stage_w.row;
    place[stage_w.bank][target].data := stage_w.data;
  end;

  -- direct refresh write; the reference takes the refresh here, after the
  -- ops that landed and before the ops that issue at this edge
  bank := watch_bank;
  row := watch_row;
  if direct_pending then
    if direct_write then
      sram[bank][row] := refresh_value(sram[bank][row]);
    end;
    issued_ref := refresh_value(issued_ref);
    landed_ref := refresh_value(landed_ref);
  end;
  direct_pending := direct_read;

  -- stages advance
  stage_w := stage_e;
  if stage_w.valid then
    stage_w.data := w_data;
    undefine stage_w.fwd_loop;
  end;
  -- e_data is not used behind a loop match, so it is left undefined there
  stage_e := stage_r;
  if stage_e.valid then
    stage_e.fwd_loop := e_loop;
    if !e_loop then
      stage_e.data := e_data;
    end;
  end;

  -- issue into R
  clear_op(stage_r);
  if issue_any then
    stage_r.valid := true;
    stage_r.refresh := issue_bank = BANKS;
    stage_r.bank := read_bank;
    stage_r.row := read_row;
    stage_r.alloc := read_alloc;
    if issue_bank != BANKS then
      if bank_queue[issue_bank].count > 0 then
        for k: 0..CREDITS - 1 do
          if k + 1 < CREDITS then
            bank_queue[issue_bank].entry[k] := bank_queue[issue_bank].entry[k + 1];
          end;
        end;
        undefine bank_queue[issue_bank].entry[CREDITS - 1];
        bank_queue[issue_bank].entry[CREDITS - 1].valid := false;
        bank_queue[issue_bank].count := bank_queue[issue_bank].count - 1;
      else
        undefine input_reg;
        input_reg.valid := false;
      end;
      last_grant := issue_bank;
    end;
    if watched(read_bank, read_row) then
      if stage_r.refresh then
        issued_ref := refresh_value(issued_ref);
      else
        issued_ref := count_value(issued_ref);
      end;
      stage_r.expect := issued_ref;
    else
      stage_r.expect := OTHER;
    end;
  end;
  -- input register and bank queue
  if input_reg.valid then
    bank := input_reg.bank;
    assert bank_queue[bank].count < CREDITS "bank queue overflow";
    bank_queue[bank].entry[bank_queue[bank].count] := input_reg;
    bank_queue[bank].count := bank_queue[bank].count + 1;
    undefine input_reg;
    input_reg.valid := false;
  end;
  if arrival != 0 | refresh != 0 then
    quiet := 0;
  elsif quiet < DRAIN_CYCLES then
    quiet := quiet + 1;
  end;
  if arrival != 0 then
    input_reg.valid := true;
    input_reg.bank := (arrival - 1) / ROWS;
    input_reg.row := (arrival - 1) % ROWS;
  end;
end;
end;

-- -----------------------------------------------------------------------------
-- Checks
-- -----------------------------------------------------------------------------
-- The top holds one credit per queue place, so it never sends beyond room.
assume "credits"
  forall b: bank_t do
    bank_queue[b].count + (input_reg.valid & input_reg.bank = b ? 1 : 0) <= CREDITS
  end;

invariant "one place per row"
  forall b: bank_t do
    forall j: place_t do
      forall k: place_t do
        j = k | !place[b][j].valid | !place[b][k].valid | place[b][j].row != place[b][k].row
      end
    end
  end;

invariant "places and allocations within the buffer"
  forall b: bank_t do
    places_taken(b) <= PLACES
  end;

invariant "stored value equals the reference"
  forall b: bank_t do
    forall r: row_t do
      (place_of(b, r) = PLACES -> sram[b][r] = (watched(b, r) ? landed_ref : OTHER))
      & (place_of(b, r) != PLACES -> place[b][place_of(b, r)].data = (watched(b, r) ? landed_ref : OTHER))
    end
  end;

-- With nothing in flight for the watched entry, every op and refresh issued
-- for it has landed, and its newest value is the reference after all of them.
invariant "newest value equals the reference"
  in_flight(watch_bank, watch_row)
  | (place_of(watch_bank, watch_row) = PLACES -> sram[watch_bank][watch_row] = issued_ref)
    & (place_of(watch_bank, watch_row) != PLACES
       -> place[watch_bank][place_of(watch_bank, watch_row)].data = issued_ref);

-- Progress: with no input for DRAIN_CYCLES cycles, the lane and its buffers
-- are empty. 6 is the smallest bound that holds, with or without urgent
-- refreshes, because the cycle reserved for a direct refresh write holds a
-- reading head back by one. A liveness property would need no bound but took
-- rumur far longer than five minutes to prove.
invariant "lane drains"
  quiet < DRAIN_CYCLES
  | (!input_reg.valid & !stage_r.valid & !stage_e.valid & !stage_w.valid & !direct_pending
     & forall b: bank_t do
         bank_queue[b].count = 0 & forall k: place_t do !place[b][k].valid end
       end);
