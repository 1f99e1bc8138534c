// ======================================================================
// irlc.sv   inter-reticle link throttling controller, top level
// ======================================================================

module irlc
  import irlc_pkg::*;
#(
  parameter int N = 8
) (
  // west edge
  input  logic [N-1:0]           fab_in_valid,
  input  logic [N*FLIT_BITS-1:0] fab_in_data,
  output logic [N-1:0]           fab_in_credit,
  output logic [N-1:0]           fab_in_open,
  output logic [N-1:0]           fab_out_valid,
  output logic [N*FLIT_BITS-1:0] fab_out_data,
  input  logic [N-1:0]           fab_out_credit,
  output logic                   fab_out_ready,

  // east edge
  output logic [N*WORD_BITS-1:0] lnk_tx_data,
  output logic [7:0]             lnk_tx_sb,
  output logic                   tx_clk,
  input  logic [N*WORD_BITS-1:0] lnk_rx_data,
  input  logic [7:0]             lnk_rx_sb,
  input  logic                   rx_clk,

  // south edge
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic [3:0]             droop_alarm,
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------
  logic rx_clk_root;
  logic apb_clk_root;

  irlc_clock_mux u_rx_clk_mux (
    .clk0    (rx_clk),
    .clk1    (core_clk),
    .select  (scan_mode),
    .clk_out (rx_clk_root)
  );

  irlc_clock_mux u_apb_clk_mux (
    .clk0    (apb_clk),
    .clk1    (core_clk),
    .select  (scan_mode),
    .clk_out (apb_clk_root)
  );

  irlc_clock_forward u_tx_clk_fwd (
    .clk_in  (core_clk),
    .clk_out (tx_clk)
  );

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------
  logic core_rst;
  logic rx_rst;
  logic apb_rst;
  logic link_rst_q;
  logic link_clear;

  irlc_reset_sync u_rst_core (
    .clk      (core_clk),
    .rst_n_in (rst_n),
    .rst_out  (core_rst)
  );

  irlc_reset_sync u_rst_rx (
    .clk      (rx_clk_root),
    .rst_n_in (rst_n),
    .rst_out  (rx_rst)
  );

  irlc_reset_sync u_rst_apb (
    .clk      (apb_clk_root),
    .rst_n_in (apb_rst_n),
    .rst_out  (apb_rst)
  );

  // Link reset of the outbound slices, inbound slices and transmit lanes
  always_ff @(posedge core_clk) begin
    link_rst_q <= core_rst || link_clear;
  end

  // ----------------------------------------------------------------------
  // Unit interconnect
  // ----------------------------------------------------------------------
  // outbound slices
  logic [N-1:0]            ob_out_valid;
  logic [N-1:0]            ob_out_marker;
  logic [N*FLIT_BITS-1:0]  ob_out_data;
  logic [N-1:0]            ob_open;
  logic [N-1:0]            ob_send;
  logic [N-1:0]            ob_ack_valid;
  logic [N-1:0]            ob_nak_valid;
  logic [COUNT_BITS-1:0]   ob_count;
  logic [N-1:0]            ob_idle;
  logic [N-1:0]            ob_accept;

  // transmit lanes
  logic [N-1:0]            tx_sel_valid;
  logic [N*LANE_BITS-1:0]  tx_sel_channel;

  // receive lanes and elastic buffer
  logic [1:0]              wr_ptr;
  logic [1:0]              rd_ptr;
  logic                    elastic_running;
  logic [N*2-1:0]          lane_class;
  logic [N*FLIT_BITS-1:0]  lane_data;
  logic [N*16-1:0]         lane_corrected;
  logic [N*16-1:0]         lane_uncorrectable;

  // inbound slices
  logic [N-1:0]            ib_arm_a_valid;
  logic [N*LANE_BITS-1:0]  ib_arm_a_lane;
  logic [N-1:0]            ib_arm_b_valid;
  logic [N*LANE_BITS-1:0]  ib_arm_b_lane;
  logic [N*COUNT_BITS-1:0] ib_delivered_count;
  logic [N*COUNT_BITS-1:0] ib_expected_count;
  logic [N-1:0]            ib_drop;
  logic [N-1:0]            ib_empty;
  logic [N-1:0]            ib_deliver;

  // regional gates
  logic [N-1:0]            gate_ob;
  logic [N-1:0]            gate_ib;
  logic [N-1:0]            gate_tx;
  logic [N-1:0]            gate_rx;
  logic                    gate_open;
  logic [N-1:0]            enable_ob;
  logic [N-1:0]            enable_ib;
  logic [N-1:0]            ob_clocks;
  logic [N-1:0]            ib_clocks;

  // monitor
  logic [3:0]              alarm_sync;
  logic [3:0]              alarm_active;
  logic [N*16-1:0]         ob_occupancy;
  logic [N*16-1:0]         ib_occupancy;

  // configuration and command
  logic                    policy_enable;
  logic [7:0]              alarm_assert;
  logic [15:0]             alarm_release;
  logic [4*N-1:0]          alarm_lanes;
  logic [N-1:0]            force_close;
  logic [3:0]              window;
  logic                    cmd_valid;
  logic [1:0]              cmd_op;
  logic [LANE_BITS-1:0]    cmd_channel;
  logic [LANE_BITS-1:0]    cmd_lane;
  logic                    cmd_pending;
  logic                    cmd_done;
  logic                    cmd_rejected;

  // status
  logic                    link_active;
  logic                    change_busy;
  logic [N-1:0]            tx_open_status;
  logic [N*LANE_BITS-1:0]  tx_lane_of;
  logic [N-1:0]            rx_open_status;
  logic [N*LANE_BITS-1:0]  rx_lane_of;
  logic [N-1:0]            rx_second_valid;
  logic [N*LANE_BITS-1:0]  rx_second_lane_of;
  logic [15:0]             count_sb_corrected;
  logic [15:0]             count_sb_dropped;
  logic [15:0]             count_nak_sent;
  logic [15:0]             count_nak_received;
  logic [15:0]             count_changes;
  logic [15:0]             count_restarts;

  // ----------------------------------------------------------------------
  // Channel stripes
  // ----------------------------------------------------------------------
  for (genvar c = 0; c < N; c++) begin : g_ch
    logic clk_ob;
    logic clk_ib;
    logic clk_tx;
    logic clk_rx;

    // regional gates
    // The monitor's counts share the slice gates and open them for the
    // edges that end a window.
    assign enable_ob[c] = gate_ob[c] | gate_open;
    assign enable_ib[c] = gate_ib[c] | gate_open;

    irlc_clock_gate u_cg_ob (
      .clk     (core_clk),
      .rst     (core_rst),
      .enable  (enable_ob[c]),
      .scan_en (scan_en),
      .gclk    (clk_ob)
    );

    irlc_clock_gate u_cg_ib (
      .clk     (core_clk),
      .rst     (core_rst),
      .enable  (enable_ib[c]),
      .scan_en (scan_en),
      .gclk    (clk_ib)
    );

    irlc_clock_gate u_cg_tx (
      .clk     (core_clk),
      .rst     (core_rst),
      .enable  (gate_tx[c]),
      .scan_en (scan_en),
      .gclk    (clk_tx)
    );

    irlc_clock_gate u_cg_rx (
      .clk     (core_clk),
      .rst     (core_rst),
      .enable  (gate_rx[c]),
      .scan_en (scan_en),
      .gclk    (clk_rx)
    );

    assign ob_clocks[c] = clk_ob;
    assign ib_clocks[c] = clk_ib;

    // A slice event two cycles before a closed gate's edge would be lost
    // to the monitor's counts.
    ob_accept_gated  : assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) !(ob_accept[c] && !enable_ob[c]));
    ib_deliver_gated : assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) !(ib_deliver[c] && !enable_ib[c]));

    // outbound slice of channel c
    irlc_ob_slice u_ob_slice (
      .clk             (clk_ob),
      .rst             (link_rst_q),
      .scan_en         (scan_en),
      .fab_valid       (fab_in_valid[c]),
      .fab_data        (fab_in_data[c*FLIT_BITS +: FLIT_BITS]),
      .fab_credit      (fab_in_credit[c]),
      .fab_open        (fab_in_open[c]),
      .ctl_open        (ob_open[c]),
      .ctl_send        (ob_send[c]),
      .ack_valid       (ob_ack_valid[c]),
      .nak_valid       (ob_nak_valid[c]),
      .ack_count       (ob_count),
      .out_valid       (ob_out_valid[c]),
      .out_marker      (ob_out_marker[c]),
      .out_data        (ob_out_data[c*FLIT_BITS +: FLIT_BITS]),
      .st_accept       (ob_accept[c]),
      .st_idle         (ob_idle[c])
    );

    // inbound slice of channel c
    irlc_ib_slice #(
      .N (N)
    ) u_ib_slice (
      .clk             (clk_ib),
      .clk_free        (core_clk),
      .rst             (link_rst_q),
      .scan_en         (scan_en),
      .rst_credit      (core_rst),
      .lane_class      (lane_class),
      .lane_data       (lane_data),
      .arm_a_valid     (ib_arm_a_valid[c]),
      .arm_a_lane      (ib_arm_a_lane[c*LANE_BITS +: LANE_BITS]),
      .arm_b_valid     (ib_arm_b_valid[c]),
      .arm_b_lane      (ib_arm_b_lane[c*LANE_BITS +: LANE_BITS]),
      .fab_valid       (fab_out_valid[c]),
      .fab_data        (fab_out_data[c*FLIT_BITS +: FLIT_BITS]),
      .fab_credit      (fab_out_credit[c]),
      .fab_ready       (fab_out_ready),
      .delivered_count (ib_delivered_count[c*COUNT_BITS +: COUNT_BITS]),
      .expected_count  (ib_expected_count[c*COUNT_BITS +: COUNT_BITS]),
      .drop            (ib_drop[c]),
      .st_empty        (ib_empty[c]),
      .st_deliver      (ib_deliver[c])
    );

    // transmit lane c
    irlc_tx_lane #(
      .N (N)
    ) u_tx_lane (
      .clk         (clk_tx),
      .rst         (link_rst_q),
      .in_valid    (ob_out_valid),
      .in_marker   (ob_out_marker),
      .in_data     (ob_out_data),
      .sel_valid   (tx_sel_valid[c]),
      .sel_channel (tx_sel_channel[c*LANE_BITS +: LANE_BITS]),
      .lnk_word    (lnk_tx_data[c*WORD_BITS +: WORD_BITS])
    );

    // receive lane c
    irlc_rx_lane u_rx_lane (
      .rx_clk              (rx_clk_root),
      .rx_rst              (rx_rst),
      .lnk_word            (lnk_rx_data[c*WORD_BITS +: WORD_BITS]),
      .wr_ptr              (wr_ptr),
      .clk                 (clk_rx),
      .rst                 (core_rst),
      .rd_ptr              (rd_ptr),
      .out_class           (lane_class[c*2 +: 2]),
      .out_data            (lane_data[c*FLIT_BITS +: FLIT_BITS]),
      .count_corrected     (lane_corrected[c*16 +: 16]),
      .count_uncorrectable (lane_uncorrectable[c*16 +: 16])
    );
  end

  // ----------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------
  irlc_elastic_ctrl u_elastic (
    .rx_clk  (rx_clk_root),
    .rx_rst  (rx_rst),
    .wr_ptr  (wr_ptr),
    .clk     (core_clk),
    .rst     (core_rst),
    .rd_ptr  (rd_ptr),
    .running (elastic_running)
  );

  irlc_throttle #(
    .N (N)
  ) u_throttle (
    .clk                (core_clk),
    .rst                (core_rst),
    .link_clear         (link_clear),
    .elastic_running    (elastic_running),
    .elastic_wr_ptr     (wr_ptr),
    .elastic_rd_ptr     (rd_ptr),
    .rx_clk             (rx_clk_root),
    .rx_rst             (rx_rst),
    .lnk_rx_sb          (lnk_rx_sb),
    .lnk_tx_sb          (lnk_tx_sb),
    .ob_open            (ob_open),
    .ob_send            (ob_send),
    .ob_ack_valid       (ob_ack_valid),
    .ob_nak_valid       (ob_nak_valid),
    .ob_count           (ob_count),
    .ob_idle            (ob_idle),
    .tx_sel_valid       (tx_sel_valid),
    .tx_sel_channel     (tx_sel_channel),
    .ib_arm_a_valid     (ib_arm_a_valid),
    .ib_arm_a_lane      (ib_arm_a_lane),
    .ib_arm_b_valid     (ib_arm_b_valid),
    .ib_arm_b_lane      (ib_arm_b_lane),
    .ib_delivered_count (ib_delivered_count),
    .ib_expected_count  (ib_expected_count),
    .ib_drop            (ib_drop),
    .ib_empty           (ib_empty),
    .fab_out_ready      (fab_out_ready),
    .gate_ob            (gate_ob),
    .gate_ib            (gate_ib),
    .gate_tx            (gate_tx),
    .gate_rx            (gate_rx),
    .alarm_active       (alarm_active),
    .ob_occupancy       (ob_occupancy),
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

  irlc_monitor #(
    .N (N)
  ) u_monitor (
    .clk           (core_clk),
    .clk_ob        (ob_clocks),
    .clk_ib        (ib_clocks),
    .rst           (core_rst),
    .droop_alarm   (droop_alarm),
    .alarm_assert  (alarm_assert),
    .alarm_release (alarm_release),
    .window        (window),
    .st_accept     (ob_accept),
    .st_deliver    (ib_deliver),
    .alarm_sync    (alarm_sync),
    .alarm_active  (alarm_active),
    .gate_open     (gate_open),
    .ob_occupancy  (ob_occupancy),
    .ib_occupancy  (ib_occupancy)
  );

  irlc_apb_regs #(
    .N (N)
  ) u_apb (
    .apb_clk            (apb_clk_root),
    .apb_rst            (apb_rst),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .clk                (core_clk),
    .rst                (core_rst),
    .policy_enable      (policy_enable),
    .alarm_assert       (alarm_assert),
    .alarm_release      (alarm_release),
    .alarm_lanes        (alarm_lanes),
    .force_close        (force_close),
    .window             (window),
    .cmd_valid          (cmd_valid),
    .cmd_op             (cmd_op),
    .cmd_channel        (cmd_channel),
    .cmd_lane           (cmd_lane),
    .cmd_pending        (cmd_pending),
    .cmd_done           (cmd_done),
    .cmd_rejected       (cmd_rejected),
    .link_active        (link_active),
    .change_busy        (change_busy),
    .elastic_running    (elastic_running),
    .fab_out_ready      (fab_out_ready),
    .tx_open_status     (tx_open_status),
    .tx_lane_of         (tx_lane_of),
    .rx_open_status     (rx_open_status),
    .rx_lane_of         (rx_lane_of),
    .rx_second_valid    (rx_second_valid),
    .rx_second_lane_of  (rx_second_lane_of),
    .ib_drop            (ib_drop),
    .gate_ob            (gate_ob),
    .gate_ib            (gate_ib),
    .gate_tx            (gate_tx),
    .gate_rx            (gate_rx),
    .alarm_sync         (alarm_sync),
    .alarm_active       (alarm_active),
    .ob_occupancy       (ob_occupancy),
    .ib_occupancy       (ib_occupancy),
    .lane_corrected     (lane_corrected),
    .lane_uncorrectable (lane_uncorrectable),
    .count_sb_corrected (count_sb_corrected),
    .count_sb_dropped   (count_sb_dropped),
    .count_nak_sent     (count_nak_sent),
    .count_nak_received (count_nak_received),
    .count_changes      (count_changes),
    .count_restarts     (count_restarts)
  );

  // ----------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------
  // Chains are stitched in the layout, which also connects these ports.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

endmodule
