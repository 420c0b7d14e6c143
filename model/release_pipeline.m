-- SIZE
const
  SLOTS: 2;
  GROUPS: 2;
  QUARTERS: 2;       -- one partition each
  LINKS: 2;
  CREDITS: 2;        -- per link, one per skid queue entry
  QUEUE: 2;
  BUFFER: 2;         -- fill port buffer entries
  BANKS: 2;
  RGS_DEPTH: 2;
  TAGS: SLOTS * GROUPS;
  WINDOW: 2;         -- RGS window in groups
  SHORT_LOAD: 1;     -- dispatch lengths in quarters; other lengths run past five minutes
  LONG_LOAD: 3;

-- REVIEWED FAULTS
-- Setting one of these to false puts back a fault that the design review
-- found, and the check must then give a counterexample.
  RGS_READ_IN_COMPARE_CYCLE: true;
  RGS_CLEAR_ON_HIT: true;
  BYPASS_WAITS_FOR_READ: true;

type
  slot_t: 0..SLOTS-1;
  group_t: 0..GROUPS-1;
  quarter_t: 0..QUARTERS-1;
  link_t: 0..LINKS-1;
  bank_t: 0..BANKS-1;
  row_t: 0..SLOTS-1;
  tag_t: 0..TAGS-1;
  entry_t: 0..RGS_DEPTH-1;
  credit_t: 0..CREDITS;
  length_t: 1..GROUPS*QUARTERS;   -- quarters that hold elements

  -- Data names its own group and whether it belongs to the slot's current
  -- occupancy. A dispatch marks every copy of the slot's older data as old,
  -- so that the model need not count occupancies.
  data_t: record
    slot: slot_t;
    group: group_t;
    current: boolean;
  end;

  beat_t: record
    valid: boolean;
    slot: slot_t;
    group: group_t;
    quarter: quarter_t;
    data: data_t;
  end;

  fill_t: record
    valid: boolean;
    slot: slot_t;
    group: group_t;
    data: data_t;
  end;

  report_t: record
    valid: boolean;
    slot: slot_t;
    group: group_t;
  end;

  rgs_entry_t: record
    valid: boolean;
    slot: slot_t;
    group: group_t;
    data: data_t;
  end;

  -- The observer fields (current, slot_done) ride along with each release.
  release_t: record
    valid: boolean;
    last: boolean;
    bank: bank_t;
    row: row_t;
    current: boolean;
    slot_done: boolean;
  end;

  read_t: record
    valid: boolean;
    last: boolean;
    slot: slot_t;
    group: group_t;
    hit: boolean;
    entry: entry_t;
    data: data_t;
    current: boolean;
    slot_done: boolean;
  end;

var
  -- MEMORY SIDE AND LINK PARTNERS
  outstanding: array [slot_t] of array [group_t] of array [quarter_t] of boolean;
  route: array [slot_t] of link_t;   -- link of the slot's group 0
  partner_credits: array [link_t] of credit_t;

  -- LINK RECEIVE
  queue: array [link_t] of array [0..QUEUE-1] of beat_t;   -- oldest first
  queue_count: array [link_t] of 0..QUEUE;
  sram_out: array [link_t] of beat_t;   -- queued read, one cycle after issue
  output: array [link_t] of beat_t;     -- bypass and output register
  pending: array [link_t] of credit_t;   -- owed, one goes back each cycle

  -- CROSSBAR
  crossbar: array [link_t] of array [quarter_t] of fill_t;

  -- PARTITIONS
  buffer: array [quarter_t] of array [link_t] of array [0..BUFFER-1] of fill_t;
  fill_ready: array [quarter_t] of array [link_t] of boolean;
  favour: array [quarter_t] of link_t;   -- port that lost the last conflict
  bank: array [quarter_t] of array [bank_t] of array [row_t] of data_t;
  rgs: array [quarter_t] of array [entry_t] of rgs_entry_t;
  rgs_pointer: array [quarter_t] of entry_t;
  done: array [quarter_t] of array [link_t] of report_t;
  release_in: array [quarter_t] of release_t;
  read: array [quarter_t] of read_t;

  -- SLOTS AND RELEASE SELECT
  allocated: array [slot_t] of boolean;
  length: array [slot_t] of length_t;
  tail: slot_t;
  disp_ready: boolean;
  present: array [slot_t] of array [group_t] of array [quarter_t] of boolean;
  head_slot: slot_t;
  head_group: group_t;
  release_out: array [quarter_t] of release_t;

  -- OBSERVER
  expect_slot: slot_t;
  expect_group: group_t;

