// Recent-group store that serves release reads without a bank access.
module rgs #(
  parameter int RGS_DEPTH = 14
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // FILL WRITES
  input  logic [1:0]        cache_valid,
  input  logic [1:0][7:0]   cache_tag,
  input  logic [1:0][511:0] cache_data,

  // RELEASE LOOKUP
  input  logic              lookup_valid_next,   // release register inputs, taken at the next edge
  input  logic [7:0]        lookup_tag_next,
  input  logic              lookup_valid,
  output logic              lookup_hit,
  output logic [511:0]      lookup_data
);

  logic [RGS_DEPTH-1:0]        next_entry;       // one-hot FIFO write position
  logic [RGS_DEPTH-1:0]        next_entry_d;
  logic [RGS_DEPTH-1:0]        second_entry;
  logic [RGS_DEPTH-1:0]        hit;
  logic [RGS_DEPTH-1:0]        match_kept;
  logic [RGS_DEPTH-1:0][511:0] hit_data;
  logic [1:0]                  match_write;
  logic                        kept_elsewhere;
  logic                        kept_first;
  logic                        kept_second;
  logic                        lookup_hit_d;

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
    logic         valid_d;
    logic         match;             // valid and tag equal to the release register's
    logic         match_d;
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

    // A fill written at the edge that ends a hit keeps the entry valid.
    assign valid_d = load | (valid & ~hit[index]);
    assign match_kept[index] = valid & ~hit[index] & (tag == lookup_tag_next);
    assign match_d = load ? match_write[take_port1] : match_kept[index];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        match <= 1'b0;
      end else begin
        valid <= valid_d;
        match <= match_d;
      end
    end

    // Without a release the mux output is not used, so the select leaves out lookup_valid.
    assign hit[index] = lookup_valid & match;
    assign hit_data[index] = data & {512{match}};
  end

  // TAG COMPARE
  // Entries are compared with the next release one cycle early, so that the hit and the
  // read mux select come from flops. The next hit is built from the entries that keep
  // their tag and from the tags written at the edge, so that the late write decisions
  // enter only its last gates.
  assign match_write[0] = cache_tag[0] == lookup_tag_next;
  assign match_write[1] = cache_tag[1] == lookup_tag_next;
  assign kept_elsewhere = |(match_kept & ~next_entry & ~second_entry);
  assign kept_first = |(match_kept & next_entry);
  assign kept_second = |(match_kept & second_entry);

  assign lookup_hit_d = lookup_valid_next & (kept_elsewhere
                                             | (kept_first & ~(cache_valid[0] | cache_valid[1]))
                                             | (kept_second & ~(cache_valid[0] & cache_valid[1]))
                                             | (cache_valid[0] & match_write[0])
                                             | (cache_valid[1] & match_write[1]));

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_hit <= 1'b0;
    else
      lookup_hit <= lookup_hit_d;
  end

  // READ MUX
  always_comb begin
    lookup_data = '0;
    for (int index = 0; index < RGS_DEPTH; index++)
      lookup_data = lookup_data | hit_data[index];
  end

endmodule
