// Crossbar registers from the two link output stages to the partitions' fill ports.
module xbar (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // LINK OUTPUT STAGES
  input  logic [1:0]             beat_valid,
  input  logic [1:0][9:0]        beat_tag,
  input  logic [1:0][511:0]      beat_data,
  output logic [1:0]             beat_take,

  // FILL PORTS, PARTITION BY LINK
  output logic [3:0][1:0]        fill_valid,
  output logic [3:0][1:0][7:0]   fill_tag,
  output logic [3:0][1:0][511:0] fill_data,
  input  logic [3:0][1:0]        fill_ready
);

  logic [3:0]      column_rst_n;  // one reset register per partition column
  logic [1:0][3:0] can_take;      // link by partition

  // COLUMN RESETS
  always_ff @(posedge clk) begin
    column_rst_n <= {4{rst_n}};
  end

  for (genvar link = 0; link < 2; link++) begin : g_link

    for (genvar part = 0; part < 4; part++) begin : g_part
      logic         load;
      logic         gated_clk;
      logic [7:0]   tag;
      logic [511:0] data;

      assign can_take[link][part] = ~fill_valid[part][link] | fill_ready[part][link];
      assign load = beat_valid[link] & (beat_tag[link][1:0] == part[1:0]) & can_take[link][part];

      always_ff @(posedge clk) begin
        if (!column_rst_n[part])
          fill_valid[part][link] <= 1'b0;
        else
          fill_valid[part][link] <= load | (fill_valid[part][link] & ~fill_ready[part][link]);
      end

      vlrb_clock_gate u_gate (
        .clk     (clk),
        .en      (load),
        .rst_n   (column_rst_n[part]),
        .test_en (test_mode),
        .gclk    (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        tag <= beat_tag[link][9:2];
        data <= beat_data[link];
      end

      assign fill_tag[part][link] = tag;
      assign fill_data[part][link] = data;
    end

    assign beat_take[link] = beat_valid[link] & can_take[link][beat_tag[link][1:0]];
  end

endmodule
