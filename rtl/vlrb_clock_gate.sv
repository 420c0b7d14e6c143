// Integrated clock gate for one register group.
module vlrb_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst_n,
  input  logic test_en,
  output logic gclk
);

  logic enable;

  // Open the gate during reset so that synchronous resets behind it still act.
  assign enable = en | ~rst_n;

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
