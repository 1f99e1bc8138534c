.. ======================================================================
.. release.rst   releases of the irlc hand-off
.. ======================================================================

=========================
irlc Releases
=========================

Each release is a commit of this repository from whose clean checkout
make builds the layout, its views and its reports. Release 2.0 is the
first whose whole sign-off run says SIGNOFF PASS, and release 3.1 the
latest (section 6).

An earlier release is built from its own commit in a clean checkout
with an empty build folder, for example for release 1.1:

::

    git clone <repository> irlc-1.1 && cd irlc-1.1 && git checkout 74303c1
    make signoff

That commit holds the two levels, the patch and the ECO stage of its
time, and its make signoff builds both levels and their views.

1 Release 1.0
=============

Release 1.0 is commit b1468a9. Its layout is route-09, the flow of
commit 7c2fc13 built from a clean checkout to GDS, with the views,
hand-off clock report, constraints with their reasons and integration
notes of that layout. Its whole sign-off run ended SIGNOFF OPEN, with
slack open on the lnk_tx window. core_clk insertion at the latest pin
was 434.8 ps at SS against 380 ps, and the APB held inputs kept an
asynchronous bound against the locked limit on maximum delays.

2 Release 1.1
=============

Release 1.1 is commit 74303c1. Its layout is logic-01, the logic ECO
level: route-11, the RTL frozen at 27a25ad built by the flow of
deca116 with the constraints of f850b48, and on its final database the
ECO stage 5_4_logic of flow/eco_logic.tcl, which adds the quiet time
of the sideband and the reading of a count difference of 128 as ahead
(eco/irlc.patch). ``make signoff`` built both levels from a clean
checkout of 47e590f in an empty build folder, and the final DEF of
both came out byte for byte as in route-11 and logic-01. The commits up
to 74303c1 change the pending list, the make target of the release
bars and the record of the two whole runs.

2.1 Views
---------

The hand-off views are those of the ECO level (``make eco-views``,
under build/eco/views): the GDS, the abstract, Liberty models at SS, TT
and FF in the func and shift modes, the netlists with and without fill,
SPEF, the constraint files of both modes and the scan chain
description. The views check of the release checkout found every view
equal to its database.

2.2 Runs
--------

The table gives the runs of the release. The figures of the README's
table are those of logic-01, which the release checkout rebuilt
unchanged.

===========================  ==================================================
Run                          Result
===========================  ==================================================
Whole run, ECO level         SIGNOFF OPEN: 26 checks passed, frozen and goals
(ddd0958, with the record)   among them; slack open on the lnk_tx rows and
                             equiv on the command's row (runs/signoff-release-
                             logic-01.txt)
Whole run, frozen level      SIGNOFF FAIL on gatesim alone: the runs
(47e590f, with the record)   stale_train, window_edge and restart_wait on the
                             frozen level's netlists, whose pending rows came in
                             194b511, where an ``--only gatesim`` run reads
                             OPEN; bench, coverage, mutants and slack open on
                             their rows; 22 checks passed (runs/signoff-release-
                             route-11.txt)
``make release-check``       SIGNOFF FAIL under the release bars, which let no
(74303c1)                    pending row stand: 27 checks passed, the record
                             among them (23 of 23 figures as recorded); slack
                             fails on the three lnk_tx rows and equiv on the
                             17 undecided syndrome registers, the two open
                             items of the whole run (runs/signoff-release-
                             check.txt)
Project checks               both route checks, both views checks, both scan
                             shifts, both equivalence proofs and the ECO
                             level's picture passed; both clock reports fail on
                             the lnk_tx window alone
CI                           18 of 18 steps on a fresh clone of 47e590f in 40
                             minutes, and of eab5d0d in 32 minutes
DRC, two more draws          seeds 2 and 3 on logic-01: no violation judged,
                             71,025 and 72,457 markers in the 15 rules that
                             stock blocks break too. With the whole run's draw
                             170 of the die's 372 windows were checked
                             (scripts/drc_windows.py)
===========================  ==================================================

2.3 Open
--------

The design is not signed off. Open are the rows of signoff/pending: the
lnk_tx window against tx_clk at both levels; the frozen level's bench
runs, gate-level runs, coverage and mutants, which the ECO fixes; and
sign-off's undecided equiv points at the ECO level, a row of the
command that the project's two-step proof stands in for. The README's
section Known weaknesses gives the rest.

