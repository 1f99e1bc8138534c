// ======================================================================
// scan_shift_cells.sv   clock gate model for the scan shift bench
// ======================================================================

// Liberty gives the kit's integrated clock gates no function, so the
// cell models read from it leave them out. The shift bench wraps each
// ICG cell of the netlist round this model. SKEW_PS delays the gated
// clock, so that a region can be made late against the others.
module scan_shift_clock_gate #(
  parameter int SKEW_PS = 0
) (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign #(SKEW_PS * 1ps) GCLK = CLK & enable_latched;

endmodule
