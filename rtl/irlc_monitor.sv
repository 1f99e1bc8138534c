// ======================================================================
// irlc_monitor.sv   droop alarms and windowed channel occupancy
// ======================================================================

module irlc_monitor #(
  parameter int N = 8
) (
  input  logic            clk,             // ungated core clock
  input  logic [N-1:0]    clk_ob,          // outbound slice clocks, gated
  input  logic [N-1:0]    clk_ib,          // inbound slice clocks, gated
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
  output logic            gate_open,       // opens every slice gate, registered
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
  logic [3:0]  window_next;
  logic [14:0] tick_next;
  logic        last_next;
  logic        last_after;

  // 2^W - 2, the tick before the last one
  function automatic logic [14:0] penultimate(input logic [3:0] w);
    logic [14:0] value;
    value[0] = 1'b0;
    for (int i = 1; i < 15; i++) begin
      value[i] = w > 4'(i);
    end
    return value;
  endfunction

  assign restart = window != window_q;

  always_comb begin
    if (rst || restart) begin
      window_next = window;
      tick_next   = '0;
      last_next   = window == 4'd0;
    end else if (last_q) begin
      window_next = window_q;
      tick_next   = '0;
      last_next   = window_q == 4'd0;
    end else begin
      window_next = window_q;
      tick_next   = tick_q + 15'd1;
      last_next   = tick_q == penultimate(window_q);
    end
  end

  // last_q one cycle after next, unless WINDOW changes before
  assign last_after = last_next ? window_next == 4'd0 : tick_next == penultimate(window_next);

  always_ff @(posedge clk) begin
    window_q <= window_next;
    tick_q   <= tick_next;
    last_q   <= last_next;
  end

  // ----------------------------------------------------------------------
  // Slice gate term
  // ----------------------------------------------------------------------
  // The slice gates pass the edge after next when a window ends there, and
  // the second edge after every restart. A region then misses at most two
  // clearing edges, and only the first window end after a change of WINDOW
  // to zero, which comes too early to be announced.
  logic gate_open_q;

  always_ff @(posedge clk) begin
    gate_open_q <= rst || restart || last_after;
  end

  assign gate_open = gate_open_q;

  // ----------------------------------------------------------------------
  // Missed edges
  // ----------------------------------------------------------------------
  // A gated region keeps its counts while its channel is idle, so an edge
  // that it misses changes them only by a clear or a publish. Each region
  // keeps the clear count and the publish parity of its last edge. Until
  // its next edge, it reads its count as zero after a missed clear, and its
  // occupancy as zero after a missed publish or reset.
  logic [1:0] clear_epoch_q;
  logic [1:0] clear_epoch_next;
  logic       publish_epoch_q;
  logic       publish_epoch_next;
  logic       reset_q;

  always_comb begin
    if (rst) begin
      clear_epoch_next   = '0;
      publish_epoch_next = 1'b0;
    end else begin
      clear_epoch_next   = clear_epoch_q + 2'(restart || last_q);
      publish_epoch_next = publish_epoch_q ^ (last_q && !restart);
    end
  end

  always_ff @(posedge clk) begin
    clear_epoch_q   <= clear_epoch_next;
    publish_epoch_q <= publish_epoch_next;
    reset_q         <= rst;
  end

  // ----------------------------------------------------------------------
  // Occupancy counters
  // ----------------------------------------------------------------------
  // Events are registered once on the ungated clock, since the slices sit
  // in the stripes and stop with their region.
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
    logic [15:0] ob_occupancy_q;
    logic [1:0]  ob_clear_seen_q;
    logic        ob_publish_seen_q;
    logic [15:0] ob_count_now;
    logic [15:0] ob_occupancy_now;
    logic [15:0] ob_count_next;

    logic [15:0] ib_count_q;
    logic [15:0] ib_occupancy_q;
    logic [1:0]  ib_clear_seen_q;
    logic        ib_publish_seen_q;
    logic [15:0] ib_count_now;
    logic [15:0] ib_occupancy_now;
    logic [15:0] ib_count_next;

    // outbound, on the outbound slice clock
    assign ob_count_now     = ob_clear_seen_q == clear_epoch_q ? ob_count_q : '0;
    assign ob_occupancy_now = ob_publish_seen_q == publish_epoch_q && !reset_q ? ob_occupancy_q : '0;
    assign ob_count_next    = ob_count_now + {15'd0, accept_q[c]};

    always_ff @(posedge clk_ob[c]) begin
      if (rst) begin
        ob_count_q     <= '0;
        ob_occupancy_q <= '0;
      end else if (restart) begin
        ob_count_q     <= '0;
        ob_occupancy_q <= ob_occupancy_now;
      end else if (last_q) begin
        ob_count_q     <= '0;
        ob_occupancy_q <= ob_count_next;
      end else begin
        ob_count_q     <= ob_count_next;
        ob_occupancy_q <= ob_occupancy_now;
      end
      ob_clear_seen_q   <= clear_epoch_next;
      ob_publish_seen_q <= publish_epoch_next;
    end

    // inbound, on the inbound slice clock
    assign ib_count_now     = ib_clear_seen_q == clear_epoch_q ? ib_count_q : '0;
    assign ib_occupancy_now = ib_publish_seen_q == publish_epoch_q && !reset_q ? ib_occupancy_q : '0;
    assign ib_count_next    = ib_count_now + {15'd0, deliver_q[c]};

    always_ff @(posedge clk_ib[c]) begin
      if (rst) begin
        ib_count_q     <= '0;
        ib_occupancy_q <= '0;
      end else if (restart) begin
        ib_count_q     <= '0;
        ib_occupancy_q <= ib_occupancy_now;
      end else if (last_q) begin
        ib_count_q     <= '0;
        ib_occupancy_q <= ib_count_next;
      end else begin
        ib_count_q     <= ib_count_next;
        ib_occupancy_q <= ib_occupancy_now;
      end
      ib_clear_seen_q   <= clear_epoch_next;
      ib_publish_seen_q <= publish_epoch_next;
    end

    assign ob_occupancy[c*16 +: 16] = ob_occupancy_now;
    assign ib_occupancy[c*16 +: 16] = ib_occupancy_now;
  end

endmodule
