// ======================================================================
// port_read_open_ib3.sv   bad input, one read port gate held open
// ======================================================================
// Third top of a bench run. The read clock of inbound slice 3's SRAM
// pair follows the slice clock, as surviving mutant 12 of the mutants
// check (SE of that gate inverted) makes it in the functional mode.

module port_read_open_ib3;

  initial force irlc_tb.dut.g_ch[3].u_ib_slice.u_hold.read_clk = irlc_tb.dut.g_ch[3].u_ib_slice.u_hold.clk;

endmodule
