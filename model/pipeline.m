-- one set of four ways and six keys, so that two misses can follow each other
-- into a full set
const
  WAYS: 4;
  KEYS: 6;
  ROWS: 2;
  WORDS: 2;
  SLOTS: 2;
  TOP: 3;
  ZERO_OWED: 2;
  ENTRIES: 3;
  LENGTH_TOP: 3;
  PERIOD_TOP: 2;
  WARM_OPS: 2;
  WINDOW_OPS: 4;
  FAULT: 0;

-- A FAULT other than 0 leaves out one rule of the design. run_models.sh runs
-- each of them and requires the check named there to stop it.

type
  way_t: 0..WAYS-1;
  way_opt_t: 0..WAYS;
  key_t: 0..KEYS-1;
  row_t: 0..ROWS-1;
  word_t: 0..WORDS-1;
  slot_t: 0..SLOTS-1;
  counter_t: 0..TOP;
  owed_t: 0..ZERO_OWED;
  entry_t: 0..ENTRIES-1;
  entry_opt_t: 0..ENTRIES;
  length_t: 0..LENGTH_TOP;
  period_t: 0..PERIOD_TOP;
  stage_t: 1..5;

  word_value_t: array [slot_t] of counter_t;
  row_words_t: array [row_t] of word_value_t;
  row_counters_t: array [row_t] of counter_t;
  row_owed_t: array [row_t] of owed_t;

  line_state_t: enum { INVALID, PENDING, VALID };

  line_t: record
    state: line_state_t;
    key: key_t;
    owner: entry_t;
  end;

  lines_t: array [way_t] of line_t;
  plru_t: array [0..2] of boolean;

  entry_rec_t: record
    busy: boolean;
    key: key_t;
    admitted: boolean;
    way: way_t;
    length: length_t;
  end;

  kind_t: enum { EMPTY, LOOKUP, FILL_READ, FILL_WRITE };
  source_t: enum { FOUND, NOT_READ, WRONG_FALLBACK, WRONG_READ };
  outcome_t: enum { HIT, MERGE, MISS };

  op_t: record
    kind: kind_t;
    key: key_t;
    id: entry_t;
    halve: boolean;
    length: length_t;

    -- candidate path: read at edge 1, registered with forwarding at edge 2,
    -- incremented and written at edge 3
    raw: row_words_t;
    words: row_words_t;
    owed: row_owed_t;
    cand: row_counters_t;
    written: row_words_t;

    -- victim path: guess and own read at edge 3, fall-back register at edge 3,
    -- final way and victim counters at edge 4
    guess: way_t;
    guess_read: boolean;
    read_key: key_t;
    own: row_counters_t;
    fallback_valid: boolean;
    fallback_way: way_t;
    fallback_key: key_t;
    fallback: row_counters_t;
    final_way: way_t;
    source: source_t;
    victim: row_counters_t;

    -- bank word of the match way, read at edge 3
    data: key_t;

    -- L5 decision, read by the L4 and L3 operations at the same edge
    outcome: outcome_t;
    touch_way: way_opt_t;
    victim_way: way_t;
    victim_invalid: boolean;
    victim_key: key_t;
    admitted: boolean;
  end;

  phase_t: enum { WARM, WINDOW };

var
  lines: lines_t;
  plru: plru_t;
  entries: array [entry_t] of entry_rec_t;
  bank: array [way_t] of key_t;

  -- sketch memory with its owed halvings, and the same counters in operation order
  sketch: array [row_t] of array [word_t] of word_value_t;
  owed: array [row_t] of array [word_t] of owed_t;
  reference: array [row_t] of array [word_t] of word_value_t;

  period: period_t;
  lookup_count: 0..PERIOD_TOP;
  reference_count: 0..PERIOD_TOP;

  stage: array [stage_t] of op_t;
  phase: phase_t;
  ops_left: 0..WINDOW_OPS + WARM_OPS;

-- key hashing

function word_of(k: key_t; r: row_t): word_t;
begin
  if r = 0 then
    return (k = 2 | k = 3 | k = 5) ? 1 : 0;
  end;
  return (k = 0 | k = 3) ? 1 : 0;
end;

function slot_of(k: key_t; r: row_t): slot_t;
begin
  if r = 0 then
    return (k = 1 | k = 3 | k = 5) ? 1 : 0;
  end;
  return (k = 0 | k = 2 | k = 4) ? 1 : 0;
