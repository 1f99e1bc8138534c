// ======================================================================
// irlc_monitor.sv   droop alarms and windowed channel occupancy
// ======================================================================

module irlc_monitor #(
  parameter int N = 8
) (
  input  logic            clk,             // ungated core clock
  input  logic            rst,             // core reset, synchronous

  // droop alarms, asynchronous
  input  logic [3:0]      droop_alarm,

  // configuration
  input  logic [7:0]      alarm_assert,
  input  logic [15:0]     alarm_release,
  input  logic [3:0]      window,

  // slice events
  input  logic [N-1:0]    st_accept,
  input  logic [N-1:0]    st_deliver,

  // results
  output logic [3:0]      alarm_sync,
  output logic [3:0]      alarm_active,
  output logic [N*16-1:0] ob_occupancy,
  output logic [N*16-1:0] ib_occupancy
);

  // ----------------------------------------------------------------------
  // Droop alarms
  // ----------------------------------------------------------------------
  irlc_sync #(
    .WIDTH (4)
  ) u_alarm_sync (
    .clk (clk),
    .d   (droop_alarm),
    .q   (alarm_sync)
  );

  // run counts the cycles in which the alarm differs from its filtered state
  logic [3:0][15:0] run_q;
  logic [3:0]       active_q;

  for (genvar k = 0; k < 4; k++) begin : g_filter
    logic [15:0] threshold;
    logic [16:0] run_next;

    // A threshold of zero acts as one
    assign threshold = active_q[k] ? alarm_release : {8'd0, alarm_assert};
    assign run_next  = {1'b0, run_q[k]} + 17'd1;

    always_ff @(posedge clk) begin
      if (rst) begin
        run_q[k]    <= '0;
        active_q[k] <= 1'b0;
      end else if (alarm_sync[k] == active_q[k]) begin
        run_q[k]    <= '0;
      end else if (run_next >= {1'b0, threshold}) begin
        run_q[k]    <= '0;
        active_q[k] <= ~active_q[k];
      end else begin
        run_q[k]    <= run_next[15:0];
      end
    end
  end

  assign alarm_active = active_q;

  // ----------------------------------------------------------------------
  // Window timing
  // ----------------------------------------------------------------------
  // A change of WINDOW restarts the window and drops the partial counts,
  // so every published count covers one complete window.
  logic [3:0]  window_q;
  logic [14:0] tick_q;
  logic        last_q;
  logic        restart;
  logic [14:0] penultimate;

  assign restart = window != window_q;

  // 2^WINDOW - 2, the tick before the last one
  for (genvar i = 0; i < 15; i++) begin : g_penultimate
    if (i == 0) begin : g_low
      assign penultimate[i] = 1'b0;
    end else begin : g_high
      assign penultimate[i] = window_q > 4'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      window_q <= window;
      tick_q   <= '0;
      last_q   <= window == 4'd0;
    end else if (last_q) begin
      tick_q   <= '0;
      last_q   <= window_q == 4'd0;
    end else begin
      tick_q   <= tick_q + 15'd1;
      last_q   <= tick_q == penultimate;
    end
  end

  // ----------------------------------------------------------------------
  // Occupancy counters
  // ----------------------------------------------------------------------
  // Events are registered once, since the slices sit in the stripes.
  logic [N-1:0] accept_q;
  logic [N-1:0] deliver_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_q  <= '0;
      deliver_q <= '0;
    end else begin
      accept_q  <= st_accept;
      deliver_q <= st_deliver;
    end
  end

  // A window holds at most 2^15 cycles, so the counts cannot overflow.
  for (genvar c = 0; c < N; c++) begin : g_ch
    logic [15:0] ob_count_q;
    logic [15:0] ib_count_q;
    logic [15:0] ob_occupancy_q;
    logic [15:0] ib_occupancy_q;
    logic [15:0] ob_count_next;
    logic [15:0] ib_count_next;

    assign ob_count_next = ob_count_q + {15'd0, accept_q[c]};
    assign ib_count_next = ib_count_q + {15'd0, deliver_q[c]};

    always_ff @(posedge clk) begin
      if (rst) begin
        ob_count_q     <= '0;
        ib_count_q     <= '0;
        ob_occupancy_q <= '0;
        ib_occupancy_q <= '0;
      end else if (restart) begin
        ob_count_q     <= '0;
        ib_count_q     <= '0;
      end else if (last_q) begin
        ob_count_q     <= '0;
        ib_count_q     <= '0;
        ob_occupancy_q <= ob_count_next;
        ib_occupancy_q <= ib_count_next;
      end else begin
        ob_count_q     <= ob_count_next;
        ib_count_q     <= ib_count_next;
      end
    end

    assign ob_occupancy[c*16 +: 16] = ob_occupancy_q;
    assign ib_occupancy[c*16 +: 16] = ib_occupancy_q;
  end

endmodule
