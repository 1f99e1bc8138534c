// ======================================================================
// irlc_sideband.sv   sideband frames, symbol code and frame lock
// ======================================================================

module irlc_sideband
  import irlc_pkg::*;
#(
  parameter int N = 8
) (
  input  logic                   clk,              // ungated core clock
  input  logic                   rst,              // core reset, synchronous

  // transmit slots
  output logic                   tx_prepare,       // compose the symbol of tx_slot
  output logic [LANE_BITS-1:0]   tx_slot,
  output logic [N-1:0]           tx_slot_select,   // tx_slot, one-hot
  output logic                   tx_request_frame,
  input  logic [10:0]            tx_payload,       // taken two cycles after tx_prepare
  output logic [7:0]             lnk_tx_sb,

  // receive pins and elastic pointers
  input  logic                   rx_clk,
  input  logic                   rx_rst,
  input  logic [7:0]             lnk_rx_sb,
  input  logic [1:0]             wr_ptr,           // rx_clk domain
  input  logic [1:0]             rd_ptr,
  input  logic                   running,

  // receive frame
  input  logic                   relock,           // link not ACTIVE
  input  logic                   link_clear,       // registered, link restart
  output logic                   rx_lock,          // a TRAIN set the frame
  output logic                   rx_shifted,       // the mirror's frame has moved

  // received symbols, one per slot of the locked frame
  output logic                   rx_valid,
  output logic [LANE_BITS-1:0]   rx_slot,
  output logic [2:0]             rx_opcode,
  output logic [7:0]             rx_argument,
  output logic                   rx_dropped,

  // saturating counters
  output logic [15:0]            count_corrected,
  output logic [15:0]            count_dropped
);

  localparam int                    FRAME_CYCLES = 2 * N;
  localparam int                    CYCLE_BITS   = $clog2(FRAME_CYCLES);
  localparam logic [CYCLE_BITS-1:0] LAST_CYCLE   = CYCLE_BITS'(FRAME_CYCLES - 1);

  // ----------------------------------------------------------------------
  // Transmit frame
  // ----------------------------------------------------------------------
  // The frame counter runs ahead of the pins. A slot's symbol is asked
  // for in cycle t, the payload is taken at the end of t+2, and its two
  // bytes are taken into tx_byte in cycles t+4 and t+5 and reach the pins
  // half a cycle later.
  logic [CYCLE_BITS-1:0] prepare_cycle;
  logic                  prepare_odd_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      prepare_cycle     <= '0;
      prepare_odd_frame <= 1'b0;
    end else if (prepare_cycle == LAST_CYCLE) begin
      prepare_cycle     <= '0;
      prepare_odd_frame <= !prepare_odd_frame;
    end else begin
      prepare_cycle     <= prepare_cycle + 1'b1;
    end
  end

  // slot request
  logic [CYCLE_BITS-2:0] prepare_slot;

  assign prepare_slot = prepare_cycle[CYCLE_BITS-1:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_prepare       <= 1'b0;
      tx_slot          <= '0;
      tx_slot_select   <= '0;
      tx_request_frame <= 1'b0;
    end else begin
      tx_prepare       <= !prepare_cycle[0];
      tx_slot          <= LANE_BITS'(prepare_slot);
      tx_slot_select   <= N'(1) << prepare_slot;
      tx_request_frame <= !prepare_odd_frame;
    end
  end

  // symbol and byte steps
  logic [3:0]  prepare_delay;
  logic        take_symbol;
  logic        send_low;
  logic        send_high;
  logic [15:0] tx_symbol;

  assign take_symbol = prepare_delay[1];
  assign send_low    = prepare_delay[2];
  assign send_high   = prepare_delay[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      prepare_delay <= '0;
    end else begin
      prepare_delay <= {prepare_delay[2:0], tx_prepare};
    end
  end

  // All ones in reset is the reserved opcode with good check bits, so an
  // active mirror drops it and restarts after four symbols.
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_symbol <= '1;
    end else if (take_symbol) begin
      tx_symbol <= {symbol_check(tx_payload), tx_payload};
    end
  end

  logic [7:0] tx_byte;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_byte <= '1;
    end else if (send_low) begin
      tx_byte <= tx_symbol[7:0];
    end else if (send_high) begin
      tx_byte <= tx_symbol[15:8];
    end
  end

  // Port register on the falling edge, as the lane words
  always_ff @(negedge clk) begin
    lnk_tx_sb <= tx_byte;
  end

  // ----------------------------------------------------------------------
  // Capture and elastic entries, rx_clk
  // ----------------------------------------------------------------------
  logic [7:0]      rx_capture;
  logic [3:0][7:0] rx_entry;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      rx_capture <= '0;
      rx_entry   <= '0;
    end else begin
      rx_capture         <= lnk_rx_sb;
      rx_entry[wr_ptr]   <= rx_capture;
    end
  end

  // ----------------------------------------------------------------------
  // Read and syndrome, core_clk
  // ----------------------------------------------------------------------
  logic [7:0]  rx_byte;
  logic [7:0]  rx_byte_prev;
  logic [2:0]  rx_live;
  logic [10:0] symbol_payload;
  logic [4:0]  symbol_syndrome;
  logic        symbol_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_byte      <= '0;
      rx_byte_prev <= '0;
      rx_live      <= '0;
    end else begin
      rx_byte      <= rx_entry[rd_ptr];
      rx_byte_prev <= rx_byte;
      rx_live      <= {rx_live[1:0], running};
    end
  end

  // every cycle pairs the byte with the one before
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_payload  <= '0;
      symbol_syndrome <= '0;
    end else begin
      symbol_payload  <= {rx_byte[2:0], rx_byte_prev};
      symbol_syndrome <= rx_byte[7:3] ^ symbol_check({rx_byte[2:0], rx_byte_prev});
    end
  end

  // After a core reset or a link restart the mirror may still send
  // symbols of the old session until it has restarted too, so nothing is
  // decoded until the third end of an odd frame, 8N + 1 to 12N cycles
  // later. The frame counter is not cleared by a restart. link_clear
  // rises at the edge after the restart and quiet one edge later, so
  // link_clear also stops the decode in the cycle between.
  logic       quiet;
  logic [1:0] quiet_frames;

  always_ff @(posedge clk) begin
    if (rst || link_clear) begin
      quiet        <= 1'b1;
      quiet_frames <= '0;
    end else if (quiet && prepare_cycle == LAST_CYCLE && prepare_odd_frame) begin
      quiet        <= quiet_frames != 2'd2;
      quiet_frames <= quiet_frames + 1'b1;
    end
  end

  assign symbol_live = rx_live[2] && !quiet && !link_clear;

  // ----------------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------------
  logic [10:0] flip;
  logic        syndrome_zero;
  logic        check_bit_error;
  logic [10:0] payload;
  logic        corrected;
  logic        dropped;

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      flip[i] = symbol_syndrome == SYMBOL_COLUMNS[i];
    end
  end

  assign syndrome_zero   = symbol_syndrome == 5'h00;
  assign check_bit_error = symbol_syndrome == 5'h01 ||
                           symbol_syndrome == 5'h02 ||
                           symbol_syndrome == 5'h04 ||
                           symbol_syndrome == 5'h08 ||
                           symbol_syndrome == 5'h10;
  assign payload         = symbol_payload[10:0] ^ flip;
  assign corrected       = |flip || check_bit_error;
  assign dropped         = !(syndrome_zero || corrected) || payload[10:8] == OP_NONE;

  // ----------------------------------------------------------------------
  // Receive frame
  // ----------------------------------------------------------------------
  // While the link is not ACTIVE every good TRAIN sets the frame, taking
  // the cycle that completes it as the second cycle of its slot.
  logic [3:0]            train_slot;
  logic                  lock_hit;
  logic [CYCLE_BITS-1:0] rx_cycle;
  logic                  rx_locked;
  logic                  at_slot;
  logic [LANE_BITS-1:0]  slot_here;

  assign train_slot = symbol_payload[6:3];
  assign lock_hit   = symbol_live &&
                      relock &&
                      syndrome_zero &&
                      symbol_payload[10:8] == OP_TRAIN &&
                      symbol_payload[2:0] == TRAIN_PATTERN &&
                      32'(train_slot) < N;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_cycle  <= '0;
      rx_locked <= 1'b0;
    end else if (lock_hit) begin
      rx_cycle  <= 32'(train_slot) == N - 1 ? '0 : CYCLE_BITS'({train_slot, 1'b0} + 5'd2);
      rx_locked <= 1'b1;
    end else if (rx_cycle == LAST_CYCLE) begin
      rx_cycle  <= '0;
    end else begin
      rx_cycle  <= rx_cycle + 1'b1;
    end
  end

  assign at_slot   = lock_hit || (symbol_live && rx_locked && rx_cycle[0]);
  assign slot_here = lock_hit ? train_slot : LANE_BITS'(rx_cycle[CYCLE_BITS-1:1]);

  // A mirror that was reset alone restarts its frame at any phase. When
  // the shift is odd, its TRAIN bytes pair up across slots and decode
  // mostly as corrected symbols, not as dropped ones, so the locked side
  // also watches the other byte phase. Two TRAINs without ready there in
  // a row mean the mirror has moved. One such pair can be formed by
  // chance from a GRANT and the symbol after it, two in a row cannot in
  // practice.
  logic off_train;
  logic off_train_last;

  assign off_train = symbol_live &&
                     !relock &&
                     rx_locked &&
                     !rx_cycle[0] &&
                     syndrome_zero &&
                     symbol_payload[10:7] == {OP_TRAIN, 1'b0} &&
                     symbol_payload[2:0] == TRAIN_PATTERN &&
                     32'(train_slot) < N;

  always_ff @(posedge clk) begin
    if (rst) begin
      off_train_last <= 1'b0;
      rx_shifted     <= 1'b0;
    end else begin
      if (!rx_cycle[0]) begin
        off_train_last <= off_train;
      end
      rx_shifted <= off_train && off_train_last;
    end
  end

  // ----------------------------------------------------------------------
  // Events
  // ----------------------------------------------------------------------
  logic rx_corrected;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_lock      <= 1'b0;
      rx_valid     <= 1'b0;
      rx_slot      <= '0;
      rx_opcode    <= '0;
      rx_argument  <= '0;
      rx_corrected <= 1'b0;
      rx_dropped   <= 1'b0;
    end else begin
      rx_lock      <= lock_hit;
      rx_valid     <= at_slot;
      rx_slot      <= slot_here;
      rx_opcode    <= payload[10:8];
      rx_argument  <= payload[7:0];
      rx_corrected <= corrected && !dropped;
      rx_dropped   <= dropped;
    end
  end

  // ----------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      count_corrected <= '0;
      count_dropped   <= '0;
    end else begin
      if (rx_valid && rx_corrected && count_corrected != 16'hFFFF) begin
        count_corrected <= count_corrected + 1'b1;
      end
      if (rx_valid && rx_dropped && count_dropped != 16'hFFFF) begin
        count_dropped <= count_dropped + 1'b1;
      end
    end
  end

endmodule
