const
  -- faulty rules, each of which make model must see fail
  COUNT_AFTER_ERROR: false;     -- OKAY counter runs on after a failed write
  SHARED_COUNT: false;          -- every OKAY counted against both banks
  SEND_WITHOUT_CREDIT: false;   -- outcome sent while the bank holds no result credit

  BANKS: 2;
  SLOTS: 4;
  BANK_FIFO: 1;
  RESULT_FIFO: 2;
  WRITE_BUFFER: 1;
  OUTSTANDING: 2;
  PATCHES: 2;
  HANDLES: 8;
  AHEAD: 8;

type
  bank_t: 0..BANKS-1;
  slot_t: 1..SLOTS;
  slot_count_t: 0..SLOTS;
  order_t: 0..SLOTS+PATCHES-1;
  result_t: 1..RESULT_FIFO;
  result_count_t: 0..RESULT_FIFO;
  write_t: 1..OUTSTANDING;
  write_count_t: 0..OUTSTANDING;
  patch_t: 1..PATCHES;
  patch_count_t: 0..PATCHES;
  handle_t: 1..HANDLES;
  handle_map_t: 0..HANDLES;
  ahead_t: 0..AHEAD;
  dispatch_credit_t: 0..BANK_FIFO;
  result_credit_t: 0..RESULT_FIFO;
  write_credit_t: 0..WRITE_BUFFER;
  lookup_kind_t: enum { INSERT, REFUSED, HIT_IN_FLIGHT, HIT_STORED };
  write_state_t: enum { PENDING, OKAY, FAILED };

  slot_rec_t: record
    bad_length: boolean;
    bank: bank_t;
    order: order_t;
  end;

  lookup_rec_t: record
    full: boolean;
    order: order_t;
  end;

  -- ahead is the write number less the bank's OKAY count, held at 0 once reached
  outcome_rec_t: record
    full: boolean;
    order: order_t;
    null_handle: boolean;
    handle: handle_t;
    ahead: ahead_t;
  end;

  stored_rec_t: record
    valid: boolean;
    handle: handle_t;
    ahead: ahead_t;
  end;

  write_rec_t: record
    full: boolean;
    handle: handle_t;
  end;

  axi_rec_t: record
    bank: bank_t;
    handle: handle_t;
  end;

  patch_rec_t: record
    order: order_t;
    null_handle: boolean;
    bank: bank_t;
    handle: handle_t;
    ahead: ahead_t;
  end;

var
  write_error: boolean;
  slots: array [slot_t] of slot_rec_t;
  slot_count: slot_count_t;
  dispatch_credits: array [bank_t] of dispatch_credit_t;
  lookups: array [bank_t] of lookup_rec_t;
  stored: array [bank_t] of stored_rec_t;
  written: array [bank_t] of ahead_t;
  frozen: array [bank_t] of boolean;
  outcome: array [bank_t] of outcome_rec_t;
  result_credits: array [bank_t] of result_credit_t;
  results: array [bank_t] of array [result_t] of outcome_rec_t;
  result_count: array [bank_t] of result_count_t;
  bank_write: array [bank_t] of write_rec_t;
  write_credits: array [bank_t] of write_credit_t;
  write_buffer: array [bank_t] of write_rec_t;
  axi: array [write_t] of axi_rec_t;
  axi_count: write_count_t;
  patches: array [patch_t] of patch_rec_t;
  patch_count: patch_count_t;
  status: array [handle_t] of write_state_t;

function in_flight(): order_t;
begin
  return slot_count + patch_count;
end;

function idle(): boolean;
begin
  if slot_count > 0 | patch_count > 0 | axi_count > 0 then
    return false;
  end;
  for b: bank_t do
    if lookups[b].full | outcome[b].full | result_count[b] > 0 then
      return false;
    end;
    if bank_write[b].full | write_buffer[b].full then
      return false;
    end;
  end;
  return true;
end;

function new_handle(): handle_t;
begin
  for h: handle_t do
    if isundefined(status[h]) then
      return h;
    end;
  end;
  error "handle pool too small";
end;

