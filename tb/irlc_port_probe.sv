// ======================================================================
// irlc_port_probe.sv   SRAM clock edges and their stand-in power
// ======================================================================
// Second top beside the bench. Power is the stand-in memory's view:
// 1.345 pJ at every rising and every falling edge of each clock pin,
// enabled or not. The time base is the bench's core_clk.

`timescale 1ns/1fs

module irlc_port_probe;

  localparam int  N         = 8;
  localparam real EDGE_PJ   = 1.345;
  localparam int  SLICES    = 2 * N;

  longint core_cycles = 0;

  // Per slice, in the order ob 0..N-1, ib 0..N-1
  longint slice_edges  [SLICES];
  longint read_enabled [SLICES];
  longint write_enabled[SLICES];
  longint rclk_edges   [SLICES][2];
  longint wclk_edges   [SLICES][2];
  longint rclk_idle    [SLICES][2];      // rising edges with the port idle
  longint wclk_idle    [SLICES][2];

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      slice_edges[s]   = 0;
      read_enabled[s]  = 0;
      write_enabled[s] = 0;
      for (int h = 0; h < 2; h++) begin
        rclk_edges[s][h] = 0;
        wclk_edges[s][h] = 0;
        rclk_idle[s][h]  = 0;
        wclk_idle[s][h]  = 0;
      end
    end
  end

  // Time base
  always @(posedge irlc_tb.core_clk) begin
    core_cycles++;
  end

  // Edge counters of one slice's hold buffer. Only a change between 0
  // and 1 counts, so that the X of the first delta is not an edge. The
  // enables are read at the edge, before the registers behind it load.
`define PORT_COUNTERS(SLICE, PATH)                                                        \
  logic slice_last_``SLICE = 1'bx;                                                        \
  logic rclk_lo_last_``SLICE = 1'bx, rclk_hi_last_``SLICE = 1'bx;                         \
  logic wclk_lo_last_``SLICE = 1'bx, wclk_hi_last_``SLICE = 1'bx;                         \
  always @(PATH.clk) begin                                                                \
    if ((PATH.clk ^ slice_last_``SLICE) === 1'b1) begin                                   \
      slice_edges[SLICE]++;                                                               \
      if (PATH.clk === 1'b1 && PATH.read_enable === 1'b1) read_enabled[SLICE]++;          \
      if (PATH.clk === 1'b1 && PATH.write_enable === 1'b1) write_enabled[SLICE]++;        \
    end                                                                                   \
    slice_last_``SLICE = PATH.clk;                                                        \
  end                                                                                     \
  always @(PATH.u_ram_lo.rclk) begin                                                      \
    if ((PATH.u_ram_lo.rclk ^ rclk_lo_last_``SLICE) === 1'b1) rclk_edges[SLICE][0]++;     \
    if (PATH.u_ram_lo.rclk === 1'b1 && rclk_lo_last_``SLICE === 1'b0 && PATH.read_enable !== 1'b1) \
      rclk_idle[SLICE][0]++;                                                              \
    rclk_lo_last_``SLICE = PATH.u_ram_lo.rclk;                                            \
  end                                                                                     \
  always @(PATH.u_ram_hi.rclk) begin                                                      \
    if ((PATH.u_ram_hi.rclk ^ rclk_hi_last_``SLICE) === 1'b1) rclk_edges[SLICE][1]++;     \
    if (PATH.u_ram_hi.rclk === 1'b1 && rclk_hi_last_``SLICE === 1'b0 && PATH.read_enable !== 1'b1) \
      rclk_idle[SLICE][1]++;                                                              \
    rclk_hi_last_``SLICE = PATH.u_ram_hi.rclk;                                            \
  end                                                                                     \
  always @(PATH.u_ram_lo.wclk) begin                                                      \
    if ((PATH.u_ram_lo.wclk ^ wclk_lo_last_``SLICE) === 1'b1) wclk_edges[SLICE][0]++;     \
    if (PATH.u_ram_lo.wclk === 1'b1 && wclk_lo_last_``SLICE === 1'b0 && PATH.write_enable !== 1'b1) \
      wclk_idle[SLICE][0]++;                                                              \
    wclk_lo_last_``SLICE = PATH.u_ram_lo.wclk;                                            \
  end                                                                                     \
  always @(PATH.u_ram_hi.wclk) begin                                                      \
    if ((PATH.u_ram_hi.wclk ^ wclk_hi_last_``SLICE) === 1'b1) wclk_edges[SLICE][1]++;     \
    if (PATH.u_ram_hi.wclk === 1'b1 && wclk_hi_last_``SLICE === 1'b0 && PATH.write_enable !== 1'b1) \
      wclk_idle[SLICE][1]++;                                                              \
    wclk_hi_last_``SLICE = PATH.u_ram_hi.wclk;                                            \
  end

  `PORT_COUNTERS(0,  irlc_tb.dut.g_ch[0].u_ob_slice.u_hold)
  `PORT_COUNTERS(1,  irlc_tb.dut.g_ch[1].u_ob_slice.u_hold)
  `PORT_COUNTERS(2,  irlc_tb.dut.g_ch[2].u_ob_slice.u_hold)
  `PORT_COUNTERS(3,  irlc_tb.dut.g_ch[3].u_ob_slice.u_hold)
  `PORT_COUNTERS(4,  irlc_tb.dut.g_ch[4].u_ob_slice.u_hold)
  `PORT_COUNTERS(5,  irlc_tb.dut.g_ch[5].u_ob_slice.u_hold)
  `PORT_COUNTERS(6,  irlc_tb.dut.g_ch[6].u_ob_slice.u_hold)
  `PORT_COUNTERS(7,  irlc_tb.dut.g_ch[7].u_ob_slice.u_hold)
  `PORT_COUNTERS(8,  irlc_tb.dut.g_ch[0].u_ib_slice.u_hold)
  `PORT_COUNTERS(9,  irlc_tb.dut.g_ch[1].u_ib_slice.u_hold)
  `PORT_COUNTERS(10, irlc_tb.dut.g_ch[2].u_ib_slice.u_hold)
  `PORT_COUNTERS(11, irlc_tb.dut.g_ch[3].u_ib_slice.u_hold)
  `PORT_COUNTERS(12, irlc_tb.dut.g_ch[4].u_ib_slice.u_hold)
  `PORT_COUNTERS(13, irlc_tb.dut.g_ch[5].u_ib_slice.u_hold)
  `PORT_COUNTERS(14, irlc_tb.dut.g_ch[6].u_ib_slice.u_hold)
  `PORT_COUNTERS(15, irlc_tb.dut.g_ch[7].u_ib_slice.u_hold)

