-- SIZE
const
  SLOTS: 2;
  GROUPS: 2;
  QUARTERS: 2;
  LINKS: 2;
  CREDITS: 2;        -- per link, one per skid queue entry
  QUEUE: 2;
  RESETS: 1;         -- core resets after power-up

-- DESIGN RULES
-- Setting one of these to false puts back a case that the specification
-- forbids, and the check must then give a counterexample.
  CREDIT_START_WAITS: true;
  PARTNERS_CLEAR_CREDITS: true;
  MEMORY_DROPS_STALE: true;

type
  slot_t: 0..SLOTS-1;
  group_t: 0..GROUPS-1;
  quarter_t: 0..QUARTERS-1;
  link_t: 0..LINKS-1;
  entry_t: 0..QUEUE-1;
  credit_t: 0..2*CREDITS;   -- wide enough for an overrun to reach the invariant
  length_t: 1..GROUPS*QUARTERS;   -- quarters that hold elements

  beat_t: record
    valid: boolean;
    slot: slot_t;
    group: group_t;
    quarter: quarter_t;
    generation: boolean;   -- data: occupancy of the slot that requested it
  end;

  request_t: record
    valid: boolean;
    generation: boolean;
  end;

  allocation_t: record
    slot: slot_t;
    length: length_t;
    generation: boolean;
  end;

var
  -- CORE
  core_in_reset: boolean;
  resets_left: 0..RESETS;

  -- SLOT TABLE AND RELEASE
  allocated: array [slot_t] of boolean;
  length: array [slot_t] of length_t;
  tail: slot_t;
  head_slot: slot_t;
  head_group: group_t;
  present: array [slot_t] of array [group_t] of array [quarter_t] of boolean;
  stored: array [slot_t] of array [group_t] of array [quarter_t] of boolean;

  -- LINK PARTNERS
  partner_counting: array [link_t] of boolean;
  partner_credits: array [link_t] of credit_t;

  -- LINK RECEIVE
  queue: array [link_t] of array [entry_t] of beat_t;
  returned: array [link_t] of credit_t;   -- owed or pulsed, not yet counted by the partner
  initial: array [link_t] of credit_t;    -- start credits not yet sent

  -- MEMORY SIDE
  request: array [slot_t] of array [group_t] of array [quarter_t] of request_t;
  stale: array [slot_t] of array [group_t] of array [quarter_t] of request_t;   -- from before a reset

  -- OBSERVER
  generation: array [slot_t] of boolean;   -- never reset
  order: array [0..SLOTS-1] of allocation_t;
  order_count: 0..SLOTS;
  order_group: group_t;

-- FUNCTIONS
function holds(len: length_t; g: group_t; q: quarter_t): boolean;
begin
  return g * QUARTERS + q < len;
end;

function last_group(len: length_t): group_t;
begin
  return (len - 1) / QUARTERS;
end;

function beat_key(b: beat_t): 0..4*SLOTS*GROUPS*QUARTERS;
begin
  return ((b.slot * GROUPS + b.group) * QUARTERS + b.quarter) * 2 + (b.generation ? 1 : 0);
end;

function queue_used(k: link_t): 0..QUEUE;
var used: 0..QUEUE;
begin
  used := 0;
  for e: entry_t do
    if queue[k][e].valid then
      used := used + 1;
    end;
  end;
  return used;
end;

function credits_out(k: link_t): 0..8*CREDITS;
begin
  return partner_credits[k] + queue_used(k) + returned[k] + initial[k];
end;

procedure clear_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

-- Entries leave in any order, because a bank collision swaps a pair. The
-- queue is kept packed and sorted so that its order adds no states.
procedure enqueue(k: link_t; b: beat_t);
var i: 0..QUEUE;
var spare: beat_t;
begin
  i := queue_used(k);
  queue[k][i] := b;
  for j := QUEUE - 1 to 1 by -1 do
    if j <= i then
      if beat_key(queue[k][j - 1]) > beat_key(queue[k][j]) then
        spare := queue[k][j - 1];
        queue[k][j - 1] := queue[k][j];
        queue[k][j] := spare;
      end;
    end;
  end;
end;

procedure dequeue(k: link_t; e: entry_t);
begin
  for i: entry_t do
    if i >= e & i < QUEUE - 1 then
      queue[k][i] := queue[k][i + 1];
    end;
  end;
  clear_beat(queue[k][QUEUE - 1]);
end;

procedure free_slot(s: slot_t);
begin
  allocated[s] := false;
  undefine length[s];
  undefine present[s];
  undefine stored[s];
end;

-- The partners clear their credit counts on the same reset, and the memory
-- side drops every response requested before it.
procedure core_reset();
begin
  core_in_reset := true;
  for s: slot_t do
    free_slot(s);
  end;
  tail := 0;
  head_slot := 0;
  head_group := 0;

  for k: link_t do
    if PARTNERS_CLEAR_CREDITS then
      partner_counting[k] := false;
      partner_credits[k] := 0;
    end;
    for e: entry_t do
      clear_beat(queue[k][e]);
    end;
    returned[k] := 0;
    initial[k] := CREDITS;
  end;

  for s: slot_t do
    for g: group_t do
      for q: quarter_t do
        if !MEMORY_DROPS_STALE & request[s][g][q].valid then
          stale[s][g][q] := request[s][g][q];
        end;
        undefine request[s][g][q];
        request[s][g][q].valid := false;
      end;
    end;
  end;

  undefine order;
  order_count := 0;
  order_group := 0;
