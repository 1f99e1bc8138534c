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
  // The core state is judged two edges after the access phase begins, when
  // the synchronizer shows the core as it was at that edge. An access then
  // waits for the previous acknowledge to fall, which also covers one
  // abandoned by a bus reset.
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SETTLE,
    STATE_DECIDE,
    STATE_HOLD,
    STATE_REQUEST
  } state_t;

  state_t      state_q;
  logic        request_q;
  logic        ready_q;
  logic        error_q;
  logic [31:0] read_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q     <= STATE_IDLE;
      request_q   <= 1'b0;
      ready_q     <= 1'b0;
      error_q     <= 1'b0;
      read_data_q <= '0;
    end else begin
      ready_q     <= 1'b0;
      error_q     <= 1'b0;
      case (state_q)
        STATE_IDLE: begin
          if (apb_psel && !ready_q) begin
            state_q     <= STATE_SETTLE;
          end
        end
        STATE_SETTLE: begin
          state_q     <= STATE_DECIDE;
        end
        STATE_DECIDE: begin
          if (!core_ready_sync) begin
            state_q     <= STATE_IDLE;
            ready_q     <= 1'b1;
            error_q     <= 1'b1;
            read_data_q <= '0;
          end else if (!acknowledge_sync) begin
            state_q     <= STATE_REQUEST;
            request_q   <= 1'b1;
          end else begin
            state_q     <= STATE_HOLD;
          end
        end
        STATE_HOLD: begin
          if (!acknowledge_sync) begin
            state_q     <= STATE_REQUEST;
            request_q   <= 1'b1;
          end
        end
        STATE_REQUEST: begin
          if (acknowledge_sync) begin
            state_q     <= STATE_IDLE;
            request_q   <= 1'b0;
            ready_q     <= 1'b1;
            error_q     <= core_error;
            read_data_q <= core_read_data;
          end
        end
        default: begin
          state_q     <= STATE_IDLE;
        end
      endcase
    end
  end

  assign request     = request_q;
  assign apb_pready  = ready_q;
  assign apb_pslverr = error_q;
  assign apb_prdata  = read_data_q;

  // Every access is seen first in its setup phase
  logic unused_penable;

  assign unused_penable = apb_penable;

endmodule
