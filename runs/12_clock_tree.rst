.. ----------------------------------------------------------------------
.. 12_clock_tree.rst   first clock trees, runs cts-01 to cts-03
.. ----------------------------------------------------------------------

Clock trees
===========

1 Structure
-----------

flow/clock.tcl builds the trees on the placed design of place-14 (RTL
712017b). core_clk runs from the south-edge pin up the
core's centre line in a spine of two BUFx16f cells 80 um apart, then in
an equal-length binary tree whose last nodes stand on the boundary
between two stripes and feed both. A second tree of the same shape at
x = 100 um feeds the transmit-lane gates, and the band has a tap at the
same depth. The table gives the levels and their wire at each step.

===========================  ===============  ===========
Level                        Place (y, um)    Wire (um)
===========================  ===============  ===========
Spine, two cells             2.1, 82.1        80
Root                         161.7            80
Halves                       91.5, 231.9      70.2
Taps, one for two stripes    56.4 to 267.0    35.1
===========================  ===============  ===========

Each stripe's ungated flops hang on a buffer of their own below a tap,
as the gates do, and the tree builder works only below those buffers and
the 32 gates (clock_tree_synthesis -clk_nets). Each SRAM has a buffer of
its own beside the leaf buffers of its region's tree. Every branch below
a tap (32 gates, 8 stripes, the band) is then measured at SS and padded
at its input with BUFx2 cells (20.3 ps each in SLVT) in four rounds,
213 cells in cts-03, until the branch means lay between 452.5 and
469.5 ps as the flow reads them (late arrival at SS). tx_clk leaves the root of the east tree through a chain
of delay cells to the forwarding inverter beside the tx_clk pin, and
flow/clock_tx.tcl, with the slow corner alone loaded, sets the chain
(20 cells in cts-03) so that setup and hold of the lnk_tx outputs are equal at SS.
rx_clk leaves its test mux, which stands at the rx_clk pin, through a
tree of the same shape along x = 108 um, with one buffer a stripe for
the capture registers and one for the rest of the receive lane.

flow/clock_report.tcl reads the saved design with one corner loaded and
gives the latency of every register and SRAM clock pin below the core_clk
and rx_clk roots as the midpoint of its early and late arrival, on
estimated placement wires (``make clock-report``).

2 Runs
------

place-14 placed the RTL of 712017b with the flow of place-12: 74,936
synthesized cells, 89,386 placed, setup WNS +23.4 ps at SS (core_clk
+30.9, rx_clk +148.7, lnk_tx +23.4 against the modelled tx_clk), hold
-35.5 ps at FF on the lnk_tx model alone, and no global route overflow.

cts-01 (flow c3a6471) hung the SRAM clock pins on the nearest leaf net
and tuned tx_clk in the flow's session, which holds both corners. In
that run the SRAM pins came 80 ps after the flops (483 ps against a
mean of 397 ps), and the lnk_tx outputs, tuned on arrival times that mix
the corners, missed setup by 109 ps at SS. cts-02 (flow ef74dbd) added
the SRAM buffers, gave every lnk_tx output the same port buffer
(BUFx6f), and moved the tx_clk tuning into the one-corner session.
cts-03 (flow b697df0) builds every trunk, tree, pad and SRAM buffer of
SLVT cells, 1,642 of the 104,812 placed instances (1.6%), while repairs
keep to RVT and LVT.

The table compares the runs with the targets. Figures are on estimated
placement wires, with the SRAM's typical-only view, so they are
estimates. "Report" figures come from the one-corner clock report,
"flow" figures from the two-corner session of the stage.

===========================================  ========  ===========  ===========  ===========
Figure                                       Target    cts-01       cts-02       cts-03
===========================================  ========  ===========  ===========  ===========
core_clk insertion at SS, mean (ps)          380       397.1        396.8        379.1
core_clk insertion at SS, latest pin (ps)    380       482.9        441.4        420.6
core_clk skew at SS (ps)                     60        97.9         55.4         52.1
core_clk insertion at FF, mean (ps)                    245.6        245.5        250.7
core_clk skew at FF (ps)                     60        67.8         32.9         32.9
rx_clk at capture registers, SS (ps)         185       232.2        232.1        202.9
rx_clk skew at capture registers, SS (ps)    60        15.2         15.2         15.2
lnk_tx setup WNS, SS / FF (ps)               0         -109 / -80   -41 / -52    -46 / -56
lnk_tx hold WNS, SS / FF (ps)                0         -23 / +76    -52 / +65    -41 / +66
Other setup WNS at SS, flow (ps)             0         +11.0        +15.6        +25.6
core_clk hold WNS at FF, report (ps)         0         +0.5         -2.3         +5.3
Hold buffers                                           6,442        5,430        4,956
Buffers of the tree builder                            1,378        1,378        1,329
Placed cells (no taps or fill)                         97,144       96,190       95,631
Cell area (um2)                                        13,177.0     13,158.5     13,124.3
===========================================  ========  ===========  ===========  ===========

