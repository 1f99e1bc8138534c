// ======================================================================
// irlc_tx_lane.sv   transmit lane: crossbar, encoder, output register
// ======================================================================

module irlc_tx_lane
  import irlc_pkg::*;
#(
  parameter int N = 8
) (
  input  logic                   clk,              // gated region clock
  input  logic                   rst,              // link reset, synchronous

  // O2 of every outbound slice
  input  logic [N-1:0]           in_valid,
  input  logic [N-1:0]           in_marker,
  input  logic [N*FLIT_BITS-1:0] in_data,

  // crossbar select, registered in the throttle
  input  logic                   sel_valid,
  input  logic [LANE_BITS-1:0]   sel_channel,

  // O4, east edge
  output logic [WORD_BITS-1:0]   lnk_word
);

  // ----------------------------------------------------------------------
  // O3 crossbar register
  // ----------------------------------------------------------------------
  logic                 o3_valid;
  logic                 o3_marker;
  logic [FLIT_BITS-1:0] o3_data;

  logic                 pick_valid;
  logic                 pick_marker;
  logic [FLIT_BITS-1:0] pick_data;

  always_comb begin
    pick_valid  = 1'b0;
    pick_marker = 1'b0;
    pick_data   = '0;
    for (int c = 0; c < N; c++) begin
      if (sel_channel == LANE_BITS'(c)) begin
        pick_valid  = pick_valid | in_valid[c];
        pick_marker = pick_marker | in_marker[c];
        pick_data   = pick_data | in_data[c*FLIT_BITS +: FLIT_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      o3_valid <= 1'b0;
    end else begin
      o3_valid <= sel_valid & pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    o3_marker <= pick_marker;
    o3_data   <= pick_data;
  end

  // ----------------------------------------------------------------------
  // O4 encoder and output register
  // ----------------------------------------------------------------------
  // Reset is folded into the valid term, so one edge of rst turns O4 into
  // the idle word without a reset on each of its 137 flops.
  logic                  word_valid;
  logic                  word_nonflit;
  logic [FLIT_BITS-1:0]  word_data;
  logic [CHECK_BITS-1:0] word_check;

  assign word_valid   = o3_valid & ~rst;
  assign word_nonflit = ~word_valid | o3_marker;
  assign word_data    = o3_data & {FLIT_BITS{word_valid}};
  assign word_check   = lane_check(word_data) ^ {CHECK_BITS{word_nonflit}};

  always_ff @(posedge clk) begin
    lnk_word <= {word_check, word_data};
  end

endmodule
