.. ----------------------------------------------------------------------
.. 15_scan_lockup.rst   chains by clock region with lockup latches
.. ----------------------------------------------------------------------

Scan chains by clock region, with lockup latches
================================================

1 Cause
-------

The strips of commit 5057026 cut across the regions of the clock tree:
the 32 gated nets, the ungated core_clk tree, the rx_clk tree and the
apb_clk tree. In shift-01, 3,236 of the 18,519 links from one flop to
the next passed from one region to another, where the trees' arrivals
differ by tens of picoseconds. shift-01 is the flow from floorplan to
the shift hold stage on commit 670d93b with ``THREADS=3``, and every
stage came out the same as in the build of that commit on 8 threads.

The shift hold stage added 4,994 cells. Each was sorted by the pins that
it feeds: the SI of a scan flop whose link stays in one region or
crosses regions, by the clock region of the launching and capturing
flop, or any other pin. The table gives the counts.

===============================  =========  ======================  ==============
Cells of the shift hold stage    Cells      SI ends with a cell     Links
===============================  =========  ======================  ==============
links across regions             1,432      1,455                   3,236
links within one region          769        774                     15,283
ports                            2
D pins and other logic           2,791
===============================  =========  ======================  ==============

Before that repair, in a session outside the flow with both modes
loaded as the stage loads them, 333 ends missed hold in the shift mode
at FF, 331 of them D pins fed from rx_clk flops, core_clk flops or
ports, and 2 of them SI. The other 2,316 of the 2,649 ends that the repair took on met
hold in both modes with less than the stage's 20 ps margin in one of
them. The core_clk trees have the same arrivals in both modes, so a
link between two core_clk regions needs the same hold in both.

2 Fix
-----

Commit 4531ca6 orders each chain by region and puts a lockup latch
(DLLx1) at each of the 53 region changes left, beside the capturing
flop, clocked from the launching flop's net and open while that clock
is low. 53 is the least that 16 chains with ungated band ends and the
10% length rule allow (irlc Verification, section 13).

shift-02 ran a first form of that ordering, with the constraints of
commit 670d93b, from floorplan to the shift hold stage. Its five links
from the head of each rx_clk chain, whose latch launches on the falling
edge, were timed in the functional mode against rx_clk's latency, about
260 ps shorter than core_clk's, and missed setup by 35.6 ps at SS on
global routes. Commit 3c3e44e bounds the paths from core_clk to rx_clk
in the functional mode by one core period, as the other direction was,
and those links are the only such paths. shift-02 also walked each run
from the flop nearest to where the last ended but let it end anywhere. The link from a chain's last region back to
its ungated flops then ran up to 239 um, and a latch at its far end
pulled its region's tree along. The slowest branch of the clock stage
came out at 490.4 ps at SS, against 460.3 ps in shift-01, and every
other branch was padded to it. Each run now ends on its flop nearest to
the next run. The 53 links between regions then fell from 2,245 to 656 um
in all, the longest from 239.3 to 63.0 um, and the slowest branch to
470.5 ps.

3 Results
---------

route-06 is the flow from floorplan to detailed routing on commit
3c3e44e with ``THREADS=3``. The table compares it with shift-01 and, for
the detailed route, with the routed build of commit 670d93b that
shift-01 started from.

=========================================  ==================  ==================
Figure                                     shift-01            route-06
=========================================  ==================  ==================
Links across regions                       3,236               53
Lockup latches                             0                   53
Scan link wire (um), longest link          30,688, 137.6       47,557, 315.5
Slowest branch of the clock stage at SS    460.3 ps            470.5 ps
Placed cells after placement               90,238              90,445
Placed cells after the clock trees         97,202              95,492
Placed cells after global routing          101,149             99,415
Hold TNS before the shift repair           -3,392.6 ps         -1,999.1 ps
Cells of the shift hold stage              4,994               3,961
  of them on links across regions          1,432               0
  on links within one region               769                 804
  on ports                                 2                   52
  on D pins and other logic                2,791               3,105
Placed cells after the shift hold stage    106,143             103,376
Shift stage, all scenes, setup WNS         -34.91 ps           -101.72 ps
Shift stage, all scenes, hold WNS          +14.27 ps           +10.55 ps
Shift stage log at slow, setup, hold WNS   -34.9, +31.2 ps     -101.7, +50.3 ps
Shift stage log at fast, setup, hold WNS   +115.7, +14.3 ps    +107.3, +10.6 ps
Detailed route, placed cells               106,153             103,392
Detailed route at slow, setup, hold WNS    +2.0, +27.8 ps      +0.5, +50.1 ps
Detailed route at fast, setup, hold WNS    +122.2, +10.8 ps    +112.9, +9.5 ps
Router violations after repair             0                   0
Cell area after detailed route (um2)       13,873.9            13,730.5
=========================================  ==================  ==================

The lines of the shift stage's log read, in shift-01::

    5_1_shift: all scenes worst slack max -34.91, worst slack min 14.27

and in route-06::

    5_1_shift: all scenes worst slack max -101.72, worst slack min 10.55

In a session of the shift SDC alone on the stage's database, outside
the flow, route-06 read a shift hold WNS of +8.4 ps at FF and +50.3 ps
at SS and a shift setup WNS of +591.7 ps at SS. The same session read
-16.7 ps of hold at FF in shift-01, at the head of chain 2, an end timed
from scan_in (section 4).

