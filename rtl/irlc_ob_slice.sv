// ======================================================================
// irlc_ob_slice.sv   outbound slice: fabric input, hold buffer, replay
// ======================================================================

module irlc_ob_slice
  import irlc_pkg::*;
(
  input  logic                   clk,              // gated region clock
  input  logic                   rst,              // link reset, synchronous
  input  logic                   scan_en,          // holds the SRAM port gates open in shift

  // fabric, west edge
  input  logic                   fab_valid,
  input  logic [FLIT_BITS-1:0]   fab_data,
  output logic                   fab_credit,       // registered
  output logic                   fab_open,         // registered

  // throttle control, levels
  input  logic                   ctl_open,
  input  logic                   ctl_send,

  // acknowledgements and NAKs, one-cycle pulses
  input  logic                   ack_valid,
  input  logic                   nak_valid,
  input  logic [COUNT_BITS-1:0]  ack_count,        // count of the ACK or NAK

  // slice output register O2, to every transmit lane
  output logic                   out_valid,
  output logic                   out_marker,
  output logic [FLIT_BITS-1:0]   out_data,

  // status
  output logic                   st_accept,        // O1 holds an accepted flit
  output logic                   st_idle           // region may be gated
);

  localparam logic [COUNT_BITS-1:0] ENTRIES = COUNT_BITS'(HOLD_DEPTH);

  // ----------------------------------------------------------------------
  // O1 fabric input register
  // ----------------------------------------------------------------------
  logic                 o1_valid;
  logic [FLIT_BITS-1:0] o1_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      o1_valid <= 1'b0;
    end else begin
      o1_valid <= fab_valid;
    end
  end

  always_ff @(posedge clk) begin
    o1_data <= fab_data;
  end

  // ----------------------------------------------------------------------
  // Control input register
  // ----------------------------------------------------------------------
  // The levels cross the block from the throttle, so they are registered
  // here before they steer O2, the hold-buffer read and the credits.
  logic control_open;
  logic control_send;

  always_ff @(posedge clk) begin
    if (rst) begin
      control_open <= 1'b0;
      control_send <= 1'b0;
    end else begin
      control_open <= ctl_open;
      control_send <= ctl_send;
    end
  end

  // ----------------------------------------------------------------------
  // Acknowledgement input register
  // ----------------------------------------------------------------------
  // The pulses cross the block from the throttle, so they are registered
  // here before the range check.
  logic                  ack_q;
  logic                  nak_q;
  logic [COUNT_BITS-1:0] count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_q <= 1'b0;
      nak_q <= 1'b0;
    end else begin
      ack_q <= ack_valid;
      nak_q <= nak_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_q <= ack_count;
  end

  // ----------------------------------------------------------------------
  // Counts
  // ----------------------------------------------------------------------
  logic [COUNT_BITS-1:0] written;
  logic [COUNT_BITS-1:0] sent;
  logic [COUNT_BITS-1:0] acked;
  logic [COUNT_BITS-1:0] sent_next_number;

  logic [COUNT_BITS-1:0] freed;
  logic [COUNT_BITS-1:0] held;
  logic                  in_range;
  logic                  ack_apply;
  logic                  nak_apply;

  assign freed     = count_q - acked;
  assign held      = written - acked;
  assign in_range  = freed <= held;
  assign ack_apply = ack_q & in_range;
  assign nak_apply = nak_q & in_range;

  assign sent_next_number = sent + 1'b1;

  // A NAK repeated before its marker arrived can rewind `sent` behind a
  // later ACK. Sending then moves on from the acked count, after a marker,
  // instead of resending flits that the mirror has already delivered.
  logic [COUNT_BITS-1:0] unsent;
  logic                  behind;
  logic                  rewind;
  logic [COUNT_BITS-1:0] rewind_to;

  assign unsent    = written - sent;
  assign behind    = unsent > held;
  assign rewind    = nak_apply | behind;
  assign rewind_to = nak_apply ? count_q : acked;

  // ----------------------------------------------------------------------
  // O2 source selection
  // ----------------------------------------------------------------------
  logic send_q;
  logic marker_pending;
  logic read_ready;                                 // SRAM output holds flit `sent`

  logic send_rise;
  logic marker_due;
  logic parked;
  logic parked_after;
  logic take_marker;
  logic take_buffer;
  logic take_bypass;
  logic take_flit;

  assign send_rise    = control_send & ~send_q;
  assign marker_due   = marker_pending | send_rise;
  assign parked       = sent != written;
  assign parked_after = sent_next_number != written;

  assign take_marker = control_send & marker_due;
  assign take_buffer = control_send & ~marker_due & parked & read_ready;
  assign take_bypass = control_send & ~marker_due & ~parked & o1_valid;
  assign take_flit   = take_buffer | take_bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_q         <= 1'b0;
      marker_pending <= 1'b0;
    end else begin
      send_q         <= control_send;
      marker_pending <= rewind | (marker_pending & ~control_send);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
      sent    <= '0;
      acked   <= '0;
    end else begin
      written <= written + COUNT_BITS'(o1_valid);
      if (rewind) begin
        sent <= rewind_to;
      end else if (take_flit) begin
        sent <= sent_next_number;
      end
      if (ack_apply) begin
        acked <= count_q;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Hold buffer
  // ----------------------------------------------------------------------
  // The read runs one flit ahead of `sent`. A flit written at this edge
  // cannot be read at the same edge, so a replay that catches up with a
  // full-rate stream loses one cycle and then trails it until a gap.
  logic                 read_enable;
  logic [ADDR_BITS-1:0] read_address;
  logic                 read_valid_next;
  logic [FLIT_BITS-1:0] read_data;

  assign read_address    = take_buffer ? sent_next_number[ADDR_BITS-1:0] : sent[ADDR_BITS-1:0];
  assign read_valid_next = take_buffer ? parked_after : parked;
  assign read_enable     = read_valid_next & (take_buffer | ~read_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= read_valid_next & ~rewind;
    end
  end

  irlc_hold_buffer u_hold (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (o1_valid),
    .write_address (written[ADDR_BITS-1:0]),
    .write_data    (o1_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // ----------------------------------------------------------------------
  // O2 slice output register
  // ----------------------------------------------------------------------
  logic [FLIT_BITS-1:0] marker_word;

  assign marker_word = {{(FLIT_BITS-2*COUNT_BITS){1'b0}}, ~sent, sent};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= take_marker | take_flit;
    end
  end

  // SRAM read data meets only this last AND-OR before the flop. The data
  // is zero while out_valid is low, which the transmit lanes rely on.
  logic load_buffer;
  logic load_marker;
  logic load_bypass;

  assign load_buffer = take_buffer & ~rst;
  assign load_marker = take_marker & ~rst;
  assign load_bypass = take_bypass & ~rst;

  always_ff @(posedge clk) begin
    out_marker <= load_marker;
    out_data   <= (read_data & {FLIT_BITS{load_buffer}}) |
                  (marker_word & {FLIT_BITS{load_marker}}) |
                  (o1_data & {FLIT_BITS{load_bypass}});
  end

  // ----------------------------------------------------------------------
  // Fabric open and credits
  // ----------------------------------------------------------------------
  logic [COUNT_BITS-1:0] owed;
  logic                  reopen;
  logic                  credit_now;

  assign reopen     = control_open & ~fab_open & control_send & ~parked & ~marker_due & ~o1_valid & ~ack_q & ~nak_q;
  assign credit_now = control_open & fab_open & (owed != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_open   <= 1'b0;
      fab_credit <= 1'b0;
      owed       <= '0;
    end else begin
      fab_open   <= control_open & (fab_open | reopen);
      fab_credit <= credit_now;
      if (!control_open) begin
        owed <= '0;
      end else if (reopen) begin
        owed <= ENTRIES - held;
      end else if (fab_open) begin
        owed <= owed - COUNT_BITS'(credit_now) + (ack_apply ? freed : '0);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------------
  // The close timer restarts while control_open is high, so st_idle follows a
  // rise of ctl_open three cycles late. A rise belongs to a change, which
  // keeps the region ungated by itself.
  logic [3:0] closed_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      closed_cycles <= '0;
    end else if (fab_open || control_open) begin
      closed_cycles <= '0;
    end else if (!closed_cycles[3]) begin
      closed_cycles <= closed_cycles + 1'b1;
    end
  end

  // Registered here and again in the throttle, since it crosses the
  // block. Idleness holds once reached until the throttle opens the
  // channel, so the throttle may act on it a few cycles late.
  logic idle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= ~fab_open & closed_cycles[3] & (acked == sent) & ~o1_valid & ~out_valid;
    end
  end

  assign st_accept = o1_valid;
  assign st_idle   = idle_q;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------
  hold_buffer_free : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(o1_valid && held[COUNT_BITS-1]));
  credits_bounded  : assert property (@(posedge clk) disable iff (rst !== 1'b0) owed <= ENTRIES);
  idle_is_zero     : assert property (@(posedge clk) disable iff (rst !== 1'b0) out_valid || (out_data == '0 && !out_marker));
  entry_apart      : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_enable && o1_valid && read_address == written[ADDR_BITS-1:0]));

endmodule
