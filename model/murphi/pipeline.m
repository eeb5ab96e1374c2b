-- Basella-OCC bank and scheduler pipeline, one rule firing per clock edge

const
  SLOTS: 3;
  DEPTH: 2;
  HEADS: 2;
  SENDERS: 2;
  WINDOW: 1;
  LENGTH_MIN: 2;
  LENGTH_MAX: 3;
  DEGREE_MIN: 1;
  DEGREE_MAX: 2;
  TABLE: 2;
  CREDITS: 2;
  -- the transmit scheduler returns each credit at the first edge it can
  GREEDY_CREDITS: false;
  -- 0 turns revocation off. Otherwise the silence timer is abstract: a
  -- message that has counted one edge since its last restart may expire at
  -- any edge, which covers every TIMEOUT from 1 up.
  TIMEOUT: 1;
  -- most revocations in one run, 0 for no limit
  REVOKES: 0;
  -- host may open a slot that is open and close a message before it completes
  REOPEN: false;
  -- slot 0 opens with LENGTH_MAX and the others with LENGTH_MIN
  FIXED_LENGTHS: false;
  -- most opens of one slot, 0 for no limit
  OPENS: 0;
  -- fewest edges between two host words to one slot; 1 lets them come back to back
  HOST_GAP: 1;
  -- a grant update reaches a list entry that still holds its slot and generation
  -- even when the slot has already been reopened or closed in the flops
  ENTRY_UPDATE: true;
  -- a candidate of a revoked sender that is not inserted is marked pending
  PEND_REVOKED: true;
  -- a refill candidate whose pending bit was cleared meanwhile is dropped
  DROP_CLEARED_REFILL: true;
  -- check the list and the pending bits, not only what the pins show
  CHECK_INTERNAL: true;
  -- check that every message can complete (the slowest check)
  PROGRESS: true;

type
  slot_t: 0..SLOTS-1;
  sender_t: 0..SENDERS-1;
  bytes_t: 0..LENGTH_MAX;
  length_t: LENGTH_MIN..LENGTH_MAX;
  gen_t: 0..1;
  id_t: 0..3;
  index_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  head_t: 0..HEADS-1;
  table_t: 0..TABLE-1;
  degree_t: DEGREE_MIN..DEGREE_MAX;
  credit_t: 0..CREDITS;
  gap_t: 0..HOST_GAP;
  opens_t: 0..OPENS;
  revokes_t: 0..REVOKES;
  -- inputs of one edge: header 0 is none, 1 to SLOTS the next unit to slot
  -- h - 1, and above that a repeat of the last one. Host word 0 is none,
  -- 1 to SLOTS a close, and above that an open of a slot with a length.
  header_choice_t: 0..2 * SLOTS;
  word_choice_t: 0..SLOTS * (LENGTH_MAX - LENGTH_MIN + 2);

  -- header in the intake and the bank, with its message identity (id) as a ghost
  header_t: record
    valid: boolean;
    slot: slot_t;
    finish: bytes_t;
    id: id_t;
    gen: gen_t;
    open: boolean;
    read: boolean;
  end;

  host_word_t: record
    valid: boolean;
    open: boolean;
    slot: slot_t;
    length: length_t;
    ends: boolean;
  end;

  fill_t: record
    valid: boolean;
    slot: slot_t;
    gen: gen_t;
    id: id_t;
  end;

  flops_t: record
    valid: boolean;
    gen: gen_t;
    nogrant: boolean;
    pending: boolean;
  end;

  memory_t: record
    length: length_t;
    received: bytes_t;
    granted: bytes_t;
  end;

  entry_t: record
    slot: slot_t;
    gen: gen_t;
    id: id_t;
    length: length_t;
    received: bytes_t;
    granted: bytes_t;
    closed: boolean;
    revoked: boolean;
  end;

  candidate_t: record
    slot: slot_t;
    gen: gen_t;
    id: id_t;
    length: length_t;
    received: bytes_t;
    granted: bytes_t;
  end;

  event_t: record
    valid: boolean;
    slot: slot_t;
    finish: bytes_t;
  end;

  sender_event_t: record
    valid: boolean;
    sender: sender_t;
  end;

  loaded_t: record
    valid: boolean;
    slot: slot_t;
    gen: gen_t;
    id: id_t;
    received: bytes_t;
    granted: bytes_t;
    limit: bytes_t;
    position: head_t;
  end;

  pick_t: record
    valid: boolean;
    slot: slot_t;
    gen: gen_t;
    id: id_t;
    offset: bytes_t;
  end;

  outstanding_t: record
    valid: boolean;
    slot: slot_t;
    received: bytes_t;
    granted: bytes_t;
    aged: boolean;
  end;

  truth_t: record
    length: length_t;
    received: bytes_t;
    granted: bytes_t;
  end;

