// ======================================================================
// irlc_hold_buffer.sv   128-flit hold buffer of two SRAM macros
// ======================================================================

module irlc_hold_buffer
  import irlc_pkg::*;
(
  input  logic                   clk,
  input  logic                   write_enable,
  input  logic [ADDR_BITS-1:0]   write_address,
  input  logic [FLIT_BITS-1:0]   write_data,
  input  logic                   read_enable,
  input  logic [ADDR_BITS-1:0]   read_address,
  output logic [FLIT_BITS-1:0]   read_data         // valid after the clock edge
);

  localparam int HALF_BITS = FLIT_BITS / 2;

  // Data bits 63 to 0
  fakeregfile_128x64 u_ram_lo (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[HALF_BITS-1:0]),
    .wmask_in  ({HALF_BITS{1'b1}}),
    .rdata_out (read_data[HALF_BITS-1:0])
  );

  // Data bits 127 to 64
  fakeregfile_128x64 u_ram_hi (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[FLIT_BITS-1:HALF_BITS]),
    .wmask_in  ({HALF_BITS{1'b1}}),
    .rdata_out (read_data[FLIT_BITS-1:HALF_BITS])
  );

endmodule
