// ======================================================================
// throttle_side.sv   one link side with behavioural slices and lanes
// ======================================================================

module throttle_side
  import irlc_pkg::*;
#(
  parameter int N = 8
) (
  input  logic              clk,
  input  logic              rst,

  // link
  output logic [N-1:0][9:0] lane_out,
  input  logic [N-1:0][9:0] lane_in,
  output logic [7:0]        sb_out,
  input  logic [7:0]        sb_in,

  // test controls
  input  logic              traffic,
  input  logic              policy_enable,
  input  logic [3:0]        alarm_active,
  input  logic [4*N-1:0]    alarm_lanes,
  input  logic [N-1:0]      force_close,
  input  logic              cmd_valid,
  input  logic [1:0]        cmd_op,
  input  logic [3:0]        cmd_channel,
  input  logic [3:0]        cmd_lane,

  // observations
  output int                errors,
  output int                drop_entries,
  output int                delivered_total
);

  // A link word is {kind, count}. A flit carries its own sequence number,
  // so the inbound model checks order, loss and duplication end to end.
  localparam logic [1:0] KIND_IDLE   = 2'd0;
  localparam logic [1:0] KIND_FLIT   = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd2;
  localparam logic [1:0] KIND_ERROR  = 2'd3;

  // ----------------------------------------------------------------------
  // Throttle
  // ----------------------------------------------------------------------
  logic                    link_clear;
  logic                    link_rst;
  logic                    slice_rst;
  logic [1:0]              wr_ptr;
  logic [1:0]              rd_ptr;
  logic                    running;
  logic [N-1:0]            ob_open;
  logic [N-1:0]            ob_send;
  logic [N-1:0]            ob_ack_valid;
  logic [N-1:0]            ob_nak_valid;
  logic [7:0]              ob_count;
  logic [N-1:0]            ob_idle;
  logic [N-1:0]            tx_sel_valid;
  logic [N-1:0][3:0]       tx_sel_channel;
  logic [N-1:0]            arm_a_valid;
  logic [N-1:0][3:0]       arm_a_lane;
  logic [N-1:0]            arm_b_valid;
  logic [N-1:0][3:0]       arm_b_lane;
  logic [N-1:0][7:0]       ib_delivered;
  logic [N-1:0][7:0]       ib_expected;
  logic [N-1:0]            ib_drop;
  logic [N-1:0]            ib_empty;
  logic                    fab_out_ready;
  logic [N-1:0]            gate_ob;
  logic [N-1:0]            gate_ib;
  logic [N-1:0]            gate_tx;
  logic [N-1:0]            gate_rx;
  logic                    cmd_pending;
  logic                    cmd_done;
  logic                    cmd_rejected;
  logic                    link_active;
  logic                    change_busy;
  logic [N-1:0]            tx_open_status;
  logic [N*4-1:0]          tx_lane_of;
  logic [N-1:0]            rx_open_status;
  logic [N*4-1:0]          rx_lane_of;
  logic [N-1:0]            rx_second_valid;
  logic [N*4-1:0]          rx_second_lane_of;
  logic [15:0]             count_sb_corrected;
  logic [15:0]             count_sb_dropped;
  logic [15:0]             count_nak_sent;
  logic [15:0]             count_nak_received;
  logic [15:0]             count_changes;
  logic [15:0]             count_restarts;

  irlc_throttle #(
    .N (N)
  ) u_throttle (
    .clk                (clk),
    .rst                (rst),
    .link_clear         (link_clear),
    .elastic_running    (running),
    .elastic_wr_ptr     (wr_ptr),
    .elastic_rd_ptr     (rd_ptr),
    .rx_clk             (clk),
    .rx_rst             (rst),
    .lnk_rx_sb          (sb_in),
    .lnk_tx_sb          (sb_out),
    .ob_open            (ob_open),
    .ob_send            (ob_send),
    .ob_ack_valid       (ob_ack_valid),
    .ob_nak_valid       (ob_nak_valid),
    .ob_count           (ob_count),
    .ob_idle            (ob_idle),
    .tx_sel_valid       (tx_sel_valid),
    .tx_sel_channel     (tx_sel_channel),
    .ib_arm_a_valid     (arm_a_valid),
    .ib_arm_a_lane      (arm_a_lane),
    .ib_arm_b_valid     (arm_b_valid),
    .ib_arm_b_lane      (arm_b_lane),
    .ib_delivered_count (ib_delivered),
    .ib_expected_count  (ib_expected),
    .ib_drop            (ib_drop),
    .ib_empty           (ib_empty),
    .fab_out_ready      (fab_out_ready),
    .gate_ob            (gate_ob),
    .gate_ib            (gate_ib),
    .gate_tx            (gate_tx),
    .gate_rx            (gate_rx),
    .alarm_active       (alarm_active),
    .ob_occupancy       ('0),
    .policy_enable      (policy_enable),
    .alarm_lanes        (alarm_lanes),
    .force_close        (force_close),
    .cmd_valid          (cmd_valid),
    .cmd_op             (cmd_op),
    .cmd_channel        (cmd_channel),
    .cmd_lane           (cmd_lane),
    .cmd_pending        (cmd_pending),
    .cmd_done           (cmd_done),
    .cmd_rejected       (cmd_rejected),
    .link_active        (link_active),
    .change_busy        (change_busy),
    .tx_open_status     (tx_open_status),
    .tx_lane_of         (tx_lane_of),
    .rx_open_status     (rx_open_status),
    .rx_lane_of         (rx_lane_of),
    .rx_second_valid    (rx_second_valid),
    .rx_second_lane_of  (rx_second_lane_of),
    .count_sb_corrected (count_sb_corrected),
    .count_sb_dropped   (count_sb_dropped),
    .count_nak_sent     (count_nak_sent),
    .count_nak_received (count_nak_received),
    .count_changes      (count_changes),
    .count_restarts     (count_restarts)
  );

  // ----------------------------------------------------------------------
  // Link reset, elastic pointers, gate wrappers
  // ----------------------------------------------------------------------
  logic [N-1:0] enable_ob;
  logic [N-1:0] enable_ib;
  logic [N-1:0] enable_tx;
  logic [N-1:0] enable_rx;
  int           run_wait;

  always_ff @(posedge clk) begin
    link_rst <= rst || link_clear;
    if (rst) begin
      wr_ptr   <= '0;
      running  <= 1'b0;
      run_wait <= 0;
    end else begin
      wr_ptr   <= wr_ptr + 1'b1;
      run_wait <= run_wait + 1;
      if (run_wait == 6) running <= 1'b1;
    end
    if (rst) begin
      enable_ob <= '1;
      enable_ib <= '1;
      enable_tx <= '1;
      enable_rx <= '1;
    end else begin
      enable_ob <= gate_ob;
      enable_ib <= gate_ib;
      enable_tx <= gate_tx;
      enable_rx <= gate_rx;
    end
  end

  assign rd_ptr    = wr_ptr - 2'd2;
  assign slice_rst = rst || link_rst;

  // ----------------------------------------------------------------------
  // Input registers of the stripes
  // ----------------------------------------------------------------------
  // Each slice and lane registers the throttle's levels on its own clock.
  logic [N-1:0]      slice_open;
  logic [N-1:0]      slice_send;
  logic [N-1:0]      lane_sel_valid;
  logic [N-1:0][3:0] lane_sel_channel;
  logic [N-1:0]      taken_a_valid;
  logic [N-1:0][3:0] taken_a_lane;
  logic [N-1:0]      taken_b_valid;
  logic [N-1:0][3:0] taken_b_lane;

  always_ff @(posedge clk) begin
    for (int c = 0; c < N; c++) begin
      if (slice_rst) begin
        slice_open[c]     <= 1'b0;
        slice_send[c]     <= 1'b0;
        lane_sel_valid[c] <= 1'b0;
        taken_a_valid[c]  <= 1'b0;
        taken_b_valid[c]  <= 1'b0;
      end else begin
        if (enable_ob[c]) begin
          slice_open[c] <= ob_open[c];
          slice_send[c] <= ob_send[c];
        end
        if (enable_tx[c]) begin
          lane_sel_valid[c]   <= tx_sel_valid[c];
          lane_sel_channel[c] <= tx_sel_channel[c];
        end
        if (enable_ib[c]) begin
          taken_a_valid[c] <= arm_a_valid[c];
          taken_a_lane[c]  <= arm_a_lane[c];
          taken_b_valid[c] <= arm_b_valid[c];
          taken_b_lane[c]  <= arm_b_lane[c];
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Fabric and outbound slices
  // ----------------------------------------------------------------------
  logic [N-1:0]      fab_valid;
  logic [N-1:0]      fab_open;
  logic [N-1:0]      fab_credit;
  int                fab_credits [N];
  int                fab_low [N];
  logic [N-1:0]      o1_valid;
  logic [N-1:0][7:0] written;
  logic [N-1:0][7:0] sent;
  logic [N-1:0][7:0] acked;
  logic [N-1:0]      marker_due;
  logic [N-1:0]      send_seen;
  int                owed [N];
  int                closed_cycles [N];
  logic [N-1:0][9:0] o2;

  logic [N-1:0] offer;

  always_ff @(posedge clk) begin
    offer <= N'($urandom);
  end

  always_comb begin
    for (int c = 0; c < N; c++) begin
      fab_valid[c] = traffic && offer[c] && fab_credits[c] > 0 && (fab_open[c] || fab_low[c] < 4);
    end
  end

  // fabric credits
  always_ff @(posedge clk) begin
    for (int c = 0; c < N; c++) begin
      if (slice_rst) begin
        fab_credits[c] = 0;
        fab_low[c]     = 4;
      end else begin
        fab_credits[c] = fab_credits[c] + int'(fab_credit[c]) - int'(fab_valid[c]);
        fab_low[c]     = fab_open[c] ? 0 : fab_low[c] < 4 ? fab_low[c] + 1 : 4;
        if (fab_low[c] == 4) fab_credits[c] = 0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < N; c++) begin
      logic [7:0] written_next;
      logic [7:0] distance;
      if (slice_rst) begin
        o1_valid[c]      <= 1'b0;
        written[c]       = '0;
        sent[c]          = '0;
        acked[c]         = '0;
        marker_due[c]    = 1'b0;
        send_seen[c]     <= 1'b0;
        fab_open[c]      <= 1'b0;
        fab_credit[c]    <= 1'b0;
        owed[c]          = 0;
        closed_cycles[c] = 8;
        o2[c]            <= '0;
      end else if (enable_ob[c]) begin
        o1_valid[c]  <= fab_valid[c];
        written_next = written[c] + 8'(o1_valid[c]);
        if (ob_ack_valid[c] && 8'(ob_count - acked[c]) <= 8'(written[c] - acked[c])) begin
          distance = ob_count - acked[c];
          acked[c] = ob_count;
          if (fab_open[c]) owed[c] = owed[c] + int'(distance);
        end
        if (ob_nak_valid[c] && 8'(ob_count - acked[c]) <= 8'(written[c] - acked[c])) begin
          sent[c]       = ob_count;
          marker_due[c] = 1'b1;
        end
        send_seen[c] <= slice_send[c];
        if (slice_send[c] && !send_seen[c]) marker_due[c] = 1'b1;
        if (!slice_send[c]) begin
          o2[c] <= '0;
        end else if (marker_due[c]) begin
          o2[c]         <= {KIND_MARKER, sent[c]};
          marker_due[c] = 1'b0;
        end else if (sent[c] != written_next) begin
          o2[c]   <= {KIND_FLIT, sent[c]};
          sent[c] = sent[c] + 1'b1;
        end else begin
          o2[c] <= '0;
        end
        written[c] = written_next;
        fab_credit[c] <= 1'b0;
        if (!slice_open[c]) begin
          fab_open[c] <= 1'b0;
          owed[c]     = 0;
        end else if (!fab_open[c] && slice_send[c] && sent[c] == written[c] && !marker_due[c]) begin
          fab_open[c] <= 1'b1;
          owed[c]     = 128 - int'(8'(written[c] - acked[c]));
        end else if (fab_open[c] && owed[c] > 0) begin
          fab_credit[c] <= 1'b1;
          owed[c]       = owed[c] - 1;
        end
        closed_cycles[c] = fab_open[c] ? 0 : closed_cycles[c] < 8 ? closed_cycles[c] + 1 : 8;
      end else if (fab_valid[c]) begin
        $error("flit offered to gated outbound slice %0d", c);
        errors = errors + 1;
      end
    end
  end

  // status, registered on the slice's clock
  always_ff @(posedge clk) begin
    for (int c = 0; c < N; c++) begin
      if (slice_rst) begin
        ob_idle[c] <= 1'b0;
      end else if (enable_ob[c]) begin
        ob_idle[c] <= !slice_open[c] && !fab_open[c] && acked[c] == sent[c] &&
                      closed_cycles[c] >= 8 && !o1_valid[c] && o2[c][9:8] == KIND_IDLE;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Transmit lanes
  // ----------------------------------------------------------------------
  logic [N-1:0][9:0] o3;
  logic [N-1:0][9:0] o4;

  always_ff @(posedge clk) begin
    for (int l = 0; l < N; l++) begin
      if (slice_rst) begin
        o3[l] <= '0;
        o4[l] <= '0;
      end else if (enable_tx[l]) begin
        o3[l] <= lane_sel_valid[l] ? o2[lane_sel_channel[l]] : '0;
        o4[l] <= o3[l];
      end else if (o4[l] != '0) begin
        $error("gated transmit lane %0d holds a word", l);
        errors = errors + 1;
      end
    end
  end

  assign lane_out = o4;

  // every word of O2 leaves on exactly one lane, except in a restart
  always_ff @(posedge clk) begin
    if (!slice_rst && !link_clear) begin
      for (int c = 0; c < N; c++) begin
        int takers;
        takers = 0;
        for (int l = 0; l < N; l++) begin
          if (lane_sel_valid[l] && lane_sel_channel[l] == 4'(c) && enable_tx[l]) takers++;
        end
        if (takers > 1 || (o2[c] != '0 && takers != 1)) begin
          $error("channel %0d word taken by %0d lanes", c, takers);
          errors = errors + 1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Ordering rules between the throttle's outputs
  // ----------------------------------------------------------------------
  int           send_low_cycles [N];
  int           unmapped_cycles [N];
  logic [N-1:0] sel_valid_q;
  logic [N-1:0] gate_tx_q;

  always_ff @(posedge clk) begin
    sel_valid_q <= tx_sel_valid;
    gate_tx_q   <= gate_tx;
    for (int c = 0; c < N; c++) begin
      send_low_cycles[c] <= ob_send[c] ? 0 : send_low_cycles[c] + 1;
    end
    for (int l = 0; l < N; l++) begin
      unmapped_cycles[l] <= tx_sel_valid[l] ? 0 : unmapped_cycles[l] + 1;
    end
    if (!slice_rst && !link_clear && u_throttle.opened) begin
      for (int c = 0; c < N; c++) begin
        int takers;
        takers = 0;
        for (int l = 0; l < N; l++) begin
          if (tx_sel_valid[l] && tx_sel_channel[l] == 4'(c)) takers++;
        end
        if (ob_send[c] && takers != 1) begin
          $error("channel %0d sends on %0d lanes", c, takers);
          errors = errors + 1;
        end
      end
      for (int l = 0; l < N; l++) begin
        int channel;
        bit moved;
        channel = int'(tx_sel_channel[l]);
        moved   = 1'b0;
        for (int k = 0; k < N; k++) begin
          if (k != l && tx_sel_valid[k] && !sel_valid_q[k] && tx_sel_channel[k] == tx_sel_channel[l]) moved = 1'b1;
        end
        if (sel_valid_q[l] && !tx_sel_valid[l] && !moved && send_low_cycles[channel] < 2) begin
          $error("lane %0d unmapped %0d cycles after channel %0d stopped sending", l, send_low_cycles[channel], channel);
          errors = errors + 1;
        end
        if (gate_tx_q[l] && !gate_tx[l] && unmapped_cycles[l] < 2) begin
          $error("lane %0d gated %0d cycles after it was unmapped", l, unmapped_cycles[l]);
          errors = errors + 1;
        end
      end
    end
  end

  // A link restart resets the slices for at least 8 cycles, so that flits
  // of the fabric's window after fab_in_open falls are discarded.
  int clear_cycles = 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_cycles <= 0;
    end else if (link_clear) begin
      clear_cycles <= clear_cycles + 1;
    end else begin
      clear_cycles <= 0;
      if (clear_cycles > 0 && clear_cycles < 8) begin
        $error("link_clear high for %0d cycles, 8 needed", clear_cycles);
        errors = errors + 1;
      end
    end
  end

  // a GRANT of a MOVE leaves only once the channel takes the new lane
  always_ff @(posedge clk) begin
    if (u_throttle.slot_valid && u_throttle.opened && u_throttle.slot_grant && u_throttle.slot_grant_op == OP_MOVE) begin
      int channel;
      channel = int'(u_throttle.slot_index);
      if (!(arm_a_valid[channel] && arm_a_lane[channel] == u_throttle.slot_grant_lane) &&
          !(arm_b_valid[channel] && arm_b_lane[channel] == u_throttle.slot_grant_lane)) begin
        $error("GRANT of MOVE to lane %0d for channel %0d before the lane is armed", u_throttle.slot_grant_lane, channel);
        errors = errors + 1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Receive lanes
  // ----------------------------------------------------------------------
  logic [N-1:0][9:0]      capture;
  logic [N-1:0][3:0][9:0] entry;
  logic [N-1:0][9:0]      i1;
  logic [N-1:0][9:0]      i2;
  logic [N-1:0][9:0]      i3;

  always_ff @(posedge clk) begin
    for (int l = 0; l < N; l++) begin
      capture[l]        <= lane_in[l];
      entry[l][wr_ptr]  <= capture[l];
      if (rst) begin
        i1[l] <= '0;
        i2[l] <= '0;
        i3[l] <= '0;
      end else if (enable_rx[l]) begin
        i1[l] <= entry[l][rd_ptr];
        i2[l] <= i1[l];
        i3[l] <= i2[l];
      end else begin
        // contents of a stopped region are not to be trusted
        i1[l] <= {KIND_ERROR, 8'hEE};
        i2[l] <= {KIND_ERROR, 8'hEE};
        i3[l] <= {KIND_ERROR, 8'hEE};
      end
    end
  end

  // ----------------------------------------------------------------------
  // Inbound slices
  // ----------------------------------------------------------------------
  logic [N-1:0][9:0] i4;
  logic [N-1:0][7:0] incoming;
  logic [N-1:0][7:0] expected;
  logic [N-1:0][7:0] delivered_q;
  logic [N-1:0]      dropping;

  always_ff @(posedge clk) begin
    for (int c = 0; c < N; c++) begin
      logic [9:0] a;
      logic [9:0] b;
      logic [7:0] ahead;
      a = i3[taken_a_lane[c]];
      b = i3[taken_b_lane[c]];
      if (slice_rst) begin
        i4[c]          <= '0;
        incoming[c]    <= '0;
        expected[c]    <= '0;
        delivered_q[c] <= '0;
        dropping[c]    <= 1'b0;
      end else if (enable_ib[c]) begin
        if (taken_b_valid[c] && !taken_a_valid[c]) begin
          $error("channel %0d armed on lane b alone", c);
          errors = errors + 1;
        end
        if (taken_a_valid[c] && taken_b_valid[c]) begin
          if (a[9:8] != KIND_IDLE && b[9:8] != KIND_IDLE) i4[c] <= {KIND_ERROR, 8'h00};
          else i4[c] <= a[9:8] != KIND_IDLE ? a : b;
        end else if (taken_a_valid[c]) begin
          i4[c] <= a;
        end else begin
          i4[c] <= '0;
        end
        delivered_q[c] <= expected[c];
        ahead = i4[c][7:0] - expected[c];
        case (i4[c][9:8])
          KIND_FLIT: begin
            if (!dropping[c]) begin
              if (i4[c][7:0] != incoming[c]) begin
                $error("channel %0d flit %0d where %0d was due", c, i4[c][7:0], incoming[c]);
                errors = errors + 1;
              end
              if (incoming[c] == expected[c]) begin
                expected[c] <= expected[c] + 1'b1;
                incoming[c] <= incoming[c] + 1'b1;
                delivered_total = delivered_total + 1;
              end else if (8'(incoming[c] - expected[c]) >= 8'd128) begin
                incoming[c] <= incoming[c] + 1'b1;
              end else begin
                dropping[c] <= 1'b1;
                drop_entries = drop_entries + 1;
              end
            end
          end
          KIND_MARKER: begin
            if (ahead == 8'd0 || ahead >= 8'd128) begin
              incoming[c] <= i4[c][7:0];
              dropping[c] <= 1'b0;
            end else begin
              if (!dropping[c]) drop_entries = drop_entries + 1;
              dropping[c] <= 1'b1;
            end
          end
          KIND_ERROR: begin
            if (!dropping[c]) drop_entries = drop_entries + 1;
            dropping[c] <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int c = 0; c < N; c++) begin
      ib_delivered[c] = delivered_q[c];
      ib_expected[c]  = expected[c];
      ib_drop[c]      = dropping[c];
    end
  end

  // st_empty, registered on the ungated clock
  always_ff @(posedge clk) begin
    for (int c = 0; c < N; c++) begin
      ib_empty[c] <= slice_rst || i4[c] == '0;
    end
  end

  initial begin
    errors          = 0;
    drop_entries    = 0;
    delivered_total = 0;
  end

endmodule
