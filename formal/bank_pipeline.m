const
  -- faulty rules, each of which make model must see fail
  FREE_BY_COUNT: false;       -- entry freed DISTANCE cycles after its write
  META_FROM_PENDING: false;   -- meta word built from the youngest pending entry of the set
  RESERVE_AT_READ: true;      -- false: a miss waits at compare for a free entry

  -- the liveness search costs about five times the safety search
  CHECK_DRAIN: false;

  WAYS: 2;
  SETS: 2;
  SET0_KEYS: 3;
  KEYS: 4;
  ENTRIES: 3;
  DISTANCE: 2;
  RESULTS: 3;
  CREDITS: 1;
  HANDLES: 6;

type
  way_t: 0..WAYS-1;
  set_t: 0..SETS-1;
  key_t: 1..KEYS;
  source_t: 0..KEYS;
  entry_t: 1..ENTRIES;
  entry_count_t: 0..ENTRIES;
  link_t: 0..ENTRIES;
  stage_t: 1..DISTANCE;
  result_t: 1..RESULTS;
  result_count_t: 0..RESULTS;
  order_t: 0..DISTANCE+RESULTS;
  credit_t: 0..CREDITS;
  age_t: 0..DISTANCE;
  handle_t: 1..HANDLES;
  handle_map_t: 0..HANDLES;
  grant_t: enum { NO_GRANT, GRANT, REFUSE };
  entry_state_t: enum { WAITING, WRITTEN, REFUSED };
  history_t: enum { UNSEEN, STARTED, STORED };

  way_meta_t: record
    valid: boolean;
    null_handle: boolean;
    handle: handle_t;
  end;

  meta_t: array [way_t] of way_meta_t;

  read_way_t: record
    valid: boolean;
    null_handle: boolean;
    key: key_t;
    handle: handle_t;
  end;

  input_t: record
    full: boolean;
    key: key_t;
    order: order_t;
  end;

  stage_rec_t: record
    full: boolean;
    key: key_t;
    order: order_t;
    data: array [way_t] of read_way_t;
    seen: array [entry_t] of boolean;
  end;

  entry_rec_t: record
    set: set_t;
    key: key_t;
    way: way_t;
    state: entry_state_t;
    handle: handle_t;
    base: meta_t;
    age: age_t;
    source: link_t;
  end;

  result_rec_t: record
    key: key_t;
    order: order_t;
    ready: boolean;
    null_handle: boolean;
    handle: handle_t;
    entry: link_t;
  end;

var
  keys: array [set_t] of array [way_t] of key_t;
  meta: array [set_t] of meta_t;
  round_robin: way_t;
  table: array [entry_t] of entry_rec_t;
  table_count: entry_count_t;
  input: input_t;
  stage: array [stage_t] of stage_rec_t;
  results: array [result_t] of result_rec_t;
  result_count: result_count_t;
  credits: credit_t;
  owner: array [handle_t] of key_t;
  history: array [key_t] of history_t;

function key_set(k: key_t): set_t;
begin
  if k <= SET0_KEYS then
    return 0;
  end;
  return SETS - 1;
end;

function oldest_waiting(): link_t;
begin
  for e: entry_t do
    if e <= table_count then
      if table[e].state = WAITING then
        return e;
      end;
    end;
  end;
  return 0;
end;

function younger_waiting(e: entry_t): boolean;
begin
  for f: entry_t do
    if f > e & f <= table_count then
      if table[f].set = table[e].set & table[f].state = WAITING then
        return true;
      end;
    end;
  end;
  return false;
end;

function held(e: entry_t): boolean;
begin
  for p: stage_t do
    if stage[p].full then
      if stage[p].seen[e] then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a key of set 0 above the first unused one gives the same state after renaming
function key_in_use(k: key_t): boolean;
begin
  if history[k] != UNSEEN then
    return true;
  end;
  if input.full then
    if input.key = k then
      return true;
    end;
  end;
  for p: stage_t do
    if stage[p].full then
      if stage[p].key = k then
        return true;
      end;
      for w: way_t do
        if stage[p].data[w].valid then
          if !isundefined(stage[p].data[w].key) then
            if stage[p].data[w].key = k then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;
  for r: result_t do
    if r <= result_count then
      if results[r].key = k then
        return true;
      end;
    end;
  end;
  return false;
