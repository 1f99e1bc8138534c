// ======================================================================
// irlc_apb_regs_tb.sv   register file and bus crossing testbench
// ======================================================================

`timescale 1ps/1ps

module irlc_apb_regs_tb;

  import irlc_pkg::*;

  localparam int N         = 8;
  localparam int APB_HALF  = 5000;
  localparam int MAX_WAITS = 9;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------
  logic apb_clk  = 1'b0;
  logic core_clk = 1'b0;
  logic apb_rst  = 1'b1;
  logic core_rst = 1'b1;

  always #(APB_HALF) apb_clk = ~apb_clk;
  // A slow core clock, given by +core_half=PS, reaches the handshake's
  // races that the nominal ratio never reaches.
  int core_half = 340;

  initial begin
    if ($value$plusargs("core_half=%d", core_half)) begin
      $display("core_clk half period %0d ps", core_half);
    end
  end

  always #(core_half) core_clk = ~core_clk;

  // ----------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------
  logic                    psel = 1'b0;
  logic                    penable = 1'b0;
  logic                    pwrite = 1'b0;
  logic [11:0]             paddr = '0;
  logic [31:0]             pwdata = '0;
  logic [31:0]             prdata;
  logic                    pready;
  logic                    pslverr;

  logic                    policy_enable;
  logic [7:0]              alarm_assert;
  logic [15:0]             alarm_release;
  logic [4*N-1:0]          alarm_lanes;
  logic [N-1:0]            force_close;
  logic [3:0]              window;
  logic                    cmd_valid;
  logic [1:0]              cmd_op;
  logic [LANE_BITS-1:0]    cmd_channel;
  logic [LANE_BITS-1:0]    cmd_lane;

  logic                    cmd_pending = 1'b0;
  logic                    cmd_done = 1'b0;
  logic                    cmd_rejected = 1'b0;
  logic                    link_active = 1'b0;
  logic                    change_busy = 1'b0;
  logic                    elastic_running = 1'b0;
  logic                    fab_out_ready = 1'b0;
  logic [N-1:0]            tx_open_status = '0;
  logic [N*LANE_BITS-1:0]  tx_lane_of = '0;
  logic [N-1:0]            rx_open_status = '0;
  logic [N*LANE_BITS-1:0]  rx_lane_of = '0;
  logic [N-1:0]            rx_second_valid = '0;
  logic [N*LANE_BITS-1:0]  rx_second_lane_of = '0;
  logic [N-1:0]            ib_drop = '0;
  logic [N-1:0]            gate_ob = '0;
  logic [N-1:0]            gate_ib = '0;
  logic [N-1:0]            gate_tx = '0;
  logic [N-1:0]            gate_rx = '0;
  logic [3:0]              alarm_sync = '0;
  logic [3:0]              alarm_active = '0;
  logic [N*16-1:0]         ob_occupancy = '0;
  logic [N*16-1:0]         ib_occupancy = '0;
  logic [N*16-1:0]         lane_corrected = '0;
  logic [N*16-1:0]         lane_uncorrectable = '0;
  logic [5:0][15:0]        counts = '0;

  irlc_apb_regs #(
    .N (N)
  ) dut (
    .apb_clk            (apb_clk),
    .apb_rst            (apb_rst),
    .apb_psel           (psel),
    .apb_penable        (penable),
    .apb_pwrite         (pwrite),
    .apb_paddr          (paddr),
    .apb_pwdata         (pwdata),
    .apb_prdata         (prdata),
    .apb_pready         (pready),
    .apb_pslverr        (pslverr),
    .clk                (core_clk),
    .rst                (core_rst),
    .policy_enable      (policy_enable),
    .alarm_assert       (alarm_assert),
    .alarm_release      (alarm_release),
    .alarm_lanes        (alarm_lanes),
    .force_close        (force_close),
    .window             (window),
    .cmd_valid          (cmd_valid),
    .cmd_op             (cmd_op),
    .cmd_channel        (cmd_channel),
    .cmd_lane           (cmd_lane),
    .cmd_pending        (cmd_pending),
    .cmd_done           (cmd_done),
    .cmd_rejected       (cmd_rejected),
    .link_active        (link_active),
    .change_busy        (change_busy),
    .elastic_running    (elastic_running),
    .fab_out_ready      (fab_out_ready),
    .tx_open_status     (tx_open_status),
    .tx_lane_of         (tx_lane_of),
    .rx_open_status     (rx_open_status),
    .rx_lane_of         (rx_lane_of),
    .rx_second_valid    (rx_second_valid),
    .rx_second_lane_of  (rx_second_lane_of),
    .ib_drop            (ib_drop),
    .gate_ob            (gate_ob),
    .gate_ib            (gate_ib),
    .gate_tx            (gate_tx),
    .gate_rx            (gate_rx),
    .alarm_sync         (alarm_sync),
    .alarm_active       (alarm_active),
    .ob_occupancy       (ob_occupancy),
    .ib_occupancy       (ib_occupancy),
    .lane_corrected     (lane_corrected),
    .lane_uncorrectable (lane_uncorrectable),
    .count_sb_corrected (counts[0]),
    .count_sb_dropped   (counts[1]),
    .count_nak_sent     (counts[2]),
    .count_nak_received (counts[3]),
    .count_changes      (counts[4]),
    .count_restarts     (counts[5])
  );

  // ----------------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------------
  int unsigned errors = 0;
  int unsigned accesses = 0;
  int          max_waits = 0;
  int          early_faults = 0;

  logic [31:0] model_ctrl;
  logic [31:0] model_filter;
  logic [3:0][31:0] model_lanes;
  logic [31:0] model_force;
  logic [31:0] model_window;
  logic [11:0] model_cmd;
  int unsigned cmd_expected = 0;
  int unsigned cmd_seen = 0;

  function automatic void model_reset();
    model_ctrl   = 32'h1;
    model_filter = 32'h0400_0008;
    model_window = 32'h8;
    model_force  = '0;
    for (int k = 0; k < 4; k++) begin
      model_lanes[k] = '0;
    end
    for (int l = 0; l < N; l++) begin
      model_lanes[(4 * l) / N][l] = 1'b1;
    end
  endfunction

  // Expected outcome of an access, given the inputs held during it
  function automatic void model_access(input logic write, input logic [11:0] address,
                                       input logic [31:0] data, output logic fault,
                                       output logic [31:0] read_data);
    logic [9:0] number;
    logic [5:0] array;
    int index;
    logic writable;
    logic found;
    number    = address[11:2];
    array     = address[11:6];
    index     = int'(address[5:2]);
    read_data = '0;
    found     = 1'b1;
    writable  = 1'b0;
    case (number)
      10'h000: read_data = 32'h4952_4C43;
      10'h001: read_data = N;
      10'h002: begin read_data = model_ctrl; writable = 1'b1; end
      10'h003: begin read_data = model_filter; writable = 1'b1; end
      10'h004, 10'h005, 10'h006, 10'h007: begin
        read_data = model_lanes[number[1:0]];
        writable  = 1'b1;
      end
      10'h008: begin read_data = model_force; writable = 1'b1; end
      10'h009: begin read_data = model_window; writable = 1'b1; end
      10'h00C: read_data = {28'd0, fab_out_ready, elastic_running, change_busy, link_active};
      10'h00D: begin read_data = {29'd0, cmd_rejected, cmd_done, cmd_pending}; writable = 1'b1; end
      10'h030: begin
        read_data[N-1:0]   = gate_tx;
        read_data[16 +: N] = gate_rx;
      end
      10'h031: read_data = {24'd0, alarm_sync, alarm_active};
      10'h080, 10'h081, 10'h082, 10'h083, 10'h084, 10'h085: read_data = {16'd0, counts[number - 10'h080]};
      default: begin
        found = 1'b0;
        if (index < N) begin
          found = 1'b1;
          case (array)
            6'h01: read_data = {26'd0, gate_ob[index], tx_open_status[index], tx_lane_of[index*4 +: 4]};
            6'h02: read_data = {17'd0, gate_ib[index], ib_drop[index], rx_second_valid[index],
                                rx_second_lane_of[index*4 +: 4], 3'd0, rx_open_status[index],
                                rx_lane_of[index*4 +: 4]};
            6'h04: read_data = {16'd0, ob_occupancy[index*16 +: 16]};
            6'h05: read_data = {16'd0, ib_occupancy[index*16 +: 16]};
            6'h06: read_data = {16'd0, lane_corrected[index*16 +: 16]};
            6'h07: read_data = {16'd0, lane_uncorrectable[index*16 +: 16]};
            default: found = 1'b0;
          endcase
        end
      end
    endcase
    fault = !found || address[1:0] != 2'b00 || (write && !writable);
    if (fault || write) begin
      read_data = '0;
    end
    if (!fault && write) begin
      case (number)
        10'h002: model_ctrl = {31'd0, data[0]};
        10'h003: model_filter = {data[31:16], 8'd0, data[7:0]};
        10'h004, 10'h005, 10'h006, 10'h007: model_lanes[number[1:0]] = {{(32-N){1'b0}}, data[N-1:0]};
        10'h008: model_force = {{(32-N){1'b0}}, data[N-1:0]};
        10'h009: model_window = {28'd0, data[3:0]};
        10'h00D: begin
          model_cmd = data[11:0];
          cmd_expected++;
        end
        default: ;
      endcase
    end
  endfunction

  // Configuration outputs against the model
  task automatic check_outputs(input string where);
    logic [4*N-1:0] lanes;
    for (int k = 0; k < 4; k++) begin
      lanes[k*N +: N] = model_lanes[k][N-1:0];
    end
    if (policy_enable !== model_ctrl[0] || alarm_assert !== model_filter[7:0] ||
        alarm_release !== model_filter[31:16] || alarm_lanes !== lanes ||
        force_close !== model_force[N-1:0] || window !== model_window[3:0]) begin
      $error("%s: configuration outputs differ from the model", where);
      errors++;
    end
  endtask

  // Command pulses
  always @(posedge core_clk) begin
    if (cmd_valid === 1'b1) begin
      cmd_seen++;
      if (cmd_op !== model_cmd[1:0] || cmd_channel !== model_cmd[7:4] || cmd_lane !== model_cmd[11:8]) begin
        $error("command fields %0h %0h %0h, expected %03h", cmd_op, cmd_channel, cmd_lane, model_cmd);
        errors++;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Bus master
  // ----------------------------------------------------------------------
  // Starts right after an apb_clk rising edge. Returns after the edge that
  // ends the access, with waits counted from the first access cycle.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic fault, output int waits);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge apb_clk);
    #1;
    penable = 1'b1;
    waits   = 0;
    forever begin
      @(negedge apb_clk);
      if (pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 1000) begin
        $fatal(1, "access to %03h never completed", address);
      end
    end
    read_data = prdata;
    fault     = pslverr;
    @(posedge apb_clk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    paddr   = $urandom;
    pwdata  = $urandom;
    pwrite  = $urandom;
    accesses++;
  endtask

  // One checked access, with the core out of reset
  task automatic checked_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        fault;
    logic [31:0] expected_data;
    logic        expected_fault;
    int          waits;
    model_access(write, address, data, expected_fault, expected_data);
    apb_access(write, address, data, read_data, fault, waits);
    if (fault !== expected_fault || read_data !== expected_data) begin
      $error("%s %03h: got data %08h error %b, expected %08h %b",
             write ? "write" : "read", address, read_data, fault, expected_data, expected_fault);
      errors++;
    end
    if (waits > max_waits) begin
      max_waits = waits;
    end
    if (core_half == 340 && waits > MAX_WAITS) begin
      $error("%03h: %0d wait cycles", address, waits);
      errors++;
    end
  endtask

  // Random status inputs, changed only between accesses
  task automatic randomize_status();
    {cmd_pending, cmd_done, cmd_rejected} = $urandom;
    {link_active, change_busy, elastic_running, fab_out_ready} = $urandom;
    for (int c = 0; c < N; c++) begin
      tx_lane_of[c*4 +: 4]          = $urandom;
      rx_lane_of[c*4 +: 4]          = $urandom;
      rx_second_lane_of[c*4 +: 4]   = $urandom;
      ob_occupancy[c*16 +: 16]       = $urandom;
      ib_occupancy[c*16 +: 16]       = $urandom;
      lane_corrected[c*16 +: 16]     = $urandom;
      lane_uncorrectable[c*16 +: 16] = $urandom;
    end
    tx_open_status  = $urandom;
    rx_open_status  = $urandom;
    rx_second_valid = $urandom;
    ib_drop         = $urandom;
    gate_ob         = $urandom;
    gate_ib         = $urandom;
    gate_tx         = $urandom;
    gate_rx         = $urandom;
    alarm_sync      = $urandom;
    alarm_active    = $urandom;
    for (int k = 0; k < 6; k++) begin
      counts[k] = $urandom;
    end
  endtask

  // Addresses of every register, a few holes and misaligned ones
  function automatic logic [11:0] random_address();
    int pick;
    pick = $urandom_range(0, 9);
    case (pick)
      0: return 12'(4 * $urandom_range(0, 9));
      1: return 12'h030 + 12'(4 * $urandom_range(0, 1));
      2: return 12'h040 + 12'(4 * $urandom_range(0, 15));
      3: return 12'h080 + 12'(4 * $urandom_range(0, 15));
      4: return 12'h0C0 + 12'(4 * $urandom_range(0, 3));
      5: return 12'h100 + 12'(4 * $urandom_range(0, 31));
      6: return 12'h180 + 12'(4 * $urandom_range(0, 31));
      7: return 12'h200 + 12'(4 * $urandom_range(0, 7));
      8: return 12'($urandom_range(0, 12'hFFF));
      default: return 12'(4 * $urandom_range(0, 9)) + 12'($urandom_range(1, 3));
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Reset helpers
  // ----------------------------------------------------------------------
  // Long enough for either domain to see the other's reset state
  task automatic settle();
    repeat (3) @(posedge core_clk);
    repeat (3) @(posedge apb_clk);
  endtask

  // Minimum bus reset. A core clock slower than 25 ns would miss a request
  // that is low for only these four cycles, so the reset is held longer.
  task automatic bus_reset_hold();
    repeat (4) @(posedge apb_clk);
    if (core_half > 25000) begin
      repeat (3) @(posedge core_clk);
    end
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    #1;
    core_rst = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #1;
    core_rst = 1'b0;
    model_reset();
  endtask

  // Bus reset after offset apb_clk edges of an access. The master ends the
  // access early if it completes, and abandons it at the reset.
  task automatic abandoned_access(input logic write, input logic [11:0] address,
                                  input logic [31:0] data, input int offset);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    for (int edge_count = 0; edge_count < offset; edge_count++) begin
      @(posedge apb_clk);
      if (penable && pready === 1'b1) begin
        #1;
        psel    = 1'b0;
        penable = 1'b0;
      end else begin
        #1;
        penable = psel;
      end
    end
    apb_rst = 1'b1;
    psel    = 1'b0;
    penable = 1'b0;
    paddr   = $urandom;
    pwdata  = $urandom;
    pwrite  = $urandom;
  endtask

  // ----------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------
  logic [31:0] data;
  logic        fault;
  int          waits;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    model_reset();
    model_cmd = '0;
    repeat (6) @(posedge apb_clk);
    #1;
    apb_rst  = 1'b0;
    core_rst = 1'b0;
    settle();

    // reset values
    for (int a = 0; a < 12'h220; a += 4) begin
      randomize_status();
      checked_access(1'b0, 12'(a), '0);
    end
    check_outputs("after reset");

    // every writable register, all ones and random
    for (int a = 0; a < 12'h40; a += 4) begin
      checked_access(1'b1, 12'(a), 32'hFFFF_FFFF);
      checked_access(1'b0, 12'(a), '0);
      checked_access(1'b1, 12'(a), $urandom);
      checked_access(1'b0, 12'(a), '0);
    end
    check_outputs("after writes");

    // random accesses
    for (int i = 0; i < 3000; i++) begin
      randomize_status();
      checked_access($urandom_range(0, 1), random_address(), $urandom);
      if (($urandom & 3) == 0) begin
        @(posedge apb_clk);
      end
    end
    check_outputs("after random accesses");

    // access phase while the core is in reset ends after two wait cycles
    // with an error, from the first apb_clk cycle of the reset on
    @(posedge apb_clk);
    #1;
    core_rst = 1'b1;
    model_reset();
    if (core_half != 340) begin
      settle();
    end
    for (int a = 0; a < 12'h40; a += 4) begin
      apb_access(1'b1, 12'(a), $urandom, data, fault, waits);
      if (fault !== 1'b1 || waits != 2 || data !== '0) begin
        $error("access to %03h in core reset: error %b after %0d waits", a, fault, waits);
        errors++;
      end
    end
    check_outputs("in core reset");
    @(posedge core_clk);
    #1;
    core_rst = 1'b0;
    settle();
    for (int a = 0; a < 12'h40; a += 4) begin
      checked_access(1'b0, 12'(a), '0);
    end

    // core reset in each core cycle of a write, from the request on
    for (int offset = 0; offset < 48; offset++) begin
      fork
        apb_access(1'b1, 12'h024, 32'(offset & 15), data, fault, waits);
        begin
          wait (dut.request === 1'b1);
          repeat (offset) @(posedge core_clk);
          #1;
          core_rst = 1'b1;
          repeat (8) @(posedge core_clk);
          #1;
          core_rst = 1'b0;
        end
      join
      model_reset();
      if (fault !== 1'b0) begin
        $error("core reset at offset %0d: write ended with error %b", offset, fault);
        errors++;
      end
      settle();
      apb_access(1'b0, 12'h024, '0, data, fault, waits);
      if (fault !== 1'b0 || (data !== 32'h8 && data !== 32'(offset & 15))) begin
        $error("core reset at offset %0d: WINDOW reads %08h", offset, data);
        errors++;
      end
      model_window = data;
      checked_access(1'b0, 12'h000, '0);
      checked_access(1'b1, 12'h024, 32'(offset & 15));
      checked_access(1'b0, 12'h024, '0);
    end

    // core reset in each core cycle of a read, from the request on
    for (int offset = 0; offset < 48; offset++) begin
      fork
        apb_access(1'b0, 12'h000, '0, data, fault, waits);
        begin
          wait (dut.request === 1'b1);
          repeat (offset) @(posedge core_clk);
          #1;
          core_rst = 1'b1;
          repeat (8) @(posedge core_clk);
          #1;
          core_rst = 1'b0;
        end
      join
      model_reset();
      if (fault !== 1'b0 || data !== 32'h4952_4C43) begin
        $error("core reset at offset %0d: read of ID gave %08h error %b", offset, data, fault);
        errors++;
      end
      settle();
    end

    // first access after a core reset ends, at each apb_clk phase. At the
    // nominal clocks the core is out of reset when its access phase begins.
    for (int offset = 0; offset < 24; offset++) begin
      core_reset_pulse(8 + offset);
      @(posedge apb_clk);
      apb_access(1'b1, 12'h020, 32'h5A, data, fault, waits);
      if (fault === 1'b0) begin
        model_force = 32'h5A;
      end else if (fault === 1'b1 && waits == 2 && core_half != 340) begin
        early_faults++;
      end else begin
        $error("first access after core reset %0d: error %b after %0d waits", offset, fault, waits);
        errors++;
      end
      settle();
      checked_access(1'b0, 12'h020, '0);
    end

    // bus reset in each cycle of a read, then accesses must see their own data
    for (int offset = 0; offset < 12; offset++) begin
      abandoned_access(1'b0, 12'h000, '0, offset);
      bus_reset_hold();
      #1;
      apb_rst = 1'b0;
      @(posedge apb_clk);
      checked_access(1'b0, 12'h024, '0);
      checked_access(1'b1, 12'h020, 32'(offset));
      checked_access(1'b0, 12'h020, '0);
    end

    // bus reset in each cycle of a command write, the command pulses at most once
    for (int offset = 0; offset < 12; offset++) begin
      int pulses_before;
      pulses_before = cmd_seen;
      model_cmd = 12'h321;
      abandoned_access(1'b1, 12'h034, 32'h321, offset);
      bus_reset_hold();
      #1;
      apb_rst = 1'b0;
      @(posedge apb_clk);
      checked_access(1'b0, 12'h000, '0);
      checked_access(1'b0, 12'h004, '0);
      if (cmd_seen - pulses_before > 1) begin
        $error("bus reset at offset %0d: %0d command pulses", offset, cmd_seen - pulses_before);
        errors++;
      end
      cmd_expected = cmd_expected + (cmd_seen - pulses_before);
    end

    // both resets together
    fork
      core_reset_pulse(12);
      begin
        @(posedge apb_clk);
        #1;
        apb_rst = 1'b1;
        bus_reset_hold();
        #1;
        apb_rst = 1'b0;
      end
    join
    settle();
    for (int a = 0; a < 12'h40; a += 4) begin
      checked_access(1'b0, 12'(a), '0);
    end
    check_outputs("after both resets");

    repeat (4) @(posedge apb_clk);
    if (cmd_seen != cmd_expected) begin
      $error("%0d command pulses, expected %0d", cmd_seen, cmd_expected);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS irlc_apb_regs_tb %0d accesses, at most %0d wait cycles, %0d of 24 first accesses after a core reset refused",
               accesses, max_waits, early_faults);
    end else begin
      $display("FAIL irlc_apb_regs_tb %0d errors in %0d accesses", errors, accesses);
    end
    $finish;
  end

endmodule
