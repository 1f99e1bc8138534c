// ======================================================================
// irlc_scoreboard.sv   order, loss and data check of one direction
// ======================================================================

module irlc_scoreboard
  import irlc_model_pkg::*;
#(
  parameter int    N         = 8,
  parameter int    DIRECTION = 0,
  parameter string NAME      = "scoreboard"
) (
  input  logic             source_clk,
  input  logic [N-1:0]     source_open,
  input  logic [N-1:0]     source_valid,
  input  logic [N*128-1:0] source_data,
  input  logic             sink_clk,
  input  logic [N-1:0]     sink_valid,
  input  logic [N*128-1:0] sink_data
);

  int     seed;
  longint cycle;
  int     presented [N];
  int     expected  [N];
  int     barrier   [N];
  int     lost      [N];
  int     delivered [N];
  bit     loss_armed[N];
  logic [N-1:0] open_q;
  int     error_count;
  bit     enable;        // set once the block's outputs have been reset

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 20) $display("ERROR %s cycle %0d: %s", NAME, cycle, text);
  endfunction

  // After a reset or a link restart, every flit presented before the
  // channel opens again may be lost.
  function automatic void allow_loss();
    for (int c = 0; c < N; c++) loss_armed[c] = 1'b1;
  endfunction

  function automatic int pending(int channel);
    return presented[channel] - ((expected[channel] > barrier[channel]) ? expected[channel] : barrier[channel]);
  endfunction

  function automatic int total_pending();
    int sum;
    sum = 0;
    for (int c = 0; c < N; c++) sum += pending(c);
    return sum;
  endfunction

  function automatic int total_delivered();
    int sum;
    sum = 0;
    for (int c = 0; c < N; c++) sum += delivered[c];
    return sum;
  endfunction

  function automatic int total_lost();
    int sum;
    sum = 0;
    for (int c = 0; c < N; c++) sum += lost[c];
    return sum;
  endfunction

  initial begin
    seed        = 1;
    cycle       = 0;
    enable      = 1'b0;
    error_count = 0;
    for (int c = 0; c < N; c++) begin
      presented[c] = 0;
      expected[c]  = 0;
      barrier[c]   = 0;
      lost[c]      = 0;
      delivered[c] = 0;
      loss_armed[c] = 1'b0;
    end
    open_q = '0;
  end

  always @(posedge source_clk) begin
    for (int c = 0; c < N && enable; c++) begin
      if (source_open[c] && !open_q[c] && loss_armed[c]) begin
        barrier[c]    = presented[c];
        loss_armed[c] = 1'b0;
      end
      open_q[c] = source_open[c];
      if (source_valid[c]) presented[c]++;
    end
  end

  always @(posedge sink_clk) begin
    flit_t data;
    int    sequence_number;
    cycle++;
    for (int c = 0; c < N && enable; c++) begin
      if (!sink_valid[c]) continue;
      data = sink_data[c*128 +: 128];
      sequence_number = resolve_sequence(data[11:0], expected[c]);
      if (int'(data[15:12]) != c) begin
        report_error($sformatf("channel %0d delivered a flit of channel %0d", c, data[15:12]));
      end else if (sequence_number < expected[c]) begin
        report_error($sformatf("channel %0d flit %0d delivered again, %0d expected", c, sequence_number, expected[c]));
      end else if (sequence_number >= presented[c]) begin
        report_error($sformatf("channel %0d flit %0d delivered, only %0d sent", c, sequence_number, presented[c]));
      end else if (sequence_number > expected[c] && sequence_number > barrier[c]) begin
        report_error($sformatf("channel %0d flits %0d to %0d lost", c, expected[c], sequence_number - 1));
        expected[c] = sequence_number + 1;
      end else if (data != flit_pattern(seed, DIRECTION, c, sequence_number)) begin
        report_error($sformatf("channel %0d flit %0d corrupted: %h", c, sequence_number, data));
        expected[c] = sequence_number + 1;
      end else begin
        lost[c]     += sequence_number - expected[c];
        expected[c] = sequence_number + 1;
        delivered[c]++;
      end
    end
  end

endmodule