end;

-- dispatch choices that the cycle would certainly discard
function worth_dispatch(k: source_t; g: grant_t): boolean;
var
  reads: entry_count_t;
begin
  if k = 0 then
    return true;
  end;
  if k > 1 & k <= SET0_KEYS then
    if !key_in_use(k - 1) then
      return false;
    end;
  end;
  if !input.full then
    return true;
  end;
  if g = GRANT then
    return false;
  end;
  if stage[DISTANCE].full & result_count = RESULTS then
    return false;
  end;
  reads := 0;
  for p: stage_t do
    if p < DISTANCE & stage[p].full then
      reads := reads + 1;
    end;
  end;
  return !RESERVE_AT_READ | table_count + reads < ENTRIES;
end;

function reads_in_flight(): entry_count_t;
var
  count: entry_count_t;
begin
  count := 0;
  for p: stage_t do
    if stage[p].full then
      count := count + 1;
    end;
  end;
  return count;
end;

function in_flight(): order_t;
var
  count: order_t;
begin
  count := result_count;
  for p: stage_t do
    if stage[p].full then
      count := count + 1;
    end;
  end;
  return count;
end;

function keys_unique(): boolean;
var
  count: array [key_t] of 0..WAYS+ENTRIES;
begin
  for k: key_t do
    count[k] := 0;
  end;
  for s: set_t do
    for w: way_t do
      if meta[s][w].valid then
        if !isundefined(keys[s][w]) then
          count[keys[s][w]] := count[keys[s][w]] + 1;
        end;
      end;
    end;
  end;
  for e: entry_t do
    if e <= table_count then
      if table[e].state = WAITING then
        count[table[e].key] := count[table[e].key] + 1;
      end;
    end;
  end;
  return forall k: key_t do count[k] <= 1 end;
end;

function way_consistent(s: set_t; w: way_t): boolean;
begin
  if !meta[s][w].valid then
    return true;
  end;
  if meta[s][w].null_handle | isundefined(keys[s][w]) then
    return false;
  end;
  if isundefined(owner[meta[s][w].handle]) then
    return false;
  end;
  return owner[meta[s][w].handle] = keys[s][w];
end;

function sets_keep_keys(): boolean;
var
  started: array [set_t] of 0..KEYS;
  present: array [key_t] of boolean;
begin
  for t: set_t do
    started[t] := 0;
  end;
  for k: key_t do
    present[k] := false;
    if history[k] != UNSEEN then
      started[key_set(k)] := started[key_set(k)] + 1;
    end;
  end;
  for t: set_t do
    for w: way_t do
      if meta[t][w].valid then
        if !isundefined(keys[t][w]) then
          present[keys[t][w]] := true;
        end;
      end;
    end;
  end;
  return forall k: key_t do
    history[k] != STORED | started[key_set(k)] > WAYS | present[k]
  end;
end;

-- table compaction
procedure forget_entry(e: entry_t);
begin
  for i: entry_t do
    if i >= e & i < table_count then
      table[i] := table[i + 1];
    end;
  end;
  undefine table[table_count];

  for p: stage_t do
    if stage[p].full then
      for i: entry_t do
        if i >= e & i < table_count then
          stage[p].seen[i] := stage[p].seen[i + 1];
        end;
      end;
      stage[p].seen[table_count] := false;
    end;
  end;

  for r: result_t do
    if r <= result_count then
      if !results[r].ready then
        assert results[r].entry != e "entry freed before its outcome";
        if results[r].entry > e then
          results[r].entry := results[r].entry - 1;
        end;
      end;
    end;
  end;

  if META_FROM_PENDING then
    for i: entry_t do
      if i < table_count then
        if !isundefined(table[i].source) then
          if table[i].source = e then
            table[i].source := 0;
          elsif table[i].source > e then
            table[i].source := table[i].source - 1;
          end;
        end;
      end;
    end;
  end;

  table_count := table_count - 1;
end;

procedure resolve_results(e: entry_t);
begin
  for r: result_t do
    if r <= result_count then
      if !results[r].ready then
        if results[r].entry = e then
          results[r].ready := true;
          undefine results[r].entry;
          if table[e].state = WRITTEN then
            results[r].null_handle := false;
            results[r].handle := table[e].handle;
          else
            results[r].null_handle := true;
          end;
        end;
      end;
    end;
  end;