end;

-- POWER-UP
startstate "power-up"
begin
  resets_left := RESETS;
  for s: slot_t do
    generation[s] := false;
    for g: group_t do
      for q: quarter_t do
        undefine request[s][g][q];
        request[s][g][q].valid := false;
        undefine stale[s][g][q];
        stale[s][g][q].valid := false;
      end;
    end;
  end;
  for k: link_t do
    partner_counting[k] := false;
    partner_credits[k] := 0;
  end;
  core_reset();
end;

-- CORE RESET
rule "core reset asserted"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_reset();
end;

rule "core reset released"
  core_in_reset
==>
begin
  core_in_reset := false;
end;

-- DISPATCH
ruleset len: length_t do
  rule "dispatch"
    !core_in_reset & !allocated[tail]
  ==>
  var s: slot_t;
  begin
    s := tail;
    generation[s] := !generation[s];
    allocated[s] := true;
    length[s] := len;
    undefine stored[s];
    for g: group_t do
      for q: quarter_t do
        present[s][g][q] := !holds(len, g, q);
        if holds(len, g, q) then
          assert !request[s][g][q].valid "request for a quarter still outstanding";
          request[s][g][q].valid := true;
          request[s][g][q].generation := generation[s];
        end;
      end;
    end;
    tail := (tail + 1) % SLOTS;

    order[order_count].slot := s;
    order[order_count].length := len;
    order[order_count].generation := generation[s];
    order_count := order_count + 1;
  end;
end;

-- LINK PARTNERS
ruleset k: link_t do
  rule "partner leaves reset"
    !core_in_reset & !partner_counting[k]
  ==>
  begin
    partner_counting[k] := true;
  end;

  rule "partner counts a credit"
    returned[k] > 0
  ==>
  begin
    returned[k] := returned[k] - 1;
    if !partner_counting[k] then
      error "credit pulse reached a partner in reset";
    end;
    partner_credits[k] := partner_credits[k] + 1;
  end;

  rule "start credit sent"
    !core_in_reset & initial[k] > 0 & (!CREDIT_START_WAITS | partner_counting[k])
  ==>
  begin
    initial[k] := initial[k] - 1;
    returned[k] := returned[k] + 1;
  end;
end;

-- LINK RECEIVE
-- Either link can carry any response. A beat that meets the core in reset is
-- lost at the input register.
procedure send(k: link_t; s: slot_t; g: group_t; q: quarter_t; var from: request_t);
var b: beat_t;
begin
  partner_credits[k] := partner_credits[k] - 1;
  b.valid := true;
  b.slot := s;
  b.group := g;
  b.quarter := q;
  b.generation := from.generation;
  undefine from;
  from.valid := false;

  if !core_in_reset then
    assert allocated[s] "beat for a free slot";
    assert holds(length[s], g, q) "beat past the slot length";
    assert queue_used(k) < QUEUE "beat without a free skid entry";
    enqueue(k, b);
  end;
end;

ruleset k: link_t; s: slot_t; g: group_t; q: quarter_t do
  rule "beat sent"
    partner_counting[k] & partner_credits[k] > 0 & request[s][g][q].valid
  ==>
  begin
    send(k, s, g, q, request[s][g][q]);
  end;

  rule "stale beat sent"
    partner_counting[k] & partner_credits[k] > 0 & stale[s][g][q].valid
  ==>
  begin
    send(k, s, g, q, stale[s][g][q]);
  end;
end;

-- FILL AND DONE REPORT
-- The crossbar, fill port and bank write are one step here. A credit is owed
-- as the beat leaves the queue.
ruleset k: link_t; e: entry_t do
  rule "beat filled"
    !core_in_reset & queue[k][e].valid
  ==>
  var b: beat_t;
  begin
    b := queue[k][e];
    assert !present[b.slot][b.group][b.quarter] "quarter filled twice in one allocation";
    present[b.slot][b.group][b.quarter] := true;
    stored[b.slot][b.group][b.quarter] := b.generation;
    dequeue(k, e);
    returned[k] := returned[k] + 1;
  end;
end;

-- RELEASE
rule "group released"
  !core_in_reset & allocated[head_slot]
  & forall q: quarter_t do present[head_slot][head_group][q] end
==>
var s: slot_t;
var len: length_t;
begin
  s := head_slot;
  len := length[s];

  assert order_count > 0 "release with no allocation";
  assert order[0].slot = s & order_group = head_group "release out of allocation order";
  for q: quarter_t do
    if holds(order[0].length, head_group, q) then
      assert !isundefined(stored[s][head_group][q]) "release of a quarter with no data";
      assert stored[s][head_group][q] = order[0].generation "release with the data of another occupancy";
    end;
  end;

  if order_group = last_group(order[0].length) then
    for i: 0..SLOTS-2 do
      order[i] := order[i + 1];
    end;
    undefine order[SLOTS - 1];
    order_count := order_count - 1;
    order_group := 0;
  else
    order_group := order_group + 1;
  end;

  if head_group = last_group(len) then
    free_slot(s);
    head_slot := (head_slot + 1) % SLOTS;
    head_group := 0;
  else
    head_group := head_group + 1;
  end;
end;

-- CHECKS
invariant "partner credits never exceed the free skid entries"
  forall k: link_t do credits_out(k) <= QUEUE end;

invariant "no credit is lost"
  forall k: link_t do credits_out(k) = CREDITS end;
