// ======================================================================
// irlc_throttle.sv   channel maps, changes, policy and gate enables
// ======================================================================

module irlc_throttle
  import irlc_pkg::*;
#(
  parameter int N = 8
) (
  input  logic                    clk,             // ungated core clock
  input  logic                    rst,             // core reset, synchronous
  output logic                    link_clear,      // registered, link restart

  // elastic buffer
  input  logic                    elastic_running,
  input  logic [1:0]              elastic_wr_ptr,  // rx_clk domain
  input  logic [1:0]              elastic_rd_ptr,

  // sideband pins, through irlc_sideband inside
  input  logic                    rx_clk,
  input  logic                    rx_rst,
  input  logic [7:0]              lnk_rx_sb,
  output logic [7:0]              lnk_tx_sb,

  // outbound slices
  output logic [N-1:0]            ob_open,
  output logic [N-1:0]            ob_send,
  output logic [N-1:0]            ob_ack_valid,
  output logic [N-1:0]            ob_nak_valid,
  output logic [COUNT_BITS-1:0]   ob_count,
  input  logic [N-1:0]            ob_idle,

  // transmit lanes
  output logic [N-1:0]            tx_sel_valid,
  output logic [N*LANE_BITS-1:0]  tx_sel_channel,

  // inbound slices
  output logic [N-1:0]            ib_arm_a_valid,
  output logic [N*LANE_BITS-1:0]  ib_arm_a_lane,
  output logic [N-1:0]            ib_arm_b_valid,
  output logic [N*LANE_BITS-1:0]  ib_arm_b_lane,
  input  logic [N*COUNT_BITS-1:0] ib_delivered_count,
  input  logic [N*COUNT_BITS-1:0] ib_expected_count,
  input  logic [N-1:0]            ib_drop,
  input  logic [N-1:0]            ib_empty,
  output logic                    fab_out_ready,

  // next enables of the regional gates
  output logic [N-1:0]            gate_ob,
  output logic [N-1:0]            gate_ib,
  output logic [N-1:0]            gate_tx,
  output logic [N-1:0]            gate_rx,

  // policy
  input  logic [3:0]              alarm_active,
  input  logic [N*16-1:0]         ob_occupancy,
  input  logic                    policy_enable,
  input  logic [4*N-1:0]          alarm_lanes,
  input  logic [N-1:0]            force_close,

  // software command
  input  logic                    cmd_valid,       // one-cycle pulse on a CMD write
  input  logic [1:0]              cmd_op,
  input  logic [LANE_BITS-1:0]    cmd_channel,
  input  logic [LANE_BITS-1:0]    cmd_lane,
  output logic                    cmd_pending,
  output logic                    cmd_done,
  output logic                    cmd_rejected,

  // status
  output logic                    link_active,
  output logic                    change_busy,
  output logic [N-1:0]            tx_open_status,
  output logic [N*LANE_BITS-1:0]  tx_lane_of,
  output logic [N-1:0]            rx_open_status,
  output logic [N*LANE_BITS-1:0]  rx_lane_of,
  output logic [N-1:0]            rx_second_valid,
  output logic [N*LANE_BITS-1:0]  rx_second_lane_of,
  output logic [15:0]             count_sb_corrected,
  output logic [15:0]             count_sb_dropped,
  output logic [15:0]             count_nak_sent,
  output logic [15:0]             count_nak_received,
  output logic [15:0]             count_changes,
  output logic [15:0]             count_restarts
);

  localparam int OPEN_DELAY    = 4 * N;
  localparam int SETTLE_CYCLES = 4 * N + 8;
  localparam int CLEAR_CYCLES  = 8;
  localparam int WARM_CYCLES   = 4;
  localparam int OPEN_BITS     = $clog2(OPEN_DELAY);
  localparam int SETTLE_BITS   = $clog2(SETTLE_CYCLES + 1);

  localparam logic [1:0] KIND_MOVE  = 2'd0;
  localparam logic [1:0] KIND_OPEN  = 2'd1;
  localparam logic [1:0] KIND_CLOSE = 2'd2;

  // ----------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------
  function automatic logic pick_bit(input logic [N-1:0]       vector,
                                    input logic [LANE_BITS-1:0] index);
    logic value;
    value = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (LANE_BITS'(i) == index) value = vector[i];
    end
    return value;
  endfunction

  function automatic logic [LANE_BITS-1:0] pick_lane(input logic [N-1:0][LANE_BITS-1:0] entries,
                                                     input logic [LANE_BITS-1:0]        index);
    logic [LANE_BITS-1:0] value;
    value = '0;
    for (int i = 0; i < N; i++) begin
      if (LANE_BITS'(i) == index) value = entries[i];
    end
    return value;
  endfunction

  function automatic logic [COUNT_BITS-1:0] select_count(input logic [N*COUNT_BITS-1:0] counts,
                                                         input logic [N-1:0]            select);
    logic [COUNT_BITS-1:0] value;
    value = '0;
    for (int i = 0; i < N; i++) begin
      value = value | (counts[i*COUNT_BITS +: COUNT_BITS] & {COUNT_BITS{select[i]}});
    end
    return value;
  endfunction

  function automatic logic [LANE_BITS-1:0] lowest_index(input logic [N-1:0] vector);
    logic [LANE_BITS-1:0] index;
    index = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (vector[i]) index = LANE_BITS'(i);
    end
    return index;
  endfunction

  function automatic logic [N-1:0] one_hot(input logic [LANE_BITS-1:0] index);
    logic [N-1:0] vector;
    for (int i = 0; i < N; i++) begin
      vector[i] = LANE_BITS'(i) == index;
    end
    return vector;
  endfunction

  function automatic logic [15:0] saturate_increment(input logic [15:0] value);
    return value == 16'hFFFF ? value : value + 1'b1;
  endfunction

  // ----------------------------------------------------------------------
  // Slice input register
  // ----------------------------------------------------------------------
  // Slice status and counts cross the block from the stripes, where they
  // leave a flop, and are registered again here. The gate enables allow
  // for the two cycles of age.
  logic [N-1:0]            idle_q;
  logic [N-1:0]            empty_q;
  logic [N-1:0]            drop_q;
  logic [N*COUNT_BITS-1:0] delivered_q;
  logic [N*COUNT_BITS-1:0] expected_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q         <= '0;
      empty_q        <= '1;
      drop_q         <= '0;
      delivered_q    <= '0;
      expected_q     <= '0;
    end else begin
      idle_q         <= ob_idle;
      empty_q        <= ib_empty;
      drop_q         <= ib_drop;
      delivered_q    <= ib_delivered_count;
      expected_q     <= ib_expected_count;
    end
  end

  // ----------------------------------------------------------------------
  // Sideband
  // ----------------------------------------------------------------------
  logic                 tx_prepare;
  logic [LANE_BITS-1:0] tx_slot;
  logic [N-1:0]         tx_slot_select;
  logic                 tx_request_frame;
  logic [10:0]          tx_payload;
  logic                 active;
  logic                 rx_lock;
  logic                 rx_shifted;
  logic                 rx_valid;
  logic [LANE_BITS-1:0] rx_slot;
  logic [2:0]           rx_opcode;
  logic [7:0]           rx_argument;
  logic                 rx_dropped;

  irlc_sideband #(
    .N (N)
  ) u_sideband (
    .clk              (clk),
    .rst              (rst),
    .tx_prepare       (tx_prepare),
    .tx_slot          (tx_slot),
    .tx_slot_select   (tx_slot_select),
    .tx_request_frame (tx_request_frame),
    .tx_payload       (tx_payload),
    .lnk_tx_sb        (lnk_tx_sb),
    .rx_clk           (rx_clk),
    .rx_rst           (rx_rst),
    .lnk_rx_sb        (lnk_rx_sb),
    .wr_ptr           (elastic_wr_ptr),
    .rd_ptr           (elastic_rd_ptr),
    .running          (elastic_running),
    .relock           (!active),
    .link_clear       (link_clear),
    .rx_lock          (rx_lock),
    .rx_shifted       (rx_shifted),
    .rx_valid         (rx_valid),
    .rx_slot          (rx_slot),
    .rx_opcode        (rx_opcode),
    .rx_argument      (rx_argument),
    .rx_dropped       (rx_dropped),
    .count_corrected  (count_sb_corrected),
    .count_dropped    (count_sb_dropped)
  );

  // received messages
  logic rx_good;
  logic rx_train;
  logic rx_ack;
  logic rx_nak;
  logic rx_grant;
  logic rx_request;

  assign rx_good    = rx_valid && !rx_dropped;
  assign rx_train   = rx_good && rx_opcode == OP_TRAIN;
  assign rx_ack     = rx_good && rx_opcode == OP_ACK;
  assign rx_nak     = rx_good && rx_opcode == OP_NAK;
  assign rx_grant   = rx_good && rx_opcode == OP_GRANT;
  assign rx_request = rx_good && (rx_opcode == OP_MOVE || rx_opcode == OP_CLOSE || rx_opcode == OP_DONE);

  // ----------------------------------------------------------------------
  // Link state
  // ----------------------------------------------------------------------
  logic                 train_seen;
  logic                 opened;
  logic [OPEN_BITS-1:0] open_timer;
  logic [2:0]           clear_timer;
  logic [1:0]           drop_run;
  logic                 restart;
  logic                 become_active;
  logic                 open_now;
  logic                 gates_forced;

  // link_clear stays high for CLEAR_CYCLES so that the link reset, which
  // the top registers once more, outlasts the fabric's four-cycle window
  // after fab_in_open falls and reaches every region through its gate.
  assign restart       = active && ((rx_train && !rx_argument[7]) ||
                                    (rx_valid && rx_dropped && drop_run == 2'd3) ||
                                    rx_shifted);
  assign become_active = !active && !link_clear && train_seen && rx_good && (rx_opcode != OP_TRAIN || rx_argument[7]);
  assign open_now      = active && !opened && open_timer == OPEN_BITS'(OPEN_DELAY - 1);
  assign gates_forced  = restart || link_clear || !opened;

  always_ff @(posedge clk) begin
    if (rst) begin
      train_seen  <= 1'b0;
      active      <= 1'b0;
      opened      <= 1'b0;
      open_timer  <= '0;
      clear_timer <= '0;
      link_clear  <= 1'b0;
      drop_run    <= '0;
    end else if (restart) begin
      train_seen  <= 1'b0;
      active      <= 1'b0;
      opened      <= 1'b0;
      open_timer  <= '0;
      clear_timer <= 3'(CLEAR_CYCLES - 1);
      link_clear  <= 1'b1;
      drop_run    <= '0;
    end else begin
      if (rx_lock) begin
        train_seen <= 1'b1;
      end
      if (become_active) begin
        active <= 1'b1;
      end
      if (open_now) begin
        opened <= 1'b1;
      end
      if (active && !opened) begin
        open_timer <= open_timer + 1'b1;
      end
      if (clear_timer != 3'd0) begin
        clear_timer <= clear_timer - 1'b1;
      end
      link_clear <= clear_timer != 3'd0;
      if (rx_valid) begin
        drop_run <= !rx_dropped ? 2'd0 : drop_run == 2'd3 ? 2'd3 : drop_run + 1'b1;
      end
    end
  end

  assign link_active = active;

  // ----------------------------------------------------------------------
  // Outbound maps and change sequencer
  // ----------------------------------------------------------------------
  typedef enum logic [2:0] {
    CHANGE_IDLE,
    CHANGE_ASK_MOVE,
    CHANGE_SWITCH_DRAIN,
    CHANGE_ASK_DONE,
    CHANGE_CLOSE_DRAIN,
    CHANGE_ASK_CLOSE
  } change_state_t;

  logic [N-1:0]                tx_open;
  logic [N-1:0][LANE_BITS-1:0] tx_lane;
  logic [N-1:0]                sel_valid;
  logic [N-1:0][LANE_BITS-1:0] sel_channel;

  change_state_t        change_state;
  logic [1:0]           change_kind;
  logic [LANE_BITS-1:0] change_channel;
  logic [LANE_BITS-1:0] change_lane_new;
  logic [LANE_BITS-1:0] change_lane_old;
  logic [2:0]           change_timer;
  logic                 change_asking;
  logic [2:0]           change_ask_op;
  logic [LANE_BITS-1:0] change_ask_lane;
  logic                 change_end;
  logic                 grant_hit;

  logic                 start_valid;
  logic [1:0]           start_kind;
  logic [LANE_BITS-1:0] start_channel;
  logic [LANE_BITS-1:0] start_lane;

  assign change_asking   = change_state == CHANGE_ASK_MOVE ||
                           change_state == CHANGE_ASK_DONE ||
                           change_state == CHANGE_ASK_CLOSE;
  assign change_ask_op   = change_state == CHANGE_ASK_CLOSE ? OP_CLOSE :
                           change_state == CHANGE_ASK_DONE  ? OP_DONE  : OP_MOVE;
  assign change_ask_lane = change_state == CHANGE_ASK_CLOSE ? '0 : change_lane_new;
  assign change_end      = grant_hit && (change_state == CHANGE_ASK_DONE ||
                                         change_state == CHANGE_ASK_CLOSE ||
                                         (change_state == CHANGE_ASK_MOVE && change_kind == KIND_OPEN));

  // GRANT of the request in progress
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      grant_hit <= 1'b0;
    end else begin
      grant_hit <= opened &&
                   change_asking &&
                   rx_grant &&
                   rx_slot == change_channel &&
                   rx_argument[6:4] == change_ask_op &&
                   rx_argument[3:0] == change_ask_lane;
    end
  end

  // A close drops ob_send, unmaps the lane three cycles later and keeps
  // the lane's gate open until it has sent idle, so the last word of the
  // channel always leaves. A move switches both lanes' selects at once.
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      change_state    <= CHANGE_IDLE;
      change_kind     <= KIND_MOVE;
      change_channel  <= '0;
      change_lane_new <= '0;
      change_lane_old <= '0;
      change_timer    <= '0;
      for (int c = 0; c < N; c++) begin
        tx_open[c] <= 1'b0;
        tx_lane[c] <= LANE_BITS'(c);
        ob_open[c] <= 1'b0;
        ob_send[c] <= 1'b0;
      end
      for (int l = 0; l < N; l++) begin
        sel_valid[l]   <= 1'b0;
        sel_channel[l] <= LANE_BITS'(l);
      end
    end else if (open_now) begin
      change_state <= CHANGE_IDLE;
      for (int c = 0; c < N; c++) begin
        tx_open[c] <= 1'b1;
        tx_lane[c] <= LANE_BITS'(c);
        ob_open[c] <= 1'b1;
        ob_send[c] <= 1'b1;
      end
      for (int l = 0; l < N; l++) begin
        sel_valid[l]   <= 1'b1;
        sel_channel[l] <= LANE_BITS'(l);
      end
    end else begin
      case (change_state)
        CHANGE_IDLE: begin
          if (start_valid) begin
            change_kind     <= start_kind;
            change_channel  <= start_channel;
            change_lane_new <= start_lane;
            change_lane_old <= pick_lane(tx_lane, start_channel);
            change_timer    <= '0;
            if (start_kind == KIND_CLOSE) begin
              change_state <= CHANGE_CLOSE_DRAIN;
              for (int c = 0; c < N; c++) begin
                if (LANE_BITS'(c) == start_channel) begin
                  tx_open[c] <= 1'b0;
                  ob_open[c] <= 1'b0;
                  ob_send[c] <= 1'b0;
                end
              end
            end else begin
              change_state <= CHANGE_ASK_MOVE;
            end
          end
        end

        CHANGE_ASK_MOVE: begin
          if (grant_hit) begin
            for (int l = 0; l < N; l++) begin
              if (LANE_BITS'(l) == change_lane_new) begin
                sel_valid[l]   <= 1'b1;
                sel_channel[l] <= change_channel;
              end else if (LANE_BITS'(l) == change_lane_old && change_kind == KIND_MOVE) begin
                sel_valid[l]   <= 1'b0;
              end
            end
            for (int c = 0; c < N; c++) begin
              if (LANE_BITS'(c) == change_channel) begin
                tx_lane[c] <= change_lane_new;
                if (change_kind == KIND_OPEN) begin
                  tx_open[c] <= 1'b1;
                  ob_open[c] <= 1'b1;
                  ob_send[c] <= 1'b1;
                end
              end
            end
            change_timer <= '0;
            change_state <= change_kind == KIND_OPEN ? CHANGE_IDLE : CHANGE_SWITCH_DRAIN;
          end
        end

        CHANGE_SWITCH_DRAIN: begin
          change_timer <= change_timer + 1'b1;
          if (change_timer == 3'd1) begin
            change_state <= CHANGE_ASK_DONE;
          end
        end

        CHANGE_CLOSE_DRAIN: begin
          change_timer <= change_timer + 1'b1;
          if (change_timer == 3'd2) begin
            for (int l = 0; l < N; l++) begin
              if (LANE_BITS'(l) == change_lane_old) begin
                sel_valid[l] <= 1'b0;
              end
            end
          end
          if (change_timer == 3'd4) begin
            change_state <= CHANGE_ASK_CLOSE;
          end
        end

        CHANGE_ASK_DONE,
        CHANGE_ASK_CLOSE: begin
          if (grant_hit) begin
            change_state <= CHANGE_IDLE;
          end
        end

        default: begin
          change_state <= CHANGE_IDLE;
        end
      endcase
    end
  end

  assign tx_sel_valid   = sel_valid;
  assign tx_sel_channel = sel_channel;
  assign tx_open_status = tx_open;
  assign tx_lane_of     = tx_lane;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      change_busy <= 1'b0;
    end else begin
      change_busy <= start_valid || (change_state != CHANGE_IDLE && !change_end);
    end
  end

  // ----------------------------------------------------------------------
  // Software command
  // ----------------------------------------------------------------------
  logic [1:0]             command_op;
  logic [LANE_BITS-1:0]   command_channel;
  logic [LANE_BITS-1:0]   command_lane;
  logic [1:0]             command_age;
  logic                   command_running;
  logic                   check_channel_in;
  logic                   check_channel_open;
  logic                   check_lane_free;
  logic                   command_ok;
  logic                   take_allowed;
  logic                   take_command;
  logic                   take_policy;
  logic [SETTLE_BITS-1:0] settle_count;

  // checks of the pending command, one cycle behind the maps
  always_ff @(posedge clk) begin
    if (rst) begin
      check_channel_in   <= 1'b0;
      check_channel_open <= 1'b0;
      check_lane_free    <= 1'b0;
    end else begin
      check_channel_in   <= 32'(command_channel) < N;
      check_channel_open <= 32'(command_channel) < N && pick_bit(tx_open, command_channel);
      check_lane_free    <= 32'(command_lane) < N && !pick_bit(sel_valid, command_lane);
    end
  end

  assign command_ok = (command_op == 2'd1 && check_channel_in && check_lane_free) ||
                      (command_op == 2'd2 && check_channel_open);

  // A new change waits until the maps, the checks and the policy
  // pipeline have settled after the last one.
  always_ff @(posedge clk) begin
    if (rst || restart || !opened || start_valid || change_state != CHANGE_IDLE) begin
      settle_count <= SETTLE_BITS'(SETTLE_CYCLES);
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  assign take_allowed = opened && !restart && change_state == CHANGE_IDLE && !start_valid && settle_count == '0;
  assign take_command = take_allowed && cmd_pending && command_age[1] && !cmd_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_pending     <= 1'b0;
      cmd_done        <= 1'b0;
      cmd_rejected    <= 1'b0;
      command_op      <= '0;
      command_channel <= '0;
      command_lane    <= '0;
      command_age     <= '0;
      command_running <= 1'b0;
    end else if (cmd_valid) begin
      cmd_pending     <= cmd_op == 2'd1 || cmd_op == 2'd2;
      cmd_done        <= 1'b0;
      cmd_rejected    <= 1'b0;
      command_op      <= cmd_op;
      command_channel <= cmd_channel;
      command_lane    <= cmd_lane;
      command_age     <= '0;
      command_running <= 1'b0;
    end else begin
      command_age <= {command_age[0], 1'b1};
      if (take_command) begin
        cmd_pending     <= 1'b0;
        cmd_rejected    <= !command_ok;
        command_running <= command_ok;
      end
      if (restart) begin
        cmd_pending     <= 1'b0;
        command_running <= 1'b0;
      end else if (change_end && command_running) begin
        cmd_done        <= 1'b1;
        command_running <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Throttle policy
  // ----------------------------------------------------------------------
  // Four registered steps: marked lanes, candidate vectors, lowest index
  // of each vector, proposal. The proposal is used only after the maps
  // have been still for SETTLE_CYCLES.
  logic [N-1:0]         marked;
  logic [N-1:0]         force_q;
  logic                 policy_on;
  logic [N-1:0]         on_marked;
  logic [N-1:0]         free_unmarked;
  logic [N-1:0]         force_open;
  logic [N-1:0]         want_open;
  logic                 any_force;
  logic                 any_marked;
  logic                 any_free;
  logic                 any_want;
  logic [LANE_BITS-1:0] first_force;
  logic [LANE_BITS-1:0] first_marked;
  logic [LANE_BITS-1:0] first_free;
  logic [LANE_BITS-1:0] first_want;
  logic                 proposal_valid;
  logic [1:0]           proposal_kind;
  logic [LANE_BITS-1:0] proposal_channel;
  logic [LANE_BITS-1:0] proposal_lane;
  logic                 min_valid;
  logic [LANE_BITS-1:0] min_channel;

  // marked lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      marked    <= '0;
      force_q   <= '0;
      policy_on <= 1'b0;
    end else begin
      for (int l = 0; l < N; l++) begin
        marked[l] <= (alarm_active[0] && alarm_lanes[0*N + l]) ||
                     (alarm_active[1] && alarm_lanes[1*N + l]) ||
                     (alarm_active[2] && alarm_lanes[2*N + l]) ||
                     (alarm_active[3] && alarm_lanes[3*N + l]);
      end
      force_q   <= force_close;
      policy_on <= policy_enable;
    end
  end

  // candidates
  always_ff @(posedge clk) begin
    if (rst) begin
      on_marked     <= '0;
      free_unmarked <= '0;
      force_open    <= '0;
      want_open     <= '0;
    end else begin
      for (int c = 0; c < N; c++) begin
        on_marked[c] <= tx_open[c] && pick_bit(marked, tx_lane[c]);
      end
      free_unmarked <= ~sel_valid & ~marked;
      force_open    <= tx_open & force_q;
      want_open     <= ~tx_open & ~force_q;
    end
  end

  // lowest index of each candidate vector
  always_ff @(posedge clk) begin
    if (rst) begin
      any_force    <= 1'b0;
      any_marked   <= 1'b0;
      any_free     <= 1'b0;
      any_want     <= 1'b0;
      first_force  <= '0;
      first_marked <= '0;
      first_free   <= '0;
      first_want   <= '0;
    end else begin
      any_force    <= |force_open;
      any_marked   <= |on_marked;
      any_free     <= |free_unmarked;
      any_want     <= |want_open;
      first_force  <= lowest_index(force_open);
      first_marked <= lowest_index(on_marked);
      first_free   <= lowest_index(free_unmarked);
      first_want   <= lowest_index(want_open);
    end
  end

  // proposal, by the first rule that applies
  always_ff @(posedge clk) begin
    if (rst) begin
      proposal_valid   <= 1'b0;
      proposal_kind    <= KIND_MOVE;
      proposal_channel <= '0;
      proposal_lane    <= '0;
    end else if (any_force) begin
      proposal_valid   <= 1'b1;
      proposal_kind    <= KIND_CLOSE;
      proposal_channel <= first_force;
      proposal_lane    <= '0;
    end else if (any_marked && any_free) begin
      proposal_valid   <= 1'b1;
      proposal_kind    <= KIND_MOVE;
      proposal_channel <= first_marked;
      proposal_lane    <= first_free;
    end else if (any_marked) begin
      proposal_valid   <= min_valid && pick_bit(tx_open, min_channel);
      proposal_kind    <= KIND_CLOSE;
      proposal_channel <= min_channel;
      proposal_lane    <= '0;
    end else if (any_want && any_free) begin
      proposal_valid   <= 1'b1;
      proposal_kind    <= KIND_OPEN;
      proposal_channel <= first_want;
      proposal_lane    <= first_free;
    end else begin
      proposal_valid   <= 1'b0;
    end
  end

  // Lowest occupancy among open channels, by a scan that loads one
  // channel in one cycle and compares it in the next, so a full result
  // is ready every 2N cycles, well inside SETTLE_CYCLES.
  logic                 scan_compare;
  logic [LANE_BITS-1:0] scan_index;
  logic [LANE_BITS-1:0] scan_channel;
  logic [15:0]          scan_occupancy;
  logic                 scan_open;
  logic                 scan_first;
  logic                 scan_last;
  logic                 scan_better;
  logic                 scan_better_last;
  logic                 best_valid;
  logic [15:0]          best_occupancy;
  logic [LANE_BITS-1:0] best_channel;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_compare   <= 1'b0;
      scan_index     <= '0;
      scan_channel   <= '0;
      scan_occupancy <= '0;
      scan_open      <= 1'b0;
      scan_first     <= 1'b0;
      scan_last      <= 1'b0;
    end else begin
      scan_compare <= !scan_compare;
      if (!scan_compare) begin
        scan_index     <= 32'(scan_index) == N - 1 ? '0 : scan_index + 1'b1;
        scan_channel   <= scan_index;
        scan_occupancy <= '0;
        for (int c = 0; c < N; c++) begin
          if (LANE_BITS'(c) == scan_index) scan_occupancy <= ob_occupancy[c*16 +: 16];
        end
        scan_open      <= pick_bit(tx_open, scan_index);
        scan_first     <= scan_index == '0;
        scan_last      <= 32'(scan_index) == N - 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_better      <= 1'b0;
      scan_better_last <= 1'b0;
      best_valid       <= 1'b0;
      best_occupancy   <= '0;
      best_channel     <= '0;
      min_valid        <= 1'b0;
      min_channel      <= '0;
    end else if (scan_compare) begin
      scan_better      <= scan_first || (scan_open && (!best_valid || scan_occupancy < best_occupancy));
      scan_better_last <= scan_last;
    end else begin
      if (scan_better) begin
        best_valid     <= scan_open;
        best_occupancy <= scan_occupancy;
        best_channel   <= scan_channel;
      end
      if (scan_better_last) begin
        min_valid   <= scan_better ? scan_open : best_valid;
        min_channel <= scan_better ? scan_channel : best_channel;
      end
    end
  end

  // Section 8 of the specification: the policy acts while it is enabled,
  // the link is ACTIVE and no change or software command is pending, once
  // the maps have been still for SETTLE_CYCLES (take_allowed).
  assign take_policy = take_allowed && !cmd_pending && policy_on && proposal_valid;

  // ----------------------------------------------------------------------
  // Start of a change
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      start_valid   <= 1'b0;
      start_kind    <= KIND_MOVE;
      start_channel <= '0;
      start_lane    <= '0;
    end else if (take_command && command_ok) begin
      start_valid   <= 1'b1;
      start_kind    <= command_op == 2'd2 ? KIND_CLOSE : check_channel_open ? KIND_MOVE : KIND_OPEN;
      start_channel <= command_channel;
      start_lane    <= command_op == 2'd2 ? '0 : command_lane;
    end else if (take_policy) begin
      start_valid   <= 1'b1;
      start_kind    <= proposal_kind;
      start_channel <= proposal_channel;
      start_lane    <= proposal_lane;
    end else begin
      start_valid   <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Inbound maps and answers to the mirror
  // ----------------------------------------------------------------------
  logic [N-1:0]                rx_open;
  logic [N-1:0][LANE_BITS-1:0] rx_lane;
  logic [N-1:0]                rx_second_on;
  logic [N-1:0][LANE_BITS-1:0] rx_second_lane;
  logic [N-1:0]                answer_pending;
  logic [N-1:0]                answer_warm;
  logic [N-1:0][2:0]           answer_op;
  logic [N-1:0][LANE_BITS-1:0] answer_lane;
  logic [N-1:0]                grant_ready;
  logic [N-1:0][2:0]           warm_count;
  logic [N-1:0]                rx_warm;

  // Requests that arrive before this side has opened its channels stay
  // unanswered. The mirror repeats them every request frame.
  logic                 request_valid;
  logic [LANE_BITS-1:0] request_channel;
  logic [2:0]           request_op;
  logic [LANE_BITS-1:0] request_lane;
  logic                 request_open;
  logic [LANE_BITS-1:0] request_lane_a;
  logic                 request_second_on;
  logic [LANE_BITS-1:0] request_second_lane;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      request_valid       <= 1'b0;
      request_channel     <= '0;
      request_op          <= '0;
      request_lane        <= '0;
      request_open        <= 1'b0;
      request_lane_a      <= '0;
      request_second_on   <= 1'b0;
      request_second_lane <= '0;
    end else begin
      request_valid       <= opened && rx_request && 32'(rx_slot) < N;
      request_channel     <= rx_slot;
      request_op          <= rx_opcode;
      request_lane        <= rx_argument[3:0];
      request_open        <= pick_bit(rx_open, rx_slot);
      request_lane_a      <= pick_lane(rx_lane, rx_slot);
      request_second_on   <= pick_bit(rx_second_on, rx_slot);
      request_second_lane <= pick_lane(rx_second_lane, rx_slot);
    end
  end

  // action before the GRANT
  logic on_lane_a;
  logic on_lane_b;
  logic lane_in_range;
  logic answer_now;
  logic needs_warm;

  assign on_lane_a     = request_open && request_lane_a == request_lane;
  assign on_lane_b     = request_open && request_second_on && request_second_lane == request_lane;
  assign lane_in_range = 32'(request_lane) < N;
  assign answer_now    = request_valid && (request_op != OP_MOVE || lane_in_range);
  assign needs_warm    = request_op == OP_MOVE && !on_lane_a && !on_lane_b;

  // GRANT composed this cycle, so the answer can be dropped
  logic                  slot_valid;
  logic [LANE_BITS-1:0]  slot_index;
  logic                  slot_request_frame;
  logic [COUNT_BITS-1:0] slot_delivered;
  logic [COUNT_BITS-1:0] slot_expected;
  logic                  slot_drop;
  logic                  slot_grant;
  logic [2:0]            slot_grant_op;
  logic [LANE_BITS-1:0]  slot_grant_lane;
  logic                  grant_sent;

  assign grant_sent = slot_valid && opened && slot_grant;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      for (int s = 0; s < N; s++) begin
        rx_open[s]        <= 1'b0;
        rx_lane[s]        <= LANE_BITS'(s);
        rx_second_on[s]   <= 1'b0;
        rx_second_lane[s] <= '0;
        answer_pending[s] <= 1'b0;
        answer_warm[s]    <= 1'b0;
        answer_op[s]      <= '0;
        answer_lane[s]    <= '0;
      end
    end else if (become_active) begin
      // Inbound channels are taken from activation, two frames before the
      // mirror can open, so its first marker is never missed.
      for (int s = 0; s < N; s++) begin
        rx_open[s]        <= 1'b1;
        rx_lane[s]        <= LANE_BITS'(s);
        rx_second_on[s]   <= 1'b0;
        answer_pending[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < N; s++) begin
        if (answer_now && request_channel == LANE_BITS'(s)) begin
          answer_pending[s] <= 1'b1;
          answer_warm[s]    <= needs_warm;
          answer_op[s]      <= request_op;
          answer_lane[s]    <= request_lane;
          case (request_op)
            OP_MOVE: begin
              if (needs_warm && request_open) begin
                rx_second_on[s]   <= 1'b1;
                rx_second_lane[s] <= request_lane;
              end else if (needs_warm) begin
                rx_open[s]        <= 1'b1;
                rx_lane[s]        <= request_lane;
                rx_second_on[s]   <= 1'b0;
              end
            end
            OP_DONE: begin
              if (on_lane_b) begin
                rx_lane[s]        <= request_lane;
                rx_second_on[s]   <= 1'b0;
              end
            end
            default: begin
              rx_open[s]        <= 1'b0;
              rx_second_on[s]   <= 1'b0;
            end
          endcase
        end else if (grant_sent && slot_index == LANE_BITS'(s) &&
                     answer_op[s] == slot_grant_op && answer_lane[s] == slot_grant_lane) begin
          answer_pending[s] <= 1'b0;
        end
      end
    end
  end

  assign rx_open_status    = rx_open;
  assign rx_lane_of        = rx_lane;
  assign rx_second_valid   = rx_second_on;
  assign rx_second_lane_of = rx_second_lane;

  // A receive lane whose gate has just opened still holds old words in
  // I1 to I3, so it is taken only once WARM_CYCLES have passed.
  always_ff @(posedge clk) begin
    if (rst) begin
      warm_count <= '0;
    end else begin
      for (int l = 0; l < N; l++) begin
        if (!gate_rx[l]) begin
          warm_count[l] <= '0;
        end else if (32'(warm_count[l]) != WARM_CYCLES) begin
          warm_count[l] <= warm_count[l] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < N; l++) begin
      rx_warm[l] = 32'(warm_count[l]) == WARM_CYCLES;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      grant_ready <= '0;
    end else begin
      for (int s = 0; s < N; s++) begin
        grant_ready[s] <= answer_pending[s] && (!answer_warm[s] || pick_bit(rx_warm, answer_lane[s]));
      end
    end
  end

  // lanes taken by each inbound slice
  logic [N-1:0][LANE_BITS-1:0] arm_a_lane;
  logic [N-1:0][LANE_BITS-1:0] arm_b_lane;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      ib_arm_a_valid <= '0;
      ib_arm_b_valid <= '0;
      for (int s = 0; s < N; s++) begin
        arm_a_lane[s] <= LANE_BITS'(s);
        arm_b_lane[s] <= '0;
      end
    end else begin
      for (int s = 0; s < N; s++) begin
        ib_arm_a_valid[s] <= rx_open[s] && pick_bit(rx_warm, rx_lane[s]);
        ib_arm_b_valid[s] <= rx_open[s] && rx_second_on[s] && pick_bit(rx_warm, rx_second_lane[s]);
        arm_a_lane[s]     <= rx_lane[s];
        arm_b_lane[s]     <= rx_second_lane[s];
      end
    end
  end

  assign ib_arm_a_lane = arm_a_lane;
  assign ib_arm_b_lane = arm_b_lane;

  // ----------------------------------------------------------------------
  // Slot symbols
  // ----------------------------------------------------------------------
  // Step one selects the slot's channel state, step two composes the
  // payload by the order of the specification: GRANT, own request in a
  // request frame, NAK while dropping, else ACK.
  logic        compose_own;
  logic        compose_nak;
  logic [10:0] payload;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid         <= 1'b0;
      slot_index         <= '0;
      slot_request_frame <= 1'b0;
      slot_delivered     <= '0;
      slot_expected      <= '0;
      slot_drop          <= 1'b0;
      slot_grant         <= 1'b0;
      slot_grant_op      <= '0;
      slot_grant_lane    <= '0;
    end else begin
      slot_valid         <= tx_prepare;
      slot_index         <= tx_slot;
      slot_request_frame <= tx_request_frame;
      slot_delivered     <= select_count(delivered_q, tx_slot_select);
      slot_expected      <= select_count(expected_q, tx_slot_select);
      slot_drop          <= |(drop_q & tx_slot_select);
      slot_grant         <= |(grant_ready & tx_slot_select);
      slot_grant_op      <= '0;
      slot_grant_lane    <= '0;
      for (int s = 0; s < N; s++) begin
        if (tx_slot_select[s]) begin
          slot_grant_op      <= answer_op[s];
          slot_grant_lane    <= answer_lane[s];
        end
      end
    end
  end

  assign compose_own = slot_request_frame && change_asking && slot_index == change_channel;
  assign compose_nak = slot_valid && opened && !slot_grant && !compose_own && slot_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      payload <= '0;
    end else if (slot_valid) begin
      if (!opened) begin
        payload <= {OP_TRAIN, train_seen, slot_index, TRAIN_PATTERN};
      end else if (slot_grant) begin
        payload <= {OP_GRANT, 1'b0, slot_grant_op, slot_grant_lane};
      end else if (compose_own) begin
        payload <= {change_ask_op, 4'b0000, change_ask_lane};
      end else if (slot_drop) begin
        payload <= {OP_NAK, slot_expected};
      end else begin
        payload <= {OP_ACK, slot_delivered};
      end
    end
  end

  assign tx_payload = payload;

  // ----------------------------------------------------------------------
  // Acknowledgements to the outbound slices
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      ob_ack_valid <= '0;
      ob_nak_valid <= '0;
      ob_count     <= '0;
    end else begin
      ob_ack_valid <= opened && rx_ack ? one_hot(rx_slot) : '0;
      ob_nak_valid <= opened && rx_nak ? one_hot(rx_slot) : '0;
      ob_count     <= rx_argument;
    end
  end

  // ----------------------------------------------------------------------
  // Gate enables
  // ----------------------------------------------------------------------
  logic [N-1:0] lane_taken;
  logic [N-1:0] lane_preparing;
  logic [N-1:0] lane_draining;
  logic [N-1:0] slice_changing;

  always_comb begin
    for (int l = 0; l < N; l++) begin
      lane_taken[l] = 1'b0;
      for (int s = 0; s < N; s++) begin
        if (rx_open[s] && rx_lane[s] == LANE_BITS'(l)) lane_taken[l] = 1'b1;
        if (rx_open[s] && rx_second_on[s] && rx_second_lane[s] == LANE_BITS'(l)) lane_taken[l] = 1'b1;
      end
    end
  end

  // An inbound slice stays ungated for four cycles after its channel
  // closes. The slice registers its lanes taken, and its st_empty is two
  // cycles old here, so a word taken just before the close can be newer
  // than the st_empty that the gate sees.
  logic [N-1:0][3:0] rx_open_history;
  logic [N-1:0]      rx_open_recent;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_open_history <= '0;
    end else begin
      for (int s = 0; s < N; s++) begin
        rx_open_history[s] <= {rx_open_history[s][2:0], rx_open[s]};
      end
    end
  end

  always_comb begin
    for (int s = 0; s < N; s++) begin
      rx_open_recent[s] = |rx_open_history[s];
    end
  end

  assign lane_preparing = change_state == CHANGE_ASK_MOVE ? one_hot(change_lane_new) : '0;
  assign lane_draining  = change_state == CHANGE_SWITCH_DRAIN || change_state == CHANGE_CLOSE_DRAIN ?
                          one_hot(change_lane_old) : '0;
  assign slice_changing = (change_state != CHANGE_IDLE ? one_hot(change_channel) : '0) |
                          (start_valid ? one_hot(start_channel) : '0);

  always_ff @(posedge clk) begin
    if (rst || gates_forced) begin
      gate_ob <= '1;
      gate_ib <= '1;
      gate_tx <= '1;
      gate_rx <= '1;
    end else begin
      gate_ob <= ob_open | ~idle_q | slice_changing;
      gate_ib <= rx_open | rx_open_recent | ~empty_q;
      gate_tx <= sel_valid | lane_preparing | lane_draining;
      gate_rx <= lane_taken;
    end
  end

  // ----------------------------------------------------------------------
  // Fabric credit ready
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      fab_out_ready <= 1'b0;
    end else begin
      fab_out_ready <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      count_nak_sent     <= '0;
      count_nak_received <= '0;
      count_changes      <= '0;
      count_restarts     <= '0;
    end else begin
      if (compose_nak) begin
        count_nak_sent <= saturate_increment(count_nak_sent);
      end
      if (opened && rx_nak) begin
        count_nak_received <= saturate_increment(count_nak_received);
      end
      if (change_end && !restart) begin
        count_changes <= saturate_increment(count_changes);
      end
      if (restart) begin
        count_restarts <= saturate_increment(count_restarts);
      end
    end
  end

endmodule