end;

-- key way and meta word in one port cycle
procedure write_entry(e: entry_t);
var
  h: handle_t;
  found: boolean;
  word: meta_t;
  s: set_t;
  w: way_t;
begin
  found := false;
  for i: handle_t do
    if !found & isundefined(owner[i]) then
      h := i;
      found := true;
    end;
  end;
  assert found "handle pool too small";

  s := table[e].set;
  w := table[e].way;
  owner[h] := table[e].key;
  word := table[e].base;
  if META_FROM_PENDING then
    if table[e].source != 0 then
      if table[table[e].source].state = WRITTEN then
        word := table[table[e].source].base;
      end;
    end;
    undefine table[e].source;
  end;
  word[w].valid := true;
  word[w].null_handle := false;
  word[w].handle := h;

  if meta[s][w].valid then
    cover "valid way replaced" true;
  end;
  meta[s] := word;
  keys[s][w] := table[e].key;
  history[table[e].key] := STORED;

  table[e].state := WRITTEN;
  table[e].handle := h;
  table[e].base := word;
  if FREE_BY_COUNT then
    table[e].age := 0;
  end;

  -- base snooping
  if !META_FROM_PENDING then
    for f: entry_t do
      if f > e & f <= table_count then
        if table[f].set = s & table[f].state = WAITING then
          cover "younger insert snoops a meta write" true;
          table[f].base := word;
        end;
      end;
    end;
  end;

  resolve_results(e);
end;

procedure refuse_entry(e: entry_t);
begin
  table[e].state := REFUSED;
  if FREE_BY_COUNT then
    table[e].age := 0;
  end;
  if younger_waiting(e) then
    cover "refused insert with a younger insert to its set" true;
  end;
  resolve_results(e);
end;

procedure push_result(k: key_t; o: order_t);
begin
  result_count := result_count + 1;
  undefine results[result_count];
  results[result_count].key := k;
  results[result_count].order := o;
end;

procedure compare_stage(var hold: boolean);
var
  k: key_t;
  s: set_t;
  match: link_t;
  sram_hit: boolean;
  hit_way: way_t;
  pending: array [way_t] of boolean;
  base: meta_t;
  source: link_t;
  victim: way_t;
  found: boolean;
  w: way_t;
  n: entry_t;