end;

function same_counter(a: key_t; b: key_t; r: row_t): boolean;
begin
  return word_of(a, r) = word_of(b, r) & slot_of(a, r) = slot_of(b, r);
end;

-- counter arithmetic

function increment(c: counter_t): counter_t;
begin
  return (c = TOP) ? TOP : c + 1;
end;

function shift_value(c: counter_t; n: owed_t): counter_t;
var v: counter_t;
begin
  v := c;
  for i := 1 to ZERO_OWED do
    if i <= n then
      v := v / 2;
    end;
  end;
  return v;
end;

function raise_owed(n: owed_t): owed_t;
begin
  return (n = ZERO_OWED) ? ZERO_OWED : n + 1;
end;

function is_lookup(op: op_t): boolean;
begin
  return op.kind = LOOKUP;
end;

function halves(op: op_t): boolean;
begin
  if op.kind = LOOKUP then
    return op.halve;
  end;
  return false;
end;

function writes_word(op: op_t; r: row_t; w: word_t): boolean;
begin
  if op.kind = LOOKUP then
    return word_of(op.key, r) = w;
  end;
  return false;
end;

function counts(op: op_t; k: key_t; r: row_t): boolean;
begin
  if op.kind = LOOKUP then
    return same_counter(op.key, k, r);
  end;
  return false;
end;

function after_halving(c: counter_t; op: op_t): counter_t;
begin
  return halves(op) ? c / 2 : c;
end;

function after_count(c: counter_t; op: op_t; k: key_t; r: row_t): counter_t;
begin
  return counts(op, k, r) ? increment(c) : c;
end;

-- pseudo-LRU, as in the interface

function plru_way(p: plru_t): way_t;
begin
  if p[0] then
    return p[2] ? 3 : 2;
  end;
  return p[1] ? 1 : 0;
end;

procedure touch(var p: plru_t; w: way_t);
begin
  p[0] := w < 2;
  if w < 2 then
    p[1] := w = 0;
  else
    p[2] := w = 2;
  end;
end;

-- tag and miss table

function line_in(t: lines_t; k: key_t): way_opt_t;
begin
  for w: way_t do
    if t[w].state != INVALID & t[w].key = k then
      return w;
    end;
  end;
  return WAYS;
end;

function invalid_in(t: lines_t): way_opt_t;
begin
  for w: way_t do
    if t[w].state = INVALID then
      return w;
    end;
  end;
  return WAYS;
end;

function entry_of(k: key_t): entry_opt_t;
begin
  for e: entry_t do
    if entries[e].busy & entries[e].key = k then
      return e;
    end;
  end;
  return ENTRIES;
end;

function lowest_free(): entry_opt_t;
begin
  for e: entry_t do
    if !entries[e].busy then
      return e;
    end;
  end;
  return ENTRIES;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if !entries[e].busy then
      n := n + 1;
    end;
  end;
  return n;
end;

function lookups_in_flight(): 0..5;
var n: 0..5;
begin
  n := 0;
  for s: stage_t do
    if stage[s].kind = LOOKUP then
      n := n + 1;
    end;
  end;
  return n;
end;

function fill_in_flight(): boolean;
begin
  for s: stage_t do
    if stage[s].kind = FILL_READ | stage[s].kind = FILL_WRITE then
      return true;
    end;
  end;
  return false;
end;

function pipeline_empty(): boolean;
begin
  for s: stage_t do
    if stage[s].kind != EMPTY then
      return false;
    end;
  end;
  return true;
end;

function reference_counter(k: key_t; r: row_t): counter_t;
begin
  return reference[r][word_of(k, r)][slot_of(k, r)];
end;

-- L5 decision, before the commit

procedure decide_lookup(var op: op_t);
var w: way_opt_t; e: entry_opt_t; v: way_opt_t; k: key_t; halve: boolean;
    cand_est, victim_est, ref_cand, ref_victim: counter_t;
