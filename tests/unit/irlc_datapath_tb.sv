// ======================================================================
// irlc_datapath_tb.sv   loopback testbench of the slice and lane units
// ======================================================================

`timescale 1ps/1ps

module irlc_datapath_tb
  import irlc_pkg::*;
#(
  parameter int N = 5
);

  localparam int PERIOD   = 680;
  localparam int TAG_SEQ  = 12;
  localparam int SEQ_SIZE = 1 << TAG_SEQ;

  // ----------------------------------------------------------------------
  // Run options
  // ----------------------------------------------------------------------
  int phase      = 300;      // rx_clk delay behind core_clk, ps
  int cycles     = 6000;     // traffic cycles
  int rate       = 90;       // percent of cycles a source sends when it can
  int error_one  = 0;        // single-bit errors per 10,000 words
  int error_two  = 0;        // double-bit errors per 10,000 words
  int stall      = 0;        // fabric sink holds its buffers up to this many cycles
  int buffers    = 16;       // fabric sink buffers per channel
  int closes     = 0;        // close and reopen a channel once in this many cycles on average
  int moves      = 0;        // move channel 1 between lanes 0 and 1
  int sparse     = 10;       // percent of flits with at most three ones in bits 127 to 16
  int check_time = 0;        // check exact latencies (clean runs)
  int restart    = 0;        // link restart at this traffic cycle, 0 for none
  int restart_length = 6;    // cycles of link reset, at least 2 for O4 to turn idle

  initial begin
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("rate=%d", rate));
    void'($value$plusargs("error_one=%d", error_one));
    void'($value$plusargs("error_two=%d", error_two));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("buffers=%d", buffers));
    void'($value$plusargs("closes=%d", closes));
    void'($value$plusargs("moves=%d", moves));
    void'($value$plusargs("sparse=%d", sparse));
    void'($value$plusargs("check_time=%d", check_time));
    void'($value$plusargs("restart=%d", restart));
    void'($value$plusargs("restart_length=%d", restart_length));
  end

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic rx_clk   = 1'b0;
  logic rst      = 1'b1;
  logic rx_rst   = 1'b1;
  logic link_rst;
  logic restarting = 1'b0;
  int   cycle    = 0;

  // A link restart resets the slices and transmit lanes only
  assign link_rst = rst | restarting;

  initial begin
    forever #(PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #1;
    #(phase);
    forever #(PERIOD / 2) rx_clk = ~rx_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle == 12) begin
      rst <= 1'b0;
    end
  end

  always @(posedge rx_clk) begin
    if (cycle >= 10) begin
      rx_rst <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Units
  // ----------------------------------------------------------------------
  logic [N-1:0]           fab_in_valid;
  logic [N*FLIT_BITS-1:0] fab_in_data;
  logic [N-1:0]           fab_in_credit;
  logic [N-1:0]           fab_in_open;
  logic [N-1:0]           ctl_open;
  logic [N-1:0]           ctl_send;
  logic [N-1:0]           ack_valid;
  logic [N-1:0]           nak_valid;
  logic [COUNT_BITS-1:0]  ack_count;
  logic [N-1:0]           ob_valid;
  logic [N-1:0]           ob_marker;
  logic [N*FLIT_BITS-1:0] ob_data;
  logic [N-1:0]           ob_accept;
  logic [N-1:0]           ob_idle;

  logic [N-1:0]           sel_valid;
  logic [N*LANE_BITS-1:0] sel_channel;
  logic [N*WORD_BITS-1:0] lnk_tx;
  logic [N*WORD_BITS-1:0] lnk_error;
  logic [N*WORD_BITS-1:0] lnk_rx;

  logic [1:0]             wr_ptr;
  logic [1:0]             rd_ptr;
  logic                   running;
  logic [N*2-1:0]         lane_class;
  logic [N*FLIT_BITS-1:0] lane_data;
  logic [N*16-1:0]        lane_corrected;
  logic [N*16-1:0]        lane_uncorrectable;

  logic [N-1:0]           arm_a_valid;
  logic [N*LANE_BITS-1:0] arm_a_lane;
  logic [N-1:0]           arm_b_valid;
  logic [N*LANE_BITS-1:0] arm_b_lane;
  logic [N-1:0]           fab_out_valid;
  logic [N*FLIT_BITS-1:0] fab_out_data;
  logic [N-1:0]           fab_out_credit;
  logic                   fab_ready;
  logic [N*8-1:0]         delivered;
  logic [N*8-1:0]         expected;
  logic [N-1:0]           drop;
  logic [N-1:0]           ib_empty;
  logic [N-1:0]           ib_deliver;

  assign lnk_rx = lnk_tx ^ lnk_error;

  irlc_elastic_ctrl u_elastic (
    .rx_clk  (rx_clk),
    .rx_rst  (rx_rst),
    .wr_ptr  (wr_ptr),
    .clk     (core_clk),
    .rst     (rst),
    .rd_ptr  (rd_ptr),
    .running (running)
  );

  for (genvar c = 0; c < N; c++) begin : g_ch
    irlc_ob_slice u_ob (
      .clk             (core_clk),
      .rst             (link_rst),
      .fab_valid       (fab_in_valid[c]),
      .fab_data        (fab_in_data[c*FLIT_BITS +: FLIT_BITS]),
      .fab_credit      (fab_in_credit[c]),
      .fab_open        (fab_in_open[c]),
      .ctl_open        (ctl_open[c]),
      .ctl_send        (ctl_send[c]),
      .ack_valid       (ack_valid[c]),
      .nak_valid       (nak_valid[c]),
      .ack_count       (ack_count),
      .out_valid       (ob_valid[c]),
      .out_marker      (ob_marker[c]),
      .out_data        (ob_data[c*FLIT_BITS +: FLIT_BITS]),
      .st_accept       (ob_accept[c]),
      .st_idle         (ob_idle[c])
    );

    irlc_tx_lane #(
      .N (N)
    ) u_tx (
      .clk         (core_clk),
      .rst         (link_rst),
      .in_valid    (ob_valid),
      .in_marker   (ob_marker),
      .in_data     (ob_data),
      .sel_valid   (sel_valid[c]),
      .sel_channel (sel_channel[c*LANE_BITS +: LANE_BITS]),
      .lnk_word    (lnk_tx[c*WORD_BITS +: WORD_BITS])
    );

    irlc_rx_lane u_rx (
      .rx_clk              (rx_clk),
      .rx_rst              (rx_rst),
      .lnk_word            (lnk_rx[c*WORD_BITS +: WORD_BITS]),
      .wr_ptr              (wr_ptr),
      .clk                 (core_clk),
      .rst                 (rst),
      .rd_ptr              (rd_ptr),
      .out_class           (lane_class[c*2 +: 2]),
      .out_data            (lane_data[c*FLIT_BITS +: FLIT_BITS]),
      .count_corrected     (lane_corrected[c*16 +: 16]),
      .count_uncorrectable (lane_uncorrectable[c*16 +: 16])
    );

    irlc_ib_slice #(
      .N (N)
    ) u_ib (
      .clk             (core_clk),
      .clk_free        (core_clk),
      .rst             (link_rst),
      .rst_credit      (rst),
      .lane_class      (lane_class),
      .lane_data       (lane_data),
      .arm_a_valid     (arm_a_valid[c]),
      .arm_a_lane      (arm_a_lane[c*LANE_BITS +: LANE_BITS]),
      .arm_b_valid     (arm_b_valid[c]),
      .arm_b_lane      (arm_b_lane[c*LANE_BITS +: LANE_BITS]),
      .fab_valid       (fab_out_valid[c]),
      .fab_data        (fab_out_data[c*FLIT_BITS +: FLIT_BITS]),
      .fab_credit      (fab_out_credit[c]),
      .fab_ready       (fab_ready),
      .delivered_count (delivered[c*8 +: 8]),
      .expected_count  (expected[c*8 +: 8]),
      .drop            (drop[c]),
      .st_empty        (ib_empty[c]),
      .st_deliver      (ib_deliver[c])
    );
  end

  // ----------------------------------------------------------------------
  // Reference code, written from the word class table
  // ----------------------------------------------------------------------
  logic [8:0] column [128];

  initial begin
    int n;
    n = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 512; value++) begin
        if ($countones(value) == weight && n < 128) begin
          column[n] = 9'(value);
          n++;
        end
      end
    end
  end

  function automatic logic [8:0] ref_syndrome(input logic [WORD_BITS-1:0] word);
    logic [8:0] syndrome;
    syndrome = word[136:128];
    for (int i = 0; i < 128; i++) begin
      if (word[i]) syndrome = syndrome ^ column[i];
    end
    return syndrome;
  endfunction

  function automatic logic [WORD_BITS-1:0] ref_encode(input logic [127:0] data, input bit nonflit);
    logic [8:0] check;
    check = '0;
    for (int i = 0; i < 128; i++) begin
      if (data[i]) check = check ^ column[i];
    end
    if (nonflit) check = check ^ 9'h1FF;
    return {check, data};
  endfunction

  // Returns the class, and the corrected data through `data`
  function automatic logic [1:0] ref_class(input logic [WORD_BITS-1:0] word, output logic [127:0] data, output bit corrected);
    logic [8:0] syndrome;
    syndrome  = ref_syndrome(word);
    data      = word[127:0];
    corrected = 1'b0;
    if (syndrome == 0) return WORD_FLIT;
    if (syndrome == 9'h1FF && data == 0) return WORD_IDLE;
    if (syndrome == 9'h1FF && data[127:16] == 0 && data[15:8] == ~data[7:0]) return WORD_MARKER;
    if ($countones(data[127:16]) <= 2) return WORD_ERROR;
    for (int i = 0; i < 128; i++) begin
      if (syndrome == column[i]) begin
        data[i]   = ~data[i];
        corrected = 1'b1;
        return WORD_FLIT;
      end
    end
    if ($countones(syndrome) == 1) begin
      corrected = 1'b1;
      return WORD_FLIT;
    end
    return WORD_ERROR;
  endfunction

  // ----------------------------------------------------------------------
  // Scoreboard of flits sent on each channel
  // ----------------------------------------------------------------------
  logic [127:0] sent_store [N][SEQ_SIZE];
  int           sent_head [N];
  int           sent_tail [N];
  int           discard_tail [N];

  // ----------------------------------------------------------------------
  // Throttle model: maps, ACK and NAK slots
  // ----------------------------------------------------------------------
  localparam int SIDEBAND_DELAY = 24;

  int  start_cycle;
  int  restart_at   = -1;
  int  restart_end  = -1;
  int  reopen_cycle = -1;
  bit  started      = 0;
  int  closing      = -1;
  int  close_at     = 0;
  int  reopen_at    = 0;
  int  moving       = 0;
  int  move_at      = 0;
  int  move_lane    = 1;

  typedef struct packed {
    int       due;
    int       channel;
    bit       nak;
    bit [7:0] count;
  } message_t;

  message_t messages [$];
  int       naks_sent = 0;

  always @(posedge core_clk) begin
    ack_valid <= '0;
    nak_valid <= '0;
    if (rst) begin
      ctl_open    <= '0;
      ctl_send    <= '0;
      sel_valid   <= '0;
      arm_a_valid <= '0;
      arm_b_valid <= '0;
      fab_ready   <= 1'b0;
      for (int c = 0; c < N; c++) begin
        sel_channel[c*LANE_BITS +: LANE_BITS] <= LANE_BITS'(c);
        arm_a_lane[c*LANE_BITS +: LANE_BITS]  <= LANE_BITS'(c);
        arm_b_lane[c*LANE_BITS +: LANE_BITS]  <= LANE_BITS'(c);
      end
    end else begin
      fab_ready <= 1'b1;

      // Link restart: close everything, drop messages, open again later.
      // The lanes are unmapped one cycle into the reset, which must turn
      // them idle by itself.
      restarting <= cycle >= restart_at && cycle < restart_end;
      if (cycle == restart_at) begin
        ctl_open     <= '0;
        ctl_send     <= '0;
        arm_a_valid  <= '0;
        start_cycle  <= cycle + 60;
        reopen_cycle <= cycle + 60;
        messages.delete();
      end
      if (cycle == restart_at + 1) begin
        sel_valid <= '0;
      end

      // open every channel on its own lane once the elastic buffer runs
      if (running && !started) begin
        started     <= 1;
        start_cycle <= cycle + 20;
        if (restart != 0) begin
          restart_at  <= cycle + 20 + restart;
          restart_end <= cycle + 20 + restart + restart_length;
        end
      end
      if (started && cycle == start_cycle) begin
        ctl_open    <= '1;
        ctl_send    <= '1;
        sel_valid   <= '1;
        arm_a_valid <= '1;
        if (moves != 0) begin
          ctl_open[0]    <= 1'b0;
          ctl_send[0]    <= 1'b0;
          sel_valid[0]   <= 1'b0;
          arm_a_valid[0] <= 1'b0;
        end
      end

      // acknowledgements, one slot per channel and frame
      if (started && cycle > start_cycle) begin
        for (int c = 0; c < N; c++) begin
          if (cycle % (2 * N) == 2 * c) begin
            messages.push_back('{due: cycle + SIDEBAND_DELAY, channel: c, nak: drop[c],
                                 count: drop[c] ? expected[c*8 +: 8] : delivered[c*8 +: 8]});
            if (drop[c]) naks_sent++;
          end
        end
      end
      if (messages.size() > 0 && messages[0].due == cycle) begin
        ack_valid[messages[0].channel] <= !messages[0].nak;
        nak_valid[messages[0].channel] <= messages[0].nak;
        ack_count                      <= messages[0].count;
        void'(messages.pop_front());
      end

      // close and reopen one channel at a time
      if (closes != 0 && started && cycle > start_cycle + 100 && cycle < start_cycle + cycles - 400) begin
        if (closing < 0 && $urandom_range(1, closes) == 1) begin
          closing  <= $urandom_range(0, N - 1);
          close_at <= cycle + 1;
        end
      end
      if (closing >= 0 && cycle == close_at) begin
        ctl_open[closing] <= 1'b0;
        ctl_send[closing] <= 1'b0;
        // some reopens fall inside the fabric's window after the close
        if ($urandom_range(0, 3) == 0) begin
          reopen_at <= cycle + $urandom_range(1, 7);
        end else begin
          reopen_at <= cycle + $urandom_range(8, 200);
        end
      end
      if (closing >= 0 && cycle == close_at + 3) begin
        sel_valid[closing] <= 1'b0;
      end
      if (closing >= 0 && cycle == reopen_at) begin
        sel_valid[closing] <= 1'b1;
        ctl_open[closing]  <= 1'b1;
        ctl_send[closing]  <= 1'b1;
        closing            <= -1;
      end

      // channel 1 moves between lanes 1 and 0, and channel 0 stays closed
      if (moves != 0 && started && cycle == start_cycle + 1) begin
        moving         <= 1;
        move_at        <= cycle + 60;
        move_lane      <= 0;
      end
      if (moving == 1 && cycle == move_at - 8) begin
        if (cycle < start_cycle + cycles - 200) begin
          arm_b_valid[1]                       <= 1'b1;
          arm_b_lane[1*LANE_BITS +: LANE_BITS] <= LANE_BITS'(move_lane);
          moving                               <= 2;
        end else begin
          moving <= 0;
        end
      end
      if (moving == 2 && cycle == move_at) begin
        sel_valid[move_lane]                          <= 1'b1;
        sel_channel[move_lane*LANE_BITS +: LANE_BITS] <= LANE_BITS'(1);
        sel_valid[1 - move_lane]                      <= 1'b0;
        moving                                        <= 3;
      end
      if (moving == 3 && cycle == move_at + 12) begin
        arm_a_lane[1*LANE_BITS +: LANE_BITS] <= LANE_BITS'(move_lane);
        arm_b_valid[1]                       <= 1'b0;
        move_lane                            <= 1 - move_lane;
        move_at                              <= cycle + $urandom_range(30, 90);
        moving                               <= 1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Link errors
  // ----------------------------------------------------------------------
  int injected_one = 0;
  int injected_two = 0;

  always @(posedge core_clk) begin
    lnk_error <= '0;
    if (started && cycle > start_cycle && cycle < start_cycle + cycles - 300) begin
      for (int l = 0; l < N; l++) begin
        int roll;
        roll = $urandom_range(0, 9999);
        if (roll < error_one) begin
          lnk_error[l*WORD_BITS + $urandom_range(0, WORD_BITS - 1)] <= 1'b1;
          injected_one++;
        end else if (roll < error_one + error_two) begin
          int first;
          int second;
          first  = $urandom_range(0, WORD_BITS - 1);
          second = (first + $urandom_range(1, WORD_BITS - 1)) % WORD_BITS;
          lnk_error[l*WORD_BITS + first]  <= 1'b1;
          lnk_error[l*WORD_BITS + second] <= 1'b1;
          injected_two++;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Fabric sources
  // ----------------------------------------------------------------------
  int           send_cycle [N][SEQ_SIZE];
  int           link_cycle [N][SEQ_SIZE];
  int           source_credits [N];
  int           low_cycles [N];
  int           seq [N];
  int           flits_sent = 0;

  function automatic logic [127:0] make_flit(input int channel, input int number);
    logic [127:0] data;
    data = {$urandom, $urandom, $urandom, $urandom};
    if ($urandom_range(0, 99) < sparse) begin
      data[127:16] = '0;
      for (int k = $urandom_range(0, 3); k > 0; k--) begin
        data[$urandom_range(16, 127)] = 1'b1;
      end
    end
    data[15:0] = {4'(channel), 12'(number)};
    return data;
  endfunction

  always @(posedge core_clk) begin
    fab_in_valid <= '0;
    for (int c = 0; c < N; c++) begin
      if (rst) begin
        source_credits[c] = 0;
        low_cycles[c]     = 0;
        seq[c]            = 0;
        sent_head[c]      = 0;
        sent_tail[c]      = 0;
      end else begin
        if (fab_in_credit[c]) begin
          if (!fab_in_open[c]) $error("channel %0d: credit while closed", c);
          source_credits[c]++;
        end
        if (fab_in_open[c]) begin
          low_cycles[c] = 0;
        end else if (low_cycles[c] < 4) begin
          low_cycles[c]++;
        end else begin
          source_credits[c] = 0;
        end
        if (source_credits[c] > 128) $error("channel %0d: %0d credits", c, source_credits[c]);
        if (cycle == restart_at) discard_tail[c] = sent_tail[c];
        if (source_credits[c] > 0 && low_cycles[c] < 4 && cycle < start_cycle + cycles
            && !(cycle >= restart_at && cycle < restart_end)
            && $urandom_range(0, 99) < rate) begin
          logic [127:0] flit;
          flit = make_flit(c, seq[c] % SEQ_SIZE);
          fab_in_valid[c]                     <= 1'b1;
          fab_in_data[c*FLIT_BITS +: FLIT_BITS] <= flit;
          sent_store[c][sent_tail[c] % SEQ_SIZE] = flit;
          sent_tail[c]++;
          send_cycle[c][seq[c] % SEQ_SIZE] = cycle;
          link_cycle[c][seq[c] % SEQ_SIZE] = -1;
          source_credits[c]--;
          seq[c]++;
          flits_sent++;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Fabric sinks
  // ----------------------------------------------------------------------
  int sink_return [N];
  int sink_returned_total [N];
  int sink_delivered_total [N];
  int sink_free_at [N][256];
  int sink_head [N];
  int sink_tail [N];
  int flits_delivered = 0;
  int flits_discarded = 0;
  int out_min = 1 << 30;
  int out_max = 0;
  int in_min  = 1 << 30;
  int in_max  = 0;
  int errors  = 0;
  bit ready_q = 0;

  always @(posedge core_clk) begin
    fab_out_credit <= '0;
    ready_q        <= fab_ready;
    for (int c = 0; c < N; c++) begin
      if (rst) begin
        sink_return[c]          = 0;
        sink_head[c]            = 0;
        sink_tail[c]            = 0;
        sink_returned_total[c]  = 0;
        sink_delivered_total[c] = 0;
      end else begin
        if (fab_ready && !ready_q) sink_return[c] = buffers;
        if (fab_out_valid[c]) begin
          logic [127:0] flit;
          int           number;
          flit   = fab_out_data[c*FLIT_BITS +: FLIT_BITS];
          number = int'(flit[11:0]);
          if (sent_head[c] == sent_tail[c]) begin
            $error("channel %0d: flit %h delivered, none expected", c, flit);
            errors++;
          end else begin
            if (flit != sent_store[c][sent_head[c] % SEQ_SIZE]) begin
              $error("channel %0d: delivered %h, expected %h", c, flit, sent_store[c][sent_head[c] % SEQ_SIZE]);
              errors++;
            end
            sent_head[c]++;
          end
          if (link_cycle[c][number] >= 0) begin
            int inbound;
            inbound = (cycle - 1) - link_cycle[c][number];
            if (inbound < in_min) in_min = inbound;
            if (inbound > in_max) in_max = inbound;
          end
          flits_delivered++;
          sink_delivered_total[c]++;
          sink_free_at[c][sink_tail[c] % 256] = cycle + (stall > 0 ? $urandom_range(0, stall) : 0);
          sink_tail[c]++;
        end
        if (cycle == restart_at + 1) begin
          flits_discarded += discard_tail[c] - sent_head[c];
          sent_head[c]     = discard_tail[c];
        end
        if (sink_head[c] != sink_tail[c] && sink_free_at[c][sink_head[c] % 256] <= cycle) begin
          sink_head[c]++;
          sink_return[c]++;
        end
        if (sink_return[c] > 0) begin
          fab_out_credit[c] <= 1'b1;
          sink_return[c]--;
          sink_returned_total[c]++;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Link monitor: encoding and outbound latency
  // ----------------------------------------------------------------------
  int markers_seen = 0;

  always @(posedge core_clk) begin
    if (!rst && cycle > 20) begin
      for (int l = 0; l < N; l++) begin
        logic [WORD_BITS-1:0] word;
        logic [127:0]         data;
        logic [1:0]           word_class;
        bit                   corrected;
        word       = lnk_tx[l*WORD_BITS +: WORD_BITS];
        word_class = ref_class(word, data, corrected);
        if (word_class == WORD_ERROR || corrected) begin
          $error("lane %0d: bad word %h", l, word);
          errors++;
        end
        if (word_class == WORD_MARKER) markers_seen++;
        // O3 turns idle at the first edge of the link reset and O4 at the second
        if (restart_at >= 0 && cycle - 2 > restart_at && cycle - 1 <= reopen_cycle + 2 && word != {9'h1FF, 128'b0}) begin
          $error("lane %0d: word %h during the link restart", l, word);
          errors++;
        end
        if (word_class == WORD_FLIT) begin
          int channel;
          int number;
          int outbound;
          channel = int'(data[15:12]);
          number  = int'(data[11:0]);
          if (channel < N && link_cycle[channel][number] < 0) begin
            link_cycle[channel][number] = cycle - 1;
            outbound = (cycle - 1) - send_cycle[channel][number];
            if (outbound < out_min) out_min = outbound;
            if (outbound > out_max) out_max = outbound;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Receive lane decode against the reference
  // ----------------------------------------------------------------------
  logic [1:0]   ref_pipe_class [N][2];
  logic [127:0] ref_pipe_data  [N][2];
  bit           ref_pipe_valid [N][2];
  int           ref_corrected [N];
  int           ref_uncorrectable [N];
  int           decoded = 0;

  for (genvar l = 0; l < N; l++) begin : g_ref
    always @(posedge core_clk) begin
      logic [127:0] data;
      logic [1:0]   word_class;
      bit           corrected;
      if (rst) begin
        ref_pipe_valid[l][0] = 0;
        ref_pipe_valid[l][1] = 0;
        ref_corrected[l]     = 0;
        ref_uncorrectable[l] = 0;
      end else begin
        if (ref_pipe_valid[l][1]) begin
          decoded++;
          if (lane_class[l*2 +: 2] != ref_pipe_class[l][1]) begin
            $error("lane %0d: class %0d, reference %0d", l, lane_class[l*2 +: 2], ref_pipe_class[l][1]);
            errors++;
          end else if (ref_pipe_class[l][1] != WORD_ERROR && lane_data[l*FLIT_BITS +: FLIT_BITS] != ref_pipe_data[l][1]) begin
            $error("lane %0d: data %h, reference %h", l, lane_data[l*FLIT_BITS +: FLIT_BITS], ref_pipe_data[l][1]);
            errors++;
          end
        end
        ref_pipe_class[l][1] = ref_pipe_class[l][0];
        ref_pipe_data[l][1]  = ref_pipe_data[l][0];
        ref_pipe_valid[l][1] = ref_pipe_valid[l][0];
        word_class = ref_class(g_ch[l].u_rx.i1_word, data, corrected);
        ref_pipe_class[l][0] = word_class;
        ref_pipe_data[l][0]  = data;
        ref_pipe_valid[l][0] = running;
        if (g_ch[l].u_rx.i1_valid) begin
          if (corrected) ref_corrected[l]++;
          if (word_class == WORD_ERROR) ref_uncorrectable[l]++;
        end
      end
    end
  end

  // Inbound credit counters, for the end-of-run balance
  logic [7:0] ib_credits [N];

  for (genvar c = 0; c < N; c++) begin : g_credit
    assign ib_credits[c] = g_ch[c].u_ib.credits;
  end

  // ----------------------------------------------------------------------
  // Known control outputs after reset, in a four-state simulator
  // ----------------------------------------------------------------------
  always @(posedge core_clk) begin
    if (!rst && cycle > 16) begin
      if ($isunknown({fab_in_credit, fab_in_open, ob_valid, ob_idle, ob_accept, lnk_tx,
                      fab_out_valid, delivered, expected, drop, ib_empty, ib_deliver, running, rd_ptr,
                      lane_corrected, lane_uncorrectable})) begin
        $error("control output unknown after reset");
        errors++;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Reset values in the first cycle after each reset
  // ----------------------------------------------------------------------
  logic link_rst_q   = 1'b1;
  int   reset_checks = 0;

  always @(posedge core_clk) begin
    link_rst_q <= link_rst;
    if (!link_rst && link_rst_q) begin
      reset_checks++;
      for (int c = 0; c < N; c++) begin
        if (drop[c] || expected[c*8 +: 8] != 0 || delivered[c*8 +: 8] != 0 || fab_out_valid[c] || !ib_empty[c]) begin
          $error("channel %0d: inbound slice not in its reset state after reset", c);
          errors++;
        end
        if (ob_accept[c] || fab_in_open[c] || fab_in_credit[c] || ob_valid[c]) begin
          $error("channel %0d: outbound slice not in its reset state after reset", c);
          errors++;
        end
        if (lnk_tx[c*WORD_BITS +: WORD_BITS] != {9'h1FF, 128'b0}) begin
          $error("lane %0d: not idle after reset", c);
          errors++;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // DROP entries
  // ----------------------------------------------------------------------
  // In the loopback every flit and marker arrives in order, so a channel
  // enters DROP only after an uncorrectable word.
  int   drop_entries = 0;
  logic [N-1:0] drop_q;

  always @(posedge core_clk) begin
    drop_q <= drop;
    if (!rst && cycle > 20) begin
      for (int c = 0; c < N; c++) begin
        if (drop[c] && !drop_q[c]) drop_entries++;
      end
    end
  end

  // ----------------------------------------------------------------------
  // End of run
  // ----------------------------------------------------------------------
  initial begin
    int left;
    int corrected_total;
    int uncorrectable_total;
    wait (started);
    wait (cycle == start_cycle + cycles);
    repeat (3000) begin
      left = 0;
      for (int c = 0; c < N; c++) left += sent_tail[c] - sent_head[c];
      if (left == 0) break;
      @(posedge core_clk);
    end
    repeat (20) @(posedge core_clk);
    left = 0;
    for (int c = 0; c < N; c++) begin
      left += sent_tail[c] - sent_head[c];
      if (sent_tail[c] != sent_head[c]) $error("channel %0d: %0d flits not delivered", c, sent_tail[c] - sent_head[c]);
    end
    corrected_total     = 0;
    uncorrectable_total = 0;
    for (int l = 0; l < N; l++) begin
      if (int'(lane_corrected[l*16 +: 16]) != ref_corrected[l] || int'(lane_uncorrectable[l*16 +: 16]) != ref_uncorrectable[l]) begin
        $error("lane %0d: counters %0d %0d, reference %0d %0d", l, lane_corrected[l*16 +: 16],
               lane_uncorrectable[l*16 +: 16], ref_corrected[l], ref_uncorrectable[l]);
        errors++;
      end
      corrected_total     += ref_corrected[l];
      uncorrectable_total += ref_uncorrectable[l];
    end
    // every credit is accounted for on both fabric ports
    repeat (300) @(posedge core_clk);
    for (int c = 0; c < N; c++) begin
      int inbound_credits;
      inbound_credits = (sink_returned_total[c] - sink_delivered_total[c]) % 256;
      if (int'(ib_credits[c]) != inbound_credits) begin
        $error("channel %0d: inbound credit counter %0d, fabric gave %0d", c, ib_credits[c], inbound_credits);
        errors++;
      end
      if (ctl_open[c] && source_credits[c] != HOLD_DEPTH) begin
        $error("channel %0d: fabric holds %0d outbound credits after the acks", c, source_credits[c]);
        errors++;
      end
    end
    if (drop_entries > uncorrectable_total) begin
      $error("%0d DROP entries for %0d uncorrectable words", drop_entries, uncorrectable_total);
      errors++;
    end
    if (check_time != 0) begin
      if (out_min != 4 || out_max != 4) begin
        $error("outbound latency %0d to %0d, expected 4", out_min, out_max);
        errors++;
      end
      if (in_min != in_max || in_min < 8 || in_max > 9) begin
        $error("inbound latency %0d to %0d, expected a fixed 8 or 9", in_min, in_max);
        errors++;
      end
    end
    $display("N %0d phase %0d: sent %0d delivered %0d discarded %0d left %0d, markers %0d, NAKs %0d",
             N, phase, flits_sent, flits_delivered, flits_discarded, left, markers_seen, naks_sent);
    $display("errors injected %0d single %0d double, words corrected %0d uncorrectable %0d, decoded %0d, DROP entries %0d",
             injected_one, injected_two, corrected_total, uncorrectable_total, decoded, drop_entries);
    $display("latency outbound %0d to %0d, inbound %0d to %0d cycles, reset checks %0d", out_min, out_max, in_min, in_max,
             reset_checks);
    if (errors == 0 && left == 0 && flits_delivered > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
