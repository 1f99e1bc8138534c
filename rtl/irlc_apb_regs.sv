// ======================================================================
// irlc_apb_regs.sv   register file and its bus crossing
// ======================================================================

module irlc_apb_regs
  import irlc_pkg::*;
#(
  parameter int N = 8
) (
  // bus side
  input  logic                    apb_clk,
  input  logic                    apb_rst,         // bus reset, set at once, released on apb_clk
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  // core side
  input  logic                    clk,             // ungated core clock
  input  logic                    rst,             // core reset, synchronous

  // configuration
  output logic                    policy_enable,
  output logic [7:0]              alarm_assert,
  output logic [15:0]             alarm_release,
  output logic [4*N-1:0]          alarm_lanes,
  output logic [N-1:0]            force_close,
  output logic [3:0]              window,

  // software command
  output logic                    cmd_valid,
  output logic [1:0]              cmd_op,
  output logic [LANE_BITS-1:0]    cmd_channel,
  output logic [LANE_BITS-1:0]    cmd_lane,
  input  logic                    cmd_pending,
  input  logic                    cmd_done,
  input  logic                    cmd_rejected,

  // status
  input  logic                    link_active,
  input  logic                    change_busy,
  input  logic                    elastic_running,
  input  logic                    fab_out_ready,
  input  logic [N-1:0]            tx_open_status,
  input  logic [N*LANE_BITS-1:0]  tx_lane_of,
  input  logic [N-1:0]            rx_open_status,
  input  logic [N*LANE_BITS-1:0]  rx_lane_of,
  input  logic [N-1:0]            rx_second_valid,
  input  logic [N*LANE_BITS-1:0]  rx_second_lane_of,
  input  logic [N-1:0]            ib_drop,
  input  logic [N-1:0]            gate_ob,
  input  logic [N-1:0]            gate_ib,
  input  logic [N-1:0]            gate_tx,
  input  logic [N-1:0]            gate_rx,
  input  logic [3:0]              alarm_sync,
  input  logic [3:0]              alarm_active,

  // counters
  input  logic [N*16-1:0]         ob_occupancy,
  input  logic [N*16-1:0]         ib_occupancy,
  input  logic [N*16-1:0]         lane_corrected,
  input  logic [N*16-1:0]         lane_uncorrectable,
  input  logic [15:0]             count_sb_corrected,
  input  logic [15:0]             count_sb_dropped,
  input  logic [15:0]             count_nak_sent,
  input  logic [15:0]             count_nak_received,
  input  logic [15:0]             count_changes,
  input  logic [15:0]             count_restarts
);

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------
  localparam logic [31:0] ID_VALUE           = 32'h4952_4C43;
  localparam logic [31:0] ALARM_FILTER_RESET = 32'h0400_0008;
  localparam logic [3:0]  WINDOW_RESET       = 4'd8;

  // Register numbers, byte address bits 11 to 2
  localparam logic [9:0]  REG_ID           = 10'h000;
  localparam logic [9:0]  REG_PARAM        = 10'h001;
  localparam logic [9:0]  REG_CTRL         = 10'h002;
  localparam logic [9:0]  REG_ALARM_FILTER = 10'h003;
  localparam logic [9:0]  REG_FORCE_CLOSE  = 10'h008;
  localparam logic [9:0]  REG_WINDOW       = 10'h009;
  localparam logic [9:0]  REG_STATUS       = 10'h00C;
  localparam logic [9:0]  REG_CMD          = 10'h00D;
  localparam logic [9:0]  REG_LANE_GATES   = 10'h030;
  localparam logic [9:0]  REG_ALARMS       = 10'h031;
  localparam logic [9:0]  REG_SB_CORRECTED = 10'h080;
  localparam logic [9:0]  REG_SB_DROPPED   = 10'h081;
  localparam logic [9:0]  REG_NAK_SENT     = 10'h082;
  localparam logic [9:0]  REG_NAK_RECEIVED = 10'h083;
  localparam logic [9:0]  REG_CHANGES      = 10'h084;
  localparam logic [9:0]  REG_RESTARTS     = 10'h085;

  // Arrays of 16 registers, selected by byte address bits 11 to 6
  localparam logic [5:0]  ARRAY_TX_CHANNEL = 6'h01;
  localparam logic [5:0]  ARRAY_RX_CHANNEL = 6'h02;
  localparam logic [5:0]  ARRAY_OB_OCC     = 6'h04;
  localparam logic [5:0]  ARRAY_IB_OCC     = 6'h05;
  localparam logic [5:0]  ARRAY_CORRECTED  = 6'h06;
  localparam logic [5:0]  ARRAY_UNCORR     = 6'h07;

  // Read groups of the second read stage
  localparam int GROUP_MISC       = 0;
  localparam int GROUP_TX_CHANNEL = 1;
  localparam int GROUP_RX_CHANNEL = 2;
  localparam int GROUP_OB_OCC     = 3;
  localparam int GROUP_IB_OCC     = 4;
  localparam int GROUP_CORRECTED  = 5;
  localparam int GROUP_UNCORR     = 6;
  localparam int GROUPS           = 7;

  // ----------------------------------------------------------------------
  // Bus interface
  // ----------------------------------------------------------------------
  logic        request;
  logic        acknowledge_q;
  logic        core_ready_q;
  logic [31:0] read_data_q;
  logic        error_q;

  irlc_apb_bridge u_bridge (
    .clk            (apb_clk),
    .rst            (apb_rst),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .acknowledge    (acknowledge_q),
    .core_ready     (core_ready_q),
    .core_read_data (read_data_q),
    .core_error     (error_q)
  );

  // ----------------------------------------------------------------------
  // Handshake, core side
  // ----------------------------------------------------------------------
  // The bus holds address, data and direction while the request is high,
  // so they are sampled from the ports once the request is seen. A core
  // reset clears the handshake, and a request still high afterwards is
  // served again on the reset values. An access whose request falls
  // before it is finished, after a bus reset, gets no acknowledge, so
  // that no late acknowledge can complete the next access.
  //
  // The request flip-flop takes the bus reset only at an apb_clk edge, so
  // until the bus interface has seen one under reset it holds its
  // power-up value. The bus reset level, set at once by apb_rst_n, is
  // therefore synchronized here, and no access is captured while it is
  // high. The bus interface clears the request at least three apb_clk
  // edges before its reset output falls, so the request's synchronizer
  // shows it low before the reset's does.
  logic bus_reset_sync;
  logic request_sync;
  logic capture;
  logic answer;
  logic step_decode_q;
  logic step_access_q;
  logic step_read_q;
  logic busy_q;
  logic abandoned_q;

  irlc_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  irlc_sync u_bus_reset_sync (
    .clk (clk),
    .d   (apb_rst),
    .q   (bus_reset_sync)
  );

  assign capture = request_sync && !bus_reset_sync && !busy_q;
  assign answer  = step_read_q && request_sync && !abandoned_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready_q  <= 1'b0;
      busy_q        <= 1'b0;
      abandoned_q   <= 1'b0;
      step_decode_q <= 1'b0;
      step_access_q <= 1'b0;
      step_read_q   <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      core_ready_q  <= 1'b1;
      step_decode_q <= capture;
      step_access_q <= step_decode_q;
      step_read_q   <= step_access_q;

      if (capture) begin
        busy_q        <= 1'b1;
      end else if (step_read_q && !answer) begin
        busy_q        <= 1'b0;
      end else if (acknowledge_q && !request_sync) begin
        busy_q        <= 1'b0;
      end

      if (capture) begin
        abandoned_q   <= 1'b0;
      end else if (busy_q && !request_sync) begin
        abandoned_q   <= 1'b1;
      end

      if (answer) begin
        acknowledge_q <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Capture
  // ----------------------------------------------------------------------
  logic [11:0] address_q;
  logic [31:0] write_data_q;
  logic        write_q;

  always_ff @(posedge clk) begin
    if (capture) begin
      address_q    <= apb_paddr;
      write_data_q <= apb_pwdata;
      write_q      <= apb_pwrite;
    end
  end

  // No register uses these bits
  logic [3:0] unused_write_data;

  assign unused_write_data = write_data_q[15:12];

  // ----------------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------------
  logic [9:0] number;
  logic [5:0] array;
  logic [3:0] index;
  logic       aligned;
  logic       index_in_range;
  logic       is_array;
  logic       is_alarm_lanes;
  logic       is_misc_read;
  logic       is_writable;
  logic       reading;

  assign number         = address_q[11:2];
  assign array          = address_q[11:6];
  assign index          = address_q[5:2];
  assign aligned        = address_q[1:0] == 2'b00;
  assign index_in_range = index < 4'(N);
  assign is_alarm_lanes = number[9:2] == 8'h01;
  assign reading        = aligned && !write_q;

  assign is_array = index_in_range &&
                    (array == ARRAY_TX_CHANNEL ||
                     array == ARRAY_RX_CHANNEL ||
                     array == ARRAY_OB_OCC     ||
                     array == ARRAY_IB_OCC     ||
                     array == ARRAY_CORRECTED  ||
                     array == ARRAY_UNCORR);

  assign is_writable = number == REG_CTRL         ||
                       number == REG_ALARM_FILTER ||
                       is_alarm_lanes             ||
                       number == REG_FORCE_CLOSE  ||
                       number == REG_WINDOW       ||
                       number == REG_CMD;

  assign is_misc_read = is_writable                ||
                        number == REG_ID           ||
                        number == REG_PARAM        ||
                        number == REG_STATUS       ||
                        number == REG_LANE_GATES   ||
                        number == REG_ALARMS       ||
                        number == REG_SB_CORRECTED ||
                        number == REG_SB_DROPPED   ||
                        number == REG_NAK_SENT     ||
                        number == REG_NAK_RECEIVED ||
                        number == REG_CHANGES      ||
                        number == REG_RESTARTS;

  logic             fault_q;
  logic             write_ctrl_q;
  logic             write_filter_q;
  logic [3:0]       write_lanes_q;
  logic             write_force_q;
  logic             write_window_q;
  logic             write_cmd_q;
  logic [GROUPS-1:0] group_q;

  always_ff @(posedge clk) begin
    if (step_decode_q) begin
      fault_q        <= !aligned || !(is_misc_read || is_array) || (write_q && !is_writable);
      write_ctrl_q   <= aligned && write_q && number == REG_CTRL;
      write_filter_q <= aligned && write_q && number == REG_ALARM_FILTER;
      write_force_q  <= aligned && write_q && number == REG_FORCE_CLOSE;
      write_window_q <= aligned && write_q && number == REG_WINDOW;
      write_cmd_q    <= aligned && write_q && number == REG_CMD;
      for (int k = 0; k < 4; k++) begin
        write_lanes_q[k] <= aligned && write_q && is_alarm_lanes && number[1:0] == 2'(k);
      end
      group_q[GROUP_MISC]       <= reading && is_misc_read;
      group_q[GROUP_TX_CHANNEL] <= reading && is_array && array == ARRAY_TX_CHANNEL;
      group_q[GROUP_RX_CHANNEL] <= reading && is_array && array == ARRAY_RX_CHANNEL;
      group_q[GROUP_OB_OCC]     <= reading && is_array && array == ARRAY_OB_OCC;
      group_q[GROUP_IB_OCC]     <= reading && is_array && array == ARRAY_IB_OCC;
      group_q[GROUP_CORRECTED]  <= reading && is_array && array == ARRAY_CORRECTED;
      group_q[GROUP_UNCORR]     <= reading && is_array && array == ARRAY_UNCORR;
    end
  end

  // ----------------------------------------------------------------------
  // Writable registers
  // ----------------------------------------------------------------------
  logic                 policy_enable_q;
  logic [7:0]           alarm_assert_q;
  logic [15:0]          alarm_release_q;
  logic [3:0][N-1:0]    alarm_lanes_q;
  logic [N-1:0]         force_close_q;
  logic [3:0]           window_q;
  logic                 cmd_valid_q;
  logic [1:0]           cmd_op_q;
  logic [LANE_BITS-1:0] cmd_channel_q;
  logic [LANE_BITS-1:0] cmd_lane_q;
  logic                 write_now;

  assign write_now = step_access_q && !fault_q;

  // Alarm k covers the lanes l with 4l/N rounded down equal to k
  function automatic logic [3:0][N-1:0] alarm_lanes_reset();
    logic [3:0][N-1:0] lanes;
    lanes = '0;
    for (int l = 0; l < N; l++) begin
      lanes[(4 * l) / N][l] = 1'b1;
    end
    return lanes;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      policy_enable_q <= 1'b1;
      alarm_assert_q  <= ALARM_FILTER_RESET[7:0];
      alarm_release_q <= ALARM_FILTER_RESET[31:16];
      alarm_lanes_q   <= alarm_lanes_reset();
      force_close_q   <= '0;
      window_q        <= WINDOW_RESET;
    end else if (write_now) begin
      if (write_ctrl_q) begin
        policy_enable_q <= write_data_q[0];
      end
      if (write_filter_q) begin
        alarm_assert_q  <= write_data_q[7:0];
        alarm_release_q <= write_data_q[31:16];
      end
      for (int k = 0; k < 4; k++) begin
        if (write_lanes_q[k]) begin
          alarm_lanes_q[k] <= write_data_q[N-1:0];
        end
      end
      if (write_force_q) begin
        force_close_q   <= write_data_q[N-1:0];
      end
      if (write_window_q) begin
        window_q        <= write_data_q[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid_q   <= 1'b0;
      cmd_op_q      <= '0;
      cmd_channel_q <= '0;
      cmd_lane_q    <= '0;
    end else begin
      cmd_valid_q   <= write_now && write_cmd_q;
      if (write_now && write_cmd_q) begin
        cmd_op_q      <= write_data_q[1:0];
        cmd_channel_q <= write_data_q[7:4];
        cmd_lane_q    <= write_data_q[11:8];
      end
    end
  end

  assign policy_enable = policy_enable_q;
  assign alarm_assert  = alarm_assert_q;
  assign alarm_release = alarm_release_q;
  assign alarm_lanes   = alarm_lanes_q;
  assign force_close   = force_close_q;
  assign window        = window_q;
  assign cmd_valid     = cmd_valid_q;
  assign cmd_op        = cmd_op_q;
  assign cmd_channel   = cmd_channel_q;
  assign cmd_lane      = cmd_lane_q;

  // ----------------------------------------------------------------------
  // Read, first stage by group
  // ----------------------------------------------------------------------
  logic [31:0] misc_data;
  logic [31:0] lane_gates;

  always_comb begin
    lane_gates            = '0;
    lane_gates[N-1:0]     = gate_tx;
    lane_gates[16 +: N]   = gate_rx;
  end

  always_comb begin
    misc_data = '0;
    if (is_alarm_lanes) begin
      misc_data[N-1:0] = alarm_lanes_q[number[1:0]];
    end
    case (number)
      REG_ID:           misc_data        = ID_VALUE;
      REG_PARAM:        misc_data[3:0]   = 4'(N);
      REG_CTRL:         misc_data[0]     = policy_enable_q;
      REG_ALARM_FILTER: misc_data        = {alarm_release_q, 8'd0, alarm_assert_q};
      REG_FORCE_CLOSE:  misc_data[N-1:0] = force_close_q;
      REG_WINDOW:       misc_data[3:0]   = window_q;
      REG_STATUS:       misc_data[3:0]   = {fab_out_ready, elastic_running, change_busy, link_active};
      REG_CMD:          misc_data[2:0]   = {cmd_rejected, cmd_done, cmd_pending};
      REG_LANE_GATES:   misc_data        = lane_gates;
      REG_ALARMS:       misc_data[7:0]   = {alarm_sync, alarm_active};
      REG_SB_CORRECTED: misc_data[15:0]  = count_sb_corrected;
      REG_SB_DROPPED:   misc_data[15:0]  = count_sb_dropped;
      REG_NAK_SENT:     misc_data[15:0]  = count_nak_sent;
      REG_NAK_RECEIVED: misc_data[15:0]  = count_nak_received;
      REG_CHANGES:      misc_data[15:0]  = count_changes;
      REG_RESTARTS:     misc_data[15:0]  = count_restarts;
      default:          ;
    endcase
  end

  // Indexed registers, padded to 16 entries
  logic [15:0][31:0] tx_channel_word;
  logic [15:0][31:0] rx_channel_word;
  logic [15:0][15:0] ob_occupancy_word;
  logic [15:0][15:0] ib_occupancy_word;
  logic [15:0][15:0] corrected_word;
  logic [15:0][15:0] uncorrectable_word;

  always_comb begin
    tx_channel_word    = '0;
    rx_channel_word    = '0;
    ob_occupancy_word  = '0;
    ib_occupancy_word  = '0;
    corrected_word     = '0;
    uncorrectable_word = '0;
    for (int c = 0; c < N; c++) begin
      tx_channel_word[c][3:0]   = tx_lane_of[c*LANE_BITS +: LANE_BITS];
      tx_channel_word[c][4]     = tx_open_status[c];
      tx_channel_word[c][5]     = gate_ob[c];
      rx_channel_word[c][3:0]   = rx_lane_of[c*LANE_BITS +: LANE_BITS];
      rx_channel_word[c][4]     = rx_open_status[c];
      rx_channel_word[c][11:8]  = rx_second_lane_of[c*LANE_BITS +: LANE_BITS];
      rx_channel_word[c][12]    = rx_second_valid[c];
      rx_channel_word[c][13]    = ib_drop[c];
      rx_channel_word[c][14]    = gate_ib[c];
      ob_occupancy_word[c]      = ob_occupancy[c*16 +: 16];
      ib_occupancy_word[c]      = ib_occupancy[c*16 +: 16];
      corrected_word[c]         = lane_corrected[c*16 +: 16];
      uncorrectable_word[c]     = lane_uncorrectable[c*16 +: 16];
    end
  end

  logic [GROUPS-1:0][31:0] group_data_q;

  always_ff @(posedge clk) begin
    if (step_access_q) begin
      group_data_q[GROUP_MISC]       <= group_q[GROUP_MISC]       ? misc_data                            : '0;
      group_data_q[GROUP_TX_CHANNEL] <= group_q[GROUP_TX_CHANNEL] ? tx_channel_word[index]               : '0;
      group_data_q[GROUP_RX_CHANNEL] <= group_q[GROUP_RX_CHANNEL] ? rx_channel_word[index]               : '0;
      group_data_q[GROUP_OB_OCC]     <= group_q[GROUP_OB_OCC]     ? {16'd0, ob_occupancy_word[index]}    : '0;
      group_data_q[GROUP_IB_OCC]     <= group_q[GROUP_IB_OCC]     ? {16'd0, ib_occupancy_word[index]}    : '0;
      group_data_q[GROUP_CORRECTED]  <= group_q[GROUP_CORRECTED]  ? {16'd0, corrected_word[index]}       : '0;
      group_data_q[GROUP_UNCORR]     <= group_q[GROUP_UNCORR]     ? {16'd0, uncorrectable_word[index]}   : '0;
    end
  end

  // ----------------------------------------------------------------------
  // Read, second stage
  // ----------------------------------------------------------------------
  // Read data and error are held while the acknowledge is high, and have
  // no reset, so that a core reset cannot change them under the bus side.
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    for (int g = 0; g < GROUPS; g++) begin
      read_data = read_data | group_data_q[g];
    end
  end

  always_ff @(posedge clk) begin
    if (step_read_q) begin
      read_data_q <= read_data;
      error_q     <= fault_q;
    end
  end

endmodule
