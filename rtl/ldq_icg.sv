// Leaf clock gate. The functional enable is forced off while the scan chains
// shift (scan_shift = test_mode & scan_en, from ldq_clocks), so that in shift
// a gate opens only through test_enable, in its group's phase. In capture and
// in the functional and BIST modes scan_shift is low: test_enable then opens
// every gate in capture, and the functional enable alone decides otherwise.
module ldq_icg #(
  parameter int GROUP = 0  // scan shift group, chosen by the instantiating unit
) (
  input  logic clk,
  input  logic enable,
  input  logic scan_shift,
  input  logic test_enable,
  output logic gclk
);

  logic enable_eff;

  assign enable_eff = enable & ~scan_shift;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable_eff),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
