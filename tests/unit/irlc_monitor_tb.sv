// ======================================================================
// irlc_monitor_tb.sv   droop filter and occupancy window testbench
// ======================================================================

`timescale 1ps/1ps

module irlc_monitor_tb;

  parameter int N = 8;

  localparam int HISTORY = 1 << 18;

  // ----------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------
  logic            clk = 1'b0;
  logic            rst = 1'b1;
  logic [3:0]      droop_alarm = '0;
  logic [7:0]      alarm_assert = 8'd8;
  logic [15:0]     alarm_release = 16'd1024;
  logic [3:0]      window = 4'd8;
  logic [N-1:0]    st_accept = '0;
  logic [N-1:0]    st_deliver = '0;
  logic [3:0]      alarm_sync;
  logic [3:0]      alarm_active;
  logic            gate_open;
  logic [N*16-1:0] ob_occupancy;
  logic [N*16-1:0] ib_occupancy;
  logic [N-1:0]    clk_ob;
  logic [N-1:0]    clk_ib;

  always #340 clk = ~clk;

  irlc_monitor #(
    .N (N)
  ) dut (
    .clk           (clk),
    .clk_ob        (clk_ob),
    .clk_ib        (clk_ib),
    .rst           (rst),
    .droop_alarm   (droop_alarm),
    .alarm_assert  (alarm_assert),
    .alarm_release (alarm_release),
    .window        (window),
    .st_accept     (st_accept),
    .st_deliver    (st_deliver),
    .alarm_sync    (alarm_sync),
    .alarm_active  (alarm_active),
    .gate_open     (gate_open),
    .ob_occupancy  (ob_occupancy),
    .ib_occupancy  (ib_occupancy)
  );

  // ----------------------------------------------------------------------
  // Slice gates
  // ----------------------------------------------------------------------
  // Each region has the gate of the block: an enable flop, open during
  // reset, and a latch that passes the clock edge after a cycle with the
  // enable high. The enable is the controller's term or the monitor's.
  // The controller alone gets a second flop and latch, which only tell
  // the forced edges apart.
  logic [N-1:0] control_ob = '1;
  logic [N-1:0] control_ib = '1;
  logic [N-1:0] enable_ob;
  logic [N-1:0] enable_ib;
  logic [N-1:0] enable_ob_q = '1;
  logic [N-1:0] enable_ib_q = '1;
  logic [N-1:0] latch_ob = '1;
  logic [N-1:0] latch_ib = '1;
  logic [N-1:0] control_ob_q = '1;
  logic [N-1:0] control_ib_q = '1;
  logic [N-1:0] control_latch_ob = '1;
  logic [N-1:0] control_latch_ib = '1;

  assign enable_ob = control_ob | {N{gate_open}};
  assign enable_ib = control_ib | {N{gate_open}};

  always @(posedge clk) begin
    enable_ob_q  <= rst ? '1 : enable_ob;
    enable_ib_q  <= rst ? '1 : enable_ib;
    control_ob_q <= rst ? '1 : control_ob;
    control_ib_q <= rst ? '1 : control_ib;
  end

  always @(negedge clk) begin
    latch_ob         <= enable_ob_q;
    latch_ib         <= enable_ib_q;
    control_latch_ob <= control_ob_q;
    control_latch_ib <= control_ib_q;
  end

  assign clk_ob = {N{clk}} & latch_ob;
  assign clk_ib = {N{clk}} & latch_ib;

  // ----------------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------------
  // Windows of 2^WINDOW cycles follow each other from the cycle after the
  // last reset cycle or change of WINDOW. The count published after the
  // window that ends in cycle e covers the events of cycles e-2^W to e-1,
  // because the events are registered once. Events of reset cycles are
  // not counted.
  int unsigned       errors = 0;
  int unsigned       windows_seen = 0;
  int unsigned       toggles_seen = 0;
  int unsigned       ends_forced = 0;
  int unsigned       ends_missed = 0;
  int unsigned       restarts_missed = 0;
  int unsigned       resets_missed = 0;
  int                now = 0;
  int                restart_cycle = 0;
  logic [3:0]        model_window = '0;
  logic [N-1:0]      accept_history [HISTORY];
  logic [N-1:0]      deliver_history [HISTORY];
  logic [N-1:0][15:0] expected_ob;
  logic [N-1:0][15:0] expected_ib;
  logic [3:0]        sync_first = '0;
  logic [3:0]        sync_second = '0;
  logic [3:0]        expected_active = '0;
  int                run [4];
  logic              checking = 1'b0;

  always @(posedge clk) begin
    int length;
    accept_history[now % HISTORY]  = st_accept;
    deliver_history[now % HISTORY] = st_deliver;

    // occupancy
    if (rst || window != model_window) begin
      for (int c = 0; c < N; c++) begin
        if (rst) begin
          resets_missed += int'(!latch_ob[c]) + int'(!latch_ib[c]);
        end else begin
          restarts_missed += int'(!latch_ob[c]) + int'(!latch_ib[c]);
        end
      end
      restart_cycle = now;
      model_window  = window;
      if (rst) begin
        expected_ob = '0;
        expected_ib = '0;
        accept_history[now % HISTORY]  = '0;
        deliver_history[now % HISTORY] = '0;
      end
    end else begin
      length = 1 << model_window;
      if ((now - restart_cycle) % length == 0) begin
        windows_seen++;
        for (int c = 0; c < N; c++) begin
          ends_forced += int'(latch_ob[c] && !control_latch_ob[c]) + int'(latch_ib[c] && !control_latch_ib[c]);
          ends_missed += int'(!latch_ob[c]) + int'(!latch_ib[c]);
          expected_ob[c] = '0;
          expected_ib[c] = '0;
          for (int t = now - length; t < now; t++) begin
            expected_ob[c] += 16'(accept_history[t % HISTORY][c]);
            expected_ib[c] += 16'(deliver_history[t % HISTORY][c]);
          end
        end
      end
    end

    // alarm filters
    for (int k = 0; k < 4; k++) begin
      int threshold;
      threshold = expected_active[k] ? int'(alarm_release) : int'(alarm_assert);
      if (rst) begin
        expected_active[k] = 1'b0;
        run[k]             = 0;
      end else if (sync_second[k] == expected_active[k]) begin
        run[k]             = 0;
      end else if (run[k] + 1 >= threshold) begin
        expected_active[k] = ~expected_active[k];
        run[k]             = 0;
        toggles_seen++;
      end else begin
        run[k]++;
      end
    end
    sync_second = sync_first;
    sync_first  = droop_alarm;

    now++;
  end

  always @(negedge clk) begin
    if (checking) begin
      if (alarm_sync !== sync_second || alarm_active !== expected_active) begin
        $error("cycle %0d: alarms sync %b active %b, expected %b %b",
               now, alarm_sync, alarm_active, sync_second, expected_active);
        errors++;
      end
      if (ob_occupancy !== expected_ob || ib_occupancy !== expected_ib) begin
        $error("cycle %0d: occupancy %h %h, expected %h %h",
               now, ob_occupancy, ib_occupancy, expected_ob, expected_ib);
        errors++;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------
  // Alarm levels held for random run lengths around the thresholds
  int hold [4];

  always @(posedge clk) begin
    #1;
    for (int k = 0; k < 4; k++) begin
      if (hold[k] <= 0) begin
        droop_alarm[k] = ~droop_alarm[k];
        hold[k] = $urandom_range(1, 2 * (droop_alarm[k] ? int'(alarm_assert) : int'(alarm_release)) + 3);
      end
      hold[k]--;
    end
  end

  // Controller terms held open and closed for random lengths, and events
  // at a density of density/8. A region has events only in cycles with its
  // enable high, which is the rule that the slices keep.
  int density     = 4;
  int open_span   = 0;
  int closed_span = 1;
  int hold_ob [N];
  int hold_ib [N];

  always @(posedge clk) begin
    #1;
    for (int c = 0; c < N; c++) begin
      if (open_span == 0) begin
        control_ob[c] = 1'b1;
        control_ib[c] = 1'b1;
      end else begin
        if (hold_ob[c] <= 0) begin
          control_ob[c] = ~control_ob[c];
          hold_ob[c]    = $urandom_range(1, control_ob[c] ? open_span : closed_span);
        end
        if (hold_ib[c] <= 0) begin
          control_ib[c] = ~control_ib[c];
          hold_ib[c]    = $urandom_range(1, control_ib[c] ? open_span : closed_span);
        end
        hold_ob[c]--;
        hold_ib[c]--;
      end
      st_accept[c]  = $urandom_range(0, 7) < density && (control_ob[c] || gate_open);
      st_deliver[c] = $urandom_range(0, 7) < density && (control_ib[c] || gate_open);
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #2;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int k = 0; k < 4; k++) begin
      hold[k] = 0;
    end
    for (int c = 0; c < N; c++) begin
      hold_ob[c] = 0;
      hold_ib[c] = 0;
    end
    cycles(10);
    rst = 1'b0;
    cycles(3);
    checking = 1'b1;

    // default filter and window
    cycles(3000);

    // short thresholds, every window size up to 10, changed mid-window
    for (int i = 0; i < 40; i++) begin
      alarm_assert  = 8'($urandom_range(0, 12));
      alarm_release = 16'($urandom_range(0, 20));
      window        = 4'($urandom_range(0, 10));
      density       = $urandom_range(0, 8);
      cycles($urandom_range(1, 3000));
    end

    // the same with gated regions
    open_span   = 40;
    closed_span = 400;
    for (int i = 0; i < 40; i++) begin
      window  = 4'($urandom_range(0, 10));
      density = $urandom_range(0, 8);
      cycles($urandom_range(1, 3000));
    end

    // WINDOW changed every few cycles, regions mostly closed
    open_span   = 3;
    closed_span = 30;
    for (int i = 0; i < 3000; i++) begin
      window  = 4'($urandom_range(0, 3));
      density = $urandom_range(4, 8);
      cycles($urandom_range(1, 6));
    end

    // reset in the middle of a window, regions mostly closed
    window = 4'd6;
    cycles(100);
    rst = 1'b1;
    cycles(2);
    rst = 1'b0;
    cycles(500);
    for (int i = 0; i < 20; i++) begin
      cycles($urandom_range(1, 200));
      rst = 1'b1;
      cycles($urandom_range(2, 4));
      rst = 1'b0;
    end
    cycles(500);

    // every missed or forced case seen
    if (ends_forced == 0 || ends_missed == 0 || restarts_missed == 0 || resets_missed == 0) begin
      $error("gated cases not reached: %0d forced ends, %0d missed ends, %0d missed restarts, %0d missed resets",
             ends_forced, ends_missed, restarts_missed, resets_missed);
      errors++;
    end

    // full rate over the longest window
    open_span = 0;
    window    = 4'd15;
    density   = 8;
    cycles(2 * 32768 + 10);
    if (ob_occupancy[15:0] !== 16'h8000) begin
      $error("longest window counted %h", ob_occupancy[15:0]);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS irlc_monitor_tb N=%0d %0d windows, %0d alarm changes, gated regions: %0d forced and %0d missed window ends, %0d missed restarts, %0d missed resets",
               N, windows_seen, toggles_seen, ends_forced, ends_missed, restarts_missed, resets_missed);
    end else begin
      $display("FAIL irlc_monitor_tb N=%0d %0d errors", N, errors);
    end
    $finish;
  end

endmodule
