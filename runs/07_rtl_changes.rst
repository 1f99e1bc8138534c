.. ----------------------------------------------------------------------
.. 07_rtl_changes.rst   placement run place-09 on the RTL of 3d80ad1
.. ----------------------------------------------------------------------

Placement after the RTL changes
===============================

1 Run
-----

place-09 synthesized and placed the RTL of commit 3d80ad1 with the flow
of f821044. Against place-08 (RTL 3d79cc1) the RTL has the test clock
muxes built from an inverter and an AO22x2_ASAP7_75t_R cell, registered
signals at both ends between the throttle and the stripes, O3 data zeroed
on idle in the transmit lane, and the reset pipeline held inside the
reset synchronizer. Figures are at SS with ideal clocks on estimated
wires and rest on the SRAM's typical-only view, so they are estimates.
Nothing was routed.

2 Worst paths
-------------

The table gives the worst setup end of each clock of place-09.

==================  ===================================  ========  ========
Clock               End                                  Slack ps  Record
==================  ===================================  ========  ========
core_clk            g_ch[4].u_tx_lane.lnk_word[130]/D    +27.8     place.rpt
rx_clk              g_ch[3].u_rx_lane.entry[3][27]/D     +151.2    place.rpt
apb_clk             u_apb.u_bridge.state_q[0]/D          +507.8    place.rpt
tx_clk              lnk_tx_data[90]                      -158.4    failing
==================  ===================================  ========  ========

The lnk_tx end is the only group that misses. The failing-path report
splits it into the register's clock to QN (78.7 ps), an inverter
(14.6 ps), the port buffer (32.0 ps) and 13.1 ps of wire, 138.4 ps in
all, against an ideal tx_clk that rises 340 ps after core_clk. The
tx_clk branch of the clock tree sets that window, and it is not built.

3 Figures
---------

The table compares place-08 with place-09.

=====================================  ===========  ===========
Figure                                 place-08     place-09
=====================================  ===========  ===========
Synthesized cells                      74,996       75,454
Registers                              18,138       18,494
Setup WNS, all paths (ps)              -4,072.7     -158.4
Setup TNS (ps)                         -596,263     -167,252
core_clk WNS (ps)                      +22.5        +27.8
rx_clk WNS (ps)                        +115         +151.2
apb_clk WNS (ps)                       -4,073       +507.8
lnk_tx outputs WNS, ideal clocks (ps)  -175.6       -158.4
Hold WNS at FF, ideal clocks (ps)      -9.7         -9.6
Global route overflow                  0            0
Placed cells (no taps or fill)         91,500       92,103
Cell area (um2)                        12,384.7     12,538.7
=====================================  ===========  ===========

With kit-cell muxes, case analysis on scan_mode cuts core_clk from the
APB and rx_clk trees, and the APB group meets with 508 ps to spare. The
hold miss is at the SRAMs' write data and address pins (hold 58 ps),
which the clock stage repairs once the tree is built.

runs/place-09.png is the placed layout (make picture, halved with
ImageMagick's convert -resize 50% -colors 32).

4 Time
------

Synthesis, floorplan and placement together took 55 s of wall time on
8 threads (make synth floorplan place).

5 Not checked
-------------

Hold is read with ideal clocks only, the chains are not stitched, and
the clock trees, routing and extraction are not run.