`undef PORT_COUNTERS

  // ====================================================================
  // Report at the end of the run
  // ====================================================================
  // Each SRAM line gives its pins' edges, the enabled rising edges of
  // its slice clock, and the power of the edges seen against the power
  // of every slice clock edge on both pins.
  function automatic string slice_name(int slice);
    return $sformatf("g_ch[%0d].u_%s_slice.u_hold", slice % N, slice < N ? "ob" : "ib");
  endfunction

  final begin
    real span_ns;
    real gated_mw;
    real ungated_mw;
    real total_gated_mw;
    real total_ungated_mw;

    span_ns          = $realtime;
    total_gated_mw   = 0.0;
    total_ungated_mw = 0.0;
    $display("port power: run %0.3f ns, core_clk %0d cycles, %0.4f GHz, every core_clk edge at both pins %0.3f mW an sram",
             span_ns, core_cycles, core_cycles / span_ns, 4 * core_cycles * EDGE_PJ / span_ns);
    for (int s = 0; s < SLICES; s++) begin
      for (int h = 0; h < 2; h++) begin
        gated_mw   = (rclk_edges[s][h] + wclk_edges[s][h]) * EDGE_PJ / span_ns;
        ungated_mw = 2 * slice_edges[s] * EDGE_PJ / span_ns;
        total_gated_mw   += gated_mw;
        total_ungated_mw += ungated_mw;
        $display("port power: sram %s.u_ram_%s slice_edges %0d read_enabled %0d rclk_edges %0d rclk_idle %0d write_enabled %0d wclk_edges %0d wclk_idle %0d gated_mw %0.3f ungated_mw %0.3f",
                 slice_name(s), h == 0 ? "lo" : "hi", slice_edges[s], read_enabled[s], rclk_edges[s][h],
                 rclk_idle[s][h], write_enabled[s], wclk_edges[s][h], wclk_idle[s][h], gated_mw, ungated_mw);
      end
    end
    $display("port power: total srams %0d gated_mw %0.3f ungated_mw %0.3f", 2 * SLICES, total_gated_mw,
             total_ungated_mw);
  end

endmodule