begin
  hold := false;
  k := stage[DISTANCE].key;
  s := key_set(k);

  if result_count = RESULTS then
    cover "compare held by a full result queue" true;
    hold := true;
    return;
  end;

  -- in-flight check, youngest match wins
  match := 0;
  for e: entry_t do
    if e <= table_count then
      if stage[DISTANCE].seen[e] & table[e].key = k then
        match := e;
      end;
    end;
  end;

  sram_hit := false;
  for v: way_t do
    if stage[DISTANCE].data[v].valid then
      if stage[DISTANCE].data[v].key = k then
        sram_hit := true;
        hit_way := v;
      end;
    end;
  end;

  if match != 0 then
    push_result(k, stage[DISTANCE].order);
    switch table[match].state
    case WAITING:
      cover "hit on a waiting insert" true;
      results[result_count].ready := false;
      results[result_count].entry := match;
    case WRITTEN:
      cover "hit on an insert written after the read" true;
      results[result_count].ready := true;
      results[result_count].null_handle := false;
      results[result_count].handle := table[match].handle;
    case REFUSED:
      cover "hit on a refused insert" true;
      results[result_count].ready := true;
      results[result_count].null_handle := true;
    end;
    return;
  end;

  if sram_hit then
    push_result(k, stage[DISTANCE].order);
    results[result_count].ready := true;
    results[result_count].null_handle := stage[DISTANCE].data[hit_way].null_handle;
    if !stage[DISTANCE].data[hit_way].null_handle then
      results[result_count].handle := stage[DISTANCE].data[hit_way].handle;
    end;
    return;
  end;

  -- miss
  if table_count = ENTRIES then
    assert !RESERVE_AT_READ "miss without a reserved entry";
    hold := true;
    return;
  end;

  for v: way_t do
    pending[v] := false;
  end;
  for e: entry_t do
    if e <= table_count then
      if table[e].set = s & table[e].state = WAITING then
        pending[table[e].way] := true;
      end;
    end;
  end;
  if forall v: way_t do pending[v] end then
    cover "miss held while every way is pending" true;
    hold := true;
    return;
  end;

  -- newest committed meta of the set
  for v: way_t do
    base[v].valid := stage[DISTANCE].data[v].valid;
    if stage[DISTANCE].data[v].valid then
      base[v].null_handle := stage[DISTANCE].data[v].null_handle;
      if !stage[DISTANCE].data[v].null_handle then
        base[v].handle := stage[DISTANCE].data[v].handle;
      end;
    end;
  end;
  source := 0;
  for e: entry_t do
    if e <= table_count then
      if stage[DISTANCE].seen[e] then
        if table[e].state = WRITTEN then
          cover "meta taken from an insert written after the read" true;
          base := table[e].base;
          source := 0;
        elsif META_FROM_PENDING & table[e].state = WAITING then
          base := table[e].base;
          base[table[e].way].valid := true;
          base[table[e].way].null_handle := true;
          undefine base[table[e].way].handle;
          source := e;
        end;
      end;
    end;
  end;

  -- victim among the ways with no insert pending
  found := false;
  for v: way_t do
    if !found & !pending[v] & !base[v].valid then
      victim := v;
      found := true;
    end;
  end;
  if !found then
    w := round_robin;
    for i: way_t do
      if !found & !pending[w] then
        victim := w;
        found := true;
      end;
      w := (w + 1) % WAYS;
    end;
    round_robin := (victim + 1) % WAYS;
  end;

  table_count := table_count + 1;
  n := table_count;
  undefine table[n];
  table[n].set := s;
  table[n].key := k;
  table[n].way := victim;
  table[n].state := WAITING;
  table[n].base := base;
  if history[k] = UNSEEN then
    history[k] := STARTED;
  end;
  if META_FROM_PENDING then
    table[n].source := source;
  end;

  -- lookups already read see the new entry
  for p: stage_t do
    if p < DISTANCE & stage[p].full then
      if key_set(stage[p].key) = s then
        stage[p].seen[n] := true;
      end;
    end;
  end;

  push_result(k, stage[DISTANCE].order);
  results[result_count].ready := false;
  results[result_count].entry := n;
end;

procedure read_issue();
var
  s: set_t;
begin
  s := key_set(input.key);
  undefine stage[1];
  stage[1].full := true;
  stage[1].key := input.key;
  stage[1].order := input.order;
  for w: way_t do
    stage[1].data[w].valid := meta[s][w].valid;
    if meta[s][w].valid then
      stage[1].data[w].null_handle := meta[s][w].null_handle;
      if !meta[s][w].null_handle then
        stage[1].data[w].handle := meta[s][w].handle;
      end;
      if !isundefined(keys[s][w]) then
        stage[1].data[w].key := keys[s][w];
      end;
    end;
  end;
  for e: entry_t do
    stage[1].seen[e] := false;
    if e <= table_count then
      if table[e].set = s & table[e].state = WAITING then
        stage[1].seen[e] := true;
      end;
    end;
  end;
  undefine input;
  input.full := false;
end;

procedure send_result();
begin
  assert results[1].order = 0 "outcome out of lookup order";
  if !results[1].null_handle then
    assert owner[results[1].handle] = results[1].key "outcome carries another key's handle";
  end;
  for r: result_t do
    if r < result_count then
      results[r] := results[r + 1];
    end;
  end;
  undefine results[result_count];
  result_count := result_count - 1;
  credits := credits - 1;

  if input.full then
    input.order := input.order - 1;
  end;
  for p: stage_t do
    if stage[p].full then
      stage[p].order := stage[p].order - 1;
    end;
  end;
  for r: result_t do
    if r <= result_count then
      results[r].order := results[r].order - 1;
    end;
  end;
end;

procedure free_entries();
var
  again: boolean;
begin
  if FREE_BY_COUNT then
    for e: entry_t do
      if e <= table_count then
        if table[e].state != WAITING & table[e].age < DISTANCE then
          table[e].age := table[e].age + 1;
        end;
      end;
    end;
  end;

  again := true;
  while again do
    again := false;
    for e: entry_t do
      if !again & e <= table_count then
        if table[e].state != WAITING & !younger_waiting(e) then
          if FREE_BY_COUNT then
            if table[e].age >= DISTANCE then
              forget_entry(e);
              again := true;
            end;
          elsif !held(e) then
            forget_entry(e);
            again := true;
          end;
        end;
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

