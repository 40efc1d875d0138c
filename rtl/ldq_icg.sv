// Leaf clock gate, functional enable forced off in test mode.
module ldq_icg #(
  parameter int GROUP = 0  // scan shift group, chosen by the instantiating unit
) (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  input  logic test_enable,
  output logic gclk
);

  logic enable_eff;

  assign enable_eff = enable & ~test_mode;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable_eff),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