In runs.csv the clock runs give setup WNS at SS and hold WNS at FF from
the one-corner report, lnk_tx included, and "not read" where that report
has no total.

The latest pins of cts-03 are still SRAM clock pins (420.6 ps at
g_ch[1].u_ob_slice.u_hold.u_ram_hi), about 40 ps after the mean. Only
4 pins lie above 420 ps.

3 Misses and causes
-------------------

Insertion. The mean meets the specification's 380 ps by 0.9 ps at SS in
cts-03, with nothing to spare, and the SRAM clock pins miss it by up to
41 ps. In LVT (cts-02) the tap was reached at about 265 ps at SS: 49 ps
for the port's driving cell (BUFx4_ASAP7_75t_R) and five BUFx16f stages
of 30 to 45 ps. The gate adds about 40 ps, and the trees below the
gates take 100 to 200 ps, because the placer spreads every region over
several stripes. The table gives three of them (sink positions, 10th to
90th percentile, in place-14).

======================  ======  ===============  ===============
Region                  Sinks   x (um)           y (um)
======================  ======  ===============  ===============
g_ch[0].u_cg_tx          272    24.1 to 112.7    25.4 to 166.1
g_ch[0].u_cg_ib          307    50.2 to 86.9     25.9 to 161.2
g_ch[7].u_cg_rx          446    55.8 to 97.7     219.8 to 295.6
======================  ======  ===============  ===============

A trial gave each channel's cells an inclusive region over its stripe in
the floorplan. The placer closes every region to all other cells, so the
cells outside any channel had only the band left and placement stopped
(GPL-0301, 250% utilization in the top-level region). The trial was not
kept. The gates stand at the median of their sinks rather than where the
tap enters the region, since no region has an edge that the tap reaches
first. Holding each channel to its stripe needs another form of guide
and is the next step for insertion. Two other trials on cts-02 were not
kept: the placer's option that lines registers up for their clock raised
the mean to 417.6 ps, and a copy of each gate for every stripe holding
at least 24 of its sinks (46 copies) lowered the slowest branch by only
15 ps, since a region's sinks in one stripe still span most of its width.

rx_clk. The capture registers see 47 ps of test mux, three tree levels
and one buffer level, 202.9 ps at SS in cts-03 against the 185 ps that
the specification sets. Hold repair met the inbound window by delaying the
lnk_rx data instead (part of the 5,430 hold buffers, with the SRAM data
and address pins).

lnk_tx window. After centring at SS the outputs of cts-03 change 167 to
366 ps after a tx_clk rise at SS and 274 to 376 ps at FF, against 200 to
340 ps. The spread comes mostly from the 5% derates on about 650 ps of
tx_clk chain and 300 ps of register branch that the two do not share,
since the chain has to repeat the whole register insertion (about
380 ps) plus the data path and 90 ps. A tx_clk that is core_clk not
inverted would need only about 300 ps of chain, shared with the trunk
further down, but that changes the clocking of the specification and
needs the design review first.

Gated share. 10,680 of the 12,920 core_clk flops (82.7%) sit behind the
32 gates, against the 85% that the specification asks. The 2,240 others
include the band's control, the stripes' fabric credit counters and the
32 enable flops.

4 Time
------

From a clean build of cts-02 on 8 threads: synthesis 7.9 s, floorplan
3.4 s, placement 27.3 s, clock stage 38.4 s, clock report 6.2 s for both
corners. In cts-03 the clock stage took 66.3 s, since the SLVT libraries are read
and the tx_clk script runs after it, and the report 6.9 s. The clock stage is not yet in the CI script.

5 Not checked
-------------

Nothing is routed, so all figures rest on estimated wires, and no
global route was run after the trees. The shift mode, clock-pin slew,
the sign-off clocks check and the scan chains are not run. Hold repair
ran in the two-corner session with the lnk_tx ends left out, and the
one-corner report at FF read -2.3 ps on core_clk in cts-02 and +5.3 ps
in cts-03.