begin
  k := op.key;

  for r: row_t do
    reference[r][word_of(k, r)][slot_of(k, r)] := increment(reference_counter(k, r));
    if op.cand[r] != reference_counter(k, r) then
      error "candidate counter differs from the reference";
    end;
  end;
  halve := false;
  if period != 0 then
    if reference_count + 1 >= period then
      halve := true;
      reference_count := 0;
    else
      reference_count := reference_count + 1;
    end;
  end;
  if halve != op.halve then
    error "halving flag on the wrong lookup";
  end;

  w := line_in(lines, k);
  e := entry_of(k);
  op.touch_way := WAYS;
  if w != WAYS & lines[w].state = VALID then
    op.outcome := HIT;
    op.touch_way := w;
    if isundefined(op.data) then
      error "hit with no row read from its way";
    elsif op.data != k then
      error "hit returns another key's row";
    end;

  elsif e != ENTRIES then
    op.outcome := MERGE;
    if w != WAYS then
      assert lines[w].owner = e "pending line owned by another entry";
      op.touch_way := w;
    end;

  else
    op.outcome := MISS;
    assert w = WAYS "pending line without a miss entry";
    if lowest_free() = ENTRIES then
      error "miss with no free entry";
    end;
    v := invalid_in(lines);
    op.victim_invalid := v != WAYS;
    if v = WAYS then
      v := plru_way(plru);
    end;
    if op.final_way != v then
      error "final victim way differs from the reference";
    end;
    if !op.victim_invalid then
      switch op.source
      case NOT_READ: error "victim counters were never read";
      case WRONG_FALLBACK: error "fall-back register holds another key's counters";
      case WRONG_READ: error "own read fetched another key's counters";
      else
      end;
    end;
    op.victim_way := v;
    if op.victim_invalid then
      op.admitted := true;
      undefine op.victim;
    else
      op.victim_key := lines[v].key;
      cand_est := TOP;
      victim_est := TOP;
      ref_cand := TOP;
      ref_victim := TOP;
      for r: row_t do
        if op.victim[r] != reference_counter(op.victim_key, r) then
          error "victim counter differs from the reference";
        end;
        if op.cand[r] < cand_est then cand_est := op.cand[r]; end;
        if op.victim[r] < victim_est then victim_est := op.victim[r]; end;
        if reference_counter(k, r) < ref_cand then ref_cand := reference_counter(k, r); end;
        if reference_counter(op.victim_key, r) < ref_victim then ref_victim := reference_counter(op.victim_key, r); end;
      end;
      op.admitted := cand_est > victim_est;
      if op.admitted != (ref_cand > ref_victim) then
        error "admission differs from the reference";
      end;
    end;
  end;

  if halve then
    for r: row_t do
      for i: word_t do
        for j: slot_t do
          reference[r][i][j] := reference[r][i][j] / 2;
        end;
      end;
    end;
  end;
end;

procedure commit_lookup(op: op_t);
var e: entry_opt_t; v: way_t;
begin
  if op.touch_way != WAYS then
    touch(plru, op.touch_way);
  end;
  if op.outcome = MERGE then
    e := entry_of(op.key);
    if entries[e].length < LENGTH_TOP then
      entries[e].length := entries[e].length + 1;
    end;
  elsif op.outcome = MISS then
    e := lowest_free();
    v := op.victim_way;
    entries[e].busy := true;
    entries[e].key := op.key;
    entries[e].length := 1;
    entries[e].admitted := op.admitted;
    if op.admitted then
      if lines[v].state = PENDING then
        cover "pending victim replaced" true;
        entries[lines[v].owner].admitted := false;
        undefine entries[lines[v].owner].way;
      end;
      entries[e].way := v;
      lines[v].state := PENDING;
      lines[v].key := op.key;
      lines[v].owner := e;
    end;
  end;
end;

procedure commit_fill(op: op_t);
var e: entry_t; length: length_t;
begin
  e := op.id;
  assert entries[e].busy "fill for a free entry";
  length := entries[e].length;
  if FAULT = 3 then
    length := op.length;
  end;
  if length != entries[e].length then
    error "replay count misses a merged lookup";
  end;
  cover "merge while a fill was in flight" op.length != entries[e].length;
  if entries[e].admitted then
    assert lines[entries[e].way].state = PENDING & lines[entries[e].way].owner = e
      "admitted entry does not own its line";
    lines[entries[e].way].state := VALID;
    undefine lines[entries[e].way].owner;
  end;
  undefine entries[e];
  entries[e].busy := false;
end;

-- L4: final victim way and the source of the victim counters