var
  -- top
  intake_header: header_t;
  intake_word: host_word_t;
  credit_pin: 0..1;

  -- bank
  stage1_header: header_t;
  stage1_word: host_word_t;
  stage2_header: header_t;
  stage2_word: host_word_t;
  stage2_fill: fill_t;
  stage3_header: header_t;
  stage3_word: host_word_t;
  stage3_fill: fill_t;
  flops: array [slot_t] of flops_t;
  memory: array [slot_t] of memory_t;
  pointer: slot_t;
  list: array [index_t] of entry_t;
  used: count_t;
  bank_revoked: array [sender_t] of boolean;
  bank_revoke: sender_event_t;
  bank_lift: sender_event_t;
  arrival: event_t;
  closing: event_t;

  -- scheduler
  loaded: array [head_t] of loaded_t;
  pick1: pick_t;
  pick2: pick_t;
  table: array [table_t] of outstanding_t;
  revoked: array [sender_t] of boolean;
  revoke_out: sender_event_t;
  lift_out: sender_event_t;
  credits: credit_t;
  credit_sched: 0..1;

  -- host and sender view, ghosts
  host_open: array [slot_t] of boolean;
  host_id: array [slot_t] of id_t;
  -- the message that the flops and the memory hold
  flops_id: array [slot_t] of id_t;
  host_quiet: array [slot_t] of gap_t;
  opens: array [slot_t] of opens_t;
  revokes: revokes_t;
  truth: array [slot_t] of array [id_t] of truth_t;


-- small helpers

function sender_of(s: slot_t): sender_t;
begin
  return s % SENDERS;
end;

function minimum(a: bytes_t; b: bytes_t): bytes_t;
begin
  return (a < b) ? a : b;
end;

function maximum(a: bytes_t; b: bytes_t): bytes_t;
begin
  return (a > b) ? a : b;
end;

function window_of(l: length_t): bytes_t;
begin
  return minimum(WINDOW, l);
end;

function remaining(e: entry_t): bytes_t;
begin
  return e.length - e.received;
end;

function dead(e: entry_t): boolean;
begin
  return e.closed | e.revoked;
end;

function listed_at(s: slot_t; g: gen_t): count_t;
begin
  for i: index_t do
    if i < used then
      if !list[i].closed & list[i].slot = s & list[i].gen = g then
        return i;
      end;
    end;
  end;
  return DEPTH;
end;

function table_count(): 0..TABLE;
var n: 0..TABLE;
begin
  n := 0;
  for k: table_t do
    if table[k].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function table_holds(s: slot_t): boolean;
begin
  return exists k: table_t do table[k].valid & table[k].slot = s end;
end;

function same_message(p: pick_t; s: slot_t; g: gen_t): boolean;
begin
  return p.valid & p.slot = s & p.gen = g;
end;


-- list operations

procedure remove_entry(i: index_t);
begin
  for j: index_t do
    if j >= i & j + 1 < used then
      list[j] := list[j + 1];
    end;
  end;
  used := used - 1;
  undefine list[used];
end;

procedure move_up(i: index_t);
var e: entry_t;
var target: index_t;
var j: index_t;
begin
  e := list[i];
  target := i;
  for k: index_t do
    if target = i & k < i & remaining(list[k]) > remaining(e) then
      target := k;
    end;
  end;
  j := i;
  while j > target do
    list[j] := list[j - 1];
    j := j - 1;
  end;
  list[target] := e;
end;

procedure set_pending(s: slot_t; g: gen_t);
begin
  if flops[s].valid & flops[s].gen = g then
    flops[s].pending := true;
  end;
end;

procedure insert_sorted(c: candidate_t);
var position: count_t;
var j: count_t;
var e: entry_t;
begin
  e.slot := c.slot;
  e.gen := c.gen;
  e.id := c.id;
  e.length := c.length;
  e.received := c.received;
  e.granted := c.granted;
  e.closed := false;
  e.revoked := false;
  position := used;
  for k: index_t do
    if position = used & k < used & remaining(list[k]) > remaining(e) then
      position := k;
    end;
  end;
  j := used;
  while j > position do
    list[j] := list[j - 1];
    j := j - 1;
  end;
  list[position] := e;
  used := used + 1;
end;

function needs_grants(c: candidate_t): boolean;
begin
  return flops[c.slot].valid & flops[c.slot].gen = c.gen & !flops[c.slot].nogrant
         & c.received < c.length;
