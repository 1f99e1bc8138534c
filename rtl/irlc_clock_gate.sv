// ======================================================================
// irlc_clock_gate.sv   regional clock gate with its enable flop
// ======================================================================

module irlc_clock_gate (
  input  logic clk,                // ungated core clock
  input  logic rst,                // core reset, synchronous
  input  logic enable,             // next enable
  input  logic scan_en,
  output logic gclk
);

  logic enable_q;

  // Open during reset
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= enable;
    end
  end

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable_q),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
