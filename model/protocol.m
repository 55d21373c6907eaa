-- keys of one set, so every lookup collides
const
  KEYS: 3;
  WAYS: 2;
  ENTRIES: 2;
  TAGS: 4;
  WINDOW: 4;
  CREDITS: 3;
  FAULT: 0;

-- A FAULT other than 0 leaves out one rule of the design. run_models.sh runs
-- each of them and requires the check named there to stop it.

type
  key_t: scalarset(KEYS);
  tag_t: scalarset(TAGS);
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  fill_id_t: 0..ENTRIES;
  count_t: 0..TAGS;
  window_t: 0..WINDOW;
  queue_t: 0..CREDITS;

  row_t: record
    known: boolean;
    key: key_t;
  end;

  line_state_t: enum { INVALID, PENDING, VALID };

  line_t: record
    state: line_state_t;
    key: key_t;
    owner: entry_t;
    row: row_t;
  end;

  entry_state_t: enum { FREE, QUEUED, ISSUED };

  entry_rec_t: record
    state: entry_state_t;
    key: key_t;
    admitted: boolean;
    way: way_t;
    head: tag_t;
    tail: tag_t;
    length: count_t;
  end;

  op_kind_t: enum { LOOKUP, FILL };

  op_t: record
    kind: op_kind_t;
    key: key_t;
    tag: tag_t;
    id: fill_id_t;
    row: row_t;
    issued: boolean;
    length: count_t;
  end;

  response_t: record
    tag: tag_t;
    hit: boolean;
    row: row_t;
  end;

  replay_t: record
    active: boolean;
    tag: tag_t;
    left: count_t;
    row: row_t;
  end;

  request_t: record
    busy: boolean;
    key: key_t;
  end;

  lookup_t: record
    busy: boolean;
    key: key_t;
    hit: boolean;
  end;

var
  -- slice
  lines: array [way_t] of line_t;
  entries: array [entry_t] of entry_rec_t;
  next_tag: array [tag_t] of tag_t;
  pipe: array [0..WINDOW-1] of op_t;
  pipe_count: window_t;
  replay: replay_t;
  responses: array [0..CREDITS-1] of response_t;
  response_count: queue_t;
  miss_queue: array [entry_t] of entry_t;
  miss_count: 0..ENTRIES;
  fill_error: boolean;

  -- fabric, one outstanding request per miss ID
  fabric: array [entry_t] of request_t;

  -- tile, with its outstanding lookups in transfer order
  lookups: array [tag_t] of lookup_t;
  order: array [0..TAGS-1] of tag_t;
  order_count: count_t;

  resets_left: 0..1;

-- queues

procedure push_op(op: op_t);
begin
  assert pipe_count < WINDOW "pipeline window overflow";
  pipe[pipe_count] := op;
  pipe_count := pipe_count + 1;
end;

procedure pop_op();
begin
  for i := 1 to WINDOW - 1 do
    if i < pipe_count then
      pipe[i - 1] := pipe[i];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

procedure push_response(tag: tag_t; hit: boolean; row: row_t);
begin
  assert response_count < CREDITS "response queue overflow";
  responses[response_count].tag := tag;
  responses[response_count].hit := hit;
  responses[response_count].row := row;
  response_count := response_count + 1;
end;

procedure pop_response();
begin
  for i := 1 to CREDITS - 1 do
    if i < response_count then
      responses[i - 1] := responses[i];
    end;
  end;
  response_count := response_count - 1;
  undefine responses[response_count];
end;

procedure push_miss(e: entry_t);
begin
  assert miss_count < ENTRIES "miss queue overflow";
  miss_queue[miss_count] := e;
  miss_count := miss_count + 1;
end;

procedure pop_miss();
begin
  for i := 1 to ENTRIES - 1 do
    if i < miss_count then
      miss_queue[i - 1] := miss_queue[i];
    end;
  end;
  miss_count := miss_count - 1;
  undefine miss_queue[miss_count];
end;

procedure remove_order(t: tag_t);
var found: boolean;
begin
  found := false;
  for i := 0 to TAGS - 1 do
    if i < order_count then
      if found then
        order[i - 1] := order[i];
      elsif order[i] = t then
        found := true;
      end;
    end;
  end;
  assert found "answered lookup is not outstanding";
  order_count := order_count - 1;
  undefine order[order_count];
end;

-- handshake conditions

function lookups_in_pipe(): window_t;
var n: window_t;
begin
  n := 0;
  for i := 0 to WINDOW - 1 do
    if i < pipe_count then
      if pipe[i].kind = LOOKUP then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function fill_in_pipe(): boolean;
