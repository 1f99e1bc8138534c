// ======================================================================
// irlc_port_gate.sv   clock gate of one SRAM port
// ======================================================================
// The kit's ICG alone. Its latch takes the same-cycle port enable in the
// low phase of clk, so the SRAM port sees the edge on which it reads or
// writes and no other; scan_en holds it open in shift. No register stands
// in front of the enable, unlike the regional gates' wrapper, whose
// registered enable would clock the port one cycle late.

module irlc_port_gate (
  input  logic clk,                // region clock
  input  logic enable,             // port enable of this cycle
  input  logic scan_en,
  output logic gclk
);

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
