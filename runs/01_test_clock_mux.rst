.. ----------------------------------------------------------------------
.. 01_test_clock_mux.rst   placement runs place-03 and place-04
.. ----------------------------------------------------------------------

Test clock mux and placement repair
===================================

1 Runs
------

Both runs placed the RTL of commit 5becd4c at full size (75,915
synthesized cells, 18,134 registers, 32 SRAMs) in the stripe floorplan
of flow/settings.tcl, with scan flops swapped in, the regional clock
gates kept, ideal clocks, and the functional SDC with its derates and
uncertainty. Timing is read at the slow corner (SS, 0.63 V, 100 C) on
estimated placement wires, and the SRAM figures rest on its typical-only
view, so they are estimates. Nothing was routed, so no DRC count exists.

2 Symptom
---------

place-03 ended at -4,077 ps. The report of failing paths by register
(build/flow/reports/3_place.failing.tsv) gave these lines.

==================================  ===========  ========  ========  ========
End                                 Start        Launch    Capture   Slack ps
==================================  ===========  ========  ========  ========
u_apb.u_bridge.read_data_q[21]/D    apb_psel     apb_clk   core_clk  -4,077.1
u_apb.u_bridge.request_q/D          apb_psel     apb_clk   core_clk  -4,053.1
apb_pslverr                         error_q/CLK  core_clk  apb_clk   -3,945.9
g_ch[7].u_tx_lane.lnk_word[128]/D   o3_valid     core_clk  core_clk  -172.1
u_throttle.gate_ob[5]/D             o1_valid     core_clk  core_clk  -154.2
==================================  ===========  ========  ========  ========

3 Diagnosis
-----------

The APB bridge registers sit on apb_clk behind u_apb_clk_mux, which the
RTL writes as ``assign clk_out = select ? clk1 : clk0``. Synthesis maps
it to a hazard-free gate with a consensus term (core_clk AND apb_clk),
so case analysis on scan_mode cannot cut core_clk there, and the timer
clocks the bridge from core_clk too. Its APB input then reaches a
"core_clk" register under the 680 ps crossing bound with the 4.5 ns
input delay in front. u_rx_clk_mux has the same form.

The router's repair took the target to be out of reach and stopped
early, which left the core_clk paths at -172 ps.

4 Fix
-----

In place-04 the placement hook (tools/hooks/place_start.tcl) has the
repair close every end that can meet, whatever the others miss. The test muxes need kit
cells in the RTL (an inverter and AO22x2_ASAP7_75t_R, instantiated like
the clock gate's ICG), after which case analysis selects one clock. That
change belongs to the RTL and is open. Runs place-01 and place-02, with
such a mux in a build copy, show the APB paths meeting.

5 Figures
---------

The table compares the two runs on the same RTL.

=====================================  ===========  ===========
Figure                                 place-03     place-04
=====================================  ===========  ===========
Setup WNS, all paths (ps)              -4,077.1     -4,074.7
Setup TNS (ps)                         -634,373     -582,848
core_clk to core_clk WNS (ps)          -172.1       +2.7
lnk_tx outputs WNS, ideal clocks (ps)  -242.8       -202.6
rx_clk WNS (ps)                        +47.5        +146.1
Hold WNS at FF, ideal clocks (ps)      -9.4         -9.4
Global route overflow                  0            0
Placed cells (no taps or fill)         92,225       93,070
Cell area (um2)                        12,312.9     12,484.0
=====================================  ===========  ===========

The lnk_tx outputs miss by their data path alone (clock to QN 85 ps, an
inverter, the port buffer) against an ideal tx_clk. The plan delays
tx_clk about 90 ps beyond that path in the clock stage, which is not
written yet, so these ends stay open until then.

Global routing of place-04 used 29.4% of the M2 to M7 resources, 38.0%
on M6 where the flit bits cross the SRAM columns, with no overflow.

6 Not checked
-------------

Hold is read with ideal clocks only. Scan chains are not stitched. The
clock trees, routing, parasitic extraction and the fast-corner setup are
not run, and the early sign-off run on this layout used a private copy
of the configuration, since design.json is not in the repository yet.
