// ======================================================================
// irlc_mirror_pair_tb.sv   two mirror models back to back
// ======================================================================

`timescale 1ns/1ps

module irlc_mirror_pair_tb;
  import irlc_model_pkg::*;

  localparam int N = 8;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic rst_a = 1'b0;
  logic rst_b = 1'b0;
  realtime period;
  int      errors;

  logic [N*137-1:0] lane_ab, lane_ba;
  logic [7:0]       sb_ab, sb_ba;
  logic             tx_clk_a, tx_clk_b;
  logic [N-1:0]     a_in_valid, a_in_credit, a_in_open, a_out_valid, a_out_credit;
  logic [N-1:0]     b_in_valid, b_in_credit, b_in_open, b_out_valid, b_out_credit;
  logic [N*128-1:0] a_in_data, a_out_data, b_in_data, b_out_data;
  logic             a_ready, b_ready;

  irlc_mirror #(.N(N), .NAME("side_a")) u_a (
    .clk(clk_a), .rst_n(rst_a),
    .lnk_tx_data(lane_ab), .lnk_tx_sb(sb_ab), .tx_clk(tx_clk_a),
    .lnk_rx_data(lane_ba), .lnk_rx_sb(sb_ba), .rx_clk(tx_clk_b),
    .fab_in_valid(a_in_valid), .fab_in_data(a_in_data), .fab_in_credit(a_in_credit), .fab_in_open(a_in_open),
    .fab_out_valid(a_out_valid), .fab_out_data(a_out_data), .fab_out_credit(a_out_credit), .fab_out_ready(a_ready));

  irlc_mirror #(.N(N), .NAME("side_b")) u_b (
    .clk(clk_b), .rst_n(rst_b),
    .lnk_tx_data(lane_ba), .lnk_tx_sb(sb_ba), .tx_clk(tx_clk_b),
    .lnk_rx_data(lane_ab), .lnk_rx_sb(sb_ab), .rx_clk(tx_clk_a),
    .fab_in_valid(b_in_valid), .fab_in_data(b_in_data), .fab_in_credit(b_in_credit), .fab_in_open(b_in_open),
    .fab_out_valid(b_out_valid), .fab_out_data(b_out_data), .fab_out_credit(b_out_credit), .fab_out_ready(b_ready));

  irlc_fabric #(.N(N), .DIRECTION(0), .NAME("fabric_a")) u_fa (
    .clk(clk_a), .in_valid(a_in_valid), .in_data(a_in_data), .in_credit(a_in_credit), .in_open(a_in_open),
    .out_valid(a_out_valid), .out_data(a_out_data), .out_credit(a_out_credit), .out_ready(a_ready));

  irlc_fabric #(.N(N), .DIRECTION(1), .NAME("fabric_b")) u_fb (
    .clk(clk_b), .in_valid(b_in_valid), .in_data(b_in_data), .in_credit(b_in_credit), .in_open(b_in_open),
    .out_valid(b_out_valid), .out_data(b_out_data), .out_credit(b_out_credit), .out_ready(b_ready));

  // Source and sink run on different clocks, so each count is taken on its own
  irlc_scoreboard #(.N(N), .DIRECTION(0), .NAME("a_to_b")) u_ab (
    .source_clk(clk_a), .source_open(a_in_open), .source_valid(a_in_valid), .source_data(a_in_data), .sink_clk(clk_b),
    .sink_valid(b_out_valid), .sink_data(b_out_data));
  irlc_scoreboard #(.N(N), .DIRECTION(1), .NAME("b_to_a")) u_ba (
    .source_clk(clk_b), .source_open(b_in_open), .source_valid(b_in_valid), .source_data(b_in_data), .sink_clk(clk_a),
    .sink_valid(a_out_valid), .sink_data(a_out_data));


  initial begin
    period = 0.68;
    forever #(period / 2) clk_a = ~clk_a;
  end
  initial begin
    #(0.23);
    forever #(period / 2) clk_b = ~clk_b;
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk_a);
  endtask

  task automatic wait_active(int limit);
    int waited;
    waited = 0;
    while (!(u_a.link_active() && u_b.link_active()) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      $display("ERROR link not active after %0d cycles", limit);
      errors++;
    end else $display("link active after %0d cycles", waited);
  endtask

  task automatic wait_changes(int limit);
    int waited;
    waited = 0;
    while ((u_a.change_busy() || u_b.change_busy()) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      $display("ERROR changes still busy after %0d cycles", limit);
      errors++;
    end
  endtask

  task automatic sources(bit enable);
    for (int c = 0; c < N; c++) begin
      u_fa.source_enable[c] = enable;
      u_fb.source_enable[c] = enable;
    end
  endtask

  task automatic drain(int limit);
    int waited;
    sources(1'b0);
    waited = 0;
    while ((u_ab.total_pending() != 0 || u_ba.total_pending() != 0) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      $display("ERROR %0d and %0d flits not delivered", u_ab.total_pending(), u_ba.total_pending());
      errors++;
    end
  endtask

  initial begin
    int d0;
    int restarts;
    errors = 0;
    u_ab.seed = 1; u_ba.seed = 1;
    u_fa.seed = 1; u_fb.seed = 1;
    u_fa.enable = 1; u_fb.enable = 1;
    u_ab.enable = 1; u_ba.enable = 1;
    cycles(10);
    rst_a = 1'b1;
    cycles(3);
    rst_b = 1'b1;
    wait_active(400);
    cycles(20);
    sources(1'b1);
    cycles(200);
    d0 = u_ab.total_delivered();
    cycles(1000);
    $display("throughput a to b %0d flits in 1000 cycles", u_ab.total_delivered() - d0);

    // Changes on both sides
    u_a.command(2, 7, 0);
    u_b.command(2, 5, 0);
    wait_changes(1000);
    u_a.command(1, 3, 7);
    u_b.command(1, 3, 5);
    wait_changes(1000);
    u_a.command(1, 7, 3);
    u_b.command(1, 5, 3);
    wait_changes(1000);
    $display("changes a %0d b %0d, longest %0d and %0d cycles", u_a.changes_done, u_b.changes_done,
             u_a.change_cycles_max, u_b.change_cycles_max);

    // Errors in both directions
    for (int k = 0; k < 8; k++) begin
      u_a.inject_tx_word(k, CLASS_FLIT, k * 11, -1);
      u_b.inject_tx_word(k, CLASS_FLIT, k * 7, k * 7 + 50);
      cycles(100);
    end
    u_a.inject_tx_symbol(OP_ACK, -1, 3, -1);
    cycles(40);
    u_a.inject_tx_symbol(OP_ACK, -1, 3, 9);
    cycles(40);
    u_b.inject_tx_word(2, CLASS_FLIT, 1, 2);
    u_b.inject_tx_symbol(OP_NAK, -1, 4, 5);
    cycles(200);
    u_b.command(2, 4, 0);
    u_b.inject_tx_symbol(OP_CLOSE, -1, 0, 1);
    u_a.inject_tx_symbol(OP_GRANT, -1, 2, 12);
    wait_changes(1000);
    u_b.command(1, 4, 4);
    wait_changes(1000);
    drain(2000);
    $display("naks a %0d b %0d, corrected %0d %0d, dropped %0d %0d", u_a.naks_sent, u_b.naks_sent,
             u_a.symbols_corrected, u_b.symbols_corrected, u_a.symbols_dropped, u_b.symbols_dropped);

    // Reset of one side, released an odd and then an even number of
    // cycles after its last release. Side a restarts on the all-ones.
    for (int shift = 1; shift >= 0; shift--) begin
      sources(1'b1);
      cycles(300);
      u_ab.allow_loss();
      u_ba.allow_loss();
      u_a.free_lane_check = 1'b0;
      restarts = u_a.restart_count;
      rst_b = 1'b0;
      repeat (10) @(posedge clk_b);
      if ((u_b.cycle + 1 - u_b.release_cycle) % 2 != shift) @(posedge clk_b);
      rst_b = 1'b1;
      wait_active(600);
      if (u_a.restart_count != restarts + 1) begin
        $display("ERROR side a restarted %0d times in a reset of side b", u_a.restart_count - restarts);
        errors++;
      end
      cycles(300);
    end

    // Side b's frame moves by one cycle without a reset, so side a
    // restarts on the TRAINs at the other byte phase
    sources(1'b1);
    cycles(300);
    u_ab.allow_loss();
    u_ba.allow_loss();
    restarts = u_a.restart_count;
    u_b.slip_frame();
    cycles(2);
    wait_active(600);
    if (u_a.restart_count != restarts + 1) begin
      $display("ERROR side a restarted %0d times after side b's frame moved", u_a.restart_count - restarts);
      errors++;
    end
    cycles(300);
    drain(2000);
    $display("restarts a %0d b %0d, lost %0d and %0d", u_a.restart_count, u_b.restart_count,
             u_ab.total_lost(), u_ba.total_lost());
    $display("delivered %0d and %0d", u_ab.total_delivered(), u_ba.total_delivered());

    errors += u_a.error_count + u_b.error_count + u_fa.error_count + u_fb.error_count
            + u_ab.error_count + u_ba.error_count;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(200000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