3 Release 2.0
=============

Release 2.0 is commit 22319f1. Its layout is route-13: revision 2
of the RTL, frozen at a03606b, built at one level by the flow of
38530a5 to GDS, with the timing ECO stage on the routed database.
Revision 2 holds the sideband's quiet time after a core reset and after
a link restart, the reading of a count difference of exactly 128 as
ahead, and the lnk_tx port registers on the falling edge behind the
rising-edge word registers, with tx_clk forwarded without inversion.
``make signoff`` built it from a clean checkout of 38530a5 in an empty
build folder, and its final DEF came out byte for byte as in the
branch run swap-01 and in the main build. The commits after 38530a5
change the views check, which now compares the outputs that launch on
the falling edge, the record of the whole run, the run records and the
documents; none changes the RTL, the constraints, the flow or the
sign-off configuration.

3.1 Views
---------

The hand-off views (``make views``, under build/flow/views) are the
GDS, the abstract, Liberty models at SS, TT and FF in the func and
shift modes, the netlists with and without fill, SPEF, the constraint
files of both modes and the scan chain description. The views check
of the release checkout found every view equal to its database, and
again with the views check of 3e5f121, which compares the 1,104
falling-edge outputs as well.

3.2 Runs
--------

The table gives the runs of the release.

===========================  ==================================================
Run                          Result
===========================  ==================================================
Whole run with the record    SIGNOFF PASS: 28 checks passed, none open; slack
(make signoff, 38530a5)      42 of 42 items, the lnk_tx window met at SS, TT
                             and FF (least setup 6.1 ps and least hold 3.8 ps,
                             both at FF); 21 figures written to the record
                             (runs/signoff-release-route-13.txt)
``make release-check``       SIGNOFF PASS under the release bars: 29 checks
(3e5f121)                    passed, the lock and the record among them (23
                             of 23 figures as recorded) (runs/signoff-release-
                             check-2.0.txt)
Project checks               clock report (every target met), SLVT share,
(make signoff, 38530a5)      utilization, reset check, views check, routed
                             scan shift, two-step equivalence of the final
                             netlist and route check all passed
Views check and its bad      every view matches; the bad copy fails with each
copy (3e5f121)               fault named, the slower lnk_tx_data[7] among them
CI                           14 of 14 steps on a fresh clone of 3e5f121 with
                             an empty HOME, 32 minutes beside the release runs.
                             The first CI run, on 38530a5, failed the views
                             check's bad copy, which the fix of the views check
                             mends (run record on swap-01, section 7)
DRC, 22 more draws           seeds 5 to 84 (``--only drc --seed``) on route-13:
                             all passed, no violation judged, 70,691 to 75,872
                             markers in the rules that stock blocks break too.
                             With the whole run's draw, 355 of the die's 372
                             windows were checked (scripts/drc_windows.py)
===========================  ==================================================

3.3 Open
--------

The pending list is empty. Sign-off's DRC deck checks 75 windows a draw,
and the 23 draws of route-13 checked 355 of the 372; 17 windows fell in
no draw: (1, 26) and, in column 4 (x 39.0 to 48.7 um, over the SRAM
column), rows 5, 7 to 12, 14, 18, 19, 21, 23 to 26 and 29 (column, row
on the grid of 12 by 31). The seeds were chosen from the draws of seeds
4 to 88, whose window clips were written on route-12 and read before the
run was stopped, so that each run added the most windows not yet
checked. The window count above comes from the full runs on route-13
alone. The README's section Known weaknesses gives what the checks leave
uncovered.

3.4 Building release 1.1
------------------------

Release 1.1 (74303c1) is built as the introduction gives: its
``make signoff`` builds the frozen level route-11 and the logic ECO
level logic-01 with their views, and runs the whole sign-off run of
each.

4 Release 2.1
=============