procedure victim_source(var x: op_t; b: op_t);
var t: lines_t; p: plru_t; v: way_opt_t; k: key_t;
begin
  t := lines;
  p := plru;
  if is_lookup(b) then
    if b.touch_way != WAYS then
      touch(p, b.touch_way);
    end;
    if b.outcome = MISS & b.victim_invalid then
      t[b.victim_way].state := PENDING;
      t[b.victim_way].key := b.key;
    end;
  end;
  v := invalid_in(t);
  if v = WAYS then
    v := plru_way(p);
  end;
  x.final_way := v;
  x.source := FOUND;
  if t[v].state = INVALID then
    x.source := NOT_READ;
    undefine x.victim;
    return;
  end;

  if is_lookup(b) & b.outcome = MISS & b.victim_way = v & FAULT != 5 then
    if b.admitted then
      cover "victim counters from the L5 lookup's candidate" true;
      k := b.key;
      for r: row_t do
        x.victim[r] := after_count(after_halving(b.cand[r], b), x, k, r);
      end;
    else
      cover "victim counters from the L5 lookup's victim" true;
      k := b.victim_key;
      for r: row_t do
        x.victim[r] := after_count(after_halving(b.victim[r], b), x, k, r);
      end;
    end;
  elsif x.fallback_valid & x.fallback_way = v then
    cover "victim counters from the fall-back register" true;
    if x.fallback_key != t[v].key then
      x.source := WRONG_FALLBACK;
    end;
    x.victim := x.fallback;
  elsif x.guess_read & x.guess = v then
    cover "victim counters from the own read" true;
    if x.read_key != t[v].key then
      x.source := WRONG_READ;
    end;
    x.victim := x.own;
  else
    x.source := NOT_READ;
    undefine x.victim;
  end;
end;

-- L3: candidate increment, victim guess, own read and fall-back register

procedure candidate_increment(var x: op_t);
var s: slot_t; word: word_value_t;
begin
  for r: row_t do
    word := x.words[r];
    for i: slot_t do
      word[i] := shift_value(word[i], x.owed[r]);
    end;
    s := slot_of(x.key, r);
    word[s] := increment(word[s]);
    x.cand[r] := word[s];
    x.written[r] := word;
  end;
end;

-- B's view after A's commit, for one value of A's admission
function touched_way(t: lines_t; b: op_t): way_opt_t;
begin
  return line_in(t, b.key);
end;

procedure victim_guess(var x: op_t; b: op_t; a: op_t);
var t: lines_t; t1: lines_t; p: plru_t; possible, w: way_opt_t; k: key_t;
    decision_open: boolean; b_miss: boolean; e: entry_opt_t;
begin
  t := lines;
  p := plru;
  decision_open := false;

  -- A's known effects
  if is_lookup(a) then
    if a.touch_way != WAYS & FAULT != 6 then
      touch(p, a.touch_way);
    end;
    if a.outcome = MISS then
      if a.victim_invalid & FAULT != 7 then
        cover "victim guess after the L5 lookup takes an invalid way" true;
        t[a.victim_way].state := PENDING;
        t[a.victim_way].key := a.key;
      else
        decision_open := true;
      end;
    end;
  elsif a.kind = FILL_WRITE then
    if entries[a.id].admitted then
      t[entries[a.id].way].state := VALID;
    end;
  end;

  -- B's possible update, and B's invalid victim where A's decision cannot matter
  if is_lookup(b) then
    if decision_open then
      t1 := t;
      t1[a.victim_way].state := PENDING;
      t1[a.victim_way].key := a.key;
      possible := touched_way(t1, b);
      if possible = WAYS then
        possible := touched_way(t, b);
      end;
    else
      possible := touched_way(t, b);
      b_miss := possible = WAYS;
      e := entry_of(b.key);
      if e != ENTRIES then
        if !(a.kind = FILL_WRITE & a.id = e) then
          b_miss := false;
        end;
      end;
      if is_lookup(a) then
        if a.key = b.key then
          b_miss := false;
        end;
      end;
      if b_miss & FAULT != 8 then
        w := invalid_in(t);
        if w != WAYS then
          cover "victim guess after the L4 lookup takes an invalid way" true;
          t[w].state := PENDING;
          t[w].key := b.key;
        end;
      end;
    end;
    if possible != WAYS & FAULT != 2 then
      cover "possible update of the L4 lookup applied" true;
      touch(p, possible);
    end;
  end;

  w := invalid_in(t);
  if w = WAYS then
    w := plru_way(p);
  end;
  x.guess := w;
  x.guess_read := t[w].state != INVALID;
  if x.guess_read then
    x.read_key := t[w].key;
  end;
end;

