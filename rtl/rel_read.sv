// Release read from the recent-group store or a bank, and the lane output register.
module rel_read (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // RELEASE
  input  logic                  rel_valid,
  input  logic                  rel_last,
  input  logic [1:0]            rel_bank,
  input  logic [5:0]            rel_row,

  // RGS LOOKUP
  output logic [7:0]            lookup_tag_next,
  output logic                  lookup_valid,
  input  logic                  lookup_hit,
  input  logic [511:0]          lookup_data,

  // BANK READ
  output logic [3:0]            read_bank,
  output logic [5:0]            read_row,
  input  logic [3:0][511:0]     bank_rdata,

  // LANE
  output logic                  lane_valid,
  output logic                  lane_last,
  output logic [7:0]            lane_tag,
  output logic [511:0]          lane_data,

  output logic                  stat_rgs_hit
);

  logic               release_valid;
  logic               release_last;
  logic [1:0]         release_bank;
  logic [3:0]         release_bank_select;   // one-hot
  logic [7:0]         release_tag;
  logic [7:0]         release_tag_d;
  logic               stage_valid;
  logic               stage_last;
  logic [7:0]         stage_tag;
  logic               stage_hit;
  logic [1:0]         stage_bank;
  logic [511:0]       stage_data;
  logic [511:0]       lane_data_d;
  logic               lane_valid_q;
  logic               lane_clk;

  // RELEASE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      release_valid <= 1'b0;
    else
      release_valid <= rel_valid;
  end

  // Tag from the inverse hash, group[1:0] = bank ^ slot[1:0]
  assign release_tag_d = {rel_row, rel_bank ^ rel_row[2:1]};

  always_ff @(posedge clk) begin
    release_last <= rel_last;
    release_bank <= rel_bank;
    release_bank_select <= 4'b0001 << rel_bank;
    release_tag <= release_tag_d;
  end

  // RGS LOOKUP AND BANK READ
  assign lookup_tag_next = release_tag_d;
  assign lookup_valid = release_valid;
  assign read_row = release_tag[7:2];

  assign read_bank = release_bank_select & {4{release_valid & ~lookup_hit}};

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_hit <= 1'b0;
    end else begin
      stage_valid <= release_valid;
      stage_hit <= lookup_hit;
    end
  end

  always_ff @(posedge clk) begin
    stage_last <= release_last;
    stage_tag <= release_tag;
    stage_bank <= release_bank;
    stage_data <= lookup_data;
  end

  // LANE OUTPUT REGISTER
  assign lane_data_d = stage_hit ? stage_data : bank_rdata[stage_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= 1'b0;
      lane_last <= 1'b0;
      lane_tag <= '0;
    end else begin
      lane_valid_q <= stage_valid;
      lane_last <= stage_valid & stage_last;
      if (stage_valid)
        lane_tag <= stage_tag;
    end
  end

  vlrb_clock_gate u_lane_gate (
    .clk     (clk),
    .en      (stage_valid),
    .rst_n   (rst_n),
    .test_en (test_mode),
    .gclk    (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_data <= lane_data_d;
  end

  assign lane_valid = lane_valid_q & rst_n;
  assign stat_rgs_hit = stage_hit;

endmodule
