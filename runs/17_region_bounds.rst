.. ----------------------------------------------------------------------
.. 17_region_bounds.rst   clock regions bound to their stripes, place-15 and cts-07
.. ----------------------------------------------------------------------

Clock region bounds in placement
================================

1 Cause
-------

Each slice and lane of a channel is a clock region behind its own gate,
and flow/clock.tcl stands the gate at the median of the region's sinks
and builds a tree below it. On the layout of main (670d93b, whose flow
files are those of route-05) core_clk reached its latest pin at 411.6 ps
at SS after routing, against the specification's 380 ps, and the branch
means before padding lay between 298.2 and 463.1 ps at SS. Padding
brings every branch up to the slowest, so the slowest region sets the
insertion of all.

``make region-report`` measures the flops behind each gate in a placed
stage: the 10th to 90th percentile of their places and the share in the
region's own stripe. Each slice gate also clocks the monitor's 35 counts
of its channel, which synthesis named in the monitor and the placer left
in the band, so every slice region reached down to the band. The table
gives the placement of main by kind of region, as means over the eight
channels.

============  =====  ===========  ===========  ===========  ===========
Region        Flops  x span (um)  y span (um)  Widest y     In stripe
============  =====  ===========  ===========  ===========  ===========
ob_slice      349    41.9         77.8         200.9 (5)    59.8%
ib_slice      338    62.8         192.5        280.0 (7)    56.8%
tx_lane       272    91.7         99.3         161.5 (7)    66.3%
rx_lane       446    26.5         36.2         63.2 (0)     48.8%
============  =====  ===========  ===========  ===========  ===========

The branches that took no pad cells were those of ob_slice 5 to 7 and
ib_slice 7, slice regions of the upper stripes whose trees ran down to
their counts in the band, and that of rx_lane 7.

2 Bounds
--------

flow/regions.tcl groups each region's cells before global placement and
releases the groups after it, so that repair and legalization place new
buffers beside their nets. A region holds the flops behind its gate
(counts included), the other flops of its slice or lane, and the logic
that only its own flops feed or load, found by tracing the fan-in and
fan-out cones of every flop. The crossbars, which join every outbound
slice to every transmit lane and every receive lane to every inbound
slice, are fed or loaded by several regions and stay free, as does the
band's control logic. The port cells of the link pins also stay free,
so that they stand between the link column and the pins. In place-15,
55,267 cells are bound and 17,952 cells of logic (1,495.8 um2) stay
free.

The boxes follow the data flow of a stripe. The outbound slice takes
the west strip and the channel of its SRAM pair, where its fabric pins
and SRAM pins are. The inbound slice takes the channel of its pair. The
transmit lane and the receive lane share the east side up to 2 um
(pin_margin) from the link column, in widths by their cell area. Each
box is as tall as its cells need at a density of 0.65 (region_density),
centred on the stripe. The tallest boxes, on the east side, are 28.6 um
tall, so bands of at least 6.5 um at the stripe edges stay free, with
the band. The
crossbars' gates then spread over the width of the core, and so do
their buses, which cross the SRAM columns only on M6.

The placer keeps every region closed to all other cells, whatever its
type, so the boxes must leave room. Trials on the way were not kept:

- Boxes over whole stripe halves, with the crossbars in a free column
  6.3 um wide east of the inbound SRAMs, ended with a global route
  overflow of 68,804.
- Each crossbar bound to the region that it feeds put 1,040 buses into
  a column a few um wide, and the placer's routing estimate reached 28
  times its target.
- Global placement with its own repair added 39% to the free area in
  buffers, which stood in the bands away from their nets (setup WNS
  -38.3 ps after repair).
- The link port cells bound to the lanes put the lnk_tx port buffers
  into the transmit box, 40 um from their pins, and the lnk_tx window
  lost 43 ps at SS. The same cells free but with no margin at the link
  column gave setup WNS -82.2 ps and an overflow of 2,540, and the same
  cells in the link column during global placement left lnk_tx
  registers 56 um from their pins (setup WNS -17.6 ps).
- Outbound boxes without the west strip gave an overflow of 3,547.

3 Figures
---------

place-15 and cts-07 ran the flow of fc1dce4 on the floorplan of main
with 3 threads. The table compares them with the build of main. Figures
are at SS with estimated wires and rest on the SRAM's typical-only view,
so they are estimates. Clock figures come from the one-corner clock
report, except the branch means and pad cells, which come from the
clock stage's own log.

=============================================  =============  =============
Figure                                         main           place-15,
                                                              cts-07
=============================================  =============  =============
Gated flops, mean x span (um)                  55.7           24.5
Gated flops, mean y span (um)                  101.4          21.0
Gated flops in their own stripe                56.8%          97.9%
Wire length after global placement (um)        967,220        1,046,808
Wire length after placement (um)               986,213        1,122,594
Setup WNS / TNS at placement (ps)              +12.9 / 0.0    +3.8 / 0.0
Hold WNS at placement, ideal clocks (ps)       -32.0          -27.8
Global route overflow at placement (edges)     0              61
Global route usage M2 to M7                    33.7%          43.4%
Placed cells / cell area (um2) at placement    90,238 /       93,129 /
                                               12,428.0       12,732.5
