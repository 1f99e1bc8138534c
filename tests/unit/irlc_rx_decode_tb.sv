// ======================================================================
// irlc_rx_decode_tb.sv   exhaustive receive-lane decode of near words
// ======================================================================

`timescale 1ps/1ps

module irlc_rx_decode_tb
  import irlc_pkg::*;
;

  localparam int PERIOD = 680;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic rx_clk   = 1'b0;
  logic rst      = 1'b1;
  logic rx_rst   = 1'b1;

  initial begin
    forever #(PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #211;
    forever #(PERIOD / 2) rx_clk = ~rx_clk;
  end

  initial begin
    repeat (10) @(posedge core_clk);
    rst <= 1'b0;
  end

  initial begin
    repeat (10) @(posedge rx_clk);
    rx_rst <= 1'b0;
  end

  // ----------------------------------------------------------------------
  // Receive lane
  // ----------------------------------------------------------------------
  logic [WORD_BITS-1:0] lnk_word;
  logic [1:0]           wr_ptr;
  logic [1:0]           rd_ptr;
  logic                 running;
  logic [1:0]           out_class;
  logic [FLIT_BITS-1:0] out_data;
  logic [15:0]          count_corrected;
  logic [15:0]          count_uncorrectable;

  irlc_elastic_ctrl u_elastic (
    .rx_clk  (rx_clk),
    .rx_rst  (rx_rst),
    .wr_ptr  (wr_ptr),
    .clk     (core_clk),
    .rst     (rst),
    .rd_ptr  (rd_ptr),
    .running (running)
  );

  irlc_rx_lane u_rx (
    .rx_clk              (rx_clk),
    .rx_rst              (rx_rst),
    .lnk_word            (lnk_word),
    .wr_ptr              (wr_ptr),
    .clk                 (core_clk),
    .rst                 (rst),
    .rd_ptr              (rd_ptr),
    .out_class           (out_class),
    .out_data            (out_data),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable)
  );

  // ----------------------------------------------------------------------
  // Reference code, from the column rule of the lane code
  // ----------------------------------------------------------------------
  logic [8:0] column [128];

  initial begin
    int n;
    n = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 512; value++) begin
        if ($countones(value) == weight && n < 128) begin
          column[n] = 9'(value);
          n++;
        end
      end
    end
  end

  function automatic logic [WORD_BITS-1:0] encode(input logic [127:0] data, input bit nonflit);
    logic [8:0] check;
    check = nonflit ? 9'h1FF : 9'h000;
    for (int i = 0; i < 128; i++) begin
      if (data[i]) check = check ^ column[i];
    end
    return {check, data};
  endfunction

  // Class by the word class table, with the corrected data
  function automatic logic [1:0] ref_class(input logic [WORD_BITS-1:0] word, output logic [127:0] data);
    logic [8:0] syndrome;
    syndrome = word[136:128];
    data     = word[127:0];
    for (int i = 0; i < 128; i++) begin
      if (word[i]) syndrome = syndrome ^ column[i];
    end
    if (syndrome == 0) return WORD_FLIT;
    if (syndrome == 9'h1FF && data == 0) return WORD_IDLE;
    if (syndrome == 9'h1FF && data[127:16] == 0 && data[15:8] == ~data[7:0]) return WORD_MARKER;
    if ($countones(data[127:16]) <= 2) return WORD_ERROR;
    for (int i = 0; i < 128; i++) begin
      if (syndrome == column[i]) begin
        data[i] = ~data[i];
        return WORD_FLIT;
      end
    end
    if ($countones(syndrome) == 1) return WORD_FLIT;
    return WORD_ERROR;
  endfunction

  // ----------------------------------------------------------------------
  // Word stream
  // ----------------------------------------------------------------------
  // Every word sent is queued with the class and data expected at I3.
  // Bit errors are cleared only by a word's own flip, so each stream word
  // is checked exactly once.
  typedef struct packed {
    logic [1:0]   word_class;
    logic [127:0] data;
    bit           checked;
  } expect_t;

  localparam logic [WORD_BITS-1:0] IDLE_WORD = {9'h1FF, 128'b0};

  expect_t expect_queue [$];
  int      sent_words     = 0;
  int      sent_corrected = 0;
  int      sent_errors    = 0;
  int      failures       = 0;
  bit      stream_done    = 0;

  task automatic send(input logic [WORD_BITS-1:0] word, input logic [1:0] word_class,
                      input logic [127:0] data, input bit checked);
    @(posedge rx_clk);
    lnk_word <= word;
    expect_queue.push_back('{word_class: word_class, data: data, checked: checked});
    sent_words++;
    if (checked && word_class == WORD_ERROR) sent_errors++;
  endtask

  task automatic send_near(input logic [WORD_BITS-1:0] base);
    for (int a = 0; a < WORD_BITS; a++) begin
      send(base ^ (WORD_BITS'(1) << a), WORD_ERROR, '0, 1);
      for (int b = a + 1; b < WORD_BITS; b++) begin
        send(base ^ (WORD_BITS'(1) << a) ^ (WORD_BITS'(1) << b), WORD_ERROR, '0, 1);
      end
    end
  endtask

  initial begin
    logic [127:0] flit;
    lnk_word = IDLE_WORD;
    wait (!rst && running);
    repeat (4) send(IDLE_WORD, WORD_IDLE, '0, 0);

    // every marker, clean
    for (int n = 0; n < 256; n++) begin
      send(encode({112'b0, ~8'(n), 8'(n)}, 1), WORD_MARKER, {112'b0, ~8'(n), 8'(n)}, 1);
    end

    // idle and every marker with one or two bit errors
    send_near(IDLE_WORD);
    for (int n = 0; n < 256; n++) begin
      send_near(encode({112'b0, ~8'(n), 8'(n)}, 1));
    end

    // a dense flit with every single error is corrected
    flit = 128'hA5C3_0F96_1E2D_3C4B_5A69_7887_96A5_B4C3;
    send(encode(flit, 0), WORD_FLIT, flit, 1);
    for (int a = 0; a < WORD_BITS; a++) begin
      send(encode(flit, 0) ^ (WORD_BITS'(1) << a), WORD_FLIT, flit, 1);
      sent_corrected++;
    end

    // a flit with two ones in bits 127 to 16 is corrected only where the
    // error adds a third one there
    flit = 128'h0100_0000_0000_0000_0000_0040_0000_1234;
    for (int a = 0; a < WORD_BITS; a++) begin
      logic [WORD_BITS-1:0] word;
      logic [127:0]         data;
      logic [1:0]           word_class;
      word       = encode(flit, 0) ^ (WORD_BITS'(1) << a);
      word_class = ref_class(word, data);
      if (a >= 16 && a < 128 && !flit[a]) begin
        if (word_class != WORD_FLIT || data != flit) $error("reference: bit %0d not corrected", a);
        sent_corrected++;
      end else if (word_class != WORD_ERROR) begin
        $error("reference: bit %0d not uncorrectable", a);
      end
      send(word, word_class, data, 1);
    end

    repeat (12) send(IDLE_WORD, WORD_IDLE, '0, 0);
    stream_done = 1;
  end

  // ----------------------------------------------------------------------
  // I3 check, aligned on the first marker
  // ----------------------------------------------------------------------
  bit aligned = 0;
  int checked = 0;

  always @(posedge core_clk) begin
    expect_t head;
    if (!aligned && sent_words > 4 && out_class == WORD_MARKER) begin
      aligned = 1;
      while (expect_queue.size() > 0 && expect_queue[0].word_class != WORD_MARKER) void'(expect_queue.pop_front());
    end
    if (aligned && expect_queue.size() > 0) begin
      head = expect_queue.pop_front();
      if (head.checked) begin
        checked++;
        if (out_class != head.word_class || (head.word_class != WORD_ERROR && out_data != head.data)) begin
          if (failures < 10) $error("word %0d: class %0d data %h, expected %0d %h", checked, out_class, out_data,
                                    head.word_class, head.data);
          failures++;
        end
      end
    end
  end

  initial begin
    int expected_uncorrectable;
    wait (stream_done && expect_queue.size() == 0);
    repeat (4) @(posedge core_clk);
    expected_uncorrectable = sent_errors > 65535 ? 65535 : sent_errors;
    if (int'(count_uncorrectable) != expected_uncorrectable || int'(count_corrected) != sent_corrected) begin
      $error("counters %0d corrected %0d uncorrectable, expected %0d %0d", count_corrected, count_uncorrectable,
             sent_corrected, expected_uncorrectable);
      failures++;
    end
    $display("words checked %0d, errors sent %0d, corrected %0d, counters %0d %0d",
             checked, sent_errors, sent_corrected, count_corrected, count_uncorrectable);
    if (failures == 0 && checked > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d", failures);
    end
    $finish;
  end

endmodule
