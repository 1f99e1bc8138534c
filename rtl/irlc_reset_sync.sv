// ======================================================================
// irlc_reset_sync.sv   reset synchronizer, asynchronous assert
// ======================================================================

module irlc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic [1:0] stage_q;

  // Asserted at once, released after two edges of clk
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_q <= 2'b11;
    end else begin
      stage_q <= {stage_q[0], 1'b0};
    end
  end

  assign rst_out = stage_q[1];

endmodule
