.. ----------------------------------------------------------------------
.. 30_route_15.rst   layout of the policy and bus-reset mends
.. ----------------------------------------------------------------------

Layout route-15
===============

Route-15 is the layout of revision 3.1: the RTL of revision 3 with two
mends. The throttle policy no longer waits while an open channel has an
unsent flit (specification, section 8), and the core side captures no
register access while the bus interface is in reset (specification,
section 4.2). Synthesis gives 78,984 standard cells and 32 SRAMs with
19,639 registers, against route-14's 79,134 and 19,654: the policy loses
its parked-flit status registers and the core side gains a two-flop
synchronizer of the bus reset. The flow ran from synthesis at
THREADS=8 in the working build and again from an empty build folder in
the release checkout (section 4). Three faults of the flow came up on
the way, each fixed by a scripted change.

1 Scan enable tree
------------------

The first placement stopped in the scan enable tree builder:

.. code-block:: text

   Error: place.tcl, 25 scan: rebuffer4489 takes scan_en inverted

Timing-driven global placement had put a CKINVDCx16 on scan_en, and the
builder took only INV cells for inverters. It now takes the clock
inverters as well (commit 83b45f7). The tree has 1,206 buffers, depth
14, as route-14's.

2 Setup mend in rounds
----------------------

The ECO stage's hold trim removed 3,083 of 9,849 hold delay cells and
made 581 smaller. Its routing of 3,595 nets left func SS setup at -82.9
ps, and the put-back of the nets of SS setup paths left -26.7 ps. One
mend session, as in route-14, left -77.2 ps on a path from link_rst_q to
g_ch[4].u_tx_lane.o3_data[12]:

.. code-block:: text

   11.2  404.8  186.5  967.8 ^ _108450_/Y (AOI221xp5_ASAP7_75t_L)

The AOI221's net ran 57 um for a distance of 12 um. Neither of its cells
had changed: the incremental router had taken the net round the
congestion near (15, 140) um while routing the mend's changes. Runs of
the mend session on that database went -77.2, -26.8 and +5.3 ps. The
session now repeats, up to four rounds, until the SS setup WNS reaches
its 2.0 ps floor, and sizes every end under 5.0 ps (commit 37b6fe8). In
the final stage:

.. code-block:: text

   5_3_eco: setup mend, round 1, 3 func SS ends under 5.0 ps, setup WNS -26.7 ps
   5_3_eco: setup mend, round 1 routed, func SS setup WNS -53.6 ps, hold WNS 12.6 ps
   5_3_eco: setup mend, round 2 routed, func SS setup WNS 4.9 ps, hold WNS 12.6 ps
   5_3_eco: setup mend, round 3, 1 func SS ends under 5.0 ps, setup WNS 4.9 ps

3 lnk_tx window by the clock report
-----------------------------------

On that database ``make check-clocks`` failed:

.. code-block:: text

   SS: lnk_tx change after a tx_clk rise 207.0 to 314.5 ps (target 200 to 340 ps) MISS lnk_tx_window

The clock report reads the window in the router's timer, which credits
less common clock path than sign-off, and takes the hold uncertainty of
8 ps: its SS hold slack was -1.0 ps at lnk_tx_data[678], where sign-off's
slack check of the same database read +9.5 ps (and FF setup +5.7 ps
against the report's +1.8 ps). The early ports were those of transmit
lane 4, whose registers are clocked earliest. The ECO stage gained two
sessions (commit 4d794fa): at FF it writes each lnk_tx port's setup
slack, and at SS it moves the port buffer of every port under 2.0 ps of
hold slack from SLVT to LVT, a cell of the same footprint, while the
port's FF setup slack stays above 2.0 ps. No wire changes. Each swap
added about 3 ps at SS and 1.1 to 1.3 ps at FF:

.. code-block:: text

   5_3_eco: SS lnk_tx hold WNS -1.0 ps before the balance
   5_3_eco: tx balance, 97 cells swapped, SS lnk_tx hold WNS 2.1 ps, setup WNS 5.5 ps
   5_3_eco: fast lnk_tx setup WNS 1.8 ps, hold WNS 42.3 ps

The clock report then read 210.1 to 314.5 ps at SS and 250.3 to 318.2
ps at FF, and every check of ``make checks`` passed.

4 Release build and whole run
-----------------------------

``make signoff`` in a clean checkout of 4d794fa with an empty build
folder built route-15 with a final DEF byte for byte equal to that of
the working build above, and its whole sign-off run with ``--record``
said SIGNOFF PASS with 29 checks passed (runs/signoff-release-3.1.txt).
The run took 162 minutes at THREADS=8, against 63 for release 3.0,
because a CI run and DRC draws shared the machine: the clocks check
alone took 6,657 s. Every project check beside it passed: clock report,
SLVT share, utilization, reset check, views check, routed scan shift,
the four reset runs on the ECO stage's netlist at seeds 1 and 2,
two-step equivalence of the final netlist, route check and layout
picture. The record (runs/signoff.csv) was committed as 9bb27cb.

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 284 s
   PASS  slack        42 of 42 items passed, 1078 s
   PASS  clocks       16 of 16 items passed, 6657 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS irlc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The crossings check holds one item more than route-14's, the bus reset
synchronizer. Thirteen DRC draws with ``--seed`` (5, 12, 13, 15, 17,
23, 27, 37, 38, 40, 49, 54 and 56) on the working build passed with no
violation judged; with the whole run's draw they checked 333 of the 372
windows (scripts/drc_windows.py).

5 Figures of route-15
---------------------

The table compares route-15 with route-14. The clock rows come from the
clock report of the release run's ``make checks``, the cell rows from
the cell census of the ECO stage and the final DEF, and the slack,
power and area rows from the whole sign-off runs of releases 3.0 and
3.1.

====================================  ==============  ==============
Figure                                route-14        route-15
====================================  ==============  ==============
core_clk latest pin, SS (ps)          332.5           346.9
core_clk skew, SS / FF (ps)           43.2 / 28.6     43.9 / 28.1
SRAM clock pins, SS (ps)              304.3 to 321.1  322.3 to 338.9
rx_clk latest capture, SS (ps)        176.0           175.4
lnk_tx change, SS (ps)                208.9 to 314.3  210.1 to 314.5
lnk_tx change, FF (ps)                248.6 to 316.7  250.3 to 318.2
regional gates with copies            445             437
gated share                           87.6%           87.7%
placed standard cells                 102,501         105,051
hold delay cells                      4,981           6,780
clock tree buffers                    3,069           3,089
gate copies                           413             405
fill                                  301,619         299,170
setup, least, sign-off (ps)           6.3             5.7
hold, least, sign-off (ps)            1.6             1.3
power at TT (mW)                      225.6           225.4
standard cells at TT (mW)             129.1           128.8
cell area (um2)                       14,463          14,532
====================================  ==============  ==============

The least setup slack is that of lnk_tx_data[173] at FF in both runs;
the least hold slack of route-15 is at shift FF, at
g_ch[2].u_rx_lane.capture[104]. The hold trim kept more cells than on
route-14 (3,083 removed of 9,849 against 5,219 of 10,194), most of
the difference in the classes fabric inputs (2,058 kept against 1,323)
and lnk_rx capture registers (2,046 against 1,358). Not run on route-15: ``make
eco-hold-bad`` and the cell-by-cell recheck of the trim.
