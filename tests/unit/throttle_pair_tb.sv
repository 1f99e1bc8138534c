// ======================================================================
// throttle_pair_tb.sv   two throttles back to back through a delay line
// ======================================================================

module throttle_pair_tb;

  parameter int N     = 8;
  parameter int DELAY = 3;

  localparam int CHANGE_LIMIT = 400;

  logic clk = 1'b0;

  always #1 clk = !clk;

  // ----------------------------------------------------------------------
  // Sides and link
  // ----------------------------------------------------------------------
  logic              rst_a;
  logic              rst_b;
  logic [N-1:0][9:0] lane_a;
  logic [N-1:0][9:0] lane_b;
  logic [N-1:0][9:0] lane_to_a;
  logic [N-1:0][9:0] lane_to_b;
  logic [7:0]        sb_a;
  logic [7:0]        sb_b;
  logic [7:0]        sb_to_a;
  logic [7:0]        sb_to_b;
  logic [N-1:0]      lane_error_to_b;
  logic [7:0]        sb_flip_to_b;
  logic              traffic;
  logic [1:0]        policy_enable;
  logic [1:0][3:0]   alarm_active;
  logic [1:0]        cmd_valid;
  logic [1:0][1:0]   cmd_op;
  logic [1:0][3:0]   cmd_channel;
  logic [1:0][3:0]   cmd_lane;
  int                errors_a;
  int                errors_b;
  int                drops_a;
  int                drops_b;
  int                delivered_a;
  int                delivered_b;
  int                failures;
  int                injected;

  function automatic logic [4*N-1:0] default_alarm_lanes();
    logic [4*N-1:0] lanes;
    lanes = '0;
    for (int l = 0; l < N; l++) begin
      lanes[(4 * l / N) * N + l] = 1'b1;
    end
    return lanes;
  endfunction

  throttle_side #(.N(N)) a (
    .clk             (clk),
    .rst             (rst_a),
    .lane_out        (lane_a),
    .lane_in         (lane_to_a),
    .sb_out          (sb_a),
    .sb_in           (sb_to_a),
    .traffic         (traffic),
    .policy_enable   (policy_enable[0]),
    .alarm_active    (alarm_active[0]),
    .alarm_lanes     (default_alarm_lanes()),
    .force_close     ('0),
    .cmd_valid       (cmd_valid[0]),
    .cmd_op          (cmd_op[0]),
    .cmd_channel     (cmd_channel[0]),
    .cmd_lane        (cmd_lane[0]),
    .errors          (errors_a),
    .drop_entries    (drops_a),
    .delivered_total (delivered_a)
  );

  throttle_side #(.N(N)) b (
    .clk             (clk),
    .rst             (rst_b),
    .lane_out        (lane_b),
    .lane_in         (lane_to_b),
    .sb_out          (sb_b),
    .sb_in           (sb_to_b),
    .traffic         (traffic),
    .policy_enable   (policy_enable[1]),
    .alarm_active    (alarm_active[1]),
    .alarm_lanes     (default_alarm_lanes()),
    .force_close     ('0),
    .cmd_valid       (cmd_valid[1]),
    .cmd_op          (cmd_op[1]),
    .cmd_channel     (cmd_channel[1]),
    .cmd_lane        (cmd_lane[1]),
    .errors          (errors_b),
    .drop_entries    (drops_b),
    .delivered_total (delivered_b)
  );

  // delay line with error injection toward b
  logic [DELAY-1:0][N-1:0][9:0] lane_line_ab;
  logic [DELAY-1:0][N-1:0][9:0] lane_line_ba;
  logic [DELAY-1:0][7:0]        sb_line_ab;
  logic [DELAY-1:0][7:0]        sb_line_ba;

  always_ff @(posedge clk) begin
    lane_line_ab <= {lane_line_ab[DELAY-2:0], lane_a};
    lane_line_ba <= {lane_line_ba[DELAY-2:0], lane_b};
    sb_line_ab   <= {sb_line_ab[DELAY-2:0], sb_a};
    sb_line_ba   <= {sb_line_ba[DELAY-2:0], sb_b};
  end

  always_comb begin
    for (int l = 0; l < N; l++) begin
      lane_to_b[l] = lane_error_to_b[l] ? 10'h300 : lane_line_ab[DELAY-1][l];
    end
    lane_to_a = lane_line_ba[DELAY-1];
    sb_to_b   = sb_line_ab[DELAY-1] ^ sb_flip_to_b;
    sb_to_a   = sb_line_ba[DELAY-1];
  end

  int shifted_a;

  always_ff @(posedge clk) begin
    if (a.u_throttle.rx_shifted && a.u_throttle.active) shifted_a <= shifted_a + 1;
  end

  // ----------------------------------------------------------------------
  // Change time
  // ----------------------------------------------------------------------
  int busy_a;
  int busy_b;
  int longest_change;

  always_ff @(posedge clk) begin
    busy_a <= a.change_busy ? busy_a + 1 : 0;
    busy_b <= b.change_busy ? busy_b + 1 : 0;
    if (busy_a > longest_change) longest_change <= busy_a;
    if (busy_b > longest_change) longest_change <= busy_b;
  end

  // ----------------------------------------------------------------------
  // Steps
  // ----------------------------------------------------------------------
  task automatic fail(input string message);
    $display("FAIL %0t %s", $time, message);
    failures++;
  endtask

  task automatic wait_open(input int limit, input string what);
    int cycles;
    cycles = 0;
    while (!(a.u_throttle.opened && b.u_throttle.opened) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= limit) fail({what, ": link did not open"});
    else $display("%s: both sides open after %0d cycles", what, cycles);
  endtask

  task automatic command(input int side, input logic [1:0] op, input int channel, input int lane,
                         input bit expect_reject);
    int cycles;
    @(negedge clk);
    cmd_valid[side]   = 1'b1;
    cmd_op[side]      = op;
    cmd_channel[side] = 4'(channel);
    cmd_lane[side]    = 4'(lane);
    @(negedge clk);
    cmd_valid[side]   = 1'b0;
    cycles = 0;
    while (cycles < 2000) begin
      @(posedge clk);
      cycles++;
      if (side == 0 && (a.cmd_done || a.cmd_rejected)) break;
      if (side == 1 && (b.cmd_done || b.cmd_rejected)) break;
    end
    @(posedge clk);
    if ((side == 0 ? a.cmd_rejected : b.cmd_rejected) != expect_reject) begin
      fail($sformatf("side %0d op %0d channel %0d lane %0d: rejected %0b", side, op, channel, lane,
                     side == 0 ? a.cmd_rejected : b.cmd_rejected));
    end else begin
      $display("side %0d op %0d channel %0d lane %0d: %s after %0d cycles", side, op, channel, lane,
               expect_reject ? "rejected" : "done", cycles);
    end
  endtask

  task automatic check_maps(input string what);
    for (int c = 0; c < N; c++) begin
      if (a.tx_open_status[c] != b.rx_open_status[c] ||
          (a.tx_open_status[c] && a.tx_lane_of[c*4 +: 4] != b.rx_lane_of[c*4 +: 4]) ||
          b.rx_second_valid[c]) begin
        fail($sformatf("%s: map of a's channel %0d differs at b", what, c));
      end
      if (b.tx_open_status[c] != a.rx_open_status[c] ||
          (b.tx_open_status[c] && b.tx_lane_of[c*4 +: 4] != a.rx_lane_of[c*4 +: 4]) ||
          a.rx_second_valid[c]) begin
        fail($sformatf("%s: map of b's channel %0d differs at a", what, c));
      end
    end
  endtask

  task automatic check_drained(input string what);
    for (int c = 0; c < N; c++) begin
      if (a.tx_open_status[c] && (a.acked[c] != a.written[c] || b.expected[c] != a.written[c])) begin
        fail($sformatf("%s: a channel %0d written %0d acked %0d, b expects %0d", what, c,
                       a.written[c], a.acked[c], b.expected[c]));
      end
      if (b.tx_open_status[c] && (b.acked[c] != b.written[c] || a.expected[c] != b.written[c])) begin
        fail($sformatf("%s: b channel %0d written %0d acked %0d, a expects %0d", what, c,
                       b.written[c], b.acked[c], a.expected[c]));
      end
    end
  endtask

  task automatic inject_lane_error(input int lane);
    while (lane_line_ab[DELAY-1][lane][9:8] != 2'd1) @(negedge clk);
    lane_error_to_b[lane] = 1'b1;
    injected++;
    @(negedge clk);
    lane_error_to_b[lane] = 1'b0;
  endtask

  task automatic flip_sideband(input logic [7:0] mask);
    @(negedge clk);
    sb_flip_to_b = mask;
    @(negedge clk);
    sb_flip_to_b = '0;
  endtask

  // moves back and forth at random phases of the frames
  task automatic move_loop(input string what);
    fork
      begin
        command(0, 2'd2, 0, 0, 1'b0);
        for (int k = 0; k < 8; k++) begin
          repeat ($urandom_range(0, 40)) @(posedge clk);
          command(0, 2'd1, 1, k % 2 == 0 ? 0 : 1, 1'b0);
        end
        command(0, 2'd1, 0, 0, 1'b0);
      end
      begin
        command(1, 2'd2, 1, 0, 1'b0);
        for (int k = 0; k < 8; k++) begin
          repeat ($urandom_range(0, 40)) @(posedge clk);
          command(1, 2'd1, 0, k % 2 == 0 ? 1 : 0, 1'b0);
        end
        command(1, 2'd1, 1, 1, 1'b0);
      end
    join
    repeat (200) @(posedge clk);
    check_maps({"move loop ", what});
  endtask

  // ----------------------------------------------------------------------
  // Test
  // ----------------------------------------------------------------------
  initial begin
    failures        = 0;
    injected        = 0;
    longest_change  = 0;
    shifted_a       = 0;
    rst_a           = 1'b1;
    rst_b           = 1'b1;
    traffic         = 1'b0;
    policy_enable   = '0;
    alarm_active    = '0;
    cmd_valid       = '0;
    cmd_op          = '0;
    cmd_channel     = '0;
    cmd_lane        = '0;
    lane_error_to_b = '0;
    sb_flip_to_b    = '0;
    repeat (12) @(negedge clk);
    rst_a = 1'b0;
    repeat ($urandom_range(1, 2 * N)) @(negedge clk);
    rst_b = 1'b0;

    // training
    wait_open(300, "training");
    check_maps("after training");
    traffic = 1'b1;
    repeat (400) @(posedge clk);

    // close, move and open on both sides at once
    fork
      begin
        command(0, 2'd2, 3, 0, 1'b0);
        command(0, 2'd1, 2, 3, 1'b0);
        command(0, 2'd1, 3, 2, 1'b0);
        command(0, 2'd1, 4, N - 1, 1'b1);
        command(0, 2'd2, 15, 0, 1'b1);
      end
      begin
        command(1, 2'd2, N - 1, 0, 1'b0);
        command(1, 2'd1, N - 2, N - 1, 1'b0);
        command(1, 2'd1, N - 1, N - 2, 1'b0);
      end
    join
    repeat (200) @(posedge clk);
    check_maps("after commands");

    move_loop("after commands");

    // lane error toward b, replay by NAK
    inject_lane_error(1);
    repeat (300) @(posedge clk);
    inject_lane_error(4);
    repeat (300) @(posedge clk);

    // sideband errors toward b
    for (int k = 0; k < 6; k++) begin
      flip_sideband(8'h01 << (k % 8));
      repeat (37) @(posedge clk);
    end
    for (int k = 0; k < 3; k++) begin
      flip_sideband(8'h11);
      repeat (53) @(posedge clk);
    end
    repeat (200) @(posedge clk);

    // droop alarm on a's lanes 2 and 3
    policy_enable[0] = 1'b1;
    alarm_active[0]  = 4'b0010;
    repeat (2500) @(posedge clk);
    for (int c = 0; c < N; c++) begin
      if (a.tx_open_status[c] && a.u_throttle.marked[a.tx_lane_of[c*4 +: 4]]) begin
        fail($sformatf("policy: channel %0d still on a marked lane", c));
      end
    end
    if ((a.gate_tx & a.u_throttle.marked) != '0) fail("policy: marked lanes not gated");
    $display("policy with alarm: open %b", a.tx_open_status);
    check_maps("policy with alarm");
    alarm_active[0] = 4'b0000;
    repeat (2000) @(posedge clk);
    if (a.tx_open_status != '1) fail("policy: channels not reopened");
    $display("policy without alarm: open %b", a.tx_open_status);
    check_maps("policy without alarm");
    policy_enable[0] = 1'b0;

    // drain and count
    traffic = 1'b0;
    repeat (1500) @(posedge clk);
    check_drained("first drain");
    if (drops_b != injected || drops_a != 0) begin
      fail($sformatf("drop entries a %0d b %0d for %0d injected errors", drops_a, drops_b, injected));
    end
    if (b.count_nak_sent == 0 || a.count_nak_received != b.count_nak_sent) begin
      fail($sformatf("NAK sent by b %0d, received by a %0d", b.count_nak_sent, a.count_nak_received));
    end
    if (b.count_sb_corrected < 6 || b.count_sb_dropped < 3) begin
      fail($sformatf("sideband counts at b: corrected %0d dropped %0d", b.count_sb_corrected, b.count_sb_dropped));
    end
    $display("delivered a %0d b %0d, NAK %0d, sideband corrected %0d dropped %0d, changes a %0d b %0d",
             delivered_a, delivered_b, b.count_nak_sent, b.count_sb_corrected, b.count_sb_dropped,
             a.count_changes, b.count_changes);

    // resets of b alone in mid-traffic, one for each parity of the frame shift
    for (int k = 0; k < 2; k++) begin
      traffic = 1'b1;
      repeat (300) @(posedge clk);
      @(negedge clk);
      while (b.u_throttle.u_sideband.prepare_cycle != 0) @(negedge clk);
      rst_b = 1'b1;
      repeat (10 + k) @(negedge clk);
      rst_b = 1'b0;
      wait_open(600, "restart");
      $display("restart: a %0d, shift detections %0d", a.count_restarts, shifted_a);
      if (a.count_restarts != 16'(k + 1)) fail($sformatf("a counted %0d restarts", a.count_restarts));
      check_maps("after restart");
      repeat (300) @(posedge clk);
      move_loop("after restart");
      repeat (300) @(posedge clk);
      traffic = 1'b0;
      repeat (1500) @(posedge clk);
      check_drained("after restart");
    end
    // A side in reset sends all ones, so the restart now comes from four
    // dropped symbols before the moved frame can be seen.
    $display("restarts by a moved frame %0d", shifted_a);

    if (longest_change >= CHANGE_LIMIT) fail($sformatf("a change took %0d cycles", longest_change));
    $display("longest change %0d cycles", longest_change);
    failures = failures + errors_a + errors_b;
    if (failures == 0) $display("PASS throttle_pair_tb N=%0d", N);
    else $display("FAIL throttle_pair_tb N=%0d: %0d failures", N, failures);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL time-out");
    $finish;
  end

endmodule