procedure number_way(var map: array [handle_t] of handle_map_t; var next: handle_map_t; m: way_meta_t);
begin
  if m.valid then
    if !m.null_handle then
      number_handle(map, next, m.handle);
    end;
  end;
end;

procedure rename_way(map: array [handle_t] of handle_map_t; var m: way_meta_t);
begin
  if m.valid then
    if !m.null_handle then
      m.handle := map[m.handle];
    end;
  end;
end;

procedure rename_handles();
var
  map: array [handle_t] of handle_map_t;
  next: handle_map_t;
  renamed: array [handle_t] of key_t;
begin
  for h: handle_t do
    map[h] := 0;
  end;
  next := 0;

  for s: set_t do
    for w: way_t do
      number_way(map, next, meta[s][w]);
    end;
  end;
  for e: entry_t do
    if e <= table_count then
      if table[e].state = WRITTEN then
        number_handle(map, next, table[e].handle);
      end;
      for w: way_t do
        number_way(map, next, table[e].base[w]);
      end;
    end;
  end;
  for p: stage_t do
    if stage[p].full then
      for w: way_t do
        if stage[p].data[w].valid then
          if !stage[p].data[w].null_handle then
            number_handle(map, next, stage[p].data[w].handle);
          end;
        end;
      end;
    end;
  end;
  for r: result_t do
    if r <= result_count then
      if results[r].ready & !results[r].null_handle then
        number_handle(map, next, results[r].handle);
      end;
    end;
  end;

  if forall h: handle_t do map[h] = 0 | map[h] = h end then
    for h: handle_t do
      if h > next then
        undefine owner[h];
      end;
    end;
    return;
  end;

  for h: handle_t do
    if map[h] != 0 then
      renamed[map[h]] := owner[h];
    end;
  end;
  undefine owner;
  for h: handle_t do
    if h <= next then
      owner[h] := renamed[h];
    end;
  end;

  for s: set_t do
    for w: way_t do
      rename_way(map, meta[s][w]);
    end;
  end;
  for e: entry_t do
    if e <= table_count then
      if table[e].state = WRITTEN then
        table[e].handle := map[table[e].handle];
      end;
      for w: way_t do
        rename_way(map, table[e].base[w]);
      end;
    end;
  end;
  for p: stage_t do
    if stage[p].full then
      for w: way_t do
        if stage[p].data[w].valid then
          if !stage[p].data[w].null_handle then
            stage[p].data[w].handle := map[stage[p].data[w].handle];
          end;
        end;
      end;
    end;
  end;
  for r: result_t do
    if r <= result_count then
      if results[r].ready & !results[r].null_handle then
        results[r].handle := map[results[r].handle];
      end;
    end;
  end;
end;

-- keys of set 0 renumbered by first use, as they are interchangeable
procedure number_key(var map: array [key_t] of source_t; var next: source_t; k: key_t);
begin
  if k <= SET0_KEYS then
    if map[k] = 0 then
      next := next + 1;
      map[k] := next;
    end;
  end;
end;

function renamed_key(map: array [key_t] of source_t; k: key_t): key_t;
begin
  if k <= SET0_KEYS then
    return map[k];
  end;
  return k;
end;

procedure rename_keys();
var
  map: array [key_t] of source_t;
  next: source_t;
  renamed: array [key_t] of history_t;