end;

-- The candidate goes in if it can. Returns whether the list changed.
procedure offer(c: candidate_t; refill: boolean; var inserted: boolean);
var displaced: entry_t;
var fits: boolean;
begin
  inserted := false;
  fits := needs_grants(c) & !bank_revoked[sender_of(c.slot)];
  if refill then
    fits := fits & flops[c.slot].pending;
  end;
  if fits then
    if CHECK_INTERNAL & c.id != flops_id[c.slot] then
      error "candidate takes the fields of another message";
    end;
    if used < DEPTH then
      insert_sorted(c);
      inserted := true;
    elsif c.length - c.received < remaining(list[DEPTH - 1]) then
      displaced := list[DEPTH - 1];
      remove_entry(DEPTH - 1);
      if !displaced.closed then
        set_pending(displaced.slot, displaced.gen);
      end;
      insert_sorted(c);
      inserted := true;
    end;
  end;
  if inserted | (flops[c.slot].valid & flops[c.slot].gen = c.gen & c.received = c.length) then
    flops[c.slot].pending := false;
  elsif refill & DROP_CLEARED_REFILL & !(flops[c.slot].valid & flops[c.slot].pending) then
    -- already listed again by a header
  elsif needs_grants(c) & (PEND_REVOKED | !bank_revoked[sender_of(c.slot)]) then
    flops[c.slot].pending := true;
  end;
end;

procedure read_candidate(s: slot_t; g: gen_t; i: id_t; var c: candidate_t);
begin
  c.slot := s;
  c.gen := g;
  c.id := i;
  if flops[s].valid & flops[s].gen = g then
    c.length := memory[s].length;
    c.received := memory[s].received;
    c.granted := memory[s].granted;
  else
    -- the slot moved on; only the checks in offer look at it
    c.length := LENGTH_MAX;
    c.received := LENGTH_MAX;
    c.granted := 0;
  end;
end;


-- scheduler at one edge

