// Clock gate wrapper around the kit's integrated clock gate cell.
// A group that holds reset state passes its domain's reset as rst_n, so that
// the group is clocked while the reset is asserted; other groups tie it high.
module gcd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic clk_gated
);

  logic enable_or_reset;

  assign enable_or_reset = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable_or_reset),
    .SE(scan_en),
    .GCLK(clk_gated)
  );

endmodule
