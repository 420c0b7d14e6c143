// Vector load reorder and chaining buffer with two response links and four lane buses.
module vlrb_top (
  input  logic         clk,
  input  logic         rst_n,

  // DISPATCH
  input  logic         disp_valid,
  input  logic [8:0]   disp_len,
  output logic         disp_ready,
  output logic [4:0]   disp_slot,
  input  logic         lane_ready,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // RESPONSE LINKS
  input  logic         rsp0_valid,
  input  logic [9:0]   rsp0_tag,
  input  logic [511:0] rsp0_data,
  output logic         rsp0_credit,
  input  logic         rsp1_valid,
  input  logic [9:0]   rsp1_tag,
  input  logic [511:0] rsp1_data,
  output logic         rsp1_credit,

  // LANE BUSES
  output logic         lane0_valid,
  output logic         lane0_last,
  output logic [7:0]   lane0_tag,
  output logic [511:0] lane0_data,
  output logic         lane1_valid,
  output logic         lane1_last,
  output logic [7:0]   lane1_tag,
  output logic [511:0] lane1_data,
  output logic         lane2_valid,
  output logic         lane2_last,
  output logic [7:0]   lane2_tag,
  output logic [511:0] lane2_data,
  output logic         lane3_valid,
  output logic         lane3_last,
  output logic [7:0]   lane3_tag,
  output logic [511:0] lane3_data,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [159:0] scan_in,
  output logic [159:0] scan_out
);

  logic                   core_rst_n;
  logic                   apb_rst_n;
  logic                   apb_core_rst_n;
  logic                   disp_port_rst_n;
  logic [1:0]             credit_port_rst_n;
  logic [3:0]             lane_port_rst_n;
  logic                   apb_port_rst_n;
  logic [3:0]             part_rst_n;
  logic                   tail_free;
  logic                   apb_ready;
  logic [1:0]             credit_pulse;
  logic [1:0]             beat_valid;
  logic [1:0][9:0]        beat_tag;
  logic [1:0][511:0]      beat_data;
  logic [1:0]             beat_take;
  logic [1:0]             beat_seen;
  logic [1:0]             err_unallocated;
  logic [1:0]             err_past_length;
  logic [1:0]             err_no_credit;
  logic [1:0][9:0]        err_tag;
  logic [31:0]            slot_alloc;
  logic [31:0][4:0]       slot_last_quarter;
  logic                   table_alloc;
  logic [4:0]             table_alloc_slot;
  logic [4:0]             table_alloc_last;
  logic                   table_free;
  logic [4:0]             table_free_slot;
  logic                   alloc_valid;
  logic [4:0]             alloc_slot;
  logic [4:0]             alloc_last_quarter;
  logic [5:0]             status_in_use;
  logic                   err_bad_length;
  logic                   slot_release;
  logic [4:0]             release_slot;
  logic [3:0][1:0]        fill_valid;
  logic [3:0][1:0][7:0]   fill_tag;
  logic [3:0][1:0][511:0] fill_data;
  logic [3:0][1:0]        fill_ready;
  logic [3:0][1:0]        done_valid;
  logic [3:0][1:0][7:0]   done_tag;
  logic [3:0]             rel_valid;
  logic [3:0]             rel_last;
  logic [1:0]             rel_bank;
  logic [5:0]             rel_row;
  logic [7:0]             rel_head;
  logic                   released;
  logic                   err_duplicate;
  logic [4:0]             cfg_rgs_window;
  logic [3:0]             part_lane_valid;
  logic [3:0]             stat_stall;
  logic [3:0]             stat_rgs_hit;

  // RESETS
  // core_rst_n feeds registers only: one inside each unit and one per partition
  // below, so that every unit and partition leaves reset on a fixed edge. The port
  // gates have synchronizers of their own, so that no gate waits for those trees.
  vlrb_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  vlrb_reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // The APB side refuses every access while the core reset is asserted. It takes the
  // core reset from rst_n through a pclk synchronizer, because the core's own state
  // crosses too late to stop an access that a short reset meets.
  vlrb_reset_sync u_apb_core_reset (
    .clk       (pclk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_core_rst_n)
  );

  always_ff @(posedge clk) begin
    part_rst_n <= {4{core_rst_n}};
  end

  // PORT GATE RESETS
  vlrb_reset_sync u_disp_port_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (disp_port_rst_n)
  );

  for (genvar link = 0; link < 2; link++) begin : g_credit_port
    vlrb_reset_sync u_reset (
      .clk       (clk),
      .arst_n    (rst_n),
      .test_mode (test_mode),
      .rst_n_out (credit_port_rst_n[link])
    );
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_port
    vlrb_reset_sync u_reset (
      .clk       (clk),
      .arst_n    (rst_n),
      .test_mode (test_mode),
      .rst_n_out (lane_port_rst_n[lane])
    );
  end

  vlrb_reset_sync u_apb_port_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_port_rst_n)
  );

  // RESPONSE LINKS
  link_rx u_link0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .rsp_valid          (rsp0_valid),
    .rsp_tag            (rsp0_tag),
    .rsp_data           (rsp0_data),
    .credit_pulse       (credit_pulse[0]),
    .table_alloc        (table_alloc),
    .table_alloc_slot   (table_alloc_slot),
    .table_alloc_last   (table_alloc_last),
    .table_free         (table_free),
    .table_free_slot    (table_free_slot),
    .out_valid          (beat_valid[0]),
    .out_tag            (beat_tag[0]),
    .out_data           (beat_data[0]),
    .out_take           (beat_take[0]),
    .beat_seen          (beat_seen[0]),
    .err_unallocated    (err_unallocated[0]),
    .err_past_length    (err_past_length[0]),
    .err_no_credit      (err_no_credit[0]),
    .err_tag            (err_tag[0])
  );

  link_rx u_link1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .rsp_valid          (rsp1_valid),
    .rsp_tag            (rsp1_tag),
    .rsp_data           (rsp1_data),
    .credit_pulse       (credit_pulse[1]),
    .table_alloc        (table_alloc),
    .table_alloc_slot   (table_alloc_slot),
    .table_alloc_last   (table_alloc_last),
    .table_free         (table_free),
    .table_free_slot    (table_free_slot),
    .out_valid          (beat_valid[1]),
    .out_tag            (beat_tag[1]),
    .out_data           (beat_data[1]),
    .out_take           (beat_take[1]),
    .beat_seen          (beat_seen[1]),
    .err_unallocated    (err_unallocated[1]),
    .err_past_length    (err_past_length[1]),
    .err_no_credit      (err_no_credit[1]),
    .err_tag            (err_tag[1])
  );

  assign rsp0_credit = credit_pulse[0] & credit_port_rst_n[0];
  assign rsp1_credit = credit_pulse[1] & credit_port_rst_n[1];

  // CROSSBAR
  xbar u_xbar (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .beat_valid (beat_valid),
    .beat_tag   (beat_tag),
    .beat_data  (beat_data),
    .beat_take  (beat_take),
    .fill_valid (fill_valid),
    .fill_tag   (fill_tag),
    .fill_data  (fill_data),
    .fill_ready (fill_ready)
  );

  // SLOTS
  slot_ctrl u_slot_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .disp_valid         (disp_valid),
    .disp_len           (disp_len),
    .tail_free          (tail_free),
    .disp_slot          (disp_slot),
    .slot_release       (slot_release),
    .release_slot       (release_slot),
    .slot_alloc         (slot_alloc),
    .slot_last_quarter  (slot_last_quarter),
    .table_alloc        (table_alloc),
    .table_alloc_slot   (table_alloc_slot),
    .table_alloc_last   (table_alloc_last),
    .table_free         (table_free),
    .table_free_slot    (table_free_slot),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .alloc_last_quarter (alloc_last_quarter),
    .status_in_use      (status_in_use),
    .err_bad_length     (err_bad_length)
  );

  assign disp_ready = tail_free & disp_port_rst_n;

  // RELEASE
  release_ctrl u_release_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .lane_ready         (lane_ready),
    .done_valid         (done_valid),
    .done_tag           (done_tag),
    .slot_alloc         (slot_alloc),
    .slot_last_quarter  (slot_last_quarter),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .alloc_last_quarter (alloc_last_quarter),
    .slot_release       (slot_release),
    .release_slot       (release_slot),
    .rel_valid          (rel_valid),
    .rel_last           (rel_last),
    .rel_bank           (rel_bank),
    .rel_row            (rel_row),
    .rel_head           (rel_head),
    .released           (released),
    .err_duplicate      (err_duplicate)
  );

  // REGISTERS
  apb_regs u_apb_regs (
    .pclk            (pclk),
    .presetn         (apb_rst_n),
    .core_rst_n      (apb_core_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_ready       (apb_ready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .beat_seen       (beat_seen),
    .err_unallocated (err_unallocated),
    .err_past_length (err_past_length),
    .err_no_credit   (err_no_credit),
    .err_tag         (err_tag),
    .err_duplicate   (err_duplicate),
    .err_bad_length  (err_bad_length),
    .released        (released),
    .stat_stall      (stat_stall),
    .stat_rgs_hit    (stat_rgs_hit),
    .slots_in_use    (status_in_use),
    .head            (rel_head),
    .tail_slot       (disp_slot),
    .cfg_rgs_window  (cfg_rgs_window)
  );

  assign apb_pready = apb_ready & apb_port_rst_n;

  // PARTITIONS
  vlrb_part u_part0 (
    .clk            (clk),
    .rst_n          (part_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:0]),
    .scan_out       (scan_out[31:0]),
    .fill0_valid    (fill_valid[0][0]),
    .fill0_tag      (fill_tag[0][0]),
    .fill0_data     (fill_data[0][0]),
    .fill0_ready    (fill_ready[0][0]),
    .fill1_valid    (fill_valid[0][1]),
    .fill1_tag      (fill_tag[0][1]),
    .fill1_data     (fill_data[0][1]),
    .fill1_ready    (fill_ready[0][1]),
    .done0_valid    (done_valid[0][0]),
    .done0_tag      (done_tag[0][0]),
    .done1_valid    (done_valid[0][1]),
    .done1_tag      (done_tag[0][1]),
    .rel_valid      (rel_valid[0]),
    .rel_last       (rel_last[0]),
    .rel_bank       (rel_bank),
    .rel_row        (rel_row),
    .rel_head       (rel_head),
    .cfg_rgs_window (cfg_rgs_window),
    .lane_valid     (part_lane_valid[0]),
    .lane_last      (lane0_last),
    .lane_tag       (lane0_tag),
    .lane_data      (lane0_data),
    .stat_stall     (stat_stall[0]),
    .stat_rgs_hit   (stat_rgs_hit[0])
  );

  vlrb_part u_part1 (
    .clk            (clk),
    .rst_n          (part_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[63:32]),
    .scan_out       (scan_out[63:32]),
    .fill0_valid    (fill_valid[1][0]),
    .fill0_tag      (fill_tag[1][0]),
    .fill0_data     (fill_data[1][0]),
    .fill0_ready    (fill_ready[1][0]),
    .fill1_valid    (fill_valid[1][1]),
    .fill1_tag      (fill_tag[1][1]),
    .fill1_data     (fill_data[1][1]),
    .fill1_ready    (fill_ready[1][1]),
    .done0_valid    (done_valid[1][0]),
    .done0_tag      (done_tag[1][0]),
    .done1_valid    (done_valid[1][1]),
    .done1_tag      (done_tag[1][1]),
    .rel_valid      (rel_valid[1]),
    .rel_last       (rel_last[1]),
    .rel_bank       (rel_bank),
    .rel_row        (rel_row),
    .rel_head       (rel_head),
    .cfg_rgs_window (cfg_rgs_window),
    .lane_valid     (part_lane_valid[1]),
    .lane_last      (lane1_last),
    .lane_tag       (lane1_tag),
    .lane_data      (lane1_data),
    .stat_stall     (stat_stall[1]),
    .stat_rgs_hit   (stat_rgs_hit[1])
  );

  vlrb_part u_part2 (
    .clk            (clk),
    .rst_n          (part_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[95:64]),
    .scan_out       (scan_out[95:64]),
    .fill0_valid    (fill_valid[2][0]),
    .fill0_tag      (fill_tag[2][0]),
    .fill0_data     (fill_data[2][0]),
    .fill0_ready    (fill_ready[2][0]),
    .fill1_valid    (fill_valid[2][1]),
    .fill1_tag      (fill_tag[2][1]),
    .fill1_data     (fill_data[2][1]),
    .fill1_ready    (fill_ready[2][1]),
    .done0_valid    (done_valid[2][0]),
    .done0_tag      (done_tag[2][0]),
    .done1_valid    (done_valid[2][1]),
    .done1_tag      (done_tag[2][1]),
    .rel_valid      (rel_valid[2]),
    .rel_last       (rel_last[2]),
    .rel_bank       (rel_bank),
    .rel_row        (rel_row),
    .rel_head       (rel_head),
    .cfg_rgs_window (cfg_rgs_window),
    .lane_valid     (part_lane_valid[2]),
    .lane_last      (lane2_last),
    .lane_tag       (lane2_tag),
    .lane_data      (lane2_data),
    .stat_stall     (stat_stall[2]),
    .stat_rgs_hit   (stat_rgs_hit[2])
  );

  vlrb_part u_part3 (
    .clk            (clk),
    .rst_n          (part_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[127:96]),
    .scan_out       (scan_out[127:96]),
    .fill0_valid    (fill_valid[3][0]),
    .fill0_tag      (fill_tag[3][0]),
    .fill0_data     (fill_data[3][0]),
    .fill0_ready    (fill_ready[3][0]),
    .fill1_valid    (fill_valid[3][1]),
    .fill1_tag      (fill_tag[3][1]),
    .fill1_data     (fill_data[3][1]),
    .fill1_ready    (fill_ready[3][1]),
    .done0_valid    (done_valid[3][0]),
    .done0_tag      (done_tag[3][0]),
    .done1_valid    (done_valid[3][1]),
    .done1_tag      (done_tag[3][1]),
    .rel_valid      (rel_valid[3]),
    .rel_last       (rel_last[3]),
    .rel_bank       (rel_bank),
    .rel_row        (rel_row),
    .rel_head       (rel_head),
    .cfg_rgs_window (cfg_rgs_window),
    .lane_valid     (part_lane_valid[3]),
    .lane_last      (lane3_last),
    .lane_tag       (lane3_tag),
    .lane_data      (lane3_data),
    .stat_stall     (stat_stall[3]),
    .stat_rgs_hit   (stat_rgs_hit[3])
  );

  assign lane0_valid = part_lane_valid[0] & lane_port_rst_n[0];
  assign lane1_valid = part_lane_valid[1] & lane_port_rst_n[1];
  assign lane2_valid = part_lane_valid[2] & lane_port_rst_n[2];
  assign lane3_valid = part_lane_valid[3] & lane_port_rst_n[3];

  // The top's own scan chains are stitched in the layout flow.
  assign scan_out[159:128] = 32'd0;

endmodule