procedure schedule(degree: degree_t; expire: boolean; var pick: pick_t);
var best: 0..HEADS;
var headroom: boolean;
var restarted: array [table_t] of boolean;
var expired: 0..TABLE;
var victim: sender_t;
var n: sender_t;
var granted: bytes_t;
var rank: 0..HEADS;
var remaining_j: bytes_t;
var remaining_k: bytes_t;
var live: array [head_t] of boolean;
var fresh: array [head_t] of loaded_t;
var free: 0..TABLE;
begin
  -- pick from the slots loaded at the last edge
  best := HEADS;
  for j: head_t do
    if loaded[j].valid & credits > 0 then
      headroom := loaded[j].limit > loaded[j].granted;
      if same_message(pick1, loaded[j].slot, loaded[j].gen) then
        headroom := headroom & loaded[j].limit > pick1.offset;
      end;
      if headroom & loaded[j].position < degree
         & ((table_holds(loaded[j].slot) & table_count() <= degree) | table_count() < degree) then
        if best = HEADS then
          best := j;
        elsif loaded[j].position < loaded[best].position then
          best := j;
        end;
      end;
    end;
  end;

  pick.valid := false;
  undefine pick.slot;
  undefine pick.gen;
  undefine pick.id;
  undefine pick.offset;
  for k: table_t do
    restarted[k] := false;
  end;

  if best < HEADS then
    pick.valid := true;
    pick.slot := loaded[best].slot;
    pick.gen := loaded[best].gen;
    pick.id := loaded[best].id;
    pick.offset := loaded[best].limit;

    assert !revoked[sender_of(pick.slot)] "grant to a revoked sender";
    assert credits > 0 "grant without a credit";
    assert loaded[best].position < degree "grant beyond the degree";
    assert pick.offset <= truth[pick.slot][pick.id].received + WINDOW "grant beyond one window";
    assert pick.offset <= truth[pick.slot][pick.id].length "grant beyond the message length";
    assert pick.offset > truth[pick.slot][pick.id].granted "grant does not exceed the granted bytes";
    truth[pick.slot][pick.id].granted := pick.offset;
    credits := credits - 1;

    -- table step 1: the pick
    free := TABLE;
    for k: table_t do
      if table[k].valid & table[k].slot = pick.slot then
        table[k].granted := pick.offset;
        free := 0;
      end;
    end;
    if free = TABLE then
      for k: table_t do
        if free = TABLE & !table[k].valid then
          free := k;
        end;
      end;
      assert free < TABLE "outstanding table overflow";
      table[free].valid := true;
      table[free].slot := pick.slot;
      table[free].received := loaded[best].received;
      table[free].granted := pick.offset;
      table[free].aged := false;
      restarted[free] := true;
    end;
    assert table_count() <= degree "more messages outstanding than the degree";
  end;

  -- table step 2: arrival event
  lift_out.valid := false;
  undefine lift_out.sender;
  if arrival.valid then
    for k: table_t do
      if table[k].valid & table[k].slot = arrival.slot then
        table[k].received := maximum(table[k].received, arrival.finish);
        table[k].aged := false;
        restarted[k] := true;
      end;
    end;
    n := sender_of(arrival.slot);
    if revoked[n] then
      revoked[n] := false;
      lift_out.valid := true;
      lift_out.sender := n;
    end;
  end;

  -- steps 3 and 4: close event and completion
  for k: table_t do
    if table[k].valid then
      if (closing.valid & table[k].slot = closing.slot) | table[k].received >= table[k].granted then
        table[k].valid := false;
        undefine table[k].slot;
        undefine table[k].received;
        undefine table[k].granted;
        undefine table[k].aged;
        restarted[k] := false;
      end;
    end;
  end;

  -- step 5: timers, one revocation per edge
  revoke_out.valid := false;
  undefine revoke_out.sender;
  expired := TABLE;
  for k: table_t do
    if table[k].valid & !restarted[k] then
      if expire & table[k].aged & expired = TABLE then
        expired := k;
      end;
      table[k].aged := true;
    end;
  end;
  if expired < TABLE then
    if REVOKES > 0 then
      revokes := revokes + 1;
    end;
    victim := sender_of(table[expired].slot);
    revoked[victim] := true;
    revoke_out.valid := true;
    revoke_out.sender := victim;
    for k: table_t do
      if table[k].valid then
        if sender_of(table[k].slot) = victim then
          table[k].valid := false;
          undefine table[k].slot;
          undefine table[k].received;
          undefine table[k].granted;
          undefine table[k].aged;
        end;
      end;
    end;
  end;

  -- load the heads registered at the last edge
  for j: head_t do
    live[j] := j < used;
    if live[j] then
      live[j] := !dead(list[j]) & !revoked[sender_of(list[j].slot)];
    end;
  end;
  for j: head_t do
    fresh[j].valid := live[j];
    if live[j] then
      granted := list[j].granted;
      if same_message(pick1, list[j].slot, list[j].gen) then
        granted := maximum(granted, pick1.offset);
      end;
      if same_message(pick2, list[j].slot, list[j].gen) then
        granted := maximum(granted, pick2.offset);
      end;
      rank := 0;
      remaining_j := remaining(list[j]);
      for k: head_t do
        if live[k] & k != j then
          remaining_k := remaining(list[k]);
          if remaining_k < remaining_j | (remaining_k = remaining_j & k < j) then
            rank := rank + 1;
          end;
        end;
      end;
      fresh[j].slot := list[j].slot;
      fresh[j].gen := list[j].gen;
      fresh[j].id := list[j].id;
      fresh[j].received := list[j].received;
      fresh[j].granted := granted;
      fresh[j].limit := list[j].received + minimum(WINDOW, remaining_j);
      fresh[j].position := rank;
    else
      undefine fresh[j];
      fresh[j].valid := false;
    end;
  end;
  loaded := fresh;

  -- credit returned two edges ago
  credits := credits + credit_sched;
end;


-- bank stage 1: read decision for the header that entered at the last edge

procedure stage1(var header: header_t; var fill: fill_t);
var s: slot_t;
var open: boolean;
var gen: gen_t;
var nogrant: boolean;
var found: boolean;
var k: slot_t;
begin
  header := stage1_header;
  fill.valid := false;
  undefine fill.slot;
  undefine fill.gen;
  undefine fill.id;

  if header.valid then
    s := header.slot;
    open := flops[s].valid;
    gen := flops[s].gen;
    if open then
      nogrant := flops[s].nogrant;
    end;
    -- the host word of the same edge is seen before the header
    if stage1_word.valid & stage1_word.slot = s then
      open := stage1_word.open;
      if open then
        gen := 1 - flops[s].gen;
        nogrant := stage1_word.length <= WINDOW;
      end;
    end;
    header.open := open;
    header.gen := gen;
    header.read := open & !nogrant;
  end;

  if !(header.valid & header.read) then
    found := false;
    for step: slot_t do
      k := (pointer + step) % SLOTS;
      if !found & flops[k].valid & flops[k].pending then
        found := true;
        fill.valid := true;
        fill.slot := k;
        fill.gen := flops[k].gen;
        fill.id := flops_id[k];
        if stage1_word.valid & stage1_word.slot = k & stage1_word.open then
          fill.gen := 1 - flops[k].gen;
          fill.id := (flops_id[k] + 1) % 4;
        end;
        pointer := (k + 1) % SLOTS;
      end;
    end;
  end;
