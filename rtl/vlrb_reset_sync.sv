// Reset synchronizer with asynchronous assertion and release after two edges.
module vlrb_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic capture;
  logic release_stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      capture <= 1'b0;
      release_stage <= 1'b0;
    end else begin
      capture <= 1'b1;
      release_stage <= capture;
    end
  end

  // Scan shift must not be cut short by a reset.
  assign rst_n_out = release_stage | test_mode;

endmodule