The shift stage's setup WNS of route-06 is a functional path in the
transmit lane of channel 4 (``o3_data[83]`` to ``lnk_word[134]``), which
already missed by 88.5 ps after the functional repair on global routes,
behind an OAI22 that drives a long wire at 352 ps of slew. It touches no
scan pin, and after the detailed route's repair the worst setup slack
at SS was +0.5 ps. The cells on D
pins and other logic grew by 314 while the trees were built anew over
the latches. They are functional and capture paths that the shift
mode's case analysis does not take off, and they follow the trees'
arrivals. The cells on ports sit on fab_out_data, fab_out_ready and
fab_in_credit, timed in the shift mode from the mean core_clk arrival.

4 Hold margin
-------------

The shift hold stage repairs to 20 ps at every end of both modes, while
the functional repair on global routes works to 5 ps. Sessions with one
mode's SDC alone, on the global-route database before the stage, gave
the SI ends below each slack at FF in the table. They were run outside
the project's scripts.

====================  ======  ======  ======  ======  =======================
SI ends below         0 ps    10 ps   15 ps   20 ps   cells on SI in the stage
====================  ======  ======  ======  ======  =======================
shift-01, shift mode  18      36      285     1,424   2,201
shift-01, functional  0       14      272     1,416
route-06, shift mode  0       10      62      795     804
route-06, functional  0       0       62      794
====================  ======  ======  ======  ======  =======================

16 of the 18 SI ends of shift-01 that missed are chain heads, timed from
scan_in. In route-06 all but 10 of the SI ends that took a cell had
10 ps or more of hold before it, so a 10 ps margin would have left about
785 of those 804 cells out. The margin therefore looks larger than the
scan links need. The stage's comment gives its reason, that with 10 ps
on global routes ten lnk_rx ends of the shift mode missed by 1.5 ps at
FF once routed and extracted. The margin is left at 20 ps, since a smaller
margin on the links alone, and their routed and extracted hold with it,
were not tried.

The same one-mode session of the shift SDC read 2,353 ends below 0 ps
at FF on shift-01's database, nearly all of them timed from ports
(lnk_rx_data, fab_in_data, scan_in, apb_pwdata), where the session with
both modes of section 1 counted 333. Its port delays took the clock pin
of an rx_clk capture register (223.8 ps at FF) as the mean core_clk
arrival. Ends timed from ports are left out of the table, and which
reference the stage and sign-off take was not checked.

5 Checks
--------

On route-06, ``make check-route`` passed (no unconstrained end but the
six allowed by name, no router violation, unrouted net, unconnected
supply pin or illegal macro). ``make check-floorplan`` passed with 53
latches named scan_lockup_*, all DLL, and failed on a copy of the placed
DEF with one latch made a DHL and on one with a latch renamed.
``make equiv-route`` proved the routed netlist equal to the RTL with
scan_en held at 0 in 131 s. The shift runs of the verification
document, section 13.2, passed, and both bad copies failed on their own
chain alone.

``make check-clocks`` gave the misses that signoff/pending lists, as on
the layout of commit 670d93b, and the table compares them.

============================================  ==============  ==============
Figure of the routed trees at SS              670d93b         route-06
============================================  ==============  ==============
core_clk insertion, mean and latest           377.6, 411.6    394.9, 425.6
core_clk skew over all pins                   112.7           91.7
Worst region skew                             81.3 (ib 6)     62.0 (ib 0)
rx_clk insertion at the capture registers     209.7           208.6
Gated share of core_clk flops                 86.6%           86.6%
============================================  ==============  ==============

``signoff run signoff/irlc.toml --only structure,crossings`` on
route-06's final DEF, in an out folder of its own, passed 7 of 7
structure items, noting 53 listed latches, and 10 of 10 crossing items,
noting that the shift mode was not searched.

``signoff run signoff/irlc.toml --only slack`` on the same views failed
on five items. Four are the lnk_tx output rows that signoff/pending
lists, now at -67.1 ps of setup and -47.7 ps of hold at SS, -45.7 ps of
setup at TT and -29.7 ps at FF, against -48.3, -37.9, -37.4 and -27.9 ps
in route-05. The fifth is not listed: functional setup at SS misses by
2.3 ps on 12 ends from fab_in_data to ``g_ch[4].u_ob_slice.o1_data``,
which was not looked into. Every item of the shift mode passed. The
table gives its worst slack, with route-05's from the record "Routing".

==========  ===============  ===============  ===============  ===============
Corner      route-05 setup   route-06 setup   route-05 hold    route-06 hold
==========  ===============  ===============  ===============  ===============
SS          598.7 ps         602.2 ps         26.0 ps          46.1 ps
TT          627.7 ps         628.5 ps         12.5 ps          19.1 ps
FF          638.0 ps         639.1 ps         4.5 ps           3.0 ps
==========  ===============  ===============  ===============  ===============

The worst shift hold at TT and FF is at the head of chain 12, timed from
scan_in[12], and at SS on an lnk_rx input. The scan_in paths met
functional setup at SS, the worst by 7.9 ps at the head of chain 2.

6 Not run
---------

No whole sign-off ran on route-06. Of its groups, only structure,
crossings and slack ran, so the scan_en slews and the other checks are
not read for this layout. ``make final`` wrote the GDS, but ``make
checks`` ran only its clock part. The placed design's early sign-off
run and the testbench, whose RTL did not change, were not run.
