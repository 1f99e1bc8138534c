// ======================================================================
// irlc_start_probe.sv   start state of the block before its first edge
// ======================================================================
// Second top of the random-start runs of the RTL. Half a picosecond in,
// before the resets fall at 1 ps and before any clock edge, it prints
// registers of the reset synchronizers, the throttle and an outbound
// slice, and words of two SRAMs, as the simulator started them. The
// runs' make target requires them free of X and not all equal between
// seeds, which shows that the random start reached the block.

`timescale 1ns/1fs

module irlc_start_probe;

  initial begin
    #0.0005;
    $display("start state: %b %b %b %h %b %h %h %h",
             irlc_tb.dut.u_rst_core.stage_q,
             irlc_tb.dut.u_rst_rx.stage_q,
             irlc_tb.dut.u_rst_apb.stage_q,
             irlc_tb.dut.u_throttle.delivered_q,
             irlc_tb.dut.u_throttle.idle_q,
             irlc_tb.dut.g_ch[0].u_ib_slice.u_hold.u_ram_lo.memory[0],
             irlc_tb.dut.g_ch[7].u_ib_slice.u_hold.u_ram_hi.memory[127],
             irlc_tb.dut.g_ch[3].u_ib_slice.u_hold.u_ram_lo.rdata_out);
  end

endmodule
