-- Basella-OCC message protocol between senders, the block and the host queue manager

const
  SENDERS: 2;
  SLOTS: 3;
  DEPTH: 2;
  HEADS: 2;
  WINDOW: 1;
  LENGTH_MIN: 2;
  LENGTH_MAX: 3;
  DEGREE_MIN: 1;
  DEGREE_MAX: 2;
  CREDITS: 1;
  -- silence timeout in ticks of abstract time, 0 for no revocation
  TIMEOUT: 1;
  NETWORK: 2;
  -- host closes a message before it completes, and tells its sender
  ABORTS: false;
  -- each slot opens once
  ONE_SHOT: false;
  -- With ONE_SHOT, the first FIRST_WAVE messages are long. The rest are
  -- short and open only once the first wave is outstanding at once.
  FIRST_WAVE: 0;
  -- a candidate of a revoked sender that is not inserted is marked pending
  PEND_REVOKED: true;

type
  slot_t: scalarset(SLOTS);
  sender_t: scalarset(SENDERS);
  bytes_t: 0..LENGTH_MAX;
  length_t: LENGTH_MIN..LENGTH_MAX;
  gen_t: 0..1;
  index_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  degree_t: DEGREE_MIN..DEGREE_MAX;
  timer_t: 0..TIMEOUT;
  credit_t: 0..CREDITS;
  finish_t: 1..LENGTH_MAX;

  message_t: record
    open: boolean;
    gen: gen_t;
    sender: sender_t;
    length: length_t;
    received: bytes_t;
    granted: bytes_t;
    nogrant: boolean;
    pending: boolean;
    outstanding: boolean;
    timer: timer_t;
  end;

  entry_t: record
    slot: slot_t;
    gen: gen_t;
    remaining: bytes_t;
    closed: boolean;
    revoked: boolean;
  end;

  grant_t: record
    slot: slot_t;
    sender: sender_t;
    gen: gen_t;
    offset: bytes_t;
  end;

  -- what the sender knows of the message it sends into a slot
  transfer_t: record
    active: boolean;
    gen: gen_t;
    sender: sender_t;
    length: length_t;
    sent: bytes_t;
    allowed: bytes_t;
  end;

var
  block: array [slot_t] of message_t;
  list: array [index_t] of entry_t;
  used: count_t;
  revoked: array [sender_t] of boolean;
  degree: degree_t;
  credits: credit_t;
  opened: array [slot_t] of boolean;
  opens: 0..SLOTS;
  wave_outstanding: boolean;

  -- packets in flight by slot and end offset, in any order
  network: array [slot_t] of array [finish_t] of boolean;
  grants: array [credit_t] of grant_t;
  grant_count: credit_t;
  returns: credit_t;
  transfer: array [slot_t] of transfer_t;


-- message state

function remaining(s: slot_t): bytes_t;
begin
  return block[s].length - block[s].received;
end;

function complete(s: slot_t): boolean;
begin
  return block[s].received = block[s].length;
end;

function needs_grants(s: slot_t): boolean;
begin
  return block[s].open & !block[s].nogrant & !complete(s);
end;

function dead(i: index_t): boolean;
begin
  return list[i].closed | list[i].revoked;
end;

function listed_at(s: slot_t): count_t;
begin
  for i: index_t do
    if i < used & !list[i].closed & list[i].slot = s & list[i].gen = block[s].gen then
      return i;
    end;
  end;
  return DEPTH;
end;

