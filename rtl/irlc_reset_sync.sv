// ======================================================================
// irlc_reset_sync.sv   reset synchronizer and distribution pipeline
// ======================================================================

module irlc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  // Two synchronizer stages, then two distribution stages. All four are
  // set at once, so the output reads reset from the first instant, and
  // released one stage per edge of clk.
  logic [3:0] stage_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_q <= 4'b1111;
    end else begin
      stage_q <= {stage_q[2:0], 1'b0};
    end
  end

  assign rst_out = stage_q[3];

endmodule
