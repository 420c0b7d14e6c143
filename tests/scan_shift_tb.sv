// Shifts a random stream through every scan chain of a gate-level netlist and checks what comes out.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 160;
`else
  localparam int CHAINS = 32;
`endif
  localparam int PATTERN_BITS = 64;    // checked bits beyond the longest chain
  localparam real PERIOD_NS = 10.0;    // shift clock, both domains

  logic              clk = 1'b0;
  logic              pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  logic [63:0]       state [CHAINS];
  logic              driven [CHAINS][$];
  logic              captured [CHAINS][$];

  // DESIGN
  // Functional inputs are tied low. In shift mode every flop takes SI, so they
  // reach no chain, and test_mode holds the resets inactive and the clock gates open.
`ifdef SCAN_TOP
  vlrb_top u_dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .disp_valid  (1'b0),
    .disp_len    ('0),
    .disp_ready  (),
    .disp_slot   (),
    .lane_ready  (1'b0),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .rsp0_valid  (1'b0),
    .rsp0_tag    ('0),
    .rsp0_data   ('0),
    .rsp0_credit (),
    .rsp1_valid  (1'b0),
    .rsp1_tag    ('0),
    .rsp1_data   ('0),
    .rsp1_credit (),
    .lane0_valid (),
    .lane0_last  (),
    .lane0_tag   (),
    .lane0_data  (),
    .lane1_valid (),
    .lane1_last  (),
    .lane1_tag   (),
    .lane1_data  (),
    .lane2_valid (),
    .lane2_last  (),
    .lane2_tag   (),
    .lane2_data  (),
    .lane3_valid (),
    .lane3_last  (),
    .lane3_tag   (),
    .lane3_data  (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  vlrb_part u_dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fill0_valid    (1'b0),
    .fill0_tag      ('0),
    .fill0_data     ('0),
    .fill0_ready    (),
    .fill1_valid    (1'b0),
    .fill1_tag      ('0),
    .fill1_data     ('0),
    .fill1_ready    (),
    .done0_valid    (),
    .done0_tag      (),
    .done1_valid    (),
    .done1_tag      (),
    .rel_valid      (1'b0),
    .rel_last       (1'b0),
    .rel_bank       ('0),
    .rel_row        ('0),
    .rel_head       ('0),
    .cfg_rgs_window ('0),
    .lane_valid     (),
    .lane_last      (),
    .lane_tag       (),
    .lane_data      (),
    .stat_stall     (),
    .stat_rgs_hit   ()
  );
`endif

  // STREAM
  // Every chain gets its own xorshift stream, so that a flop fed from another
  // chain shows up as a mismatch.
  function automatic logic next_bit(int chain);
    logic [63:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    state[chain] = value;
    return value[0];
  endfunction

  // A chain of length L returns the bit driven at shift k after shift k + L - 1,
  // inverted when L is odd, because every SDFH passes on QN.
  function automatic bit returns(int chain, int source, int delay, bit invert);
    for (int cycle = delay - 1; cycle < captured[chain].size(); cycle++)
      if (captured[chain][cycle] !== (driven[source][cycle - delay + 1] ^ invert))
        return 0;
    return 1;
  endfunction

  // CHAIN FILE
  task automatic read_lengths(output int longest);
    string path;
    int file, chain, flops, count;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN ERROR no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN ERROR cannot open %s", path);
    foreach (length[index])
      length[index] = 0;
    count = 0;
    while ($fscanf(file, "%d %d\n", chain, flops) == 2) begin
      if (chain < 0 || chain >= CHAINS || flops < 1 || length[chain] != 0)
        $fatal(1, "SCAN ERROR bad line %0d %0d in %s", chain, flops, path);
      length[chain] = flops;
      count++;
    end
    $fclose(file);
    if (count != CHAINS)
      $fatal(1, "SCAN ERROR %s holds %0d chains, %0d expected", path, count, CHAINS);
    longest = 0;
    foreach (length[index])
      longest = length[index] > longest ? length[index] : longest;
  endtask

  // SHIFT AND CHECK
  initial begin
    int longest, cycles, seed, failed, bad_bits, first_bad;
    bit found;

    read_lengths(longest);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    foreach (state[chain])
      state[chain] = {32'(seed), 32'(chain)} * 64'h9e3779b97f4a7c15 + 64'h2545f4914f6cdd1d;
    cycles = longest + PATTERN_BITS;
    $display("SCAN shifting %0d chains, the longest %0d flops, %0d shifts, seed %0d", CHAINS, longest, cycles, seed);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = next_bit(chain);
        driven[chain].push_back(scan_in[chain]);
      end
      #(PERIOD_NS / 2);
      clk = 1'b1;
      pclk = 1'b1;
      #(PERIOD_NS * 0.4);
      for (int chain = 0; chain < CHAINS; chain++)
        captured[chain].push_back(scan_out[chain]);
      #(PERIOD_NS * 0.1);
      clk = 1'b0;
      pclk = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bad_bits = 0;
      first_bad = -1;
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++)
        if (captured[chain][cycle] !== (driven[chain][cycle - length[chain] + 1] ^ length[chain][0])) begin
          bad_bits++;
          if (first_bad < 0)
            first_bad = cycle;
        end
      if (bad_bits == 0)
        continue;
      failed++;
      $display("SCAN FAIL chain %0d: %0d of %0d bits wrong after %0d flops, the first after shift %0d",
               chain, bad_bits, cycles - length[chain] + 1, length[chain], first_bad + 1);

      // What the chain does return, to help find the break
      found = 0;
      for (int offset = 0; offset < CHAINS && !found; offset++)
        for (int delay = 1; delay <= cycles - PATTERN_BITS / 2 && !found; delay++)
          for (int invert = 0; invert < 2 && !found; invert++)
            if (returns(chain, (chain + offset) % CHAINS, delay, invert)) begin
              found = 1;
              $display("SCAN chain %0d returns the stream of chain %0d after %0d shifts, %s", chain,
                       (chain + offset) % CHAINS, delay, invert ? "inverted" : "not inverted");
            end
      if (!found)
        $display("SCAN chain %0d returns no delayed copy of any chain's stream", chain);
    end

    $display("SCAN CHECKED %0d chains", CHAINS);
    if (failed == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
