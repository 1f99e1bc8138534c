// ======================================================================
// irlc_clock_mux.sv   test clock mux of kit cells
// ======================================================================

module irlc_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // Kit cells with fixed names, so that case analysis on select reaches
  // the mux pins and cuts the unselected clock.
  logic select_n;

  INVx2_ASAP7_75t_R u_invert (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_ao (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
