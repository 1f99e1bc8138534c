.. ----------------------------------------------------------------------
.. 04_link_column.rst   placement runs place-05 and place-06
.. ----------------------------------------------------------------------

Link register column
====================

1 Runs
------

Both runs placed the RTL of commit 5becd4c as in place-04, with a fenced
column 5.4 um wide along the east edge of the core for the lnk_tx output
registers, the lnk_rx capture registers and the sideband's pin registers
(2,208 flops). The clock plan needs them next to their pins, so that the
tx_clk branch and the rx_clk spine stay short and the output registers
stay within 10 ps of each other. Figures are at SS with ideal clocks on
estimated wires and rest on the SRAM's typical-only view.

2 Symptom
---------

place-05 lost 67 ps on core_clk paths against place-04, and its worst
lnk_tx output still had 72 um between register and pin.

=====================================  ============================  ========
End                                    Start                         Slack ps
=====================================  ============================  ========
u_throttle.gate_ob[5]                  g_ch[5].u_ob_slice.o1_valid   -64.4
g_ch[1].u_tx_lane.lnk_word[128]        g_ch[1].u_tx_lane.o3_valid    -52.6
lnk_tx_data[1094]                      g_ch[7].u_tx_lane.lnk_word    -196.5
=====================================  ============================  ========

3 Diagnosis
-----------

The floorplan grouped the registers before the scan swap, which builds a
new instance for each flop, so the saved group was empty. The fence then
kept every cell out of the column and held none of the link registers.

4 Fix
-----

The column is now grouped after the scan swap (flow/floorplan.tcl), and
the saved floorplan holds all 2,208 registers in it. A trial with an
inclusive region, which lets other cells into the column, ended at
-113 ps on core_clk paths and was not kept.

5 Figures
---------

The table compares the two runs with place-04, which had no column.

=====================================  ========  ========  ========
Figure                                 place-04  place-05  place-06
=====================================  ========  ========  ========
core_clk to core_clk WNS (ps)          +2.7      -64.4     +7.6
lnk_tx outputs WNS, ideal clocks (ps)  -202.6    -196.5    -165.2
rx_clk WNS (ps)                        +146.1    +93.6     +145.1
Hold WNS at FF, ideal clocks (ps)      -9.4      -1.7      -1.6
Global route usage M2 to M7 (%)        29.4      34.4      31.3
Global route overflow                  0         0         0
Placed cells (no taps or fill)         93,070    93,722    92,759
Cell area (um2)                        12,484.0  12,559.5  12,490.9
Utilization after placement (%)        61.7      not kept  61.7
=====================================  ========  ========  ========

The worst lnk_tx path of place-06 is 43 um of wire from register to pin
(clock to QN 79 ps, an inverter, the port buffer), against 85 um in
place-04. The outputs still miss against an ideal tx_clk, as the
window is set by the tx_clk branch of the clock stage. The APB paths
through the test clock mux still miss by about 4 ns, as in place-04.

runs/place-06.png is the placed layout (make picture, halved with
ImageMagick's convert -resize 50% -colors 32). The SRAM columns stand
west, the link column is the light strip along the east edge.

6 Not checked
-------------

Hold is read with ideal clocks only, the chains are not stitched, and
the clock trees, routing and extraction are not run.