procedure count_okay(b: bank_t);
begin
  assert written[b] > 0 "OKAY counted with no write of the bank";
  written[b] := written[b] - 1;
  if stored[b].valid & stored[b].ahead > 0 then
    stored[b].ahead := stored[b].ahead - 1;
  end;
  if outcome[b].full & !outcome[b].null_handle then
    if outcome[b].ahead > 0 then
      outcome[b].ahead := outcome[b].ahead - 1;
    end;
  end;
  for r: result_t do
    if r <= result_count[b] then
      if !results[b][r].null_handle & results[b][r].ahead > 0 then
        results[b][r].ahead := results[b][r].ahead - 1;
      end;
    end;
  end;
  for p: patch_t do
    if p <= patch_count then
      if !patches[p].null_handle & patches[p].bank = b & patches[p].ahead > 0 then
        patches[p].ahead := patches[p].ahead - 1;
      end;
    end;
  end;
end;

-- handles renumbered by first use, so that states differing only in handle names are one state
procedure number_handle(var map: array [handle_t] of handle_map_t; var next: handle_map_t; h: handle_t);
begin
  if map[h] = 0 then
    next := next + 1;
    map[h] := next;
  end;
end;

procedure rename_handles();
var
  map: array [handle_t] of handle_map_t;
  next: handle_map_t;
  renamed: array [handle_t] of write_state_t;
begin
  for h: handle_t do
    map[h] := 0;
  end;
  next := 0;

  for b: bank_t do
    if stored[b].valid then
      number_handle(map, next, stored[b].handle);
    end;
    if bank_write[b].full then
      number_handle(map, next, bank_write[b].handle);
    end;
    if write_buffer[b].full then
      number_handle(map, next, write_buffer[b].handle);
    end;
    if outcome[b].full & !outcome[b].null_handle then
      number_handle(map, next, outcome[b].handle);
    end;
    for r: result_t do
      if r <= result_count[b] then
        if !results[b][r].null_handle then
          number_handle(map, next, results[b][r].handle);
        end;
      end;
    end;
  end;
  for w: write_t do
    if w <= axi_count then
      number_handle(map, next, axi[w].handle);
    end;
  end;
  for p: patch_t do
    if p <= patch_count then
      if !patches[p].null_handle then
        number_handle(map, next, patches[p].handle);
      end;
    end;
  end;

  if forall h: handle_t do map[h] = 0 | map[h] = h end then
    for h: handle_t do
      if h > next then
        undefine status[h];
      end;
    end;
    return;
  end;

  undefine renamed;
  for h: handle_t do
    if map[h] != 0 then
      renamed[map[h]] := status[h];
    end;
  end;
  status := renamed;

  for b: bank_t do
    if stored[b].valid then
      stored[b].handle := map[stored[b].handle];
    end;
    if bank_write[b].full then
      bank_write[b].handle := map[bank_write[b].handle];
    end;
    if write_buffer[b].full then
      write_buffer[b].handle := map[write_buffer[b].handle];
    end;
    if outcome[b].full & !outcome[b].null_handle then
      outcome[b].handle := map[outcome[b].handle];
    end;
    for r: result_t do
      if r <= result_count[b] then
        if !results[b][r].null_handle then
          results[b][r].handle := map[results[b][r].handle];
        end;
      end;
    end;
  end;
  for w: write_t do
    if w <= axi_count then
      axi[w].handle := map[axi[w].handle];
    end;
  end;
  for p: patch_t do
    if p <= patch_count then
      if !patches[p].null_handle then
        patches[p].handle := map[patches[p].handle];
      end;
    end;
  end;
end;

startstate
begin
  write_error := false;
  undefine slots;
  slot_count := 0;
  for b: bank_t do
    dispatch_credits[b] := BANK_FIFO;
    undefine lookups[b];
    lookups[b].full := false;
    undefine stored[b];
    stored[b].valid := false;
    written[b] := 0;
    frozen[b] := false;
    undefine outcome[b];
    outcome[b].full := false;
    result_credits[b] := RESULT_FIFO;
    undefine results[b];
    result_count[b] := 0;
    undefine bank_write[b];
    bank_write[b].full := false;
    write_credits[b] := WRITE_BUFFER;
    undefine write_buffer[b];
    write_buffer[b].full := false;
  end;
  undefine axi;
  axi_count := 0;
  undefine patches;
  patch_count := 0;
  undefine status;
