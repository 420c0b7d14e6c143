// One response beat waiting at a link partner.
class vlrb_beat;
  bit [9:0] tag;                  // {slot, group, quarter}
  logic [511:0] data;
  longint not_before;             // first core edge at which it may be sampled
  bit without_credit;             // sent even when the partner holds no credit
  longint rank;                   // place in the partner's queue, for reordered traffic
  int epoch;                      // core resets seen before the beat was requested
  longint sent_at;                // core edge at which the block sampled it, 0 until sent
  static int resets = 0;

  function new(bit [9:0] tag, logic [511:0] data, longint not_before, bit without_credit = 0);
    this.tag = tag;
    this.data = data;
    this.not_before = not_before;
    this.without_credit = without_credit;
    rank = 0;
    epoch = resets;
    sent_at = 0;
  endfunction
endclass
