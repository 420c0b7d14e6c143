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
  output logic                  lookup_valid,
  output logic [7:0]            lookup_tag,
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
  logic [5:0]         release_row;
  logic [7:0]         release_tag;
  logic               stage_valid;
  logic               stage_last;
  logic [7:0]         stage_tag;
  logic               stage_hit;
  logic [1:0]         stage_bank;
  logic [511:0]       stage_data;
  logic [511:0]       lane_data_d;
  logic [511:0]       lane_data_n;
  logic               lane_clk;

  // RELEASE REGISTER
  // The release pins go straight into flops, with no reset, because they arrive late
  // from across the strip. The top holds rel_valid low throughout its reset.
  always_ff @(posedge clk) begin
    release_valid <= rel_valid;
    release_last <= rel_last;
    release_bank <= rel_bank;
    release_row <= rel_row;
  end

  // Tag from the inverse hash, group[1:0] = bank ^ slot[1:0]
  assign release_tag = {release_row, release_bank ^ release_row[2:1]};

  // RGS LOOKUP AND BANK READ
  assign lookup_valid = release_valid;
  assign lookup_tag = release_tag;
  assign read_row = release_row;
  assign read_bank = (4'b0001 << release_bank) & {4{release_valid & ~lookup_hit}};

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
      lane_valid <= 1'b0;
      lane_last <= 1'b0;
      lane_tag <= '0;
    end else begin
      lane_valid <= stage_valid;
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

  // The register holds the complement because the scan flops have only an inverted
  // output. The lane pins then leave the flops without an inverter.
  always_ff @(posedge lane_clk) begin
    lane_data_n <= ~lane_data_d;
  end

  assign lane_data = ~lane_data_n;

  assign stat_rgs_hit = stage_hit;

endmodule
