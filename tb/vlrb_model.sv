// Reference model of the block as seen at its pins: slots, releases, credits and errors.
class vlrb_model;

  // ERROR bits
  static const int UNALLOCATED = 0;
  static const int PAST_LENGTH = 1;
  static const int DUPLICATE = 2;
  static const int NO_CREDIT = 3;
  static const int BAD_LENGTH = 4;

  static const int LEGAL = 5;     // outcome of a beat that the block keeps

  vlrb_load slot_load [32];       // current occupancy, null when free
  vlrb_load pending [$];          // in dispatch order; the front holds the head
  int head_group;
  int tail;
  int loads;

  bit [4:0] error;
  bit [16:0] error_tag;
  bit tag_held;                   // a link's beat error was recorded since ERROR was last clear

  int block_credits [2];          // the block's view of each partner's credits
  longint fills [2];              // beats sampled at the pins since the counters were cleared
  longint releases;
  longint latency;                // edges from the last released group's latest beat to the lanes

  string problem;                 // set by a call that saw the block break a rule

  function new();
    reset();
  endfunction

  function void reset();
    for (int slot = 0; slot < 32; slot++)
      slot_load[slot] = null;
    pending.delete();
    head_group = 0;
    tail = 0;
    loads = 0;
    error = 0;
    error_tag = 0;
    tag_held = 0;
    block_credits[0] = 0;
    block_credits[1] = 0;
    clear_counts();
    latency = 0;
    problem = "";
  endfunction

  function void clear_counts();
    fills[0] = 0;
    fills[1] = 0;
    releases = 0;
  endfunction

  // ERRORS
  // ERROR_TAG takes the first link beat error after ERROR was last all clear, even when a
  // DUPLICATE or BAD_LENGTH came before it, and keeps its value across a clear.
  function void flag(int which, bit from_link, bit [9:0] tag, int link);
    if (from_link && !tag_held) begin
      error_tag = {link[0], 6'd0, tag};
      tag_held = 1;
    end
    error[which] = 1;
  endfunction

  function void clear_errors(bit [31:0] mask);
    error &= ~mask[4:0];
    if (error == 0)
      tag_held = 0;
  endfunction

  // DISPATCH
  function vlrb_load dispatch(int length_pin, longint at_edge);
    vlrb_load load;
    vlrb_load old;
    int length;

    length = length_pin;
    if (length_pin == 0 || length_pin > 256) begin
      length = 256;
      flag(BAD_LENGTH, 0, 0, 0);
    end

    old = slot_load[tail];
    if (old != null && old.claimed == 0)
      tail_offered(at_edge);

    load = new(tail, length, loads);
    slot_load[tail] = load;
    pending.push_back(load);
    loads++;
    tail = (tail + 1) % 32;
    return load;
  endfunction

  // disp_ready was seen high: the tail slot must be free, or its load must be at most a few
  // groups from its end, which are still between release select and the lanes
  function void tail_offered(longint at_edge);
    vlrb_load old;
    int unseen;

    old = slot_load[tail];
    if (old == null || old.claimed != 0)
      return;
    unseen = 0;
    foreach (pending[position]) begin
      unseen += pending[position].groups() - (position == 0 ? head_group : 0);
      if (pending[position] == old)
        break;
    end
    if (unseen > 4)
      problem = $sformatf("slot %0d offered again at edge %0d with %0d groups up to its last release still unseen",
                          tail, at_edge, unseen);
    old.claimed = at_edge;
  endfunction

  // CREDITS AND BEATS
  function void credit_pulse(int link);
    block_credits[link]++;
  endfunction

  function int beat(int link, bit [9:0] tag, logic [511:0] data, longint at_edge);
    vlrb_load load;
    int slot;
    int group;
    int quarter;
    int index;

    slot = tag[9:5];
    group = tag[4:2];
    quarter = tag[1:0];
    index = 4 * group + quarter;
    fills[link]++;

    if (block_credits[link] == 0) begin
      flag(NO_CREDIT, 1, tag, link);
      return NO_CREDIT;
    end
    block_credits[link]--;

    load = slot_load[slot];
    if (load == null) begin
      flag(UNALLOCATED, 1, tag, link);
      return UNALLOCATED;
    end
    if (!load.present(group, quarter)) begin
      flag(PAST_LENGTH, 1, tag, link);
      return PAST_LENGTH;
    end
    if (load.arrived[index]) begin
      flag(DUPLICATE, 0, tag, link);
      load.duplicated[group] = 1;
      return DUPLICATE;
    end

    load.arrived[index] = 1;
    load.arrival[index] = at_edge;
    load.data[index] = data;
    return LEGAL;
  endfunction

  // RELEASES
  function bit head_complete(longint at_edge, longint age);
    if (pending.size() == 0)
      return 0;
    return pending[0].complete(head_group) && pending[0].completed_at(head_group) + age <= at_edge;
  endfunction

  function bit [7:0] head_tag();
    if (pending.size() == 0)
      return {tail[4:0], 3'd0};
    return {pending[0].slot[4:0], head_group[2:0]};
  endfunction

  // One release as sampled by the lanes at this at_edge
  function void release_seen(longint at_edge, bit [3:0] valid, bit [3:0] last, bit [31:0] tags, logic [2047:0] data);
    vlrb_load load;
    bit [7:0] expected_tag;
    int index;

    if (pending.size() == 0) begin
      problem = $sformatf("release of tag 0x%02h at edge %0d with no load pending", tags[7:0], at_edge);
      return;
    end
    load = pending[0];
    expected_tag = {load.slot[4:0], head_group[2:0]};

    for (int quarter = 0; quarter < 4; quarter++) begin
      index = 4 * head_group + quarter;
      if (valid[quarter] != load.present(head_group, quarter)) begin
        problem = $sformatf("at_edge %0d tag 0x%02h (length %0d): lane%0d_valid %0d, expected %0d",
                            at_edge, expected_tag, load.length, quarter, valid[quarter], load.present(head_group, quarter));
        return;
      end
      if (!valid[quarter])
        continue;
      if (tags[8*quarter +: 8] != expected_tag) begin
        problem = $sformatf("at_edge %0d: lane%0d_tag 0x%02h, expected 0x%02h", at_edge, quarter, tags[8*quarter +: 8], expected_tag);
        return;
      end
      if (last[quarter] != (head_group == load.last_group(quarter))) begin
        problem = $sformatf("at_edge %0d tag 0x%02h (length %0d): lane%0d_last %0d, expected %0d",
                            at_edge, expected_tag, load.length, quarter, last[quarter], head_group == load.last_group(quarter));
        return;
      end
      if (!load.arrived[index]) begin
        problem = $sformatf("at_edge %0d: tag 0x%02h released on lane %0d before its quarter was sent", at_edge, expected_tag, quarter);
        return;
      end
      if (at_edge - load.arrival[index] < 9) begin
        problem = $sformatf("at_edge %0d: tag 0x%02h on lane %0d only %0d edges after its beat", at_edge, expected_tag, quarter,
                            at_edge - load.arrival[index]);
        return;
      end
      load.released[index] = data[512*quarter +: 512];
      if (!load.duplicated[head_group] && data[512*quarter +: 512] !== load.data[index]) begin
        problem = $sformatf("at_edge %0d: tag 0x%02h lane %0d data mismatch, expected ...%032h, seen ...%032h", at_edge,
                            expected_tag, quarter, load.data[index][127:0], data[512*quarter +: 128]);
        return;
      end
    end

    latency = at_edge - load.completed_at(head_group);
    releases++;
    head_group++;
    if (head_group == load.groups()) begin
      if (load.claimed != 0 && at_edge > load.claimed + 4)
        problem = $sformatf("slot %0d was offered again at edge %0d, %0d edges before its last release",
                            load.slot, load.claimed, at_edge - load.claimed);
      pending.pop_front();
      head_group = 0;
      if (slot_load[load.slot] == load)
        slot_load[load.slot] = null;
    end
  endfunction

  // STATUS
  function bit [31:0] status();
    int used;
    bit [7:0] head;

    used = 0;
    for (int slot = 0; slot < 32; slot++)
      if (slot_load[slot] != null)
        used++;
    head = head_tag();
    return {11'd0, tail[4:0], head[2:0], head[7:3], 2'd0, used[5:0]};
  endfunction
endclass