-- The victim copy is read at the edge that writes the lookup's own increment
-- and returns the old word, so a word match takes the written word.
procedure own_read(var x: op_t);
var k: key_t; w: word_t; word: word_value_t; n: owed_t;
begin
  if !x.guess_read then
    return;
  end;
  k := x.read_key;
  for r: row_t do
    w := word_of(k, r);
    if word_of(x.key, r) = w & FAULT != 1 then
      cover "own increment forwarded into the victim read" true;
      word := x.written[r];
      n := 0;
    else
      word := sketch[r][w];
      n := owed[r][w];
    end;
    x.own[r] := shift_value(word[slot_of(k, r)], n);
  end;
end;

procedure fallback_register(var x: op_t; b: op_t; a: op_t);
var k: key_t; c: counter_t;
begin
  x.fallback_valid := false;
  if is_lookup(a) then
    if a.outcome = MISS then
      x.fallback_valid := true;
      x.fallback_way := a.victim_way;
      if a.admitted then
        k := a.key;
      else
        k := a.victim_key;
      end;
      x.fallback_key := k;
      for r: row_t do
        c := a.admitted ? a.cand[r] : a.victim[r];
        c := after_halving(c, a);
        c := after_count(c, b, k, r);
        c := after_halving(c, b);
        c := after_count(c, x, k, r);
        x.fallback[r] := c;
      end;
    end;
  end;
end;

-- L2: candidate words with the two writes that the edge-1 read missed

procedure candidate_words(var x: op_t; l3: op_t; l4: op_t);
var w: word_t;
begin
  for r: row_t do
    w := word_of(x.key, r);
    x.words[r] := x.raw[r];
    x.owed[r] := owed[r][w];
    if writes_word(l4, r, w) then
      cover "candidate word from the last-write register" true;
      x.words[r] := l4.written[r];
      x.owed[r] := halves(l4) ? 1 : 0;
    end;
    if writes_word(l3, r, w) then
      cover "candidate word from the L3 write" true;
      x.words[r] := l3.written[r];
      x.owed[r] := halves(l3) ? 1 : 0;
    elsif halves(l3) & FAULT != 4 then
      cover "halving of the L3 lookup forwarded" true;
      x.owed[r] := raise_owed(x.owed[r]);
    end;
  end;
end;

-- one clock edge

procedure clock(input: 0..KEYS + ENTRIES);
var l1, l2, l3, l4, l5, next: op_t;
begin
  l1 := stage[1];
  l2 := stage[2];
  l3 := stage[3];
  l4 := stage[4];
  l5 := stage[5];

  if is_lookup(l5) then
    decide_lookup(l5);
  end;

  if is_lookup(l4) then
    victim_source(l4, l5);
  end;

  if is_lookup(l3) then
    candidate_increment(l3);
    victim_guess(l3, l4, l5);
    own_read(l3);
    fallback_register(l3, l4, l5);
    if line_in(lines, l3.key) != WAYS then
      if !isundefined(bank[line_in(lines, l3.key)]) then
        l3.data := bank[line_in(lines, l3.key)];
      end;
    end;
  end;

  if is_lookup(l2) then
    candidate_words(l2, l3, l4);
  end;

  if is_lookup(l1) then
    for r: row_t do
      l1.raw[r] := sketch[r][word_of(l1.key, r)];
    end;
  end;
  if l1.kind = FILL_WRITE then
    l1.length := entries[l1.id].length;
  end;

  -- writes at this edge: F2's bank write, the L3 increment and halving, the L5 commit
  if l3.kind = FILL_WRITE then
    if entries[l3.id].admitted then
      cover "fill data written into a way that is being replaced"
        is_lookup(l5) & l5.outcome = MISS & l5.admitted & l5.victim_way = entries[l3.id].way;
      bank[entries[l3.id].way] := entries[l3.id].key;
    end;
  end;
  if is_lookup(l3) then
    for r: row_t do
      sketch[r][word_of(l3.key, r)] := l3.written[r];
      owed[r][word_of(l3.key, r)] := 0;
    end;
    if l3.halve then
      for r: row_t do
        for i: word_t do
          owed[r][i] := raise_owed(owed[r][i]);
        end;
      end;
    end;
  end;
  if is_lookup(l5) then
    commit_lookup(l5);
  elsif l5.kind = FILL_WRITE then
    commit_fill(l5);
  end;

  -- the next slot into L1, counted there
  undefine next;
  next.kind := EMPTY;
  if input >= 1 & input <= KEYS then
    next.kind := LOOKUP;
    next.key := input - 1;
    next.halve := false;
    if period != 0 then
      if lookup_count + 1 >= period then
        next.halve := true;
        lookup_count := 0;
      else
        lookup_count := lookup_count + 1;
      end;
    end;
  elsif input > KEYS then
    next.kind := FILL_READ;
    next.id := input - KEYS - 1;
  elsif l1.kind = FILL_READ then
    next.kind := FILL_WRITE;
    next.id := l1.id;
  end;

  -- each stage keeps only what the later stages read
  undefine l2.raw;
  undefine l3.words;
  undefine l3.owed;
  undefine l4.written;
  undefine l4.guess;
  undefine l4.guess_read;
  undefine l4.read_key;
  undefine l4.own;
  undefine l4.fallback_valid;
  undefine l4.fallback_way;
  undefine l4.fallback_key;
  undefine l4.fallback;
  stage[5] := l4;
  stage[4] := l3;
  stage[3] := l2;
  stage[2] := l1;
  stage[1] := next;