begin
  for k: key_t do
    map[k] := 0;
  end;
  next := 0;

  for w: way_t do
    if !isundefined(keys[0][w]) then
      number_key(map, next, keys[0][w]);
    end;
  end;
  for e: entry_t do
    if e <= table_count then
      number_key(map, next, table[e].key);
    end;
  end;
  for p: stage_t do
    if stage[p].full then
      number_key(map, next, stage[p].key);
      for w: way_t do
        if stage[p].data[w].valid then
          if !isundefined(stage[p].data[w].key) then
            number_key(map, next, stage[p].data[w].key);
          end;
        end;
      end;
    end;
  end;
  for r: result_t do
    if r <= result_count then
      number_key(map, next, results[r].key);
    end;
  end;
  if input.full then
    number_key(map, next, input.key);
  end;
  for k: key_t do
    if history[k] = STORED then
      number_key(map, next, k);
    end;
  end;
  for k: key_t do
    if history[k] = STARTED then
      number_key(map, next, k);
    end;
  end;
  for k: key_t do
    number_key(map, next, k);
  end;

  if forall k: key_t do k > SET0_KEYS | map[k] = k end then
    return;
  end;

  for k: key_t do
    renamed[renamed_key(map, k)] := history[k];
  end;
  history := renamed;

  for w: way_t do
    if !isundefined(keys[0][w]) then
      keys[0][w] := map[keys[0][w]];
    end;
  end;
  for e: entry_t do
    if e <= table_count then
      table[e].key := renamed_key(map, table[e].key);
    end;
  end;
  for p: stage_t do
    if stage[p].full then
      stage[p].key := renamed_key(map, stage[p].key);
      for w: way_t do
        if stage[p].data[w].valid then
          if !isundefined(stage[p].data[w].key) then
            stage[p].data[w].key := renamed_key(map, stage[p].data[w].key);
          end;
        end;
      end;
    end;
  end;
  for r: result_t do
    if r <= result_count then
      results[r].key := renamed_key(map, results[r].key);
    end;
  end;
  if input.full then
    input.key := renamed_key(map, input.key);
  end;
  for h: handle_t do
    if !isundefined(owner[h]) then
      owner[h] := renamed_key(map, owner[h]);
    end;
  end;
end;

startstate
begin
  undefine keys;
  for s: set_t do
    for w: way_t do
      undefine meta[s][w];
      meta[s][w].valid := false;
    end;
  end;
  round_robin := 0;
  undefine table;
  table_count := 0;
  undefine input;
  input.full := false;
  for p: stage_t do
    undefine stage[p];
    stage[p].full := false;
  end;
  undefine results;
  result_count := 0;
  credits := CREDITS;
  undefine owner;
  for k: key_t do
    history[k] := UNSEEN;
  end;
end;

-- one clock cycle, with the environment's choices as rule parameters
ruleset lookup: source_t do
ruleset grant: grant_t do
ruleset credit_return: boolean do
rule "cycle"
  (grant = NO_GRANT | oldest_waiting() != 0) &
  worth_dispatch(lookup, grant) &
  (!credit_return | credits < CREDITS)
==>
var
  busy: boolean;
  hold: boolean;
begin
  -- grant of the oldest request
  busy := false;
  if grant = GRANT then
    write_entry(oldest_waiting());
    busy := true;
  elsif grant = REFUSE then
    refuse_entry(oldest_waiting());
  end;

  -- compare stage
  hold := false;
  if stage[DISTANCE].full then
    compare_stage(hold);
  end;
  if hold then
    for p: stage_t do
      if p < DISTANCE & stage[p].full then
        cover "lookup held between read and compare" true;
      end;
    end;
  end;

  -- sram pipeline and read issue
  if !hold then
    for i: 1..DISTANCE-1 do
      stage[DISTANCE - i + 1] := stage[DISTANCE - i];
    end;
    undefine stage[1];
    stage[1].full := false;
    if input.full & !busy then
      if !RESERVE_AT_READ | table_count + reads_in_flight() < ENTRIES then
        read_issue();
      else
        cover "read held for a table entry" true;
      end;
    end;
  end;
  if lookup != 0 then
    assume !input.full;
  end;

  -- outcome port
  if result_count > 0 then
    if results[1].ready & credits > 0 then
      send_result();
    end;
  end;
  if credit_return then
    credits := credits + 1;
  end;

  free_entries();

  -- dispatch into the input register
  if lookup != 0 then
    input.full := true;
    input.key := lookup;
    input.order := in_flight();
  end;

  rename_keys();
  rename_handles();
end;
end;
end;
end;

invariant "no second copy of a key"
  keys_unique();

invariant "meta handle belongs to the key of its way"
  forall s: set_t do forall w: way_t do way_consistent(s, w) end end;

invariant "inserted keys stay while the set has room"
  sets_keep_keys();

liveness "bank can drain"
  !CHECK_DRAIN |
  !input.full & result_count = 0 & table_count = 0 &
  forall p: stage_t do !stage[p].full end;
