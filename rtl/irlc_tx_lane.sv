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
  // Select input register
  // ----------------------------------------------------------------------
  // The select crosses the block from the throttle, so it is registered
  // here before it steers the crossbar. Every lane and every outbound
  // slice adds the same cycle, so the throttle's ordering holds.
  logic                 select_valid;
  logic [LANE_BITS-1:0] select_channel;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= sel_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_channel <= sel_channel;
  end

  // ----------------------------------------------------------------------
  // O3 crossbar register
  // ----------------------------------------------------------------------
  // The select includes its valid bit and the reset, and a slice's O2 data is
  // zero while its out_valid is low, so O3 holds zero data whenever it
  // carries idle.
  logic                 o3_valid;
  logic                 o3_marker;
  logic [FLIT_BITS-1:0] o3_data;

  logic [N-1:0]         pick;
  logic                 pick_valid;
  logic                 pick_marker;
  logic [FLIT_BITS-1:0] pick_data;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      pick[c] = select_valid & ~rst & (select_channel == LANE_BITS'(c));
    end
  end

  always_comb begin
    pick_valid  = 1'b0;
    pick_marker = 1'b0;
    pick_data   = '0;
    for (int c = 0; c < N; c++) begin
      pick_valid  = pick_valid | (pick[c] & in_valid[c]);
      pick_marker = pick_marker | (pick[c] & in_marker[c]);
      pick_data   = pick_data | (in_data[c*FLIT_BITS +: FLIT_BITS] & {FLIT_BITS{pick[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      o3_valid <= 1'b0;
    end else begin
      o3_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    o3_marker <= pick_marker;
    o3_data   <= pick_data;
  end

  // ----------------------------------------------------------------------
  // O4 encoder and word register
  // ----------------------------------------------------------------------
  // Only the check bits depend on the word's class. O4 takes the idle
  // word from the link reset, which the top registers once more, so one
  // edge after the sideband's byte register, and the pins carry it half
  // a cycle after O4.
  logic                  word_nonflit;
  logic [CHECK_BITS-1:0] word_check;
  logic [WORD_BITS-1:0]  tx_word;

  assign word_nonflit = ~o3_valid | o3_marker;
  assign word_check   = lane_check(o3_data) ^ {CHECK_BITS{word_nonflit}};

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_word <= {~lane_check(FLIT_BITS'(0)), FLIT_BITS'(0)};
    end else begin
      tx_word <= {word_check, o3_data};
    end
  end

  // ----------------------------------------------------------------------
  // Port register
  // ----------------------------------------------------------------------
  // The word leaves on the falling edge, half a cycle after O4, because
  // tx_clk is forwarded on the rising edge and the pins must change in
  // the middle of its cycle.
  always_ff @(negedge clk) begin
    lnk_word <= tx_word;
  end

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------
  idle_is_zero : assert property (@(posedge clk) disable iff (rst !== 1'b0) o3_valid || (o3_data == '0 && !o3_marker));

endmodule