Branch means before padding (ps)               298.2 - 463.1  289.7 - 375.6
Pad cells                                      158            84
core_clk insertion, mean (ps)                  368.6          299.8
core_clk insertion, latest pin (ps)            387.3          314.3
core_clk skew (ps)                             96.0           25.0
core_clk insertion at FF, mean / skew (ps)     245.2 / 70.9   197.3 / 26.2
rx_clk at capture registers (ps)               207.8          209.4
lnk_tx setup / hold WNS at SS (ps)             -47.1 / -46.5  -49.5 / -47.8
lnk_tx setup / hold WNS at FF (ps)             -25.8 / +26.9  -29.0 / +31.7
Clock stage setup WNS, core_clk (ps)           +4.0           +2.3
Clock stage setup WNS, rx_clk (ps)             +206.3         +43.8
Clock stage hold WNS (ps)                      +5.4           +7.9
Placed cells / cell area (um2) after trees     97,202 /       98,820 /
                                               13,211.5       13,376.4
=============================================  =============  =============

Each kind of region now lies within its stripe, as the next table shows
for place-15 (means over the eight channels).

============  ===========  ===========  ===========
Region        x span (um)  y span (um)  In stripe
============  ===========  ===========  ===========
ob_slice      26.3         13.3         100.0%
ib_slice      9.4          20.1         100.0%
tx_lane       41.3         28.8         89.1%
rx_lane       21.1         21.6         100.0%
============  ===========  ===========  ===========

The transmit lane spans 41 um in x because half of its flops, the
lnk_tx output registers, stand in the link column. The table gives the
insertion of each kind of region at SS, as the range of the eight means
and the latest pin.

============  ====================  ==========  ====================  ==========
Region        main, means (ps)      latest      cts-07, means (ps)    latest
============  ====================  ==========  ====================  ==========
ob_slice      363.2 to 376.7        387.3       291.0 to 305.3        314.3
ib_slice      362.1 to 373.2        377.5       291.7 to 298.1        306.8
tx_lane       365.0 to 376.7        378.8       298.6 to 304.3        304.7
rx_lane       363.3 to 374.0        375.3       302.6 to 306.1        307.0
ungated       366.3                 376.5       298.6                 307.3
============  ====================  ==========  ====================  ==========

On estimated wires the latest pin lies 65.7 ps under the specification's
380 ps, where main lay 7.3 ps over it, and main's routed latest pin came
24.3 ps later than on estimated wires.

4 Costs
-------

Wire length after placement rose 13.8% and the global route usage from
33.7% to 43.4%, with 61 edges short of tracks, most of them over the
outbound SRAMs at mid-height, where the crossbar gates gather. The
overflow moved from 26 to 3,547 edges between trials with small changes
to the boxes, so it is sensitive and only one draw of the placer was
run. Timing repair after placement started from -544.3 ps (-87.4 ps in
main) and inserted 9,701 buffers, and placement took 110 s of global
placement and 262 s of timing repair on 3 threads, against 14 s and 9 s
on 8 threads in main. The placer warns that the target density is too
low in each of the 32 boxes (GPL-0302), since they are sized at 0.65
against the target of 0.62, and raises it there. The rx_clk setup slack
after the trees fell from +206.3 to +43.8 ps. The lnk_tx window is
unchanged within 3 ps and still missed at SS.

5 Checks
--------

``make check-floorplan`` passed on place-15 (utilization 63.7%, at most
70%), with the chains not judged, as always at this stage. The early
sign-off (``make early``) on the DEF of place-15 passed lock, placement
(taps), exceptions, constrained and sdc, which is its best verdict,
SIGNOFF PARTIAL.

6 Not run or unmet
------------------

- Global route after the trees, detailed routing and extraction were not
  run, so the routed insertion and skew of this placement are unknown.
  In main the latest pin rose 24.3 ps from estimated to routed wires.
- The shift mode, the sign-off slack check and hold on extracted wires
  were not run.
- One draw of the placer only, with no other seed.
- The lnk_tx window stays unmet at SS (-49.5 and -47.8 ps), as in main.

7 Not kept
----------

The bounds were built into the flow with the transmit clock branch
(int-01, flow 1d84597). The clock stage on that placement gave branch
means of 295.1 to 367.1 ps before padding at SS, against 291.8 to 467.1
ps without bounds, but global routing after the trees and their repairs
ended with 2,307 overflowed edges (GRT-0116) over the outbound SRAM
column and the west strip, and stopped. Four lighter variants were run to
global route on the same flow and failed too:

- Bounds on the flops alone, with the logic free: an overflow of 79,324
  edges at placement.
- Bounds at a density of 0.55: setup WNS -66.9 ps and an overflow of
  8,696 edges at placement.
- Bounds on the monitor's counts alone: the placer closes each box to
  other cells and stopped at 127.9% utilization outside them (GPL-0301).
- The monitor's counts moved beside their slice after global placement
  (485 flops): setup WNS -232.7 ps at placement, and the slowest branch
  was still 452.3 ps.

The flow therefore places without bounds. ``make region-report`` stays
as the measure of each region's spread.