end;

-- field stream, stopped by a write error
ruleset b: bank_t do
ruleset bad_length: boolean do
rule "field accepted"
  !write_error & slot_count < SLOTS & (bad_length | dispatch_credits[b] > 0) &
  (!bad_length | b = 0)
==>
begin
  slot_count := slot_count + 1;
  slots[slot_count].bad_length := bad_length;
  slots[slot_count].order := in_flight() - 1;
  if !bad_length then
    slots[slot_count].bank := b;
    assert !lookups[b].full "lookup into a full bank FIFO";
    lookups[b].full := true;
    lookups[b].order := slots[slot_count].order;
    dispatch_credits[b] := dispatch_credits[b] - 1;
  end;
end;
end;
end;

-- bank, abstracted to the outcome and write number of each lookup in its order
ruleset b: bank_t do
ruleset kind: lookup_kind_t do
rule "lookup"
  lookups[b].full & !outcome[b].full &
  (kind != INSERT | !bank_write[b].full) &
  (kind = INSERT | kind = REFUSED | stored[b].valid)
==>
var
  h: handle_t;
begin
  outcome[b].full := true;
  outcome[b].order := lookups[b].order;
  undefine lookups[b];
  lookups[b].full := false;
  assert dispatch_credits[b] < BANK_FIFO "dispatch credit with no lookup taken";
  dispatch_credits[b] := dispatch_credits[b] + 1;

  switch kind
  case INSERT:
    h := new_handle();
    status[h] := PENDING;
    assert written[b] < AHEAD "write numbers beyond the model's range";
    written[b] := written[b] + 1;
    bank_write[b].full := true;
    bank_write[b].handle := h;
    stored[b].valid := true;
    stored[b].handle := h;
    stored[b].ahead := written[b];
    outcome[b].null_handle := false;
    outcome[b].handle := h;
    outcome[b].ahead := written[b];
  case REFUSED:
    outcome[b].null_handle := true;
  case HIT_IN_FLIGHT:
    outcome[b].null_handle := false;
    outcome[b].handle := stored[b].handle;
    outcome[b].ahead := stored[b].ahead;
  case HIT_STORED:
    outcome[b].null_handle := false;
    outcome[b].handle := stored[b].handle;
    outcome[b].ahead := written[b];
  end;

  rename_handles();
end;
end;
end;

ruleset b: bank_t do
rule "outcome sent"
  outcome[b].full & (result_credits[b] > 0 | SEND_WITHOUT_CREDIT)
==>
begin
  if result_count[b] = RESULT_FIFO - 1 & slot_count = SLOTS then
    cover "last result FIFO entry filled while the slot FIFO is full" true;
  end;
  assert result_count[b] < RESULT_FIFO "outcome arrives at a full result FIFO";
  result_count[b] := result_count[b] + 1;
  results[b][result_count[b]] := outcome[b];
  undefine outcome[b];
  outcome[b].full := false;
  if result_credits[b] > 0 then
    result_credits[b] := result_credits[b] - 1;
  end;

  rename_handles();
end;
end;

-- arena writes
ruleset b: bank_t do
rule "write sent"
  bank_write[b].full & write_credits[b] > 0
==>
begin
  assert !write_buffer[b].full "write arrives at a full write buffer";
  write_buffer[b] := bank_write[b];
  undefine bank_write[b];
  bank_write[b].full := false;
  write_credits[b] := write_credits[b] - 1;

  rename_handles();
end;
end;

ruleset b: bank_t do
rule "write issued"
  write_buffer[b].full & axi_count < OUTSTANDING
==>
begin
  axi_count := axi_count + 1;
  axi[axi_count].bank := b;
  axi[axi_count].handle := write_buffer[b].handle;
  undefine write_buffer[b];
  write_buffer[b].full := false;
  assert write_credits[b] < WRITE_BUFFER "write credit with no write taken";
  write_credits[b] := write_credits[b] + 1;

  rename_handles();
end;
end;

