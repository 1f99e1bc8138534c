.. ----------------------------------------------------------------------
.. 28_route_14.rst   revision 3 layout with port gates and hold trim
.. ----------------------------------------------------------------------

Revision 3 layout route-14
==========================

Route-14 is the layout of revision 3: the RTL of e5dcd40 with the 32
SRAM port gates (synthesis 79,134 standard cells and 32 SRAMs, 19,654
registers, against route-13's 78,980), the clock tree of the port gates
and the ECO stage that keeps hold delay cells only where a check needs
them. The flow ran at THREADS=8, and the final ECO stage and every
check below ran in a checkout of commit ac90d76. This record gives
what was tried at the clock stage and at the ECO stage, and the figures
of the final database.

1 Clock tree of the port gates
------------------------------

Attempt 1 (not kept) fed each SRAM pair's port gates from the output
net of their regional gate through one buffer placed at the pair's
pins, with each port gate driving one buffer at its two SRAM clock
pins. At the clock stage, on estimated wires, the SRAM pins came 31.3
to 55.5 ps after the mean of their region's registers at SS. A probe of
the read port of outbound slice 2 at SS read, in ps:

====================================  =======
Point                                 Arrival
====================================  =======
regional gate GCLK                    292.4
feed buffer output                    319.7
port gate GCLK                        338.1
SRAM buffer output                    369.6
SRAM clock pins                       375.6 and 378.1
====================================  =======

That is 86 ps from the regional gate to the pins, against about 52 ps
of region tree below the gate. Pad cells only add delay, so the pins
could be aligned only by delaying the whole region, against the 380 ps
insertion target (design review, item R3-2).

Attempt 2 (kept, commit e2020d2) gives each SRAM pair's port gates a
copy of their region's gate placed at the pair's clock pins, on the
stripe's tap like every other copy (16 such copies). Each port gate
drives one BUFx16f buffer at its two SRAM clock pins. The copy is a
branch and is padded like the others, and pad cells ahead of a port
gate bring its pins to the region's mean. At the clock stage the SRAM
pins were -9.3 to +7.3 ps from their region's mean at SS.

That build also showed a lone lockup latch of receive lane 7, placed at
y = 56 um, 235 um from its group's gate at y = 290 um. Groups of fewer
than 4 registers join the nearest larger group, so the latch drew that
group's tree out to it. The slowest unpadded branch was 443.5 ps at SS,
and every branch was padded to about 416 to 418 ps. Fix (commit
9e52e22): a small group farther than 40 um from every larger group
keeps a copy of its own, and the ECO stage passes over a copy that
clocks lockup latches alone, since it has no flop to time. The slowest
unpadded branch was then 408.7 ps and the padded branch means 370.0 to
386.8 ps at SS, against 376.0 to 392.8 ps in route-13. The regions
stand on 445 gates, against 395 in route-13.

2 Hold delay cells kept by need
-------------------------------

Method: irlc Verification, section 11.15. Before the trim the ECO stage
held 10,194 hold delay cells. The trim removed 5,219 and made 911
smaller, and the put-back gave one cell its size back. Two faults of
the first build at this stage were fixed in the flow:

1. The trim's routing of 5,426 nets left func SS setup at -205.5 ps.
   The put-back's routing of the 104 nets
   of SS setup paths left fab_out_data[520] at -37.6 ps on a longer
   port wire. A setup mend session at SS was added (commit 3076c15),
   cell sizing alone, which gave one flop an LVT cell and brought SS
   setup to +2.0 ps.
2. Sign-off's electrical check of that database (an --only run of
   placement, slack, power, goals and faults) failed:

   .. code-block:: text

      fail slew/func/SS: 34 pins over; worst rebuffer6472/Y 0.6912 ns (at most 0.32)
      fail capacitance/func/SS: 1 pins over; worst rebuffer6472/Y 29.58 fF (at most 23.04)

   The drivers had taken over the wire and loads behind removed delay
   cells. The mend session now repairs slew and capacitance first
   (commit ac90d76). Its larger cells shortened paths, and func FF hold
   fell from 2.6 to 0.2 ps, so the setup and FF hold sessions of both
   modes run once more after it.

The same run had passed placement, slack (42 of 42), power (5 of 5) and
faults (2 of 2), with power_mw 225.64, standard cells 129.08 mW, cell
area 14,462 um2, setup 6.32 ps and hold 1.71 ps.

The final ECO stage's log reads:

.. code-block:: text

   5_3_eco: hold trim, 5219 cells removed, 911 made smaller, of 10194 hold delay cells
   5_3_eco: hold trim, 0 cells put back, 1 given their size back
   5_3_eco: setup mend, 2 func SS ends under 2.0 ps, setup WNS -37.6 ps
   5_3_eco: setup mend, 33 cells resized or added
   5_3_eco: setup mend, after routing, func SS setup WNS 2.0 ps, hold WNS 12.8 ps
   5_3_eco: func, FF alone, hold WNS 0.2 ps, 6 ends under 4.0 ps
   5_3_eco: func, 6 delay cells added at FF
   5_3_eco: slow setup WNS 2.0 ps, hold WNS 12.8 ps
   5_3_eco: fast setup WNS 153.1 ps, hold WNS 4.0 ps

``make eco-hold-bad`` on the database before the trim passed. The trim
judged cell by cell left 1,807 ends under 2 ps (7,560 misses over the
six scenes, down to -59.8 ps at func SS), the put-back undid 5,173
changes, and after the later sessions the second recheck found none:

.. code-block:: text

   check_hold_trim: 7560 hold misses before the put-back, 5173 cells put back or resized, 0 misses after