function outstanding_count(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if block[s].open then
      if block[s].outstanding then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function limit(s: slot_t): bytes_t;
var step: bytes_t;
begin
  step := remaining(s);
  if step > WINDOW then
    step := WINDOW;
  end;
  return block[s].received + step;
end;


-- sorted list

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

procedure mark_pending(e: entry_t);
begin
  if !e.closed & block[e.slot].open & block[e.slot].gen = e.gen then
    block[e.slot].pending := true;
  end;
end;

procedure insert_sorted(s: slot_t);
var position: count_t;
var j: count_t;
begin
  position := used;
  for j: index_t do
    if position = used & j < used & list[j].remaining > remaining(s) then
      position := j;
    end;
  end;
  j := used;
  while j > position do
    list[j] := list[j - 1];
    j := j - 1;
  end;
  list[position].slot := s;
  list[position].gen := block[s].gen;
  list[position].remaining := remaining(s);
  list[position].closed := false;
  list[position].revoked := revoked[block[s].sender];
  used := used + 1;
end;

-- Insert a message read from the memory. Returns whether it went in.
procedure offer(s: slot_t; var inserted: boolean);
var displaced: entry_t;
begin
  inserted := false;
  if block[s].open & !complete(s) & !block[s].nogrant & !revoked[block[s].sender] then
    if used < DEPTH then
      insert_sorted(s);
      inserted := true;
    elsif remaining(s) < list[DEPTH - 1].remaining then
      displaced := list[DEPTH - 1];
      remove_entry(DEPTH - 1);
      mark_pending(displaced);
      insert_sorted(s);
      inserted := true;
    end;
  end;
  if inserted | (block[s].open & complete(s)) then
    block[s].pending := false;
  elsif needs_grants(s) & (PEND_REVOKED | !revoked[block[s].sender]) then
    block[s].pending := true;
  end;
end;

procedure move_up(i: index_t);
var e: entry_t;
var target: index_t;
var j: index_t;
begin
  e := list[i];
  target := i;
  for j: index_t do
    if target = i & j < i & list[j].remaining > e.remaining then
      target := j;
    end;
  end;
  j := i;
  while j > target do
    list[j] := list[j - 1];
    j := j - 1;
  end;
  list[target] := e;
end;


-- revocation

procedure set_revoked(n: sender_t; value: boolean);
begin
  revoked[n] := value;
  for i: index_t do
    if i < used then
      if !list[i].closed then
        if block[list[i].slot].sender = n then
          list[i].revoked := value;
        end;
      end;
    end;
  end;
  if value then
    for s: slot_t do
      if block[s].open then
        if block[s].sender = n & block[s].outstanding then
          block[s].outstanding := false;
          undefine block[s].timer;
        end;
      end;
    end;
  end;
end;


-- network

function network_used(): 0..SLOTS * LENGTH_MAX;
var n: 0..SLOTS * LENGTH_MAX;
begin
  n := 0;
  for s: slot_t do
    for f: finish_t do
      if network[s][f] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function in_flight(s: slot_t): boolean;
begin
  return exists f: finish_t do network[s][f] end
       | exists k: credit_t do k < grant_count & grants[k].slot = s end;
end;


-- host queue manager

procedure close_slot(s: slot_t);
begin
  block[s].open := false;
  for i: index_t do
    if i < used & list[i].slot = s & list[i].gen = block[s].gen then
      list[i].closed := true;
    end;
  end;
  undefine block[s].sender;
  undefine block[s].length;
  undefine block[s].received;
  undefine block[s].granted;
  undefine block[s].nogrant;
  undefine block[s].pending;
  undefine block[s].outstanding;
  transfer[s].active := false;
  undefine transfer[s].sender;
  undefine transfer[s].length;
  undefine transfer[s].sent;
  undefine transfer[s].allowed;
end;

function host_may_open(s: slot_t; l: length_t): boolean;
begin
  if !ONE_SHOT then
    return true;
  elsif opened[s] then
    return false;
  elsif FIRST_WAVE = 0 then
    return true;
  elsif opens < FIRST_WAVE then
    return l = LENGTH_MAX;
  else
    return wave_outstanding & l = LENGTH_MIN;
  end;
end;

ruleset s: slot_t; n: sender_t; l: length_t do
  rule "host opens a slot"
    !block[s].open & !in_flight(s)
    & host_may_open(s, l)
  ==>
  var window: bytes_t;
  begin
    window := (l < WINDOW) ? l : WINDOW;
    -- The generation only needs to differ from grants still in flight.
    block[s].open := true;
    block[s].gen := (exists k: credit_t do k < grant_count & grants[k].slot = s & grants[k].gen = 0 end) ? 1 : 0;
    block[s].sender := n;
    block[s].length := l;
    block[s].received := 0;
    block[s].granted := window;
    block[s].nogrant := l <= WINDOW;
    block[s].pending := false;
    block[s].outstanding := false;
    if ONE_SHOT then
      opened[s] := true;
      opens := opens + 1;
    end;

    transfer[s].active := true;
    transfer[s].gen := block[s].gen;
    transfer[s].sender := n;
    transfer[s].length := l;
    transfer[s].sent := 0;
    transfer[s].allowed := window;
  end;
end;

ruleset s: slot_t do
  rule "host closes a complete message"
    block[s].open & complete(s)
  ==>
  begin
    close_slot(s);
  end;

  rule "host aborts a message"
    ABORTS & block[s].open & !complete(s)
  ==>
  begin
    close_slot(s);
  end;
end;

-- The end of a one-shot run is not a deadlock.
rule "host is idle"
  ONE_SHOT & forall s: slot_t do !block[s].open & !in_flight(s) end & returns = 0
==>
begin
end;


-- senders

ruleset s: slot_t do
  rule "sender sends the next packet"
    transfer[s].active & transfer[s].sent < transfer[s].allowed & network_used() < NETWORK
  ==>
  begin
    transfer[s].sent := transfer[s].sent + 1;
    network[s][transfer[s].sent] := true;
  end;

  -- A revoked sender lifts itself with a repeated packet.
  rule "sender repeats its last packet"
    transfer[s].active & transfer[s].sent > 0 & network_used() < NETWORK
    & !exists f: finish_t do network[s][f] end
  ==>
  begin
    network[s][transfer[s].sent] := true;
  end;
end;


-- block: headers

ruleset s: slot_t; f: finish_t do
  rule "block takes a header"
    network[s][f]
  ==>
  var i: count_t;
  var inserted: boolean;
  var n: sender_t;
  begin
    network[s][f] := false;

    if !block[s].open then
      -- dropped: a late packet of a closed message
    else
      n := block[s].sender;
      if f > block[s].received then
        block[s].received := (f < block[s].length) ? f : block[s].length;
      end;

      -- bank: list update
      if !block[s].nogrant then
        i := listed_at(s);
        if i < DEPTH then
          list[i].remaining := remaining(s);
          if complete(s) then
            remove_entry(i);
          else
            move_up(i);
          end;
        else
          offer(s, inserted);
        end;
      end;

      -- scheduler: arrival event, after the bank as in the pipeline
      if block[s].outstanding then
        block[s].timer := 0;
        if block[s].received >= block[s].granted then
          block[s].outstanding := false;
          undefine block[s].timer;
        end;
      end;
      if revoked[n] then
        set_revoked(n, false);
      end;
    end;
  end;
end;


-- block: list upkeep between headers

rule "bank evicts the first dead entry"
  exists i: index_t do i < used & dead(i) end
==>
var e: entry_t;
var first: count_t;
begin
  first := DEPTH;
  for i: index_t do
    if first = DEPTH & i < used & dead(i) then
      first := i;
    end;
  end;
  e := list[first];
  remove_entry(first);
  mark_pending(e);
end;

ruleset s: slot_t do
  rule "bank refills a pending message"
    block[s].open & block[s].pending
  ==>
  var inserted: boolean;
  begin
    offer(s, inserted);
  end;
end;


-- block: grant pick

function candidate(g: index_t): boolean;
begin
  if g >= HEADS | g >= used then
    return false;
  end;
  if dead(g) then
    return false;
  end;
  return !revoked[block[list[g].slot].sender];
end;

function position(g: index_t): index_t;
var n: index_t;
begin
  n := 0;
  for j: index_t do
    if j < g & candidate(j) then
      n := n + 1;
    end;
  end;
  return n;
end;

function eligible(g: index_t): boolean;
var s: slot_t;
begin
  if !candidate(g) | credits = 0 then
    return false;
  end;
  s := list[g].slot;
  return limit(s) > block[s].granted
         & position(g) < degree
         & ((block[s].outstanding & outstanding_count() <= degree) | outstanding_count() < degree);
end;

function first_eligible(): count_t;
begin
  for g: index_t do
    if eligible(g) then
      return g;
    end;
  end;
  return DEPTH;
end;

rule "scheduler picks a grant"
  first_eligible() < DEPTH
==>
var g: index_t;
var s: slot_t;
var offset: bytes_t;
begin
  g := first_eligible();
  s := list[g].slot;
  offset := limit(s);
  assert !revoked[block[s].sender] "grant to a revoked sender";
  assert credits > 0 "grant without a credit";
  assert position(g) < degree "grant beyond the degree";
  assert offset <= block[s].received + WINDOW "grant beyond one window";
  assert offset > block[s].granted "grant does not advance";

  block[s].granted := offset;
  if !block[s].outstanding then
    block[s].outstanding := true;
    block[s].timer := 0;
  end;
  assert outstanding_count() <= degree "more messages outstanding than the degree";
  if FIRST_WAVE > 0 & outstanding_count() = FIRST_WAVE then
    wave_outstanding := true;
  end;

  credits := credits - 1;
  grants[grant_count].slot := s;
  grants[grant_count].sender := block[s].sender;
  grants[grant_count].gen := block[s].gen;
  grants[grant_count].offset := offset;
  grant_count := grant_count + 1;
end;


-- block: silence timer and revocation, in abstract time

function timer_running(s: slot_t): boolean;
begin
  if !block[s].open then
    return false;
  end;
  return TIMEOUT > 0 & block[s].outstanding & block[s].timer < TIMEOUT;
end;

rule "time passes"
  exists s: slot_t do timer_running(s) end
==>
begin
  for s: slot_t do
    if timer_running(s) then
      block[s].timer := block[s].timer + 1;
    end;
  end;
end;

ruleset s: slot_t do
  rule "scheduler revokes a silent sender"
    TIMEOUT > 0 & block[s].open & block[s].outstanding & block[s].timer = TIMEOUT
  ==>
  begin
    set_revoked(block[s].sender, true);
  end;
end;

ruleset d: degree_t do
  rule "degree changes"
    d != degree
  ==>
  begin
    degree := d;
  end;
end;


-- transmit scheduler and credit link

rule "transmit scheduler delivers a grant"
  grant_count > 0
==>
var g: grant_t;
begin
  g := grants[0];
  for k: credit_t do
    if k + 1 < grant_count then
      grants[k] := grants[k + 1];
    end;
  end;
  grant_count := grant_count - 1;
  undefine grants[grant_count];

  if transfer[g.slot].active & transfer[g.slot].gen = g.gen then
    if g.sender != transfer[g.slot].sender then
      error "grant names a sender that does not own the message";
    end;
    if g.offset <= transfer[g.slot].allowed then
      error "grant does not advance the sender";
    end;
    if g.offset > transfer[g.slot].length then
      error "grant beyond the message length";
    end;
    transfer[g.slot].allowed := g.offset;
  elsif !ABORTS then
    error "grant for a message that the sender does not have";
  end;

  if returns = CREDITS then
    error "more credits returned than granted";
  end;
  returns := returns + 1;
end;

rule "credit returns"
  returns > 0
==>
begin
  if credits = CREDITS then
    error "credit beyond the initial count";
  end;
  returns := returns - 1;
  credits := credits + 1;
end;


startstate
begin
  for s: slot_t do
    block[s].open := false;
    block[s].gen := 0;
    undefine block[s].sender;
    undefine block[s].length;
    undefine block[s].received;
    undefine block[s].granted;
    undefine block[s].nogrant;
    undefine block[s].pending;
    undefine block[s].outstanding;
    undefine block[s].timer;
    transfer[s].active := false;
    transfer[s].gen := 0;
    undefine transfer[s].sender;
    undefine transfer[s].length;
    undefine transfer[s].sent;
    undefine transfer[s].allowed;
    opened[s] := false;
  end;
  opens := 0;
  wave_outstanding := false;
  for i: index_t do
    undefine list[i];
  end;
  used := 0;
  for n: sender_t do
    revoked[n] := false;
  end;
  degree := DEGREE_MAX;
  credits := CREDITS;
  for s: slot_t do
    for f: finish_t do
      network[s][f] := false;
    end;
  end;
  for k: credit_t do
    undefine grants[k];
  end;
  grant_count := 0;
  returns := 0;
end;


-- grant rules

invariant "never more than one window granted beyond the bytes received"
  forall s: slot_t do
    block[s].open -> block[s].granted <= block[s].received + WINDOW
  end;

invariant "credits are conserved"
  credits + grant_count + returns = CREDITS;

invariant "sender never knows more than the block granted"
  forall s: slot_t do
    transfer[s].active -> transfer[s].allowed <= block[s].granted
                          & transfer[s].sent <= transfer[s].allowed
  end;

invariant "outstanding messages never exceed the table"
  outstanding_count() <= DEGREE_MAX;


-- list and pending bits

invariant "no message in two list entries"
  forall i: index_t do forall j: index_t do
    (i < j & j < used & !list[i].closed & !list[j].closed)
      -> !(list[i].slot = list[j].slot & list[i].gen = list[j].gen)
  end end;

invariant "no pending bit for a listed message"
  forall s: slot_t do
    block[s].open & block[s].pending -> listed_at(s) = DEPTH
  end;

invariant "a started message that needs grants is listed or pending"
  forall s: slot_t do
    needs_grants(s) & block[s].received > 0 -> (listed_at(s) < DEPTH | block[s].pending)
  end;

invariant "list entries keep the remaining bytes of their message"
  forall i: index_t do
    (i < used & !list[i].closed) -> list[i].remaining = remaining(list[i].slot)
  end;


-- Every unfinished message that needs grants can complete. All slots are
-- taken at once because a property of one slot is not symmetric.
liveness "messages can complete"
  ABORTS | forall s: slot_t do !(block[s].open & !block[s].nogrant & !complete(s)) end;


-- scenarios that must be reached
cover "an outstanding message has lost its head position"
  exists s: slot_t do block[s].open & block[s].outstanding & listed_at(s) >= HEADS end;

cover "an outstanding message is pending"
  exists s: slot_t do block[s].open & block[s].outstanding & block[s].pending end;

cover "a sender is revoked"
  TIMEOUT = 0 | exists n: sender_t do revoked[n] end;

cover "a dead entry is a head"
  TIMEOUT = 0 | exists i: index_t do i < HEADS & i < used & dead(i) end;

cover "a grant reaches a sender after its message closed"
  !ABORTS | exists s: slot_t do !block[s].open & exists k: credit_t do k < grant_count & grants[k].slot = s end end;
