// ======================================================================
// reset_sim.sv   four-state check of the control outputs after reset
// ======================================================================

`timescale 1ns/1ps

module irlc_reset_tb;
  import irlc_pkg::*;

  localparam int  N                 = 8;
  localparam real CORE_PERIOD_NS    = 0.68;
  localparam real APB_PERIOD_NS     = 10.0;
  localparam int  CORE_RESET_CYCLES = 8;      // rst_n, core_clk and rx_clk cycles
  localparam int  APB_RESET_CYCLES  = 4;      // apb_rst_n, apb_clk cycles
  localparam int  RUN_CYCLES        = 400;
  localparam int  REPORT_LIMIT      = 10;

  localparam logic [WORD_BITS-1:0] IDLE_WORD = {NONFLIT_CHECK, {FLIT_BITS{1'b0}}};

  // ----------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------

  logic                   core_clk = 1'b0;
  logic                   rx_clk   = 1'b0;
  logic                   apb_clk  = 1'b0;
  logic                   rst_n     = 1'b0;
  logic                   apb_rst_n = 1'b0;

  logic [N-1:0]           fab_in_valid   = '0;
  logic [N*FLIT_BITS-1:0] fab_in_data    = '0;
  logic [N-1:0]           fab_out_credit = '0;
  logic [N*WORD_BITS-1:0] lnk_rx_data    = {N{IDLE_WORD}};
  logic [7:0]             lnk_rx_sb      = '1;
  logic [3:0]             droop_alarm    = '0;
  logic                   apb_psel       = 1'b0;
  logic                   apb_penable    = 1'b0;
  logic                   apb_pwrite     = 1'b0;
  logic [11:0]            apb_paddr      = '0;
  logic [31:0]            apb_pwdata     = '0;
  logic                   scan_en        = 1'b0;
  logic                   scan_mode      = 1'b0;
  logic [15:0]            scan_in        = '0;

  logic [N-1:0]           fab_in_credit;
  logic [N-1:0]           fab_in_open;
  logic [N-1:0]           fab_out_valid;
  logic [N*FLIT_BITS-1:0] fab_out_data;
  logic                   fab_out_ready;
  logic [N*WORD_BITS-1:0] lnk_tx_data;
  logic [7:0]             lnk_tx_sb;
  logic                   tx_clk;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic [15:0]            scan_out;

  irlc #(
    .N (N)
  ) dut (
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
    .core_clk       (core_clk),
    .rst_n          (rst_n),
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

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  // rx_clk has core_clk's period and a phase drawn from the seed, and
  // apb_clk starts at a drawn offset, since both are asynchronous to core_clk
  real rx_phase_ns;
  real apb_phase_ns;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    rx_phase_ns  = ($urandom % 680) / 1000.0;
    apb_phase_ns = ($urandom % 10000) / 1000.0;
    $display("reset check: rx_clk phase %.3f ns, apb_clk phase %.3f ns", rx_phase_ns, apb_phase_ns);
    fork
      begin
        #(rx_phase_ns);
        forever #(CORE_PERIOD_NS / 2) rx_clk = ~rx_clk;
      end
      begin
        #(apb_phase_ns);
        forever #(APB_PERIOD_NS / 2) apb_clk = ~apb_clk;
      end
    join
  end

  // ----------------------------------------------------------------------
  // Output checks
  // ----------------------------------------------------------------------

  // Control outputs, each driven straight from a flop but tx_clk and
  // scan_out. fab_out_data and apb_prdata are data, read only under
  // fab_out_valid and under apb_pready of a read.
  int core_checks;
  int apb_checks;
  int unknowns;
  bit core_armed;
  bit apb_armed;
  bit reading;

  function automatic void unknown(string port, string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("reset check: %s is %s at %.3f ns", port, value, $realtime);
    end
  endfunction

  // The run must start unknown, or it proves nothing
  int start_unknowns = -1;

  always @(negedge core_clk) begin
    if (start_unknowns < 0) begin
      start_unknowns = $isunknown(fab_in_open) + $isunknown(fab_in_credit) + $isunknown(fab_out_valid)
                       + $isunknown(lnk_tx_sb) + $isunknown(lnk_tx_data);
      $display("reset check: %0d of 5 output buses unknown at the first core_clk fall", start_unknowns);
    end
    if (core_armed) begin
      core_checks++;
      if ($isunknown(fab_in_credit)) unknown("fab_in_credit", $sformatf("%b", fab_in_credit));
      if ($isunknown(fab_in_open))   unknown("fab_in_open",   $sformatf("%b", fab_in_open));
      if ($isunknown(fab_out_valid)) unknown("fab_out_valid", $sformatf("%b", fab_out_valid));
      if ($isunknown(fab_out_ready)) unknown("fab_out_ready", $sformatf("%b", fab_out_ready));
      if ($isunknown(lnk_tx_sb))     unknown("lnk_tx_sb",     $sformatf("%b", lnk_tx_sb));
      if ($isunknown(tx_clk))        unknown("tx_clk",        $sformatf("%b", tx_clk));
      if ($isunknown(scan_out))      unknown("scan_out",      $sformatf("%b", scan_out));
      for (int lane = 0; lane < N; lane++) begin
        if ($isunknown(lnk_tx_data[lane*WORD_BITS +: WORD_BITS])) begin
          unknown($sformatf("lnk_tx_data lane %0d", lane), $sformatf("%h", lnk_tx_data[lane*WORD_BITS +: WORD_BITS]));
        end
      end
      for (int channel = 0; channel < N; channel++) begin
        if (fab_out_valid[channel] === 1'b1 && $isunknown(fab_out_data[channel*FLIT_BITS +: FLIT_BITS])) begin
          unknown($sformatf("fab_out_data channel %0d under fab_out_valid", channel), "unknown");
        end
      end
    end
  end

  always @(negedge apb_clk) begin
    if (apb_armed) begin
      apb_checks++;
      if ($isunknown(apb_pready))  unknown("apb_pready",  $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
      if (reading && apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        unknown("apb_prdata under apb_pready of a read", $sformatf("%h", apb_prdata));
      end
    end
  end

  // ----------------------------------------------------------------------
  // Reset sequence
  // ----------------------------------------------------------------------

  // Both resets are low from the start, with every register unknown, and
  // each is released after the specification's minimum length. The RTL's
  // assertions stay on throughout, since each is disabled while its reset
  // is high or unknown.
  initial begin
    fork
      begin
        fork
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
          repeat (CORE_RESET_CYCLES) @(posedge rx_clk);
        join
        @(negedge core_clk);
        rst_n = 1'b1;
        $display("reset check: rst_n released at %.3f ns", $realtime);
        core_armed = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
        $display("reset check: apb_rst_n released at %.3f ns", $realtime);
        apb_armed = 1'b1;
      end
    join
  end

  // A read of ID once both domains are out of reset, so that apb_prdata
  // is judged under its own qualifier
  localparam int READ_LIMIT = 20;      // apb_clk cycles
  bit read_done;

  task automatic apb_read(input logic [11:0] address);
    @(posedge apb_clk);
    apb_psel    <= 1'b1;
    apb_paddr   <= address;
    apb_pwrite  <= 1'b0;
    reading     <= 1'b1;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    for (int cycle = 0; cycle < READ_LIMIT; cycle++) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) begin
        $display("reset check: read 0x%03h gives %h, pslverr %b", address, apb_prdata, apb_pslverr);
        read_done = 1'b1;
        break;
      end
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    reading     <= 1'b0;
  endtask

  initial begin
    wait (core_armed && apb_armed);
    repeat (8) @(posedge apb_clk);
    apb_read(12'h000);
  end

  initial begin
    wait (core_armed && apb_armed);
    repeat (RUN_CYCLES) @(posedge core_clk);
    repeat (READ_LIMIT + 10) begin
      if (read_done) break;
      @(posedge apb_clk);
    end
    $display("reset check: %0d core_clk and %0d apb_clk samples after release, %0d unknown", core_checks, apb_checks,
             unknowns);
    if (start_unknowns <= 0) begin
      $error("reset check: FAIL, the control outputs were known before reset took effect");
    end else if (!read_done) begin
      $error("reset check: FAIL, the read of ID never completed");
    end else if (unknowns != 0 || core_checks == 0 || apb_checks == 0) begin
      $error("reset check: FAIL");
    end else begin
      $display("reset check: PASS");
    end
    $finish;
  end

endmodule
