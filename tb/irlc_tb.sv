// ======================================================================
// irlc_tb.sv   self-checking top-level testbench of irlc
// ======================================================================

`timescale 1ns/1ps

module irlc_tb;
  import irlc_model_pkg::*;

  localparam int N   = 8;
  localparam int ALL = (1 << N) - 1;

  // ====================================================================
  // Register map
  // ====================================================================

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_PARAM          = 12'h004;
  localparam logic [11:0] REG_CTRL           = 12'h008;
  localparam logic [11:0] REG_ALARM_FILTER   = 12'h00C;
  localparam logic [11:0] REG_ALARM_LANES    = 12'h010;
  localparam logic [11:0] REG_FORCE_CLOSE    = 12'h020;
  localparam logic [11:0] REG_WINDOW         = 12'h024;
  localparam logic [11:0] REG_STATUS         = 12'h030;
  localparam logic [11:0] REG_CMD            = 12'h034;
  localparam logic [11:0] REG_TX_CHANNEL     = 12'h040;
  localparam logic [11:0] REG_RX_CHANNEL     = 12'h080;
  localparam logic [11:0] REG_LANE_GATES     = 12'h0C0;
  localparam logic [11:0] REG_ALARMS         = 12'h0C4;
  localparam logic [11:0] REG_OB_OCC         = 12'h100;
  localparam logic [11:0] REG_IB_OCC         = 12'h140;
  localparam logic [11:0] REG_LANE_CORRECTED = 12'h180;
  localparam logic [11:0] REG_LANE_UNCORR    = 12'h1C0;
  localparam logic [11:0] REG_SB_CORRECTED   = 12'h200;
  localparam logic [11:0] REG_SB_DROPPED     = 12'h204;
  localparam logic [11:0] REG_NAK_SENT       = 12'h208;
  localparam logic [11:0] REG_NAK_RECEIVED   = 12'h20C;
  localparam logic [11:0] REG_CHANGES        = 12'h210;
  localparam logic [11:0] REG_LINK_RESTARTS  = 12'h214;

  localparam logic [31:0] ID_VALUE = 32'h49524C43;

  localparam int OP_CMD_MOVE  = 1;
  localparam int OP_CMD_CLOSE = 2;

  localparam int CMD_DONE     = 1;
  localparam int CMD_REJECTED = 2;

  localparam real APB_PERIOD_NS = 10.0;
  localparam int  CORE_EXIT     = 4;     // synchronizer edges and pipeline stages of rst_n
  localparam int  REFUSAL_LIMIT = 3;     // apb_clk cycles of a refused access

  localparam int BUS_OPEN    = 0;
  localparam int BUS_EITHER  = 1;
  localparam int BUS_REFUSED = 2;

  // ====================================================================
  // Clocks, resets and ports
  // ====================================================================

  logic             core_clk;
  logic             apb_clk;
  logic             mirror_clk;
  logic             rst_n;
  logic             apb_rst_n;
  logic             mirror_rst_n;

  logic [N-1:0]     fab_in_valid;
  logic [N*128-1:0] fab_in_data;
  logic [N-1:0]     fab_in_credit;
  logic [N-1:0]     fab_in_open;
  logic [N-1:0]     fab_out_valid;
  logic [N*128-1:0] fab_out_data;
  logic [N-1:0]     fab_out_credit;
  logic             fab_out_ready;

  logic [N*137-1:0] lnk_tx_data;
  logic [7:0]       lnk_tx_sb;
  logic             tx_clk;
  logic [N*137-1:0] lnk_rx_data;
  logic [7:0]       lnk_rx_sb;
  logic             rx_clk;

  logic [3:0]       droop_alarm;
  logic             apb_psel;
  logic             apb_penable;
  logic             apb_pwrite;
  logic [11:0]      apb_paddr;
  logic [31:0]      apb_pwdata;
  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;
  logic             scan_en;
  logic             scan_mode;
  logic [15:0]      scan_in;
  logic [15:0]      scan_out;

  logic [N-1:0]     far_in_valid;
  logic [N*128-1:0] far_in_data;
  logic [N-1:0]     far_in_credit;
  logic [N-1:0]     far_in_open;
  logic [N-1:0]     far_out_valid;
  logic [N*128-1:0] far_out_data;
  logic [N-1:0]     far_out_credit;
  logic             far_out_ready;

  // ====================================================================
  // Design, mirror, fabrics and scoreboards
  // ====================================================================

  irlc dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .fab_in_valid   (fab_in_valid),
    .fab_in_data    (fab_in_data),
    .fab_in_credit  (fab_in_credit),
    .fab_in_open    (fab_in_open),
    .fab_out_valid  (fab_out_valid),
    .fab_out_data   (fab_out_data),
    .fab_out_credit (fab_out_credit),
    .fab_out_ready  (fab_out_ready),
    .lnk_tx_data    (lnk_tx_data),
    .lnk_tx_sb      (lnk_tx_sb),
    .tx_clk         (tx_clk),
    .lnk_rx_data    (lnk_rx_data),
    .lnk_rx_sb      (lnk_rx_sb),
    .rx_clk         (rx_clk),
    .droop_alarm    (droop_alarm),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  irlc_mirror #(.N(N), .NAME("mirror")) u_mirror (
    .clk            (mirror_clk),
    .rst_n          (mirror_rst_n),
    .lnk_tx_data    (lnk_rx_data),
    .lnk_tx_sb      (lnk_rx_sb),
    .tx_clk         (rx_clk),
    .lnk_rx_data    (lnk_tx_data),
    .lnk_rx_sb      (lnk_tx_sb),
    .rx_clk         (tx_clk),
    .fab_in_valid   (far_in_valid),
    .fab_in_data    (far_in_data),
    .fab_in_credit  (far_in_credit),
    .fab_in_open    (far_in_open),
    .fab_out_valid  (far_out_valid),
    .fab_out_data   (far_out_data),
    .fab_out_credit (far_out_credit),
    .fab_out_ready  (far_out_ready)
  );

  irlc_fabric #(.N(N), .DIRECTION(0), .NAME("near_fabric")) u_near (
    .clk        (core_clk),
    .in_valid   (fab_in_valid),
    .in_data    (fab_in_data),
    .in_credit  (fab_in_credit),
    .in_open    (fab_in_open),
    .out_valid  (fab_out_valid),
    .out_data   (fab_out_data),
    .out_credit (fab_out_credit),
    .out_ready  (fab_out_ready)
  );

  irlc_fabric #(.N(N), .DIRECTION(1), .NAME("far_fabric")) u_far (
    .clk        (mirror_clk),
    .in_valid   (far_in_valid),
    .in_data    (far_in_data),
    .in_credit  (far_in_credit),
    .in_open    (far_in_open),
    .out_valid  (far_out_valid),
    .out_data   (far_out_data),
    .out_credit (far_out_credit),
    .out_ready  (far_out_ready)
  );

  irlc_scoreboard #(.N(N), .DIRECTION(0), .NAME("outbound")) u_outbound (
    .source_clk   (core_clk),
    .source_open  (fab_in_open),
    .source_valid (fab_in_valid),
    .source_data  (fab_in_data),
    .sink_clk     (mirror_clk),
    .sink_valid   (far_out_valid),
    .sink_data    (far_out_data)
  );

  irlc_scoreboard #(.N(N), .DIRECTION(1), .NAME("inbound")) u_inbound (
    .source_clk   (mirror_clk),
    .source_open  (far_in_open),
    .source_valid (far_in_valid),
    .source_data  (far_in_data),
    .sink_clk     (core_clk),
    .sink_valid   (fab_out_valid),
    .sink_data    (fab_out_data)
  );

  // ====================================================================
  // Run settings and reports
  // ====================================================================

  real    period_ns;
  int     mirror_phase_ps;
  int     mirror_step_ps;
  int     seed;
  string  test_name;
  longint core_cycle;
  longint watchdog_cycles;
  int     tb_errors;
  longint last_release;
  longint later_release;
  longint mirror_last_release;
  bit     strict_latency;
  bit     check_credit_bound;
  bit     far_traffic_on;
  bit     far_released [N];
  bit     far_channel_on [N];
  int     apb_wait_max;
  int     apb_wait_limit;
  bit     apb_clock_on;
  bit     apb_clock_idle;
  real    apb_start_ns;
  int     apb_phase_seed;
  int     dut_changes_done;

  function automatic void fail(string text);
    tb_errors++;
    if (tb_errors <= 40) $display("ERROR tb cycle %0d: %s", core_cycle, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE tb cycle %0d: %s", core_cycle, text);
  endfunction

  function automatic int total_errors();
    return tb_errors + u_mirror.error_count + u_near.error_count + u_far.error_count
         + u_outbound.error_count + u_inbound.error_count;
  endfunction

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // Cycle trace of the ports, for +trace_from and +trace_to
  longint trace_from;
  longint trace_to;

  always @(posedge core_clk) begin
    if (core_cycle >= trace_from && core_cycle <= trace_to)
      $display("TRACE %0d rst %b apb_rst %b open %b credit %b valid %b ready %b out_credit %b sb %h psel %b pen %b pready %b err %b",
               core_cycle, rst_n, apb_rst_n, fab_in_open, fab_in_credit, fab_out_valid, fab_out_ready,
               fab_out_credit, lnk_tx_sb, apb_psel, apb_penable, apb_pready, apb_pslverr);
  end

  // tx_clk follows core_clk
  always @(posedge core_clk) begin
    #(period_ns / 4.0);
    if (tx_clk !== 1'b1) fail("tx_clk is not high a quarter period after a rising core_clk");
    #(period_ns / 2.0);
    if (tx_clk !== 1'b0) fail("tx_clk is not low a quarter period after a falling core_clk");
  end

  // The functional SDC times the scan ports over 7 cycles on the grounds
  // that scan_en stays low in the functional mode
  always @(posedge core_clk) begin
    if (scan_en !== 1'b0) fail("scan_en is not low in a functional run");
  end

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ====================================================================
  // Latency monitors
  // ====================================================================

  // Outbound: from the cycle a flit is presented to the cycle its word
  // is on lnk_tx_data, seen at the rising edge of tx_clk.
  longint present_cycle [N][$];
  bit     present_open  [N][$];
  int     wire_next     [N];
  longint last_fall     [N];
  bit     open_seen     [N];
  int     outbound_latency_max;
  int     outbound_latency_flits;

  always @(posedge core_clk) begin
    for (int c = 0; c < N; c++) begin
      if (fab_in_valid[c]) begin
        present_cycle[c].push_back(core_cycle);
        present_open[c].push_back(fab_in_open[c]);
      end
      if (!fab_in_open[c] && open_seen[c]) last_fall[c] = core_cycle;
      open_seen[c] = fab_in_open[c];
    end
  end

  // tx_clk rises with core_clk, so the monitor reads the cycle count
  // taken at the falling edge before, not core_cycle as it is updated
  longint tx_cycle;

  always @(negedge core_clk) tx_cycle <= core_cycle;

  always @(posedge tx_clk) begin
    word_t  word;
    int     channel;
    int     sequence_number;
    longint presented;
    bit     was_open;
    int     latency;
    for (int l = 0; l < N; l++) begin
      word = lnk_tx_data[l*137 +: 137];
      if (word[136:128] != check_bits(word[127:0])) continue;
      channel = int'(word[15:12]);
      if (channel >= N) continue;
      sequence_number = resolve_sequence(word[11:0], wire_next[channel]);
      if (sequence_number < wire_next[channel]) continue;
      if (sequence_number >= wire_next[channel] + present_cycle[channel].size()) continue;
      while (wire_next[channel] < sequence_number) begin
        void'(present_cycle[channel].pop_front());
        void'(present_open[channel].pop_front());
        wire_next[channel]++;
      end
      presented = present_cycle[channel].pop_front();
      was_open  = present_open[channel].pop_front();
      wire_next[channel]++;
      latency = int'(tx_cycle - presented);
      if (was_open && last_fall[channel] < presented) begin
        outbound_latency_flits++;
        if (latency > outbound_latency_max) outbound_latency_max = latency;
        if (strict_latency && latency != 4)
          fail($sformatf("channel %0d flit %0d on lane %0d after %0d cycles, 4 expected",
                         channel, sequence_number, l, latency));
      end
    end
  end

  // Inbound: from the rx_clk edge that captures the word at the pins to
  // the core_clk edge that presents the flit on fab_out_data.
  longint capture_count [N][$];
  int     capture_base  [N];
  int     capture_next  [N];
  int     deliver_next  [N];
  int     inbound_latency_max;
  int     inbound_latency_min;
  int     inbound_latency_flits;

  always @(posedge rx_clk) begin
    word_t word;
    int    channel;
    int    sequence_number;
    for (int l = 0; l < N; l++) begin
      word = lnk_rx_data[l*137 +: 137];
      if (word[136:128] != check_bits(word[127:0])) continue;
      channel = int'(word[15:12]);
      if (channel >= N) continue;
      sequence_number = resolve_sequence(word[11:0], capture_next[channel]);
      if (sequence_number < capture_next[channel]) continue;
      while (capture_next[channel] < sequence_number) begin
        capture_count[channel].push_back(-1);
        capture_next[channel]++;
      end
      capture_count[channel].push_back(core_cycle);
      capture_next[channel]++;
    end
  end

  always @(posedge core_clk) begin
    int     sequence_number;
    longint captured;
    int     latency;
    for (int c = 0; c < N; c++) begin
      if (!fab_out_valid[c]) continue;
      sequence_number = resolve_sequence(fab_out_data[c*128 +: 12], capture_base[c]);
      while (capture_base[c] < sequence_number && capture_count[c].size() != 0) begin
        void'(capture_count[c].pop_front());
        capture_base[c]++;
      end
      if (capture_base[c] != sequence_number || capture_count[c].size() == 0) continue;
      captured = capture_count[c].pop_front();
      capture_base[c]++;
      if (captured < 0) continue;
      latency = int'(core_cycle - captured);
      inbound_latency_flits++;
      if (latency > inbound_latency_max) inbound_latency_max = latency;
      if (latency < inbound_latency_min) inbound_latency_min = latency;
    end
  end

  // The elastic buffer starts two entries behind its writer, so the
  // inbound latency is 8 or 9 cycles and fixed once the link trains
  function automatic void check_inbound_latency(string what);
    if (inbound_latency_flits == 0)
      fail($sformatf("no inbound latency measured after %s", what));
    else if (inbound_latency_min < 8 || inbound_latency_max > 9 || inbound_latency_min != inbound_latency_max)
      fail($sformatf("inbound latency from %0d to %0d cycles after %s, one value of 8 or 9 expected",
                     inbound_latency_min, inbound_latency_max, what));
  endfunction

  function automatic void reset_latency_figures();
    outbound_latency_max   = 0;
    outbound_latency_flits = 0;
    inbound_latency_max    = 0;
    inbound_latency_min    = 1000000;
    inbound_latency_flits  = 0;
  endfunction

  // ====================================================================
  // Credit bound and far traffic gate
  // ====================================================================

  // Credits held by a fabric plus flits not yet delivered on the far side
  // never exceed the 128 entries of a hold buffer (DR-3). From a reset
  // until the channel opens again the bound is not judged, because the
  // scoreboards still count the flits that the restart discards.
  always @(negedge core_clk) begin
    if (check_credit_bound) begin
      for (int c = 0; c < N; c++) begin
        if (u_outbound.loss_armed[c] || u_inbound.loss_armed[c]) continue;
        if (u_near.credits[c] + u_outbound.pending(c) > 128)
          fail($sformatf("channel %0d: %0d credits held with %0d flits outstanding",
                         c, u_near.credits[c], u_outbound.pending(c)));
        if (u_far.credits[c] + u_inbound.pending(c) > 128)
          fail($sformatf("mirror channel %0d: %0d credits held with %0d flits outstanding",
                         c, u_far.credits[c], u_inbound.pending(c)));
      end
    end
  end

  // The far fabric starts once the block has opened the channel, so that
  // no flit reaches an inbound channel that has not opened yet. After a
  // reset or restart that takes a new rise, because the block may still
  // hold the channel open when the bench calls for the reset.
  bit far_open_seen [N];

  // In the stale_train run the far fabric starts on the mirror's own
  // opening, so that the mirror's first flits are in flight when the
  // block is reset
  bit far_start_at_mirror;

  always @(negedge mirror_clk) begin
    for (int c = 0; c < N; c++) begin
      if ((far_start_at_mirror ? far_in_open[c] : fab_in_open[c]) && !far_open_seen[c]) far_released[c] = 1'b1;
      far_open_seen[c] = far_start_at_mirror ? far_in_open[c] : fab_in_open[c];
      u_far.source_enable[c] = far_traffic_on && far_released[c] && far_channel_on[c];
    end
  end

  // ====================================================================
  // Register bus
  // ====================================================================

  // The bus interface sees the core's reset state through a synchronizer,
  // so an access phase near either edge of rst_n may go either way.
  realtime core_fall_time;
  realtime core_rise_time;
  int      last_bus_state;
  realtime last_access_offset;
  int      refusals_in_window;

  always @(negedge rst_n) core_fall_time = $realtime;
  always @(posedge rst_n) core_rise_time = $realtime;

  function automatic realtime bus_window_end();
    return core_rise_time + CORE_EXIT * period_ns + REFUSAL_LIMIT * APB_PERIOD_NS;
  endfunction

  function automatic int bus_state(realtime access_time);
    if (!rst_n) return (access_time - core_fall_time > REFUSAL_LIMIT * APB_PERIOD_NS) ? BUS_REFUSED : BUS_EITHER;
    if (access_time <= bus_window_end()) return BUS_EITHER;
    return BUS_OPEN;
  endfunction

  // Wait until an access that starts now begins after the refusal window
  task automatic wait_bus_window();
    while ($realtime <= bus_window_end()) @(posedge apb_clk);
  endtask

  // The core loads address, write data and direction from the ports once
  // the request has crossed to core_clk, so the master must hold them from
  // the setup phase until pready is seen, with PSEL high as long. The bus
  // is sampled at the falling edge of apb_clk, where master and bridge
  // have settled, and a change between samples is caught by its time.
  realtime held_changed_at;
  realtime held_since;
  bit      held_open;
  bit      held_broken;
  int      held_accesses;

  // A process that waits on the change, because Verilator may evaluate a
  // plain always block of this form as logic and lose its time
  initial begin
    forever begin
      @(apb_pwrite or apb_paddr or apb_pwdata);
      held_changed_at = $realtime;
    end
  end

  always @(negedge apb_clk) begin
    if (held_open) begin
      if (held_changed_at >= held_since && !held_broken) begin
        fail($sformatf("APB address, write data or direction changed at %0.3f ns, in an access from %0.3f ns",
                       held_changed_at, held_since));
        held_broken = 1'b1;
      end
      if (!apb_psel && !apb_pready && apb_rst_n) fail("PSEL fell before PREADY");
    end
    if (!held_open && apb_psel && apb_rst_n) begin
      held_since  = $realtime;
      held_broken = 1'b0;
      held_accesses++;
    end
    held_open = apb_psel && apb_rst_n && !apb_pready;
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output bit done);
    int waited;
    done      = 1'b0;
    error     = 1'b0;
    read_data = '0;
    @(posedge apb_clk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write_data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    last_bus_state     = bus_state($realtime);
    last_access_offset = $realtime - core_rise_time;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) break;
      waited++;
      if (apb_pready) begin
        done      = 1'b1;
        read_data = apb_prdata;
        error     = apb_pslverr;
        break;
      end
      if (waited > 64) break;
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    if (done && waited > apb_wait_max) apb_wait_max = waited;
    if (done && waited > apb_wait_limit)
      fail($sformatf("access to 0x%03h took %0d apb_clk cycles", address, waited));
    if (!done && apb_rst_n) fail($sformatf("access to 0x%03h never completed", address));

    // An access phase that begins in reset is refused, quickly
    if (done && last_bus_state == BUS_REFUSED && !error)
      fail($sformatf("access to 0x%03h that began in rst_n ended without PSLVERR", address));
    if (done && error && last_bus_state != BUS_OPEN) begin
      if (waited > REFUSAL_LIMIT)
        fail($sformatf("refused access to 0x%03h took %0d apb_clk cycles", address, waited));
      if (last_bus_state == BUS_EITHER) refusals_in_window++;
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit done;
    apb_transfer(1'b0, address, 32'd0, data, error, done);
    if (done && error) fail($sformatf("read of 0x%03h ended with PSLVERR", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bit          done;
    apb_transfer(1'b1, address, data, unused, error, done);
    if (done && error) fail($sformatf("write of 0x%03h ended with PSLVERR", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s (0x%03h) reads 0x%08h, 0x%08h expected", name, address, data & mask, expected & mask));
  endtask

  task automatic reg_expect_error(input bit write, input logic [11:0] address, input string name);
    logic [31:0] data;
    bit          error;
    bit          done;
    apb_transfer(write, address, 32'hFFFF_FFFF, data, error, done);
    if (done && !error) fail($sformatf("%s of 0x%03h (%s) ended without PSLVERR", write ? "write" : "read", address, name));
  endtask

  // Command through CMD, then CMD polled until DONE or REJECTED
  task automatic dut_command(input int op, input int channel, input int lane, output int status);
    logic [31:0] data;
    longint      start;
    reg_write(REG_CMD, op | (channel << 4) | (lane << 8));
    start  = core_cycle;
    status = 0;
    while (core_cycle - start < 4000) begin
      reg_read(REG_CMD, data);
      if (!data[0] && data[1]) begin
        status = CMD_DONE;
        dut_changes_done++;
        break;
      end
      if (!data[0] && data[2]) begin
        status = CMD_REJECTED;
        break;
      end
    end
    if (status == 0) fail($sformatf("command %0d of channel %0d to lane %0d never completed", op, channel, lane));
  endtask

  task automatic dut_command_done(input int op, input int channel, input int lane);
    int status;
    dut_command(op, channel, lane, status);
    if (status == CMD_REJECTED) fail($sformatf("command %0d of channel %0d to lane %0d rejected", op, channel, lane));
  endtask

  task automatic mirror_command(input int kind, input int channel, input int lane);
    longint start;
    @(negedge mirror_clk);
    u_mirror.command(kind, channel, lane);
    start = core_cycle;
    @(negedge mirror_clk);
    while (u_mirror.change_busy() && core_cycle - start < 4000) @(negedge mirror_clk);
    if (u_mirror.change_busy()) fail($sformatf("mirror command %0d of channel %0d never completed", kind, channel));
  endtask

  // ====================================================================
  // Link and traffic
  // ====================================================================

  function automatic bit outputs_quiet();
    bit quiet;
    quiet = fab_in_open == '0 && fab_in_credit == '0 && fab_out_valid == '0 && !fab_out_ready
            && lnk_tx_sb == 8'hFF;
    for (int l = 0; l < N; l++) quiet &= lnk_tx_data[l*137 +: 137] == idle_word();
    return quiet;
  endfunction

  function automatic string outputs_text();
    return $sformatf("open %b credit %b valid %b ready %b sideband %h", fab_in_open, fab_in_credit,
                     fab_out_valid, fab_out_ready, lnk_tx_sb);
  endfunction

  task automatic wait_link(input int limit, input string what);
    longint start;
    start = core_cycle;
    while (!(fab_in_open == ALL && u_mirror.link_active()) && core_cycle - start < limit) cycles(1);
    if (!(fab_in_open == ALL && u_mirror.link_active()))
      fail($sformatf("link not open %0d cycles after %s (open %b, mirror state %0d)", limit, what,
                     fab_in_open, u_mirror.link_state));
  endtask

  // Training within 300 cycles of the later release, and opening two frames later
  task automatic wait_training(input string what);
    longint limit;
    limit = later_release + 300 + 4 * N + 8;
    while (!(fab_in_open == ALL && u_mirror.link_active()) && core_cycle < limit + 200) cycles(1);
    if (!(fab_in_open == ALL && u_mirror.link_active()))
      fail($sformatf("link not open after %s (open %b, mirror state %0d)", what, fab_in_open, u_mirror.link_state));
    else if (core_cycle > limit)
      fail($sformatf("channels opened %0d cycles after the later release of %s", core_cycle - later_release, what));
    else note($sformatf("channels open %0d cycles after %s", core_cycle - later_release, what));
  endtask

  task automatic near_traffic(bit enable);
    @(negedge core_clk);
    for (int c = 0; c < N; c++) u_near.source_enable[c] = enable;
  endtask

  task automatic far_traffic(bit enable);
    @(negedge mirror_clk);
    far_traffic_on = enable;
  endtask

  task automatic traffic(bit enable);
    near_traffic(enable);
    far_traffic(enable);
  endtask

  task automatic set_gaps(int near_gap[N], int far_gap[N]);
    @(negedge core_clk);
    for (int c = 0; c < N; c++) begin
      u_near.source_gap[c] = near_gap[c];
      u_far.source_gap[c]  = far_gap[c];
    end
  endtask

  // Every flit presented is delivered, apart from those a reset discards
  task automatic drain(input int limit);
    longint start;
    traffic(1'b0);
    start = core_cycle;
    while ((u_outbound.total_pending() != 0 || u_inbound.total_pending() != 0) && core_cycle - start < limit)
      cycles(1);
    for (int c = 0; c < N; c++) begin
      if (u_outbound.pending(c) != 0)
        fail($sformatf("outbound channel %0d: %0d flits never delivered", c, u_outbound.pending(c)));
      if (u_inbound.pending(c) != 0)
        fail($sformatf("inbound channel %0d: %0d flits never delivered", c, u_inbound.pending(c)));
    end

    // Once every flit is acknowledged, an open channel's fabric holds a
    // credit for every entry of its hold buffer (section 5.1)
    cycles(200);
    for (int c = 0; c < N; c++) begin
      if (fab_in_open[c] && u_near.credits[c] != 128)
        fail($sformatf("channel %0d: the fabric holds %0d credits when every flit is acknowledged, 128 expected",
                       c, u_near.credits[c]));
      if (far_in_open[c] && u_far.credits[c] != 128)
        fail($sformatf("mirror channel %0d: the fabric holds %0d credits when every flit is acknowledged",
                       c, u_far.credits[c]));
    end
  endtask

  function automatic void allow_loss();
    u_outbound.allow_loss();
    u_inbound.allow_loss();
    for (int c = 0; c < N; c++) begin
      far_released[c] = 1'b0;
      policy_lane[c]  = c;
    end
  endfunction

  // ====================================================================
  // Resets
  // ====================================================================

  // A symbol cut short by the all-ones of the reset can read as a
  // corrected CLOSE, after which the mirror would flag the words still
  // in flight on that lane. The mirror's free-lane check therefore
  // pauses until it is active again.
  task automatic core_reset(input int length, input bit check_outputs);
    @(negedge core_clk);
    allow_loss();
    u_mirror.free_lane_check = 1'b0;
    // Outputs are judged from the third cycle of rst_n, after the two
    // registered stages of the reset and one edge at the output flops
    rst_n = 1'b0;
    for (int i = 1; i <= length; i++) begin
      @(negedge core_clk);
      if (check_outputs && i >= 3 && !outputs_quiet())
        fail($sformatf("outputs in cycle %0d of rst_n: %s", i, outputs_text()));
    end
    rst_n        = 1'b1;
    last_release = core_cycle;
    later_release = core_cycle;
    @(negedge core_clk);
    if (check_outputs && !outputs_quiet()) fail($sformatf("outputs after rst_n rises: %s", outputs_text()));
  endtask

  task automatic mirror_reset(input int length);
    @(negedge mirror_clk);
    allow_loss();
    mirror_rst_n = 1'b0;
    repeat (length) @(negedge mirror_clk);
    mirror_rst_n  = 1'b1;
    later_release = core_cycle;
  endtask

  task automatic apb_reset(input int length);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (length) @(negedge apb_clk);
    apb_rst_n = 1'b1;
  endtask

  function automatic void enable_models();
    u_near.enable     = 1'b1;
    u_far.enable      = 1'b1;
    u_outbound.enable = 1'b1;
    u_inbound.enable  = 1'b1;
  endfunction

  // Power-up from whatever state the simulator starts in. The block's
  // resets start high and fall 1 ps later, before any clock edge, so that
  // its asynchronous sets and resets, which act on the level in silicon,
  // get the falling edge that an event simulator needs. Driven low from
  // the simulator's start alone, a block that starts in two states at
  // random sees no edge, and the reset synchronizers keep their random
  // state until the first clock edge.
  task automatic power_up();
    int core_length;
    int mirror_length;
    rst_n        = 1'b1;
    apb_rst_n    = 1'b1;
    #1ps;
    rst_n        = 1'b0;
    apb_rst_n    = 1'b0;
    mirror_rst_n = 1'b0;
    core_length   = 8 + $urandom_range(0, 8);
    mirror_length = 8 + $urandom_range(0, 8);
    fork
      begin
        // Outputs are judged from the eighth cycle of reset on
        repeat (8) @(negedge core_clk);
        enable_models();
        repeat (core_length - 8) @(negedge core_clk);
        rst_n        = 1'b1;
        last_release = core_cycle;
      end
      begin
        repeat (mirror_length) @(negedge mirror_clk);
        mirror_rst_n = 1'b1;
        mirror_last_release = core_cycle;
      end
      begin
        repeat (4) @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join
    later_release = last_release > mirror_last_release ? last_release : mirror_last_release;
  endtask

  task automatic start_link(input string what);
    power_up();
    wait_training(what);
  endtask

  // ====================================================================
  // Register snapshots
  // ====================================================================

  int lane_corrected_base [N];
  int lane_uncorr_base    [N];
  int sb_corrected_base;
  int sb_dropped_base;
  int nak_sent_base;
  int nak_received_base;
  int mirror_corrected_base [N];
  int mirror_uncorr_base    [N];
  int mirror_symbol_corrected_base;
  int mirror_symbol_dropped_base;
  int mirror_naks_intact_base;
  int mirror_naks_seen_base;

  task automatic read_counter(input logic [11:0] address, output int value);
    logic [31:0] data;
    reg_read(address, data);
    value = int'(data[15:0]);
  endtask

  task automatic snapshot_counters();
    for (int l = 0; l < N; l++) begin
      read_counter(REG_LANE_CORRECTED + 12'(4 * l), lane_corrected_base[l]);
      read_counter(REG_LANE_UNCORR + 12'(4 * l), lane_uncorr_base[l]);
      mirror_corrected_base[l] = u_mirror.tx_inject_corrected[l];
      mirror_uncorr_base[l]    = u_mirror.tx_inject_uncorrectable[l];
    end
    read_counter(REG_SB_CORRECTED, sb_corrected_base);
    read_counter(REG_SB_DROPPED, sb_dropped_base);
    read_counter(REG_NAK_SENT, nak_sent_base);
    read_counter(REG_NAK_RECEIVED, nak_received_base);
    mirror_symbol_corrected_base = u_mirror.tx_symbol_inject_corrected;
    mirror_symbol_dropped_base   = u_mirror.tx_symbol_inject_dropped;
    mirror_naks_intact_base      = u_mirror.naks_sent_intact;
    mirror_naks_seen_base        = u_mirror.naks_seen;
  endtask

  // Counter deltas against what the mirror injected and sent
  task automatic compare_counters(input string phase);
    int value;
    for (int l = 0; l < N; l++) begin
      read_counter(REG_LANE_CORRECTED + 12'(4 * l), value);
      if (value - lane_corrected_base[l] != u_mirror.tx_inject_corrected[l] - mirror_corrected_base[l])
        fail($sformatf("%s: LANE_CORRECTED[%0d] rose by %0d, %0d corrected words injected", phase, l,
                       value - lane_corrected_base[l], u_mirror.tx_inject_corrected[l] - mirror_corrected_base[l]));
      read_counter(REG_LANE_UNCORR + 12'(4 * l), value);
      if (value - lane_uncorr_base[l] != u_mirror.tx_inject_uncorrectable[l] - mirror_uncorr_base[l])
        fail($sformatf("%s: LANE_UNCORR[%0d] rose by %0d, %0d uncorrectable words injected", phase, l,
                       value - lane_uncorr_base[l], u_mirror.tx_inject_uncorrectable[l] - mirror_uncorr_base[l]));
    end
    read_counter(REG_SB_CORRECTED, value);
    if (value - sb_corrected_base != u_mirror.tx_symbol_inject_corrected - mirror_symbol_corrected_base)
      fail($sformatf("%s: SB_CORRECTED rose by %0d, %0d correctable symbols injected", phase,
                     value - sb_corrected_base, u_mirror.tx_symbol_inject_corrected - mirror_symbol_corrected_base));
    read_counter(REG_SB_DROPPED, value);
    if (value - sb_dropped_base != u_mirror.tx_symbol_inject_dropped - mirror_symbol_dropped_base)
      fail($sformatf("%s: SB_DROPPED rose by %0d, %0d uncorrectable symbols injected", phase,
                     value - sb_dropped_base, u_mirror.tx_symbol_inject_dropped - mirror_symbol_dropped_base));
    read_counter(REG_NAK_SENT, value);
    if (value - nak_sent_base != u_mirror.naks_seen - mirror_naks_seen_base)
      fail($sformatf("%s: NAK_SENT rose by %0d, the mirror saw %0d NAK symbols", phase,
                     value - nak_sent_base, u_mirror.naks_seen - mirror_naks_seen_base));
    read_counter(REG_NAK_RECEIVED, value);
    if (value - nak_received_base != u_mirror.naks_sent_intact - mirror_naks_intact_base)
      fail($sformatf("%s: NAK_RECEIVED rose by %0d, the mirror sent %0d readable NAK symbols", phase,
                     value - nak_received_base, u_mirror.naks_sent_intact - mirror_naks_intact_base));
  endtask

  // Channel maps as the registers and the mirror see them. Once a map has
  // settled, a region is on exactly while its channel or lane is in use.
  task automatic check_map(input int tx_lane[N], input int rx_lane[N], input string phase);
    logic [31:0]  data;
    logic [N-1:0] tx_used;
    logic [N-1:0] rx_used;
    tx_used = '0;
    rx_used = '0;
    for (int c = 0; c < N; c++) begin
      if (tx_lane[c] >= 0) tx_used[tx_lane[c]] = 1'b1;
      if (rx_lane[c] >= 0) rx_used[rx_lane[c]] = 1'b1;
    end
    reg_expect(REG_LANE_GATES, {8'd0, 8'(rx_used), 8'd0, 8'(tx_used)}, 32'hFFFF_FFFF, {phase, ": LANE_GATES"});
    for (int c = 0; c < N; c++) begin
      reg_read(REG_TX_CHANNEL + 12'(4 * c), data);
      if (tx_lane[c] >= 0 && (data[5:4] != 2'b11 || int'(data[3:0]) != tx_lane[c]))
        fail($sformatf("%s: TX_CHANNEL[%0d] reads 0x%0h, open and on lane %0d expected", phase, c, data, tx_lane[c]));
      if (tx_lane[c] < 0 && data[5:4] != 2'b00)
        fail($sformatf("%s: TX_CHANNEL[%0d] reads 0x%0h, closed and gated expected", phase, c, data));
      if (u_mirror.rx_lane_of(c) != tx_lane[c])
        fail($sformatf("%s: mirror takes channel %0d from lane %0d, %0d expected", phase, c,
                       u_mirror.rx_lane_of(c), tx_lane[c]));
      reg_read(REG_RX_CHANNEL + 12'(4 * c), data);
      if (rx_lane[c] >= 0 && (data[4] != 1'b1 || data[14] != 1'b1 || int'(data[3:0]) != rx_lane[c]
                              || data[13:12] != 2'b00))
        fail($sformatf("%s: RX_CHANNEL[%0d] reads 0x%0h, open on lane %0d expected", phase, c, data, rx_lane[c]));
      if (rx_lane[c] < 0 && (data[4] != 1'b0 || data[14] != 1'b0))
        fail($sformatf("%s: RX_CHANNEL[%0d] reads 0x%0h, closed and gated expected", phase, c, data));
    end
  endtask

  // ====================================================================
  // Run: workload
  // ====================================================================

  task automatic run_workload();
    int     window;
    int     outbound_start;
    int     inbound_start;
    int     outbound_flits;
    int     inbound_flits;
    real    outbound_gbps;
    real    inbound_gbps;
    longint start;
    logic [31:0] data;

    start_link("power-up");
    strict_latency = 1'b1;
    traffic(1'b1);
    cycles(300);

    // Steady window
    reset_latency_figures();
    window = 2000;
    @(negedge core_clk);
    outbound_start = u_outbound.total_delivered();
    inbound_start  = u_inbound.total_delivered();
    start = core_cycle;
    fork
      cycles(window);
      begin
        reg_expect(REG_STATUS, 32'h0000_000D, 32'h0000_000F, "STATUS");
        reg_expect(REG_LANE_GATES, 32'h00FF_00FF, 32'hFFFF_FFFF, "LANE_GATES");
        for (int c = 0; c < N; c++) begin
          reg_expect(REG_TX_CHANNEL + 12'(4 * c), 32'h30 | c, 32'hFFFF_FFFF, $sformatf("TX_CHANNEL[%0d]", c));
          reg_expect(REG_RX_CHANNEL + 12'(4 * c), 32'h4010 | c, 32'hFFFF_FFFF, $sformatf("RX_CHANNEL[%0d]", c));
        end
        for (int c = 0; c < N; c++) begin
          reg_expect(REG_OB_OCC + 12'(4 * c), 32'd256, 32'hFFFF_FFFF, $sformatf("OB_OCC[%0d] at full rate", c));
          reg_expect(REG_IB_OCC + 12'(4 * c), 32'd256, 32'hFFFF_FFFF, $sformatf("IB_OCC[%0d] at full rate", c));
        end
      end
    join
    @(negedge core_clk);
    outbound_flits = u_outbound.total_delivered() - outbound_start;
    inbound_flits  = u_inbound.total_delivered() - inbound_start;
    outbound_gbps  = 128.0 * outbound_flits / ((core_cycle - start) * period_ns);
    inbound_gbps   = 128.0 * inbound_flits / ((core_cycle - start) * period_ns);

    $display("FIGURE outbound_gbps %0.1f", outbound_gbps);
    $display("FIGURE inbound_gbps %0.1f", inbound_gbps);
    $display("FIGURE outbound_latency_cycles %0d", outbound_latency_max);
    $display("FIGURE inbound_latency_cycles %0d", inbound_latency_max);
    note($sformatf("window %0d cycles, %0d flits out and %0d in, latency measured on %0d and %0d flits",
                   core_cycle - start, outbound_flits, inbound_flits, outbound_latency_flits, inbound_latency_flits));
    if (outbound_gbps < 1500.0) fail($sformatf("outbound throughput %0.1f Gb/s", outbound_gbps));
    if (inbound_gbps < 1500.0) fail($sformatf("inbound throughput %0.1f Gb/s", inbound_gbps));
    if (outbound_latency_flits == 0 || outbound_latency_max > 6)
      fail($sformatf("outbound latency %0d cycles", outbound_latency_max));
    if (inbound_latency_flits == 0 || inbound_latency_max > 10)
      fail($sformatf("inbound latency %0d cycles", inbound_latency_max));
    check_inbound_latency("the workload");

    drain(2000);
    reg_expect(REG_LINK_RESTARTS, 32'd0, 32'hFFFF, "LINK_RESTARTS");
    reg_expect(REG_NAK_SENT, 32'd0, 32'hFFFF, "NAK_SENT");
    reg_expect(REG_NAK_RECEIVED, 32'd0, 32'hFFFF, "NAK_RECEIVED");
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  // ====================================================================
  // Run: changes
  // ====================================================================

  task automatic run_changes();
    int tx_lane [N];
    int rx_lane [N];
    int status;
    int changes;
    bit two_closed;
    logic [31:0] data;

    start_link("power-up");
    strict_latency = 1'b1;
    reg_write(REG_CTRL, 32'd0);
    traffic(1'b1);
    cycles(200);
    changes = 0;

    // Close, two moves and a reopen on each side at once
    fork
      begin
        dut_command_done(OP_CMD_CLOSE, 7, 0);
        dut_command_done(OP_CMD_MOVE, 3, 7);
        dut_command_done(OP_CMD_MOVE, 0, 3);
        dut_command_done(OP_CMD_MOVE, 7, 0);
      end
      begin
        mirror_command(2, 5, 0);
        mirror_command(1, 2, 5);
        mirror_command(1, 6, 2);
        mirror_command(1, 5, 6);
      end
    join
    tx_lane = '{3, 1, 2, 7, 4, 5, 6, 0};
    rx_lane = '{0, 1, 5, 3, 4, 6, 2, 7};
    cycles(100);
    check_map(tx_lane, rx_lane, "after the first changes");

    // Both sides change the same channel at once
    fork
      dut_command_done(OP_CMD_CLOSE, 4, 0);
      mirror_command(2, 4, 0);
    join
    fork
      dut_command_done(OP_CMD_MOVE, 1, 4);
      mirror_command(1, 1, 4);
    join
    fork
      dut_command_done(OP_CMD_MOVE, 4, 1);
      mirror_command(1, 4, 1);
    join
    tx_lane = '{3, 4, 2, 7, 1, 5, 6, 0};
    rx_lane = '{0, 4, 5, 3, 1, 6, 2, 7};
    cycles(100);
    check_map(tx_lane, rx_lane, "after the changes of one channel");

    // Refused commands
    dut_command(OP_CMD_MOVE, 2, 3, status);
    if (status != CMD_REJECTED) fail("move to a busy lane not rejected");
    dut_command_done(OP_CMD_CLOSE, 6, 0);
    dut_command(OP_CMD_CLOSE, 6, 0, status);
    if (status != CMD_REJECTED) fail("close of a closed channel not rejected");

    // A command written while another runs waits, and a newer one replaces it
    reg_write(REG_CMD, OP_CMD_MOVE | (6 << 4) | (6 << 8));
    reg_write(REG_CMD, OP_CMD_CLOSE | (2 << 4));
    reg_read(REG_CMD, data);
    if (data[2]) fail($sformatf("CMD reads 0x%0h while a command waits", data));
    reg_write(REG_CMD, OP_CMD_CLOSE | (5 << 4));
    cycles(600);
    reg_read(REG_CMD, data);
    if (data[2:0] != 3'b010) fail($sformatf("CMD reads 0x%0h after the last command", data));

    // Channel 2 closed only if its command was taken before the third write
    two_closed = !fab_in_open[2];
    dut_changes_done += two_closed ? 3 : 2;
    tx_lane = '{3, 4, 2, 7, 1, -1, 6, 0};
    if (two_closed) tx_lane[2] = -1;
    check_map(tx_lane, rx_lane, "after the replaced command");
    note($sformatf("the close of channel 2 was %s", two_closed ? "taken" : "replaced"));

    // Parked flits leave after a reopen
    if (two_closed) dut_command_done(OP_CMD_MOVE, 2, 2);
    dut_command_done(OP_CMD_MOVE, 5, 5);

    drain(3000);
    read_counter(REG_CHANGES, changes);
    if (changes != dut_changes_done) fail($sformatf("CHANGES reads %0d, %0d changes made", changes, dut_changes_done));
    reg_expect(REG_LINK_RESTARTS, 32'd0, 32'hFFFF, "LINK_RESTARTS");
    $display("FIGURE change_cycles %0d", u_mirror.far_change_cycles_max + 30);
    $display("FIGURE mirror_change_cycles %0d", u_mirror.change_cycles_max);
  endtask

  // ====================================================================
  // Run: errors
  // ====================================================================

  function automatic int random_bit(int exclude);
    int value;
    do value = $urandom_range(0, 136); while (value == exclude);
    return value;
  endfunction

  task automatic wait_injections(input int limit);
    longint start;
    start = core_cycle;
    while (u_mirror.injections_pending() && core_cycle - start < limit) cycles(1);
    if (u_mirror.injections_pending()) begin
      fail("an armed injection never found its word or symbol");
      for (int l = 0; l < N; l++) begin
        if (u_mirror.tx_word_armed[l]) note($sformatf("lane %0d toward the block, kind %0d", l, u_mirror.tx_word_kind[l]));
        if (u_mirror.rx_word_armed[l]) note($sformatf("lane %0d from the block, kind %0d", l, u_mirror.rx_word_kind[l]));
      end
      if (u_mirror.tx_symbol_armed) note($sformatf("symbol toward the block, opcode %0d", u_mirror.tx_symbol_opcode));
      if (u_mirror.rx_symbol_armed) note($sformatf("symbol from the block, opcode %0d", u_mirror.rx_symbol_opcode));
    end
    @(negedge mirror_clk);
    u_mirror.tx_symbol_armed = 1'b0;
    u_mirror.rx_symbol_armed = 1'b0;
    for (int l = 0; l < N; l++) begin
      u_mirror.tx_word_armed[l] = 1'b0;
      u_mirror.rx_word_armed[l] = 1'b0;
    end
  endtask

  task automatic run_errors();
    int near_gap [N];
    int far_gap  [N];
    int bit0;
    int     zero_gap [N];
    int     three_ones_hits;
    longint three_ones_start;
    bit     three_ones_done;

    near_gap = '{0, 0, 0, 0, 4, 4, 4, 4};
    far_gap  = '{0, 0, 0, 0, 4, 4, 4, 4};
    zero_gap = '{default: 0};
    set_gaps(near_gap, far_gap);
    start_link("power-up");
    traffic(1'b1);
    cycles(200);
    snapshot_counters();

    // Errors on the words that the block receives
    for (int round = 0; round < 6; round++) begin
      @(negedge mirror_clk);
      for (int l = 4; l < N; l++) begin
        // Data bits 0 and 19 turn the idle syndrome into column 6, 7, 8 (DR-1)
        if (round == 0) u_mirror.inject_tx_word(l, CLASS_IDLE, 0, 19);
        else begin
          bit0 = random_bit(-1);
          u_mirror.inject_tx_word(l, CLASS_IDLE, bit0, random_bit(bit0));
        end
      end
      wait_injections(400);
      cycles(150);
    end
    @(negedge mirror_clk);
    for (int l = 4; l < N; l++) u_mirror.inject_tx_word(l, CLASS_IDLE, random_bit(-1), -1);
    wait_injections(400);
    cycles(150);
    @(negedge mirror_clk);
    for (int l = 0; l < N; l++) u_mirror.inject_tx_word(l, CLASS_FLIT, random_bit(-1), -1);
    wait_injections(400);
    cycles(50);
    @(negedge mirror_clk);
    for (int l = 0; l < 4; l++) begin
      bit0 = random_bit(-1);
      u_mirror.inject_tx_word(l, CLASS_FLIT, bit0, random_bit(bit0));
    end
    wait_injections(400);
    cycles(150);

    // A marker hit once and twice while the block waits for it
    for (int round = 0; round < 2; round++) begin
      @(negedge mirror_clk);
      for (int l = 0; l < 4; l++) u_mirror.inject_tx_word(l, CLASS_FLIT, 130, 131);
      wait_injections(400);
      @(negedge mirror_clk);
      for (int l = 0; l < 4; l++) begin
        bit0 = random_bit(-1);
        u_mirror.inject_tx_word(l, CLASS_MARKER, bit0, round == 0 ? -1 : random_bit(bit0));
      end
      wait_injections(400);
      cycles(200);
    end

    // Flits with few ones above bit 15
    @(negedge mirror_clk);
    for (int l = 0; l < N; l++) u_mirror.inject_tx_word(l, KIND_SPARSE, random_bit(-1), -1);
    wait_injections(1000);
    cycles(200);

    // Single errors below bit 16 or in the check bits of flits with three
    // ones above bit 15, which are corrected (rules 5 and 6 of section
    // 6.2). Each lane is armed again after every hit, with every channel
    // at full rate, until each of bits 127 to 16 has been one of the three
    // on every lane. A bit left out of the count of ones would make such a
    // word uncorrectable.
    set_gaps(zero_gap, zero_gap);
    for (int l = 0; l < N; l++) u_mirror.three_ones_hit[l] = '0;
    three_ones_hits  = u_mirror.tx_word_hits;
    three_ones_start = core_cycle;
    do begin
      @(negedge mirror_clk);
      three_ones_done = 1'b1;
      for (int l = 0; l < N; l++) begin
        if (&u_mirror.three_ones_hit[l]) continue;
        three_ones_done = 1'b0;
        if (u_mirror.tx_word_armed[l]) continue;
        bit0 = $urandom_range(0, 24);
        u_mirror.inject_tx_word(l, KIND_THREE, bit0 < 16 ? bit0 : 112 + bit0, -1);
      end
    end while (!three_ones_done && core_cycle - three_ones_start < 8000);
    wait_injections(400);
    if (!three_ones_done) fail("flits with three ones above bit 15 did not set every bit on every lane in 8,000 cycles");
    note($sformatf("%0d single errors on flits with three ones above bit 15, in %0d cycles",
                   u_mirror.tx_word_hits - three_ones_hits, core_cycle - three_ones_start));
    set_gaps(near_gap, far_gap);
    cycles(200);

    // Sideband symbols that the block receives
    for (int round = 0; round < 4; round++) begin
      @(negedge mirror_clk);
      bit0 = $urandom_range(0, 15);
      u_mirror.inject_tx_symbol(OP_ACK, -1, bit0, round < 2 ? -1 : (bit0 + 1) % 16);
      wait_injections(200);
      cycles(40);
    end
    for (int round = 0; round < 3; round++) begin
      @(negedge mirror_clk);
      bit0 = $urandom_range(0, 15);
      u_mirror.inject_tx_symbol(OP_NAK, -1, bit0, round == 0 ? -1 : (bit0 + 5) % 16);
      u_mirror.inject_rx_word(round, CLASS_FLIT, 3, 77);
      wait_injections(400);
      cycles(250);
    end

    // Double errors on a flit of every lane, once at each cycle of the
    // mirror's frame, every channel at full rate. DROP then begins at
    // every cycle of every slot, also in the cycle after the slot's symbol
    // is composed, where a NAK_SENT counted in the wrong cycle would
    // differ from the NAK symbols sent.
    set_gaps(zero_gap, zero_gap);
    cycles(100);
    for (int offset = 0; offset < 2 * N; offset++) begin
      do @(negedge mirror_clk); while (u_mirror.tx_cycle != offset);
      for (int l = 0; l < N; l++) begin
        bit0 = random_bit(-1);
        u_mirror.inject_tx_word(l, CLASS_FLIT, bit0, random_bit(bit0));
      end
      wait_injections(400);
      cycles(150);
    end
    set_gaps(near_gap, far_gap);
    cycles(200);
    compare_counters("errors toward the block");

    // Errors on the words and symbols that the block sends
    snapshot_counters();
    @(negedge mirror_clk);
    for (int l = 0; l < N; l++) u_mirror.inject_rx_word(l, CLASS_FLIT, random_bit(-1), -1);
    wait_injections(400);
    cycles(50);
    for (int round = 0; round < 3; round++) begin
      @(negedge mirror_clk);
      for (int l = 0; l < N; l++) begin
        bit0 = random_bit(-1);
        u_mirror.inject_rx_word(l, round == 1 && l >= 4 ? CLASS_IDLE : CLASS_FLIT, bit0, random_bit(bit0));
      end
      wait_injections(400);
      if (round == 2) begin
        @(negedge mirror_clk);
        for (int l = 0; l < N; l++) u_mirror.inject_rx_word(l, CLASS_MARKER, 20, 40);
        wait_injections(400);
      end
      cycles(250);
    end
    for (int round = 0; round < 2; round++) begin
      @(negedge mirror_clk);
      u_mirror.inject_rx_symbol(OP_NAK, -1, 2, round == 0 ? -1 : 9);
      u_mirror.inject_tx_word(5, CLASS_FLIT, 100, 101);
      wait_injections(400);
      cycles(250);
    end
    @(negedge mirror_clk);
    u_mirror.inject_rx_symbol(OP_ACK, -1, 4, 12);
    wait_injections(200);
    cycles(200);
    compare_counters("errors from the block");

    // Errors during changes and replays
    reg_write(REG_CTRL, 32'd0);
    fork
      begin
        @(negedge mirror_clk);
        u_mirror.inject_tx_symbol(OP_GRANT, 7, 0, 6);
        dut_command_done(OP_CMD_CLOSE, 7, 0);
        @(negedge mirror_clk);
        u_mirror.inject_rx_symbol(OP_MOVE, 7, 1, 3);
        u_mirror.inject_tx_symbol(OP_GRANT, 7, 5, -1);
        dut_command_done(OP_CMD_MOVE, 7, 7);
        @(negedge mirror_clk);
        u_mirror.inject_rx_symbol(OP_CLOSE, 6, 8, 10);
        dut_command_done(OP_CMD_CLOSE, 6, 0);
        @(negedge mirror_clk);
        u_mirror.inject_tx_word(6, CLASS_IDLE, 0, 19);
        u_mirror.inject_rx_word(2, CLASS_FLIT, 55, 56);
        u_mirror.inject_tx_symbol(OP_GRANT, 2, 1, 2);
        dut_command_done(OP_CMD_MOVE, 2, 6);
        dut_command_done(OP_CMD_MOVE, 6, 2);
      end
      begin
        mirror_command(2, 3, 0);
        @(negedge mirror_clk);
        u_mirror.inject_rx_symbol(OP_GRANT, 1, 0, 15);
        u_mirror.inject_tx_word(1, CLASS_FLIT, 9, 99);
        mirror_command(1, 1, 3);
        @(negedge mirror_clk);
        u_mirror.inject_tx_word(5, CLASS_IDLE, 4, 120);
        u_mirror.inject_rx_symbol(OP_GRANT, 3, 3, -1);
        mirror_command(1, 3, 1);
      end
    join
    wait_injections(2000);

    // A replay hit again: the marker and a NAK lost
    for (int round = 0; round < 3; round++) begin
      @(negedge mirror_clk);
      if (round == 1) u_mirror.inject_tx_symbol(OP_NAK, 0, 4, 11);
      u_mirror.inject_rx_word(0, CLASS_FLIT, 7, 8);
      wait_injections(400);
      @(negedge mirror_clk);
      if (round == 0) u_mirror.inject_rx_word(0, CLASS_MARKER, 3, -1);
      if (round == 2) u_mirror.inject_rx_word(0, CLASS_FLIT, 60, -1);
      wait_injections(400);
      @(negedge mirror_clk);
      u_mirror.inject_tx_word(4, CLASS_FLIT, 60, 61);
      wait_injections(400);
      @(negedge mirror_clk);
      u_mirror.inject_tx_word(4, CLASS_MARKER, 12, 13);
      wait_injections(400);
      cycles(300);
    end

    drain(4000);
    reg_expect(REG_LINK_RESTARTS, 32'd0, 32'hFFFF, "LINK_RESTARTS");
    note($sformatf("mirror sent %0d NAK symbols and received %0d, %0d words and %0d symbols hit",
                   u_mirror.naks_sent, u_mirror.naks_received, u_mirror.tx_word_hits + u_mirror.rx_word_hits,
                   u_mirror.tx_symbol_hits + u_mirror.rx_symbol_hits));
    $display("FIGURE change_cycles %0d", u_mirror.far_change_cycles_max + 30);
  endtask

  // ====================================================================
  // Run: credits
  // ====================================================================

  task automatic run_credits();
    logic [31:0] data;
    int          credits_seen;
    int          rises;

    // Near sink: 8 buffers on channel 0, 4 on channel 2. Far sink: 16 on channel 5.
    u_near.sink_buffers[0] = 8;
    u_near.sink_buffers[2] = 4;
    u_far.sink_buffers[5]  = 16;
    far_channel_on[2]      = 1'b0;
    u_near.credit_while_not_ready = 1'b1;
    start_link("power-up");
    u_near.credit_while_not_ready = 1'b0;
    reg_write(REG_CTRL, 32'd0);

    // Credits sent while fab_out_ready was low are ignored
    @(negedge core_clk);
    u_near.sink_stall[0] = 1'b1;
    traffic(1'b1);
    cycles(400);
    if (u_near.occupied[0] != 8)
      fail($sformatf("channel 0 sink holds %0d flits, its 8 buffers expected full", u_near.occupied[0]));
    @(negedge core_clk);
    u_near.sink_stall[0] = 1'b0;

    // DR-3: far fabric stalls channel 5 until the hold buffer is full
    @(negedge mirror_clk);
    u_far.sink_stall[5] = 1'b1;
    cycles(800);
    if (u_outbound.pending(5) != 128 || u_near.credits[5] != 0)
      fail($sformatf("channel 5 has %0d flits outstanding and %0d credits, a full hold buffer expected",
                     u_outbound.pending(5), u_near.credits[5]));
    dut_command_done(OP_CMD_CLOSE, 5, 0);
    cycles(300);
    dut_command_done(OP_CMD_MOVE, 5, 5);
    credits_seen = 0;
    repeat (200) begin
      @(negedge core_clk);
      if (fab_in_credit[5]) credits_seen++;
    end
    if (credits_seen != 0) fail($sformatf("reopen with a full hold buffer returned %0d credits", credits_seen));
    @(negedge mirror_clk);
    u_far.sink_stall[5] = 1'b0;
    cycles(400);
    if (u_outbound.pending(5) >= 128) fail("channel 5 never resumed after its far fabric freed buffers");

    // DR-4: credits come back while inbound slice 2 is gated
    @(negedge core_clk);
    u_near.sink_stall[2] = 1'b1;
    @(negedge mirror_clk);
    u_far.source_limit[2] = u_far.presented[2] + 4;
    far_channel_on[2]     = 1'b1;
    cycles(200);
    if (u_near.occupied[2] != 4) fail($sformatf("channel 2 sink holds %0d flits, 4 expected", u_near.occupied[2]));
    mirror_command(2, 2, 0);
    cycles(100);
    reg_read(REG_RX_CHANNEL + 12'(4 * 2), data);
    if (data[4] != 1'b0 || data[14] != 1'b0)
      fail($sformatf("RX_CHANNEL[2] reads 0x%0h, closed and gated expected", data));
    @(negedge core_clk);
    u_near.sink_stall[2] = 1'b0;
    cycles(100);
    mirror_command(1, 2, 2);
    @(negedge mirror_clk);
    u_far.source_limit[2] = -1;
    cycles(300);
    if (u_inbound.pending(2) > 40) fail($sformatf("channel 2 delivers nothing after its reopen (%0d waiting)",
                                                  u_inbound.pending(2)));

    // Every inbound hold buffer fills while the near fabric stalls, then drains
    @(negedge core_clk);
    for (int c = 0; c < N; c++) u_near.sink_stall[c] = 1'b1;
    cycles(300);
    @(negedge core_clk);
    for (int c = 0; c < N; c++) u_near.sink_stall[c] = 1'b0;
    cycles(300);

    // After a reset the credits sent while fab_out_ready was low are ignored again
    rises = u_near.ready_rises;
    @(negedge core_clk);
    u_near.credit_while_not_ready = 1'b1;
    core_reset(12, 1'b1);
    wait_training("rst_n");
    @(negedge core_clk);
    u_near.credit_while_not_ready = 1'b0;
    u_near.sink_stall[0] = 1'b1;
    cycles(300);
    if (u_near.occupied[0] != 8)
      fail($sformatf("channel 0 sink holds %0d flits after the reset, 8 expected", u_near.occupied[0]));
    @(negedge core_clk);
    u_near.sink_stall[0] = 1'b0;
    if (u_near.ready_rises != rises + 1)
      fail($sformatf("fab_out_ready rose %0d times in a reset", u_near.ready_rises - rises));

    drain(4000);
  endtask

  // ====================================================================
  // Run: resets
  // ====================================================================

  // rst_n or apb_rst_n at a chosen apb_clk cycle of a write to WINDOW
  task automatic reset_in_transfer(input bit core, input int offset, input logic [31:0] value,
                                   output bit done, output bit error);
    logic [31:0] unused;
    fork
      apb_transfer(1'b1, REG_WINDOW, value, unused, error, done);
      begin
        repeat (offset) @(posedge apb_clk);
        #(1.3 + $urandom_range(0, 8000) * 0.001);
        if (core) core_reset(8, 1'b0);
        else apb_reset(4);
      end
    join
  endtask

  // First access after rst_n: refused only inside the window, and an
  // access after the window completes. A write that is refused has no effect.
  task automatic access_after_core_reset(input bit write, input logic [31:0] value, input logic [31:0] reset_value,
                                         input string what);
    logic [31:0] data;
    bit          done;
    bit          error;
    bit          refused;
    apb_transfer(write, REG_WINDOW, value, data, error, done);
    refused = done && error;
    if (refused) note($sformatf("first access after %s refused, its access phase began %0.1f ns after rst_n rose",
                                what, last_access_offset));
    if (!done) fail($sformatf("first access after %s never completed", what));
    else if (error && last_bus_state == BUS_OPEN) fail($sformatf("first access after %s ended with PSLVERR", what));
    else if (!write && !error && data != reset_value)
      fail($sformatf("WINDOW reads %0d in the first access after %s, %0d expected", data, what, reset_value));
    wait_bus_window();
    apb_transfer(1'b0, REG_WINDOW, 32'd0, data, error, done);
    if (error) fail($sformatf("access after the refusal window of %s ended with PSLVERR", what));
    else if (write && refused && data != reset_value)
      fail($sformatf("WINDOW reads %0d after a refused write of %0d after %s, %0d expected", data, value, what, reset_value));
    else if (write && !refused && data != value)
      fail($sformatf("WINDOW reads %0d after a write of %0d after %s", data, value, what));
    else if (!write && data != reset_value)
      fail($sformatf("WINDOW reads %0d after %s, %0d expected", data, what, reset_value));
  endtask

  // The rx_clk domain leaves reset CORE_EXIT edges after rst_n rises, as
  // the core does (section 4.2). The writer starts at the next edge and
  // the reader two entries behind it (section 10), so the first lane word
  // that the block reads, and counts if it is in error, is the one
  // captured at edge CORE_EXIT + 1. Which word that is must not depend on
  // the phase of rx_clk.
  localparam int FIRST_READ_EDGE = CORE_EXIT + 1;
  localparam int ELASTIC_LANE    = 2;

  // One rst_n at its minimum length with a single error on the lane word
  // captured at the given rising rx_clk edge after the rise. The mirror's
  // clock may take a phase step while rst_n is low. Gives the words that
  // the lane's error counters took.
  task automatic elastic_start_trial(input int edge_number, input int step_ps, output int counted);
    int corrected;
    int uncorrectable;
    fork
      core_reset(8, 1'b0);
      begin
        @(negedge rst_n);
        mirror_step_ps = step_ps;
        @(posedge rst_n);
        // The mirror launches each word half a period before the rx_clk
        // edge that captures it
        repeat (edge_number - 1) @(negedge mirror_clk);
        u_mirror.inject_tx_word(ELASTIC_LANE, -1, 3, -1);
      end
    join
    wait_bus_window();
    read_counter(REG_LANE_CORRECTED + 12'(4 * ELASTIC_LANE), corrected);
    read_counter(REG_LANE_UNCORR + 12'(4 * ELASTIC_LANE), uncorrectable);
    counted = corrected + uncorrectable;
  endtask

  // The edges around the first read, at two rx_clk phases in each half of
  // the core_clk period
  task automatic check_elastic_start();
    real   fractions [4] = '{0.18, 0.38, 0.68, 0.88};
    int    period_ps;
    int    phase_ps;
    int    counted;
    string seen;
    period_ps = int'(period_ns * 1000.0);
    for (int p = 0; p < 4; p++) begin
      phase_ps = int'(fractions[p] * period_ps);
      seen     = "";
      for (int edge_number = FIRST_READ_EDGE - 1; edge_number <= FIRST_READ_EDGE + 1; edge_number++) begin
        elastic_start_trial(edge_number,
                            edge_number == FIRST_READ_EDGE - 1 ? (phase_ps - mirror_phase_ps + period_ps) % period_ps : 0,
                            counted);
        if (edge_number == FIRST_READ_EDGE - 1) mirror_phase_ps = phase_ps;
        seen = {seen, $sformatf(" %0d", counted)};
        if (counted != int'(edge_number >= FIRST_READ_EDGE))
          fail($sformatf("rx_clk phase %0d ps: an error on the word captured at rx_clk edge %0d after rst_n rose was counted %0d times, %0d expected",
                         phase_ps, edge_number, counted, int'(edge_number >= FIRST_READ_EDGE)));
      end
      note($sformatf("rx_clk phase %0d ps: errors at rx_clk edges %0d to %0d after rst_n counted%s", phase_ps,
                     FIRST_READ_EDGE - 1, FIRST_READ_EDGE + 1, seen));
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    bit          done;
    bit          error;
    int          restarts;
    int          mirror_restarts;

    start_link("power-up from the simulator's start state");
    traffic(1'b1);
    cycles(200);

    // rst_n alone at its minimum length, then a write as it ends
    mirror_restarts = u_mirror.restart_count;
    reg_write(REG_WINDOW, 32'd5);
    fork
      core_reset(8, 1'b1);
      begin
        @(negedge rst_n);
        @(posedge rst_n);
        access_after_core_reset(1'b1, 32'd3, 32'd8, "rst_n alone");
      end
    join
    wait_training("rst_n alone");
    if (u_mirror.restart_count != mirror_restarts + 1)
      fail("the mirror did not restart its link after the block's reset");
    reset_latency_figures();
    cycles(200);
    check_inbound_latency("rst_n alone");

    // A longer rst_n with a write that starts three apb_clk cycles into
    // it, and a read as it ends
    fork
      core_reset(160, 1'b1);
      begin
        @(negedge rst_n);
        repeat (3) @(posedge apb_clk);
        apb_transfer(1'b1, REG_WINDOW, 32'd4, data, error, done);
        if (!error) fail("a write that starts while the core is in reset ended without PSLVERR");
        @(posedge rst_n);
        access_after_core_reset(1'b0, 32'd0, 32'd8, "a long rst_n");
      end
    join
    wait_training("a long rst_n");
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    cycles(100);

    // apb_rst_n alone in mid-traffic, in each cycle of a transfer
    reg_write(REG_WINDOW, 32'd7);
    apb_wait_limit = 24;
    for (int offset = 0; offset < 12; offset++) begin
      reset_in_transfer(1'b0, offset, 32'd3 + (offset % 2), done, error);
      reg_read(REG_WINDOW, data);
      if (data != 32'd7 && data != 32'd3 + (offset % 2))
        fail($sformatf("WINDOW reads %0d after apb_rst_n in cycle %0d of its write", data, offset));
      reg_write(REG_WINDOW, 32'd7);
    end
    apb_wait_limit = 10;
    if (u_mirror.restart_count != mirror_restarts + 2) fail("apb_rst_n disturbed the link");

    // rst_n in each cycle of a transfer between the clocks. A write that
    // is refused leaves the reset value, one that completes may land on
    // either side of the reset.
    apb_wait_limit = 24;
    for (int offset = 0; offset < 10; offset++) begin
      reset_in_transfer(1'b1, offset, 32'd2, done, error);
      if (!done) fail($sformatf("write with rst_n in apb_clk cycle %0d never completed", offset));
      wait_bus_window();
      reg_read(REG_WINDOW, data);
      if (error && data != 32'd8)
        fail($sformatf("WINDOW reads %0d after a refused write with rst_n in cycle %0d", data, offset));
      else if (data != 32'd8 && data != 32'd2)
        fail($sformatf("WINDOW reads %0d after rst_n in cycle %0d of its write", data, offset));
    end
    apb_wait_limit = 10;
    wait_training("rst_n in a transfer");
    cycles(200);

    // Both resets at once, at their minimum lengths
    fork
      core_reset(8, 1'b1);
      apb_reset(4);
      begin
        @(posedge apb_rst_n);
        reg_expect(REG_CTRL, 32'd1, 32'hFFFF_FFFF, "CTRL in the first access after both resets");
      end
    join
    wait_training("both resets");
    reset_latency_figures();
    cycles(200);
    check_inbound_latency("both resets");

    // The mirror alone: the block sees a link restart and keeps its registers
    reg_read(REG_LINK_RESTARTS, data);
    restarts = int'(data[15:0]);
    reg_write(REG_WINDOW, 32'd6);
    fork
      mirror_reset(8);
      begin
        repeat (60) begin
          @(negedge core_clk);
          if (!fab_out_ready) fail("fab_out_ready fell in a link restart");
        end
      end
    join
    wait_link(600, "the mirror's reset");
    reg_expect(REG_LINK_RESTARTS, restarts + 1, 32'hFFFF, "LINK_RESTARTS after the mirror's reset");
    reg_expect(REG_WINDOW, 32'd6, 32'hFFFF_FFFF, "WINDOW after a link restart");
    for (int c = 0; c < N; c++)
      reg_expect(REG_TX_CHANNEL + 12'(4 * c), 32'h30 | c, 32'h1F, $sformatf("TX_CHANNEL[%0d] after a link restart", c));
    cycles(300);

    drain(4000);
    note($sformatf("lost %0d outbound and %0d inbound flits in resets, %0d accesses refused near a release",
                   u_outbound.total_lost(), u_inbound.total_lost(), refusals_in_window));

    // The first word read after rst_n, with no traffic
    check_elastic_start();
    wait_training("the last start of the elastic buffer");

    // The bus interface's request left high in a bus reset (bus_late_clock,
    // bus_late_reset and bus_stopped)
    bus_reset_cases();
  endtask

  // ====================================================================
  // Run: stale_train
  // ====================================================================

  // Both sideband directions are decoded at every pair of bytes, as a
  // side in training does. A pair across two TRAIN symbols, or across a
  // TRAIN and all ones, never decodes as a good TRAIN, because its opcode
  // would come from an argument byte, whose low bits are 5.
  //
  // After a reset of one side alone, that side must not send TRAIN with
  // ready before a symbol that the other side sent after its restart can
  // have reached it and been answered. A reply takes at least
  // the two entries by which the elastic buffer's reader trails its writer.
  // A side that became ACTIVE on such old symbols restarts when the first
  // new TRAIN without ready arrives, which nothing else can cause in
  // these trials, so TRAIN without ready after TRAIN with ready fails too.
  localparam int REPLY_MIN = 2;

  logic [7:0] block_sb_last;
  logic [7:0] mirror_sb_last;
  bit         block_watch;          // the block was reset alone
  bit         block_judge;          // and has left reset
  longint     block_ready_at;       // first byte of the block's first TRAIN with ready
  longint     mirror_fresh_at;      // last byte of the mirror's first symbol after its restart
  int         mirror_restart_base;
  bit         mirror_watch;         // the mirror was reset alone
  bit         mirror_judge;         // and has left reset
  longint     mirror_watch_start;
  longint     mirror_ready_at;
  longint     block_fresh_at;       // last byte of the block's first TRAIN without ready
  int         block_trials;
  int         mirror_trials;
  int         mirror_trials_judged;
  int         block_gap_min;
  int         mirror_gap_min;
  longint     mirror_active_seen;

  // -1 for anything but a good TRAIN, else its ready bit
  function automatic int train_ready(logic [15:0] symbol);
    logic [10:0] payload;
    if (symbol_decode(symbol, payload) != SYMBOL_GOOD) return -1;
    if (int'(payload[10:8]) != OP_TRAIN || payload[2:0] != 3'd5 || int'(payload[6:3]) >= N) return -1;
    return int'(payload[7]);
  endfunction

  function automatic void judge_training(string side, string other, longint ready_at, longint fresh_at,
                                         ref int gap_min);
    if (fresh_at < 0 || ready_at < fresh_at + REPLY_MIN)
      fail($sformatf("stale training: the %s sent TRAIN with ready at cycle %0d after its reset alone, before a symbol that the %s sent after it saw the reset could reach it and be answered (%s)",
                     side, ready_at, other,
                     fresh_at < 0 ? "none had arrived" : $sformatf("the first arrived at cycle %0d", fresh_at)));
    else if (ready_at - fresh_at < gap_min) gap_min = int'(ready_at - fresh_at);
  endfunction

  // Sideband of the block
  always @(negedge core_clk) begin
    int ready;
    ready = train_ready({lnk_tx_sb, block_sb_last});
    block_sb_last = lnk_tx_sb;
    if (block_judge && ready == 1 && block_ready_at < 0) begin
      block_ready_at = core_cycle - 1;
      judge_training("block", "mirror", block_ready_at, mirror_fresh_at, block_gap_min);
    end
    if (block_judge && ready == 0 && block_ready_at >= 0) begin
      block_judge = 1'b0;
      fail($sformatf("stale training: the block sent TRAIN without ready at cycle %0d after TRAIN with ready at cycle %0d, a restart in its training after its reset alone",
                     core_cycle - 1, block_ready_at));
    end
    if (mirror_watch && ready == 0 && block_fresh_at < 0 && core_cycle - mirror_watch_start < 200) begin
      block_fresh_at = core_cycle;
      mirror_trials_judged++;
      if (mirror_ready_at >= 0) judge_training("mirror", "block", mirror_ready_at, block_fresh_at, mirror_gap_min);
    end
  end

  // Sideband of the mirror
  always @(negedge mirror_clk) begin
    int ready;
    ready = train_ready({lnk_rx_sb, mirror_sb_last});
    mirror_sb_last = lnk_rx_sb;
    if (block_watch && mirror_fresh_at < 0 && u_mirror.restart_count != mirror_restart_base
        && u_mirror.symbols_since_restart >= 1)
      mirror_fresh_at = core_cycle + 1;
    if (mirror_judge && ready == 1 && mirror_ready_at < 0) begin
      mirror_ready_at = core_cycle - 1;
      if (block_fresh_at >= 0) judge_training("mirror", "block", mirror_ready_at, block_fresh_at, mirror_gap_min);
    end
    if (mirror_judge && ready == 0 && mirror_ready_at >= 0) begin
      mirror_judge = 1'b0;
      fail($sformatf("stale training: the mirror sent TRAIN without ready at cycle %0d after TRAIN with ready at cycle %0d, a restart in its training after its reset alone",
                     core_cycle - 1, mirror_ready_at));
    end
  end

  // The block alone at its minimum reset length
  task automatic block_reset_watched();
    @(negedge core_clk);
    mirror_watch        = 1'b0;
    mirror_judge        = 1'b0;
    block_judge         = 1'b0;
    block_watch         = 1'b1;
    block_ready_at      = -1;
    mirror_fresh_at     = -1;
    mirror_restart_base = u_mirror.restart_count;
    block_trials++;
    core_reset(8, 1'b1);
    block_judge = 1'b1;
  endtask

  // The mirror alone. A block that was not yet ACTIVE does not restart,
  // and that trial is not judged.
  task automatic mirror_reset_watched();
    @(negedge core_clk);
    block_watch        = 1'b0;
    block_judge        = 1'b0;
    mirror_judge       = 1'b0;
    mirror_watch       = 1'b1;
    mirror_watch_start = core_cycle;
    mirror_ready_at    = -1;
    block_fresh_at     = -1;
    mirror_trials++;
    mirror_reset(8);
    mirror_judge = 1'b1;
  endtask

  // The mirror's next activation
  task automatic wait_mirror_active(input string what);
    longint start;
    start = core_cycle;
    @(negedge mirror_clk);
    while (!(u_mirror.link_state == 2 && u_mirror.active_cycle != mirror_active_seen) && core_cycle - start < 1000)
      @(negedge mirror_clk);
    if (u_mirror.link_state != 2) fail($sformatf("the mirror did not become active after %s", what));
    mirror_active_seen = u_mirror.active_cycle;
  endtask

  task automatic run_stale_train();
    int restarts;
    far_start_at_mirror = 1'b1;
    if (!$value$plusargs("receive_delay=%d", u_mirror.receive_delay)) u_mirror.receive_delay = 10;
    start_link("power-up");
    traffic(1'b1);
    cycles(100);

    // The block reset alone at each cycle from the mirror's activation
    // to well after its opening: TRAIN with ready, the first markers,
    // flits and acknowledgements in flight
    mirror_active_seen = u_mirror.active_cycle;
    block_reset_watched();
    for (int offset = 0; offset < 56; offset++) begin
      wait_mirror_active($sformatf("a reset of the block, offset %0d", offset));
      cycles(offset);
      block_reset_watched();
    end
    wait_training("the last reset of the block after the mirror's activation");

    // The same in mid-traffic, over two frames
    for (int offset = 0; offset < 4 * N; offset++) begin
      cycles(150 + offset);
      block_reset_watched();
      wait_training($sformatf("a reset of the block in mid-traffic, offset %0d", offset));
    end
    read_counter(REG_LINK_RESTARTS, restarts);
    if (restarts != 0) fail($sformatf("LINK_RESTARTS reads %0d after a reset of the block alone", restarts));
    note($sformatf("%0d resets of the block alone, its first TRAIN with ready at least %0d cycles after the mirror's first new symbol",
                   block_trials, block_gap_min));
    block_watch = 1'b0;
    block_judge = 1'b0;

    // The mirror reset alone, from its activation on. Its own short
    // receive path lets it hear the most of the block's old symbols.
    u_mirror.receive_delay = 0;
    mirror_active_seen = u_mirror.active_cycle;
    mirror_reset_watched();
    for (int offset = 0; offset < 56; offset++) begin
      wait_mirror_active($sformatf("a reset of the mirror, offset %0d", offset));
      cycles(offset);
      mirror_reset_watched();
    end
    wait_link(1000, "the last reset of the mirror after its activation");
    for (int offset = 0; offset < 4 * N; offset++) begin
      cycles(150 + offset);
      mirror_reset_watched();
      wait_link(1000, $sformatf("a reset of the mirror in mid-traffic, offset %0d", offset));
    end
    cycles(200);
    mirror_watch = 1'b0;
    mirror_judge = 1'b0;
    note($sformatf("%0d resets of the mirror alone, %0d after which the block restarted, the mirror's first TRAIN with ready at least %0d cycles after the block's first new symbol",
                   mirror_trials, mirror_trials_judged, mirror_gap_min));
    if (mirror_trials_judged < mirror_trials / 2)
      fail($sformatf("the block restarted after only %0d of %0d resets of the mirror", mirror_trials_judged, mirror_trials));

    drain(4000);
  endtask

  // ====================================================================
  // Run: window_edge
  // ====================================================================

  // The mirror fills its hold buffer of one channel with flits that the
  // block discards in DROP after an uncorrectable first word, and the
  // block's NAKs are dropped on the sideband until the channel has been
  // closed and reopened. The reopen's marker then carries a count exactly
  // 128 ahead of the block's expected count, which must be read as ahead
  // (a NAK and a replay), not as behind.
  localparam int EDGE_CHANNEL = 3;
  localparam int EDGE_BOUND   = 2000;

  task automatic run_window_edge();
    int          c;
    int          naks_hit;
    int          markers;
    logic [7:0]  distance;
    longint      start;
    longint      reopened;

    c = EDGE_CHANNEL;
    far_channel_on[c] = 1'b0;
    start_link("power-up");
    reg_write(REG_CTRL, 32'd0);
    traffic(1'b1);
    cycles(300);

    // Channel c once with traffic: all delivered and acknowledged
    @(negedge mirror_clk);
    u_far.source_limit[c] = u_far.presented[c] + 40;
    far_channel_on[c] = 1'b1;
    cycles(300);
    if (u_inbound.pending(c) != 0 || u_mirror.ob_acked[c] != u_mirror.ob_written[c] || u_far.credits[c] != 128)
      fail($sformatf("channel %0d not idle before the full window: %0d pending, acked %0d, written %0d, %0d credits",
                     c, u_inbound.pending(c), u_mirror.ob_acked[c], u_mirror.ob_written[c], u_far.credits[c]));

    // 128 flits, the first uncorrectable, and every NAK of the slot dropped
    @(negedge mirror_clk);
    u_mirror.inject_tx_word(c, CLASS_FLIT, 20, 90);
    u_mirror.inject_rx_symbol(OP_NAK, c, 1, 12);
    naks_hit = u_mirror.rx_symbol_hits;
    u_mirror.drop_run_max = 0;
    u_far.source_limit[c] = u_far.presented[c] + 128;
    start = core_cycle;
    while (u_far.presented[c] != u_far.source_limit[c] && core_cycle - start < 400) begin
      @(negedge mirror_clk);
      if (!u_mirror.rx_symbol_armed) u_mirror.inject_rx_symbol(OP_NAK, c, 1, 12);
    end
    repeat (40) begin
      @(negedge mirror_clk);
      if (!u_mirror.rx_symbol_armed) u_mirror.inject_rx_symbol(OP_NAK, c, 1, 12);
    end
    if (u_mirror.tx_word_armed[c]) fail("the first flit of the full window was not hit");
    if (8'(u_mirror.ob_written[c] - u_mirror.ob_acked[c]) != 8'd128 || u_mirror.ob_sent[c] != u_mirror.ob_written[c])
      fail($sformatf("channel %0d: written %0d, sent %0d, acked %0d, a full hold buffer with every flit sent expected",
                     c, u_mirror.ob_written[c], u_mirror.ob_sent[c], u_mirror.ob_acked[c]));

    // Close and reopen from the mirror, still without a NAK
    markers = u_mirror.markers_sent[c];
    fork
      begin
        mirror_command(2, c, 0);
        mirror_command(1, c, c);
      end
      while (u_mirror.markers_sent[c] == markers && core_cycle - start < 3000) begin
        @(negedge mirror_clk);
        if (!u_mirror.rx_symbol_armed) u_mirror.inject_rx_symbol(OP_NAK, c, 1, 12);
      end
    join
    @(negedge mirror_clk);
    u_mirror.rx_symbol_armed = 1'b0;
    reopened = core_cycle;
    if (u_mirror.naks_received != 0)
      fail($sformatf("%0d NAKs reached the mirror before the reopen", u_mirror.naks_received));
    note($sformatf("%0d NAKs of channel %0d dropped on the sideband, %0d symbols dropped in a row at most",
                   u_mirror.rx_symbol_hits - naks_hit, c, u_mirror.drop_run_max));
    if (u_mirror.drop_run_max >= 4) fail("four symbols dropped in a row while the NAKs were dropped");

    // The condition itself, from what the mirror knows
    distance = u_mirror.last_marker[c] - u_mirror.answer_at_marker[c];
    note($sformatf("reopen marker %0d, last answer %0d, distance %0d", u_mirror.last_marker[c],
                   u_mirror.answer_at_marker[c], distance));
    if (u_mirror.markers_sent[c] == markers) fail($sformatf("channel %0d sent no marker after its reopen", c));
    else if (distance != 8'd128)
      fail($sformatf("window edge not reached: the reopen marker %0d is %0d ahead of the block's expected count %0d, 128 expected",
                     u_mirror.last_marker[c], distance, u_mirror.answer_at_marker[c]));

    // Every flit delivered once and in order within the bound
    while (u_inbound.pending(c) != 0 && core_cycle - reopened < EDGE_BOUND) cycles(1);
    if (u_inbound.pending(c) != 0)
      fail($sformatf("window edge: channel %0d still has %0d of 128 flits undelivered %0d cycles after the reopen, acked %0d, sent %0d, written %0d",
                     c, u_inbound.pending(c), EDGE_BOUND, u_mirror.ob_acked[c], u_mirror.ob_sent[c], u_mirror.ob_written[c]));
    else note($sformatf("channel %0d delivered its 128 flits %0d cycles after the reopen", c, core_cycle - reopened));

    @(negedge mirror_clk);
    u_far.source_limit[c] = -1;
    drain(4000);

    edge_marker_ahead(c);
    edge_marker_behind(c);
    @(negedge mirror_clk);
    u_far.source_limit[c] = -1;
    drain(4000);
  endtask

  // As above with 40 flits, so that the reopen's marker is 40 ahead of
  // the expected count. The NAKs of slot c stay dropped for two frames
  // after the marker, so that the NAK judged here was composed after the
  // marker reached the block. The block must stay in DROP and send it
  // within two frames and a crossing, although no flit follows the marker.
  localparam int EDGE_SHORT = 40;

  task automatic edge_marker_ahead(input int c);
    int          markers;
    int          naks;
    logic [7:0]  expected;
    logic [7:0]  distance;
    longint      start;
    longint      released;

    @(negedge mirror_clk);
    u_far.source_limit[c] = u_far.presented[c];
    traffic(1'b1);
    cycles(100);
    expected = u_mirror.ob_written[c];
    if (u_inbound.pending(c) != 0 || u_mirror.ob_acked[c] != expected)
      fail($sformatf("channel %0d not idle before the short window: %0d pending, acked %0d, written %0d",
                     c, u_inbound.pending(c), u_mirror.ob_acked[c], expected));

    // EDGE_SHORT flits, the first uncorrectable, every NAK of the slot dropped
    @(negedge mirror_clk);
    u_mirror.inject_tx_word(c, CLASS_FLIT, 20, 90);
    u_mirror.inject_rx_symbol(OP_NAK, c, 1, 12);
    u_mirror.drop_run_max = 0;
    u_far.source_limit[c] = u_far.presented[c] + EDGE_SHORT;
    start = core_cycle;
    while (u_far.presented[c] != u_far.source_limit[c] && core_cycle - start < 400) begin
      @(negedge mirror_clk);
      if (!u_mirror.rx_symbol_armed) u_mirror.inject_rx_symbol(OP_NAK, c, 1, 12);
    end
    repeat (40) begin
      @(negedge mirror_clk);
      if (!u_mirror.rx_symbol_armed) u_mirror.inject_rx_symbol(OP_NAK, c, 1, 12);
    end
    if (u_mirror.tx_word_armed[c]) fail("the first flit of the short window was not hit");
    if (8'(u_mirror.ob_written[c] - expected) != 8'(EDGE_SHORT) || u_mirror.ob_sent[c] != u_mirror.ob_written[c]
        || u_mirror.ob_acked[c] != expected)
      fail($sformatf("channel %0d: written %0d, sent %0d, acked %0d, %0d flits sent past %0d expected",
                     c, u_mirror.ob_written[c], u_mirror.ob_sent[c], u_mirror.ob_acked[c], EDGE_SHORT, expected));

    // Close and reopen from the mirror, NAKs dropped up to two frames after the marker
    markers = u_mirror.markers_sent[c];
    fork
      begin
        mirror_command(2, c, 0);
        mirror_command(1, c, c);
      end
      while (u_mirror.markers_sent[c] == markers && core_cycle - start < 3000) begin
        @(negedge mirror_clk);
        if (!u_mirror.rx_symbol_armed) u_mirror.inject_rx_symbol(OP_NAK, c, 1, 12);
      end
    join
    repeat (4 * N) begin
      @(negedge mirror_clk);
      if (!u_mirror.rx_symbol_armed) u_mirror.inject_rx_symbol(OP_NAK, c, 1, 12);
    end
    @(negedge mirror_clk);
    u_mirror.rx_symbol_armed = 1'b0;
    released = core_cycle;
    if (u_mirror.drop_run_max >= 4) fail("four symbols dropped in a row while the NAKs were dropped");
    distance = u_mirror.last_marker[c] - expected;
    if (u_mirror.markers_sent[c] == markers) fail($sformatf("channel %0d sent no marker after its reopen", c));
    else if (distance != 8'(EDGE_SHORT))
      fail($sformatf("short window: the reopen marker %0d is %0d ahead of the block's expected count %0d, %0d expected",
                     u_mirror.last_marker[c], distance, expected, EDGE_SHORT));

    // The block's next NAK, with its expected count
    naks = u_mirror.naks_in_slot[c];
    while (u_mirror.naks_in_slot[c] == naks && core_cycle - released < 4 * N + 15) cycles(1);
    if (u_mirror.naks_in_slot[c] == naks)
      fail($sformatf("channel %0d sent no NAK within %0d cycles after the NAKs were let through, with the reopen marker %0d ahead of its expected count %0d",
                     c, 4 * N + 15, distance, expected));
    else if (u_mirror.last_answer[c] != expected)
      fail($sformatf("channel %0d sent NAK %0d after the reopen marker %0d ahead, %0d expected",
                     c, u_mirror.last_answer[c], distance, expected));
    else note($sformatf("channel %0d sent NAK %0d %0d cycles after the NAKs were let through, the reopen marker %0d ahead",
                        c, expected, core_cycle - released, distance));

    while (u_inbound.pending(c) != 0 && core_cycle - released < EDGE_BOUND) cycles(1);
    if (u_inbound.pending(c) != 0)
      fail($sformatf("short window: channel %0d still has %0d of %0d flits undelivered %0d cycles after the NAKs were let through",
                     c, u_inbound.pending(c), EDGE_SHORT, EDGE_BOUND));
  endtask

  // A NAK repeated before its marker arrives. The first of 60 flits is
  // uncorrectable and no symbol is dropped. The block sends NAK in every
  // frame until the marker arrives. With the mirror's receive path as
  // long as the design's the round trip is longer than a frame, so the
  // mirror rewinds again after the block has taken flits, and that
  // marker is behind the expected count. The block must take it without
  // DROP, so every NAK of slot c in the window carries the count of the
  // hit flit. A marker counts as behind when the block has already
  // delivered a flit past it as the marker leaves the mirror.
  localparam int EDGE_REPEAT = 60;

  task automatic edge_marker_behind(input int c);
    int          markers;
    int          naks;
    int          naks_base;
    int          behind;
    int          delivered_base;
    logic [7:0]  expected;
    logic [7:0]  lag;
    logic [7:0]  lag_max;
    longint      start;
    longint      settled;

    // Ten more cycles in the mirror's capture queue, from its next reset
    u_mirror.receive_delay = 10;
    mirror_reset(8);
    wait_link(1000, "the mirror's reset");
    @(negedge mirror_clk);
    u_far.source_limit[c] = u_far.presented[c];
    traffic(1'b1);
    cycles(200);
    expected = u_mirror.ob_written[c];
    if (u_inbound.pending(c) != 0 || u_mirror.ob_acked[c] != expected)
      fail($sformatf("channel %0d not idle before the repeated NAK: %0d pending, acked %0d, written %0d",
                     c, u_inbound.pending(c), u_mirror.ob_acked[c], expected));

    @(negedge mirror_clk);
    delivered_base = u_inbound.delivered[c];
    markers        = u_mirror.markers_sent[c];
    naks           = u_mirror.naks_in_slot[c];
    naks_base      = naks;
    behind         = 0;
    lag_max        = '0;
    u_mirror.inject_tx_word(c, CLASS_FLIT, 20, 90);
    u_far.source_limit[c] = u_far.presented[c] + EDGE_REPEAT;
    start   = core_cycle;
    settled = -1;
    while (core_cycle - start < EDGE_BOUND && (settled < 0 || core_cycle - settled < 4 * N + 15)) begin
      @(negedge mirror_clk);
      if (u_mirror.markers_sent[c] != markers) begin
        markers = u_mirror.markers_sent[c];
        lag = 8'(expected + u_inbound.delivered[c] - delivered_base) - u_mirror.last_marker[c];
        if (lag != 0 && lag < 8'd128) begin
          behind++;
          if (lag > lag_max) lag_max = lag;
        end
      end
      if (u_mirror.naks_in_slot[c] != naks) begin
        naks = u_mirror.naks_in_slot[c];
        if (u_mirror.last_answer[c] != expected)
          fail($sformatf("channel %0d sent NAK %0d after a repeated NAK, only %0d (the hit flit) expected",
                         c, u_mirror.last_answer[c], expected));
      end
      if (settled < 0 && u_far.presented[c] == u_far.source_limit[c] && u_inbound.pending(c) == 0
          && u_mirror.ob_acked[c] == u_mirror.ob_written[c])
        settled = core_cycle;
    end
    if (u_mirror.tx_word_armed[c]) fail("the first flit of the repeated NAK was not hit");
    if (behind == 0)
      fail($sformatf("repeated NAK: no marker of channel %0d was behind the block's delivered count", c));
    if (settled < 0)
      fail($sformatf("repeated NAK: channel %0d still has %0d of %0d flits undelivered or unacknowledged %0d cycles after the hit",
                     c, u_inbound.pending(c), EDGE_REPEAT, EDGE_BOUND));
    note($sformatf("repeated NAK: %0d markers behind by up to %0d, %0d NAKs of slot %0d, all delivered %0d cycles after the hit",
                   behind, lag_max, naks - naks_base, c, settled - start));
  endtask

  // Every channel on every lane in both directions, then every channel
  // closed. Channel 0 closes on both sides and the free lane walks round
  // the ring, each move taking the channel on the next lane. After 49
  // moves channels 1 to 7 have used every lane.
  task automatic run_lanes();
    int lane_map [N];
    int closed   [N];
    int hole;
    int source;
    int channel;
    int changes;

    start_link("power-up");
    reg_write(REG_CTRL, 32'd0);
    strict_latency = 1'b1;
    traffic(1'b1);
    cycles(200);

    fork
      dut_command_done(OP_CMD_CLOSE, 0, 0);
      mirror_command(2, 0, 0);
    join
    for (int c = 0; c < N; c++) lane_map[c] = c;
    lane_map[0] = -1;
    hole = 0;
    for (int step = 0; step < 49; step++) begin
      source  = (hole + 1) % N;
      channel = -1;
      for (int c = 0; c < N; c++) if (lane_map[c] == source) channel = c;
      fork
        dut_command_done(OP_CMD_MOVE, channel, hole);
        mirror_command(1, channel, hole);
      join
      lane_map[channel] = hole;
      hole = source;
    end
    fork
      dut_command_done(OP_CMD_MOVE, 0, hole);
      mirror_command(1, 0, hole);
    join
    lane_map[0] = hole;
    cycles(100);
    check_map(lane_map, lane_map, "after the walk of the free lane");

    // Every channel closed: every region and lane off
    for (int c = 0; c < N; c++) begin
      fork
        dut_command_done(OP_CMD_CLOSE, c, 0);
        mirror_command(2, c, 0);
      join
      closed[c] = -1;
    end
    cycles(100);
    check_map(closed, closed, "with every channel closed");

    // Reopened on the identity map, parked flits first
    for (int c = 0; c < N; c++) begin
      fork
        dut_command_done(OP_CMD_MOVE, c, c);
        mirror_command(1, c, c);
      join
      lane_map[c] = c;
    end
    cycles(100);
    check_map(lane_map, lane_map, "after every channel reopened");

    drain(4000);
    read_counter(REG_CHANGES, changes);
    if (changes != dut_changes_done) fail($sformatf("CHANGES reads %0d, %0d changes made", changes, dut_changes_done));
    reg_expect(REG_LINK_RESTARTS, 32'd0, 32'hFFFF, "LINK_RESTARTS");
    reg_expect(REG_NAK_SENT, 32'd0, 32'hFFFF, "NAK_SENT after changes without errors");
    reg_expect(REG_NAK_RECEIVED, 32'd0, 32'hFFFF, "NAK_RECEIVED after changes without errors");
    for (int l = 0; l < N; l++)
      reg_expect(REG_LANE_UNCORR + 12'(4 * l), 32'd0, 32'hFFFF, $sformatf("LANE_UNCORR[%0d] without errors", l));
  endtask

  // A link restart drops a running command and a pending one, with
  // neither DONE nor REJECTED (section 7.8). The mirror leaves the
  // block's requests unanswered, so the first command never ends.
  task automatic run_commands();
    logic [31:0] data;
    int          restarts;
    int          changes;

    start_link("power-up");
    reg_write(REG_CTRL, 32'd0);
    traffic(1'b1);
    cycles(200);
    reg_read(REG_LINK_RESTARTS, data);
    restarts = int'(data[15:0]);
    read_counter(REG_CHANGES, changes);

    @(negedge mirror_clk);
    u_mirror.hold_requests = 1'b1;
    reg_write(REG_CMD, OP_CMD_CLOSE | (3 << 4));
    reg_write(REG_CMD, OP_CMD_CLOSE | (2 << 4));
    reg_expect(REG_CMD, 32'h1, 32'h7, "CMD with a command running and one pending");
    if (fab_in_open[3]) fail("channel 3 still open while its close runs");
    mirror_reset(8);
    wait_link(600, "the mirror's reset");
    reg_expect(REG_LINK_RESTARTS, restarts + 1, 32'hFFFF, "LINK_RESTARTS after the mirror's reset");
    reg_expect(REG_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after a link restart");
    reg_expect(REG_CMD, 32'd0, 32'h7, "CMD after the restart dropped its commands");
    reg_expect(REG_CHANGES, changes, 32'hFFFF, "CHANGES after dropped commands");
    cycles(300);
    for (int c = 0; c < N; c++)
      reg_expect(REG_TX_CHANNEL + 12'(4 * c), 32'h30 | c, 32'h3F, $sformatf("TX_CHANNEL[%0d] after dropped commands", c));
    reg_expect(REG_CMD, 32'd0, 32'h7, "CMD 300 cycles after the restart");
    reg_expect(REG_CHANGES, changes, 32'hFFFF, "CHANGES 300 cycles after the restart");

    // The next command runs normally. A channel that a kept command closed
    // is opened again, so that the run ends with every flit delivered.
    if (!fab_in_open[2]) dut_command_done(OP_CMD_MOVE, 2, 2);
    dut_command_done(OP_CMD_CLOSE, 5, 0);
    dut_command_done(OP_CMD_MOVE, 5, 5);
    drain(3000);
  endtask

  // No window holds more flits than cycles. The windows that hold a link
  // restart are read while they are the last complete ones.
  task automatic check_occupancy_bound(input int window_log2, input int duration, input string what);
    logic [31:0] data;
    longint      start;
    start = core_cycle;
    while (core_cycle - start < duration) begin
      for (int c = 0; c < N; c++) begin
        reg_read(REG_IB_OCC + 12'(4 * c), data);
        if (data > (1 << window_log2)) fail($sformatf("IB_OCC[%0d] reads %0d after %s", c, data, what));
        reg_read(REG_OB_OCC + 12'(4 * c), data);
        if (data > (1 << window_log2)) fail($sformatf("OB_OCC[%0d] reads %0d after %s", c, data, what));
      end
    end
  endtask

  // The far side's frame moved by an odd number of cycles
  task automatic run_restart_odd();
    logic [31:0] data;
    int          restarts;
    longint      slip_cycle;

    start_link("power-up");
    traffic(1'b1);
    cycles(200);

    // A reset of the mirror, released an odd number of cycles later,
    // with occupancy windows of 2048 cycles
    reg_write(REG_WINDOW, 32'd11);
    reg_read(REG_LINK_RESTARTS, data);
    restarts = int'(data[15:0]);
    @(negedge mirror_clk);
    while ((u_mirror.cycle + 9 - u_mirror.release_cycle) % 2 == 0) @(negedge mirror_clk);
    allow_loss();
    mirror_rst_n = 1'b0;
    repeat (8) @(negedge mirror_clk);
    mirror_rst_n = 1'b1;
    wait_link(1500, "a reset of the mirror that moved its frame by an odd number of cycles");
    reg_expect(REG_LINK_RESTARTS, restarts + 1, 32'hFFFF, "LINK_RESTARTS after an odd reset of the mirror");
    check_occupancy_bound(11, 3 * 2048, "a link restart");
    reg_write(REG_WINDOW, 32'd8);
    cycles(300);

    // The mirror's frame moves by one cycle without the all-ones symbols
    // of a reset, so only the rule of the other byte phase restarts the block
    reg_read(REG_LINK_RESTARTS, data);
    restarts = int'(data[15:0]);
    @(negedge mirror_clk);
    allow_loss();
    u_mirror.slip_frame();
    slip_cycle = core_cycle;
    while (fab_in_open != '0 && core_cycle - slip_cycle < 200) cycles(1);
    note($sformatf("channels closed %0d cycles after the mirror's frame moved", core_cycle - slip_cycle));
    if (fab_in_open != '0) fail("the block did not restart after the mirror's frame moved by one cycle");
    else if (core_cycle - slip_cycle > 4 * N)
      fail($sformatf("the block restarted %0d cycles after the mirror's frame moved, two frames at most",
                     core_cycle - slip_cycle));
    wait_link(1500, "a move of the mirror's frame by one cycle");
    reg_expect(REG_LINK_RESTARTS, restarts + 1, 32'hFFFF, "LINK_RESTARTS after a move of the mirror's frame");
    cycles(300);

    drain(3000);
  endtask

  // ====================================================================
  // Run: restart_wait
  // ====================================================================

  // Both sides are reset together and train, and four consecutive
  // symbols are then dropped into one side with double errors. Drops
  // into the block start at each cycle from 3N cycles before the mirror's
  // activation to 2N after it, drops into the mirror at each cycle from
  // its activation to its opening, at two release skews. A restart inside
  // both waits must give exactly one restart on each side, and both sides
  // must open within 300 cycles and carry traffic (section 7.8).
  //
  // The block's activation is not seen at its ports. It lies at least 4N
  // cycles before its channels open, and the training after each reset
  // repeats that of a trial without drops at the same skew, so that
  // trial's opening bounds it. Drops that begin before the block is
  // ACTIVE, or a restart after an opening, may end with no restart or
  // with one on each side, and are judged by that rule only.
  localparam int WAIT_BOUND       = 300;
  localparam int WAIT_TRAFFIC     = 120;
  localparam int WAIT_ANY_SYMBOL  = -1;
  localparam int WAIT_NONE        = 0;
  localparam int WAIT_INTO_BLOCK  = 1;
  localparam int WAIT_INTO_MIRROR = 2;

  bit         wait_watch;
  bit         wait_ready_seen;
  logic [7:0] wait_sb_last;
  int         wait_mirror_base;
  longint     wait_block_restart_at;
  longint     wait_block_open_at;
  longint     wait_mirror_active_at;
  longint     wait_mirror_open_at;
  longint     wait_mirror_restart_at;

  // Trial without drops at each skew
  longint     wait_active_after [2];
  longint     wait_block_open_after [2];
  longint     wait_mirror_open_after [2];

  int         wait_cases [3];
  int         wait_others [3];
  int         wait_recovery_max;

  // A restart is the first TRAIN without ready after one with ready
  always @(negedge core_clk) begin
    int ready;
    ready = train_ready({lnk_tx_sb, wait_sb_last});
    if (wait_watch) begin
      if (ready == 1) wait_ready_seen = 1'b1;
      if (ready == 0 && wait_ready_seen && wait_block_restart_at < 0) wait_block_restart_at = core_cycle;
      if (fab_in_open != '0 && wait_block_open_at < 0) wait_block_open_at = core_cycle;
    end
    wait_sb_last = lnk_tx_sb;
  end

  always @(negedge mirror_clk) begin
    if (wait_watch) begin
      if (u_mirror.link_state == 2 && wait_mirror_active_at < 0) wait_mirror_active_at = core_cycle;
      if (u_mirror.channels_opened && wait_mirror_open_at < 0) wait_mirror_open_at = core_cycle;
      if (u_mirror.restart_count != wait_mirror_base && wait_mirror_restart_at < 0) wait_mirror_restart_at = core_cycle;
    end
  end

  function automatic bit not_yet(longint event_at, longint limit);
    return event_at < 0 || event_at > limit;
  endfunction

  // Four consecutive symbols, each armed again once the one before is hit
  task automatic drop_four(input int into);
    int     base;
    longint start;
    start = core_cycle;
    if (into == WAIT_INTO_BLOCK) begin
      base = u_mirror.tx_symbol_hits;
      u_mirror.inject_tx_symbol(WAIT_ANY_SYMBOL, WAIT_ANY_SYMBOL, 1, 12);
      while (u_mirror.tx_symbol_hits - base < 4 && core_cycle - start < 40) begin
        @(negedge mirror_clk);
        if (!u_mirror.tx_symbol_armed && u_mirror.tx_symbol_hits - base < 4)
          u_mirror.inject_tx_symbol(WAIT_ANY_SYMBOL, WAIT_ANY_SYMBOL, 1, 12);
      end
      u_mirror.tx_symbol_armed = 1'b0;
      if (u_mirror.tx_symbol_hits - base != 4)
        fail($sformatf("%0d of four symbols to the block dropped", u_mirror.tx_symbol_hits - base));
    end else begin
      base = u_mirror.rx_symbol_hits;
      u_mirror.inject_rx_symbol(WAIT_ANY_SYMBOL, WAIT_ANY_SYMBOL, 1, 12);
      while (u_mirror.rx_symbol_hits - base < 4 && core_cycle - start < 40) begin
        @(negedge mirror_clk);
        if (!u_mirror.rx_symbol_armed && u_mirror.rx_symbol_hits - base < 4)
          u_mirror.inject_rx_symbol(WAIT_ANY_SYMBOL, WAIT_ANY_SYMBOL, 1, 12);
      end
      u_mirror.rx_symbol_armed = 1'b0;
      if (u_mirror.rx_symbol_hits - base != 4)
        fail($sformatf("%0d of four symbols to the mirror dropped", u_mirror.rx_symbol_hits - base));
    end
  endtask

  task automatic wait_trial(input int into, input int skew, input int offset);
    longint start;
    longint drop_at;
    longint restart_at;
    longint open_at;
    longint block_active_by;
    int     block_restarts;
    int     mirror_restarts;
    int     out_base [N];
    int     in_base  [N];
    bit     in_case;
    string  what;

    what = $sformatf("%s, skew %0d, offset %0d", into == WAIT_NONE ? "no drops"
                     : into == WAIT_INTO_BLOCK ? "drops into the block" : "drops into the mirror", skew, offset);

    // Reset of both sides, the mirror released skew cycles later
    wait_watch = 1'b0;
    @(negedge core_clk);
    fork
      core_reset(8, 1'b0);
      mirror_reset(8 + skew);
    join
    start = core_cycle;
    wait_mirror_base       = u_mirror.restart_count;
    wait_ready_seen        = 1'b0;
    wait_block_restart_at  = -1;
    wait_block_open_at     = -1;
    wait_mirror_active_at  = -1;
    wait_mirror_open_at    = -1;
    wait_mirror_restart_at = -1;
    wait_watch = 1'b1;

    // Drops from the offset after the mirror's activation in the trial
    // without drops, which may come before the activation in this one
    if (into == WAIT_NONE) begin
      while (wait_mirror_active_at < 0 && core_cycle - start < WAIT_BOUND) @(negedge mirror_clk);
      if (wait_mirror_active_at < 0) begin
        fail($sformatf("%s: the mirror did not become active after the reset", what));
        return;
      end
      wait_active_after[skew] = wait_mirror_active_at - start;
    end else begin
      while (core_cycle < start + wait_active_after[skew] + offset) @(negedge mirror_clk);
      allow_loss();
      drop_four(into);
    end
    drop_at = core_cycle;

    // Drops that start after that activation leave the training as it was
    if (offset >= 0 && wait_mirror_active_at - start != wait_active_after[skew])
      fail($sformatf("%s: the mirror became active %0d cycles after the reset, %0d in the trial without drops",
                     what, wait_mirror_active_at < 0 ? -1 : wait_mirror_active_at - start, wait_active_after[skew]));

    // Flits sent between an opening and the restarts may be lost too
    while (core_cycle - drop_at < 40) cycles(1);
    if (u_mirror.restart_count != wait_mirror_base) allow_loss();

    // Both sides ACTIVE with channels open
    while (!(fab_in_open == ALL && u_mirror.link_active()) && core_cycle - drop_at < WAIT_BOUND) cycles(1);
    if (!(fab_in_open == ALL && u_mirror.link_active())) begin
      fail($sformatf("%s: channels not open %0d cycles after the drops (open %b, mirror state %0d, %0d mirror restarts)",
                     what, WAIT_BOUND, fab_in_open, u_mirror.link_state, u_mirror.restart_count - wait_mirror_base));
      wait_watch = 1'b0;
      return;
    end
    open_at = core_cycle;
    if (into == WAIT_NONE) begin
      wait_block_open_after[skew]  = wait_block_open_at - start;
      wait_mirror_open_after[skew] = wait_mirror_open_at - start;
    end

    // Traffic on every channel both ways
    for (int c = 0; c < N; c++) begin
      out_base[c] = u_outbound.delivered[c];
      in_base[c]  = u_inbound.delivered[c];
    end
    cycles(WAIT_TRAFFIC);
    for (int c = 0; c < N; c++) begin
      if (u_outbound.delivered[c] == out_base[c])
        fail($sformatf("%s: no flit of channel %0d delivered to the mirror in %0d cycles after the opening", what, c,
                       WAIT_TRAFFIC));
      if (u_inbound.delivered[c] == in_base[c])
        fail($sformatf("%s: no flit of channel %0d delivered to the block in %0d cycles after the opening", what, c,
                       WAIT_TRAFFIC));
    end
    read_counter(REG_LINK_RESTARTS, block_restarts);
    mirror_restarts = u_mirror.restart_count - wait_mirror_base;
    wait_watch = 1'b0;

    // Inside both waits: no opening before the restart, and the block
    // ACTIVE by the bound of the trial without drops
    block_active_by = start + wait_block_open_after[skew] - 4 * N;
    case (into)
      WAIT_INTO_BLOCK: begin
        restart_at = wait_block_restart_at;
        in_case = restart_at >= 0 && not_yet(wait_block_open_at, restart_at) && not_yet(wait_mirror_open_at, restart_at);
      end
      WAIT_INTO_MIRROR: begin
        restart_at = wait_mirror_restart_at;
        in_case = restart_at >= block_active_by && not_yet(wait_block_open_at, restart_at)
                  && not_yet(wait_mirror_open_at, restart_at);
      end
      default: begin
        restart_at = -1;
        in_case    = 1'b0;
      end
    endcase

    if (into == WAIT_NONE) begin
      if (block_restarts != 0 || mirror_restarts != 0)
        fail($sformatf("%s: %0d restarts of the block and %0d of the mirror", what, block_restarts, mirror_restarts));
    end else if (in_case) begin
      wait_cases[into]++;
      if (open_at - drop_at > wait_recovery_max) wait_recovery_max = int'(open_at - drop_at);
      if (block_restarts != 1 || mirror_restarts != 1)
        fail($sformatf("%s: a restart at cycle %0d inside both waits gave %0d restarts of the block and %0d of the mirror, one each expected",
                       what, restart_at, block_restarts, mirror_restarts));
    end else begin
      wait_others[into]++;
      if (into == WAIT_INTO_BLOCK && !(block_restarts == mirror_restarts && block_restarts <= 1))
        fail($sformatf("%s: %0d restarts of the block and %0d of the mirror, none or one each expected",
                       what, block_restarts, mirror_restarts));
      if (into == WAIT_INTO_MIRROR && !(mirror_restarts == 1 && block_restarts <= 1))
        fail($sformatf("%s: %0d restarts of the block and %0d of the mirror, one of the mirror and at most one of the block expected",
                       what, block_restarts, mirror_restarts));
    end
    note($sformatf("%s: mirror active %0d, restart %0d, %s, restarts %0d and %0d, open %0d cycles after the %s", what,
                   wait_mirror_active_at - start, restart_at < 0 ? -1 : restart_at - start,
                   into == WAIT_NONE ? "reference" : in_case ? "inside both waits" : "outside", block_restarts,
                   mirror_restarts, open_at - (into == WAIT_NONE ? start : drop_at), into == WAIT_NONE ? "reset" : "drops"));
  endtask

  task automatic run_restart_wait();
    wait_recovery_max = 0;
    for (int k = 0; k < 3; k++) begin
      wait_cases[k]  = 0;
      wait_others[k] = 0;
    end
    start_link("power-up");
    traffic(1'b1);
    cycles(200);

    for (int skew = 0; skew < 2; skew++) begin
      wait_trial(WAIT_NONE, skew, 0);
      note($sformatf("skew %0d: the mirror opens %0d and the block %0d cycles after the reset", skew,
                     wait_mirror_open_after[skew], wait_block_open_after[skew]));
      for (int offset = -3 * N; offset < 2 * N; offset++) wait_trial(WAIT_INTO_BLOCK, skew, offset);
      for (int offset = 0; offset < 4 * N; offset++) wait_trial(WAIT_INTO_MIRROR, skew, offset);
    end

    note($sformatf("restarts inside both waits: %0d from drops into the block, %0d from drops into the mirror, %0d and %0d trials outside, both sides open at most %0d cycles after the drops",
                   wait_cases[WAIT_INTO_BLOCK], wait_cases[WAIT_INTO_MIRROR], wait_others[WAIT_INTO_BLOCK],
                   wait_others[WAIT_INTO_MIRROR], wait_recovery_max));
    if (wait_cases[WAIT_INTO_BLOCK] < 2 * N || wait_cases[WAIT_INTO_MIRROR] < 2 * N)
      fail($sformatf("only %0d and %0d restarts inside both waits, at least %0d each expected",
                     wait_cases[WAIT_INTO_BLOCK], wait_cases[WAIT_INTO_MIRROR], 2 * N));
    drain(4000);
  endtask

  // ====================================================================
  // Run: policy and registers
  // ====================================================================

  // Alarm state as the bench drives it, and the lanes each alarm marks
  logic [N-1:0] alarm_lanes [4];
  longint       alarm_change [4];
  int           alarm_assert;
  int           alarm_release;
  logic [N-1:0] force_close;
  bit           policy_check;
  int           policy_lane [N];    // outbound lanes, as the mirror's requests left them
  longint       open_since [N];
  int           policy_changes;
  int           requests_seen;           // first requests of changes, as the mirror takes them
  longint       request_seen_at;
  int           request_seen_channel;
  int           request_seen_opcode;

  // Lanes surely marked, and lanes that may be marked near a transition
  function automatic void marked_lanes(output logic [N-1:0] sure, output logic [N-1:0] maybe);
    sure  = '0;
    maybe = '0;
    for (int k = 0; k < 4; k++) begin
      if (droop_alarm[k] && core_cycle - alarm_change[k] > alarm_assert + 60) sure |= alarm_lanes[k];
      else if (!droop_alarm[k] && core_cycle - alarm_change[k] > alarm_release + 60) ;
      else maybe |= alarm_lanes[k];
    end
  endfunction

  always @(negedge mirror_clk) begin
    for (int c = 0; c < N; c++) if (!fab_in_open[c]) open_since[c] = core_cycle;
    while (u_mirror.far_request_slot.size() != 0) begin
      int           channel;
      int           opcode;
      int           lane;
      bit           was_open;
      int           from;
      logic [N-1:0] used;
      longint       start;
      longint       last_end;
      start    = u_mirror.far_request_cycle.pop_front();
      last_end = u_mirror.far_request_last_end.pop_front();
      channel  = u_mirror.far_request_slot.pop_front();
      opcode   = u_mirror.far_request_opcode.pop_front();
      lane     = u_mirror.far_request_lane.pop_front();
      was_open = u_mirror.far_request_open.pop_front();
      from     = u_mirror.far_request_from.pop_front();
      used     = u_mirror.far_request_used.pop_front();
      requests_seen++;
      request_seen_at      = core_cycle;
      request_seen_channel = channel;
      request_seen_opcode  = opcode;
      if (policy_check) begin
        check_policy_change(channel, opcode, lane, was_open, from, used);
        if (last_end >= 0) check_policy_wait(int'(start - last_end));
      end
      else policy_lane[channel] = opcode == OP_CLOSE ? -1 : lane;
    end
  end

  // After each change the policy waits 4N + 8 cycles. The gap seen by the
  // mirror, from its last GRANT to the next first request, adds a link
  // crossing each way, taken here as at least four cycles each.
  localparam int POLICY_GAP = 4 * N + 8 + 2 * 4;

  int policy_gap_min;

  function automatic void check_policy_wait(int gap);
    if (gap < policy_gap_min) policy_gap_min = gap;
    if (gap < POLICY_GAP)
      fail($sformatf("policy change %0d cycles after the last GRANT of the one before, at least %0d expected",
                     gap, POLICY_GAP));
  endfunction

  // Each change the block starts must be the one that section 8 picks
  function automatic void check_policy_change(int channel, int opcode, int lane, bit was_open, int from,
                                              logic [N-1:0] used);
    logic [N-1:0] sure;
    logic [N-1:0] maybe;
    logic [N-1:0] on_marked;
    int           lowest_free;
    int           lowest_free_maybe;
    int           victim;
    int           lowest_closed;
    bit           any_forced;
    string        text;

    policy_changes++;
    marked_lanes(sure, maybe);
    on_marked = '0;
    for (int c = 0; c < N; c++)
      if (policy_lane[c] >= 0 && (sure[policy_lane[c]] || maybe[policy_lane[c]])) on_marked[c] = 1'b1;
    lowest_free       = -1;
    lowest_free_maybe = -1;
    for (int l = N - 1; l >= 0; l--) begin
      if (!used[l] && !sure[l] && !maybe[l]) lowest_free = l;
      if (!used[l] && !sure[l]) lowest_free_maybe = l;
    end
    any_forced = 1'b0;
    for (int c = 0; c < N; c++) if (force_close[c] && policy_lane[c] >= 0) any_forced = 1'b1;
    text = $sformatf("policy change %0d of channel %0d to lane %0d (%s), marked %b, maybe %b, used %b, forced %b",
                     opcode, channel, lane, was_open ? "open" : "closed", sure, maybe, used, force_close);
    note(text);

    if (opcode == OP_CLOSE && force_close[channel]) begin
      for (int c = 0; c < channel; c++)
        if (force_close[c] && policy_lane[c] >= 0) fail({text, $sformatf(": channel %0d is forced and lower", c)});
    end else if (opcode == OP_CLOSE) begin
      if (any_forced) fail({text, ": a FORCE_CLOSE channel goes first"});
      if (on_marked == '0) fail({text, ": no channel on a marked lane"});
      if (lowest_free >= 0) fail({text, ": a free unmarked lane exists, so a move is due"});
      victim = -1;
      for (int c = N - 1; c >= 0; c--)
        // The closing channel's own open output has already fallen
        if (policy_lane[c] >= 0 && (c == channel || core_cycle - open_since[c] > 600)) begin
          if (victim < 0 || u_near.source_gap[c] >= u_near.source_gap[victim]) victim = c;
        end
      if (victim >= 0 && u_near.source_gap[channel] < u_near.source_gap[victim])
        fail($sformatf("%s: channel %0d has the lowest occupancy", text, victim));
      else if (victim >= 0 && channel != victim)
        fail($sformatf("%s: channel %0d has the same occupancy and a lower number", text, victim));
    end else if (was_open) begin
      if (any_forced) fail({text, ": a FORCE_CLOSE channel goes first"});
      if (!on_marked[channel]) fail({text, ": the channel is not on a marked lane"});
      if (lane != lowest_free && lane != lowest_free_maybe) fail({text, ": not the lowest free unmarked lane"});
    end else begin
      if (force_close[channel]) fail({text, ": the channel is kept closed by FORCE_CLOSE"});
      if (lane != lowest_free && lane != lowest_free_maybe) fail({text, ": not the lowest free unmarked lane"});
      lowest_closed = -1;
      for (int c = N - 1; c >= 0; c--) if (policy_lane[c] < 0 && !force_close[c]) lowest_closed = c;
      if (lowest_closed != channel) fail({text, $sformatf(": channel %0d is the lowest closed one", lowest_closed)});
    end
    if (from != policy_lane[channel]) fail($sformatf("%s: the bench had channel %0d on lane %0d", text, channel, policy_lane[channel]));
    policy_lane[channel] = opcode == OP_CLOSE ? -1 : lane;
  endfunction

  task automatic set_alarm(input int index, input bit value);
    @(negedge core_clk);
    droop_alarm[index]  = value;
    alarm_change[index] = core_cycle;
  endtask

  task automatic wait_policy_quiet(input int quiet_cycles, input int limit);
    longint start;
    longint last;
    int     seen;
    start = core_cycle;
    last  = core_cycle;
    seen  = policy_changes;
    while (core_cycle - last < quiet_cycles && core_cycle - start < limit) begin
      cycles(10);
      if (policy_changes != seen || u_mirror.far_change_busy()) begin
        seen = policy_changes;
        last = core_cycle;
      end
    end
    if (core_cycle - start >= limit) fail("the policy never settled");
  endtask

  task automatic check_registers_at_reset();
    logic [31:0] data;
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(REG_PARAM, N, 32'hFFFF_FFFF, "PARAM");
    reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL");
    reg_expect(REG_ALARM_FILTER, 32'h0400_0008, 32'hFFFF_FFFF, "ALARM_FILTER");
    for (int k = 0; k < 4; k++)
      reg_expect(REG_ALARM_LANES + 12'(4 * k), 32'h3 << (2 * k), 32'hFFFF_FFFF, $sformatf("ALARM_LANES[%0d]", k));
    reg_expect(REG_FORCE_CLOSE, 32'd0, 32'hFFFF_FFFF, "FORCE_CLOSE");
    reg_expect(REG_WINDOW, 32'd8, 32'hFFFF_FFFF, "WINDOW");
    // The mirror is held in reset, so the link trains no further
    reg_expect(REG_STATUS, 32'h0000_000C, 32'hFFFF_FFFF, "STATUS before training");
    reg_expect(REG_CMD, 32'd0, 32'hFFFF_FFFF, "CMD");
    for (int c = 0; c < N; c++) begin
      reg_expect(REG_TX_CHANNEL + 12'(4 * c), 32'h20 | c, 32'hFFFF_FFFF, $sformatf("TX_CHANNEL[%0d] before training", c));
      reg_expect(REG_RX_CHANNEL + 12'(4 * c), 32'h4000 | c, 32'hFFFF_FFFF, $sformatf("RX_CHANNEL[%0d] before training", c));
      reg_expect(REG_OB_OCC + 12'(4 * c), 32'd0, 32'hFFFF_FFFF, $sformatf("OB_OCC[%0d]", c));
      reg_expect(REG_IB_OCC + 12'(4 * c), 32'd0, 32'hFFFF_FFFF, $sformatf("IB_OCC[%0d]", c));
      reg_expect(REG_LANE_CORRECTED + 12'(4 * c), 32'd0, 32'hFFFF_FFFF, $sformatf("LANE_CORRECTED[%0d]", c));
      reg_expect(REG_LANE_UNCORR + 12'(4 * c), 32'd0, 32'hFFFF_FFFF, $sformatf("LANE_UNCORR[%0d]", c));
    end
    reg_expect(REG_LANE_GATES, 32'h00FF_00FF, 32'hFFFF_FFFF, "LANE_GATES before training");
    reg_expect(REG_ALARMS, 32'd0, 32'hFFFF_FFFF, "ALARMS");
    reg_expect(REG_SB_CORRECTED, 32'd0, 32'hFFFF_FFFF, "SB_CORRECTED");
    reg_expect(REG_NAK_SENT, 32'd0, 32'hFFFF_FFFF, "NAK_SENT");
    reg_expect(REG_NAK_RECEIVED, 32'd0, 32'hFFFF_FFFF, "NAK_RECEIVED");
    reg_expect(REG_CHANGES, 32'd0, 32'hFFFF_FFFF, "CHANGES");
    reg_expect(REG_LINK_RESTARTS, 32'd0, 32'hFFFF_FFFF, "LINK_RESTARTS");
  endtask

  task automatic check_register_access();
    logic [11:0] read_only [$];
    logic [31:0] data;

    // Read and write masks
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after all ones");
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after zero");
    reg_write(REG_ALARM_FILTER, 32'hFFFF_FFFF);
    reg_expect(REG_ALARM_FILTER, 32'hFFFF_00FF, 32'hFFFF_FFFF, "ALARM_FILTER after all ones");
    reg_write(REG_ALARM_FILTER, 32'h1234_5678);
    reg_expect(REG_ALARM_FILTER, 32'h1234_0078, 32'hFFFF_FFFF, "ALARM_FILTER after a pattern");
    for (int k = 0; k < 4; k++) begin
      reg_write(REG_ALARM_LANES + 12'(4 * k), 32'hFFFF_FF00 | (8'hA5 ^ 8'(k)));
      reg_expect(REG_ALARM_LANES + 12'(4 * k), 32'hA5 ^ k, 32'hFFFF_FFFF, $sformatf("ALARM_LANES[%0d] after a pattern", k));
    end
    reg_write(REG_FORCE_CLOSE, 32'hFFFF_FF5A);
    reg_expect(REG_FORCE_CLOSE, 32'h5A, 32'hFFFF_FFFF, "FORCE_CLOSE after a pattern");
    reg_write(REG_WINDOW, 32'hFFFF_FFF3);
    reg_expect(REG_WINDOW, 32'h3, 32'hFFFF_FFFF, "WINDOW after a pattern");

    // Writes to read-only registers, and addresses outside the map
    read_only = '{REG_ID, REG_PARAM, REG_STATUS, REG_LANE_GATES, REG_ALARMS, REG_SB_CORRECTED, REG_SB_DROPPED,
                  REG_NAK_SENT, REG_NAK_RECEIVED, REG_CHANGES, REG_LINK_RESTARTS};
    for (int c = 0; c < N; c++) begin
      read_only.push_back(REG_TX_CHANNEL + 12'(4 * c));
      read_only.push_back(REG_RX_CHANNEL + 12'(4 * c));
      read_only.push_back(REG_OB_OCC + 12'(4 * c));
      read_only.push_back(REG_IB_OCC + 12'(4 * c));
      read_only.push_back(REG_LANE_CORRECTED + 12'(4 * c));
      read_only.push_back(REG_LANE_UNCORR + 12'(4 * c));
    end
    foreach (read_only[i]) reg_expect_error(1'b1, read_only[i], "read-only");
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_expect(REG_PARAM, N, 32'hFFFF_FFFF, "PARAM after a write");
    reg_expect(REG_CHANGES, 32'd0, 32'hFFFF_FFFF, "CHANGES after a write");
    foreach (read_only[i]) if (read_only[i] >= REG_OB_OCC) reg_expect(read_only[i], 32'd0, 32'hFFFF, "a counter after a write");
    reg_expect_error(1'b0, 12'h028, "outside the map");
    reg_expect_error(1'b1, 12'h02C, "outside the map");
    reg_expect_error(1'b0, 12'h038, "outside the map");
    reg_expect_error(1'b0, REG_TX_CHANNEL + 12'(4 * N), "channel beyond N");
    reg_expect_error(1'b0, REG_RX_CHANNEL + 12'(4 * N), "channel beyond N");
    reg_expect_error(1'b0, REG_LANE_UNCORR + 12'(4 * N), "lane beyond N");
    reg_expect_error(1'b0, 12'h218, "outside the map");
    reg_expect_error(1'b1, 12'hFFC, "outside the map");
    reg_expect_error(1'b0, REG_CTRL + 12'd1, "misaligned");
    reg_expect_error(1'b1, REG_WINDOW + 12'd2, "misaligned");
    reg_expect(REG_WINDOW, 32'h3, 32'hFFFF_FFFF, "WINDOW after a misaligned write");

    // Defaults back
    reg_write(REG_ALARM_FILTER, 32'h0400_0008);
    for (int k = 0; k < 4; k++) reg_write(REG_ALARM_LANES + 12'(4 * k), 32'h3 << (2 * k));
    reg_write(REG_FORCE_CLOSE, 32'd0);
    reg_write(REG_WINDOW, 32'd8);
    reg_write(REG_CTRL, 32'd1);
  endtask

  task automatic run_policy();
    int near_gap [N];
    int far_gap  [N];
    int tx_lane  [N];
    int close_delay;
    int close_delay_first;
    logic [31:0] data;

    // Registers while the mirror is held in reset and the link cannot train
    mirror_rst_n = 1'b0;
    rst_n        = 1'b0;
    apb_rst_n    = 1'b0;
    fork
      begin
        repeat (8) @(negedge core_clk);
        enable_models();
        repeat (2) @(negedge core_clk);
        rst_n        = 1'b1;
        last_release = core_cycle;
      end
      begin
        repeat (4) @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join
    cycles(20);
    wait_bus_window();
    check_registers_at_reset();
    check_register_access();

    // Outbound rates put the lowest occupancy on channels 3 and 5, a tie,
    // and the inbound rates leave idle cycles at window edges
    near_gap = '{0, 5, 2, 7, 1, 7, 3, 4};
    far_gap  = '{3, 0, 1, 4, 2, 6, 5, 7};
    set_gaps(near_gap, far_gap);
    @(negedge mirror_clk);
    mirror_rst_n = 1'b1;
    later_release = core_cycle;
    wait_training("the mirror's release");
    traffic(1'b1);

    alarm_assert  = 8;
    alarm_release = 64;
    reg_write(REG_ALARM_FILTER, 32'h0040_0008);
    reg_write(REG_WINDOW, 32'd6);
    for (int k = 0; k < 4; k++) alarm_lanes[k] = N'(3 << (2 * k));
    cycles(700);
    policy_check = 1'b1;

    // Occupancy over windows of 64 cycles, four whole periods of each
    // source's pattern of 16 cycles
    for (int c = 0; c < N; c++) begin
      reg_expect(REG_OB_OCC + 12'(4 * c), 64 - 4 * near_gap[c], 32'hFFFF_FFFF, $sformatf("OB_OCC[%0d]", c));
      reg_expect(REG_IB_OCC + 12'(4 * c), 64 - 4 * far_gap[c], 32'hFFFF_FFFF, $sformatf("IB_OCC[%0d]", c));
    end

    // Each alarm alone, then all four, with the policy off
    reg_write(REG_CTRL, 32'd0);
    for (int k = 0; k < 4; k++) begin
      set_alarm(k, 1'b1);
      cycles(40);
      reg_expect(REG_ALARMS, 32'h11 << k, 32'hFF, $sformatf("ALARMS with alarm %0d high", k));
      set_alarm(k, 1'b0);
      cycles(100);
    end
    for (int k = 0; k < 4; k++) set_alarm(k, 1'b1);
    cycles(40);
    reg_expect(REG_ALARMS, 32'hFF, 32'hFF, "ALARMS with every alarm high");
    for (int k = 0; k < 4; k++) set_alarm(k, 1'b0);
    cycles(100);
    reg_expect(REG_ALARMS, 32'h00, 32'hFF, "ALARMS after every alarm fell");
    reg_write(REG_CTRL, 32'd1);

    // A glitch shorter than ASSERT does nothing
    @(negedge core_clk);
    droop_alarm[1] = 1'b1;
    repeat (4) @(negedge core_clk);
    droop_alarm[1] = 1'b0;
    cycles(200);
    if (policy_changes != 0) fail("a short alarm glitch started a change");
    reg_expect(REG_ALARMS, 32'd0, 32'hFF, "ALARMS after a glitch");

    // Alarm 0 marks lanes 0 and 1: two closes, 3 before 5 by the tie, and two moves
    set_alarm(0, 1'b1);
    cycles(40);
    reg_expect(REG_ALARMS, 32'h11, 32'hFF, "ALARMS with alarm 0 high");
    wait_policy_quiet(600, 4000);
    if (policy_changes != 4) fail($sformatf("%0d policy changes under alarm 0, 4 expected", policy_changes));
    tx_lane = '{3, 5, 2, -1, 4, -1, 6, 7};
    check_map(tx_lane, '{0, 1, 2, 3, 4, 5, 6, 7}, "under alarm 0");

    // Release: the closed channels reopen on the lowest free lanes
    set_alarm(0, 1'b0);
    wait_policy_quiet(600, 4000);
    tx_lane = '{3, 5, 2, 0, 4, 1, 6, 7};
    check_map(tx_lane, '{0, 1, 2, 3, 4, 5, 6, 7}, "after alarm 0");

    // FORCE_CLOSE closes two channels, the lower first, and clearing it
    // reopens them
    force_close = N'((1 << 3) | (1 << 6));
    reg_write(REG_FORCE_CLOSE, 32'(force_close));
    wait_policy_quiet(400, 3000);
    if (fab_in_open[3] || fab_in_open[6]) fail("FORCE_CLOSE left channel 3 or 6 open");
    force_close = '0;
    reg_write(REG_FORCE_CLOSE, 32'd0);
    wait_policy_quiet(400, 3000);
    if (!fab_in_open[3] || !fab_in_open[6]) fail("channel 3 or 6 stayed closed after FORCE_CLOSE was cleared");

    // A software command goes before the policy, which may then undo it
    reg_write(REG_CTRL, 32'd0);
    policy_check = 1'b0;
    dut_command_done(OP_CMD_CLOSE, 2, 0);
    cycles(300);
    if (fab_in_open[2]) fail("channel 2 reopened while the policy was off");
    policy_check = 1'b1;
    reg_write(REG_CTRL, 32'd1);
    wait_policy_quiet(400, 3000);
    if (!fab_in_open[2]) fail("the policy did not reopen channel 2");

    // The lowest occupancy on each channel in turn. Alarm 0 marks lane 0
    // alone and every lane carries a channel, so the policy must close the
    // open channel of lowest occupancy, and reopen it after the release.
    // The alarm rises in even and odd cycles, and each close must lower
    // fab_in_open the same number of cycles after it.
    alarm_lanes[0] = N'(1);
    reg_write(REG_ALARM_LANES, 32'h1);
    close_delay_first = -1;
    for (int target = 0; target < N; target++) begin
      for (int c = 0; c < N; c++) near_gap[c] = c == target ? 7 : c % 4;
      set_gaps(near_gap, far_gap);
      cycles(400);
      do @(negedge core_clk); while (core_cycle % 2 != target % 2);
      droop_alarm[0]  = 1'b1;
      alarm_change[0] = core_cycle;
      while (fab_in_open[target] && core_cycle - alarm_change[0] < 400) @(negedge core_clk);
      close_delay = int'(core_cycle - alarm_change[0]);
      if (fab_in_open[target]) fail($sformatf("channel %0d has the lowest occupancy and was not closed", target));
      else if (close_delay_first < 0) close_delay_first = close_delay;
      else if (close_delay != close_delay_first)
        fail($sformatf("channel %0d closed %0d cycles after the alarm rose, channel 0 after %0d", target,
                       close_delay, close_delay_first));
      wait_policy_quiet(400, 3000);
      set_alarm(0, 1'b0);
      wait_policy_quiet(400, 3000);
      if (!fab_in_open[target]) fail($sformatf("channel %0d was not reopened after the alarm fell", target));
    end
    note($sformatf("each channel closed at the lowest occupancy, %0d cycles after the alarm rose", close_delay_first));

    drain(4000);
    reg_read(REG_CHANGES, data);
    note($sformatf("%0d policy changes checked, CHANGES reads %0d, shortest gap %0d cycles", policy_changes,
                   data[15:0], policy_gap_min));
    $display("FIGURE change_cycles %0d", u_mirror.far_change_cycles_max + 30);

    // The policy under a replay, from the registers' reset values
    policy_check = 1'b0;
    core_reset(8, 1'b0);
    wait_training("rst_n before the replay");
    policy_replay_cases();
  endtask

  // ====================================================================
  // Run: policy_replay
  // ====================================================================

  // Channel REPLAY_CHANNEL runs at full rate and every other channel in 5
  // of 16 cycles. A double error on one of its words from the block
  // brings a NAK and a replay, and the flits that the fabric presents
  // meanwhile wait in the hold buffer for as long as the full rate lasts
  // (section 3.1). Section 8 gives no condition on such flits, so the
  // policy must act on FORCE_CLOSE and on an alarm all the same.
  localparam int REPLAY_CHANNEL = 2;
  localparam int REPLAY_CLOSED  = 5;
  localparam int REPLAY_GAP     = 11;
  localparam int REPLAY_HELD    = 12;    // unsent flits that show the replay still queued, three times the path
  localparam int POLICY_LIMIT   = 1000;

  // Bounds of section 8 and 7.7. The policy starts a change within 4N + 8
  // cycles of its cause. A close then lowers fab_in_open at once, and the
  // fabric may still send for 3 cycles (section 5.1), which reach the lane
  // 4 cycles later (section 10). Two cycles after the last word the channel
  // leaves its lane, idle follows two cycles later, and CLOSE waits up to
  // 4N cycles for a request frame's slot, takes 2 cycles and crosses the
  // link in at most 15. An alarm is active 2 + ASSERT cycles after it rises.
  localparam int START_BOUND = 4 * N + 8;
  localparam int CLOSE_BOUND = 3 + 4 + 2 + 2 + 4 * N + 2 + 15;
  localparam int MOVE_BOUND  = 4 * N + 2 + 15;

  // Flits presented and not yet seen on lnk_tx_data
  function automatic int unsent_flits(int channel);
    return present_cycle[channel].size();
  endfunction

  function automatic void check_replay_held(string what);
    if (unsent_flits(REPLAY_CHANNEL) < REPLAY_HELD)
      fail($sformatf("%s: %0d flits of channel %0d wait to be sent, the replay is no longer held up (%0d expected)",
                     what, unsent_flits(REPLAY_CHANNEL), REPLAY_CHANNEL, REPLAY_HELD));
  endfunction

  // The next change's first request at the mirror, after the cycle given
  task automatic wait_request(input longint after, output longint seen_at, output int channel, output int opcode);
    while (!(requests_seen != 0 && request_seen_at > after) && core_cycle - after < POLICY_LIMIT) cycles(1);
    seen_at = -1;
    channel = -1;
    opcode  = -1;
    if (requests_seen != 0 && request_seen_at > after) begin
      seen_at = request_seen_at;
      channel = request_seen_channel;
      opcode  = request_seen_opcode;
    end
  endtask

  task automatic policy_replay_cases();
    int           near_gap [N];
    int           far_gap  [N];
    int           lane;
    int           naks;
    int           held;
    int           channel;
    int           opcode;
    longint       write_start;
    longint       write_end;
    longint       fall_at;
    longint       seen_at;
    longint       alarm_at;
    logic [31:0]  data;

    for (int c = 0; c < N; c++) begin
      near_gap[c] = c == REPLAY_CHANNEL ? 0 : REPLAY_GAP;
      far_gap[c]  = REPLAY_GAP;
    end
    set_gaps(near_gap, far_gap);
    alarm_release = 1024;
    for (int k = 0; k < 4; k++) alarm_lanes[k] = N'(3 << (2 * k));
    traffic(1'b1);
    cycles(700);
    policy_check = 1'b1;
    reg_expect(REG_CTRL, 32'd1, 32'hFFFF_FFFF, "CTRL before the replay");
    reg_expect(REG_FORCE_CLOSE, 32'd0, 32'hFFFF_FFFF, "FORCE_CLOSE before the replay");

    // Double error on a flit of the channel, on its way to the mirror
    lane = u_mirror.rx_lane_of(REPLAY_CHANNEL);
    naks = u_mirror.naks_sent;
    @(negedge mirror_clk);
    u_mirror.inject_rx_word(lane, CLASS_FLIT, 21, 96);
    wait_injections(400);
    cycles(100);
    if (u_mirror.naks_sent == naks) fail("the mirror sent no NAK after a double error on the replayed channel");
    held = unsent_flits(REPLAY_CHANNEL);
    note($sformatf("replay of channel %0d on lane %0d: %0d flits wait to be sent", REPLAY_CHANNEL, lane, held));
    check_replay_held("after the NAK");
    cycles(400);
    check_replay_held("400 cycles after the NAK");

    // FORCE_CLOSE of another channel: rule 1
    force_close = N'(1 << REPLAY_CLOSED);
    write_start = core_cycle;
    reg_write(REG_FORCE_CLOSE, 32'(force_close));
    write_end = core_cycle;
    while (fab_in_open[REPLAY_CLOSED] && core_cycle - write_end < POLICY_LIMIT) cycles(1);
    if (fab_in_open[REPLAY_CLOSED]) begin
      fail($sformatf("FORCE_CLOSE of channel %0d started no change within %0d cycles, with %0d flits of channel %0d waiting",
                     REPLAY_CLOSED, POLICY_LIMIT, unsent_flits(REPLAY_CHANNEL), REPLAY_CHANNEL));
    end else begin
      fall_at = last_fall[REPLAY_CLOSED];
      held    = unsent_flits(REPLAY_CHANNEL);
      check_replay_held("at the close");
      if (fall_at - write_end > START_BOUND)
        fail($sformatf("fab_in_open[%0d] fell %0d cycles after the FORCE_CLOSE write ended, at most %0d expected",
                       REPLAY_CLOSED, fall_at - write_end, START_BOUND));
      wait_request(fall_at - 1, seen_at, channel, opcode);
      if (seen_at < 0 || channel != REPLAY_CLOSED || opcode != OP_CLOSE)
        fail($sformatf("no CLOSE of channel %0d reached the mirror within %0d cycles of its close (channel %0d, opcode %0d)",
                       REPLAY_CLOSED, POLICY_LIMIT, channel, opcode));
      else if (seen_at - fall_at > CLOSE_BOUND)
        fail($sformatf("CLOSE of channel %0d reached the mirror %0d cycles after fab_in_open fell, at most %0d expected",
                       REPLAY_CLOSED, seen_at - fall_at, CLOSE_BOUND));
      else
        note($sformatf("FORCE_CLOSE: the write took cycles %0d to %0d, fab_in_open[%0d] fell at %0d and CLOSE reached the mirror at %0d, with %0d flits of channel %0d waiting",
                       write_start, write_end, REPLAY_CLOSED, fall_at, seen_at, held, REPLAY_CHANNEL));
    end
    wait_policy_quiet(200, 3000);
    check_replay_held("after the close");

    // An alarm on lanes 0 and 1: rule 2, a move to the free lane
    set_alarm(0, 1'b1);
    alarm_at = core_cycle;
    wait_request(alarm_at, seen_at, channel, opcode);
    held = unsent_flits(REPLAY_CHANNEL);
    if (seen_at < 0) begin
      fail($sformatf("alarm 0 started no change within %0d cycles, with %0d flits of channel %0d waiting",
                     POLICY_LIMIT, held, REPLAY_CHANNEL));
    end else begin
      check_replay_held("at the alarm's change");
      if (seen_at - alarm_at > 2 + alarm_assert + START_BOUND + MOVE_BOUND)
        fail($sformatf("the alarm's first change reached the mirror %0d cycles after the alarm rose, at most %0d expected",
                       seen_at - alarm_at, 2 + alarm_assert + START_BOUND + MOVE_BOUND));
      else
        note($sformatf("alarm 0: change %0d of channel %0d reached the mirror %0d cycles after the alarm rose, with %0d flits of channel %0d waiting",
                       opcode, channel, seen_at - alarm_at, held, REPLAY_CHANNEL));
    end
    wait_policy_quiet(400, 4000);

    // Release, FORCE_CLOSE cleared, and every flit delivered
    set_alarm(0, 1'b0);
    cycles(alarm_release);
    wait_policy_quiet(400, 4000);
    force_close = '0;
    reg_write(REG_FORCE_CLOSE, 32'd0);
    wait_policy_quiet(400, 4000);
    if (fab_in_open != ALL) fail($sformatf("open %b after the alarm fell and FORCE_CLOSE was cleared", fab_in_open));
    drain(4000);
    policy_check = 1'b0;
    reg_read(REG_NAK_RECEIVED, data);
    note($sformatf("policy under a replay: %0d changes checked, NAK_RECEIVED reads %0d", policy_changes, data[15:0]));
  endtask

  task automatic run_policy_replay();
    start_link("power-up");
    policy_replay_cases();
  endtask

  // ====================================================================
  // Runs: bus_late_clock, bus_late_reset, bus_stopped
  // ====================================================================

  // The bus interface's request flip-flop takes apb_rst_n only at an
  // apb_clk edge, so until it has seen one under reset it holds whatever
  // it started with. No access may come of it (interface section 2): the
  // registers keep their reset values (section 4.2) whatever stands on
  // the idle bus. The idle bus here holds a write of zero to WINDOW, which
  // APB allows while PSEL is low.
  localparam real APB_LATE_NS = 9.8;     // first apb_clk rise after the core leaves reset
  localparam int  BUS_RESET_CYCLES = 6;

  task automatic bus_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = REG_WINDOW;
    apb_pwdata  = 32'd0;
  endtask

  // First apb_clk rise from the seed, or from +apb_phase_seed, between
  // low_ns and low_ns + span_ns and away from the core_clk edges
  function automatic real apb_start_between(real low_ns, real span_ns);
    int draw;
    int half_ps;
    int start_ps;
    draw     = apb_phase_seed > 0 ? apb_phase_seed : seed;
    half_ps  = int'(period_ns * 500.0);
    start_ps = int'(low_ns * 1000.0) + (draw * 7907 + 3371) % int'(span_ns * 1000.0);
    if (start_ps % half_ps < 25) start_ps += 40;
    else if (start_ps % half_ps > half_ps - 25) start_ps += 65;
    return start_ps * 0.001;
  endfunction

  task automatic check_bus_reset_values(input string what);
    wait_bus_window();
    reg_expect(REG_WINDOW, 32'd8, 32'hFFFF_FFFF, {"WINDOW ", what});
    reg_expect(REG_CTRL, 32'd1, 32'hFFFF_FFFF, {"CTRL ", what});
    reg_expect(REG_FORCE_CLOSE, 32'd0, 32'hFFFF_FFFF, {"FORCE_CLOSE ", what});
    reg_expect(REG_ALARM_FILTER, 32'h0400_0008, 32'hFFFF_FFFF, {"ALARM_FILTER ", what});
    reg_expect(REG_CMD, 32'd0, 32'hFFFF_FFFF, {"CMD ", what});
    reg_expect(REG_CHANGES, 32'd0, 32'hFFFF, {"CHANGES ", what});
  endtask

  // Power-up with rst_n for 8 cycles. apb_rst_n falls with rst_n, or
  // apb_fall core cycles later, and rises after BUS_RESET_CYCLES apb_clk
  // cycles, or stays low with release 0.
  task automatic power_up_bus(input int apb_fall, input bit release_bus);
    int mirror_length;
    bus_idle();
    rst_n        = 1'b1;
    apb_rst_n    = 1'b1;
    #1ps;
    rst_n        = 1'b0;
    mirror_rst_n = 1'b0;
    if (apb_fall == 0) apb_rst_n = 1'b0;
    mirror_length = 8 + $urandom_range(0, 8);
    fork
      begin
        repeat (8) @(negedge core_clk);
        enable_models();
        rst_n        = 1'b1;
        last_release = core_cycle;
      end
      begin
        repeat (mirror_length) @(negedge mirror_clk);
        mirror_rst_n = 1'b1;
        mirror_last_release = core_cycle;
      end
      begin
        if (apb_fall > 0) begin
          repeat (apb_fall) @(negedge core_clk);
          apb_rst_n = 1'b0;
        end
        if (release_bus) begin
          repeat (BUS_RESET_CYCLES) @(negedge apb_clk);
          apb_rst_n = 1'b1;
        end
      end
    join
    later_release = last_release > mirror_last_release ? last_release : mirror_last_release;
  endtask

  // apb_clk restarted, with its first rise start_ns later, and apb_rst_n
  // released after BUS_RESET_CYCLES of its cycles
  task automatic restart_bus(input real start_ns);
    apb_start_ns = start_ns;
    apb_clock_on = 1'b1;
    repeat (BUS_RESET_CYCLES) @(negedge apb_clk);
    apb_rst_n = 1'b1;
  endtask

  // A read of ID whose request has reached the core when apb_rst_n falls.
  // The request rises at the third apb_clk edge after the setup phase,
  // and the bus reset follows six core cycles later, before the next
  // edge. With stop set, apb_clk then stops low, so that the request
  // flip-flop stays high, as at a power-up in which it starts high. The
  // bus goes idle after the falling edge.
  task automatic bus_reset_in_request(input bit stop);
    repeat (4) @(posedge apb_clk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= REG_ID;
    apb_pwdata  <= 32'd0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    repeat (2) @(posedge apb_clk);
    repeat (6) @(negedge core_clk);
    apb_rst_n = 1'b0;
    if (stop) apb_clock_on = 1'b0;
    @(negedge apb_clk);
    #0.5;
    bus_idle();
    if (stop) wait (apb_clock_idle);
  endtask

  // Case A: apb_clk first rises after the core has left reset
  task automatic bus_late_clock_case();
    bus_reset_in_request(1'b1);
    fork
      core_reset(8, 1'b0);
      begin
        @(negedge rst_n);
        restart_bus(apb_start_between(APB_LATE_NS, 0.2));
      end
    join
    wait_training("a bus reset in a request, apb_clk stopped until after the core's reset");
    check_bus_reset_values("after a request left high and apb_clk's first rise after the core's reset");
  endtask

  // Case B: apb_rst_n falls while rst_n is low, after an apb_clk rise,
  // and the next rise comes after the core has left reset
  task automatic bus_late_reset_case();
    repeat (4) @(posedge apb_clk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= REG_ID;
    apb_pwdata  <= 32'd0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    repeat (2) @(posedge apb_clk);
    fork
      core_reset(8, 1'b0);
      begin
        @(negedge rst_n);
        repeat (3) @(negedge core_clk);
        apb_rst_n = 1'b0;
        @(negedge apb_clk);
        #0.5;
        bus_idle();
        repeat (BUS_RESET_CYCLES) @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join
    wait_training("rst_n and then apb_rst_n in a request");
    check_bus_reset_values("after apb_rst_n fell in rst_n with a request high");
  endtask

  // Case C: apb_clk stopped and apb_rst_n low while the core is reset,
  // trains and carries traffic
  task automatic bus_stopped_case();
    bus_reset_in_request(1'b1);
    core_reset(8, 1'b0);
    wait_training("rst_n with apb_clk stopped in the bus reset");
    traffic(1'b1);
    cycles(600);
    traffic(1'b0);
    restart_bus(3.3);
    check_bus_reset_values("after a core reset with apb_clk stopped in the bus reset");
  endtask

  task automatic bus_reset_cases();
    bus_late_clock_case();
    bus_late_reset_case();
    bus_stopped_case();
    drain(4000);
  endtask

  // From the simulator's start: A, B and C at power-up, each then once
  // more from a request left high
  task automatic run_bus_late_clock();
    power_up_bus(0, 1'b1);
    wait_training("power-up with apb_clk's first rise after the core's reset");
    check_bus_reset_values("after power-up with apb_clk's first rise after the core's reset");
    bus_late_clock_case();
    drain(4000);
  endtask

  task automatic run_bus_late_reset();
    power_up_bus(3, 1'b1);
    wait_training("power-up with apb_rst_n after apb_clk's first rise");
    check_bus_reset_values("after power-up with apb_rst_n after apb_clk's first rise");
    bus_late_reset_case();
    drain(4000);
  endtask

  task automatic run_bus_stopped();
    power_up_bus(0, 1'b0);
    wait_training("power-up with apb_clk stopped");
    traffic(1'b1);
    cycles(600);
    traffic(1'b0);
    restart_bus(apb_start_between(0.5, 9.5));
    check_bus_reset_values("after power-up with apb_clk stopped in the bus reset");
    bus_stopped_case();
    drain(4000);
  endtask

  // ====================================================================
  // Main
  // ====================================================================

  initial begin
    core_clk      = 1'b0;
    apb_clk       = 1'b0;
    mirror_clk    = 1'b0;
    rst_n         = 1'b0;
    apb_rst_n     = 1'b0;
    mirror_rst_n  = 1'b0;
    droop_alarm   = '0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
    core_cycle    = 0;
    mirror_step_ps = 0;
    tb_errors     = 0;
    last_release  = 0;
    later_release = 0;
    mirror_last_release = 0;
    strict_latency     = 1'b0;
    check_credit_bound = 1'b1;
    far_traffic_on     = 1'b0;
    apb_wait_max   = 0;
    apb_wait_limit = 10;
    held_open       = 1'b0;
    held_broken     = 1'b0;
    held_accesses   = 0;
    held_since      = 0.0;
    held_changed_at = 0.0;
    core_fall_time = 0.0;
    core_rise_time = 0.0;
    last_bus_state = BUS_OPEN;
    last_access_offset = 0.0;
    refusals_in_window = 0;
    dut_changes_done = 0;
    policy_check   = 1'b0;
    policy_changes = 0;
    requests_seen  = 0;
    policy_gap_min = 1000000;
    far_start_at_mirror = 1'b0;
    block_watch     = 1'b0;
    block_judge     = 1'b0;
    mirror_watch    = 1'b0;
    mirror_judge    = 1'b0;
    block_sb_last   = '1;
    mirror_sb_last  = '1;
    block_trials    = 0;
    mirror_trials   = 0;
    mirror_trials_judged = 0;
    block_gap_min   = 1000000;
    mirror_gap_min  = 1000000;
    force_close    = '0;
    alarm_assert   = 8;
    alarm_release  = 1024;
    for (int k = 0; k < 4; k++) begin
      alarm_lanes[k]  = N'(3 << (2 * k));
      alarm_change[k] = 0;
    end
    for (int c = 0; c < N; c++) begin
      far_released[c]   = 1'b0;
      far_open_seen[c]  = 1'b0;
      far_channel_on[c] = 1'b1;
      wire_next[c]      = 0;
      last_fall[c]      = -1;
      open_seen[c]      = 1'b0;
      capture_base[c]   = 0;
      capture_next[c]   = 0;
      deliver_next[c]   = 0;
      open_since[c]     = 0;
      policy_lane[c]    = c;
    end
    reset_latency_figures();

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.68;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -1;
    u_mirror.verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    u_near.seed     = seed;
    u_far.seed      = seed;
    u_outbound.seed = seed;
    u_inbound.seed  = seed;

    // The mirror's clock has its own phase, away from every core_clk edge
    mirror_phase_ps = 68 + (seed * 7919) % 545;
    if (mirror_phase_ps > 290 && mirror_phase_ps < 390) mirror_phase_ps += 120;
    if ((mirror_phase_ps - 137) % 20 == 0) mirror_phase_ps += 3;
    // apb_clk first rises 5.137 ns in, or at a phase drawn from
    // +apb_phase_seed, away from the core_clk edges
    apb_clock_on = 1'b1;
    apb_start_ns = 5.137;
    apb_phase_seed = 0;
    if ($value$plusargs("apb_phase_seed=%d", apb_phase_seed)) apb_start_ns = apb_start_between(0.1, 10.0);
    // The bus power-up runs start apb_clk late, early, or not at all
    if (test_name == "bus_late_clock") apb_start_ns = apb_start_between(APB_LATE_NS, 0.2);
    if (test_name == "bus_late_reset") apb_start_ns = apb_start_between(0.4, 1.5);
    if (test_name == "bus_stopped") apb_clock_on = 1'b0;
    $display("NOTE tb: test %s, seed %0d, period %0.3f ns, mirror phase %0d ps, %s", test_name, seed, period_ns,
             mirror_phase_ps, apb_clock_on ? $sformatf("first apb_clk rise at %0.3f ns", apb_start_ns) : "apb_clk stopped");

    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(mirror_phase_ps * 0.001);
        forever begin
          #(period_ns / 2.0) mirror_clk = ~mirror_clk;
          // A phase step stretches one low half period
          if (!mirror_clk && mirror_step_ps != 0) begin
            #(mirror_step_ps * 0.001);
            mirror_step_ps = 0;
          end
        end
      end
      // apb_clk stops low once apb_clock_on is cleared, and its first rise
      // after a start comes apb_start_ns later
      forever begin
        apb_clock_idle = 1'b1;
        wait (apb_clock_on);
        apb_clock_idle = 1'b0;
        #(apb_start_ns);
        while (apb_clock_on) begin
          apb_clk = 1'b1;
          #(APB_PERIOD_NS / 2.0);
          apb_clk = 1'b0;
          #(APB_PERIOD_NS / 2.0);
        end
      end
    join_none

    case (test_name)
      "workload":    begin watchdog_cycles = 20000;  run_workload();    end
      "changes":     begin watchdog_cycles = 40000;  run_changes();     end
      "errors":      begin watchdog_cycles = 40000;  run_errors();      end
      "credits":     begin watchdog_cycles = 40000;  run_credits();     end
      "resets":      begin watchdog_cycles = 60000;  run_resets();      end
      "policy":      begin watchdog_cycles = 80000;  run_policy();      end
      "restart_odd": begin watchdog_cycles = 20000;  run_restart_odd(); end
      "restart_wait": begin watchdog_cycles = 150000; run_restart_wait(); end
      "commands":    begin watchdog_cycles = 20000;  run_commands();    end
      "lanes":       begin watchdog_cycles = 80000;  run_lanes();       end
      "stale_train": begin watchdog_cycles = 60000;  run_stale_train(); end
      "window_edge": begin watchdog_cycles = 20000;  run_window_edge(); end
      "policy_replay": begin watchdog_cycles = 20000; run_policy_replay(); end
      "bus_late_clock": begin watchdog_cycles = 20000; run_bus_late_clock(); end
      "bus_late_reset": begin watchdog_cycles = 20000; run_bus_late_reset(); end
      "bus_stopped":   begin watchdog_cycles = 20000; run_bus_stopped(); end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    cycles(20);
    note($sformatf("%0d outbound and %0d inbound flits delivered, %0d and %0d lost in resets, longest access %0d apb_clk cycles",
                   u_outbound.total_delivered(), u_inbound.total_delivered(), u_outbound.total_lost(),
                   u_inbound.total_lost(), apb_wait_max));
    note($sformatf("%0d accesses with address, write data and direction held", held_accesses));
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", total_errors());
    $finish;
  end

  // Watchdog
  initial begin
    watchdog_cycles = 100000;
    forever begin
      #(1000.0);
      if (core_cycle > watchdog_cycles) begin
        $display("ERROR tb cycle %0d: watchdog, the run did not finish", core_cycle);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

endmodule
