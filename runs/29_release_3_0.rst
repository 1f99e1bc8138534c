.. ----------------------------------------------------------------------
.. 29_release_3_0.rst   release 3.0 build, sign-off and CI
.. ----------------------------------------------------------------------

Release 3.0
===========

Release 3.0 is route-14, the layout of revision 3 (run record on
route-14). This record gives the runs that signed it off.

1 Clean build and whole run
---------------------------

``make signoff`` ran in a clean checkout of ac90d76 (/work/release30)
with an empty build folder, at THREADS=8, from 10:51 to 11:54 (63
minutes). It built route-14 from rtl/ to GDS with its views; the final
DEF equals, byte for byte, the one that the project's checks of
route-14 read in the working build. The two GDS files have the same
size and differ in 940 bytes; KLayout's layout comparison finds their
layouts equal, so the bytes are those of the records' time stamps.

Its whole sign-off run with ``--record`` says SIGNOFF PASS with 29
checks passed and none open (runs/signoff-release-3.0.txt); frozen,
antenna, rebuilt and levels had nothing to judge, and the record was
written, not compared. Against release 2.1's run, the goals check now
has 10 items (the three revision 3 goals), and the faults check runs
the two port gate faults. The figures that changed:

=============================  ==============  ==============
Figure                         release 2.1     release 3.0
=============================  ==============  ==============
power_mw                       426.453         225.635
macro_power_mw                 295.651         96.559
standard_cell_power_mw         130.802         129.075
clock_power_mw                 36.937          35.566
cell_area_um2                  14,742.1        14,463.4
placed_cells                   106,945         102,501
synth_cells                    78,980          79,134
setup_slack_ns                 0.006132        0.00632
hold_slack_ns                  0.003836        0.001599
ir_drop_pct                    2.52            1.65
port_skew_ns (shift SS)        0.1015          0.0739
wire_length_um                 1,126,962       1,134,242
timed_endpoints                89,036          89,200
=============================  ==============  ==============

The bench figures are unchanged (1,505.9 Gb/s each way, latencies 4 and
8 cycles, change cycles 67 and 59), as are coverage (98.9% of lines,
97.4% of branches) and the control draw of the mutants (19 of 20). The
full draw holds one more survivor, 12, which holds a port gate open
(irlc Verification, section 11.13). The standard_cell_power_mw of
release 2.1 is power_mw less macro_power_mw of its report.

The project's checks beside the run all passed: the clock report by
active edge with the port gates (latest pin 332.5 ps, skew 43.2 / 28.6
ps), SLVT share 6.7%, utilization 68.7%, the four-state reset check,
the views check (every view matches; least margin 0.37 ps against the
database, 2.00 ps against the asynchronous inputs' bound), the routed
scan shift of 16 chains, the four reset runs from a random start at
seeds 1 and 2 on the ECO stage's netlist (8 of 8), the two-step
equivalence of the final netlist, the route check and the layout
picture.

2 Release bars
--------------

The clean checkout was updated to 1d05e44, the commit that holds the
record of the whole run, and ``make release-check`` ran the whole
sign-off run under the release bars on the same build, from 11:56 to
12:51 (55 minutes): SIGNOFF PASS, 30 checks passed, the lock and the
record among them, with each of the record's 24 figures within 2% of
the committed one (runs/signoff-release-check-3.0.txt). No check was
open, as the release bars require.

3 CI
----

``.ci/run`` on a fresh clone of 1f5cdbb (whose flow, checks and CI
script are those of ac90d76) with THREADS=6 and an empty HOME passed 19
of 19 steps in 35 minutes, from 11:21 to 11:56, beside the release
build: test 200 s, proof 2 s, random start 103 s and its bad inputs
11 s, port gate faults 10 s and power check 11 s, route check's bad
inputs 1 s, flow to detailed routing 262 s, ECO stage with the hold
trim 206 s, views 84 s, views check 457 s and its bad copy 64 s, route
check 6 s, clock check and its bad inputs 43 s, equivalence 87 s and
its bad inputs 87 s, scan shift 284 s, early run 149 s and floorplan
check 2 s.

4 DRC windows
-------------

Sign-off's DRC deck checks 75 of the die's 372 windows a run. Beside
the whole run's draw, 13 runs of ``signoff run signoff/irlc.toml -j 3
--only drc --seed N`` on the working build of route-14 (same DEF, GDS
layout equal) drew seeds 5, 12, 13, 15, 17, 23, 27, 37, 38, 40, 49, 54
and 56, the seeds chosen for route-13, between 11:25 and 13:05, three
at a time beside the release runs (809 to 1,520 s each). Every run
passed with no violation judged; each set aside 68,000 to 71,000
markers of the rules that stock blocks break too, as the whole run
does. scripts/drc_windows.py counts 330 of the 372 windows checked in
the 14 runs; the 42 left are listed in the release notes, section 5.2,
20 of them over the SRAM column. Seeds 21, 42, 57 and 59 were queued
and stopped before they ran, to land the release.
