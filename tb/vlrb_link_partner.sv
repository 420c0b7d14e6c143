// The memory side of one response link: its credit count and the beats it holds.
class vlrb_link_partner;
  int link;
  int credits;
  int window;                     // beats looked at for the next send; 1 keeps the order
  longint counting_from;          // pulses sampled before this edge are missed
  longint starved;                // edges on which a beat was due and no credit was held
  vlrb_beat waiting [$];

  function new(int link);
    this.link = link;
    window = 1;
    reset();
  endfunction

  // The partner clears its count on rst_n and drops every response still owed
  function void reset();
    credits = 0;
    counting_from = 0;
    starved = 0;
    waiting.delete();
  endfunction

  // Returns 0 when the count passes the 128 entries of the skid queue
  function bit take_credit(longint at_edge);
    if (at_edge < counting_from)
      return 1;
    credits++;
    return credits <= 128;
  endfunction

  function void push(vlrb_beat beat);
    waiting.push_back(beat);
  endfunction

  // Ahead of every waiting beat of a higher rank. The queue is kept in rank order and new
  // beats rank near its end, so the search starts there.
  function void insert(vlrb_beat beat);
    int index;

    index = waiting.size();
    while (index > 0 && waiting[index - 1].rank > beat.rank)
      index--;
    waiting.insert(index, beat);
  endfunction

  function bit idle();
    return waiting.size() == 0;
  endfunction

  function vlrb_beat next(longint at_edge);
    int limit;
    int due [$];
    int chosen;
    vlrb_beat beat;

    limit = window < waiting.size() ? window : waiting.size();
    for (int index = 0; index < limit; index++)
      if (waiting[index].not_before <= at_edge && (credits > 0 || waiting[index].without_credit))
        due.push_back(index);
    if (due.size() == 0) begin
      if (limit > 0 && waiting[0].not_before <= at_edge)
        starved++;
      return null;
    end

    chosen = due[$urandom_range(due.size() - 1)];
    beat = waiting[chosen];
    waiting.delete(chosen);
    if (!beat.without_credit)
      credits--;
    return beat;
  endfunction
endclass