The put-back alone left shift FF hold at 1.5 ps there, and the FF hold
repair after the mend added 267 delay cells in shift and 27 in func.

3 Figures of route-14
---------------------

The table compares route-14 with route-13. The clock rows come from
``make check-clocks`` at ac90d76, the cell rows from the cell census
of the ECO stage and the components of the final DEF, the slack rows
from the ECO stage's check sessions.

====================================  ==============  ==============
Figure                                route-13        route-14
====================================  ==============  ==============
core_clk latest pin, SS (ps)          347.0           332.5
core_clk skew, SS / FF (ps)           50.9 / 30.3     43.2 / 28.6
SRAM clock pins, SS (ps)              317.2 to 347.0  304.3 to 321.1
falling-edge registers, SS (ps)       318.4 to 326.7  323.0 to 329.6
rx_clk latest capture, SS (ps)        176.5           176.0
lnk_tx change, SS (ps)                209.0 to 315.5  208.9 to 314.3
lnk_tx change, FF (ps)                250.9 to 317.9  248.6 to 316.7
regional gates with copies            395             445
gated share                           87.6%           87.6%
placed standard cells                 106,945         102,501
hold delay cells                      9,935           4,981
clock tree buffers                    3,140           3,069
gate copies                           363             413
fill                                  291,598         301,619
SS setup / hold, func (ps)            13.6 / 12.5     2.0 / 12.8
FF hold, func and shift (ps)          4.0 / 4.0       4.0 / 4.0
====================================  ==============  ==============

The cell census of the ECO stage counts 111,682 cells with the taps and
SRAMs. The final DEF holds 413,301 components: 102,501 standard cells,
301,619 fill, 9,149 taps and 32 SRAMs. Sign-off's placement check
counts the same 102,501 placed cells. The table gives the hold delay
cells by class.

==========================  ==========  ==========  ==========  ==========
Class                       route-13    Before      After trim  End
==========================  ==========  ==========  ==========  ==========
Fabric inputs               3,107       3,198       1,323       1,324
Scan inputs                 524         525         146         146
lnk_rx capture registers    1,454       2,379       1,358       1,358
SRAM inputs                 2,809       2,271       1,534       1,539
Other                       2,041       1,821       614         614
Total                       9,935       10,194      4,975       4,981
==========================  ==========  ==========  ==========  ==========

The route-13 column is that of its ECO stage before any trim. Before,
after trim and end are those of route-14's ECO stage (stage log and
census).

The runs table's row of route-14 takes setup and hold from the stage's
check sessions, and the lnk_tx slack, cell area and placed cells from
sign-off's ``--only`` run, because the stage's own cell report is
written before the trim (107,692 cells, 14,782.7 um2).

``signoff run signoff/irlc.toml --only
slack,electrical,power,placement,goals,faults`` on route-14 gave:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 47 s
   PASS  electrical   13 of 13 items passed, 244 s
   PASS  slack        42 of 42 items passed, 245 s
   PASS  power        5 of 5 items passed, 390 s
   ERROR goals        4 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 139 s
   figures: die_area_um2=35432 core_area_um2=34529 cell_area_um2=14463 power_mw=225.63 period_ns=0.68 setup_slack_ns=0.00632 hold_slack_ns=0.001599 standard_cell_power_mw=129.08
   SIGNOFF FAIL irlc (not signed off): 5 passed; failed: goals; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, rebuilt, levels, record

The goals check failed only on the six bench figures, which an
``--only`` run does not measure. Its four layout goals were met:
power_mw 225.63 (at most 320), standard_cell_power_mw 129.08 (at most
130.8), cell_area_um2 14,463 (at most 14,742) and die_area_um2 35,432
(at most 35,500). The least slack was 6.3 ps of setup (lnk_tx at FF)
and 1.6 ps of hold (func FF, fab_in_data[556]). The power split is in
the integration notes, section 7.

The project's other checks on route-14 at ac90d76: ``make check-route``
passed (0 unrouted nets, 0 router violations, 106,800 signal nets),
``make views-check`` passed with every view matching the database
(least margin 0.37 ps, hold of lnk_rx_data[779] against rx_clk at func
SS, against 0.72 ps on route-13), and ``make random-start-final`` passed 8 of 8
runs (four reset runs at seeds 1 and 2). ``make scan-shift-final``
passed all 16 chains of the routed netlist with 0 mismatches, and
``make equiv-final`` proved the placed netlist equivalent to the RTL
(85 s, with scan_en held at 0 and the 32 SRAMs compared at their pins)
and the final netlist equivalent to the placed one, register by
register (3 s).

4 Layout picture
----------------

runs/route-14.png is the picture of ``make layout-picture`` on the
final DEF and netlist: the 32 SRAMs in dark grey, every flip-flop in
the colour of its clock region (32 regions of 339 to 447 flops),
ungated core_clk flops grey and rx_clk flops steel blue, 600 by 1,557
pixels.

5 Not run or not met
--------------------

The whole sign-off run of route-14 was made later, by ``make signoff``
in a clean checkout of ac90d76 for release 3.0, and passed every check
(run record on release 3.0). ``make check-clocks-bad`` passed on
route-14's reports, each fault named, and ``make checks`` in that
build passed (SLVT share 6.7%, utilization 68.7%). What stays:

- The least hold slack in sign-off's slack check, 1.6 ps at func FF, is
  under the ECO stage's 4.0 ps floor at FF, since sign-off extracts the
  wires itself. It is positive.
- The SRAM figures of timing and power rest on the stand-in macro's
  typical-only view.