Release 2.1 is commit 01b1117. Its layout is route-13, unchanged: the RTL
stays revision 2, frozen at a03606b, and the flow, constraints and
sign-off configuration are those of release 2.0. ``make signoff`` in a
clean checkout of 360fede with an empty build folder rebuilt route-13,
with a final DEF byte for byte equal to release 2.0's. The commits from
360fede to 01b1117 change the verification plan, the review table,
the record of the whole run and its excerpt only, and later commits the
documents and run records. Release 2.0 (22319f1) stays buildable
from its own commit as the introduction says.

Release 2.1 changes the hand-off, not the layout:

- Reset runs from a random start state. The bench's four reset runs
  are made with every register, latch and SRAM word of the block drawn
  at random: at 8 seeds on the RTL in CI, and at 2 seeds on the ECO
  stage's netlist in ``make signoff``. The first runs showed that the
  bench gave the block's resets no falling edge at power-up; the bench
  now drives them high for the first picosecond (irlc Verification,
  section 11.10).
- Liberty views that need no correction. Each view holds the mode's
  derates on its clock-to-output and forwarded-clock arcs and a 2 ps
  margin on every arc, and the views check fails on any port arc more
  optimistic than the routed database timed with its derates (irlc
  Verification, section 14). The integration notes no longer ask the
  top to set the derates.
- The clock report reads each flop and SRAM clock pin at its active
  edge, with the falling-edge lnk_tx port registers in rows of their
  own (irlc Verification, section 11.1).
- The specification gives the planned size, route-13's cell counts at
  N = 8 (specification, section 1).

4.1 Runs
--------

===========================  ==================================================
Run                          Result
===========================  ==================================================
Whole run with the record    SIGNOFF PASS: 28 checks passed, none open; the
(make signoff, 360fede)      same verdict lines and figures as release 2.0,
                             but power 426.453 mW for 426.452, since the
                             bench's power-up doubles the reset inputs'
                             toggle rate in the activity that the power check
                             reads (runs/signoff-release-2.1.txt). make
                             signoff took 54 minutes at THREADS=8
``make release-check``       SIGNOFF PASS under the release bars: 29 checks
(01b1117)                    passed, the lock and the record among them (23
                             of 23 figures as recorded), 47 minutes
                             (runs/signoff-release-check-2.1.txt)
Project checks               clock report by active edge (every target met),
(make signoff, 360fede)      SLVT share, utilization, reset check, views check
                             (every view matches and no Liberty arc is more
                             optimistic than the database), routed scan shift,
                             the four reset runs from a random start on the
                             ECO stage's netlist at seeds 1 and 2, two-step
                             equivalence of the final netlist, route check and
                             layout picture all passed
CI                           16 of 16 steps on a fresh clone of 360fede with
                             an empty HOME and THREADS=6, 28 minutes beside
                             the release runs, the reset runs from a random
                             start at 8 seeds and their bad inputs, and the
                             views check and its bad copy, among them
===========================  ==================================================

4.2 Open
--------

The pending list is empty. The DRC windows of section 3.3 stand: the
whole run draws the same windows as release 2.0's, and no further draw
was made. The README's section Known weaknesses gives what the checks
leave uncovered.

5 Release 3.0
=============

Release 3.0 is commit 1d05e44. Its layout is route-14, built from the RTL
of revision 3, frozen at e5dcd40, by the flow of ac90d76. ``make
signoff`` in a clean checkout of ac90d76 with an empty build folder
built route-14 with a final DEF byte for byte equal to the one that the
project's checks of route-14 read (run record on route-14). The commits
from ac90d76 to 1d05e44 change the documents, the run records, the clock
hand-off report, the layout picture and the record of the whole run
only.

Revision 3 recovers power and area on the function, ports, outline and
targets of revision 2:

- SRAM port clock gates. Each slice's SRAM pair takes its read clock
  and its write clock through a port gate of its own, 32 at N = 8,
  enabled by the same-cycle read or write enable and held open by
  scan_en (specification, section 9). The regional gates' wrapper
  registers its enable and would clock the port a cycle late, so the
  port gate is the kit's clock gate alone. In the clock tree each pair's
  port gates take the clock from a copy of their region's gate at the
  pair's pins, and each drives one buffer at its two SRAM clock pins.
  The clock report and its check tell port gates from regional gates by
  instance path (irlc Verification, section 11).