begin
  for i := 0 to WINDOW - 1 do
    if i < pipe_count then
      if pipe[i].kind = FILL then
        return true;
      end;
    end;
  end;
  return false;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function credit_free(): boolean;
begin
  return response_count + pipe_count < CREDITS;
end;

function lookup_ready(): boolean;
begin
  return pipe_count < WINDOW
       & credit_free()
       & free_entries() > lookups_in_pipe();
end;

function fill_ready(): boolean;
begin
  if FAULT = 4 then
    return pipe_count < WINDOW & !fill_in_pipe() & !replay.active;
  end;
  return pipe_count < WINDOW
       & credit_free()
       & !fill_in_pipe()
       & !replay.active;
end;

-- slice state

function valid_way(k: key_t): 0..WAYS;
begin
  for w: way_t do
    if lines[w].state = VALID & lines[w].key = k then
      return w;
    end;
  end;
  return WAYS;
end;

function pending_way(k: key_t): 0..WAYS;
begin
  for w: way_t do
    if lines[w].state = PENDING & lines[w].key = k then
      return w;
    end;
  end;
  return WAYS;
end;

function entry_of(k: key_t): 0..ENTRIES;
begin
  for e: entry_t do
    if entries[e].state != FREE & entries[e].key = k then
      return e;
    end;
  end;
  return ENTRIES;
end;

function lowest_free(): 0..ENTRIES;
begin
  for e: entry_t do
    if entries[e].state = FREE then
      return e;
    end;
  end;
  return ENTRIES;
end;

function lowest_invalid(): 0..WAYS;
begin
  for w: way_t do
    if lines[w].state = INVALID then
      return w;
    end;
  end;
  return WAYS;
end;

function row_of(k: key_t): row_t;
var r: row_t;
begin
  r.known := true;
  r.key := k;
  return r;
end;

procedure clear_line(w: way_t);
begin
  undefine lines[w];
  lines[w].state := INVALID;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := FREE;
end;

-- the head operation leaves the window at L5; the victim way and the admission
-- are free choices of the checker because the sketch and pseudo-LRU are in the
-- pipeline model
function miss_choice(w: way_t; admit: boolean): boolean;
var k: key_t; invalid: 0..WAYS;
begin
  if pipe_count = 0 then
    return false;
  end;
  if pipe[0].kind = LOOKUP then
    k := pipe[0].key;
    if valid_way(k) = WAYS & entry_of(k) = ENTRIES then
      invalid := lowest_invalid();
      if invalid != WAYS then
        return w = invalid & admit;
      end;
      return true;
    end;
  end;
  return w = 0 & !admit;
end;

procedure do_lookup(k: key_t; t: tag_t; w: way_t; admit: boolean);
var hit_way: 0..WAYS; pend_way: 0..WAYS; e: 0..ENTRIES; old: entry_t;
begin
  hit_way := valid_way(k);
  pend_way := pending_way(k);
  e := entry_of(k);

  if hit_way != WAYS then
    cover "hit" true;
    lookups[t].hit := true;
    push_response(t, true, lines[hit_way].row);

  elsif e != ENTRIES then
    if pend_way != WAYS then
      assert lines[pend_way].owner = e "pending line owned by another entry";
    end;
    cover "merge ahead of the entry's accepted fill"
      exists i: 0..WINDOW-1 do i < pipe_count & pipe[i].kind = FILL & pipe[i].id = e end;
    next_tag[entries[e].tail] := t;
    entries[e].tail := t;
    entries[e].length := entries[e].length + 1;

  else
    if pend_way != WAYS then
      error "pending line without a miss entry";
    end;
    e := lowest_free();
    if e = ENTRIES then
      error "miss with no free entry";
    end;
    entries[e].state := QUEUED;
    entries[e].key := k;
    entries[e].head := t;
    entries[e].tail := t;
    entries[e].length := 1;
    entries[e].admitted := admit;
    push_miss(e);
    if admit then
      if lines[w].state = PENDING then
        cover "pending line replaced" true;
        old := lines[w].owner;
        assert entries[old].state != FREE & entries[old].key = lines[w].key
          "replaced pending line has no owner";
        entries[old].admitted := false;
        undefine entries[old].way;
      end;
      entries[e].way := w;
      undefine lines[w];
      lines[w].state := PENDING;
      lines[w].key := k;
      lines[w].owner := e;
    end;
  end;
end;

