.. ----------------------------------------------------------------------
.. 26_release_2_1.rst   random start, views, clock report and release 2.1
.. ----------------------------------------------------------------------

Random start, views without correction, clock report by edge, release 2.1
=========================================================================

Release 2.1 keeps the RTL of revision 2 (frozen at a03606b) and the
layout route-13. It adds the reset runs from a random start state, the
Liberty views that a chip timer reads as they are, the clock report by
active edge and the planned size in the specification. This record
gives the runs that decided each item.

1 Reset runs from a random start
--------------------------------

Method: irlc Verification, section 11.10. The bench's four reset runs
(resets, stale_train, restart_odd, restart_wait) run in the simulator
with every register, latch and SRAM word of the block drawn at random
from the seed, the bench's models as in every other run.

First runs, on commit 1467bf1 with the bench as it stood: every run at
seeds 1 to 8 ended with BENCH PASS, but at seeds 2, 6 and 8 the
simulator exited 1 in each of the four runs on assertions of the
slices and transmit lanes, all at 340 ps, the first core_clk edge. The
table counts the failure reports over those 12 runs.

=============================================  ================
Assertion                                      Failure reports
=============================================  ================
g_ch[*].u_ib_slice.incoming_not_ahead          40
g_ch[*].u_tx_lane.idle_is_zero                 28
g_ch[*].u_ob_slice.idle_is_zero                20
g_ch[*].u_ob_slice.credits_bounded             16
g_ch[0].u_ob_slice.hold_buffer_free            4
=============================================  ================

Cause: the bench drove rst_n and apb_rst_n low from the simulator's
start. In a four-state start that is a fall from the unknown value; in
a block that starts in two states it is no edge at all. The reset
synchronizers' asynchronous set therefore did not act before the first
clock edge, the synchronized resets kept a random low value, and the
assertions, disabled only while their reset is high or unknown, judged
the random state at that edge. A probe of the start state showed the
core synchronizer at 1011 and 0100 half a picosecond in at seeds 1 and
2. In silicon the set acts on the level, so the bench was at fault.
Fix (commit b736a78): the bench's power-up drives the block's resets
high at the start and low 1 ps later, before any clock edge. No check
changed.

Runs after the fix:

==========================================  ==========================  =========  =======
Run                                         Seeds                       Result     Time
==========================================  ==========================  =========  =======
RTL, four runs (make random-start)          1 to 8                      32 passed  41 s
RTL, four runs                              9 to 40                     128        about
                                                                        passed     6 min
ECO stage's netlist of route-13, resets     1 and 2                     2 passed   32 s
ECO stage's netlist, four runs (make        1 and 2                     8 passed   94 s
random-start-final)
make test (sign-off's bench in Verilator,   its own                     passed,    183 s
coverage and mutants) with the new bench                                figures
                                                                        unchanged
==========================================  ==========================  =========  =======

Every start state differed between seeds (8 distinct at seeds 1 to 8
and 32 at seeds 9 to 40). ``make random-start-bad`` failed both bad inputs as it should:
fab_in_open without its reset value (40 ERROR lines, the open outputs
in the third cycle of rst_n) and runs without the random start (start
state unknown and alike). The netlist runs took their cell models from
the kit's slow Liberty; the four-state netlist run of the resets run
before the fix passed in 180 s.

2 Liberty views without correction
----------------------------------

Method and figures: irlc Verification, sections 14.1 and 14.2. The
router's model writer leaves the 5% derates out of the clock-to-output
and forwarded-clock arcs and keeps them in the setup and hold arcs. At
func SS, fab_out_valid[0] read 569.23 ps late and 524.49 ps early in
the model as written, and 597.08 and 498.53 ps in openroad on the final
DEF with the derates. Against that database the models of release 2.0
were optimistic by up to 32.36 ps (late clock-to-output, shift SS) and
1.28 ps (hold at the rx_clk inputs, func SS, from the router's faster
slew at the rx_clk test mux). The generator derate_views.py applies the
mode's derates to exactly the arcs that lack them and moves every
delay, setup and hold arc 2 ps to the pessimistic side; the least
margin on route-13 is then 0.72 ps. The views check now fails on any
arc more than 0.01 ps optimistic, and its bad copy gained an early and
a late fault in the FF model, each named.

3 Clock report by active edge
-----------------------------

Method: irlc Verification, section 11.1. Each flop and SRAM clock pin
is read at its active edge, from its cell's Liberty arcs. On route-13
(clock report at commit 15b8cac):

==========================================  ===============  ===============
Figure                                      SS               FF
==========================================  ===============  ===============
core_clk latest pin                         347.0            231.5
core_clk mean, before / after               314.0 / 315.6    213.6 / 214.4
core_clk skew over 14,144 pins              50.9             30.3
falling-edge registers, at the rising edge  297.6 to 306.1   203.0 to 210.1
falling-edge registers, at their edge       318.4 to 326.7   213.9 to 221.4
falling-edge registers, skew                8.3              7.5
rx_clk latest capture register, skew        176.5, 7.1       115.7, 6.8
==========================================  ===============  ===============

The latest and earliest pins are rising-edge pins under both readings,
so the targets' figures did not move. ``make check-clocks-bad`` names
a falling-edge skew miss (76.0 ps) and fails reports without the edge
rows or column.

4 Planned size
--------------

The specification's main table gives route-13's cells, taken once:
78,980 cells of synthesis (sign-off's count, SRAMs aside), 106,945
placed standard cells with 9,935 hold delay cells, 3,140 clock tree
buffers and 363 gate copies (cell census of the ECO stage, 116,126
cells with taps), 9,149 taps and 291,598 fill (final DEF, 407,724
instances), and 32 SRAMs. N stays 8 (specification, section 1).
Sign-off's placement check counts the same 106,945 placed cells. The
runs table's column of placed cells keeps the figure of the ECO stage's
report, 106,938, which is counted in the stage's SRAM clock session,
before its last hold repair.

5 Release build
---------------

``make signoff`` ran in a clean checkout of 360fede (/work/release21)
with an empty build folder at THREADS=8 and took 54 minutes. The flow
rebuilt route-13: its final DEF is byte for byte release 2.0's (the GDS
differs in its header's date). Its project checks all passed: the
clock report by active edge (every target met), SLVT share,
utilization and four-state reset check; the views check, with the
least Liberty margin 0.72 ps at the hold of lnk_rx_data[758] against
rx_clk (func SS); the routed scan shift; the four reset runs from a
random start on the ECO stage's netlist at seeds 1 and 2; the two-step
equivalence of the final netlist; the route check; and the layout
picture. The whole sign-off run with --record said SIGNOFF PASS, 28
checks passed, none open (runs/signoff-release-2.1.txt), with the same
verdict lines, notes and figures as release 2.0's, and the same 75 DRC
windows. One recorded figure moved: power, 426.453 mW against
426.452. The activity that the power check reads comes from the bench's
workload run, and the new power-up doubles the toggle rate of rst_n,
apb_rst_n and the nets behind them there; the record in
runs/signoff.csv was committed with it (01b1117).

``make release-check`` then ran in the same checkout updated to
01b1117 and said SIGNOFF PASS under the release bars: 29 checks passed,
the lock and the record's 23 figures among them, in 47 minutes
(runs/signoff-release-check-2.1.txt).

CI (.ci/run) on a fresh clone of 360fede with an empty HOME and
THREADS=6 passed 16 of 16 steps in 28 minutes, beside the end of the
whole run and the start of the release check.