ruleset okay: boolean do
rule "write response"
  axi_count > 0
==>
var
  b: bank_t;
begin
  b := axi[1].bank;
  if okay then
    status[axi[1].handle] := OKAY;
  else
    status[axi[1].handle] := FAILED;
    write_error := true;
  end;
  for w: write_t do
    if w < axi_count then
      axi[w] := axi[w + 1];
    end;
  end;
  undefine axi[axi_count];
  axi_count := axi_count - 1;

  if !okay & patch_count > 0 then
    cover "write fails while patches wait" true;
  end;
  if okay & (!frozen[b] | COUNT_AFTER_ERROR) then
    if SHARED_COUNT then
      for other: bank_t do
        if written[other] > 0 then
          count_okay(other);
        end;
      end;
    else
      count_okay(b);
    end;
  end;
  if !okay then
    frozen[b] := true;
  end;

  rename_handles();
end;
end;

-- reassembler
rule "patch queued"
  slot_count > 0 & patch_count < PATCHES &
  (slots[1].bad_length | result_count[slots[1].bank] > 0)
==>
var
  b: bank_t;
begin
  patch_count := patch_count + 1;
  undefine patches[patch_count];
  patches[patch_count].order := slots[1].order;
  if slots[1].bad_length then
    patches[patch_count].null_handle := true;
  else
    b := slots[1].bank;
    assert results[b][1].order = slots[1].order "outcome paired with another field";
    patches[patch_count].null_handle := results[b][1].null_handle;
    if !results[b][1].null_handle then
      patches[patch_count].bank := b;
      patches[patch_count].handle := results[b][1].handle;
      patches[patch_count].ahead := results[b][1].ahead;
    end;
    for r: result_t do
      if r < result_count[b] then
        results[b][r] := results[b][r + 1];
      end;
    end;
    undefine results[b][result_count[b]];
    result_count[b] := result_count[b] - 1;
    assert result_credits[b] < RESULT_FIFO "result credit with no outcome taken";
    result_credits[b] := result_credits[b] + 1;
  end;

  for s: slot_t do
    if s < slot_count then
      slots[s] := slots[s + 1];
    end;
  end;
  undefine slots[slot_count];
  slot_count := slot_count - 1;

  rename_handles();
end;

-- patch stream, the sink takes a patch whenever this rule fires
rule "patch sent"
  patch_count > 0 &
  (patches[1].null_handle | patches[1].ahead = 0)
==>
begin
  assert patches[1].order = 0 "patch out of arrival order";
  if write_error then
    cover "patch ahead of the failed write leaves after the error" true;
  end;
  if !patches[1].null_handle then
    assert status[patches[1].handle] != FAILED "patch carries the handle of a failed write";
    assert status[patches[1].handle] = OKAY "patch carries a handle whose write has not returned OKAY";
  end;

  for p: patch_t do
    if p < patch_count then
      patches[p] := patches[p + 1];
    end;
  end;
  undefine patches[patch_count];
  patch_count := patch_count - 1;

  for s: slot_t do
    if s <= slot_count then
      slots[s].order := slots[s].order - 1;
    end;
  end;
  for b: bank_t do
    if lookups[b].full then
      lookups[b].order := lookups[b].order - 1;
    end;
    if outcome[b].full then
      outcome[b].order := outcome[b].order - 1;
    end;
    for r: result_t do
      if r <= result_count[b] then
        results[b][r].order := results[b][r].order - 1;
      end;
    end;
  end;
  for p: patch_t do
    if p <= patch_count then
      patches[p].order := patches[p].order - 1;
    end;
  end;

  rename_handles();
end;

cover "patch waits for its write response"
  patch_count > 0 & !patches[1].null_handle & patches[1].ahead > 0;

cover "outcome waits for a result credit"
  exists b: bank_t do outcome[b].full & result_credits[b] = 0 end;

cover "hit waits on a write of an earlier field"
  exists p: patch_t do p <= patch_count & !patches[p].null_handle & patches[p].ahead > 0 &
    exists q: patch_t do q < p & !patches[q].null_handle & patches[q].handle = patches[p].handle end end;

liveness "patch stream drains unless a write failed"
  write_error | idle();
