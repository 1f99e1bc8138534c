// ======================================================================
// irlc_hold_buffer.sv   128-flit hold buffer of two SRAM macros
// ======================================================================

module irlc_hold_buffer
  import irlc_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,          // holds the port gates open in shift
  input  logic                   write_enable,
  input  logic [ADDR_BITS-1:0]   write_address,
  input  logic [FLIT_BITS-1:0]   write_data,
  input  logic                   read_enable,
  input  logic [ADDR_BITS-1:0]   read_address,
  output logic [FLIT_BITS-1:0]   read_data         // valid after the clock edge
);

  localparam int HALF_BITS = FLIT_BITS / 2;

  // Port clock gates: each port of the pair is clocked only in a cycle
  // that reads or writes it. The read data stays as it was while the
  // read port is idle, as with an ungated clock.
  logic read_clk;
  logic write_clk;

  irlc_port_gate u_port_read (
    .clk     (clk),
    .enable  (read_enable),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  irlc_port_gate u_port_write (
    .clk     (clk),
    .enable  (write_enable),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  // Data bits 63 to 0
  fakeregfile_128x64 u_ram_lo (
    .rclk      (read_clk),
    .wclk      (write_clk),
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
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[FLIT_BITS-1:HALF_BITS]),
    .wmask_in  ({HALF_BITS{1'b1}}),
    .rdata_out (read_data[FLIT_BITS-1:HALF_BITS])
  );

endmodule
