// ======================================================================
// irlc_mirror.sv   behavioural model of one irlc side
// ======================================================================

module irlc_mirror
  import irlc_model_pkg::*;
#(
  parameter int    N    = 8,
  parameter string NAME = "mirror"
) (
  input  logic             clk,
  input  logic             rst_n,

  output logic [N*137-1:0] lnk_tx_data,
  output logic [7:0]       lnk_tx_sb,
  output logic             tx_clk,
  input  logic [N*137-1:0] lnk_rx_data,
  input  logic [7:0]       lnk_rx_sb,
  input  logic             rx_clk,

  input  logic [N-1:0]     fab_in_valid,
  input  logic [N*128-1:0] fab_in_data,
  output logic [N-1:0]     fab_in_credit,
  output logic [N-1:0]     fab_in_open,
  output logic [N-1:0]     fab_out_valid,
  output logic [N*128-1:0] fab_out_data,
  input  logic [N-1:0]     fab_out_credit,
  output logic             fab_out_ready
);

  // ====================================================================
  // Constants
  // ====================================================================

  localparam int FRAME       = 2 * N;
  localparam int HOLD        = 128;
  localparam int OPEN_DELAY  = 4 * N;
  localparam int ARM_DELAY   = 4;
  localparam int READY_DELAY = 3;
  localparam int QUIET_ENDS  = 3;

  localparam int LINK_RESET    = 0;
  localparam int LINK_TRAINING = 1;
  localparam int LINK_ACTIVE   = 2;

  localparam int OB_CLOSED    = 0;
  localparam int OB_OPEN      = 1;
  localparam int OB_REOPENING = 2;

  localparam int CHANGE_NONE  = 0;
  localparam int CHANGE_MOVE  = 1;
  localparam int CHANGE_CLOSE = 2;
  localparam int CHANGE_OPEN  = 3;

  localparam int KIND_ANY = -1;

  assign tx_clk = ~clk;

  // ====================================================================
  // State
  // ====================================================================

  // Link
  int          link_state;
  bit          rx_running;
  bit          have_train;
  bit          rx_locked;
  int          rx_cycle;
  logic [7:0]  rx_previous;
  int          drop_run;
  int          other_train_run;
  int          open_timer;
  bit          channels_opened;
  int          tx_cycle;
  bit          tx_request_frame;
  logic [15:0] tx_symbol;
  longint      cycle;
  longint      release_cycle;
  longint      active_cycle;
  int          open_delay;
  bit          slip_pending;
  int          ready_timer;
  int          quiet_ends;         // odd-frame ends left before decoding resumes
  longint      quiet_start;
  logic [N*137+7:0] rx_fifo[$];

  // Outbound channels
  int          ob_state   [N];
  int          ob_lane    [N];
  logic [7:0]  ob_written [N];
  logic [7:0]  ob_sent    [N];
  logic [7:0]  ob_acked   [N];
  flit_t       ob_hold    [N][HOLD];
  bit          ob_marker  [N];
  int          ob_owed    [N];
  int          ob_window  [N];    // cycles the open output has been low
  bit          ob_discard [N];
  bit          ob_open_q  [N];

  // Inbound channels
  bit          ib_taken   [N];
  int          ib_lane    [N];
  int          ib_second  [N];
  bit          ib_drop    [N];
  logic [7:0]  ib_expected [N];
  logic [7:0]  ib_incoming [N];
  logic [7:0]  ib_delivered[N];
  flit_t       ib_queue   [N][$];
  int          ib_credits [N];
  int          ib_arm_timer[N];
  int          ib_arm_lane [N];

  // Grants owed, per slot
  bit          grant_owed    [N];
  logic [7:0]  grant_argument[N];

  // Own change
  int          change_kind;
  int          change_channel;
  int          change_from;
  int          change_to;
  int          change_wait_op;
  int          change_wait_lane;
  longint      change_first_request;
  int          command_kind   [$];
  int          command_channel[$];
  int          command_lane   [$];

  // Changes of the far side, seen as receiver
  longint      far_change_start[N];
  int          far_request_slot  [$];
  int          far_request_opcode[$];
  int          far_request_lane  [$];
  bit          far_request_open  [$];
  int          far_request_from  [$];
  logic [N-1:0] far_request_used [$];
  longint      far_request_cycle [$];
  longint      far_request_last_end [$];
  longint      far_change_last_end;

  // Error injection, one armed entry per lane and per direction
  bit          tx_word_armed [N];
  int          tx_word_kind  [N];
  word_t       tx_word_mask  [N];
  bit          rx_word_armed [N];
  int          rx_word_kind  [N];
  word_t       rx_word_mask  [N];
  bit          tx_symbol_armed;
  int          tx_symbol_opcode;
  int          tx_symbol_slot;
  logic [15:0] tx_symbol_mask;
  bit          rx_symbol_armed;
  int          rx_symbol_opcode;
  int          rx_symbol_slot;
  logic [15:0] rx_symbol_mask;
  logic [7:0]  tx_symbol_high;

  // Bits 127 to 16 that were one in a flit hit as KIND_THREE, per lane,
  // cleared by the bench
  logic [111:0] three_ones_hit [N];

  // Counts read by the bench
  int          error_count;
  int          restart_count;
  int          changes_done;
  int          changes_rejected;
  int          change_cycles_max;
  int          far_changes_seen;
  int          far_change_cycles_max;
  int          symbols_corrected;
  int          symbols_dropped;
  int          naks_sent;
  int          naks_received;
  int          grants_sent;
  int          requests_sent;
  int          words_corrected [N];
  int          words_uncorrectable [N];
  int          tx_word_hits;
  int          tx_inject_corrected [N];
  int          tx_inject_uncorrectable [N];
  int          tx_symbol_inject_corrected;
  int          tx_symbol_inject_dropped;
  int          naks_sent_intact;
  int          naks_seen;
  int          rx_word_hits;
  int          tx_symbol_hits;
  int          rx_symbol_hits;
  int          free_lane_errors;
  int          early_symbols;
  bit          hold_requests;
  int          receive_delay;      // extra cycles in the capture queue, taken at each reset
  int          receive_start;
  bit          free_lane_check;    // cleared by the bench while the far side enters reset
  bit          symbol_corrected;   // the symbol being handled was corrected
  bit          quiet;
  bit          verbose;

  // Seen by the bench: symbols composed since the last reset or restart,
  // the NAKs and the last ACK or NAK argument of each slot, and the last
  // marker
  int          symbols_since_restart;
  int          drop_run_max;
  int          naks_in_slot      [N];
  logic [7:0]  last_answer       [N];
  int          markers_sent      [N];
  logic [7:0]  last_marker       [N];
  logic [7:0]  answer_at_marker  [N];

  // ====================================================================
  // Reports
  // ====================================================================

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 20) $display("ERROR %s cycle %0d: %s", NAME, cycle, text);
  endfunction

  function automatic void note(string text);
    if (!quiet) $display("NOTE %s cycle %0d: %s", NAME, cycle, text);
  endfunction

  function automatic void detail(string text);
    if (verbose) $display("DETAIL %s cycle %0d: %s", NAME, cycle, text);
  endfunction

  // Count a lies within [low, high] in the window of 256
  function automatic bit in_window(logic [7:0] count, logic [7:0] low, logic [7:0] high);
    return 8'(count - low) <= 8'(high - low);
  endfunction

  // A count exactly 128 from the reference is ahead of it
  function automatic bit not_ahead(logic [7:0] count, logic [7:0] reference);
    return 8'(reference - count) < 8'd128;
  endfunction

  // ====================================================================
  // Bench controls
  // ====================================================================

  // kind 1 moves an open channel or opens a closed one, kind 2 closes
  task automatic command(int kind, int channel, int lane);
    command_kind.push_back(kind);
    command_channel.push_back(channel);
    command_lane.push_back(lane);
  endtask

  function automatic bit change_busy();
    return change_kind != CHANGE_NONE || command_kind.size() != 0;
  endfunction

  function automatic word_t bit_mask(int bit0, int bit1);
    word_t mask;
    mask = '0;
    mask[bit0] = 1'b1;
    if (bit1 >= 0) mask[bit1] = 1'b1;
    return mask;
  endfunction

  task automatic inject_tx_word(int lane, int kind, int bit0, int bit1);
    tx_word_armed[lane] = 1'b1;
    tx_word_kind[lane]  = kind;
    tx_word_mask[lane]  = bit_mask(bit0, bit1);
  endtask

  task automatic inject_rx_word(int lane, int kind, int bit0, int bit1);
    rx_word_armed[lane] = 1'b1;
    rx_word_kind[lane]  = kind;
    rx_word_mask[lane]  = bit_mask(bit0, bit1);
  endtask

  task automatic inject_tx_symbol(int opcode, int slot, int bit0, int bit1);
    word_t mask;
    mask = bit_mask(bit0, bit1);
    tx_symbol_armed  = 1'b1;
    tx_symbol_opcode = opcode;
    tx_symbol_slot   = slot;
    tx_symbol_mask   = mask[15:0];
  endtask

  task automatic inject_rx_symbol(int opcode, int slot, int bit0, int bit1);
    word_t mask;
    mask = bit_mask(bit0, bit1);
    rx_symbol_armed  = 1'b1;
    rx_symbol_opcode = opcode;
    rx_symbol_slot   = slot;
    rx_symbol_mask   = mask[15:0];
  endtask

  function automatic bit injections_pending();
    bit pending;
    pending = tx_symbol_armed | rx_symbol_armed;
    for (int l = 0; l < N; l++) pending |= tx_word_armed[l] | rx_word_armed[l];
    return pending;
  endfunction

  // Restart with the transmit frame moved by one cycle, as after a reset
  // whose all-ones symbols were lost, to reach the rule of the other phase
  task automatic slip_frame();
    slip_pending = 1'b1;
  endtask

  function automatic bit far_change_busy();
    for (int c = 0; c < N; c++) if (far_change_start[c] >= 0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit link_active();
    return link_state == LINK_ACTIVE && channels_opened;
  endfunction

  function automatic int tx_lane_of(int channel);
    return ob_lane[channel];
  endfunction

  function automatic bit tx_channel_open(int channel);
    return ob_state[channel] == OB_OPEN;
  endfunction

  function automatic int rx_lane_of(int channel);
    return ib_taken[channel] ? ib_lane[channel] : -1;
  endfunction

  // ====================================================================
  // Link events
  // ====================================================================

  task automatic clear_channels(bit restart);
    for (int c = 0; c < N; c++) begin
      if (restart) ob_discard[c] = 1'b1;
      ob_state[c]   = OB_CLOSED;
      ob_lane[c]    = -1;
      ob_written[c] = '0;
      ob_sent[c]    = '0;
      ob_acked[c]   = '0;
      ob_marker[c]  = 1'b0;
      ob_owed[c]    = 0;
      ib_taken[c]   = 1'b0;
      ib_lane[c]    = -1;
      ib_second[c]  = -1;
      ib_drop[c]    = 1'b0;
      ib_expected[c]  = '0;
      ib_incoming[c]  = '0;
      ib_delivered[c] = '0;
      ib_queue[c].delete();
      ib_arm_timer[c] = 0;
      ib_arm_lane[c]  = -1;
      grant_owed[c]   = 1'b0;
      far_change_start[c] = -1;
      last_answer[c]  = '0;
    end
    far_change_last_end = -1;
    change_kind = CHANGE_NONE;
    command_kind.delete();
    command_channel.delete();
    command_lane.delete();
  endtask

  task automatic restart_link(string reason);
    note($sformatf("link restart, %s", reason));
    restart_count++;
    symbols_since_restart = 0;
    quiet_ends      = QUIET_ENDS;
    quiet_start     = cycle;
    clear_channels(1'b1);
    link_state      = LINK_TRAINING;
    have_train      = 1'b0;
    rx_locked       = 1'b0;
    drop_run        = 0;
    other_train_run = 0;
    open_timer      = -1;
    channels_opened = 1'b0;
  endtask

  task automatic become_active();
    link_state      = LINK_ACTIVE;
    active_cycle    = cycle;
    free_lane_check = 1'b1;
    open_timer      = open_delay;
    drop_run        = 0;
    other_train_run = 0;
    // Inbound words are taken from activation on, two frames before the
    // model's own opening, so that an early flit of the far side is kept.
    for (int c = 0; c < N; c++) begin
      ib_taken[c]  = 1'b1;
      ib_lane[c]   = c;
      ib_second[c] = -1;
    end
    note("link active");
  endtask

  task automatic open_all();
    for (int c = 0; c < N; c++) begin
      ob_state[c]  = OB_REOPENING;
      ob_lane[c]   = c;
      ob_marker[c] = 1'b1;
    end
    channels_opened = 1'b1;
  endtask

  // ====================================================================
  // Messages received
  // ====================================================================

  function automatic void far_change_end(int slot);
    int cycles;
    if (far_change_start[slot] >= 0) begin
      cycles = int'(cycle - far_change_start[slot]);
      far_changes_seen++;
      if (cycles > far_change_cycles_max) far_change_cycles_max = cycles;
      far_change_start[slot] = -1;
      far_change_last_end    = cycle;
    end
  endfunction

  function automatic void owe_grant(int slot, int opcode, int lane);
    grant_owed[slot]     = 1'b1;
    grant_argument[slot] = {1'b0, 3'(opcode), 4'(lane)};
  endfunction

  function automatic logic [N-1:0] lanes_used();
    logic [N-1:0] used;
    used = '0;
    for (int c = 0; c < N; c++) begin
      if (ib_taken[c]) used[ib_lane[c]] = 1'b1;
      if (ib_taken[c] && ib_second[c] >= 0) used[ib_second[c]] = 1'b1;
      if (ib_arm_timer[c] > 0) used[ib_arm_lane[c]] = 1'b1;
    end
    return used;
  endfunction

  // A corrected symbol can be one read across a moved frame, so a request
  // that breaks the rules is reported only when it arrived intact.
  function automatic void request_error(string text);
    if (symbol_corrected) note({"corrected symbol ignored, ", text});
    else report_error(text);
  endfunction

  task automatic receive_request(int slot, int opcode, int lane);
    // A change starts with its first request that changes the state
    if (far_change_start[slot] < 0
        && ((opcode == OP_MOVE && !(ib_taken[slot] && (ib_lane[slot] == lane || ib_second[slot] == lane))
             && ib_arm_timer[slot] == 0)
            || (opcode == OP_CLOSE && ib_taken[slot]))) begin
      far_change_start[slot] = cycle;
      far_request_slot.push_back(slot);
      far_request_opcode.push_back(opcode);
      far_request_lane.push_back(lane);
      far_request_open.push_back(ib_taken[slot]);
      far_request_from.push_back(ib_taken[slot] ? ib_lane[slot] : -1);
      far_request_used.push_back(lanes_used());
      far_request_cycle.push_back(cycle);
      far_request_last_end.push_back(far_change_last_end);
    end
    if (opcode != OP_CLOSE && lane >= N) begin
      request_error($sformatf("request %0d for lane %0d in slot %0d", opcode, lane, slot));
      return;
    end
    case (opcode)
      OP_MOVE: begin
        if (ib_taken[slot] && (ib_lane[slot] == lane || ib_second[slot] == lane)) begin
          owe_grant(slot, OP_MOVE, lane);
        end else if (ib_arm_timer[slot] > 0) begin
          // already arming, the grant follows the arming
        end else begin
          for (int c = 0; c < N; c++)
            if (c != slot && ib_taken[c] && (ib_lane[c] == lane || ib_second[c] == lane))
              request_error($sformatf("MOVE of channel %0d to lane %0d, which carries channel %0d", slot, lane, c));
          ib_arm_timer[slot] = ARM_DELAY;
          ib_arm_lane[slot]  = lane;
        end
      end
      OP_DONE: begin
        if (ib_taken[slot] && ib_second[slot] == lane) begin
          ib_lane[slot]   = lane;
          ib_second[slot] = -1;
          owe_grant(slot, OP_DONE, lane);
        end else if (ib_taken[slot] && ib_lane[slot] == lane) begin
          owe_grant(slot, OP_DONE, lane);
        end else begin
          request_error($sformatf("DONE for lane %0d of channel %0d, which is not moving there", lane, slot));
        end
      end
      OP_CLOSE: begin
        if (ib_taken[slot]) begin
          ib_taken[slot]  = 1'b0;
          ib_lane[slot]   = -1;
          ib_second[slot] = -1;
        end
        owe_grant(slot, OP_CLOSE, 0);
      end
      default: ;
    endcase
  endtask

  task automatic receive_grant(int slot, logic [7:0] argument);
    if (change_kind == CHANGE_NONE || slot != change_channel) return;
    if (change_first_request < 0) return;
    if (int'(argument[6:4]) != change_wait_op || int'(argument[3:0]) != change_wait_lane) return;
    case (change_kind)
      CHANGE_MOVE: begin
        if (change_wait_op == OP_MOVE) begin
          ob_lane[change_channel] = change_to;
          change_wait_op   = OP_DONE;
          change_wait_lane = change_to;
          return;
        end
      end
      CHANGE_OPEN: begin
        ob_lane[change_channel]   = change_to;
        ob_marker[change_channel] = 1'b1;
        ob_state[change_channel]  = OB_REOPENING;
      end
      default: ;
    endcase
    finish_change();
  endtask

  task automatic finish_change();
    int cycles;
    cycles = int'(cycle - change_first_request);
    if (cycles > change_cycles_max) change_cycles_max = cycles;
    if (cycles > 400)
      report_error($sformatf("own change of channel %0d took %0d cycles", change_channel, cycles));
    changes_done++;
    note($sformatf("change %0d of channel %0d done in %0d cycles", change_kind, change_channel, cycles));
    change_kind = CHANGE_NONE;
  endtask

  task automatic receive_message(int slot, int opcode, logic [7:0] argument);
    case (opcode)
      OP_TRAIN: begin
        if (!argument[7]) restart_link("TRAIN without ready received");
      end
      OP_ACK: begin
        last_answer[slot] = argument;
        if (in_window(argument, ob_acked[slot], ob_written[slot])) begin
          if (ob_state[slot] == OB_OPEN) ob_owed[slot] += int'(8'(argument - ob_acked[slot]));
          ob_acked[slot] = argument;
        end
      end
      OP_NAK: begin
        naks_received++;
        naks_in_slot[slot]++;
        last_answer[slot] = argument;
        detail($sformatf("NAK %0d received for channel %0d, acked %0d sent %0d written %0d", argument, slot,
                         ob_acked[slot], ob_sent[slot], ob_written[slot]));
        if (in_window(argument, ob_acked[slot], ob_written[slot])) begin
          ob_sent[slot]   = argument;
          ob_marker[slot] = 1'b1;
        end
      end
      OP_MOVE, OP_CLOSE, OP_DONE: begin
        if (channels_opened && !hold_requests) receive_request(slot, opcode, int'(argument[3:0]));
      end
      OP_GRANT: receive_grant(slot, argument);
      default: ;
    endcase
  endtask

  // ====================================================================
  // Receive path
  // ====================================================================

  // Capture on the forwarded clock. The queue is the elastic buffer.
  always @(posedge rx_clk) begin
    if (rx_fifo.size() < 16 + receive_start) rx_fifo.push_back({lnk_rx_sb, lnk_rx_data});
  end

  task automatic receive_symbol(logic [7:0] byte_in);
    logic [15:0] symbol;
    logic [10:0] payload;
    int          status;
    int          slot;
    int          opcode;
    bit          previous_train;
    symbol = {byte_in, rx_previous};
    if (link_state == LINK_TRAINING) begin
      status = symbol_decode(symbol, payload);
      opcode = int'(payload[10:8]);
      if (status == SYMBOL_GOOD && opcode == OP_TRAIN && payload[2:0] == 3'd5 && int'(payload[6:3]) < N) begin
        previous_train = have_train;
        have_train     = 1'b1;
        rx_locked      = 1'b1;
        rx_cycle       = 2 * int'(payload[6:3]) + 1;
        if (payload[7] && previous_train) become_active();
      end else if (rx_locked && rx_cycle % 2 == 1 && status != SYMBOL_DROPPED
                   && opcode != OP_TRAIN && opcode != OP_NONE) begin
        become_active();
        symbol_corrected = status == SYMBOL_CORRECTED;
        receive_message(rx_cycle / 2, opcode, payload[7:0]);
      end
    end else if (link_state == LINK_ACTIVE && rx_cycle % 2 == 0) begin
      // Other byte phase: a far side whose frame moved sends TRAIN here
      status = symbol_decode(symbol, payload);
      if (status == SYMBOL_GOOD && int'(payload[10:8]) == OP_TRAIN && !payload[7] && payload[2:0] == 3'd5)
        other_train_run++;
      else
        other_train_run = 0;
      if (other_train_run >= 2) restart_link("two TRAINs without ready at the other byte phase");
    end else if (link_state == LINK_ACTIVE) begin
      slot   = rx_cycle / 2;
      status = symbol_decode(symbol, payload);
      opcode = int'(payload[10:8]);
      // The far side sends TRAIN until it opens, two frames after its own activation
      if (status != SYMBOL_DROPPED && opcode != OP_TRAIN && opcode != OP_NONE
          && cycle - active_cycle < OPEN_DELAY - 4) begin
        early_symbols++;
        report_error($sformatf("symbol %0d in slot %0d received %0d cycles after activation", opcode, slot,
                               cycle - active_cycle));
      end
      if (status != SYMBOL_DROPPED && opcode == OP_NAK) naks_seen++;
      if (rx_symbol_armed && status != SYMBOL_DROPPED
          && (rx_symbol_opcode == KIND_ANY || rx_symbol_opcode == opcode)
          && (rx_symbol_slot == KIND_ANY || rx_symbol_slot == slot)) begin
        rx_symbol_armed = 1'b0;
        rx_symbol_hits++;
        symbol = symbol ^ rx_symbol_mask;
        status = symbol_decode(symbol, payload);
        opcode = int'(payload[10:8]);
      end
      if (status == SYMBOL_DROPPED || opcode == OP_NONE) begin
        symbols_dropped++;
        drop_run++;
        if (drop_run > drop_run_max) drop_run_max = drop_run;
        if (drop_run >= 4) restart_link("four dropped symbols");
      end else begin
        drop_run = 0;
        if (status == SYMBOL_CORRECTED) symbols_corrected++;
        symbol_corrected = status == SYMBOL_CORRECTED;
        receive_message(slot, opcode, payload[7:0]);
      end
    end
    rx_previous = byte_in;
    if (rx_locked) rx_cycle = (rx_cycle + 1) % FRAME;
  endtask

  task automatic receive_words(logic [N*137-1:0] bus);
    word_t words    [N];
    int    classes  [N];
    flit_t data     [N];
    bit    corrected;
    bit    lane_taken [N];
    int    word_class;
    flit_t word_data;
    int    p;
    int    q;

    for (int l = 0; l < N; l++) begin
      words[l]   = bus[l*137 +: 137];
      classes[l] = classify(words[l], data[l], corrected);
      if (rx_word_armed[l] && (rx_word_kind[l] == KIND_ANY || rx_word_kind[l] == classes[l])) begin
        rx_word_armed[l] = 1'b0;
        rx_word_hits++;
        words[l]   = words[l] ^ rx_word_mask[l];
        classes[l] = classify(words[l], data[l], corrected);
      end
      lane_taken[l] = 1'b0;
      if (link_state == LINK_ACTIVE) begin
        if (classes[l] == CLASS_UNCORR) words_uncorrectable[l]++;
        else if (corrected) words_corrected[l]++;
      end
    end

    for (int c = 0; c < N; c++) begin
      if (!ib_taken[c]) continue;
      p = ib_lane[c];
      q = ib_second[c];
      lane_taken[p] = 1'b1;
      word_class = classes[p];
      word_data  = data[p];
      if (q >= 0) begin
        lane_taken[q] = 1'b1;
        if (classes[p] != CLASS_IDLE && classes[q] != CLASS_IDLE) begin
          word_class = CLASS_UNCORR;
        end else if (classes[q] != CLASS_IDLE) begin
          word_class = classes[q];
          word_data  = data[q];
        end
      end

      if (!ib_drop[c] && (word_class == CLASS_UNCORR || (word_class == CLASS_MARKER
                          && !not_ahead(word_data[7:0], ib_expected[c]))))
        detail($sformatf("channel %0d enters DROP, class %0d on lanes %0d and %0d", c, word_class, p, q));
      case (word_class)
        CLASS_FLIT: begin
          if (!ib_drop[c]) begin
            if (ib_incoming[c] == ib_expected[c]) begin
              ib_queue[c].push_back(word_data);
              ib_expected[c]++;
              ib_incoming[c]++;
              if (8'(ib_expected[c] - ib_delivered[c]) > 8'd128)
                report_error($sformatf("channel %0d holds more than 128 flits, sender exceeded its window", c));
            end else if (8'(ib_expected[c] - ib_incoming[c]) < 8'd128) begin
              ib_incoming[c]++;
            end else begin
              detail($sformatf("channel %0d enters DROP, flit %0d ahead of %0d", c, ib_incoming[c], ib_expected[c]));
              ib_drop[c] = 1'b1;
            end
          end
        end
        CLASS_MARKER: begin
          if (not_ahead(word_data[7:0], ib_expected[c])) begin
            ib_incoming[c] = word_data[7:0];
            ib_drop[c]     = 1'b0;
          end else begin
            ib_drop[c] = 1'b1;
          end
        end
        CLASS_UNCORR: ib_drop[c] = 1'b1;
        default: ;
      endcase
    end

    // A lane that carries no channel is gated at the sender and sends idle
    if (link_state == LINK_ACTIVE && free_lane_check) begin
      for (int l = 0; l < N; l++) begin
        if (!lane_taken[l] && classes[l] != CLASS_IDLE && !(words[l] != bus[l*137 +: 137])) begin
          free_lane_errors++;
          report_error($sformatf("lane %0d carries no channel but a word of class %0d", l, classes[l]));
        end
      end
    end
  endtask

  // ====================================================================
  // Transmit path
  // ====================================================================

  function automatic logic [15:0] choose_symbol(int slot);
    logic [7:0] argument;
    if (link_state != LINK_ACTIVE)
      return symbol_encode(OP_TRAIN, {have_train, 4'(slot), 3'd5});
    if (!channels_opened)
      return symbol_encode(OP_TRAIN, {1'b1, 4'(slot), 3'd5});
    if (grant_owed[slot]) begin
      grant_owed[slot] = 1'b0;
      grants_sent++;
      if (int'(grant_argument[slot][6:4]) != OP_MOVE || !ib_taken[slot] || ib_second[slot] < 0)
        far_change_end(slot);
      return symbol_encode(OP_GRANT, grant_argument[slot]);
    end
    if (tx_request_frame && change_kind != CHANGE_NONE && change_channel == slot) begin
      if (change_first_request < 0) change_first_request = cycle;
      requests_sent++;
      argument = (change_wait_op == OP_CLOSE) ? 8'd0 : 8'(change_wait_lane);
      return symbol_encode(change_wait_op, argument);
    end
    if (ib_drop[slot]) begin
      naks_sent++;
      return symbol_encode(OP_NAK, ib_expected[slot]);
    end
    return symbol_encode(OP_ACK, ib_delivered[slot]);
  endfunction

  task automatic start_command();
    int  kind;
    int  channel;
    int  lane;
    bit  lane_free;
    kind    = command_kind.pop_front();
    channel = command_channel.pop_front();
    lane    = command_lane.pop_front();
    lane_free = lane >= 0 && lane < N;
    for (int c = 0; c < N; c++) if (ob_lane[c] == lane) lane_free = 1'b0;
    change_first_request = -1;
    change_channel       = channel;
    if (kind == 1 && ob_state[channel] == OB_OPEN && lane_free) begin
      change_kind      = CHANGE_MOVE;
      change_from      = ob_lane[channel];
      change_to        = lane;
      change_wait_op   = OP_MOVE;
      change_wait_lane = lane;
    end else if (kind == 1 && ob_state[channel] == OB_CLOSED && lane_free) begin
      change_kind      = CHANGE_OPEN;
      change_to        = lane;
      change_wait_op   = OP_MOVE;
      change_wait_lane = lane;
    end else if (kind == 2 && ob_state[channel] == OB_OPEN) begin
      change_kind        = CHANGE_CLOSE;
      change_from        = ob_lane[channel];
      change_wait_op     = OP_CLOSE;
      change_wait_lane   = 0;
      ob_state[channel]  = OB_CLOSED;
      ob_lane[channel]   = -1;
      ob_owed[channel]   = 0;
    end else begin
      changes_rejected++;
      note($sformatf("command %0d of channel %0d to lane %0d rejected", kind, channel, lane));
    end
  endtask

  // ====================================================================
  // Cycle
  // ====================================================================

  initial begin
    cycle           = 0;
    release_cycle   = 0;
    error_count     = 0;
    restart_count   = 0;
    changes_done    = 0;
    changes_rejected = 0;
    change_cycles_max = 0;
    far_changes_seen = 0;
    far_change_cycles_max = 0;
    symbols_corrected = 0;
    symbols_dropped = 0;
    naks_sent       = 0;
    naks_received   = 0;
    grants_sent     = 0;
    requests_sent   = 0;
    tx_word_hits    = 0;
    tx_symbol_inject_corrected = 0;
    tx_symbol_inject_dropped = 0;
    naks_sent_intact = 0;
    naks_seen       = 0;
    rx_word_hits    = 0;
    tx_symbol_hits  = 0;
    rx_symbol_hits  = 0;
    free_lane_errors = 0;
    early_symbols   = 0;
    hold_requests   = 1'b0;
    receive_delay   = 0;
    receive_start   = 0;
    free_lane_check = 1'b1;
    symbol_corrected = 1'b0;
    slip_pending    = 1'b0;
    open_delay      = OPEN_DELAY;
    quiet_ends      = 0;
    quiet_start     = 0;
    active_cycle    = 0;
    other_train_run = 0;
    far_change_last_end = -1;
    quiet           = 1'b0;
    verbose         = 1'b0;
    tx_symbol_armed = 1'b0;
    rx_symbol_armed = 1'b0;
    link_state      = LINK_RESET;
    rx_running      = 1'b0;
    for (int l = 0; l < N; l++) begin
      tx_word_armed[l] = 1'b0;
      rx_word_armed[l] = 1'b0;
      words_corrected[l] = 0;
      words_uncorrectable[l] = 0;
      tx_inject_corrected[l] = 0;
      tx_inject_uncorrectable[l] = 0;
    end
    symbols_since_restart = 0;
    drop_run_max    = 0;
    for (int c = 0; c < N; c++) begin
      ob_window[c]  = 5;
      ob_discard[c] = 1'b1;
      ob_open_q[c]  = 1'b0;
      ib_credits[c] = 0;
      last_answer[c]      = '0;
      naks_in_slot[c]     = 0;
      markers_sent[c]     = 0;
      last_marker[c]      = '0;
      answer_at_marker[c] = '0;
    end
    clear_channels(1'b0);
    lnk_tx_data   = '0;
    lnk_tx_sb     = '1;
    fab_in_credit = '0;
    fab_in_open   = '0;
    fab_out_valid = '0;
    fab_out_data  = '0;
    fab_out_ready = 1'b0;
  end

  always @(posedge clk) begin
    logic [N*137+7:0]  entry;
    logic [N*137-1:0]  tx_bus;
    logic [N-1:0]      credit_out;
    logic [N-1:0]      open_out;
    logic [N-1:0]      valid_out;
    logic [N*128-1:0]  data_out;
    word_t             word;
    int                word_kind;
    flit_t             corrected_data;
    bit                corrected;
    logic [10:0]       payload;
    int                symbol_status;
    int                slot;
    bit                slipped;

    cycle++;

    if (!rst_n) begin
      link_state      = LINK_RESET;
      rx_running      = 1'b0;
      rx_fifo.delete();
      receive_start   = receive_delay;
      have_train      = 1'b0;
      rx_locked       = 1'b0;
      rx_cycle        = 0;
      rx_previous     = '0;
      drop_run        = 0;
      other_train_run = 0;
      open_timer      = -1;
      channels_opened = 1'b0;
      slip_pending    = 1'b0;
      hold_requests   = 1'b0;
      tx_cycle        = 0;
      tx_request_frame = 1'b1;
      tx_symbol       = '0;
      ready_timer     = READY_DELAY;
      quiet_ends      = QUIET_ENDS;
      quiet_start     = cycle;
      symbols_since_restart = 0;
      for (int c = 0; c < N; c++) begin
        ob_window[c]  = 5;
        ob_discard[c] = 1'b1;
        ob_open_q[c]  = 1'b0;
        ib_credits[c] = 0;
      end
      clear_channels(1'b0);
      lnk_tx_data   <= {N{idle_word()}};
      lnk_tx_sb     <= '1;
      fab_in_credit <= '0;
      fab_in_open   <= '0;
      fab_out_valid <= '0;
      fab_out_ready <= 1'b0;
    end else begin
      if (link_state == LINK_RESET) begin
        link_state    = LINK_TRAINING;
        release_cycle = cycle;
      end

      // Elastic buffer read
      if (!rx_running && rx_fifo.size() >= 2 + receive_start) rx_running = 1'b1;
      entry = {8'd0, {N{idle_word()}}};
      if (rx_running) begin
        if (rx_fifo.size() == 0) report_error("elastic buffer empty");
        else entry = rx_fifo.pop_front();
      end

      // Fabric credits, counted only while ready is high
      if (ready_timer > 0) ready_timer--;
      for (int c = 0; c < N; c++)
        if (fab_out_credit[c] && fab_out_ready && ib_credits[c] < 255) ib_credits[c]++;

      // Receive. After its reset or its own link restart the model decodes
      // no symbol until the third end of an odd transmit frame, because the
      // far side may still send symbols of the old session until it has
      // restarted too.
      if (rx_running && quiet_ends > 0) begin
        rx_previous = entry[N*137+7:N*137];
      end else if (rx_running) begin
        receive_symbol(entry[N*137+7:N*137]);
        if (link_state == LINK_ACTIVE) receive_words(entry[N*137-1:0]);
      end

      // Arming of a second lane
      for (int c = 0; c < N; c++) begin
        if (ib_arm_timer[c] > 0) begin
          ib_arm_timer[c]--;
          if (ib_arm_timer[c] == 0) begin
            if (ib_taken[c]) begin
              ib_second[c] = ib_arm_lane[c];
            end else begin
              ib_taken[c]  = 1'b1;
              ib_lane[c]   = ib_arm_lane[c];
              ib_second[c] = -1;
            end
            owe_grant(c, OP_MOVE, ib_arm_lane[c]);
          end
        end
      end

      // Delivery to the fabric
      valid_out = '0;
      data_out  = '0;
      for (int c = 0; c < N; c++) begin
        if (ib_queue[c].size() != 0 && ib_credits[c] > 0) begin
          valid_out[c] = 1'b1;
          data_out[c*128 +: 128] = ib_queue[c].pop_front();
          ib_credits[c]--;
          ib_delivered[c]++;
        end
      end

      // Fabric flits, judged by the open output that the fabric saw
      for (int c = 0; c < N; c++) begin
        if (fab_in_valid[c]) begin
          if (ob_open_q[c] || ob_window[c] <= 4) begin
            if (!ob_discard[c]) begin
              if (8'(ob_written[c] - ob_acked[c]) >= 8'd128)
                report_error($sformatf("channel %0d flit into a full hold buffer", c));
              ob_hold[c][ob_written[c][6:0]] = fab_in_data[c*128 +: 128];
              ob_written[c]++;
            end
          end else begin
            report_error($sformatf("channel %0d flit from the fabric while closed", c));
          end
        end
      end

      // Opening after activation
      if (link_state == LINK_ACTIVE && open_timer > 0) begin
        open_timer--;
        if (open_timer == 0) open_all();
      end

      // Own changes
      if (change_kind == CHANGE_NONE && command_kind.size() != 0 && link_active()) start_command();

      // Lane words
      for (int l = 0; l < N; l++) tx_bus[l*137 +: 137] = idle_word();
      for (int c = 0; c < N; c++) begin
        if (ob_lane[c] < 0 || ob_state[c] == OB_CLOSED) continue;
        if (ob_marker[c]) begin
          tx_bus[ob_lane[c]*137 +: 137] = marker_word(ob_sent[c]);
          ob_marker[c] = 1'b0;
          markers_sent[c]++;
          last_marker[c]      = ob_sent[c];
          answer_at_marker[c] = last_answer[c];
        end else if (ob_sent[c] != ob_written[c]) begin
          tx_bus[ob_lane[c]*137 +: 137] = flit_word(ob_hold[c][ob_sent[c][6:0]]);
          ob_sent[c]++;
        end
        if (ob_state[c] == OB_REOPENING && ob_sent[c] == ob_written[c] && !ob_marker[c]) begin
          ob_state[c] = OB_OPEN;
          ob_owed[c]  = HOLD - int'(8'(ob_written[c] - ob_acked[c]));
        end
      end
      for (int l = 0; l < N; l++) begin
        word = tx_bus[l*137 +: 137];
        word_kind = (word == idle_word()) ? CLASS_IDLE
                  : (word[136:128] == check_bits(word[127:0])) ? CLASS_FLIT : CLASS_MARKER;
        if (tx_word_armed[l] && (tx_word_kind[l] == KIND_ANY || tx_word_kind[l] == word_kind
                                 || (tx_word_kind[l] == KIND_SPARSE && word_kind == CLASS_FLIT
                                     && $countones(word[127:16]) < 4)
                                 || (tx_word_kind[l] == KIND_THREE && word_kind == CLASS_FLIT
                                     && $countones(word[127:16]) == 3))) begin
          if (tx_word_kind[l] == KIND_THREE) three_ones_hit[l] |= word[127:16];
          tx_word_armed[l] = 1'b0;
          tx_word_hits++;
          word = word ^ tx_word_mask[l];
          tx_bus[l*137 +: 137] = word;
          if (classify(word, corrected_data, corrected) == CLASS_UNCORR) tx_inject_uncorrectable[l]++;
          else if (corrected) tx_inject_corrected[l]++;
        end
      end

      // Sideband. A slip repeats the last byte and holds the frame one cycle.
      slot = tx_cycle / 2;
      slipped = slip_pending;
      if (slipped) begin
        slip_pending = 1'b0;
        restart_link("transmit frame moved by one cycle");
      end else if (tx_cycle % 2 == 0) begin
        symbols_since_restart++;
        tx_symbol = choose_symbol(slot);
        if (tx_symbol_armed
            && (tx_symbol_opcode == KIND_ANY || tx_symbol_opcode == int'(tx_symbol[10:8]))
            && (tx_symbol_slot == KIND_ANY || tx_symbol_slot == slot)) begin
          tx_symbol_armed = 1'b0;
          tx_symbol_hits++;
          detail($sformatf("symbol %h in slot %0d sent as %h", tx_symbol, slot, tx_symbol ^ tx_symbol_mask));
          tx_symbol = tx_symbol ^ tx_symbol_mask;
          if (symbol_decode(tx_symbol, payload) == SYMBOL_DROPPED) tx_symbol_inject_dropped++;
          else tx_symbol_inject_corrected++;
        end
        // The decode and the test of its payload stay two statements, so
        // that the payload is the one just decoded.
        symbol_status = symbol_decode(tx_symbol, payload);
        if (symbol_status != SYMBOL_DROPPED && payload[10:8] == 3'(OP_NAK)) begin
          naks_sent_intact++;
          detail($sformatf("NAK %0d sent in slot %0d", payload[7:0], slot));
        end
        lnk_tx_sb <= tx_symbol[7:0];
      end else begin
        lnk_tx_sb <= tx_symbol[15:8];
      end
      if (!slipped) tx_cycle++;
      if (tx_cycle == FRAME) begin
        // An odd frame that ends in the cycle of a restart is not counted
        if (!tx_request_frame && quiet_ends > 0 && cycle != quiet_start) quiet_ends--;
        tx_cycle = 0;
        tx_request_frame = !tx_request_frame;
      end

      // Credits to the fabric, from the cycle after the channel opens
      credit_out = '0;
      for (int c = 0; c < N; c++) begin
        open_out[c] = ob_state[c] == OB_OPEN;
        if (open_out[c] && ob_open_q[c] && ob_owed[c] > 0) begin
          credit_out[c] = 1'b1;
          ob_owed[c]--;
        end
        ob_open_q[c] = open_out[c];
        if (!open_out[c]) begin
          ob_owed[c] = 0;
          if (ob_window[c] < 5) ob_window[c]++;
        end else begin
          ob_window[c]  = 0;
          ob_discard[c] = 1'b0;
        end
      end

      lnk_tx_data   <= tx_bus;
      fab_in_credit <= credit_out;
      fab_in_open   <= open_out;
      fab_out_valid <= valid_out;
      fab_out_data  <= data_out;
      fab_out_ready <= ready_timer == 0;
    end
  end

endmodule