procedure do_fill(op: op_t);
var e: entry_t; w: way_t; length: count_t; issued: boolean;
begin
  issued := op.issued;
  if FAULT = 5 then
    issued := op.id != ENTRIES;
    if issued then
      issued := entries[op.id].state = ISSUED;
    end;
  end;
  if !issued then
    cover "fill discarded" true;
    cover "fill discarded although its ID was sent after the fill was taken"
      op.id != ENTRIES & entries[op.id].state = ISSUED;
    fill_error := true;
    return;
  end;
  e := op.id;
  assert entries[e].state = ISSUED "served fill's entry is no longer issued";

  if entries[e].admitted then
    w := entries[e].way;
    assert lines[w].state = PENDING & lines[w].owner = e & lines[w].key = entries[e].key
      "admitted entry does not own its line";
    lines[w].state := VALID;
    undefine lines[w].owner;
    lines[w].row := op.row;
  end;

  length := entries[e].length;
  if FAULT = 1 then
    length := op.length;
  end;
  push_response(entries[e].head, false, op.row);
  if length > 1 then
    replay.active := true;
    replay.tag := next_tag[entries[e].head];
    replay.left := length - 1;
    replay.row := op.row;
  end;
  undefine next_tag[entries[e].head];
  clear_entry(e);
end;

procedure core_reset();
begin
  if FAULT != 3 then
    for w: way_t do
      clear_line(w);
    end;
  end;
  for e: entry_t do
    clear_entry(e);
  end;
  undefine next_tag;
  undefine pipe;
  pipe_count := 0;
  undefine replay;
  replay.active := false;
  undefine responses;
  response_count := 0;
  undefine miss_queue;
  miss_count := 0;
  fill_error := false;
  if FAULT != 2 then
    for e: entry_t do
      undefine fabric[e];
      fabric[e].busy := false;
    end;
  end;
  for t: tag_t do
    undefine lookups[t];
    lookups[t].busy := false;
  end;
  undefine order;
  order_count := 0;
end;

startstate "power-up"
begin
  undefine lines;
  for w: way_t do
    lines[w].state := INVALID;
  end;
  for e: entry_t do
    undefine fabric[e];
    fabric[e].busy := false;
  end;
  core_reset();
  resets_left := 1;
end;

-- tile

ruleset t: tag_t; k: key_t do
  rule "lookup transferred"
    !lookups[t].busy & lookup_ready()
  ==>
  var op: op_t;
  begin
    lookups[t].busy := true;
    lookups[t].key := k;
    lookups[t].hit := false;
    order[order_count] := t;
    order_count := order_count + 1;
    undefine op;
    op.kind := LOOKUP;
    op.key := k;
    op.tag := t;
    push_op(op);
  end;
end;

rule "response transferred"
  response_count > 0
==>
var r: response_t; older: boolean;
begin
  r := responses[0];
  pop_response();
  if !lookups[r.tag].busy then
    error "response for a tag with no lookup";
  end;
  if !r.row.known then
    error "response carries a discarded fill's row";
  end;
  if r.row.key != lookups[r.tag].key then
    error "response carries another key's row";
  end;
  if r.hit != lookups[r.tag].hit then
    error "response hit flag differs from the lookup's outcome";
  end;
  if r.hit then
    older := true;
    for i := 0 to TAGS - 1 do
      if i < order_count & older then
        if order[i] = r.tag then
          older := false;
        elsif lookups[order[i]].hit then
          error "hit response overtakes an older hit";
        end;
      end;
    end;
  end;
  remove_order(r.tag);
  undefine lookups[r.tag];
  lookups[r.tag].busy := false;
end;

-- slice

ruleset w: way_t; admit: boolean do
  rule "operation decided at L5"
    miss_choice(w, admit)
  ==>
  var op: op_t;
  begin
    op := pipe[0];
    pop_op();
    if op.kind = LOOKUP then
      do_lookup(op.key, op.tag, w, admit);
    else
      do_fill(op);
    end;
  end;
end;

rule "replay slot"
  replay.active & credit_free()
==>
var t: tag_t;
begin
  t := replay.tag;
  cover "replay" true;
  push_response(t, false, replay.row);
  replay.left := replay.left - 1;
  if replay.left = 0 then
    undefine replay;
    replay.active := false;
  else
    replay.tag := next_tag[t];
  end;
  undefine next_tag[t];
end;

rule "miss request transferred"
  miss_count > 0
