// ======================================================================
// irlc_fabric.sv   fabric port model with credit rules
// ======================================================================

module irlc_fabric
  import irlc_model_pkg::*;
#(
  parameter int    N         = 8,
  parameter int    DIRECTION = 0,
  parameter string NAME      = "fabric"
) (
  input  logic             clk,

  output logic [N-1:0]     in_valid,
  output logic [N*128-1:0] in_data,
  input  logic [N-1:0]     in_credit,
  input  logic [N-1:0]     in_open,

  input  logic [N-1:0]     out_valid,
  input  logic [N*128-1:0] out_data,
  output logic [N-1:0]     out_credit,    // credits, and others sent against the rules on request
  input  logic             out_ready
);

  // ====================================================================
  // Controls
  // ====================================================================

  int  seed;
  bit  source_enable [N];
  int  source_limit  [N];    // flits to present in all, -1 without limit
  int  source_gap    [N];
  int  reaction      [N];
  int  sink_buffers  [N];
  bit  sink_stall    [N];
  bit  credit_while_not_ready;
  bit  check_credits;
  bit  enable;               // set once the block's outputs have been reset

  // ====================================================================
  // State
  // ====================================================================

  longint cycle;
  int     credits   [N];
  bit     open_q    [N];
  int     window    [N];
  int     presented [N];
  int     occupied  [N];
  int     owed      [N];
  int     granted   [N];
  bit     ready_q;
  logic [N-1:0] credit_q;
  int     error_count;
  int     ready_rises;
  int     ignored_credits;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 20) $display("ERROR %s cycle %0d: %s", NAME, cycle, text);
  endfunction

  function automatic int held_credits(int channel);
    return credits[channel];
  endfunction

  initial begin
    seed  = 1;
    cycle = 0;
    error_count = 0;
    ready_rises = 0;
    ignored_credits = 0;
    ready_q = 1'b0;
    credit_while_not_ready = 1'b0;
    check_credits = 1'b1;
    enable        = 1'b0;
    for (int c = 0; c < N; c++) begin
      source_enable[c] = 1'b0;
      source_limit[c]  = -1;
      source_gap[c]    = 0;
      reaction[c]      = 3;
      sink_buffers[c]  = 32;
      sink_stall[c]    = 1'b0;
      credits[c]       = 0;
      open_q[c]        = 1'b0;
      window[c]        = 0;
      presented[c]     = 0;
      occupied[c]      = 0;
      owed[c]          = 0;
      granted[c]       = 0;
    end
    in_valid   = '0;
    in_data    = '0;
    credit_q   = '0;
  end

  // Credits sent while out_ready is low, which the block must ignore
  assign out_credit = credit_q | ((credit_while_not_ready && !out_ready) ? '1 : '0);

  always @(posedge clk) if (credit_while_not_ready && !out_ready) ignored_credits++;

  // ====================================================================
  // Cycle
  // ====================================================================

  always @(posedge clk) begin
    logic [N-1:0]     valid_next;
    logic [N*128-1:0] data_next;
    logic [N-1:0]     credit_next;
    bit               send;

    cycle++;
    valid_next  = '0;
    data_next   = in_data;
    credit_next = '0;
    // Nothing is judged before the block's outputs have been reset
    if (enable) begin
      // Source
      for (int c = 0; c < N; c++) begin
        if (in_open[c] && !open_q[c]) credits[c] = 0;
        if (!in_open[c] && open_q[c]) window[c] = reaction[c];
        open_q[c] = in_open[c];
        if (in_credit[c]) begin
          if (!in_open[c]) report_error($sformatf("credit on channel %0d while it is closed", c));
          credits[c]++;
          if (check_credits && credits[c] > 128)
            report_error($sformatf("channel %0d holds %0d credits, more than the hold buffer", c, credits[c]));
        end

        // After the fall, flits go out for reaction[c] more cycles
        send = source_enable[c] && credits[c] > 0 && (in_open[c] || window[c] > 0)
               && (source_limit[c] < 0 || presented[c] < source_limit[c])
               && ((int'(cycle) + 5 * c) % 16) >= source_gap[c];
        if (send) begin
          valid_next[c] = 1'b1;
          data_next[c*128 +: 128] = flit_pattern(seed, DIRECTION, c, presented[c]);
          presented[c]++;
          credits[c]--;
        end
        if (!in_open[c]) begin
          if (window[c] > 0) window[c]--;
          else credits[c] = 0;
        end
      end

      // Sink. A flit in the cycle in which out_ready first reads low still
      // uses a credit that the block held.
      for (int c = 0; c < N; c++) begin
        if (out_valid[c]) begin
          if (granted[c] == 0) report_error($sformatf("flit on channel %0d without a credit", c));
          else granted[c]--;
          occupied[c]++;
          if (occupied[c] > sink_buffers[c]) report_error($sformatf("channel %0d buffer overflow", c));
        end
      end
      if (out_ready && !ready_q) begin
        ready_rises++;
        for (int c = 0; c < N; c++) begin
          owed[c]    = sink_buffers[c] - occupied[c];
          granted[c] = 0;
        end
      end
      if (!out_ready && ready_q) begin
        for (int c = 0; c < N; c++) begin
          owed[c]    = 0;
          granted[c] = 0;
        end
      end
      ready_q = out_ready;
      for (int c = 0; c < N; c++) begin
        if (!sink_stall[c] && occupied[c] > 0) begin
          occupied[c]--;
          owed[c]++;
        end
        if (ready_q && owed[c] > 0) begin
          credit_next[c] = 1'b1;
          owed[c]--;
          granted[c]++;
        end
      end
    end

    in_valid   <= valid_next;
    in_data    <= data_next;
    credit_q   <= credit_next;
  end

endmodule
