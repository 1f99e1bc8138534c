// ======================================================================
// icg_open.sv   kit clock gate cell, held open for the proof
// ======================================================================
// The proof has one clock, so a gated clock cannot be stepped apart from
// it. The cell passes every edge, whatever ENA and SE are. The SRAM model
// acts on an edge only while ren_in or wen_in is high, and the port gate
// passes exactly those edges, so the open cell gives the SRAM the same
// function as the gated one.

module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
