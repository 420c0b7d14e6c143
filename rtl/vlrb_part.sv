// One lane quarter of the reorder buffer: fill ports, four banks, recent-group store and lane output.
module vlrb_part #(
  parameter int RGS_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  // FILL PORTS
  input  logic         fill0_valid,
  input  logic [7:0]   fill0_tag,
  input  logic [511:0] fill0_data,
  output logic         fill0_ready,
  input  logic         fill1_valid,
  input  logic [7:0]   fill1_tag,
  input  logic [511:0] fill1_data,
  output logic         fill1_ready,

  // FILL REPORTS
  output logic         done0_valid,
  output logic [7:0]   done0_tag,
  output logic         done1_valid,
  output logic [7:0]   done1_tag,

  // RELEASE
  input  logic         rel_valid,
  input  logic         rel_last,
  input  logic [1:0]   rel_bank,
  input  logic [5:0]   rel_row,
  input  logic [7:0]   rel_head,
  input  logic [4:0]   cfg_rgs_window,

  // LANE
  output logic         lane_valid,
  output logic         lane_last,
  output logic [7:0]   lane_tag,
  output logic [511:0] lane_data,

  // STATUS
  output logic         stat_stall,
  output logic         stat_rgs_hit
);

  logic                reset_n;        // local copy of the core reset
  logic [1:0]          fill_ready;
  logic [1:0]          done_valid;
  logic [1:0][7:0]     done_tag;
  logic [1:0]          cache_valid;
  logic [1:0][7:0]     cache_tag;
  logic [1:0][511:0]   cache_data;
  logic                lookup_valid;
  logic [7:0]          lookup_tag;
  logic                lookup_hit;
  logic [511:0]        lookup_data;
  logic [3:0]          read_bank;
  logic [5:0]          read_row;
  logic [3:0]          bank_ce;
  logic [3:0]          bank_we;
  logic [3:0][5:0]     bank_addr;
  logic [3:0][511:0]   bank_wdata;
  logic [3:0][511:0]   bank_rdata;

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  // LOCAL RESET
  // The core reset is registered once at the south edge, so that its tree starts inside
  // the partition. The partition therefore leaves reset one cycle after the top.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // FILL PORTS AND ARBITRATION
  fill_arb #(
    .WINDOW_LIMIT (2 * RGS_DEPTH)
  ) u_fill_arb (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .fill_valid     ({fill1_valid, fill0_valid}),
    .fill_tag       ({fill1_tag, fill0_tag}),
    .fill_data      ({fill1_data, fill0_data}),
    .fill_ready     (fill_ready),
    .done_valid     (done_valid),
    .done_tag       (done_tag),
    .read_bank      (read_bank),
    .read_row       (read_row),
    .rel_head       (rel_head),
    .cfg_rgs_window (cfg_rgs_window),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata),
    .cache_valid    (cache_valid),
    .cache_tag      (cache_tag),
    .cache_data     (cache_data),
    .stat_stall     (stat_stall)
  );

  assign fill0_ready = fill_ready[0];
  assign fill1_ready = fill_ready[1];
  assign done0_valid = done_valid[0];
  assign done0_tag = done_tag[0];
  assign done1_valid = done_valid[1];
  assign done1_tag = done_tag[1];

  // RECENT-GROUP STORE
  rgs #(
    .RGS_DEPTH (RGS_DEPTH)
  ) u_rgs (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_mode         (test_mode),
    .cache_valid       (cache_valid),
    .cache_tag         (cache_tag),
    .cache_data        (cache_data),
    .lookup_valid      (lookup_valid),
    .lookup_tag        (lookup_tag),
    .lookup_hit        (lookup_hit),
    .lookup_data       (lookup_data)
  );

  // RELEASE READ AND LANE OUTPUT
  rel_read u_rel_read (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .rel_valid       (rel_valid),
    .rel_last        (rel_last),
    .rel_bank        (rel_bank),
    .rel_row         (rel_row),
    .lookup_valid    (lookup_valid),
    .lookup_tag      (lookup_tag),
    .lookup_hit      (lookup_hit),
    .lookup_data     (lookup_data),
    .read_bank       (read_bank),
    .read_row        (read_row),
    .bank_rdata      (bank_rdata),
    .lane_valid      (lane_valid),
    .lane_last       (lane_last),
    .lane_tag        (lane_tag),
    .lane_data       (lane_data),
    .stat_rgs_hit    (stat_rgs_hit)
  );

  // BANKS
  for (genvar index = 0; index < 4; index++) begin : bank
    vlrb_sram_64x256 u_lo (
      .clk   (clk),
      .ce    (bank_ce[index]),
      .we    (bank_we[index]),
      .addr  (bank_addr[index]),
      .wdata (bank_wdata[index][255:0]),
      .rdata (bank_rdata[index][255:0])
    );

    vlrb_sram_64x256 u_hi (
      .clk   (clk),
      .ce    (bank_ce[index]),
      .we    (bank_we[index]),
      .addr  (bank_addr[index]),
      .wdata (bank_wdata[index][511:256]),
      .rdata (bank_rdata[index][511:256])
    );
  end

endmodule
