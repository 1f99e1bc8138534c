.. ----------------------------------------------------------------------
.. 13_routing.rst   routes and whole sign-off runs, route-00 to route-05
.. ----------------------------------------------------------------------

Routing
=======

1 Stages
--------

Four stages follow the clock trees. Global routing (flow/route_global.tcl)
routes on gcells and repairs setup and hold of the functional mode with
both corners loaded. A second global-route stage (flow/route_shift.tcl)
reads the shift SDC alone and repairs its hold to 10 ps. Detailed routing
(flow/route.tcl) routes on the tracks from M2 to M7, repairs timing on
extracted wires, places filler cells and extracts the final parasitics.
The final stage (flow/final.tcl and the Makefile) writes the DEF, the
netlists and the SDC, and KLayout merges the cells' layouts into the
GDS, with the SRAM cells left empty since the kit gives no layout for
them. ``make check-route`` then judges the routed database.

2 SRAM pin edges
----------------

route-00 was the first detailed route of the placed trees of cts-03,
with the routing scripts of the work tree before b3c322b. It ended with
14,612 violations after five rounds, and the router stopped repairing.
12,944 of them lay within 0.5 um of an SRAM pin edge, 5,521 were M4
spacing, 2,287 M4 end-of-line spacing and 1,190 M4 shorts with VDD or
VSS. The router's summary read "pins or wires hemmed in by obstructions
or supply wires" at the pin edges.

The macro's M4 signal pins are 24 nm squares at its edge, and its M4
supply bars start 24 nm inside them. An M5 track falls inside each
pin, so the router put a via on the pin, whose M4 enclosure reaches to
9 nm of the bar, and patched the metal into it. From b3c322b the global
route stage blocks M5 over a 0.2 um strip along each of the 32 pin edges
(a routing obstruction, not drawn in the GDS). The pins are then reached
by M4 from outside the macro. route-01 routed the same database with no
violation left: 23,357 at the first pass, 211 after six rounds, none
after repair.

3 Runs
------

The table gives the routed runs. Sign-off figures come from
``signoff run --only slack,electrical`` on the final DEF of each run
(folders build/signoff-route1 and build/signoff-route2), flow figures
from the route stage's own report on extracted wires. All rest on the
SRAM's typical-only view and are estimates.

=============================================  ==================  ==================
Figure                                         route-01            route-02
=============================================  ==================  ==================
Flow commit                                    b3c322b, ecc477a    f05435f
Trees                                          cts-03              cts-03
Router violations after repair                 0                   0
Flow setup WNS at SS, hold WNS at FF (ps)      +0.4, +8.6          +3.3, +10.0
Placed cells (with hold and repair cells)      100,066             108,273
Sign-off worst setup (ps)                      -31.3 (lnk_tx, FF)  -82.9 (lnk_tx, SS)
Sign-off worst hold (ps)                       -131.3 (shift, SS)  -31.5 (lnk_tx, SS)
Shift hold ends that miss                      2,212               0
Functional setup from lnk_rx (ps)              met                 -20.2 (334 ends)
Pins over the 320 ps slew limit                42                  25
=============================================  ==================  ==================

route-01 missed hold in the shift mode on every lnk_rx input (-131 ps
at SS): in that mode the capture registers took core_clk from a leaf of
the band's tree through the rx_clk test mux, about 170 ps after the
mean arrival from which the shift SDC times the inputs. route-02 added
the shift stage, which met shift hold with 8,206 delay cells, and those
cells on the lnk_rx inputs then cost the functional setup of the same
inputs 20 ps. From f614d45 the test mux takes core_clk from the east
tree's root with pad cells that bring the capture registers near the
mean arrival, which cut the shift stage's hold miss before repair from
-204 ps to -48 ps on the next build. Every slew miss of both runs is on
the scan_en net, whose buffer tree came with b0e9155.

4 Flow changes after route-02
-----------------------------

Each of the following came from a report of the runs named.

- Scan stitching (b0e9155 to 5057026) put every scan flop on one of 16
  chains with both ends on an ungated flop of the south band, and a
  placed scan_en tree with repeaters (routed worst slew 145.5 ps at SS).
- The shift hold stage first put up to 360 ps of delay cells on scan_in
  and fab_in paths that the functional mode times against about 240 ps,
  and the route of 573e2fd missed functional setup by 138 ps at SS
  (TNS -46 ns). From 38bf125 it loads both modes as scenes of one
  session, each at both corners: on the same database it met hold in
  every scene with 2,914 cells in place of 5,164 and left the functional
  setup as it found it.
- The clock buffers had nets of their own names, which a netlist cannot
  hold (c8063fc: sign-off's netlist reader stopped, and rtl, structure,
  crossings, equiv, power, IR and the final gate simulation did not run).
  From 7a69ffd each new clock net takes the name with _net added.
