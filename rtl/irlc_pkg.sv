// ======================================================================
// irlc_pkg.sv   irlc widths, codes and message constants
// ======================================================================

package irlc_pkg;

  // ----------------------------------------------------------------------
  // Widths
  // ----------------------------------------------------------------------
  localparam int FLIT_BITS  = 128;
  localparam int CHECK_BITS = 9;
  localparam int WORD_BITS  = 137;
  localparam int COUNT_BITS = 8;
  localparam int LANE_BITS  = 4;
  localparam int HOLD_DEPTH = 128;
  localparam int ADDR_BITS  = 7;

  // ----------------------------------------------------------------------
  // Lane word classes
  // ----------------------------------------------------------------------
  localparam logic [1:0] WORD_IDLE   = 2'd0;
  localparam logic [1:0] WORD_FLIT   = 2'd1;
  localparam logic [1:0] WORD_MARKER = 2'd2;
  localparam logic [1:0] WORD_ERROR  = 2'd3;

  localparam logic [CHECK_BITS-1:0] NONFLIT_CHECK = 9'h1FF;

  // ----------------------------------------------------------------------
  // Sideband opcodes
  // ----------------------------------------------------------------------
  localparam logic [2:0] OP_ACK   = 3'd0;
  localparam logic [2:0] OP_NAK   = 3'd1;
  localparam logic [2:0] OP_MOVE  = 3'd2;
  localparam logic [2:0] OP_CLOSE = 3'd3;
  localparam logic [2:0] OP_DONE  = 3'd4;
  localparam logic [2:0] OP_GRANT = 3'd5;
  localparam logic [2:0] OP_TRAIN = 3'd6;
  localparam logic [2:0] OP_NONE  = 3'd7;

  localparam logic [2:0] TRAIN_PATTERN = 3'd5;

  // ----------------------------------------------------------------------
  // Lane code (137,128) Hsiao
  // ----------------------------------------------------------------------
  // Data bit i takes the i-th vector of weight three, then of weight five,
  // each in increasing numeric order.
  function automatic int unsigned weight_of(input int unsigned value);
    int unsigned ones;
    ones = 0;
    for (int b = 0; b < 16; b++) begin
      if (value[b]) ones++;
    end
    return ones;
  endfunction

  function automatic logic [FLIT_BITS-1:0][CHECK_BITS-1:0] lane_columns_init();
    logic [FLIT_BITS-1:0][CHECK_BITS-1:0] columns;
    int unsigned next;
    columns = '0;
    next    = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 512; value++) begin
        if (weight_of(value) == weight && next < FLIT_BITS) begin
          columns[next] = value[CHECK_BITS-1:0];
          next++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [FLIT_BITS-1:0][CHECK_BITS-1:0] LANE_COLUMNS = lane_columns_init();

  function automatic logic [CHECK_BITS-1:0][FLIT_BITS-1:0] lane_rows_init();
    logic [CHECK_BITS-1:0][FLIT_BITS-1:0] rows;
    rows = '0;
    for (int j = 0; j < CHECK_BITS; j++) begin
      for (int i = 0; i < FLIT_BITS; i++) begin
        rows[j][i] = LANE_COLUMNS[i][j];
      end
    end
    return rows;
  endfunction

  localparam logic [CHECK_BITS-1:0][FLIT_BITS-1:0] LANE_ROWS = lane_rows_init();

  function automatic logic [CHECK_BITS-1:0] lane_check(input logic [FLIT_BITS-1:0] data);
    logic [CHECK_BITS-1:0] check;
    for (int j = 0; j < CHECK_BITS; j++) begin
      check[j] = ^(data & LANE_ROWS[j]);
    end
    return check;
  endfunction

  // ----------------------------------------------------------------------
  // Sideband code (16,11) Hsiao
  // ----------------------------------------------------------------------
  localparam logic [10:0][4:0] SYMBOL_COLUMNS = {
    5'h1F, 5'h1C, 5'h1A, 5'h19, 5'h16, 5'h15, 5'h13, 5'h0E, 5'h0D, 5'h0B, 5'h07
  };

  function automatic logic [4:0] symbol_check(input logic [10:0] payload);
    logic [4:0] check;
    check = '0;
    for (int i = 0; i < 11; i++) begin
      if (payload[i]) check = check ^ SYMBOL_COLUMNS[i];
    end
    return check;
  endfunction

endpackage