- Hold delay cells by need. The ECO stage keeps a hold delay cell only
  where a hold check of either mode at SS, TT or FF needs it, and then
  mends slew, capacitance, setup and hold that the new routes broke
  (irlc Verification, section 11.15). Route-14 holds 4,981 hold delay
  cells against route-13's 9,935.
- Views with the asynchronous inputs' bound. The setup arcs of rst_n,
  apb_rst_n and droop_alarm in the Liberty views carry the constraints'
  680 ps bound, and the views check compares them with it (integration
  notes, section 3.5).

Sign-off gained three goals, power_mw at most 320, the standard cells'
power (power_mw less macro_power_mw) at most route-13's 130.8 mW and
cell_area_um2 below route-13's 14,742, and two faults, a read gate and
a write gate held closed, each of which must fail the bench.

5.1 Runs
--------

===========================  ==================================================
Run                          Result
===========================  ==================================================
Whole run with the record    SIGNOFF PASS: 29 checks passed, none open, the
(make signoff, ac90d76)      three revision 3 goals (power_mw 225.635,
                             standard cells 129.075 mW, cell_area_um2
                             14,463.4) and the two port gate faults among
                             them (runs/signoff-release-3.0.txt). make
                             signoff took 63 minutes at THREADS=8
``make release-check``       SIGNOFF PASS under the release bars: 30 checks
(1d05e44)                    passed, the lock and the record among them (24
                             of 24 figures as recorded), 55 minutes
                             (runs/signoff-release-check-3.0.txt)
Project checks               clock report by active edge with the port gates
(make signoff, ac90d76)      (every target met), SLVT share, utilization,
                             reset check, views check (every view matches, no
                             Liberty arc more optimistic than the database or
                             looser than the asynchronous inputs' bound),
                             routed scan shift, the four reset runs from a
                             random start on the ECO stage's netlist at seeds
                             1 and 2, two-step equivalence of the final
                             netlist, route check and layout picture all
                             passed
CI                           19 of 19 steps on a fresh clone of 1f5cdbb (the
                             flow, checks and CI script of ac90d76) with an
                             empty HOME and THREADS=6, 35 minutes beside the
                             release runs, the port gate faults and power
                             check and the clock check with its bad inputs
                             among them
DRC draws                    the whole run's draw and 13 draws with --seed
                             (5, 12, 13, 15, 17, 23, 27, 37, 38, 40, 49, 54,
                             56), each ``signoff run --only drc``: all
                             passed with no violation judged, 330 of the 372
                             windows checked
===========================  ==================================================

5.2 Open
--------

The pending list is empty. Sign-off's DRC deck checks 75 windows a draw.
On route-14 the whole run's draw and 13 draws with ``--seed`` (the seeds
chosen for route-13, section 3.3) checked 330 of the 372 windows with
no violation judged; 42 fell in no draw: in column 4 (x 39.0 to 48.7
um, over the SRAM column) rows 4 to 14, 18 to 20, 23, 24, 26, 27, 29
and 30, and (0, 18), (1, 5), (1, 11), (1, 15), (1, 18), (1, 23),
(1, 30), (3, 3), (3, 4), (3, 11), (3, 14), (3, 18), (3, 29), (6, 3),
(6, 4), (6, 13), (7, 5), (7, 26), (8, 28), (9, 21), (10, 1) and
(11, 14) (column, row on the grid of 12 by 31). The window count comes
from scripts/drc_windows.py on the 14 runs' window files. The
README's section Known weaknesses gives what the checks leave uncovered.

5.3 Building release 2.1
------------------------

Release 2.1 (01b1117, route-13 of revision 2) is built as the
introduction gives, in a clean checkout of its own commit with an empty
build folder::

    git clone <repository> irlc-2.1 && cd irlc-2.1 && git checkout 01b1117
    make signoff

Its ``make signoff`` builds route-13 with its views and runs its whole
sign-off run, as section 4 gives.

6 Release 3.1
=============

Release 3.1 is commit 9bb27cb. Its layout is route-15, built from the
RTL of revision 3.1, frozen at 23ca4c9, by the flow of 4d794fa. ``make
signoff`` in a clean checkout of 4d794fa with an empty build folder
built route-15 with a final DEF byte for byte equal to the one that the
project's checks of route-15 read (run record on route-15). The commits
from 4d794fa to 9bb27cb change the documents, the clock hand-off
report, the DRC window script, the bad inputs of the equivalence check
(which CI runs) and the record of the whole run only.