end;


-- bank apply edge

procedure apply(var word: host_word_t);
var s: slot_t;
var n: sender_t;
var i: count_t;
var was_open: boolean;
var changed: boolean;
var inserted: boolean;
var evicted: entry_t;
var c: candidate_t;
var h: header_t;
var w: host_word_t;
var new_received: bytes_t;
begin
  -- flops take the host word two edges after the intake
  w := stage1_word;
  if w.valid then
    s := w.slot;
    was_open := flops[s].valid;
    if w.open then
      flops_id[s] := (flops_id[s] + 1) % 4;
      flops[s].valid := true;
      flops[s].gen := 1 - flops[s].gen;
      flops[s].nogrant := w.length <= WINDOW;
      flops[s].pending := false;
      memory[s].length := w.length;
      memory[s].received := 0;
      memory[s].granted := window_of(w.length);
      w.ends := was_open;
    else
      flops[s].valid := false;
      undefine flops[s].nogrant;
      undefine flops[s].pending;
      undefine memory[s];
      w.ends := true;
    end;
    undefine w.length;
  end;
  word := w;

  -- 1: grant update picked two edges ago
  if pick2.valid then
    s := pick2.slot;
    if flops[s].valid & flops[s].gen = pick2.gen then
      if CHECK_INTERNAL & pick2.id != flops_id[s] then
        error "grant update written to another message";
      end;
      memory[s].granted := pick2.offset;
      i := listed_at(s, pick2.gen);
      if i < DEPTH then
        list[i].granted := pick2.offset;
      end;
    elsif ENTRY_UPDATE then
      i := listed_at(s, pick2.gen);
      if i < DEPTH then
        list[i].granted := pick2.offset;
      end;
    end;
  end;

  -- 2: lift, then revoke
  if bank_lift.valid then
    n := bank_lift.sender;
    bank_revoked[n] := false;
    for k: index_t do
      if k < used then
        if sender_of(list[k].slot) = n then
          list[k].revoked := false;
        end;
      end;
    end;
  end;
  if bank_revoke.valid then
    n := bank_revoke.sender;
    bank_revoked[n] := true;
    for k: index_t do
      if k < used then
        if sender_of(list[k].slot) = n then
          list[k].revoked := true;
        end;
      end;
    end;
  end;

  -- 3: host word from four edges ago
  closing.valid := false;
  undefine closing.slot;
  undefine closing.finish;
  if stage3_word.valid & stage3_word.ends then
    s := stage3_word.slot;
    for k: index_t do
      if k < used then
        if list[k].slot = s then
          list[k].closed := true;
        end;
      end;
    end;
    closing.valid := true;
    closing.slot := s;
  end;

  -- 4: header from four edges ago
  changed := false;
  arrival.valid := false;
  undefine arrival.slot;
  undefine arrival.finish;
  h := stage3_header;
  if h.valid & h.open then
    s := h.slot;
    arrival.valid := true;
    arrival.slot := s;
    arrival.finish := h.finish;
    if h.read then
      if flops[s].valid & flops[s].gen = h.gen then
        if CHECK_INTERNAL & h.id != flops_id[s] then
          error "header bytes written to another message";
        end;
        memory[s].received := minimum(maximum(memory[s].received, h.finish), memory[s].length);
      end;
      i := listed_at(s, h.gen);
      if i < DEPTH then
        if CHECK_INTERNAL & list[i].id != h.id then
          error "header hits the entry of another message";
        end;
        -- A hit is the edge's structural change even where the entry
        -- stays in place.
        new_received := minimum(maximum(list[i].received, h.finish), list[i].length);
        list[i].received := new_received;
        if new_received = list[i].length then
          remove_entry(i);
        else
          move_up(i);
        end;
        changed := true;
      else
        read_candidate(s, h.gen, h.id, c);
        offer(c, false, inserted);
        changed := inserted;
      end;
    end;
  end;

  -- 5: one structural change
  if !changed then
    i := DEPTH;
    for k: index_t do
      if i = DEPTH & k < used then
        if dead(list[k]) then
          i := k;
        end;
      end;
    end;
    if i < DEPTH then
      evicted := list[i];
      remove_entry(i);
      if !evicted.closed then
        set_pending(evicted.slot, evicted.gen);
      end;
      changed := true;
    end;
  end;
  if !changed & stage3_fill.valid then
    s := stage3_fill.slot;
    read_candidate(s, stage3_fill.gen, stage3_fill.id, c);
    offer(c, true, inserted);
  end;
