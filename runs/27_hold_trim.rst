.. ----------------------------------------------------------------------
.. 27_hold_trim.rst   hold delay cells kept only where a check needs them
.. ----------------------------------------------------------------------

Hold delay cells kept only where a check needs them, hold-trim-01
=================================================================

1 Cause
-------

The routed database of route-13 holds 9,935 hold delay cells, 9.3% of
its standard cells. The route stages repair hold with both corners
loaded, where port hold at FF reads 28 ps too good, and the ECO stage
gave delay back only where SS setup was short. Revision 3 keeps a hold
delay cell only where a hold check of the sign-off timer needs it.

2 Fix
-----

The ECO stage gains four steps (flow/eco_hold.tcl), after the FF hold
repairs and before the check sessions. Each scene (func and shift at
SS, TT and FF) writes each cell's delay and the hold slack of the ends
in its fan-out. The trim session removes or downsizes one cell at a
time, the smallest FF delay first, on a bound that lowers the slack of
every end in the cell's fan-out in every scene by the delay given back,
with a margin of 5 ps. The FF shift timer then reads all changes, and
the changed nets are routed and extracted. Every scene reads the new
routes, and a put-back session undoes the changes on any end under
2 ps. The first run showed one SS setup path at -14.2 ps on a net that
no change touched: the router had taken it round the new wires (20.9 um
of wire before, 44.2 um after). The SS sessions therefore list the nets
of every setup path under 5 ps, and the put-back routes them again.

3 Figures
---------

Run hold-trim-01 is ``make eco THREADS=4 -o build/flow/5_route.odb`` on
a copy of route-13's build (commit 08ce0bd with an older header comment
in flow/eco_hold.tcl), then ``make cell-census`` for the stages
5_3_eco_before_trim and 5_3_eco. The whole stage took 190 s, of which
the new sessions took about 2 minutes. The trim session, run once by
hand before the put-back of setup paths was added and once in the
stage, at 4 threads both times, wrote the same list of changes, byte
for byte.
The table gives the hold delay cells by class.

===========================  ========  =======
Class                        Before    After
===========================  ========  =======
Fabric inputs                3,107     1,363
Scan inputs                  524       116
lnk_rx capture registers     1,454     1,159
SRAM inputs                  2,809     2,067
Other                        2,041     631
Total                        9,935     5,336
===========================  ========  =======

The trim removed 4,599 cells and made 636 smaller. The least slack of
each scene was read by the stage's check sessions, in ps.

==============  =====  =====  =====  ============
Scene           SS     TT     FF     SS setup
==============  =====  =====  =====  ============
func, before    12.5   8.4    4.0    13.6
func, after     12.5   8.4    4.0    13.7
shift, before   12.5   8.4    4.0    203.5
shift, after    12.5   8.4    4.0    203.5
==============  =====  =====  =====  ============

Of the removals that the bound refused, the shift mode at FF refused
5,259, func at FF 4,067, shift at TT 3,314, func at TT 2,149, shift at
SS 1,964 and func at SS 1,158 (a cell can be refused by several). The
scene that keeps each class was not counted by class.

4 Bad input
-----------

``make eco-hold-bad`` runs the trim with HOLD_TRIM_ALONE=1, each cell
judged on its own slack, on the database before the trim. It removed
5,602 cells and made 1,734 smaller. The recheck read -43.4 ps at FF
func, -44.2 ps at FF shift and -51.9 ps at SS shift, with 1,393 ends
under 2 ps. The put-back undid 4,029 changes, and the second recheck
left one end at 1.98 ps at FF shift, under the 2 ps floor. The target
therefore fails. The put-back runs once and does not see the driver's
load that a removal on a sibling net changed.

5 Not run
---------

Sign-off, the final views and the route check were not run on this
database. The figures come from the stage's own timer.