-- FUNCTIONS
function holds(len: length_t; g: group_t; q: quarter_t): boolean;
begin
  return g * QUARTERS + q < len;
end;

function last_group(len: length_t): group_t;
begin
  return (len - 1) / QUARTERS;
end;

-- Last transfer of bus q: the highest group whose quarter q holds elements.
function bus_last(len: length_t; g: group_t; q: quarter_t): boolean;
begin
  return holds(len, g, q) & (g = GROUPS - 1 | !holds(len, g + 1, q));
end;

function tag_of(s: slot_t; g: group_t): tag_t;
begin
  return s * GROUPS + g;
end;

function bank_of(s: slot_t; g: group_t): bank_t;
begin
  return (g ^ s) % BANKS;
end;

function group_of(b: bank_t; r: row_t): group_t;
begin
  return (b ^ r) % BANKS;
end;

function buffer_count(q: quarter_t; k: link_t): 0..BUFFER;
var used: 0..BUFFER;
begin
  used := 0;
  for e: 0..BUFFER-1 do
    if buffer[q][k][e].valid then
      used := used + 1;
    end;
  end;
  return used;
end;

procedure clear_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_fill(var f: fill_t);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_report(var r: report_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_release(var r: release_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
end;

-- Each link returns its own beats in request order: oldest slot first, then
-- by group and quarter. The order between the two links is free.
function next_beat(k: link_t): beat_t;
var b: beat_t;
var s: slot_t;
begin
  undefine b;
  b.valid := false;
  for i: 0..SLOTS-1 do
    s := (head_slot + i) % SLOTS;
    if allocated[s] then
      for g: group_t do
        if (g + route[s]) % LINKS = k then
          for q: quarter_t do
            if outstanding[s][g][q] then
              b.valid := true;
              b.slot := s;
              b.group := g;
              b.quarter := q;
              b.data.slot := s;
              b.data.group := g;
              b.data.current := true;
              return b;
            end;
          end;
        end;
      end;
    end;
  end;
  return b;
end;

function can_send(k: link_t): boolean;
var b: beat_t;
begin
  if partner_credits[k] = 0 then
    return false;
  end;
  b := next_beat(k);
  return b.valid;
end;

-- Every quarter of the head group is present, counting this cycle's done
-- reports.
function head_complete(): boolean;
var s: slot_t;
var g: group_t;
begin
  s := head_slot;
  g := head_group;
  if !allocated[s] then
    return false;
  end;
  for q: quarter_t do
    if !present[s][g][q]
       & !(done[q][0].valid & done[q][0].slot = s & done[q][0].group = g)
       & !(done[q][1].valid & done[q][1].slot = s & done[q][1].group = g) then
      return false;
    end;
  end;
  return true;
end;

procedure age_data(var d: data_t; s: slot_t);
begin
  if !isundefined(d.slot) then
    if d.slot = s then
      d.current := false;
    end;
  end;
end;

procedure age_slot(s: slot_t);
begin
  for k: link_t do
    for e: 0..QUEUE-1 do
      age_data(queue[k][e].data, s);
    end;
    age_data(sram_out[k].data, s);
    age_data(output[k].data, s);
    for q: quarter_t do
      age_data(crossbar[k][q].data, s);
    end;
  end;
  for q: quarter_t do
    for k: link_t do
      for e: 0..BUFFER-1 do
        age_data(buffer[q][k][e].data, s);
      end;
    end;
    for b: bank_t do
      age_data(bank[q][b][s], s);
    end;
    for e: entry_t do
      age_data(rgs[q][e].data, s);
    end;
    if release_out[q].valid & release_out[q].row = s then
      release_out[q].current := false;
    end;
    if release_in[q].valid & release_in[q].row = s then
      release_in[q].current := false;
    end;
    age_data(read[q].data, s);
    if read[q].valid & read[q].slot = s then
      read[q].current := false;
    end;
  end;
end;

-- RESET STATE
-- The partners start with their credits. The credit start after reset is in
-- the link protocol model.
startstate "reset"
begin
  for k: link_t do
    partner_credits[k] := CREDITS;
    for e: 0..QUEUE-1 do
      clear_beat(queue[k][e]);
    end;
    queue_count[k] := 0;
    clear_beat(sram_out[k]);
    clear_beat(output[k]);
    pending[k] := 0;
    for q: quarter_t do
      clear_fill(crossbar[k][q]);
    end;
  end;

  for q: quarter_t do
    for k: link_t do
      for e: 0..BUFFER-1 do
        clear_fill(buffer[q][k][e]);
      end;
      fill_ready[q][k] := true;
      clear_report(done[q][k]);
    end;
    favour[q] := 0;
    undefine bank[q];
    for e: entry_t do
      undefine rgs[q][e];
      rgs[q][e].valid := false;
    end;
    rgs_pointer[q] := 0;
    clear_release(release_in[q]);
    clear_release(release_out[q]);
    clear_read(read[q]);
  end;

  for s: slot_t do
    allocated[s] := false;
    for g: group_t do
      for q: quarter_t do
        outstanding[s][g][q] := false;
      end;
    end;
  end;
  undefine route;
  undefine length;
  undefine present;
  tail := 0;
  disp_ready := true;
  head_slot := 0;
  head_group := 0;
  expect_slot := 0;
  expect_group := 0;
end;

-- ONE CLOCK CYCLE
-- Every register is computed from the values before the edge. The inputs are
-- whether each link partner sends its next beat, lane ready at release select,
-- and a hold on the link output stages. The hold stands for a crossbar register
-- that is busy with beats of slots outside the model, because at this size a
-- link never carries enough beats to back up into its skid queue. Lane ready
-- and the hold are only offered where they change something.
ruleset send0: boolean; send1: boolean; ready: boolean; hold: boolean do
  rule "clock"
    (!send0 | can_send(0)) & (!send1 | can_send(1))
    & (!ready | head_complete()) & (!hold | output[0].valid | output[1].valid)
  ==>
  var input: array [link_t] of beat_t;
  var lane: array [quarter_t] of read_t;
  var lane_seen: boolean;
  var lane_slot: slot_t;
  var lane_group: group_t;
  var slot_done: boolean;
  var crossbar_take: array [link_t] of array [quarter_t] of boolean;
  var output_moves: array [link_t] of boolean;
  var output_free: array [link_t] of boolean;
  var sram_moves: array [link_t] of boolean;
  var read_issue: array [link_t] of boolean;
  var bypass: array [link_t] of boolean;
  var hit: array [quarter_t] of boolean;
  var hit_entry: array [quarter_t] of entry_t;
  var read_bank_busy: array [quarter_t] of boolean;
  var head_bank: array [quarter_t] of array [link_t] of bank_t;
  var wants: array [quarter_t] of array [link_t] of boolean;
  var writes: array [quarter_t] of array [link_t] of boolean;
  var rgs_write: array [quarter_t] of array [link_t] of boolean;
  var rgs_target: array [quarter_t] of array [link_t] of entry_t;
  var pointer: entry_t;
  var next_read: read_t;
  var count: 0..BUFFER;
  var returned: 0..2;
  var complete: boolean;
  var s: slot_t;
  var g: group_t;
  var len: length_t;
  begin
    -- LINK INPUT REGISTER
    -- The beat that a partner sends is the input register's content in this
    -- cycle, so a partner can use a returned credit a cycle sooner than in the
    -- design. The credit pulse register is folded into the pending count too.
    input[0] := next_beat(0);
    input[1] := next_beat(1);
    if !send0 then
      clear_beat(input[0]);
    end;
    if !send1 then
      clear_beat(input[1]);
    end;
    for k: link_t do
      if input[k].valid then
        outstanding[input[k].slot][input[k].group][input[k].quarter] := false;
        partner_credits[k] := partner_credits[k] - 1;
      end;
    end;

    -- LANE OUTPUT REGISTER
    -- The register is not kept in the state. What it loads at this edge is
    -- checked here, which is the same as checking it one cycle later.
    lane_seen := false;
    slot_done := false;
    for q: quarter_t do
      lane[q] := read[q];
      if read[q].valid & read[q].hit & !RGS_READ_IN_COMPARE_CYCLE then
        lane[q].data := rgs[q][read[q].entry].data;
      end;
      if lane[q].valid then
        if lane_seen then
          assert lane[q].slot = lane_slot & lane[q].group = lane_group "lanes disagree on the released group";
        end;
        lane_seen := true;
        lane_slot := lane[q].slot;
        lane_group := lane[q].group;
        slot_done := lane[q].slot_done;
        assert lane[q].data.slot = lane[q].slot & lane[q].data.group = lane[q].group
          "lane carries the data of another group";
        assert lane[q].data.current = lane[q].current
          "lane carries the data of another occupancy";
      end;
    end;
    if lane_seen then
      assert lane_slot = expect_slot & lane_group = expect_group "release out of order";
      if slot_done then
        expect_slot := (expect_slot + 1) % SLOTS;
        expect_group := 0;
      else
        expect_group := expect_group + 1;
      end;
    end;

    -- LINK OUTPUT STAGE AND SKID QUEUE READ PATH
    for k: link_t do
      for q: quarter_t do
        crossbar_take[k][q] := crossbar[k][q].valid & fill_ready[q][k];
      end;
      output_moves[k] := output[k].valid & !hold
        & (!crossbar[k][output[k].quarter].valid | crossbar_take[k][output[k].quarter]);
      output_free[k] := !output[k].valid | output_moves[k];
      sram_moves[k] := sram_out[k].valid & output_free[k];
      read_issue[k] := queue_count[k] > 0 & (!sram_out[k].valid | sram_moves[k]);
      if BYPASS_WAITS_FOR_READ then
        bypass[k] := input[k].valid & queue_count[k] = 0 & !sram_out[k].valid & output_free[k];
      else
        bypass[k] := input[k].valid & queue_count[k] = 0 & output_free[k];
      end;

      assert !(sram_moves[k] & bypass[k]) "link output stage loaded twice in one cycle";
      if input[k].valid & !bypass[k] then
        assert queue_count[k] < QUEUE "skid queue overflow";
      end;
    end;

    -- RGS COMPARE AND BANK ARBITRATION
    for q: quarter_t do
      hit[q] := false;
      undefine hit_entry[q];
      read_bank_busy[q] := false;
      if release_in[q].valid then
        for e: entry_t do
          if rgs[q][e].valid & rgs[q][e].slot = release_in[q].row
             & rgs[q][e].group = group_of(release_in[q].bank, release_in[q].row) then
            hit[q] := true;
            hit_entry[q] := e;
          end;
        end;
        read_bank_busy[q] := !hit[q];
      end;

      for k: link_t do
        wants[q][k] := false;
        undefine head_bank[q][k];
        if buffer[q][k][0].valid then
          head_bank[q][k] := bank_of(buffer[q][k][0].slot, buffer[q][k][0].group);
          wants[q][k] := !(read_bank_busy[q] & head_bank[q][k] = release_in[q].bank);
        end;
        writes[q][k] := wants[q][k];
      end;
      if wants[q][0] & wants[q][1] & head_bank[q][0] = head_bank[q][1] then
        writes[q][1 - favour[q]] := false;
      end;

      pointer := rgs_pointer[q];
      for k: link_t do
        rgs_write[q][k] := false;
        undefine rgs_target[q][k];
        if writes[q][k]
           & (tag_of(buffer[q][k][0].slot, buffer[q][k][0].group) + TAGS
              - tag_of(head_slot, head_group)) % TAGS < WINDOW then
          rgs_write[q][k] := true;
          rgs_target[q][k] := pointer;
          pointer := (pointer + 1) % RGS_DEPTH;
        end;
      end;
    end;

    -- RELEASE SELECT
    s := head_slot;
    g := head_group;
    complete := head_complete();

    -- READ STAGE
    -- A miss reads the bank before this edge's fill writes, which never touch
    -- the bank that the release holds.
    for q: quarter_t do
      clear_read(next_read);
      if release_in[q].valid then
        next_read.valid := true;
        next_read.last := release_in[q].last;
        next_read.slot := release_in[q].row;
        next_read.group := group_of(release_in[q].bank, release_in[q].row);
        next_read.hit := hit[q];
        next_read.current := release_in[q].current;
        next_read.slot_done := release_in[q].slot_done;
        if hit[q] then
          if RGS_READ_IN_COMPARE_CYCLE then
            next_read.data := rgs[q][hit_entry[q]].data;
          else
            next_read.entry := hit_entry[q];
          end;
        else
          next_read.data := bank[q][release_in[q].bank][release_in[q].row];
        end;
        -- The row is dead once released, so a later read of it without a
        -- new fill stops the check.
        undefine bank[q][release_in[q].bank][release_in[q].row];
      end;
      read[q] := next_read;
      release_in[q] := release_out[q];
    end;

    -- RGS UPDATE
    -- Clear on hit first, so that a fill written into the same entry at this
    -- edge wins.
    for q: quarter_t do
      if hit[q] & RGS_CLEAR_ON_HIT then
        rgs[q][hit_entry[q]].valid := false;
        if RGS_READ_IN_COMPARE_CYCLE then
          undefine rgs[q][hit_entry[q]].slot;
          undefine rgs[q][hit_entry[q]].group;
          undefine rgs[q][hit_entry[q]].data;
        end;
      end;
      for k: link_t do
        if rgs_write[q][k] then
          rgs[q][rgs_target[q][k]].valid := true;
          rgs[q][rgs_target[q][k]].slot := buffer[q][k][0].slot;
          rgs[q][rgs_target[q][k]].group := buffer[q][k][0].group;
          rgs[q][rgs_target[q][k]].data := buffer[q][k][0].data;
          rgs_pointer[q] := (rgs_target[q][k] + 1) % RGS_DEPTH;
        end;
      end;
    end;

    -- DONE REPORTS INTO THE BITMAPS
    for q: quarter_t do
      for k: link_t do
        if done[q][k].valid then
          assert !present[done[q][k].slot][done[q][k].group][q] "quarter filled twice";
          present[done[q][k].slot][done[q][k].group][q] := true;
        end;
      end;
    end;

    -- BANK WRITE, DONE REPORT AND FILL BUFFERS
    for q: quarter_t do
      for k: link_t do
        clear_report(done[q][k]);
        if writes[q][k] then
          bank[q][head_bank[q][k]][buffer[q][k][0].slot] := buffer[q][k][0].data;
          done[q][k].valid := true;
          done[q][k].slot := buffer[q][k][0].slot;
          done[q][k].group := buffer[q][k][0].group;
          for e: 0..BUFFER-2 do
            buffer[q][k][e] := buffer[q][k][e + 1];
          end;
          clear_fill(buffer[q][k][BUFFER - 1]);
        end;
        if wants[q][k] & !writes[q][k] then
          favour[q] := k;
        end;
        if crossbar_take[k][q] then
          count := buffer_count(q, k);
          assert count < BUFFER "fill port buffer overflow";
          buffer[q][k][count].valid := true;
          buffer[q][k][count].slot := crossbar[k][q].slot;
          buffer[q][k][count].group := crossbar[k][q].group;
          buffer[q][k][count].data := crossbar[k][q].data;
        end;
        fill_ready[q][k] := buffer_count(q, k) <= 1;
      end;
    end;

    -- CROSSBAR REGISTERS
    for k: link_t do
      for q: quarter_t do
        if crossbar_take[k][q] then
          clear_fill(crossbar[k][q]);
        end;
      end;
      if output_moves[k] then
        crossbar[k][output[k].quarter].valid := true;
        crossbar[k][output[k].quarter].slot := output[k].slot;
        crossbar[k][output[k].quarter].group := output[k].group;
        crossbar[k][output[k].quarter].data := output[k].data;
      end;
    end;

    -- LINK RECEIVE AND CREDITS
    for k: link_t do
      if output_moves[k] then
        clear_beat(output[k]);
      end;
      if sram_moves[k] then
        output[k] := sram_out[k];
        clear_beat(sram_out[k]);
      end;
      if bypass[k] then
        output[k] := input[k];
      end;
      if read_issue[k] then
        sram_out[k] := queue[k][0];
        for e: 0..QUEUE-2 do
          queue[k][e] := queue[k][e + 1];
        end;
        clear_beat(queue[k][QUEUE - 1]);
        queue_count[k] := queue_count[k] - 1;
      end;
      if input[k].valid & !bypass[k] then
        queue[k][queue_count[k]] := input[k];
        queue_count[k] := queue_count[k] + 1;
      end;

      returned := (read_issue[k] ? 1 : 0) + (bypass[k] ? 1 : 0);
      if pending[k] > 0 then
        partner_credits[k] := partner_credits[k] + 1;
        pending[k] := pending[k] - 1;
      end;
      pending[k] := pending[k] + returned;
    end;

    -- RELEASE SELECT REGISTERS
    for q: quarter_t do
      clear_release(release_out[q]);
    end;
    if complete & ready then
      len := length[s];
      for q: quarter_t do
        if holds(len, g, q) then
          release_out[q].valid := true;
          release_out[q].last := bus_last(len, g, q);
          release_out[q].bank := bank_of(s, g);
          release_out[q].row := s;
          release_out[q].current := true;
          release_out[q].slot_done := g = last_group(len);
        end;
      end;
      if g = last_group(len) then
        allocated[s] := false;
        undefine length[s];
        undefine present[s];
        undefine route[s];
        head_slot := (s + 1) % SLOTS;
        head_group := 0;
      else
        head_group := g + 1;
      end;
    end;

    disp_ready := !allocated[tail];
  end;
end;

-- DISPATCH
-- A dispatch is taken between two clock steps, at most one a cycle because
-- it drops the registered ready until the next edge. The memory side sends
-- group g of the slot on link (g + first) mod 2.
ruleset long: boolean; first: link_t do
  rule "dispatch"
    disp_ready
  ==>
  var s: slot_t;
  var len: length_t;
  begin
    len := long ? LONG_LOAD : SHORT_LOAD;
    s := tail;
    assert !allocated[s] "dispatch into a slot in use";
    allocated[s] := true;
    length[s] := len;
    route[s] := first;
    age_slot(s);
    for g: group_t do
      for q: quarter_t do
        present[s][g][q] := !holds(len, g, q);
        outstanding[s][g][q] := holds(len, g, q);
      end;
    end;
    tail := (tail + 1) % SLOTS;
    disp_ready := false;
  end;
end;

-- CHECKS
invariant "no two valid RGS entries carry one tag"
  forall q: quarter_t do
    forall a: entry_t do
      forall b: entry_t do
        a = b | !rgs[q][a].valid | !rgs[q][b].valid
        | rgs[q][a].slot != rgs[q][b].slot | rgs[q][a].group != rgs[q][b].group
      end
    end
  end;

invariant "partner credits never exceed the free skid entries"
  forall k: link_t do
    partner_credits[k] + queue_count[k] + pending[k] <= QUEUE
  end;