end;


-- forget ghosts that nothing refers to

procedure references(var seen: array [slot_t] of array [id_t] of boolean);
begin
  for s: slot_t do
    for i: id_t do
      seen[s][i] := false;
    end;
    seen[s][host_id[s]] := true;
    seen[s][flops_id[s]] := true;
  end;
  for k: index_t do
    if k < used then
      seen[list[k].slot][list[k].id] := true;
    end;
  end;
  for j: head_t do
    if loaded[j].valid then
      seen[loaded[j].slot][loaded[j].id] := true;
    end;
  end;
  if pick1.valid then
    seen[pick1.slot][pick1.id] := true;
  end;
  if pick2.valid then
    seen[pick2.slot][pick2.id] := true;
  end;
  if intake_header.valid then
    seen[intake_header.slot][intake_header.id] := true;
  end;
  if stage1_header.valid then
    seen[stage1_header.slot][stage1_header.id] := true;
  end;
  if stage2_header.valid then
    seen[stage2_header.slot][stage2_header.id] := true;
  end;
  if stage3_header.valid then
    seen[stage3_header.slot][stage3_header.id] := true;
  end;
  if stage2_fill.valid then
    seen[stage2_fill.slot][stage2_fill.id] := true;
  end;
  if stage3_fill.valid then
    seen[stage3_fill.slot][stage3_fill.id] := true;
  end;
end;

-- Message identities are labels: once a slot's older messages are
-- forgotten, its current one is renamed into 0..1 so that equal states meet.
procedure rename(s: slot_t; old: id_t; new: id_t);
begin
  truth[s][new] := truth[s][old];
  undefine truth[s][old];
  host_id[s] := new;
  for k: index_t do
    if k < used then
      if list[k].slot = s & list[k].id = old then
        list[k].id := new;
      end;
    end;
  end;
  for j: head_t do
    if loaded[j].valid then
      if loaded[j].slot = s & loaded[j].id = old then
        loaded[j].id := new;
      end;
    end;
  end;
  if pick1.valid & pick1.slot = s & pick1.id = old then
    pick1.id := new;
  end;
  if pick2.valid & pick2.slot = s & pick2.id = old then
    pick2.id := new;
  end;
  if intake_header.valid & intake_header.slot = s & intake_header.id = old then
    intake_header.id := new;
  end;
  if stage1_header.valid & stage1_header.slot = s & stage1_header.id = old then
    stage1_header.id := new;
  end;
  if stage2_header.valid & stage2_header.slot = s & stage2_header.id = old then
    stage2_header.id := new;
  end;
  if stage3_header.valid & stage3_header.slot = s & stage3_header.id = old then
    stage3_header.id := new;
  end;
  if stage2_fill.valid & stage2_fill.slot = s & stage2_fill.id = old then
    stage2_fill.id := new;
  end;
  if stage3_fill.valid & stage3_fill.slot = s & stage3_fill.id = old then
    stage3_fill.id := new;
  end;
end;

procedure forget();
var others: boolean;
var seen: array [slot_t] of array [id_t] of boolean;
begin
  references(seen);
  for s: slot_t do
    others := false;
    for i: id_t do
      if i != host_id[s] then
        if seen[s][i] then
          others := true;
        else
          undefine truth[s][i];
        end;
      end;
    end;
    if !others & host_id[s] >= 2 & flops_id[s] = host_id[s] then
      flops_id[s] := host_id[s] - 2;
      rename(s, host_id[s], host_id[s] - 2);
    end;
  end;
end;


-- one clock edge, with the inputs accepted at it

function host_complete(s: slot_t): boolean;
begin
  return truth[s][host_id[s]].received = truth[s][host_id[s]].length;
end;

function word_slot(w: word_choice_t): slot_t;
begin
  return (w <= SLOTS) ? (w + SLOTS - 1) % SLOTS : (w - SLOTS - 1) % SLOTS;
end;

function word_length(w: word_choice_t): length_t;
begin
  return LENGTH_MIN + (w - SLOTS - 1) / SLOTS;
end;

function word_allowed(w: word_choice_t): boolean;
var s: slot_t;
begin
  if w = 0 then
    return true;
  end;
  s := word_slot(w);
  if host_quiet[s] < HOST_GAP - 1 then
    return false;
  end;
  if w <= SLOTS then
    return host_open[s] & (REOPEN | host_complete(s));
  elsif OPENS > 0 & opens[s] = OPENS then
    return false;
  elsif FIXED_LENGTHS & word_length(w) != ((s = 0) ? LENGTH_MAX : LENGTH_MIN) then
    return false;
  else
    return REOPEN | !host_open[s];
  end;
