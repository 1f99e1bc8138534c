// ======================================================================
// scan_shift_tb.sv   scan shift bench of the irlc netlist
// ======================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain count, lengths and port bits, from the chain file
  `include "scan_shift_chains.svh"

  // Load, one capture edge with scan_en low, then unload and resume
  localparam int EXTRA_BITS = 512;
  localparam int CAPTURE    = LONGEST + EXTRA_BITS;
  localparam int CYCLES     = CAPTURE + 1 + LONGEST + 64;

  logic        core_clk = 1'b0;
  logic        scan_en  = 1'b1;
  logic [15:0] scan_in  = '0;
  logic [15:0] scan_out;

  // Shift mode as the shift SDC states it: test muxes on core_clk, every
  // gate open, the functional clocks low and both resets released. The
  // capture edge alone has scan_en low.
  irlc dut (
    .fab_in_valid   ('0),
    .fab_in_data    ('0),
    .fab_in_credit  (),
    .fab_in_open    (),
    .fab_out_valid  (),
    .fab_out_data   (),
    .fab_out_credit ('0),
    .fab_out_ready  (),
    .lnk_tx_data    (),
    .lnk_tx_sb      (),
    .tx_clk         (),
    .lnk_rx_data    ('0),
    .lnk_rx_sb      ('0),
    .rx_clk         (1'b0),
    .core_clk       (core_clk),
    .rst_n          (1'b1),
    .droop_alarm    ('0),
    .apb_clk        (1'b0),
    .apb_rst_n      (1'b1),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .scan_en        (scan_en),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // 100 MHz shift clock
  always #5 core_clk = ~core_clk;

  // ----------------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------------
  // One pseudo-random stream a chain, from a xorshift generator with its
  // own seed, so that a chain of the wrong length or a link into another
  // chain shows as mismatches.
  bit stream [CHAINS][CYCLES];

  function automatic void make_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h85ebca6b);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][cycle] = state[0];
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------------
  // scan_in changes a quarter period after the falling edge, so that a
  // falling-edge flop at a chain's head takes it at the next falling edge,
  // after the rising edge that would take it into a rising-edge head.
  // A chain's falling-edge flops all stand ahead of its rising-edge ones,
  // so either way after edge e the last flop of a chain of length L holds
  // the bit given before edge e - L + 1, and each
  // link inverts, so scan_out reads that bit inverted when L is odd. Every
  // bit must come out so, but for the L bits that stood in the chain at the
  // capture edge. Those come from the flops' D inputs, and at least a tenth
  // of them must differ from a shift, or SI was taken with scan_en low.
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int captured   [CHAINS];

  initial begin
    int passed;
    int failed;

    make_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain]   = 0;
      mismatches[chain] = 0;
      captured[chain]   = 0;
    end

    #(2.5);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[INPUT_BIT[chain]] = stream[chain][cycle];
      end
      scan_en = (cycle != CAPTURE);
      @(posedge core_clk);
      @(negedge core_clk);
      #(2.5);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int edges;
        int entered;
        logic expected;
        edges   = cycle + 1;
        entered = edges - LENGTH[chain];
        if (entered < 0) continue;
        expected = stream[chain][entered] ^ LENGTH[chain][0];
        if (edges > CAPTURE && entered <= CAPTURE) begin
          if (scan_out[OUTPUT_BIT[chain]] !== expected) captured[chain]++;
          continue;
        end
        compared[chain]++;
        if (scan_out[OUTPUT_BIT[chain]] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) begin
            $display("scan shift: chain %0d edge %0d scan_out[%0d] %b, expected %b",
                     chain, edges, OUTPUT_BIT[chain], scan_out[OUTPUT_BIT[chain]], expected);
          end
        end
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      if (compared[chain] > 0 && mismatches[chain] == 0 && 10 * captured[chain] >= LENGTH[chain]) begin
        passed++;
        verdict = "PASS";
      end else begin
        failed++;
        verdict = "FAIL";
      end
      $display("scan shift: chain %0d length %0d scan_in[%0d] scan_out[%0d] compared %0d mismatches %0d captured %0d %s",
               chain, LENGTH[chain], INPUT_BIT[chain], OUTPUT_BIT[chain], compared[chain], mismatches[chain],
               captured[chain], verdict);
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "scan shift: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
