// Four-state check that no control output of vlrb_top is unknown once its resets have acted.
module xcheck_tb;

  localparam real CLK_PERIOD = 0.676;
  localparam real PCLK_PERIOD = 5.0;
  localparam real WATCHDOG_NS = 2000.0;

  // CLOCKS AND RESETS
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1'bx;
  logic presetn = 1'bx;

  // PINS
  // Every input starts unknown. Valids and selects settle during the resets, and the data
  // beside them stays unknown except while it is offered.
  logic disp_valid = 1'bx;
  logic [8:0] disp_len = 'x;
  wire disp_ready;
  wire [4:0] disp_slot;
  logic lane_ready = 1'bx;
  logic apb_psel = 1'bx;
  logic apb_penable = 1'bx;
  logic apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic rsp0_valid = 1'bx;
  logic rsp1_valid = 1'bx;
  logic [9:0] rsp0_tag = 'x;
  logic [9:0] rsp1_tag = 'x;
  logic [511:0] rsp0_data = 'x;
  logic [511:0] rsp1_data = 'x;
  wire rsp0_credit;
  wire rsp1_credit;
  wire [3:0] lane_valid;
  wire [3:0] lane_last;
  wire [3:0][7:0] lane_tag;
  wire [3:0][511:0] lane_data;
  logic scan_en = 1'bx;
  logic test_mode = 1'bx;
  logic [159:0] scan_in = 'x;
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
    .lane0_valid(lane_valid[0]),
    .lane0_last(lane_last[0]),
    .lane0_tag(lane_tag[0]),
    .lane0_data(lane_data[0]),
    .lane1_valid(lane_valid[1]),
    .lane1_last(lane_last[1]),
    .lane1_tag(lane_tag[1]),
    .lane1_data(lane_data[1]),
    .lane2_valid(lane_valid[2]),
    .lane2_last(lane_last[2]),
    .lane2_tag(lane_tag[2]),
    .lane2_data(lane_data[2]),
    .lane3_valid(lane_valid[3]),
    .lane3_last(lane_last[3]),
    .lane3_tag(lane_tag[3]),
    .lane3_data(lane_data[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // STATE
  bit core_checked = 0;           // the core reset has acted
  bit apb_checked = 0;            // the APB reset has acted
  int unknown_count = 0;
  bit [31:0] reported = 0;        // one line per output
  int credits = 0;
  int releases = 0;
  bit [4:0] slot = 0;

  function automatic void unknown(int index, string name, bit is_unknown);
    if (!is_unknown)
      return;
    unknown_count++;
    if (!reported[index])
      $display("XCHECK unknown %s at %0.3f ns", name, $realtime);
    reported[index] = 1;
  endfunction

  // CLOCKS
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #1.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("XCHECK FAIL watchdog: the run did not finish");
    $finish;
  end

  // CHECKS
  // Outputs are looked at in the middle of each cycle of their own clock.
  always @(negedge clk) begin
    if (core_checked) begin
      unknown(0, "disp_ready", $isunknown(disp_ready));
      unknown(1, "disp_slot", $isunknown(disp_slot));
      unknown(2, "rsp0_credit", $isunknown(rsp0_credit));
      unknown(3, "rsp1_credit", $isunknown(rsp1_credit));
      for (int quarter = 0; quarter < 4; quarter++) begin
        unknown(4 + quarter, $sformatf("lane%0d_valid", quarter), $isunknown(lane_valid[quarter]));
        unknown(8 + quarter, $sformatf("lane%0d_last", quarter), $isunknown(lane_last[quarter]));
        unknown(12 + quarter, $sformatf("lane%0d_tag", quarter), $isunknown(lane_tag[quarter]));
      end
      unknown(16, "scan_out", $isunknown(scan_out));
    end
    if (core_checked) begin
      if (rsp0_credit === 1'b1)
        credits++;
      if (lane_valid[0] === 1'b1)
        releases++;
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      unknown(17, "apb_pready", $isunknown(apb_pready));
      unknown(18, "apb_pslverr", $isunknown(apb_pslverr));
      unknown(19, "apb_prdata", apb_pready === 1'b1 && $isunknown(apb_prdata));
    end
  end

  // STEPS
  task automatic core_edges(int count);
    repeat (count) @(posedge clk);
    #(CLK_PERIOD / 4.0);
  endtask

  task automatic apb_read(bit [11:0] address);
    @(posedge pclk);
    #1.0;
    apb_psel = 1;
    apb_pwrite = 0;
    apb_paddr = address;
    @(posedge pclk);
    #1.0;
    apb_penable = 1;
    for (int waited = 0; waited < 100 && apb_pready !== 1'b1; waited++)
      @(negedge pclk);
    @(posedge pclk);
    #1.0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
  endtask

  initial begin
    // Power-up, then both resets, released at different times
    #0.5;
    rst_n = 0;
    presetn = 0;
    #10.0;
    disp_valid = 0;
    lane_ready = 0;
    apb_psel = 0;
    apb_penable = 0;
    rsp0_valid = 0;
    rsp1_valid = 0;
    scan_en = 0;
    test_mode = 0;
    #30.0;
    @(posedge pclk);
    #1.0;
    presetn = 1;
    repeat (3) @(posedge pclk);
    apb_checked = 1;
    core_edges(3);
    rst_n = 1;
    core_edges(6);
    core_checked = 1;

    // Traffic: a register read, then one beat of a one-quarter load, released to the lanes
    apb_read(12'h000);
    while (credits == 0)
      core_edges(1);
    while (disp_ready !== 1'b1)
      core_edges(1);
    slot = disp_slot;
    disp_valid = 1;
    disp_len = 9'd8;
    core_edges(1);
    disp_valid = 0;
    disp_len = 'x;
    core_edges(4);
    rsp0_valid = 1;
    rsp0_tag = {slot, 5'd0};
    core_edges(1);
    rsp0_valid = 0;
    rsp0_tag = 'x;
    core_edges(10);
    lane_ready = 1;
    for (int waited = 0; waited < 40 && releases == 0; waited++)
      core_edges(1);
    core_edges(20);
    apb_read(12'h00C);

    if (releases != 1)
      $display("XCHECK FAIL the load was released %0d times, expected once", releases);
    else if (unknown_count != 0)
      $display("XCHECK FAIL %0d unknown control output samples", unknown_count);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
