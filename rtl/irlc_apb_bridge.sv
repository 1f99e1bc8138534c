// ======================================================================
// irlc_apb_bridge.sv   APB bus interface on apb_clk
// ======================================================================

module irlc_apb_bridge (
  input  logic        clk,             // apb_clk
  input  logic        rst,             // bus reset, synchronous

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // handshake with the core side
  output logic        request,         // level, held until the acknowledge
  input  logic        acknowledge,     // core_clk domain
  input  logic        core_ready,      // core_clk domain, core out of reset
  input  logic [31:0] core_read_data,  // stable while acknowledge is high
  input  logic        core_error       // stable while acknowledge is high
);

  // ----------------------------------------------------------------------
  // Synchronizers
  // ----------------------------------------------------------------------
  logic acknowledge_sync;
  logic core_ready_sync;

  irlc_sync u_ack_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  irlc_sync u_ready_sync (
    .clk (clk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  // ----------------------------------------------------------------------
  // Transfer control
  // ----------------------------------------------------------------------
  // An access starts in its setup or access phase, once the previous
  // acknowledge has fallen. The acknowledge of an access abandoned by a
  // bus reset is waited out the same way.
  logic request_q;
  logic ready_q;
  logic error_q;
  logic [31:0] read_data_q;
  logic start;

  assign start = apb_psel && !request_q && !ready_q && !acknowledge_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_q   <= 1'b0;
      ready_q     <= 1'b0;
      error_q     <= 1'b0;
      read_data_q <= '0;
    end else if (start && !core_ready_sync) begin
      ready_q     <= 1'b1;
      error_q     <= 1'b1;
      read_data_q <= '0;
    end else if (start) begin
      request_q   <= 1'b1;
    end else if (request_q && acknowledge_sync) begin
      request_q   <= 1'b0;
      ready_q     <= 1'b1;
      error_q     <= core_error;
      read_data_q <= core_read_data;
    end else begin
      ready_q     <= 1'b0;
      error_q     <= 1'b0;
    end
  end

  assign request     = request_q;
  assign apb_pready  = ready_q;
  assign apb_pslverr = error_q;
  assign apb_prdata  = read_data_q;

  logic unused_penable;
  assign unused_penable = apb_penable;

endmodule
