// One occupancy of a load slot, from dispatch to its last release.
class vlrb_load;
  int slot;
  int length;                     // elements, 1 to 256
  int number;                     // dispatches since reset
  logic [511:0] data [32];        // quarter 4*group+quarter
  bit queued [32];                // handed to a link partner
  bit arrived [32];               // sampled by the block as a legal beat
  longint arrival [32];
  bit duplicated [8];
  logic [511:0] released [32];    // data that the lanes took, by quarter
  longint claimed;                // edge at which the slot was offered again, 0 while not

  function new(int slot, int length, int number);
    this.slot = slot;
    this.length = length;
    this.number = number;
    claimed = 0;
    for (int index = 0; index < 32; index++) begin
      for (int word = 0; word < 16; word++)
        data[index][32*word +: 32] = $urandom;
      queued[index] = 0;
      arrived[index] = 0;
      arrival[index] = 0;
    end
    for (int group = 0; group < 8; group++)
      duplicated[group] = 0;
  endfunction

  function int groups();
    return (length - 1) / 32 + 1;
  endfunction

  function bit present(int group, int quarter);
    return 32 * group + 8 * quarter < length;
  endfunction

  // Highest group of the slot that holds elements of this quarter
  function int last_group(int quarter);
    return (length - 1 - 8 * quarter) / 32;
  endfunction

  function bit [9:0] tag(int index);
    return {slot[4:0], index[4:0]};
  endfunction

  function bit complete(int group);
    for (int quarter = 0; quarter < 4; quarter++)
      if (present(group, quarter) && !arrived[4 * group + quarter])
        return 0;
    return 1;
  endfunction

  // Edge of the group's latest beat
  function longint completed_at(int group);
    longint latest = 0;
    for (int quarter = 0; quarter < 4; quarter++)
      if (present(group, quarter) && arrival[4 * group + quarter] > latest)
        latest = arrival[4 * group + quarter];
    return latest;
  endfunction
endclass
