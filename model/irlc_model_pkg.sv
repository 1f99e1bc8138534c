// ======================================================================
// irlc_model_pkg.sv   link codes and flit patterns of the model
// ======================================================================

package irlc_model_pkg;

  // ====================================================================
  // Word and symbol types
  // ====================================================================

  typedef logic [136:0] word_t;
  typedef logic [127:0] flit_t;

  localparam int CLASS_FLIT   = 0;
  localparam int CLASS_IDLE   = 1;
  localparam int CLASS_MARKER = 2;
  localparam int CLASS_UNCORR = 3;
  localparam int KIND_SPARSE  = 4;    // injection target, a flit with few ones above bit 15
  localparam int KIND_THREE   = 5;    // injection target, a flit with exactly three ones above bit 15

  localparam int OP_ACK   = 0;
  localparam int OP_NAK   = 1;
  localparam int OP_MOVE  = 2;
  localparam int OP_CLOSE = 3;
  localparam int OP_DONE  = 4;
  localparam int OP_GRANT = 5;
  localparam int OP_TRAIN = 6;
  localparam int OP_NONE  = 7;

  localparam int SYMBOL_GOOD      = 0;
  localparam int SYMBOL_CORRECTED = 1;
  localparam int SYMBOL_DROPPED   = 2;

  // ====================================================================
  // Lane code
  // ====================================================================

  // Column of data bit i: weight-three vectors, then weight-five ones
  function automatic logic [8:0] data_column(int index);
    int count;
    count = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 512; value++) begin
        if ($countones(value) == weight) begin
          if (count == index) return 9'(value);
          count++;
        end
      end
    end
    return 9'd0;
  endfunction

  function automatic logic [8:0][127:0] make_check_masks();
    logic [8:0][127:0] masks;
    logic [8:0]        column;
    masks = '0;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      column = data_column(bit_index);
      for (int check = 0; check < 9; check++) masks[check][bit_index] = column[check];
    end
    return masks;
  endfunction

  function automatic logic [511:0][7:0] make_syndrome_table();
    logic [511:0][7:0] table_out;
    for (int value = 0; value < 512; value++) table_out[value] = 8'hFF;
    for (int bit_index = 0; bit_index < 128; bit_index++)
      table_out[data_column(bit_index)] = 8'(bit_index);
    return table_out;
  endfunction

  localparam logic [8:0][127:0] CHECK_MASKS    = make_check_masks();
  localparam logic [511:0][7:0] SYNDROME_TABLE = make_syndrome_table();

  function automatic logic [8:0] check_bits(flit_t data);
    logic [8:0] check;
    for (int j = 0; j < 9; j++) check[j] = ^(data & CHECK_MASKS[j]);
    return check;
  endfunction

  function automatic word_t flit_word(flit_t data);
    return {check_bits(data), data};
  endfunction

  function automatic word_t idle_word();
    return {9'h1FF, 128'd0};
  endfunction

  function automatic flit_t marker_data(logic [7:0] count);
    return {112'd0, ~count, count};
  endfunction

  function automatic word_t marker_word(logic [7:0] count);
    flit_t data;
    data = marker_data(count);
    return {check_bits(data) ^ 9'h1FF, data};
  endfunction

  // Word classes, first rule that applies
  function automatic int classify(word_t word, output flit_t data, output bit corrected);
    logic [8:0] syndrome;
    int         ones;
    data      = word[127:0];
    corrected = 1'b0;
    syndrome  = check_bits(word[127:0]) ^ word[136:128];
    ones      = $countones(word[127:16]);
    if (syndrome == 9'd0) return CLASS_FLIT;
    if (syndrome == 9'h1FF && word[127:0] == 128'd0) return CLASS_IDLE;
    if (syndrome == 9'h1FF && word[127:16] == 112'd0 && word[15:8] == ~word[7:0]) return CLASS_MARKER;
    if (ones <= 2) return CLASS_UNCORR;
    if (SYNDROME_TABLE[syndrome] != 8'hFF) begin
      data[SYNDROME_TABLE[syndrome]] = ~data[SYNDROME_TABLE[syndrome]];
      corrected = 1'b1;
      return CLASS_FLIT;
    end
    if ($countones(syndrome) == 1) begin
      corrected = 1'b1;
      return CLASS_FLIT;
    end
    return CLASS_UNCORR;
  endfunction

  // ====================================================================
  // Sideband code
  // ====================================================================

  localparam logic [10:0][4:0] SYMBOL_COLUMNS = {
    5'h1F, 5'h1C, 5'h1A, 5'h19, 5'h16, 5'h15, 5'h13, 5'h0E, 5'h0D, 5'h0B, 5'h07};

  function automatic logic [4:0] symbol_check(logic [10:0] payload);
    logic [4:0] check;
    check = '0;
    for (int i = 0; i < 11; i++) if (payload[i]) check ^= SYMBOL_COLUMNS[i];
    return check;
  endfunction

  function automatic logic [15:0] symbol_encode(int opcode, logic [7:0] argument);
    logic [10:0] payload;
    payload = {3'(opcode), argument};
    return {symbol_check(payload), payload};
  endfunction

  function automatic int symbol_decode(logic [15:0] symbol, output logic [10:0] payload);
    logic [4:0] syndrome;
    payload  = symbol[10:0];
    syndrome = symbol_check(symbol[10:0]) ^ symbol[15:11];
    if (syndrome == 5'd0) return SYMBOL_GOOD;
    for (int i = 0; i < 11; i++) begin
      if (syndrome == SYMBOL_COLUMNS[i]) begin
        payload[i] = ~payload[i];
        return SYMBOL_CORRECTED;
      end
    end
    if ($countones(syndrome) == 1) return SYMBOL_CORRECTED;
    return SYMBOL_DROPPED;
  endfunction

  // ====================================================================
  // Flit patterns
  // ====================================================================

  // Bits 15 to 0 carry the channel and the low sequence bits, so a
  // delivered flit names its own place in the stream.
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // Two flits in every 37 are sparse. One has up to three ones in bits
  // 127 to 16, the other exactly three, 38 bits apart, which step by one
  // bit from one such flit to the next, so that 38 of them in a row set
  // every bit from 16 to 127.
  function automatic flit_t flit_pattern(int seed, int direction, int channel, int sequence_number);
    flit_t       data;
    logic [63:0] key;
    logic [63:0] upper;
    int          ones;
    data[15:0] = {4'(channel), 12'(sequence_number)};
    if (sequence_number % 37 == 19) begin
      data[127:16] = '0;
      ones = (sequence_number / 37) % 4;
      for (int i = 0; i < ones; i++)
        data[16 + ((sequence_number * 13 + i * 29 + channel * 7) % 112)] = 1'b1;
    end else if (sequence_number % 37 == 5) begin
      data[127:16] = '0;
      for (int i = 0; i < 3; i++)
        data[16 + ((sequence_number / 37 + i * 38 + channel * 7) % 112)] = 1'b1;
    end else begin
      key = {8'(seed), 4'(direction), 4'(channel), 16'd0, 32'(sequence_number)};
      data[79:16]  = mix64(key);
      upper        = mix64(key ^ 64'h5555_0000_0000_0000);
      data[127:80] = upper[47:0];
    end
    return data;
  endfunction

  // Full sequence number nearest to a reference, from the low twelve bits
  function automatic int resolve_sequence(logic [11:0] low, int reference);
    logic [11:0] difference;
    difference = low - 12'(reference);
    return reference + int'($signed(difference));
  endfunction

endpackage