end;

function input_allowed(input: 0..KEYS + ENTRIES): boolean;
begin
  if input = 0 then
    return true;
  end;
  if stage[1].kind = FILL_READ | ops_left = 0 then
    return false;
  end;
  if phase = WARM & !pipeline_empty() then
    return false;
  end;
  if input <= KEYS then
    return free_entries() > lookups_in_flight();
  end;
  return entries[input - KEYS - 1].busy & !fill_in_flight();
end;

ruleset input: 0..KEYS + ENTRIES do
  rule "clock edge"
    input_allowed(input)
  ==>
  begin
    if input != 0 then
      ops_left := ops_left - 1;
    end;
    clock(input);
  end;
end;

rule "window opens"
  phase = WARM & pipeline_empty()
==>
begin
  phase := WINDOW;
  ops_left := WINDOW_OPS;
end;

-- start with keys 0 to filled-1 valid in the ways of the same number and
-- every counter at one level: an empty set at zero, three lines at the lowest
-- and highest levels, a full set at every level
ruleset p: period_t; filled: 0..WAYS; level: counter_t do
  startstate "start"
  begin
    assume (filled = 0 & level = 0)
         | (filled = WAYS - 1 & (level = 0 | level = TOP))
         | filled = WAYS;
    undefine lines;
    undefine bank;
    for w: way_t do
      if w < filled then
        lines[w].state := VALID;
        lines[w].key := w;
        bank[w] := w;
      else
        lines[w].state := INVALID;
      end;
    end;
    for i := 0 to 2 do
      plru[i] := false;
    end;
    undefine entries;
    for e: entry_t do
      entries[e].busy := false;
    end;
    for r: row_t do
      for i: word_t do
        for j: slot_t do
          sketch[r][i][j] := level;
          reference[r][i][j] := level;
        end;
        owed[r][i] := 0;
      end;
    end;
    period := p;
    lookup_count := 0;
    reference_count := 0;
    for s: stage_t do
      undefine stage[s];
      stage[s].kind := EMPTY;
    end;
    phase := WARM;
    ops_left := WARM_OPS;
  end;
end;

-- checks

invariant "drained sketch matches the reference"
  pipeline_empty()
  -> forall r: row_t do forall i: word_t do forall j: slot_t do
       shift_value(sketch[r][i][j], owed[r][i]) = reference[r][i][j]
     end end end;

invariant "a key never holds two entries"
  forall a: entry_t do forall b: entry_t do
    (a != b & entries[a].busy & entries[b].busy) -> entries[a].key != entries[b].key
  end end;

invariant "a key never holds two lines"
  forall a: way_t do forall b: way_t do
    (a != b & lines[a].state != INVALID & lines[b].state != INVALID)
    -> lines[a].key != lines[b].key
  end end;

invariant "a pending line's owner exists and matches"
  forall w: way_t do
    lines[w].state = PENDING
    -> (entries[lines[w].owner].busy
        & entries[lines[w].owner].key = lines[w].key
        & entries[lines[w].owner].admitted
        & entries[lines[w].owner].way = w)
  end;

invariant "a valid line's bank word holds its own key's row"
  forall w: way_t do
    lines[w].state = VALID -> (!isundefined(bank[w]) & bank[w] = lines[w].key)
  end;