end;

function header_in_flight(s: slot_t): boolean;
begin
  return (intake_header.valid & intake_header.slot = s)
       | (stage1_header.valid & stage1_header.slot = s)
       | (stage2_header.valid & stage2_header.slot = s)
       | (stage3_header.valid & stage3_header.slot = s);
end;

-- A sender sends the next unit it may send. While it is revoked it may
-- also repeat its last one, once none of its headers is in flight.
function header_allowed(h: header_choice_t; w: word_choice_t): boolean;
var s: slot_t;
var t: truth_t;
begin
  if h = 0 then
    return true;
  end;
  s := (h - 1) % SLOTS;
  if w > SLOTS & word_slot(w) = s then
    return h <= SLOTS;
  elsif !host_open[s] then
    return false;
  end;
  t := truth[s][host_id[s]];
  if h <= SLOTS then
    return t.received < t.granted;
  else
    return t.received > 0 & revoked[sender_of(s)] & !header_in_flight(s);
  end;
end;

ruleset header: header_choice_t; word: word_choice_t;
        credit: 0..1; degree: degree_t; expire: boolean do
  rule "edge"
    (credit = 1 -> credits + credit_sched + credit_pin < CREDITS)
    & ((credit = 0 & GREEDY_CREDITS) -> credits + credit_sched + credit_pin = CREDITS)
    & (expire -> TIMEOUT > 0 & (REVOKES = 0 | revokes < REVOKES)
                 & exists k: table_t do table[k].valid & table[k].aged end)
    & word_allowed(word)
    & header_allowed(header, word)
  ==>
  var pick: pick_t;
  var next_header: header_t;
  var next_fill: fill_t;
  var t: truth_t;
  var s: slot_t;
  var revoke_made: sender_event_t;
  var lift_made: sender_event_t;
  var next_word: host_word_t;
  begin
    revoke_made := revoke_out;
    lift_made := lift_out;
    schedule(degree, expire, pick);
    stage1(next_header, next_fill);
    apply(next_word);

    -- pipeline registers
    stage3_header := stage2_header;
    stage3_word := stage2_word;
    stage3_fill := stage2_fill;
    stage2_word := next_word;
    stage2_header := next_header;
    stage2_fill := next_fill;
    stage1_header := intake_header;
    stage1_word := intake_word;
    bank_revoke := revoke_made;
    bank_lift := lift_made;
    pick2 := pick1;
    pick1 := pick;
    credit_sched := credit_pin;
    credit_pin := credit;

    -- host word at the pins
    if word != 0 then
      s := word_slot(word);
      intake_word.valid := true;
      intake_word.open := word > SLOTS;
      intake_word.slot := s;
      undefine intake_word.ends;
      if word > SLOTS then
        intake_word.length := word_length(word);
        host_open[s] := true;
        host_id[s] := (host_id[s] + 1) % 4;
        t.length := word_length(word);
        t.received := 0;
        t.granted := window_of(t.length);
        truth[s][host_id[s]] := t;
        if OPENS > 0 then
          opens[s] := opens[s] + 1;
        end;
      else
        undefine intake_word.length;
        host_open[s] := false;
      end;
    else
      undefine intake_word;
      intake_word.valid := false;
    end;
    if HOST_GAP > 1 then
      for k: slot_t do
        if word != 0 & k = word_slot(word) then
          host_quiet[k] := 0;
        elsif host_quiet[k] < HOST_GAP then
          host_quiet[k] := host_quiet[k] + 1;
        end;
      end;
    end;

    -- header at the pins
    if header != 0 then
      s := (header - 1) % SLOTS;
      t := truth[s][host_id[s]];
      intake_header.valid := true;
      intake_header.slot := s;
      intake_header.id := host_id[s];
      intake_header.finish := (header <= SLOTS) ? t.received + 1 : t.received;
      undefine intake_header.gen;
      undefine intake_header.open;
      undefine intake_header.read;
      truth[s][host_id[s]].received := maximum(t.received, intake_header.finish);
    else
      undefine intake_header;
      intake_header.valid := false;
    end;

    forget();
  end;
end;