- The tree builder's non-default rule left 276 clock nets written in
  part as tapers with patches, with partial parasitics at sign-off
  (c8063fc). From bc1c282 the trees keep the default rule.
- The SRAM clock buffers kept the hierarchy's brackets in their names,
  which the netlist and SPEF escape apart (38bf125: 54 nets with partial
  parasitics, power and IR stopped). From 89c193f they take plain names.

5 Whole sign-off runs
---------------------

Each whole run is ``signoff run signoff/irlc.toml`` on a clean worktree
of the commit named, after ``make final`` from synthesis, on 8 threads
(6 for route-04 and route-05). The table gives the verdicts and the
figures that the runs printed. Slack is in ps, the worst over all ends
of the mode and corner.

==============================  ===========  ===========  ===========
Figure                          route-03     route-04     route-05   
==============================  ===========  ===========  ===========
Flow commit                     c8063fc      38bf125      89c193f
Verdict                         FAIL         FAIL         FAIL
Checks passed, failed, errors   18, 3, 8     20, 6, 2     26, 2, 0
Setup, func SS (ps)             -220.6       -45.3        -48.3
Hold, func SS (ps)              -42.9        -37.2        -37.9
Setup, func TT (ps)             -56.4        -34.8        -37.4
Hold, func TT (ps)              9.1          13.2         10.4
Setup, func FF (ps)             -19.8        -25.2        -27.9
Hold, func FF (ps)              3.6          7.6          8.9
Setup, shift SS (ps)            593.4        596.3        598.7
Hold, shift SS (ps)             28.0         15.5         26.0
Setup, shift TT (ps)            624.6        626.2        627.7
Hold, shift TT (ps)             14.2         3.6          12.5
Setup, shift FF (ps)            639.6        640.0        638.0
Hold, shift FF (ps)             3.6          -1.5         4.5
Placed cells                    108444       104070       106153
Cell area (um2)                 14043.9      13743.1      13873.9
Utilization (%)                 67.5         66.6         67.0
Wire length (mm)                1145.4       1124.6       1126.3
Router and deck DRC violations  0, 0         0, 0         0, 0
Clock skew, port skew (ps)      115.7, 90.2  118.7, 89.4  118.6, 88.3
Clock power (mW)                not run      not run      30.3
IR drop (mV), worst net         not run      not run      16.4
IR drop (%), worst net          not run      not run      2.34
Leakage power (mW)              not run      not run      4.21
SRAM power (mW)                 not run      not run      296
Total power (mW)                not run      not run      412
Wire capacitance (pF)           225          213          213
==============================  ===========  ===========  ===========

route-03 stopped sign-off's netlist reader (the clock nets named like
their buffers), so rtl, structure, crossings, equiv, power, IR and the
final gate simulation could not run, and 276 tree nets had partial
parasitics. route-04 cleared those, and failed on the SRAM clock
buffers' names (54 nets, power and IR stopped), on scan and crossings
that the configuration did not yet list, on ten shift-hold ends at FF
(-1.5 ps) and on the lnk_tx window. route-05 failed only on the lnk_tx
window and on the APB held inputs, which the configuration had listed
as qualified: an ``--only crossings`` run of 05e16c7 on the same layout,
with those inputs under the scheme other, passed (build/signoff-crossings).
Power is at TT on the bench workload; the SRAM's share (296 mW) rests on
the macro's Liberty and is an estimate. IR drop is static, with the
supply fed at the M9 pin shapes: 1.93% on VDD and 2.34% on VSS against
3%. DRC markers of the 15 rules that stock blocks break too (68,949 in
route-05) are not judged by sign-off. The kit has no antenna rules, so
the antenna check is not applicable.

The project's checks on the route-05 database (``make checks``,
``make check-route``, ``make scan-shift-final``, ``make equiv-route``):
core_clk insertion mean 377.6 ps and latest 411.6 ps at SS, skew 112.7
ps at SS and 83.5 ps at FF; rx_clk 209.7 ps at the capture registers at
SS; gated share 86.6% with 32 regional gates; SLVT share 1.6%;
utilization 67.0% of the core (cells, taps and SRAMs); no unknown output
after reset in the four-state simulation; no router violation,
unrouted net, unconnected supply pin or illegal macro; all 16 chains
shift; the routed netlist equal to the RTL with scan_en held low.

6 Time
------

On 8 threads from a clean build of 44e0f40: synthesis, floorplan,
placement, trees, both global-route stages, detailed routing and the
final views took 7 minutes 46 seconds in all, about 3 minutes of it in
detailed routing and its repair. ``signoff run --only slack,electrical``
took 5 minutes 30 seconds.