Revision 3.1 is revision 3 with two mends of the RTL, at the same ports,
outline and targets:

- Throttle policy. The policy starts a change on the conditions of the
  specification, section 8, alone, and no longer waits while an open
  channel has an unsent flit.
- Register access in a bus reset. The core side captures no access
  while the bus interface is in reset: the bus reset level passes a
  two-flop synchronizer into core_clk and holds the capture off
  (specification, section 4.2). The synchronizer is listed as a
  crossing of the sign-off configuration.

The testbench gained the runs policy_replay, bus_late_clock,
bus_late_reset and bus_stopped, each failing on the RTL before its mend,
and the random-start runs draw apb_clk's phase from the seed (irlc
Verification, section 11.18). The flow gained the clock inverters in
the scan enable tree's clean-up, the setup mend in rounds and the
lnk_tx balance of the ECO stage (run record on route-15).

6.1 Runs
--------

===========================  ==================================================
Run                          Result
===========================  ==================================================
Whole run with the record    SIGNOFF PASS: 29 checks passed, none open, the
(make signoff, 4d794fa)      three revision 3 goals (power_mw 225.399,
                             standard cells 128.839 mW, cell_area_um2
                             14,531.9) and the two port gate faults among
                             them (runs/signoff-release-3.1.txt). make
                             signoff took 162 minutes at THREADS=8 with CI
                             and DRC draws on the same machine
``make release-check``       SIGNOFF PASS under the release bars: 30 checks
                             passed, the lock and the record among them (24
                             of 24 items as recorded), 92 minutes beside a CI
                             run (runs/signoff-release-check-3.1.txt)
(9bb27cb)
Project checks               clock report by active edge with the port gates
(make signoff, 4d794fa)      (every target met), SLVT share, utilization,
                             reset check, views check (every view matches, no
                             Liberty arc more optimistic than the database or
                             looser than the asynchronous inputs' bound),
                             routed scan shift, the four reset runs from a
                             random start on the ECO stage's netlist at seeds
                             1 and 2, two-step equivalence of the final
                             netlist, route check and layout picture all
                             passed
CI                           19 of 19 steps on a fresh clone of 9bb27cb with
                             an empty HOME and THREADS=6, 80 minutes beside
                             the release bars' run; an earlier run on 4d794fa
                             failed the equivalence bad input step alone,
                             whose expected detail was then made a pattern
                             (a data difference at a register or an SRAM
                             input pin)
DRC draws                    the whole run's draw and 13 draws with --seed
                             (5, 12, 13, 15, 17, 23, 27, 37, 38, 40, 49, 54,
                             56), each ``signoff run --only drc``: all
                             passed with no violation judged, 333 of the 372
                             windows checked
===========================  ==================================================

6.2 Open
--------

The pending list is empty. Sign-off's DRC deck checks 75 windows a draw.
On route-15 the whole run's draw and 13 draws with ``--seed`` (the seeds
of route-14, section 5.1) checked 333 of the 372 windows with no
violation judged; 39 fell in no draw: in column 4 (x 39.0 to 48.7 um,
over the SRAM column) rows 4 to 13, 18 to 20, 23, 24, 26, 27, 29 and
30, and (0, 18), (1, 5), (1, 11), (1, 18), (1, 23), (1, 26), (1, 30),
(3, 3), (3, 4), (3, 14), (3, 18), (6, 3), (6, 4), (6, 13), (7, 5),
(7, 26), (8, 27), (8, 28), (9, 21) and (11, 14) (column, row on the
grid of 12 by 31). The window count and list come from
scripts/drc_windows.py on the 14 runs' window files. The README's
section Known weaknesses gives what the checks leave uncovered.

6.3 Building release 3.0
------------------------

Release 3.0 (1d05e44, route-14 of revision 3) is built as the
introduction gives, in a clean checkout of its own commit with an empty
build folder::

    git clone <repository> irlc-3.0 && cd irlc-3.0 && git checkout 1d05e44
    make signoff

Its ``make signoff`` builds route-14 with its views and runs its whole
sign-off run, as section 5 gives.