startstate
begin
  undefine intake_header;
  intake_header.valid := false;
  undefine intake_word;
  intake_word.valid := false;
  credit_pin := 0;
  undefine stage1_header;
  stage1_header.valid := false;
  undefine stage1_word;
  stage1_word.valid := false;
  undefine stage2_header;
  stage2_header.valid := false;
  undefine stage2_word;
  stage2_word.valid := false;
  undefine stage3_header;
  stage3_header.valid := false;
  undefine stage3_word;
  stage3_word.valid := false;
  undefine stage2_fill;
  stage2_fill.valid := false;
  undefine stage3_fill;
  stage3_fill.valid := false;
  for s: slot_t do
    flops[s].valid := false;
    flops[s].gen := 0;
    undefine flops[s].nogrant;
    undefine flops[s].pending;
    undefine memory[s];
    host_open[s] := false;
    host_id[s] := 0;
    flops_id[s] := 0;
    opens[s] := 0;
    for i: id_t do
      undefine truth[s][i];
    end;
  end;
  pointer := 0;
  for i: index_t do
    undefine list[i];
  end;
  used := 0;
  for n: sender_t do
    bank_revoked[n] := false;
    revoked[n] := false;
  end;
  undefine bank_revoke;
  bank_revoke.valid := false;
  undefine bank_lift;
  bank_lift.valid := false;
  undefine arrival;
  arrival.valid := false;
  undefine closing;
  closing.valid := false;
  for j: head_t do
    undefine loaded[j];
    loaded[j].valid := false;
  end;
  undefine pick1;
  pick1.valid := false;
  undefine pick2;
  pick2.valid := false;
  for k: table_t do
    undefine table[k];
    table[k].valid := false;
  end;
  undefine revoke_out;
  revoke_out.valid := false;
  undefine lift_out;
  lift_out.valid := false;
  credits := CREDITS;
  credit_sched := 0;
  for s: slot_t do
    host_quiet[s] := HOST_GAP;
  end;
  revokes := 0;
end;


-- heads and slots against the messages they stand for

invariant "list entries hold the state of their message"
  !CHECK_INTERNAL |
  forall k: index_t do
    (k < used & !list[k].closed)
    -> (list[k].length = truth[list[k].slot][list[k].id].length
        & maximum(maximum(list[k].granted,
                          (pick1.valid & pick1.slot = list[k].slot & pick1.id = list[k].id) ? pick1.offset : 0),
                  (pick2.valid & pick2.slot = list[k].slot & pick2.id = list[k].id) ? pick2.offset : 0)
          = truth[list[k].slot][list[k].id].granted)
  end;

invariant "loaded slots hold every grant made before the next pick"
  !CHECK_INTERNAL |
  forall j: head_t do
    loaded[j].valid
    -> maximum(loaded[j].granted,
               (pick1.valid & pick1.slot = loaded[j].slot & pick1.id = loaded[j].id) ? pick1.offset : 0)
       = truth[loaded[j].slot][loaded[j].id].granted
  end;

invariant "received bytes never ahead of the headers"
  !CHECK_INTERNAL |
  forall k: index_t do
    (k < used & !list[k].closed)
    -> list[k].received <= truth[list[k].slot][list[k].id].received
  end;


-- list and pending bits

invariant "no message in two list entries"
  !CHECK_INTERNAL |
  forall i: index_t do forall j: index_t do
    (i < j & j < used) -> !(list[i].slot = list[j].slot & list[i].id = list[j].id)
  end end;

invariant "no pending bit for a listed message"
  !CHECK_INTERNAL |
  forall s: slot_t do
    (flops[s].valid & !flops[s].nogrant) -> !(flops[s].pending & listed_at(s, flops[s].gen) < DEPTH)
  end;

invariant "a started message that needs grants is listed or pending"
  !CHECK_INTERNAL |
  forall s: slot_t do
    (flops[s].valid & !flops[s].nogrant & memory[s].received > 0
     & memory[s].received < memory[s].length)
    -> (flops[s].pending | listed_at(s, flops[s].gen) < DEPTH)
  end;

invariant "credits are conserved"
  credits + credit_sched + credit_pin <= CREDITS;


-- progress: every open message can complete while the host only closes
-- complete ones
liveness "messages can complete"
  !PROGRESS | REOPEN | forall s: slot_t do !host_open[s] | host_complete(s) end;


-- scenarios that must be reached
cover "a message is pending"
  (SLOTS <= DEPTH & TIMEOUT = 0) | exists s: slot_t do flops[s].valid & flops[s].pending end;

cover "a sender is revoked"
  TIMEOUT = 0 | exists n: sender_t do revoked[n] end;

cover "a grant is picked back to back"
  WINDOW = 1 | CREDITS = 1 | pick1.valid & pick2.valid & pick1.slot = pick2.slot & pick1.id = pick2.id;

cover "the refill reads a slot"
  (SLOTS <= DEPTH & TIMEOUT = 0) | stage3_fill.valid;