==>
var e: entry_t;
begin
  e := miss_queue[0];
  pop_miss();
  if entries[e].state != QUEUED then
    error "miss request for an entry that is not waiting";
  end;
  if fabric[e].busy then
    error "miss ID already outstanding at the fabric";
  end;
  entries[e].state := ISSUED;
  fabric[e].busy := true;
  fabric[e].key := entries[e].key;
end;

-- fabric

ruleset e: entry_t do
  rule "fill transferred"
    fabric[e].busy & fill_ready()
  ==>
  var op: op_t;
  begin
    undefine op;
    op.kind := FILL;
    op.id := e;
    op.row := row_of(fabric[e].key);
    op.issued := entries[e].state = ISSUED;
    if FAULT = 1 & entries[e].state != FREE then
      op.length := entries[e].length;
    end;
    undefine fabric[e];
    fabric[e].busy := false;
    push_op(op);
  end;
end;

ruleset id: fill_id_t do
  rule "fill for an ID that is free or not sent"
    fill_ready()
    & (id = ENTRIES | (entries[id].state != ISSUED & !fabric[id].busy))
  ==>
  var op: op_t;
  begin
    undefine op;
    op.kind := FILL;
    op.id := id;
    op.row.known := false;
    op.issued := false;
    push_op(op);
  end;
end;

rule "core reset"
  resets_left > 0
==>
begin
  cover "core reset with a miss outstanding at the fabric"
    exists e: entry_t do fabric[e].busy end;
  core_reset();
  resets_left := 0;
end;

-- checks

invariant "a key never holds two entries"
  forall a: entry_t do forall b: entry_t do
    (a != b & entries[a].state != FREE & entries[b].state != FREE)
    -> entries[a].key != entries[b].key
  end end;

invariant "a key never holds two lines"
  forall a: way_t do forall b: way_t do
    (a != b & lines[a].state != INVALID & lines[b].state != INVALID)
    -> lines[a].key != lines[b].key
  end end;

invariant "a pending line's owner exists and matches"
  forall w: way_t do
    lines[w].state = PENDING
    -> (entries[lines[w].owner].state != FREE
        & entries[lines[w].owner].key = lines[w].key
        & entries[lines[w].owner].admitted
        & entries[lines[w].owner].way = w)
  end;

invariant "an admitted entry owns its pending line"
  forall e: entry_t do
    (entries[e].state != FREE & entries[e].admitted)
    -> (lines[entries[e].way].state = PENDING & lines[entries[e].way].owner = e)
  end;

invariant "a valid line holds its own key's row"
  forall w: way_t do
    lines[w].state = VALID -> (lines[w].row.known & lines[w].row.key = lines[w].key)
  end;

invariant "outstanding miss IDs belong to issued entries of the same key"
  forall e: entry_t do
    fabric[e].busy -> (entries[e].state = ISSUED & entries[e].key = fabric[e].key)
  end;

-- every outstanding lookup sits in exactly one place from which it is answered
function places(t: tag_t): 0..TAGS + WINDOW + CREDITS;
var n: 0..TAGS + WINDOW + CREDITS; u: tag_t;
begin
  n := 0;
  for i := 0 to WINDOW - 1 do
    if i < pipe_count then
      if pipe[i].kind = LOOKUP & pipe[i].tag = t then
        n := n + 1;
      end;
    end;
  end;
  for i := 0 to CREDITS - 1 do
    if i < response_count then
      if responses[i].tag = t then
        n := n + 1;
      end;
    end;
  end;
  for e: entry_t do
    if entries[e].state != FREE then
      u := entries[e].head;
      for s := 1 to TAGS do
        if s <= entries[e].length then
          if u = t then
            n := n + 1;
          end;
          if s < entries[e].length then
            u := next_tag[u];
          end;
        end;
      end;
    end;
  end;
  if replay.active then
    u := replay.tag;
    for s := 1 to TAGS do
      if s <= replay.left then
        if u = t then
          n := n + 1;
        end;
        if s < replay.left then
          u := next_tag[u];
        end;
      end;
    end;
  end;
  return n;
end;

invariant "every outstanding lookup is held exactly once"
  forall t: tag_t do
    lookups[t].busy -> places(t) = 1
  end;

invariant "a queued entry waits in the miss queue"
  forall e: entry_t do
    entries[e].state = QUEUED
    -> exists i: 0..ENTRIES-1 do i < miss_count & miss_queue[i] = e end
  end;

liveness "every lookup is answered"
  order_count = 0;

cover "every credit taken"
  response_count + pipe_count = CREDITS;

cover "miss table full"
  free_entries() = 0;
