// ======================================================================
// irlc_elastic_ctrl.sv   shared elastic-buffer pointers
// ======================================================================

module irlc_elastic_ctrl (
  // rx_clk side
  input  logic        rx_clk,
  input  logic        rx_rst,
  output logic [1:0]  wr_ptr,

  // core_clk side
  input  logic        clk,
  input  logic        rst,
  output logic [1:0]  rd_ptr,
  output logic        running
);

  // ----------------------------------------------------------------------
  // Write pointer and its Gray copy, rx_clk
  // ----------------------------------------------------------------------
  logic [1:0] wr_ptr_next;
  logic [1:0] wr_gray;

  assign wr_ptr_next = wr_ptr + 1'b1;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else begin
      wr_ptr  <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  // ----------------------------------------------------------------------
  // Synchronized write pointer, core_clk
  // ----------------------------------------------------------------------
  logic [1:0] gray_seen;
  logic [1:0] seen;
  logic [1:0] seen_q;
  logic       advancing;

  irlc_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk (clk),
    .d   (wr_gray),
    .q   (gray_seen)
  );

  assign seen      = {gray_seen[1], gray_seen[1] ^ gray_seen[0]};
  assign advancing = seen == seen_q + 1'b1;

  // seen_q follows seen through the reset, so it needs no reset value
  always_ff @(posedge clk) begin
    seen_q <= seen;
  end

  // ----------------------------------------------------------------------
  // Read pointer
  // ----------------------------------------------------------------------
  // On the first single step of the synchronized pointer, seen = p + 1
  // just after the rx_clk edge that wrote entry p, and rd_ptr is loaded
  // with p + 1. I1 reads entry p + 1 at the next core edge, 2 to 3 periods
  // after the rx_clk edge that wrote it, whatever the phase (up to 3 and a
  // fraction when the synchronizer resolves late). That is two entries
  // behind the newest written one, with a period of margin to the write
  // and to the next overwrite, and gives 8 or 9 core edges from the
  // capture edge to I5.
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr  <= '0;
      running <= 1'b0;
    end else if (running) begin
      rd_ptr  <= rd_ptr + 1'b1;
    end else if (advancing) begin
      rd_ptr  <= seen;
      running <= 1'b1;
    end
  end

endmodule
