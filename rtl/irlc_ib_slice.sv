// ======================================================================
// irlc_ib_slice.sv   inbound slice: crossbar, order, hold, delivery
// ======================================================================

module irlc_ib_slice
  import irlc_pkg::*;
#(
  parameter int N = 8
) (
  input  logic                   clk,              // gated region clock
  input  logic                   clk_free,         // ungated core clock
  input  logic                   rst,              // link reset, synchronous
  input  logic                   scan_en,          // holds the SRAM port gates open in shift
  input  logic                   rst_credit,       // core reset, for the credit counter

  // I3 of every receive lane
  input  logic [N*2-1:0]         lane_class,
  input  logic [N*FLIT_BITS-1:0] lane_data,

  // lanes taken, registered in the throttle
  input  logic                   arm_a_valid,
  input  logic [LANE_BITS-1:0]   arm_a_lane,
  input  logic                   arm_b_valid,
  input  logic [LANE_BITS-1:0]   arm_b_lane,

  // fabric, west edge
  output logic                   fab_valid,        // I5, registered
  output logic [FLIT_BITS-1:0]   fab_data,
  input  logic                   fab_credit,
  input  logic                   fab_ready,        // credits counted only while high

  // to the sideband
  output logic [COUNT_BITS-1:0]  delivered_count,
  output logic [COUNT_BITS-1:0]  expected_count,
  output logic                   drop,

  // status
  output logic                   st_empty,         // nothing held or in flight
  output logic                   st_deliver        // a flit leaves on fab_valid
);

  // ----------------------------------------------------------------------
  // Arm input register
  // ----------------------------------------------------------------------
  // The lanes taken cross the block from the throttle, so they are
  // registered here before they steer the crossbar.
  logic                 taken_a_valid;
  logic [LANE_BITS-1:0] taken_a_lane;
  logic                 taken_b_valid;
  logic [LANE_BITS-1:0] taken_b_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_a_valid <= 1'b0;
      taken_b_valid <= 1'b0;
    end else begin
      taken_a_valid <= arm_a_valid;
      taken_b_valid <= arm_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    taken_a_lane <= arm_a_lane;
    taken_b_lane <= arm_b_lane;
  end

  // ----------------------------------------------------------------------
  // I4 crossbar register
  // ----------------------------------------------------------------------
  // An idle word has zero data, so the data of both armed lanes can be
  // ORed. Where both carry a word, the class is an error anyway.
  logic [1:0]           class_a;
  logic [1:0]           class_b;
  logic [1:0]           pick_class;
  logic [FLIT_BITS-1:0] pick_data;

  always_comb begin
    class_a   = WORD_IDLE;
    class_b   = WORD_IDLE;
    pick_data = '0;
    for (int l = 0; l < N; l++) begin
      if (taken_a_valid && taken_a_lane == LANE_BITS'(l)) begin
        class_a   = lane_class[l*2 +: 2];
        pick_data = pick_data | lane_data[l*FLIT_BITS +: FLIT_BITS];
      end
      if (taken_b_valid && taken_b_lane == LANE_BITS'(l)) begin
        class_b   = lane_class[l*2 +: 2];
        pick_data = pick_data | lane_data[l*FLIT_BITS +: FLIT_BITS];
      end
    end
  end

  always_comb begin
    if (class_a == WORD_IDLE) begin
      pick_class = class_b;
    end else if (class_b == WORD_IDLE) begin
      pick_class = class_a;
    end else begin
      pick_class = WORD_ERROR;
    end
  end

  logic [1:0]           i4_class;
  logic [FLIT_BITS-1:0] i4_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      i4_class <= WORD_IDLE;
    end else begin
      i4_class <= pick_class;
    end
  end

  always_ff @(posedge clk) begin
    i4_data <= pick_data;
  end

  // ----------------------------------------------------------------------
  // Sequence rules
  // ----------------------------------------------------------------------
  logic [COUNT_BITS-1:0] incoming;
  logic [COUNT_BITS-1:0] expected;

  logic                  is_flit;
  logic                  is_marker;
  logic                  is_error;
  logic [COUNT_BITS-1:0] marker_count;
  logic [COUNT_BITS-1:0] lag;
  logic [COUNT_BITS-1:0] marker_lag;
  logic                  marker_ok;
  logic                  in_step;
  logic                  behind;
  logic                  taken;
  logic                  duplicate;
  logic                  ahead;
  logic                  marker_behind;

  assign is_flit      = i4_class == WORD_FLIT;
  assign is_marker    = i4_class == WORD_MARKER;
  assign is_error     = i4_class == WORD_ERROR;
  assign marker_count = i4_data[COUNT_BITS-1:0];

  // Behind means a difference of 129 to 255, ahead one of 1 to 128. A
  // marker exactly 128 ahead comes from a full hold buffer whose NAK was
  // lost, so it must raise DROP and a NAK rather than set incoming.
  assign lag        = incoming - expected;
  assign marker_lag = marker_count - expected;
  assign in_step    = lag == '0;
  assign behind        = lag[COUNT_BITS-1] && |lag[COUNT_BITS-2:0];
  assign marker_behind = marker_lag[COUNT_BITS-1] && |marker_lag[COUNT_BITS-2:0];
  assign marker_ok     = marker_lag == '0 || marker_behind;

  assign taken     = is_flit & ~drop & in_step;
  assign duplicate = is_flit & ~drop & behind;
  assign ahead     = is_flit & ~drop & ~in_step & ~behind;

  always_ff @(posedge clk) begin
    if (rst) begin
      incoming <= '0;
      expected <= '0;
      drop     <= 1'b0;
    end else begin
      if (is_marker && marker_ok) begin
        incoming <= marker_count;
      end else if (taken || duplicate) begin
        incoming <= incoming + 1'b1;
      end
      if (taken) begin
        expected <= expected + 1'b1;
      end
      if (is_error || ahead) begin
        drop <= 1'b1;
      end else if (is_marker) begin
        drop <= ~marker_ok;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Fabric credits, ungated clock
  // ----------------------------------------------------------------------
  // A credit is spent at the edge that loads I5, so a delivery abandoned
  // by a link restart keeps its credit.
  logic                  credit_q;
  logic [COUNT_BITS-1:0] credits;
  logic                  spend;

  always_ff @(posedge clk_free) begin
    if (rst_credit) begin
      credit_q <= 1'b0;
      credits  <= '0;
    end else begin
      credit_q <= fab_credit & fab_ready;
      credits  <= credits + COUNT_BITS'(credit_q) - COUNT_BITS'(spend);
    end
  end

  // ----------------------------------------------------------------------
  // Hold buffer and delivery
  // ----------------------------------------------------------------------
  // Flits from `issued` up to `expected` wait in the buffer. A read issued
  // at one edge loads I5 at the next, so its credit is still counted
  // while it is pending.
  logic [COUNT_BITS-1:0] issued;
  logic                  read_pending;
  logic                  buffer_empty;
  logic                  credit_ok;
  logic                  direct;
  logic                  drain;
  logic [FLIT_BITS-1:0]  read_data;

  assign buffer_empty = issued == expected;
  assign credit_ok    = read_pending ? |credits[COUNT_BITS-1:1] : |credits;
  assign direct       = taken & buffer_empty & ~read_pending & credit_ok;
  assign drain        = ~buffer_empty & credit_ok;
  assign spend        = (direct | read_pending) & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued       <= '0;
      read_pending <= 1'b0;
    end else begin
      issued       <= issued + COUNT_BITS'(direct | drain);
      read_pending <= drain;
    end
  end

  irlc_hold_buffer u_hold (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (taken & ~direct),
    .write_address (expected[ADDR_BITS-1:0]),
    .write_data    (i4_data),
    .read_enable   (drain),
    .read_address  (issued[ADDR_BITS-1:0]),
    .read_data     (read_data)
  );

  // ----------------------------------------------------------------------
  // I5 fabric output register
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      fab_valid       <= 1'b0;
      delivered_count <= '0;
    end else begin
      fab_valid       <= direct | read_pending;
      delivered_count <= delivered_count + COUNT_BITS'(fab_valid);
    end
  end

  // SRAM read data meets only this last mux before the flop
  always_ff @(posedge clk) begin
    fab_data <= read_pending ? read_data : i4_data;
  end

  // ----------------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------------
  // st_empty crosses the block, so it is registered here and again in the
  // throttle. Its flop runs on the ungated clock, so that it always shows
  // the state of a stopped region.
  logic empty_q;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      empty_q <= 1'b1;
    end else begin
      empty_q <= buffer_empty & ~read_pending & ~fab_valid & ~taken;
    end
  end

  assign expected_count = expected;
  assign st_empty       = empty_q;
  assign st_deliver     = fab_valid;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------
  logic [COUNT_BITS-1:0] held;

  assign held = expected - issued;

  hold_buffer_free : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(taken && !direct && held[COUNT_BITS-1]));
  credits_bounded  : assert property (@(posedge clk_free) disable iff (rst_credit !== 1'b0) !(credit_q && !spend && credits == '1));
  entry_apart      : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(drain && taken && !direct && issued[ADDR_BITS-1:0] == expected[ADDR_BITS-1:0]));

  // Incoming is set only by a marker that is not ahead and then counts up
  // to expected, so a flit never meets a difference of exactly 128
  flit_edge_unreached : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(is_flit && !drop && lag == {1'b1, {(COUNT_BITS-1){1'b0}}}));

  // Incoming equals expected or lies 1 to 127 behind it, in SYNC and in DROP
  incoming_not_ahead : assert property (@(posedge clk) disable iff (rst !== 1'b0) lag == '0 || lag > {1'b1, {(COUNT_BITS-1){1'b0}}});

endmodule
