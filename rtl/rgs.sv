// Recent-group store that serves release reads without a bank access.
module rgs #(
  parameter int RGS_DEPTH = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // FILL WRITES
  input  logic [1:0]        cache_valid,
  input  logic [1:0][7:0]   cache_tag,
  input  logic [1:0][511:0] cache_data,

  // RELEASE LOOKUP
  input  logic              lookup_valid,   // release register
  input  logic [7:0]        lookup_tag,
  output logic              lookup_hit,
  output logic [511:0]      lookup_data
);

  logic [RGS_DEPTH-1:0]        next_entry;       // one-hot FIFO write position
  logic [RGS_DEPTH-1:0]        next_entry_d;
  logic [RGS_DEPTH-1:0]        second_entry;
  logic [RGS_DEPTH-1:0]        match;
  logic [RGS_DEPTH-1:0][511:0] hit_data;

  // WRITE POSITION
  // Two fills in one cycle take two consecutive entries, port 0 first.
  for (genvar index = 0; index < RGS_DEPTH; index++) begin : position
    assign second_entry[index] = next_entry[(index + RGS_DEPTH - 1) % RGS_DEPTH];

    always_comb begin
      if (cache_valid[0] & cache_valid[1])
        next_entry_d[index] = next_entry[(index + RGS_DEPTH - 2) % RGS_DEPTH];
      else if (cache_valid[0] | cache_valid[1])
        next_entry_d[index] = second_entry[index];
      else
        next_entry_d[index] = next_entry[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      next_entry <= RGS_DEPTH'(1);
    else
      next_entry <= next_entry_d;
  end

  // ENTRIES
  for (genvar index = 0; index < RGS_DEPTH; index++) begin : entry
    logic         load;
    logic         take_port1;
    logic         entry_clk;
    logic         valid;
    logic         hit;
    logic [7:0]   tag;
    logic [511:0] data;

    assign load = (next_entry[index] & (cache_valid[0] | cache_valid[1])) | (second_entry[index] & cache_valid[0] & cache_valid[1]);
    assign take_port1 = ~(next_entry[index] & cache_valid[0]);

    vlrb_clock_gate u_gate (
      .clk     (clk),
      .en      (load),
      .rst_n   (rst_n),
      .test_en (test_mode),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag <= cache_tag[take_port1];
      data <= cache_data[take_port1];
    end

    // A hit clears the entry, and a fill written at the same edge keeps it valid.
    assign match[index] = valid & (tag == lookup_tag);
    assign hit = lookup_valid & match[index];

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid <= 1'b0;
      else
        valid <= load | (valid & ~hit);
    end

    // Without a release the mux output is not used, so the select leaves out lookup_valid.
    assign hit_data[index] = data & {512{match[index]}};
  end

  // TAG COMPARE AND READ MUX
  assign lookup_hit = lookup_valid & |match;

  always_comb begin
    lookup_data = '0;
    for (int index = 0; index < RGS_DEPTH; index++)
      lookup_data = lookup_data | hit_data[index];
  end

endmodule
