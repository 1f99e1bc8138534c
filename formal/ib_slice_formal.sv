// ======================================================================
// ib_slice_formal.sv   inbound slice with free inputs for the proof
// ======================================================================

module ib_slice_formal
  import irlc_pkg::*;
#(
  parameter int N = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_credit,
  input  logic                   scan_en,
  input  logic [N*2-1:0]         lane_class,
  input  logic [N*FLIT_BITS-1:0] lane_data,
  input  logic                   arm_a_valid,
  input  logic [LANE_BITS-1:0]   arm_a_lane,
  input  logic                   arm_b_valid,
  input  logic [LANE_BITS-1:0]   arm_b_lane,
  input  logic                   fab_credit,
  input  logic                   fab_ready
);

  // ----------------------------------------------------------------------
  // Slice under proof
  // ----------------------------------------------------------------------
  // Both clocks are the one step of the proof. The counts and DROP hold
  // no flop of the ungated clock in their fan-in, so a stopped region
  // clock only removes steps from their sequence.
  irlc_ib_slice #(
    .N (N)
  ) u_slice (
    .clk             (clk),
    .clk_free        (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rst_credit      (rst_credit),
    .lane_class      (lane_class),
    .lane_data       (lane_data),
    .arm_a_valid     (arm_a_valid),
    .arm_a_lane      (arm_a_lane),
    .arm_b_valid     (arm_b_valid),
    .arm_b_lane      (arm_b_lane),
    .fab_valid       (),
    .fab_data        (),
    .fab_credit      (fab_credit),
    .fab_ready       (fab_ready),
    .delivered_count (),
    .expected_count  (),
    .drop            (),
    .st_empty        (),
    .st_deliver      ()
  );

  // ----------------------------------------------------------------------
  // Reset in the first step
  // ----------------------------------------------------------------------
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // ----------------------------------------------------------------------
  // Claim of the surviving mutant
  // ----------------------------------------------------------------------
  ahead_unreached : assert property (@(posedge clk) disable iff (rst !== 1'b0) !u_slice.ahead);

endmodule
