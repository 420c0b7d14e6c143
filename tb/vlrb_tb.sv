// Self-checking testbench of vlrb_top, with its link partners, sequencer, lanes and APB master.
module vlrb_tb;

  // REGISTER MAP
  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] CONFIG = 12'h004;
  localparam bit [11:0] STATUS = 12'h008;
  localparam bit [11:0] ERROR = 12'h00C;
  localparam bit [11:0] ERROR_TAG = 12'h010;
  localparam bit [11:0] COUNT_CLEAR = 12'h014;
  localparam bit [11:0] CYCLES = 12'h020;
  localparam bit [11:0] FILLS0 = 12'h024;
  localparam bit [11:0] FILLS1 = 12'h028;
  localparam bit [11:0] RELEASES = 12'h02C;
  localparam bit [11:0] STALLS = 12'h030;
  localparam bit [11:0] RGS_HITS = 12'h040;
  localparam bit [31:0] ID_VALUE = 32'h564C5242;
  localparam int WINDOW_RESET = 12;

  // TRAFFIC AND LANE READY MODES
  localparam int BY_HAND = 0;
  localparam int STREAM = 1;      // unit stride, beats alternate between the links
  localparam int HALVES = 2;      // link 0 carries quarters 0 and 1, link 1 quarters 2 and 3
  localparam int SCATTER = 3;     // random order, link and delay
  localparam int REORDERED = 4;   // unit stride, out of order within a few groups
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  localparam real APB_DRIVE = 1.0;
  localparam real WATCHDOG_NS = 40000.0;
  localparam real CARRY_NS = 44500.0;       // 65,600 core cycles, for the apb run alone
  localparam real TRIALS_NS = 40000.0;      // accesses against core resets, for the apb_reset run alone

  // CLOCKS AND RESETS
  real period_ns = 0.676;
  real period_default = 0.676;    // from +period_ns
  real drive_ns = 0.169;
  real pclk_period = 5.0;
  bit clocks_on = 0;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;

  // PINS
  logic disp_valid = 0;
  logic [8:0] disp_len = 0;
  wire disp_ready;
  wire [4:0] disp_slot;
  logic lane_ready = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic rsp0_valid = 0;
  logic rsp1_valid = 0;
  logic [9:0] rsp0_tag = 0;
  logic [9:0] rsp1_tag = 0;
  logic [511:0] rsp0_data = 0;
  logic [511:0] rsp1_data = 0;
  wire rsp0_credit;
  wire rsp1_credit;
  wire lane0_valid, lane1_valid, lane2_valid, lane3_valid;
  wire lane0_last, lane1_last, lane2_last, lane3_last;
  wire [7:0] lane0_tag, lane1_tag, lane2_tag, lane3_tag;
  wire [511:0] lane0_data, lane1_data, lane2_data, lane3_data;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [159:0] scan_in = 0;
  wire [159:0] scan_out;

  vlrb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .disp_valid(disp_valid),
    .disp_len(disp_len),
    .disp_ready(disp_ready),
    .disp_slot(disp_slot),
    .lane_ready(lane_ready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .rsp0_valid(rsp0_valid),
    .rsp0_tag(rsp0_tag),
    .rsp0_data(rsp0_data),
    .rsp0_credit(rsp0_credit),
    .rsp1_valid(rsp1_valid),
    .rsp1_tag(rsp1_tag),
    .rsp1_data(rsp1_data),
    .rsp1_credit(rsp1_credit),
    .lane0_valid(lane0_valid),
    .lane0_last(lane0_last),
    .lane0_tag(lane0_tag),
    .lane0_data(lane0_data),
    .lane1_valid(lane1_valid),
    .lane1_last(lane1_last),
    .lane1_tag(lane1_tag),
    .lane1_data(lane1_data),
    .lane2_valid(lane2_valid),
    .lane2_last(lane2_last),
    .lane2_tag(lane2_tag),
    .lane2_data(lane2_data),
    .lane3_valid(lane3_valid),
    .lane3_last(lane3_last),
    .lane3_tag(lane3_tag),
    .lane3_data(lane3_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  wire [3:0] lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  wire [3:0] lane_last = {lane3_last, lane2_last, lane1_last, lane0_last};
  wire [31:0] lane_tag = {lane3_tag, lane2_tag, lane1_tag, lane0_tag};
  wire [2047:0] lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
  wire [1:0] credit = {rsp1_credit, rsp0_credit};

  // BENCH STATE
  string test = "";
  string section = "";            // named in failure messages while set
  int failures = 0;
  vlrb_model model;
  vlrb_link_partner partner [2];

  longint core_edge = 0;          // core edges with rst_n high, never cleared
  longint release_edge = 1;       // first of them after the latest core reset
  int reset_edges = 0;
  bit judging = 0;                // the first core reset has acted
  bit apb_judging = 0;
  bit in_reset = 1;
  longint last_beat = 0;

  // Outputs sampled after one edge, as the partners see them at the next
  bit disp_ready_seen = 0;
  bit [4:0] disp_slot_seen = 0;
  bit [1:0] credit_seen = 0;
  bit [3:0] lane_valid_seen = 0;
  bit [3:0] lane_last_seen = 0;
  bit [31:0] lane_tag_seen = 0;
  logic [2047:0] lane_data_seen = 0;
  vlrb_beat sent [2];             // beats on the pins for the next edge

  // Lane buses between transfers: last low, tag and data as at the bus's last transfer
  bit [31:0] idle_tag = 0;        // zero after a core reset
  logic [2047:0] idle_data = 0;
  bit [3:0] idle_data_known = 0;  // undefined after a core reset until the first transfer

  int disp_queue [$];             // lengths waiting at the sequencer, as driven on disp_len
  bit auto_dispatch = 0;
  int auto_length = 256;          // 0 picks a random length
  int traffic = BY_HAND;
  int halves_lag = 0;
  int scatter_spread = 32;
  int reorder_groups = 4;
  int stream_link = 0;
  int ready_mode = READY_LOW;
  int ready_percent = 100;
  int ready_hold = 1;
  int ready_left = 0;
  bit ready_history [64];
  longint ready_rose = 0;         // edge at which lane_ready rose after a low spell
  int ready_low_run = 0;
  bit exact = 0;                  // every complete head must leave exactly 6 edges after lane_ready
  longint first_release_gap = 0;
  int most_in_flight = 0;

  // APB results
  longint apb_started = 0;
  longint apb_finished = 0;
  bit apb_busy = 0;
  real apb_setup_at = 0.0;        // pclk edges of the last access: setup, apb_pready rising, completion
  real apb_ready_at = 0.0;
  real apb_done_at = 0.0;

  // REPORTING
  function automatic void fail(string text);
    if (section != "")
      $display("BENCH FAIL at %0.3f ns (%s, %s): %s", $realtime, test, section, text);
    else
      $display("BENCH FAIL at %0.3f ns (%s): %s", $realtime, test, text);
    failures++;
    if (failures >= 4)
      $finish;
  endfunction

  function automatic void note_model();
    if (model.problem != "") begin
      fail(model.problem);
      model.problem = "";
    end
  endfunction

  function automatic longint since_release();
    return core_edge - release_edge + 1;
  endfunction

  // CLOCKS
  initial begin
    wait (clocks_on);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (clocks_on);
    #1.3;
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  initial begin
    wait (clocks_on);
    #(WATCHDOG_NS + (test == "apb" ? CARRY_NS : 0.0) + (test == "apb_reset" ? TRIALS_NS : 0.0)
      + 1.5 * period_ns * windows * window_cycles);
    fail("watchdog: the run did not finish");
    $finish;
  end

  real clk_rose = 0.0;            // latest rising edge of each clock
  real pclk_rose = 0.0;

  always @(posedge clk)
    clk_rose = $realtime;

  always @(posedge pclk)
    pclk_rose = $realtime;

  // A time at least 4 ps from every rising edge of both clocks, so that an rst_n edge
  // never meets a clock edge in the same time step
  function automatic real clear_of_edges(real at);
    real gap;

    for (int pass = 0; pass < 2; pass++) begin
      gap = (at - clk_rose) - period_ns * $floor((at - clk_rose) / period_ns);
      if (gap < 0.004 || gap > period_ns - 0.004)
        at += 0.009;
      gap = (at - pclk_rose) - pclk_period * $floor((at - pclk_rose) / pclk_period);
      if (gap < 0.004 || gap > pclk_period - 0.004)
        at += 0.009;
    end
    return at;
  endfunction

  // CORE EDGE
  always @(posedge clk) begin
    if (!rst_n) begin
      if (judging && (disp_ready || credit != 0 || lane_valid != 0))
        fail($sformatf("port open at an edge while rst_n is low: disp_ready %b credit %b lane_valid %b",
                       disp_ready, credit, lane_valid));
      reset_edges++;
      if (reset_edges >= 3)
        judging = 1;
      if (!in_reset)
        enter_reset();
      in_reset = 1;
    end else begin
      core_edge++;
      reset_edges = 0;
      if (in_reset) begin
        in_reset = 0;
        release_edge = core_edge;
      end
      if (judging)
        commit_edge();
    end
    #(drive_ns);
    drive_edge();
  end

  // A pulse shorter than a period can fall between two edges and still reset the block
  always @(negedge rst_n)
    if (judging && !in_reset) begin
      enter_reset();
      in_reset = 1;
    end

  always @(posedge pclk) begin
    if (!presetn) begin
      if (apb_judging && apb_pready)
        fail("apb_pready high at a pclk edge while presetn is low");
      apb_judging = 1;
    end
  end

  // The partners clear their counts and the memory side drops what it still owed. The ports
  // close at once, so nothing seen before the reset is committed at the next edge.
  function automatic void enter_reset();
    vlrb_beat::resets++;
    disp_ready_seen = 0;
    credit_seen = 0;
    lane_valid_seen = 0;
    sent[0] = null;
    sent[1] = null;
    rsp0_valid = 1'b0;
    rsp1_valid = 1'b0;
    model.reset();
    partner[0].reset();
    partner[1].reset();
    for (int index = 0; index < 64; index++)
      ready_history[index] = 0;
    exact = 0;
    idle_tag = 0;
    idle_data_known = 0;
  endfunction

  function automatic void commit_edge();
    longint edge_now;
    longint since;
    vlrb_load load;
    int used;

    edge_now = core_edge;
    since = since_release();

    // Credits
    for (int link = 0; link < 2; link++)
      if (credit_seen[link]) begin
        if (since <= 16)
          fail($sformatf("rsp%0d_credit pulse %0d edges after rst_n was released; a partner may start counting after 16", link, since));
        model.credit_pulse(link);
        if (!partner[link].take_credit(since))
          fail($sformatf("link %0d partner holds %0d credits, more than the 128 skid queue entries", link, partner[link].credits));
      end

    // Beats
    for (int link = 0; link < 2; link++)
      if (sent[link] != null) begin
        void'(model.beat(link, sent[link].tag, sent[link].data, edge_now));
        last_beat = edge_now;
      end

    // Dispatch
    if (disp_ready_seen)
      model.tail_offered(edge_now);
    if (disp_valid && disp_ready_seen) begin
      if (disp_slot_seen != model.tail[4:0])
        fail($sformatf("disp_slot %0d, expected %0d", disp_slot_seen, model.tail));
      load = model.dispatch(disp_len, edge_now);
      void'(disp_queue.pop_front());
      dispatched(load, edge_now);
    end
    used = 0;
    for (int slot = 0; slot < 32; slot++)
      if (model.slot_load[slot] != null)
        used++;
    if (used > most_in_flight)
      most_in_flight = used;

    // Lanes
    ready_history[edge_now % 64] = lane_ready;
    if (lane_valid_seen != 0) begin
      if (since <= 6 || !ready_history[(edge_now - 6) % 64])
        fail($sformatf("release of tag 0x%02h sampled at edge %0d, but lane_ready was low 6 edges before",
                       lane_tag_seen[7:0], since));
      if (exact && ready_rose != 0 && first_release_gap == 0)
        first_release_gap = edge_now - ready_rose;
      model.release_seen(edge_now, lane_valid_seen, lane_last_seen, lane_tag_seen, lane_data_seen);
    end else if (exact && since > 6 && ready_history[(edge_now - 6) % 64] && model.head_complete(edge_now, 30)) begin
      fail($sformatf("head 0x%02h complete and lane_ready high 6 edges before, but no release at edge %0d",
                     model.head_tag(), since));
    end
    check_idle_lanes(since);
    note_model();
  endfunction

  // A bus without a transfer keeps its tag and data, with last low. The partition's
  // lane register is reset three edges after rst_n falls, so the first edges are skipped.
  function automatic void check_idle_lanes(longint since);
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (lane_valid_seen[quarter]) begin
        idle_tag[8*quarter +: 8] = lane_tag_seen[8*quarter +: 8];
        idle_data[512*quarter +: 512] = lane_data_seen[512*quarter +: 512];
        idle_data_known[quarter] = 1;
      end else if (since > 3) begin
        if (lane_last_seen[quarter])
          fail($sformatf("lane%0d_last high without a transfer at edge %0d", quarter, since));
        if (lane_tag_seen[8*quarter +: 8] != idle_tag[8*quarter +: 8])
          fail($sformatf("lane%0d_tag changed to 0x%02h without a transfer at edge %0d, expected 0x%02h", quarter,
                         lane_tag_seen[8*quarter +: 8], since, idle_tag[8*quarter +: 8]));
        if (idle_data_known[quarter] && lane_data_seen[512*quarter +: 512] !== idle_data[512*quarter +: 512])
          fail($sformatf("lane%0d_data changed without a transfer at edge %0d", quarter, since));
      end
    end
  endfunction

  // Inputs for the next edge, and the outputs that the partners see at it
  function automatic void drive_edge();
    if (!rst_n || !judging) begin
      disp_ready_seen = 0;
      credit_seen = 0;
      lane_valid_seen = 0;
      sent[0] = null;
      sent[1] = null;
    end else begin
      disp_ready_seen = disp_ready;
      disp_slot_seen = disp_slot;
      credit_seen = credit;
      lane_valid_seen = lane_valid;
      lane_last_seen = lane_last;
      lane_tag_seen = lane_tag;
      lane_data_seen = lane_data;
      for (int link = 0; link < 2; link++)
        sent[link] = partner[link].next(core_edge + 1);
    end

    // The memory side must drop every response requested before a core reset
    for (int link = 0; link < 2; link++)
      if (sent[link] != null) begin
        sent[link].sent_at = core_edge + 1;
        if (sent[link].epoch != vlrb_beat::resets)
          fail($sformatf("link %0d sent tag 0x%03h, requested before the last core reset", link, sent[link].tag));
      end

    // Plain ifs, because coverage builds evaluate both arms of a ?: on a null handle
    rsp0_valid = 1'b0;
    rsp0_tag = 10'd0;
    rsp0_data = 512'd0;
    rsp1_valid = 1'b0;
    rsp1_tag = 10'd0;
    rsp1_data = 512'd0;
    if (sent[0] != null) begin
      rsp0_valid = 1'b1;
      rsp0_tag = sent[0].tag;
      rsp0_data = sent[0].data;
    end
    if (sent[1] != null) begin
      rsp1_valid = 1'b1;
      rsp1_tag = sent[1].tag;
      rsp1_data = sent[1].data;
    end

    // Sequencer
    if (auto_dispatch && disp_queue.size() == 0)
      disp_queue.push_back(auto_length != 0 ? auto_length : random_length());
    disp_valid = disp_queue.size() != 0;
    disp_len = disp_queue.size() != 0 ? disp_queue[0][8:0] : 9'd0;

    // Lanes
    if (ready_left > 0)
      ready_left--;
    else if (ready_mode == READY_RANDOM) begin
      lane_ready = $urandom_range(99) < ready_percent;
      ready_left = $urandom_range(ready_hold - 1);
    end else
      lane_ready = ready_mode == READY_HIGH;
    if (!lane_ready)
      ready_low_run++;
    else begin
      if (ready_low_run >= 12)
        ready_rose = core_edge + 1;
      ready_low_run = 0;
    end
  endfunction

  // MEMORY SIDE
  function automatic int random_length();
    case ($urandom_range(3))
      0: return $urandom_range(8, 1);
      1: return $urandom_range(64, 9);
      default: return $urandom_range(256, 65);
    endcase
  endfunction

  function automatic void queue_beat(int link, vlrb_load load, int index, longint not_before);
    vlrb_beat beat;

    beat = new(load.tag(index), load.data[index], not_before);
    partner[link].push(beat);
    load.queued[index] = 1;
  endfunction

  function automatic void queue_raw(int link, bit [9:0] tag, longint not_before, bit without_credit = 0);
    vlrb_beat beat;
    logic [511:0] data;

    for (int word = 0; word < 16; word++)
      data[32*word +: 32] = $urandom;
    beat = new(tag, data, not_before, without_credit);
    partner[link].push(beat);
  endfunction

  function automatic void shuffle(ref int order [$]);
    int swap;
    int index;

    for (int position = order.size() - 1; position > 0; position--) begin
      index = $urandom_range(position);
      swap = order[index];
      order[index] = order[position];
      order[position] = swap;
    end
  endfunction

  // Each group's quarters are split two to a link at random. A link ranks its beats by
  // their place plus a random lag of up to two places a group, so that they return out of
  // order within about reorder_groups groups.
  longint link_sequence [2] = '{0, 0};

  function automatic void queue_reordered(vlrb_load load, longint not_before);
    int quarters [$];
    int link;
    vlrb_beat beat;

    for (int group = 0; group < load.groups(); group++) begin
      quarters = '{0, 1, 2, 3};
      shuffle(quarters);
      foreach (quarters[position])
        if (load.present(group, quarters[position])) begin
          link = position / 2;
          beat = new(load.tag(4 * group + quarters[position]), load.data[4 * group + quarters[position]], not_before);
          beat.rank = link_sequence[link] + $urandom_range(2 * reorder_groups - 1);
          link_sequence[link]++;
          partner[link].insert(beat);
          load.queued[4 * group + quarters[position]] = 1;
        end
    end
  endfunction

  // Beats of a new load, as the traffic mode orders them
  function automatic void dispatched(vlrb_load load, longint edge_now);
    int order [$];
    int index;

    case (traffic)
      STREAM:
        for (index = 0; index < 32; index++)
          if (load.present(index / 4, index % 4)) begin
            queue_beat(stream_link, load, index, edge_now + 4);
            stream_link ^= 1;
          end
      HALVES:
        for (index = 0; index < 32; index++)
          if (load.present(index / 4, index % 4))
            queue_beat(index % 4 < 2 ? 0 : 1, load, index, edge_now + 4 + (index % 4 < 2 ? 0 : halves_lag));
      SCATTER: begin
        for (index = 0; index < 32; index++)
          if (load.present(index / 4, index % 4))
            order.push_back(index);
        shuffle(order);
        foreach (order[position])
          queue_beat($urandom_range(1), load, order[position], edge_now + 4 + $urandom_range(scatter_spread));
      end
      REORDERED:
        queue_reordered(load, edge_now + 4);
      default: ;
    endcase
  endfunction

  // Both links on one partition and bank at a time, so that the port that loses a
  // conflict meets the same bank again in the next cycle
  function automatic void queue_hammer(longint not_before);
    vlrb_load load;

    for (int quarter = 0; quarter < 4; quarter++)
      for (int bank = 0; bank < 4; bank++)
        foreach (model.pending[position]) begin
          load = model.pending[position];
          for (int group = 0; group < 4; group++)
            if (((group ^ load.slot) & 3) == bank) begin
              if (load.present(group, quarter) && !load.queued[4 * group + quarter])
                queue_beat(0, load, 4 * group + quarter, not_before);
              if (load.present(group + 4, quarter) && !load.queued[4 * (group + 4) + quarter])
                queue_beat(1, load, 4 * (group + 4) + quarter, not_before);
            end
        end
  endfunction

  // Every beat of a pending load that no partner holds yet, on random links unless one is given
  function automatic void queue_rest(longint not_before, int link = -1);
    foreach (model.pending[position])
      for (int index = 0; index < 32; index++)
        if (model.pending[position].present(index / 4, index % 4) && !model.pending[position].queued[index]) begin
          if (link < 0)
            queue_beat($urandom_range(1), model.pending[position], index, not_before + $urandom_range(8));
          else
            queue_beat(link, model.pending[position], index, not_before);
        end
  endfunction

  // An unsent quarter of a pending load in this partition and bank, or -1
  function automatic int unsent(int quarter, int bank, output vlrb_load found);
    vlrb_load load;

    foreach (model.pending[position]) begin
      load = model.pending[position];
      for (int group = 0; group < 8; group++)
        if (load.present(group, quarter) && !load.queued[4 * group + quarter] && ((group ^ load.slot) & 3) == bank) begin
          found = load;
          return 4 * group + quarter;
        end
    end
    found = null;
    return -1;
  endfunction

  // STEPS OF A TEST
  // A test acts between the engine's commit at the edge and its drive point.
  task automatic step(int edges = 1);
    repeat (edges) @(posedge clk);
    #(drive_ns / 2.0);
  endtask

  task automatic wait_for(string what, int limit, ref bit done);
    int waited;

    waited = 0;
    while (!done) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("timed out after %0d edges waiting for %s", limit, what));
        return;
      end
    end
  endtask

  function automatic bit partners_idle();
    return partner[0].idle() && partner[1].idle() && sent[0] == null && sent[1] == null;
  endfunction

  task automatic wait_sent(int limit = 3000);
    bit done;

    done = partners_idle();
    while (!done) begin
      step();
      limit--;
      done = partners_idle();
      if (limit == 0) begin
        fail($sformatf("link partners still hold %0d and %0d beats", partner[0].waiting.size(), partner[1].waiting.size()));
        return;
      end
    end
  endtask

  task automatic wait_dispatched(int count, int limit = 2000);
    while (model.loads < count) begin
      step();
      limit--;
      if (limit == 0) begin
        fail($sformatf("only %0d of %0d loads dispatched (disp_ready %b, tail %0d)", model.loads, count, disp_ready_seen, model.tail));
        return;
      end
    end
  endtask

  task automatic wait_releases(longint count, int limit = 2000);
    while (model.releases < count) begin
      step();
      limit--;
      if (limit == 0) begin
        fail($sformatf("only %0d of %0d releases seen, head 0x%02h", model.releases, count, model.head_tag()));
        return;
      end
    end
  endtask

  // Everything dispatched is released and every credit is back with its partner
  task automatic drain(int limit = 4000);
    ready_mode = READY_HIGH;
    auto_dispatch = 0;
    while (!(disp_queue.size() == 0 && model.pending.size() == 0 && partners_idle() && core_edge - last_beat > 24
             && partner[0].credits == 128 && partner[1].credits == 128)) begin
      step();
      limit--;
      if (limit == 0) begin
        fail($sformatf("drain timed out: %0d loads pending, head 0x%02h complete %0d, partners hold %0d/%0d beats and %0d/%0d credits",
                       model.pending.size(), model.head_tag(), model.head_complete(core_edge, 0),
                       partner[0].waiting.size(), partner[1].waiting.size(), partner[0].credits, partner[1].credits));
        return;
      end
    end
  endtask

  task automatic dispatch(int length);
    int target;

    target = model.loads + disp_queue.size() + 1;
    disp_queue.push_back(length);
    wait_dispatched(target);
  endtask

  // RESETS
  task automatic core_reset(real offset, int edges);
    @(posedge clk);
    #(offset);
    rst_n = 0;
    step(edges);
    rst_n = 1;
  endtask

  task automatic wait_credits(int limit = 400);
    while (partner[0].credits < 128 || partner[1].credits < 128) begin
      step();
      limit--;
      if (limit == 0) begin
        fail($sformatf("initial credits: link partners hold %0d and %0d of 128", partner[0].credits, partner[1].credits));
        return;
      end
    end
  endtask

  // rst_n falls just after time zero, so that the asynchronous clears see an edge
  task automatic start_up();
    #0.1;
    rst_n = 0;
    presetn = 0;
    #40.0;
    @(posedge pclk);
    #(APB_DRIVE);
    presetn = 1;
    step();
    rst_n = 1;
    wait_credits();
  endtask

  // APB MASTER
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit aborted, input bit at_once = 0);
    bit ready;
    int waited;

    rdata = 0;
    error = 0;
    aborted = 0;
    apb_busy = 1;
    if (!at_once) begin
      @(posedge pclk);
      #(APB_DRIVE);
    end
    apb_started = core_edge;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    apb_setup_at = $realtime;
    apb_ready_at = $realtime;
    #(APB_DRIVE);
    apb_penable = 1;
    waited = 0;
    forever begin
      ready = apb_pready;
      rdata = apb_prdata;
      error = apb_pslverr;
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (ready)
        break;
      apb_ready_at = $realtime;
      waited++;
      if (waited > 200) begin
        fail($sformatf("APB access to 0x%03h not completed after 200 pclk cycles", address));
        break;
      end
      #(APB_DRIVE);
    end
    apb_finished = core_edge;
    apb_done_at = $realtime;
    #(APB_DRIVE);
    apb_psel = 0;
    apb_penable = 0;
    apb_busy = 0;
    if (!aborted && error && !write && rdata != 0)
      fail($sformatf("APB read of 0x%03h with pslverr returned 0x%08h, not zero", address, rdata));
  endtask

  function automatic bit is_mapped(bit [11:0] address);
    case (address & 12'hFFC)
      ID, CONFIG, STATUS, ERROR, ERROR_TAG, COUNT_CLEAR, CYCLES, FILLS0, FILLS1, RELEASES, STALLS: return 1;
      RGS_HITS, RGS_HITS + 12'h004, RGS_HITS + 12'h008, RGS_HITS + 12'h00C: return 1;
      default: return 0;
    endcase
  endfunction

  task automatic apb_read(input bit [11:0] address, output bit [31:0] rdata);
    bit error;
    bit aborted;

    apb_access(0, address, 0, rdata, error, aborted);
    if (error || aborted)
      fail($sformatf("APB read of 0x%03h: pslverr %0d, aborted %0d", address, error, aborted));
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] wdata);
    bit [31:0] rdata;
    bit error;
    bit aborted;

    apb_access(1, address, wdata, rdata, error, aborted);
    if (error || aborted)
      fail($sformatf("APB write of 0x%08h to 0x%03h: pslverr %0d, aborted %0d", wdata, address, error, aborted));
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] expected, input string what);
    bit [31:0] rdata;

    apb_read(address, rdata);
    if (rdata != expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, rdata, expected));
  endtask

  // An access that must end in pslverr and read zero
  task automatic apb_refused(input bit write, input bit [11:0] address, input bit [31:0] wdata, input string what);
    bit [31:0] rdata;
    bit error;
    bit aborted;

    apb_access(write, address, wdata, rdata, error, aborted);
    if (!error || aborted || rdata != 0)
      fail($sformatf("%s: %s of 0x%03h gave pslverr %0d, data 0x%08h, aborted %0d; expected pslverr and zero",
                     what, write ? string'("write") : string'("read"), address, error, rdata, aborted));
  endtask

  // COUNTERS
  longint clear_started = 0;
  longint clear_finished = 0;

  task automatic clear_counters();
    apb_write(COUNT_CLEAR, 1);
    clear_started = apb_started;
    clear_finished = apb_finished;
    model.clear_counts();
  endtask

  // The counters against the bench's counts, with every load released
  task automatic check_counters(string what);
    bit [31:0] value;
    longint low;
    longint high;

    apb_expect(FILLS0, model.fills[0], {what, ", FILLS0"});
    apb_expect(FILLS1, model.fills[1], {what, ", FILLS1"});
    apb_expect(RELEASES, model.releases, {what, ", RELEASES"});
    apb_read(CYCLES, value);
    low = apb_started - (clear_finished > release_edge ? clear_finished : release_edge) - 4;
    high = apb_finished - (clear_started > release_edge ? clear_started : release_edge) + 4;
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("%s: CYCLES reads %0d, expected %0d to %0d", what, value, low, high));
    apb_expect(STATUS, model.status(), {what, ", STATUS"});
  endtask

  task automatic check_errors(bit [4:0] expected, string what);
    bit [31:0] value;

    apb_expect(ERROR, expected, what);
    if (model.error != expected)
      fail($sformatf("%s: the model predicts ERROR 0x%02h, the test 0x%02h", what, model.error, expected));
    apb_read(ERROR_TAG, value);
    if (value != model.error_tag)
      fail($sformatf("%s: ERROR_TAG reads 0x%05h, expected 0x%05h", what, value, model.error_tag));
  endtask

  task automatic clear_errors(bit [31:0] mask);
    apb_write(ERROR, mask);
    model.clear_errors(mask);
  endtask

  // PACED LOADS
  // One group at a time, each sent only after the previous one left, so that every fill lies
  // in the caching window and is still in the store when its release reads it. A partition
  // takes its quarter from the two links by turns.
  int hits [4];

  task automatic paced_load(int length);
    vlrb_load load;
    longint count;

    dispatch(length);
    load = model.pending[model.pending.size() - 1];
    for (int group = 0; group < load.groups(); group++) begin
      count = model.releases + 1;
      for (int quarter = 0; quarter < 4; quarter++)
        if (load.present(group, quarter)) begin
          queue_beat((quarter / 2) ^ (group % 2), load, 4 * group + quarter, core_edge + 2 + quarter % 2);
          hits[quarter]++;
        end
      wait_releases(count);
      step(3);
    end
  endtask

  // Every beat of a load sent while the lanes hold the head, then released
  task automatic held_load(int window, int length);
    vlrb_load load;

    apb_write(CONFIG, window);
    ready_mode = READY_LOW;
    dispatch(length);
    load = model.pending[model.pending.size() - 1];
    for (int index = 0; index < 32; index++)
      if (load.present(index / 4, index % 4))
        queue_beat(index % 2, load, index, core_edge + 2);
    wait_sent();
    step(20);
    drain();
    for (int quarter = 0; quarter < 4; quarter++)
      for (int group = 0; group < window && group < load.groups(); group++)
        if (load.present(group, quarter))
          hits[quarter]++;
  endtask

  task automatic read_hits(output bit [31:0] count [4]);
    for (int quarter = 0; quarter < 4; quarter++)
      apb_read(RGS_HITS + 12'(4 * quarter), count[quarter]);
  endtask

  // Groups 4 to 23, 32 to 35, 64 to 67, 128 to 131 and 252 to 255 ahead of a held head are
  // sent with a window of 4, so that each bit of the distance must keep them out of the
  // store. The near groups follow with caching off, and no release may hit.
  task automatic far_fills();
    int distances [$];
    bit [31:0] start_count [4];
    bit [31:0] end_count [4];
    vlrb_load load;
    int target;
    int head;
    int linear;

    for (int distance = 4; distance < 24; distance++)
      distances.push_back(distance);
    foreach (distances[position])
      if (position < 4)
        for (int bit_index = 5; bit_index < 8; bit_index++)
          distances.push_back((1 << bit_index) + position);
    for (int distance = 252; distance < 256; distance++)
      distances.push_back(distance);

    traffic = BY_HAND;
    partner[0].window = 1;
    partner[1].window = 1;
    ready_mode = READY_LOW;
    target = model.loads + 32;
    for (int count = 0; count < 32; count++)
      disp_queue.push_back(256);
    wait_dispatched(target);
    read_hits(start_count);
    apb_write(CONFIG, 4);
    head = model.head_tag();
    foreach (distances[position]) begin
      linear = (head + distances[position]) % 256;
      load = model.slot_load[linear / 8];
      for (int quarter = 0; quarter < 4; quarter++)
        queue_beat((quarter + distances[position]) % 2, load, 4 * (linear % 8) + quarter, core_edge + 2);
    end
    wait_sent();
    step(12);
    apb_write(CONFIG, 0);
    queue_rest(core_edge + 2);
    drain(8000);
    read_hits(end_count);
    for (int quarter = 0; quarter < 4; quarter++)
      if (end_count[quarter] != start_count[quarter])
        fail($sformatf("RGS_HITS%0d rose by %0d for fills outside the caching window", quarter,
                       end_count[quarter] - start_count[quarter]));
    apb_write(CONFIG, WINDOW_RESET);
  endtask

  // Twenty groups are cached while the lanes hold the head, then released one at a time.
  // FIFO replacement keeps the newest, so each partition must hit on the last D releases
  // alone, with D the same in all four and within the legal depths 2 to 16. In passes 0
  // and 1 partition q takes group g from link (q + g + pass) mod 2, so that every entry
  // is written from both ports. Pass 2 sends groups 2k and 2k+1 on links 0 and 1 at the
  // same edges, so that every partition caches two fills in one cycle.
  task automatic fifo_order(int pass_number);
    bit [31:0] count [4];
    bit [31:0] value [4];
    bit hit [4][20];
    int depth [4];
    vlrb_load load;
    int target;
    int head;
    int linear;
    int last_cached;

    traffic = BY_HAND;
    partner[0].window = 1;
    partner[1].window = 1;
    ready_mode = READY_LOW;
    apb_write(CONFIG, 31);
    target = model.loads + 3;
    for (int count = 0; count < 3; count++)
      disp_queue.push_back(256);
    wait_dispatched(target);
    head = model.head_tag();
    for (int group = 0; group < 20; group++) begin
      linear = (head + group) % 256;
      load = model.slot_load[linear / 8];
      for (int quarter = 0; quarter < 4; quarter++)
        queue_beat(pass_number < 2 ? (quarter + group + pass_number) % 2 : group % 2, load, 4 * (linear % 8) + quarter, core_edge + 2);
    end
    wait_sent();
    step(12);

    // One lane_ready pulse a release, set up just after an edge
    read_hits(count);
    for (int release_index = 0; release_index < 20; release_index++) begin
      step();
      ready_mode = READY_HIGH;
      step();
      ready_mode = READY_LOW;
      wait_releases(model.releases + 1, 40);
      step(4);
      read_hits(value);
      for (int quarter = 0; quarter < 4; quarter++) begin
        if (value[quarter] - count[quarter] > 1)
          fail($sformatf("RGS_HITS%0d rose by %0d on one release", quarter, value[quarter] - count[quarter]));
        hit[quarter][release_index] = value[quarter] != count[quarter];
        count[quarter] = value[quarter];
      end
    end

    // A partition caches at most 2 x RGS_DEPTH groups ahead of the head, so a store
    // of D entries under 10 holds groups D to 2D-1 of the 20, and a larger one the last D.
    for (int quarter = 0; quarter < 4; quarter++) begin
      depth[quarter] = 0;
      for (int release_index = 0; release_index < 20; release_index++)
        depth[quarter] += hit[quarter][release_index];
      last_cached = (2 * depth[quarter] < 20) ? 2 * depth[quarter] : 20;
      for (int release_index = 0; release_index < 20; release_index++)
        if (hit[quarter][release_index] != (release_index >= last_cached - depth[quarter] && release_index < last_cached)) begin
          fail($sformatf("partition %0d, pass %0d: release %0d of 20 %s the store, against FIFO order", quarter, pass_number,
                         release_index, hit[quarter][release_index] ? string'("hit") : string'("missed")));
          break;
        end
    end
    if (depth[0] < 2 || depth[0] > 16 || depth[1] != depth[0] || depth[2] != depth[0] || depth[3] != depth[0])
      fail($sformatf("pass %0d: the partitions hit on %0d, %0d, %0d and %0d of 20 held groups, expected one count from 2 to 16",
                     pass_number, depth[0], depth[1], depth[2], depth[3]));
    apb_write(CONFIG, WINDOW_RESET);
    queue_rest(core_edge + 2);
    drain();
  endtask

  // MOVING HEAD
  // Group H + distance is sampled at edge m on both links, each for its own partition, and
  // the head H moves at release select edge m + 2 + shift. With behind, H and H + 1 are
  // released at m + 1 and m + 2, and a beat for the bank of H's release goes one edge ahead
  // on the same link, so that it meets that bank read and the group waits one cycle in the
  // second buffer entry. A window above 4 can act as 4 at depth 2, so a hit is predicted
  // only with a window of at most 4.
  task automatic moving_head(int window, int distance, int shift, bit behind, int quarters [2]);
    vlrb_load loads [3];
    vlrb_beat beats [2];
    vlrb_beat blockers [2];
    bit [31:0] start_count [4];
    bit [31:0] end_count [4];
    bit [31:0] stalls_before;
    bit [31:0] stalls_after;
    bit [3:0] cached;
    longint sample_edge;
    longint select_edge;
    longint seen_at;
    int lead;
    int entry_moves;
    int head_moves;
    int group;

    lead = behind ? 2 : 1;
    section = $sformatf("window %0d, group H+%0d at m for partitions %0d and %0d, head moved at m+%0d", window, distance,
                        quarters[0], quarters[1], 2 + shift);
    if (behind)
      section = {section, " behind another beat"};
    traffic = BY_HAND;
    partner[0].window = 1;
    partner[1].window = 1;
    ready_mode = READY_LOW;
    ready_left = 0;

    // H is group 0 of the first of three slots, filled with caching off
    apb_write(CONFIG, 0);
    for (int count = 0; count < 3; count++) begin
      dispatch(256);
      loads[count] = model.pending[model.pending.size() - 1];
    end
    if (model.pending[0] != loads[0] || model.head_tag() != {loads[0].slot[4:0], 3'd0})
      fail($sformatf("head 0x%02h, expected group 0 of slot %0d", model.head_tag(), loads[0].slot));
    for (int index = 0; index < 4 * lead; index++)
      queue_beat(index % 2, loads[0], index, core_edge + 2);
    wait_sent();
    step(12);
    apb_write(CONFIG, window);
    read_hits(start_count);
    apb_read(STALLS, stalls_before);

    // Beats at m - 1 and m, and lane_ready at m + shift, with behind also at the edge before.
    // The beat ahead carries group H + 16 + group, whose bank is that of H.
    sample_edge = core_edge + 8;
    select_edge = sample_edge + 2 + shift;
    group = (loads[0].slot ^ loads[2].slot) & 3;
    for (int link = 0; link < 2; link++) begin
      if (behind) begin
        queue_beat(link, loads[2], 4 * group + quarters[link], sample_edge - 1);
        blockers[link] = partner[link].waiting[partner[link].waiting.size() - 1];
      end
      queue_beat(link, loads[distance / 8], 4 * (distance % 8) + quarters[link], sample_edge);
      beats[link] = partner[link].waiting[partner[link].waiting.size() - 1];
    end
    while (core_edge < select_edge - 2 - lead)
      step();
    ready_mode = READY_HIGH;
    step(lead);
    ready_mode = READY_LOW;
    release_edge_of(model.releases + lead, seen_at);
    if (seen_at - 4 != select_edge)
      fail($sformatf("the head left release select at edge %0d, expected %0d", seen_at - 4, select_edge));
    step(14);
    for (int link = 0; link < 2; link++) begin
      if (beats[link].sent_at != sample_edge)
        fail($sformatf("group H+%0d was sampled on link %0d at edge %0d, expected %0d", distance, link,
                       beats[link].sent_at, sample_edge));
      if (behind && blockers[link].sent_at != sample_edge - 1)
        fail($sformatf("the beat ahead on link %0d was sampled at edge %0d, expected %0d", link,
                       blockers[link].sent_at, sample_edge - 1));
    end
    if (behind) begin
      apb_read(STALLS, stalls_after);
      if (stalls_after - stalls_before != 1)
        fail($sformatf("STALLS rose by %0d, expected 1 for the beats ahead", stalls_after - stalls_before));
    end

    // The entry test at m + 3 sees the head that release select left at m + 1. The test at
    // the buffer head sees the one left an edge before the first cycle there.
    entry_moves = 0;
    head_moves = 0;
    for (longint edge_index = select_edge - lead + 1; edge_index <= select_edge; edge_index++) begin
      entry_moves += edge_index <= sample_edge + 1;
      head_moves += edge_index <= sample_edge + (behind ? 3 : 2);
    end
    cached = 0;
    for (int link = 0; link < 2; link++)
      cached[quarters[link]] = distance - entry_moves < window && distance - head_moves < window;

    apb_write(CONFIG, 0);
    queue_rest(core_edge + 2);
    drain();
    read_hits(end_count);
    for (int quarter = 0; quarter < 4; quarter++)
      if (end_count[quarter] - start_count[quarter] != cached[quarter])
        fail($sformatf("RGS_HITS%0d rose by %0d, expected %0d", quarter, end_count[quarter] - start_count[quarter],
                       cached[quarter]));
    apb_write(CONFIG, WINDOW_RESET);
    section = "";
  endtask

  task automatic check_hits(string what);
    for (int quarter = 0; quarter < 4; quarter++)
      apb_expect(RGS_HITS + 12'(4 * quarter), hits[quarter], $sformatf("%s, RGS_HITS%0d", what, quarter));
  endtask

  // Both links send a beat for one partition and bank at the same edge
  function automatic void conflict(int quarter, longint at);
    vlrb_load first;
    vlrb_load second;
    int first_index;
    int second_index;

    for (int bank = 0; bank < 4; bank++) begin
      first_index = unsent(quarter, bank, first);
      if (first_index < 0)
        continue;
      first.queued[first_index] = 1;
      second_index = unsent(quarter, bank, second);
      first.queued[first_index] = 0;
      if (second_index < 0)
        continue;
      queue_beat(0, first, first_index, at);
      queue_beat(1, second, second_index, at);
      return;
    end
    fail($sformatf("no two unsent quarters share a bank in partition %0d", quarter));
  endfunction

  // TESTS
  // The workload runs one window unless +windows, +window_cycles and +start_cycles ask for
  // more. With +stall_limit the mean fill_stall_pct over the windows is judged against it.
  int windows = 1;
  int window_cycles = 1500;
  int start_cycles = 300;
  real stall_limit = 0.0;

  task automatic run_workload();
    bit [31:0] cycles_before;
    bit [31:0] cycles_after;
    bit [31:0] stalls_before;
    bit [31:0] stalls_after;
    longint edge_before;
    longint beats_before;
    longint started;
    longint finished;
    longint low;
    longint high;
    longint length;
    longint stalls;
    longint cycles_measured;
    longint edges_measured;
    longint beats_measured;
    real percent [$];
    real mean;
    real deviation;
    real error;
    real fills_per_cycle;

    clear_counters();
    traffic = REORDERED;
    ready_mode = READY_HIGH;
    auto_length = 256;
    cycles_measured = 0;
    edges_measured = 0;
    beats_measured = 0;

    // Each window starts from an empty block, because the stall rate drifts over tens of
    // thousands of cycles and windows that follow each other are not independent.
    for (int index = 0; index < windows; index++) begin
      if (index > 0)
        drain();
      auto_dispatch = 1;
      step(start_cycles);

      apb_read(CYCLES, cycles_before);
      started = apb_started;
      finished = apb_finished;
      apb_read(STALLS, stalls_before);
      edge_before = core_edge;
      beats_before = model.fills[0] + model.fills[1];
      step(window_cycles);
      apb_read(CYCLES, cycles_after);
      low = apb_started - finished - 2;
      high = apb_finished - started + 2;
      apb_read(STALLS, stalls_after);
      edges_measured += core_edge - edge_before;
      beats_measured += model.fills[0] + model.fills[1] - beats_before;

      length = longint'(cycles_after - cycles_before);
      stalls = longint'(stalls_after - stalls_before);
      if (length < low || length > high)
        fail($sformatf("CYCLES advanced by %0d over window %0d, expected %0d to %0d", length, index, low, high));
      if (stalls > length)
        fail("STALLS advanced faster than CYCLES");
      percent.push_back(100.0 * real'(stalls) / real'(length));
      cycles_measured += length;
    end
    drain();

    mean = 0.0;
    foreach (percent[index])
      mean += percent[index] / real'(windows);
    deviation = 0.0;
    if (windows > 1) begin
      foreach (percent[index])
        deviation += (percent[index] - mean) ** 2;
      deviation = $sqrt(deviation / real'(windows - 1));
    end
    error = deviation / $sqrt(real'(windows));
    fills_per_cycle = real'(beats_measured) / real'(edges_measured);
    $display("FIGURE fill_stall_pct %0.3f", mean);
    if (windows > 1) begin
      $display("FIGURE fill_stall_pct_sd %0.3f", deviation);
      $display("FIGURE fill_stall_pct_se %0.3f", error);
      $display("FIGURE windows %0d", windows);
      $display("FIGURE cycles_measured %0d", cycles_measured);
    end
    $display("FIGURE fills_per_cycle %0.4f", fills_per_cycle);
    if (stall_limit > 0.0) begin
      if (mean >= stall_limit)
        fail($sformatf("mean fill_stall_pct %0.3f over %0d windows of %0d cycles is at or over the limit of %0.1f",
                       mean, windows, window_cycles, stall_limit));
      if (fills_per_cycle < 1.9)
        fail($sformatf("fills_per_cycle %0.4f is under 1.9", fills_per_cycle));
    end
    check_counters("workload");
    check_errors(0, "workload");
  endtask

  task automatic run_random();
    traffic = SCATTER;
    scatter_spread = 48;
    partner[0].window = 24;
    partner[1].window = 24;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    ready_hold = 12;
    auto_length = 0;
    auto_dispatch = 1;
    wait_dispatched(50, 3000);
    auto_dispatch = 0;

    // Every head complete and held, then lane_ready alone decides each release
    ready_mode = READY_LOW;
    wait_sent();
    step(40);
    exact = 1;
    ready_rose = 0;
    first_release_gap = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    ready_hold = 4;
    for (int waited = 0; waited < 1500 && model.pending.size() != 0; waited++)
      step();
    exact = 0;
    drain();
    if (first_release_gap != 0)
      $display("FIGURE ready_to_lane_cycles %0d", first_release_gap);
    check_counters("random");
    check_errors(0, "random");
  endtask

  task automatic run_lengths();
    int lengths [$];
    int swap;
    int index;
    int target;
    longint at;

    // A single beat on an idle block
    ready_mode = READY_HIGH;
    dispatch(1);
    queue_beat(0, model.pending[0], 0, core_edge + 4);
    wait_releases(1);
    if (model.latency != 9)
      fail($sformatf("a head-completing beat reached the lanes after %0d edges, expected 9", model.latency));
    $display("FIGURE fill_to_lane_cycles %0d", model.latency);

    for (int length = 1; length <= 256; length++)
      lengths.push_back(length);
    for (int position = lengths.size() - 1; position > 0; position--) begin
      index = $urandom_range(position);
      swap = lengths[index];
      lengths[index] = lengths[position];
      lengths[position] = swap;
    end
    traffic = SCATTER;
    scatter_spread = 24;
    partner[0].window = 16;
    partner[1].window = 16;

    // All 32 slots taken while the lanes hold the head, then mostly ready
    ready_mode = READY_LOW;
    foreach (lengths[position])
      disp_queue.push_back(lengths[position]);
    wait_dispatched(33);
    step(100);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    ready_hold = 6;
    wait_dispatched(200, 4000);
    ready_mode = READY_LOW;
    step(120);
    ready_mode = READY_RANDOM;
    wait_dispatched(257, 4000);
    drain(6000);
    if (most_in_flight != 32)
      fail($sformatf("at most %0d slots were in flight, expected 32", most_in_flight));

    // A dispatch of the slot after next, at each edge around the one at which the head
    // leaves its slot. Release select reloads that slot's entry at the same edge, and must
    // take the new allocation rather than the old table.
    traffic = BY_HAND;
    partner[0].window = 1;
    partner[1].window = 1;
    ready_mode = READY_HIGH;
    for (int offset = 0; offset < 12; offset++) begin
      target = model.loads + 2;
      disp_queue.push_back(8);
      disp_queue.push_back(8);
      wait_dispatched(target);
      at = core_edge + 2;
      queue_beat(0, model.pending[0], 0, at);
      while (core_edge < at + offset)
        step();
      dispatch(8);
      queue_rest(core_edge + 2);
      drain();
    end
    check_counters("lengths");
    check_errors(0, "lengths");
  endtask

  task automatic run_credits();
    vlrb_load load;
    int index;
    longint base;
    int target;
    int burst;

    // An idle partner keeps exactly its 128 credits
    ready_mode = READY_HIGH;
    step(100);
    if (partner[0].credits != 128 || partner[1].credits != 128)
      fail($sformatf("idle partners hold %0d and %0d credits", partner[0].credits, partner[1].credits));

    // Exhaustion: both links on one partition and bank, so each drains half a beat a cycle
    for (int count = 0; count < 32; count++)
      disp_queue.push_back(256);
    wait_dispatched(32);
    queue_hammer(core_edge + 2);
    wait_sent(4000);
    if (partner[0].starved == 0 || partner[1].starved == 0)
      fail($sformatf("the links never ran out of credits (%0d and %0d starved edges)", partner[0].starved, partner[1].starved));
    drain();

    // Backlogs behind a blocked partition that drain while single beats follow closely, so
    // that a beat arrives just as the last queued one is read. No beat may bypass it.
    traffic = BY_HAND;
    ready_mode = READY_LOW;
    target = model.loads + 32;
    for (int count = 0; count < 32; count++)
      disp_queue.push_back(256);
    wait_dispatched(target);
    for (int trial = 0; trial < 20; trial++) begin
      base = core_edge + 4;
      burst = 6 + 2 * (trial % 5);
      for (int pair = 0; pair < burst; pair++)
        conflict(1 + trial % 2, base + pair);
      base += burst + trial % 3;
      for (int single = 0; single < 10; single++) begin
        index = unsent(trial % 2 == 0 ? 3 : 0, single % 4, load);
        if (index >= 0)
          queue_beat(0, load, index, base);
        base += 1 + $urandom_range(2);
      end
      wait_sent();
      step(6);
    end
    queue_rest(core_edge + 2);
    drain();
    check_counters("credits");
    check_errors(0, "credits");

    // A partner that keeps 40 credits across a core reset: its beats meet no credit and are dropped
    core_reset(period_ns * 0.3, 4);
    partner[1].credits = 40;
    disp_queue.push_back(64);
    wait_dispatched(1);
    load = model.pending[0];
    for (index = 0; index < 4; index++)
      queue_beat(1, load, index, core_edge + 2 + index);
    while (since_release() < 15)
      step();
    partner[1].credits = 0;
    partner[1].waiting.delete();
    if (model.error[vlrb_model::NO_CREDIT] == 0)
      fail("no beat was sent without credit after the reset");
    step(20);
    check_errors(5'b01000, "beats from credits kept across a core reset");
    clear_errors(32'h1F);
    for (index = 0; index < 32; index++)
      if (load.present(index / 4, index % 4) && !load.arrived[index])
        queue_beat(index % 2, load, index, core_edge + 2);
    drain();
    check_errors(0, "after the dropped beats were sent again");
  endtask

  task automatic run_conflicts();
    vlrb_load load;
    longint at;
    int target;
    bit [31:0] start_count [4];
    bit [31:0] end_count [4];
    int windows [6] = '{12, 31, 2, 1, 0, 12};

    // Alternating priority: the loser of a conflict is written a cycle late, so a group that it
    // completes reaches the lanes after 10 edges instead of 9. Port 0 wins first after reset.
    ready_mode = READY_HIGH;
    dispatch(256);
    load = model.pending[0];
    for (int group = 0; group < 4; group++) begin
      for (int quarter = 1; quarter < 4; quarter++)
        queue_beat(0, load, 4 * group + quarter, core_edge + 2 + quarter);
      wait_sent();
      step(12);
      at = core_edge + 3;
      if (group < 3) begin
        queue_beat(0, load, 4 * group, at);
        queue_beat(1, load, 4 * (group + 4), at);
      end else begin
        queue_beat(0, load, 4 * (group + 4), at);
        queue_beat(1, load, 4 * group, at);
      end
      wait_releases(group + 1);
      if (model.latency != (group == 1 ? 10 : 9))
        fail($sformatf("group %0d, completed by port %0d in conflict %0d, left after %0d edges, expected %0d",
                       group, group < 3 ? 0 : 1, group + 1, model.latency, group == 1 ? 10 : 9));
    end
    queue_rest(core_edge + 2);
    drain();

    // Isolated conflicts with the lanes held: each costs exactly one stall cycle
    ready_mode = READY_LOW;
    dispatch(256);
    dispatch(256);
    step(10);
    clear_counters();
    for (int event_count = 0; event_count < 6; event_count++) begin
      conflict(event_count % 4, core_edge + 3);
      wait_sent();
      step(12);
    end
    apb_expect(STALLS, 6, "six isolated bank conflicts");
    queue_rest(core_edge + 2);
    drain();

    // Sustained conflicts on one partition with caching off. Every stalled head has a beat
    // waiting behind it in the second buffer entry, and none of them may reach the store.
    apb_write(CONFIG, 0);
    read_hits(start_count);
    target = model.loads + 6;
    for (int count = 0; count < 6; count++)
      disp_queue.push_back(256);
    wait_dispatched(target);
    queue_hammer(core_edge + 2);
    drain();
    read_hits(end_count);
    for (int quarter = 0; quarter < 4; quarter++)
      if (end_count[quarter] != start_count[quarter])
        fail($sformatf("RGS_HITS%0d rose by %0d with caching off", quarter, end_count[quarter] - start_count[quarter]));
    apb_write(CONFIG, WINDOW_RESET);

    // Unit stride with link 1 lagging link 0, over several caching windows
    traffic = HALVES;
    for (int trial = 0; trial < 6; trial++) begin
      apb_write(CONFIG, windows[trial]);
      halves_lag = trial == 5 ? 1 : 2;
      for (int count = 0; count < 5; count++)
        disp_queue.push_back(count == 4 ? 200 : 256);
      drain();
    end
    halves_lag = 3;
    for (int count = 0; count < 5; count++)
      disp_queue.push_back(256);
    drain();

    // Slot reuse: a long load, 31 loads of one quarter each, then the same slot again, whose
    // groups arrive first outside the caching window and then inside it
    traffic = BY_HAND;
    apb_write(CONFIG, WINDOW_RESET);
    for (int in_window = 0; in_window < 2; in_window++) begin
      ready_mode = READY_HIGH;
      paced_load(256);
      ready_mode = READY_LOW;
      target = model.loads + 32;
      for (int count = 0; count < 31; count++)
        disp_queue.push_back(8);
      disp_queue.push_back(256);
      wait_dispatched(target);
      load = model.pending[model.pending.size() - 1];
      if (!in_window) begin
        for (int index = 0; index < 32; index++)
          queue_beat(index % 2, load, index, core_edge + 2);
        wait_sent();
        step(12);
        queue_rest(core_edge + 2);
      end else begin
        for (int index = 0; index < 32; index++)
          load.queued[index] = 1;
        queue_rest(core_edge + 2);
        for (int index = 0; index < 32; index++)
          load.queued[index] = 0;
        ready_mode = READY_HIGH;
        for (int waited = 0; model.pending.size() > 1; waited++) begin
          step();
          if (waited > 1000) begin
            fail("the short loads were not released");
            break;
          end
        end
        step(4);
        queue_rest(core_edge + 2);
      end
      drain();
    end

    // Window tests while the head moves, through the second buffer entry of each port
    for (int quarter = 0; quarter < 4; quarter++) begin
      moving_head(4, 4, 0, 1, '{quarter, quarter ^ 1});
      moving_head(12, 13, 0, 1, '{quarter, quarter ^ 1});
    end
    check_errors(0, "conflicts");
  endtask

  // LATE DUPLICATES
  // Waits for the release count and returns the edge at which the lanes took the last one
  task automatic release_edge_of(longint count, output longint seen_at);
    int waited;

    waited = 0;
    while (model.releases < count && waited < 200) begin
      step();
      waited++;
    end
    seen_at = core_edge;
    if (model.releases < count)
      fail($sformatf("only %0d of %0d releases seen, head 0x%02h", model.releases, count, model.head_tag()));
  endtask

  // A second copy of quarter (s, 0, 0) is sampled at edge r + offset, where r is the release
  // select edge of group (s, 0), the last of slot s. Slot s is then taken again after 31
  // other loads, and its new group 0 must carry its own data. With behind set the copy
  // follows another beat for partition 0 on its link. That beat meets the bank read of the
  // release just before, so the copy waits one cycle in the second buffer entry.
  task automatic late_duplicate(int offset, int link, bit behind);
    vlrb_load previous;
    vlrb_load load;
    vlrb_load other;
    vlrb_load again;
    vlrb_beat copy;
    vlrb_beat ahead;
    logic [511:0] data;
    longint ready_edge;
    longint select_edge;
    longint seen_at;
    int lead;
    int fillers;
    bit [31:0] stalls_before;
    bit [31:0] stalls_after;

    section = $sformatf("copy of (s, 0, 0) at r%s%0d on link %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, link);
    if (behind)
      section = {section, " behind another beat"};
    traffic = BY_HAND;
    partner[0].window = 1;
    partner[1].window = 1;
    ready_mode = READY_LOW;
    ready_left = 0;

    // Slot p before s, kept out of the store, so that its release reads a bank of partition 0
    if (behind) begin
      apb_write(CONFIG, 0);
      dispatch(8);
      previous = model.pending[model.pending.size() - 1];
      queue_beat(0, previous, 0, core_edge + 2);
      wait_sent();
      step(12);
    end
    apb_write(CONFIG, WINDOW_RESET);
    dispatch(16);
    load = model.pending[model.pending.size() - 1];
    if (behind) begin
      dispatch(96);
      other = model.pending[model.pending.size() - 1];
    end
    queue_beat(0, load, 0, core_edge + 2);
    queue_beat(1, load, 1, core_edge + 2);
    wait_sent();
    step(12);
    if (behind)
      apb_read(STALLS, stalls_before);

    // lane_ready at edge n alone (n - 1 and n with behind), so that r is n + 2
    lead = behind ? 2 : 1;
    ready_edge = core_edge + 8;
    select_edge = ready_edge + 2;
    for (int word = 0; word < 16; word++)
      data[32*word +: 32] = $urandom;
    if (behind) begin
      // Quarter 0 of group 2 of slot p + 2 lies in the same bank as group 0 of slot p
      queue_beat(link, other, 8, select_edge + offset - 1);
      ahead = partner[link].waiting[partner[link].waiting.size() - 1];
    end
    copy = new(load.tag(0), data, select_edge + offset);
    partner[link].push(copy);
    while (core_edge < ready_edge - lead)
      step();
    ready_mode = READY_HIGH;
    step(lead);
    ready_mode = READY_LOW;
    release_edge_of(model.releases + lead, seen_at);
    if (seen_at - 4 != select_edge)
      fail($sformatf("group (s, 0) left release select at edge %0d, expected %0d", seen_at - 4, select_edge));
    step(14);
    if (copy.sent_at != select_edge + offset)
      fail($sformatf("the copy was sampled at edge %0d, expected %0d", copy.sent_at, select_edge + offset));
    if (behind && ahead.sent_at != select_edge + offset - 1)
      fail($sformatf("the beat ahead of the copy was sampled at edge %0d, expected %0d", ahead.sent_at, select_edge + offset - 1));
    check_errors(5'b00100, "a quarter sent again around its group's release");
    clear_errors(32'h1F);
    if (behind) begin
      apb_read(STALLS, stalls_after);
      if (stalls_after - stalls_before != 1)
        fail($sformatf("STALLS rose by %0d, expected 1 for the beat ahead of the copy", stalls_after - stalls_before));
    end

    // 31 loads between the two occupancies of slot s, most of them outside the caching window
    queue_rest(core_edge + 2);
    drain();
    ready_mode = READY_LOW;
    fillers = (load.slot - model.tail + 32) % 32;
    for (int count = 0; count < fillers; count++)
      disp_queue.push_back(1);
    wait_dispatched(model.loads + fillers);
    queue_rest(core_edge + 2);
    wait_sent();
    drain();

    dispatch(16);
    again = model.pending[model.pending.size() - 1];
    if (again.slot != load.slot)
      fail($sformatf("slot %0d was taken, expected slot %0d again", again.slot, load.slot));
    queue_beat(link, again, 0, core_edge + 2);
    queue_beat(link ^ 1, again, 1, core_edge + 2);
    drain();
    check_errors(0, "the next occupancy of the slot");
    section = "";
  endtask

  task automatic late_duplicates();
    for (int link = 0; link < 2; link++) begin
      for (int offset = -4; offset <= 1; offset++)
        late_duplicate(offset, link, 0);
      late_duplicate(-2, link, 1);
    end
  endtask

  task automatic run_illegal();
    vlrb_load load;

    ready_mode = READY_HIGH;
    check_errors(0, "after reset");
    dispatch(100);
    load = model.pending[0];

    // Unallocated slot, then a second error that must not replace ERROR_TAG
    queue_raw(1, {5'd9, 3'd2, 2'd1}, core_edge + 2);
    step(20);
    queue_raw(0, {5'd10, 3'd0, 2'd0}, core_edge + 2);
    step(20);
    check_errors(5'b00001, "beats for unallocated slots");
    clear_errors(32'h1);
    check_errors(0, "ERROR cleared by writing one");

    // Beat errors on both links at one edge: ERROR_TAG takes link 0's
    queue_raw(1, {5'd11, 3'd3, 2'd2}, core_edge + 2);
    queue_raw(0, {5'd12, 3'd5, 2'd1}, core_edge + 2);
    step(20);
    check_errors(5'b00001, "beat errors on both links at one edge");
    clear_errors(32'h1);

    // Past the length of 100 elements
    queue_raw(0, {5'd0, 3'd3, 2'd1}, core_edge + 2);
    step(20);
    queue_raw(1, {5'd0, 3'd5, 2'd0}, core_edge + 2);
    step(20);
    check_errors(5'b00010, "beats past the slot's length");
    clear_errors(32'h2);

    // Bad dispatch lengths are taken as 256
    dispatch(0);
    step(10);
    check_errors(5'b10000, "dispatch length 0");
    clear_errors(32'h10);
    dispatch(300);
    queue_raw(1, {5'd20, 3'd1, 2'd3}, core_edge + 2);
    step(20);
    check_errors(5'b10001, "dispatch length 300, then an unallocated beat");
    clear_errors(32'h10);
    check_errors(5'b00001, "BAD_LENGTH cleared alone");
    clear_errors(32'h0);
    check_errors(5'b00001, "writing zero clears nothing");
    clear_errors(32'hFFFF_FFFF);

    // Duplicate quarter, kept out of the recent-group store
    apb_write(CONFIG, 0);
    queue_beat(0, load, 1, core_edge + 2);
    step(12);
    queue_beat(1, load, 1, core_edge + 2);
    step(20);
    check_errors(5'b00100, "a quarter sent twice");

    // A beat error after a DUPLICATE is still the first that ERROR_TAG can take, and
    // ERROR_TAG keeps it once ERROR is clear
    queue_raw(0, {5'd27, 3'd4, 2'd2}, core_edge + 2);
    step(20);
    check_errors(5'b00101, "a beat error after a DUPLICATE");
    clear_errors(32'h1F);
    check_errors(0, "ERROR cleared, ERROR_TAG kept");
    queue_rest(core_edge + 2);
    drain();
    apb_write(CONFIG, WINDOW_RESET);
    check_counters("illegal");

    // Copies of a quarter around its group's release, and the slot's next occupancy
    late_duplicates();
    check_counters("late duplicates");

    // A core reset clears ERROR_TAG, and the error that it held
    queue_raw(1, {5'd26, 3'd1, 2'd0}, core_edge + 2);
    step(20);
    check_errors(5'b00001, "a beat error before a core reset");
    core_reset(period_ns * 0.4, 4);
    wait_credits();
    check_errors(0, "after a core reset");
    queue_raw(0, {5'd25, 3'd6, 2'd3}, core_edge + 2);
    step(20);
    check_errors(5'b00001, "a beat error left set across the next core reset");

    // Beats before the block has returned any credit, after a bad length: ERROR_TAG
    // takes the first of them
    core_reset(period_ns * 0.6, 5);
    disp_queue.push_back(0);
    disp_queue.push_back(32);
    wait_dispatched(2);
    load = model.pending[1];
    if (since_release() > 11)
      fail("the dispatch after the reset came too late to send beats before the first credit");
    queue_raw(1, load.tag(2), core_edge + 2, 1);
    queue_raw(1, load.tag(1), core_edge + 3, 1);
    step(34);
    check_errors(5'b11000, "a bad length, then beats without credit");
    clear_errors(32'h18);
    queue_rest(core_edge + 2);
    drain();
    check_counters("no credit");

    // NO_CREDIT beats on link 0 alone
    core_reset(period_ns * 0.5, 4);
    for (int index = 0; index < 3; index++)
      queue_raw(0, {5'd3, 3'd1, 2'd2}, core_edge + 6 + index, 1);
    step(30);
    check_errors(5'b01000, "NO_CREDIT beats on link 0");
    clear_errors(32'h1F);

    // NO_CREDIT beats on both links at every edge until rst_n falls. The reset must clear
    // the error on its way to ERROR.
    core_reset(period_ns * 0.5, 4);
    for (int index = 0; index < 12; index++) begin
      queue_raw(0, {5'd3, 3'd1, 2'd2}, core_edge + 6 + index, 1);
      queue_raw(1, {5'd4, 3'd2, 2'd1}, core_edge + 6 + index, 1);
    end
    step(12);
    if (model.error[vlrb_model::NO_CREDIT] == 0)
      fail("no beat was sent without credit before the reset");
    core_reset(period_ns * 0.5, 4);
    wait_credits();
    step(10);
    check_errors(0, "NO_CREDIT beats up to a core reset");
    check_counters("NO_CREDIT beats up to a core reset");
  endtask

  // STATUS AROUND RELEASES
  // Every read must show a state the block can be in: slots in use equal to the tail slot
  // less the head slot, mod 32, and 0 or 32 when the two are equal.
  function automatic void check_status_rule(bit [31:0] value, string what);
    int used;
    int head_slot;
    int tail_slot;

    used = value[5:0];
    head_slot = value[12:8];
    tail_slot = value[20:16];
    if (value[31:21] != 0 || value[7:6] != 0 || used > 32)
      fail($sformatf("%s: STATUS reads 0x%08h, with bits set outside its fields or more than 32 slots in use", what, value));
    else if (head_slot == tail_slot ? (used != 0 && used != 32) : used != (tail_slot - head_slot + 32) % 32)
      fail($sformatf("%s: STATUS reads 0x%08h, %0d slots in use with head slot %0d and tail slot %0d", what, value, used,
                     head_slot, tail_slot));
  endfunction

  // All 32 slots in use and every head complete, with one more load waiting at the
  // sequencer. A single lane_ready edge frees the head slot at release select edge r,
  // while a STATUS read executes some cycles before or after it. The pulse moves one core
  // cycle a trial across the read, so that one of the reads executes in the cycle after r.
  task automatic status_at_releases();
    bit [31:0] value;
    bit error;
    bit aborted;
    real decided_at;
    longint ready_edge;
    longint select_edge;
    longint seen_at;
    longint first_ready;
    int gap;

    traffic = STREAM;
    ready_mode = READY_LOW;
    ready_left = 0;
    auto_length = 32;
    auto_dispatch = 1;
    wait_dispatched(model.loads + 32);
    wait_sent();
    step(12);
    gap = 0;
    for (int trial = 0; trial < 32; trial++) begin
      if (model.pending.size() != 32 || disp_ready_seen)
        fail($sformatf("trial %0d starts with %0d slots in use, disp_ready %0d", trial, model.pending.size(), disp_ready_seen));
      @(posedge pclk);
      decided_at = $realtime + 3.0 * pclk_period;
      fork
        begin
          apb_access(0, STATUS, 0, value, error, aborted);
          if (error || aborted)
            fail($sformatf("STATUS read: pslverr %0d, aborted %0d", error, aborted));
          check_status_rule(value, $sformatf("read %0d around a release with every slot in use", trial));
        end
        begin
          #(decided_at + period_ns * real'(trial % 16 - 8) - $realtime);
          step();
          ready_mode = READY_HIGH;
          ready_edge = core_edge + 1;
          step();
          ready_mode = READY_LOW;
          select_edge = ready_edge + 2;
          first_ready = 0;
          while (first_ready == 0 && core_edge < select_edge + 20) begin
            step();
            if (disp_ready_seen)
              first_ready = core_edge;
          end
          if (first_ready == 0)
            fail($sformatf("disp_ready not high within 20 edges of the release select edge %0d", select_edge));
          else if (gap == 0)
            gap = first_ready - select_edge;
          else if (first_ready - select_edge != gap)
            fail($sformatf("disp_ready first high %0d edges after release select, %0d in an earlier trial",
                           first_ready - select_edge, gap));
          release_edge_of(model.releases + 1, seen_at);
          if (seen_at - 4 != select_edge)
            fail($sformatf("the head left release select at edge %0d, expected %0d", seen_at - 4, select_edge));
        end
      join
      wait_sent();
      step(8);
    end
    $display("FIGURE disp_ready_after_free %0d", gap);
    if (gap != 2)
      fail($sformatf("disp_ready first high %0d edges after the release select edge that freed the tail slot, expected 2", gap));
    auto_dispatch = 0;
    drain();
  endtask

  // Back-to-back STATUS reads while one-group loads come and go at random
  task automatic status_in_traffic();
    bit [31:0] value;
    bit error;
    bit aborted;

    traffic = SCATTER;
    scatter_spread = 8;
    partner[0].window = 4;
    partner[1].window = 4;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    ready_hold = 3;
    auto_length = 32;
    auto_dispatch = 1;
    step(200);
    for (int count = 0; count < 48; count++) begin
      apb_access(0, STATUS, 0, value, error, aborted, 1);
      if (error || aborted)
        fail($sformatf("STATUS read: pslverr %0d, aborted %0d", error, aborted));
      check_status_rule(value, $sformatf("read %0d in traffic", count));
    end
    auto_dispatch = 0;
    drain();
    partner[0].window = 1;
    partner[1].window = 1;
  endtask

  task automatic run_apb();
    bit [31:0] value;
    bit [31:0] previous;
    bit [11:0] mapped [$];
    bit [11:0] alias_address;
    bit [31:0] fills_before;
    bit [31:0] patterns [5] = '{32'h0, 32'hFFFF_FFFF, 32'h15, 32'h0A, 32'h1F};

    apb_expect(ID, ID_VALUE, "ID");
    apb_expect(CONFIG, WINDOW_RESET, "CONFIG after reset");
    apb_expect(STATUS, model.status(), "STATUS after reset");
    apb_expect(ERROR, 0, "ERROR after reset");
    apb_expect(COUNT_CLEAR, 0, "COUNT_CLEAR reads zero");

    foreach (patterns[position]) begin
      apb_write(CONFIG, patterns[position]);
      apb_expect(CONFIG, patterns[position] & 32'h1F, "CONFIG written");
    end
    apb_write(CONFIG, WINDOW_RESET);

    // Read-only registers ignore writes without error
    apb_write(ID, 32'h0);
    apb_expect(ID, ID_VALUE, "ID after a write");
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_expect(STATUS, model.status(), "STATUS after a write");
    apb_write(ERROR_TAG, 32'hFFFF_FFFF);
    apb_read(CYCLES, previous);
    apb_write(CYCLES, 32'h0);
    apb_read(CYCLES, value);
    if (value <= previous)
      fail($sformatf("CYCLES went from %0d to %0d after a write", previous, value));

    // The byte offset within a word is ignored
    apb_expect(ID | 12'h003, ID_VALUE, "ID at byte offset 3");
    apb_write(CONFIG | 12'h002, 32'h1B);
    apb_expect(CONFIG | 12'h001, 32'h1B, "CONFIG written and read at byte offsets");
    apb_write(CONFIG, WINDOW_RESET);

    // Unmapped addresses: every word below 0x080 that the map leaves out, then each mapped
    // word with one of address bits 7 to 11 set, so that no address bit may go undecoded.
    // Writes carry values that would show if they reached a register.
    for (int address = 0; address < 12'h080; address += 4)
      if (!is_mapped(12'(address))) begin
        apb_refused(0, 12'(address), 0, "unmapped address");
        apb_refused(1, 12'(address), 32'hFFFF_FFFF, "unmapped address");
      end
    for (int address = 0; address < 12'h080; address += 4)
      if (is_mapped(12'(address)))
        mapped.push_back(12'(address));
    dispatch(8);
    queue_raw(0, {5'd23, 3'd0, 2'd0}, core_edge + 2);
    step(20);
    apb_read(FILLS0, fills_before);
    foreach (mapped[position])
      for (int bit_index = 7; bit_index < 12; bit_index++) begin
        alias_address = mapped[position] | (12'd1 << bit_index);
        apb_refused(0, alias_address, 0, "mapped word with a high address bit");
        if (mapped[position] inside {CONFIG, ERROR, COUNT_CLEAR})
          apb_refused(1, alias_address, 32'hFFFF_FFFF, "mapped word with a high address bit");
      end
    apb_expect(CONFIG, WINDOW_RESET, "CONFIG after writes to unmapped addresses");
    check_errors(5'b00001, "ERROR after writes of ones to unmapped addresses");
    apb_expect(FILLS0, fills_before, "FILLS0 after writes of ones to unmapped addresses");
    apb_read(CYCLES, value);
    if (value <= previous)
      fail("CYCLES cleared by a write to an unmapped address");
    clear_errors(32'h1);
    queue_rest(core_edge + 2);
    drain();

    // STATUS with loads in flight
    ready_mode = READY_LOW;
    dispatch(256);
    dispatch(40);
    dispatch(100);
    for (int index = 0; index < 8; index++)
      queue_beat(index % 2, model.pending[0], index, core_edge + 2);
    wait_sent();
    step(12);
    apb_expect(STATUS, model.status(), "STATUS with three loads, head held");
    ready_mode = READY_HIGH;
    wait_releases(2);
    ready_mode = READY_LOW;
    step(12);
    apb_expect(STATUS, model.status(), "STATUS with the head at group 2");
    queue_rest(core_edge + 2);
    drain();
    apb_expect(STATUS, model.status(), "STATUS when idle");

    // STATUS with every slot in use, and in traffic
    status_at_releases();
    status_in_traffic();
    traffic = BY_HAND;
    apb_expect(STATUS, model.status(), "STATUS when idle again");

    // ERROR write-one-to-clear
    dispatch(50);
    queue_raw(0, {5'd30, 3'd0, 2'd0}, core_edge + 2);
    step(20);
    queue_raw(1, {model.pending[0].slot[4:0], 3'd2, 2'd0}, core_edge + 2);
    step(20);
    check_errors(5'b00011, "two link errors");
    clear_errors(32'h1);
    check_errors(5'b00010, "one bit cleared");
    clear_errors(32'h0);
    check_errors(5'b00010, "no bit cleared");
    clear_errors(32'hFFFF_FFFF);
    check_errors(0, "all cleared");
    queue_rest(core_edge + 2);
    drain();

    // Counters: conflicts outside the caching window, then paced loads that hit the store
    clear_counters();
    hits = '{0, 0, 0, 0};
    apb_write(CONFIG, 0);
    ready_mode = READY_LOW;
    dispatch(256);
    for (int event_count = 0; event_count < 3; event_count++) begin
      conflict(event_count + 1, core_edge + 3);
      wait_sent();
      step(12);
    end

    // The rest on one link, since beats from both could meet in a bank and stall once more
    queue_rest(core_edge + 2, 0);
    wait_sent();
    step(20);
    drain();
    apb_write(CONFIG, WINDOW_RESET);
    paced_load(256);
    paced_load(72);
    drain();
    apb_expect(STALLS, 3, "three isolated bank conflicts");
    check_hits("paced loads");
    check_counters("apb");

    // COUNT_CLEAR acts on bit 0 alone
    apb_write(COUNT_CLEAR, 32'hFFFF_FFFE);
    check_counters("COUNT_CLEAR without bit 0");
    check_hits("COUNT_CLEAR without bit 0");
    clear_counters();
    hits = '{0, 0, 0, 0};
    check_counters("COUNT_CLEAR");
    check_hits("COUNT_CLEAR");
    apb_expect(STALLS, 0, "STALLS after COUNT_CLEAR");

    // Back-to-back accesses
    for (int count = 0; count < 4; count++) begin
      apb_write(CONFIG, count + 3);
      apb_expect(CONFIG, count + 3, "back-to-back accesses");
    end
    apb_write(CONFIG, WINDOW_RESET);

    // CYCLES past 65,535, which carries into its upper half
    clear_counters();
    step(65600);
    check_counters("CYCLES carried into its upper half");
  endtask

  task automatic run_core_reset();
    bit [31:0] value;
    bit error;
    bit aborted;
    int target;

    apb_write(CONFIG, 5);

    // Mid-traffic in the first load: beats of slot 0 are in the crossbar registers when rst_n
    // falls, and slot 0 is taken again at once. None of them may reach the new load.
    traffic = STREAM;
    ready_mode = READY_HIGH;
    dispatch(256);
    queue_raw(0, {5'd0, 3'd7, 2'd3}, core_edge + 400);
    step(12);
    @(posedge clk);
    #(period_ns * 0.7);
    rst_n = 0;
    disp_queue.push_back(256);
    step(4);
    rst_n = 1;
    drain();
    apb_expect(CONFIG, WINDOW_RESET, "CONFIG after a core reset alone");
    check_errors(0, "after a core reset in the first load");
    apb_write(CONFIG, 5);

    // Mid-traffic, with the links backed up behind a partition whose fill ports are full
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    ready_hold = 4;
    for (int count = 0; count < 12; count++)
      disp_queue.push_back(256);
    wait_dispatched(12);
    queue_hammer(core_edge + 2);
    step(120);
    disp_queue.delete();
    @(posedge clk);
    #(period_ns * 0.45);
    rst_n = 0;
    disp_queue.push_back(256);
    disp_queue.push_back(24);
    step(10);
    rst_n = 1;

    // An access in the first pclk cycle after the release; a refused one reads zero
    partner[1].counting_from = 17;
    apb_access(0, CONFIG, 0, value, error, aborted, 1);
    if (aborted || (!error && value != WINDOW_RESET))
      fail($sformatf("first access after a core reset: pslverr %0d, data 0x%08h, aborted %0d", error, value, aborted));
    wait_credits();
    apb_expect(CONFIG, WINDOW_RESET, "CONFIG after a core reset alone");
    apb_read(CYCLES, value);
    if (value > apb_finished - release_edge + 4)
      fail($sformatf("CYCLES reads %0d, %0d edges after a core reset", value, apb_finished - release_edge));
    if (model.loads != 2)
      fail($sformatf("%0d loads dispatched after the reset, expected 2", model.loads));

    traffic = SCATTER;
    scatter_spread = 16;
    queue_rest(core_edge + 2);
    for (int count = 0; count < 20; count++)
      disp_queue.push_back(random_length());
    drain();
    check_errors(0, "after a core reset in mid-traffic");
    check_counters("core reset");

    // rst_n falls just before an edge at which a dispatch and a credit pulse would complete
    core_reset(period_ns * 0.5, 4);
    while (since_release() < 25)
      step();
    disp_queue.push_back(64);
    #(period_ns * 0.375);
    while (!(disp_valid && disp_ready && credit != 0)) begin
      if (disp_queue.size() == 0)
        disp_queue.push_back(64);
      @(posedge clk);
      #(period_ns * 0.5);
      if (since_release() > 200) begin
        fail("no edge found with a dispatch and a credit pulse");
        break;
      end
    end
    #(period_ns * 0.5 - 0.05);
    rst_n = 0;
    step(3);
    rst_n = 1;
    wait_credits();

    // rst_n falls just before an edge with a release on the lanes
    ready_mode = READY_HIGH;
    traffic = STREAM;
    for (int count = 0; count < 4; count++)
      disp_queue.push_back(256);
    #(period_ns * 0.375);
    while (!(lane_valid != 0 && credit != 0)) begin
      @(posedge clk);
      #(period_ns * 0.5);
      if (since_release() > 600) begin
        fail("no edge found with a release and a credit pulse");
        break;
      end
    end
    #(period_ns * 0.5 - 0.05);
    rst_n = 0;
    step(3);
    rst_n = 1;
    wait_credits();

    traffic = SCATTER;
    for (int count = 0; count < 12; count++)
      disp_queue.push_back(random_length());
    drain();
    check_errors(0, "after resets just before an edge");
    check_counters("core reset, late");

    // A core reset while the store holds twenty cached groups ahead of a held head. The
    // same slots are loaded again with caching off, so an entry left valid would hit.
    core_reset(period_ns * 0.3, 4);
    wait_credits();
    traffic = BY_HAND;
    ready_mode = READY_LOW;
    apb_write(CONFIG, 31);
    for (int count = 0; count < 3; count++)
      disp_queue.push_back(256);
    wait_dispatched(3);
    for (int group = 0; group < 20; group++)
      for (int quarter = 0; quarter < 4; quarter++)
        queue_beat((quarter + group) % 2, model.slot_load[group / 8], 4 * (group % 8) + quarter, core_edge + 2);
    wait_sent();
    step(12);
    core_reset(period_ns * 0.6, 4);
    wait_credits();
    apb_write(CONFIG, 0);
    for (int count = 0; count < 3; count++)
      disp_queue.push_back(256);
    wait_dispatched(3);
    queue_rest(core_edge + 2);
    drain();
    for (int quarter = 0; quarter < 4; quarter++)
      apb_expect(RGS_HITS + 12'(4 * quarter), 0, $sformatf("RGS_HITS%0d, groups cached before a core reset", quarter));
    apb_write(CONFIG, WINDOW_RESET);
    check_errors(0, "groups cached before a core reset");
    check_counters("groups cached before a core reset");
  endtask

  // APB ACCESSES AGAINST CORE RESETS
  // Outcomes of one access against an rst_n pulse, by where the pulse fell
  localparam int DONE_BEFORE = 0;   // completed before rst_n fell
  localparam int READY_AT_FALL = 1; // apb_pready already high when rst_n fell
  localparam int UNDER_WAY = 2;     // setup edge before the fall, apb_pready still low
  localparam int SETUP_LOW = 3;     // setup edge while rst_n was low
  localparam int SETUP_FIRST = 4;   // setup edge is the first pclk edge after the rise
  localparam int SETUP_SECOND = 5;  // the second
  localparam int SETUP_LATER = 6;   // the third or later
  int reset_outcomes [7][2];        // by case, refused or not

  // The access has its setup edge at the fourth pclk edge from now and goes to CONFIG if it
  // writes, to ID if it reads. rst_n falls offset ns from that edge and stays low for width
  // ns. After a write CONFIG is read back once the core is up again, and must hold its reset
  // value, or the written one after a normal completion from p2 on.
  task automatic apb_against_reset(bit write, bit [31:0] wdata, real offset, real width);
    bit [31:0] rdata;
    bit [31:0] config_value;
    bit error;
    bit aborted;
    bit read_error;
    real setup_at;
    real fall_at;
    real rise_at;
    real first_after;
    int setup_rank;
    int outcome;
    bit [31:0] expected;
    string what;

    @(posedge pclk);
    setup_at = $realtime + 4.0 * pclk_period;
    fork
      begin
        repeat (2) @(posedge pclk);
        apb_access(write, write ? CONFIG : ID, wdata, rdata, error, aborted);
      end
      begin
        fall_at = clear_of_edges(setup_at + offset);
        #(fall_at - $realtime);
        rst_n = 0;
        rise_at = clear_of_edges(fall_at + width);
        #(rise_at - $realtime);
        rst_n = 1;
        @(posedge pclk);
        first_after = $realtime;
      end
    join

    what = $sformatf("%s with rst_n low from %0.3f ns to %0.3f ns about its setup edge", write ? string'("write") : string'("read"),
                     fall_at - setup_at, rise_at - setup_at);
    if (apb_setup_at < setup_at - 0.001 || apb_setup_at > setup_at + 0.001) begin
      fail($sformatf("%s: setup edge at %0.3f ns, planned at %0.3f ns", what, apb_setup_at, setup_at));
      return;
    end
    if (apb_done_at < fall_at)
      outcome = DONE_BEFORE;
    else if (apb_setup_at < fall_at)
      outcome = apb_ready_at < fall_at ? READY_AT_FALL : UNDER_WAY;
    else if (apb_setup_at < rise_at)
      outcome = SETUP_LOW;
    else begin
      setup_rank = 1 + int'((apb_setup_at - first_after) / pclk_period);
      outcome = setup_rank == 1 ? SETUP_FIRST : setup_rank == 2 ? SETUP_SECOND : SETUP_LATER;
    end
    reset_outcomes[outcome][error]++;

    if (aborted)
      fail($sformatf("%s: the access was abandoned", what));
    else if (error && rdata != 0)
      fail($sformatf("%s: completed with pslverr and data 0x%08h", what, rdata));
    else if (!error && !write && rdata != ID_VALUE)
      fail($sformatf("%s: completed normally with data 0x%08h", what, rdata));
    else if (error && outcome inside {DONE_BEFORE, SETUP_LATER})
      fail($sformatf("%s: completed with pslverr", what));
    else if (!error && outcome inside {UNDER_WAY, SETUP_LOW, SETUP_FIRST})
      fail($sformatf("%s: completed normally %0.3f ns after the fall", what, apb_done_at - fall_at));

    // A write's effect, once the core is up again
    if (write) begin
      repeat (2) @(posedge pclk);
      apb_access(0, CONFIG, 0, config_value, read_error, aborted);
      expected = (!error && outcome inside {SETUP_SECOND, SETUP_LATER}) ? wdata : WINDOW_RESET;
      if (read_error || aborted)
        fail($sformatf("%s: CONFIG read back with pslverr %0d, aborted %0d", what, read_error, aborted));
      else if (config_value != expected)
        fail($sformatf("%s: completed with pslverr %0d, then CONFIG reads %0d, expected %0d", what, error, config_value,
                       expected));
    end
  endtask

  // Falls from 16 ns before the setup edge to 26 ns after it, for pulses from under half a
  // core period to 30 periods, by reads and writes in turn
  task automatic apb_reset_sweep(real step_ns, real widths [$]);
    int trial;

    trial = 0;
    foreach (widths[index])
      for (real offset = -16.0; offset < 26.0; offset += step_ns) begin
        apb_against_reset(trial % 2, 13 + trial % 19, offset, widths[index]);
        trial++;
      end
  endtask

  function automatic void reset_outcome_summary(string clocks);
    string names [7] = '{"done before the fall", "apb_pready high at the fall", "under way", "setup while low",
                         "setup at p1", "setup at p2", "setup at p3 or later"};

    $display("APB RESET TRIALS %s", clocks);
    foreach (names[outcome])
      $display("  %-28s %4d normal %4d refused", names[outcome], reset_outcomes[outcome][0], reset_outcomes[outcome][1]);
    foreach (names[outcome])
      if (reset_outcomes[outcome][0] + reset_outcomes[outcome][1] == 0)
        fail($sformatf("no access met a core reset as \"%s\" with %s", names[outcome], clocks));
    reset_outcomes = '{default: '{0, 0}};
  endfunction

  task automatic apb_reset_trials();
    real widths [$];

    drain();
    traffic = BY_HAND;
    section = "APB access against rst_n";
    reset_outcomes = '{default: '{0, 0}};

    // The cases first found, then the sweep
    apb_against_reset(1, 15, -2.96, 0.736);
    apb_against_reset(0, 0, -0.1, 0.83);
    apb_against_reset(0, 0, -0.4, 0.83);
    apb_against_reset(0, 0, -0.7, 0.83);
    apb_against_reset(1, 13, 1.6, 0.87);
    for (real rise = 0.053; rise < 2.31; rise += 0.25)
      apb_against_reset(1, 14, -(pclk_period + rise + 10.0 * period_ns), 10.0 * period_ns);
    widths = '{0.3, 0.83, 2.1, 10.0 * period_ns, 30.0 * period_ns};
    apb_reset_sweep(0.8, widths);
    reset_outcome_summary($sformatf("clk %0.3f ns, pclk %0.3f ns", period_ns, pclk_period));

    // The same at 714 ps against a pclk of 4.998 ns
    period_ns = 0.714;
    drive_ns = period_ns * 0.25;
    pclk_period = 4.998;
    step(4);
    apb_against_reset(0, 0, 10.1, 40.0);
    widths = '{0.4, 1.3, 10.0 * period_ns};
    apb_reset_sweep(1.3, widths);
    reset_outcome_summary($sformatf("clk %0.3f ns, pclk %0.3f ns", period_ns, pclk_period));
    period_ns = period_default;
    drive_ns = period_ns * 0.25;
    pclk_period = 5.0;
    step(4);
    section = "";
    wait_credits();
  endtask

  task automatic run_apb_reset();
    bit [31:0] value;
    bit [31:0] previous;
    bit error;
    bit aborted;
    bit [31:0] written;

    apb_write(CONFIG, 7);
    traffic = SCATTER;
    scatter_spread = 16;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    ready_hold = 4;
    auto_length = 0;
    auto_dispatch = 1;
    step(100);

    // presetn alone, with no access in flight: the core keeps its registers and counts on
    apb_read(CYCLES, previous);
    @(posedge pclk);
    #(2.2);
    presetn = 0;
    repeat (3) @(posedge pclk);
    #(APB_DRIVE);
    presetn = 1;
    apb_expect(CONFIG, 7, "CONFIG after presetn alone");
    apb_read(CYCLES, value);
    if (value <= previous)
      fail($sformatf("CYCLES went from %0d to %0d across presetn", previous, value));

    // presetn just before a pclk edge during a write, then an access in the first cycle after
    written = 9;
    fork
      apb_access(1, CONFIG, written, value, error, aborted);
    join_none
    wait (apb_penable);
    #(pclk_period - APB_DRIVE - 0.1);
    presetn = 0;
    wait (!apb_busy);
    if (!aborted)
      fail("the write was not cut off by presetn");
    repeat (2) @(posedge pclk);
    #(APB_DRIVE);
    presetn = 1;
    apb_access(0, CONFIG, 0, value, error, aborted, 1);
    if (error || aborted || (value != 7 && value != written))
      fail($sformatf("first access after presetn: pslverr %0d, aborted %0d, CONFIG 0x%08h (7 or 9 expected)", error, aborted, value));
    apb_write(CONFIG, 10);
    apb_expect(CONFIG, 10, "CONFIG written after presetn");

    // presetn falls after the edge that raises apb_pready and before the edge that samples
    // it. The port gate must take apb_pready low at once.
    fork
      apb_access(0, ID, 0, value, error, aborted);
    join_none
    wait (apb_pready);
    #(APB_DRIVE);
    presetn = 0;
    wait (!apb_busy);
    if (!aborted)
      fail("the read that met presetn with apb_pready high was not cut off");
    repeat (2) @(posedge pclk);
    #(APB_DRIVE);
    presetn = 1;
    apb_expect(CONFIG, 10, "CONFIG after presetn with apb_pready high");

    // Accesses while the core is in reset are refused and change nothing
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    apb_refused(0, ID, 0, "read during a core reset");
    apb_refused(1, CONFIG, 3, "write during a core reset");
    step();
    rst_n = 1;
    step(160);
    step(20);
    apb_expect(CONFIG, WINDOW_RESET, "CONFIG after a write during a core reset");

    // An access that meets a core reset
    fork
      apb_access(0, ID, 0, value, error, aborted);
    join_none
    wait (apb_penable);
    #(3.0);
    rst_n = 0;
    wait (!apb_busy);
    if (aborted || (error && value != 0) || (!error && value != ID_VALUE))
      fail($sformatf("read meeting a core reset: pslverr %0d, data 0x%08h, aborted %0d", error, value, aborted));
    step(4);
    rst_n = 1;
    step(160);
    apb_expect(ID, ID_VALUE, "ID after the core reset");

    // Single accesses against rst_n pulses at many phases and lengths
    apb_reset_trials();

    step(200);
    drain();
    check_errors(0, "apb_reset");
    check_counters("apb_reset");
  endtask

  task automatic run_mixed();
    // Mixed lengths at random
    traffic = SCATTER;
    scatter_spread = 32;
    partner[0].window = 8;
    partner[1].window = 8;
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    ready_hold = 8;
    auto_length = 0;
    auto_dispatch = 1;
    wait_dispatched(60, 3000);
    drain();
    check_errors(0, "mixed");

    // A run of one-quarter loads, which only partition 0 sees, then longer loads: every
    // partition must still cache them, since each gets the release head
    traffic = BY_HAND;
    ready_mode = READY_HIGH;
    clear_counters();
    hits = '{0, 0, 0, 0};
    for (int count = 0; count < 12; count++)
      paced_load(8);
    paced_load(256);
    paced_load(77);

    // Window edges: only groups less than the window ahead of the head are cached
    held_load(1, 256);
    held_load(2, 256);
    held_load(0, 256);
    apb_write(CONFIG, WINDOW_RESET);
    drain();
    check_hits("paced and held loads");
    check_counters("mixed");

    far_fills();
    fifo_order(0);
    fifo_order(1);
    fifo_order(2);

    // Window tests while the head moves, through the head entry
    for (int pair = 0; pair < 2; pair++) begin
      moving_head(4, 4, -1, 0, '{2 * pair, 2 * pair + 1});
      moving_head(4, 4, 0, 0, '{2 * pair + 1, 2 * pair});
      moving_head(12, 12, 0, 0, '{2 * pair, 2 * pair + 1});
    end
    check_errors(0, "mixed");
  endtask

  // PROBE, NOT A RUN OF THE BENCH
  // A copy of quarter (s, 0, 0) sampled on link 0 at the release select edge r of slot s,
  // behind a backlog in link 0's skid queue. All 32 slots are in use, so slot s is the
  // tail and is taken again at once, and the new occupancy's quarter comes on link 1 while
  // the copy still waits. The figures say which data the new occupancy's release carries.
  task automatic run_duplicate_backlog();
    vlrb_load load;
    vlrb_load again;
    vlrb_load candidate;
    vlrb_beat copy;
    vlrb_beat fresh;
    logic [511:0] data;
    int group;
    int sent;
    longint first_edge;
    longint ready_edge;
    longint select_edge;
    longint seen_at;
    longint drained_at;
    bit [31:0] error_bits;
    string verdict;

    traffic = BY_HAND;
    ready_mode = READY_LOW;
    disp_queue.push_back(16);
    for (int count = 0; count < 31; count++)
      disp_queue.push_back(256);
    wait_dispatched(32);
    disp_queue.push_back(16);
    load = model.pending[0];
    queue_beat(0, load, 0, core_edge + 2);
    queue_beat(1, load, 1, core_edge + 2);
    wait_sent();
    step(12);

    // 40 beats on link 0 and 20 on link 1, all for bank 0 of partition 1, so that each fill
    // port drains half a beat a cycle and link 0's queue backs up. The copy comes last.
    first_edge = core_edge + 4;
    sent = 0;
    for (int position = 1; position < 32 && sent < 60; position++)
      for (int high = 0; high < 2 && sent < 60; high++) begin
        candidate = model.pending[position];
        group = (candidate.slot & 3) + 4 * high;
        queue_beat(sent < 40 ? 0 : 1, candidate, 4 * group + 1, first_edge);
        sent++;
      end
    for (int word = 0; word < 16; word++)
      data[32*word +: 32] = $urandom;
    copy = new(load.tag(0), data, first_edge);
    partner[0].push(copy);

    ready_edge = first_edge + 38;
    select_edge = ready_edge + 2;
    while (core_edge < ready_edge - 1)
      step();
    ready_mode = READY_HIGH;
    step();
    ready_mode = READY_LOW;
    wait_dispatched(33);
    again = model.pending[model.pending.size() - 1];
    if (again.slot != load.slot)
      fail($sformatf("slot %0d was taken, expected slot %0d again", again.slot, load.slot));
    again.duplicated[0] = 1;
    queue_beat(1, again, 0, core_edge + 2);
    fresh = partner[1].waiting[partner[1].waiting.size() - 1];
    queue_beat(1, again, 1, core_edge + 2);
    release_edge_of(1, seen_at);
    if (seen_at - 4 != select_edge)
      fail($sformatf("slot %0d left release select at edge %0d, expected %0d", load.slot, seen_at - 4, select_edge));

    // Link 0 holds all its credits again once the copy has left its queue
    drained_at = 0;
    for (int waited = 0; waited < 400 && drained_at == 0; waited++) begin
      step();
      if (partner[0].credits == 128)
        drained_at = core_edge;
    end
    $display("FIGURE backlog_copy_edge %0d", copy.sent_at - select_edge);
    $display("FIGURE backlog_new_quarter_edge %0d", fresh.sent_at - select_edge);
    $display("FIGURE backlog_last_credit_edge %0d", drained_at - select_edge);
    if (copy.sent_at > select_edge + 1 || fresh.sent_at == 0 || drained_at == 0 || fresh.sent_at + 4 >= drained_at - 4)
      fail("the copy did not wait in link 0's queue until after the new quarter was written");

    queue_rest(core_edge + 2);
    drain(8000);
    if (again.released[0] === again.data[0])
      verdict = "own";
    else if (again.released[0] === data)
      verdict = "copy";
    else if (again.released[0] === (again.data[0] | data))
      verdict = "or";
    else
      verdict = "other";
    $display("FIGURE backlog_release %s", verdict);
    apb_read(ERROR, error_bits);
    $display("FIGURE backlog_error 0x%02h", error_bits);
  endtask

  // MAIN
  initial begin
    model = new();
    partner[0] = new(0);
    partner[1] = new(1);
    sent[0] = null;
    sent[1] = null;
    hits = '{0, 0, 0, 0};
    for (int index = 0; index < 64; index++)
      ready_history[index] = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.676;
    period_default = period_ns;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($value$plusargs("windows=%d", windows));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("start_cycles=%d", start_cycles));
    void'($value$plusargs("stall_limit=%f", stall_limit));
    drive_ns = period_ns * 0.25;
    clocks_on = 1;

    start_up();
    case (test)
      "workload": run_workload();
      "random": run_random();
      "lengths": run_lengths();
      "credits": run_credits();
      "conflicts": run_conflicts();
      "illegal": run_illegal();
      "apb": run_apb();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "mixed": run_mixed();
      "duplicate_backlog": run_duplicate_backlog();
      default: fail({"unknown test ", test});
    endcase

    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
