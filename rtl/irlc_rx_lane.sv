// ======================================================================
// irlc_rx_lane.sv   receive lane: capture, elastic entries, decode
// ======================================================================

module irlc_rx_lane
  import irlc_pkg::*;
(
  // rx_clk side
  input  logic                   rx_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   rx_rst,           // capture and entries need no reset
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WORD_BITS-1:0]   lnk_word,         // east-edge pins
  input  logic [1:0]             wr_ptr,           // shared write entry

  // core_clk side
  input  logic                   clk,              // gated region clock
  input  logic                   rst,              // core reset, synchronous
  input  logic [1:0]             rd_ptr,           // shared read entry

  // I3
  output logic [1:0]             out_class,
  output logic [FLIT_BITS-1:0]   out_data,

  // saturating counters
  output logic [15:0]            count_corrected,
  output logic [15:0]            count_uncorrectable
);

  localparam int HIGH_BITS = FLIT_BITS - 16;

  // ----------------------------------------------------------------------
  // Capture and elastic entries, rx_clk
  // ----------------------------------------------------------------------
  logic [WORD_BITS-1:0] capture;
  logic [WORD_BITS-1:0] entry [4];

  always_ff @(posedge rx_clk) begin
    capture        <= lnk_word;
    entry[wr_ptr]  <= capture;
  end

  // ----------------------------------------------------------------------
  // I1 elastic read register
  // ----------------------------------------------------------------------
  // rd_ptr stands still until the elastic buffer runs and then advances
  // every cycle, so an advancing pointer marks the words worth counting.
  logic [WORD_BITS-1:0] i1_word;
  logic [1:0]           rd_ptr_q;
  logic                 i1_valid;

  always_ff @(posedge clk) begin
    i1_word  <= entry[rd_ptr];
    rd_ptr_q <= rd_ptr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      i1_valid <= 1'b0;
    end else begin
      i1_valid <= rd_ptr == rd_ptr_q + 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // I2 syndrome register
  // ----------------------------------------------------------------------
  logic [FLIT_BITS-1:0]  i1_data;
  logic [CHECK_BITS-1:0] i1_check;
  logic [HIGH_BITS-1:0]  i1_high;

  assign i1_data  = i1_word[FLIT_BITS-1:0];
  assign i1_check = i1_word[WORD_BITS-1:FLIT_BITS];
  assign i1_high  = i1_data[FLIT_BITS-1:16];

  // At most two ones, as a tree of saturating counts per node
  localparam int LEAVES = 128;

  function automatic logic few_ones(input logic [HIGH_BITS-1:0] bits);
    logic [LEAVES-1:0] any;
    logic [LEAVES-1:0] two;
    logic [LEAVES-1:0] three;
    any   = LEAVES'(bits);
    two   = '0;
    three = '0;
    for (int width = LEAVES / 2; width >= 1; width = width / 2) begin
      for (int n = 0; n < width; n++) begin
        three[n] = three[2*n] | three[2*n+1] | (two[2*n] & any[2*n+1]) | (any[2*n] & two[2*n+1]);
        two[n]   = two[2*n] | two[2*n+1] | (any[2*n] & any[2*n+1]);
        any[n]   = any[2*n] | any[2*n+1];
      end
    end
    return ~three[0];
  endfunction

  logic [FLIT_BITS-1:0]  i2_data;
  logic [CHECK_BITS-1:0] i2_syndrome;
  logic                  i2_few_ones;
  logic                  i2_high_zero;
  logic                  i2_low_zero;
  logic                  i2_count_ok;
  logic                  i2_valid;

  always_ff @(posedge clk) begin
    i2_data      <= i1_data;
    i2_syndrome  <= lane_check(i1_data) ^ i1_check;
    i2_few_ones  <= few_ones(i1_high);
    i2_high_zero <= i1_high == '0;
    i2_low_zero  <= i1_data[15:0] == '0;
    i2_count_ok  <= i1_data[15:8] == ~i1_data[7:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      i2_valid <= 1'b0;
    end else begin
      i2_valid <= i1_valid;
    end
  end

  // ----------------------------------------------------------------------
  // I3 class and corrected word register
  // ----------------------------------------------------------------------
  logic [FLIT_BITS-1:0] column_hit;
  logic                 syndrome_zero;
  logic                 syndrome_ones;
  logic                 rule_idle;
  logic                 rule_marker;
  logic                 rule_near;
  logic                 rule_data;
  logic                 rule_check;
  logic [1:0]           word_class;
  logic                 word_corrected;
  logic                 word_uncorrectable;

  always_comb begin
    for (int i = 0; i < FLIT_BITS; i++) begin
      column_hit[i] = i2_syndrome == LANE_COLUMNS[i];
    end
  end

  assign syndrome_zero = i2_syndrome == '0;
  assign syndrome_ones = i2_syndrome == NONFLIT_CHECK;
  assign rule_idle     = syndrome_ones & i2_high_zero & i2_low_zero;
  assign rule_marker   = syndrome_ones & i2_high_zero & i2_count_ok;
  assign rule_near     = ~syndrome_zero & i2_few_ones;
  assign rule_data     = |column_hit;
  assign rule_check    = ~syndrome_zero & ((i2_syndrome & (i2_syndrome - 1'b1)) == '0);

  // Rules of the word class table, first match wins
  always_comb begin
    word_corrected     = 1'b0;
    word_uncorrectable = 1'b0;
    if (syndrome_zero) begin
      word_class = WORD_FLIT;
    end else if (rule_idle) begin
      word_class = WORD_IDLE;
    end else if (rule_marker) begin
      word_class = WORD_MARKER;
    end else if (rule_near) begin
      word_class         = WORD_ERROR;
      word_uncorrectable = 1'b1;
    end else if (rule_data || rule_check) begin
      word_class     = WORD_FLIT;
      word_corrected = 1'b1;
    end else begin
      word_class         = WORD_ERROR;
      word_uncorrectable = 1'b1;
    end
  end

  // A column hit never coexists with rules 1 to 3, and the data of an
  // uncorrectable word is never used, so the hit flips the bit unmasked
  always_ff @(posedge clk) begin
    out_class <= word_class;
    out_data  <= i2_data ^ column_hit;
  end

  // ----------------------------------------------------------------------
  // Error counters
  // ----------------------------------------------------------------------
  logic i3_corrected;
  logic i3_uncorrectable;

  always_ff @(posedge clk) begin
    if (rst) begin
      i3_corrected        <= 1'b0;
      i3_uncorrectable    <= 1'b0;
      count_corrected     <= '0;
      count_uncorrectable <= '0;
    end else begin
      i3_corrected        <= i2_valid & word_corrected;
      i3_uncorrectable    <= i2_valid & word_uncorrectable;
      if (i3_corrected && count_corrected != '1) begin
        count_corrected <= count_corrected + 1'b1;
      end
      if (i3_uncorrectable && count_uncorrectable != '1) begin
        count_uncorrectable <= count_uncorrectable + 1'b1;
      end
    end
  end

endmodule
