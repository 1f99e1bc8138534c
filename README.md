<!-- ====================================================================== -->
<!-- README.md   irlc inter-reticle link throttling controller            -->
<!-- ====================================================================== -->

# irlc

irlc is the inter-reticle link throttling controller of a wafer-scale
training accelerator. One copy sits on each side of a reticle boundary
and carries eight 128-bit channels each way across it, one flit per
channel per cycle at 1.47 GHz (1,505 Gb/s each way). Every flit is
protected by a SEC-DED code on the boundary wires and kept in a
128-flit hold buffer until the mirror copy has delivered it. Under
supply droop the block closes channels and gates physical lanes with a
drain-then-reroute handshake over an 8-bit sideband, without losing,
duplicating or reordering a flit. It is one flat ASAP7 block with 32
SRAM macros.

![Layout of release 3.1, run route-15: the 32 SRAMs in dark grey, every flip-flop in the colour of its clock region (the 32 regional gates with their copies), ungated core_clk flops grey, rx_clk flops steel blue](runs/route-15.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the notes for
chip integration in [doc/integration.rst](doc/integration.rst), the
review findings and their covers in
[doc/design_review.rst](doc/design_review.rst), the testbench and the
project's checks in [doc/verification.rst](doc/verification.rst) and
the releases in [doc/release.rst](doc/release.rst). The runs are in
[runs/](runs/runs.csv), with a record of each run that decided
something.

## Status

The block is **signed off** at revision 3.1. Release 3.1's whole
sign-off run, made by `make signoff` in a clean checkout of 4d794fa with
an empty build folder, says SIGNOFF PASS with 29 checks passed and
none open ([runs/signoff-release-3.1.txt](runs/signoff-release-3.1.txt)),
and the pending list is empty.

Revision 3.1 is revision 3 with two mends of the RTL, at the function,
outline and targets of revision 3:
- **Throttle policy.** The policy starts a change on the conditions of
  the specification, section 8, alone. It no longer waits while an open
  channel has an unsent flit, which after a replay under sustained
  traffic had held every policy change, a droop alarm's among them.
- **Register access in a bus reset.** The core side captures no
  register access while the bus interface is in reset: the bus reset
  level, which apb_rst_n sets at once, passes a two-flop synchronizer
  into core_clk and holds the capture off (specification, section
  4.2). Before, a request flip-flop that still held its power-up value
  could write a register from the idle bus when apb_clk's first edge
  came after the core had left reset, or with apb_clk stopped.

The RTL is frozen again at 23ca4c9 (the logic of 9a7f9f8 with a
corrected comment). The testbench has a run for each fault (policy_replay, bus_late_clock, bus_late_reset, bus_stopped), each
failing on the RTL before the mend and passing after it; their cases
that do not depend on the start state also end the policy and resets
runs, which sign-off's bench holds, and the random-start runs draw
apb_clk's phase from the seed (irlc Verification, section 11.18).

The flow builds the layout route-15 from it to GDS (run record
[runs/30_route_15.rst](runs/30_route_15.rst)). On the way, the ECO
stage's setup mend runs in rounds until SS setup holds, and two ECO
sessions move the earliest lnk_tx ports' output buffers to a slower Vt
so that the project's clock report, whose timer credits less common
clock path than sign-off's, reads the lnk_tx window as met too. No ECO
of route-14 was made, so no ECO script or patch of an earlier layout
is left over. Route-15 meets every target (table below).

**Release 3.1** is commit 9bb27cb, route-15 ([doc/release.rst](doc/release.rst),
section 6). Its run under the release bars (`make release-check` in the
same checkout, updated to 9bb27cb,
[runs/signoff-release-check-3.1.txt](runs/signoff-release-check-3.1.txt))
says SIGNOFF PASS: 30 checks passed, the lock and the record's 24 items among
them, in 92 minutes. The commits after 4d794fa change the record, the run
records, the clock hand-off report, the layout picture, the documents,
the DRC window script and the equivalence check's bad inputs (CI) only. Release 3.0 (1d05e44)
stays buildable from its own commit.

The figures below are those of route-15, judged by the whole sign-off
run of release 3.1 (clean checkout of 4d794fa) and by the project's
checks on the same database, except where a row names another run.
Timing and power figures rest on the SRAM's typical-only Liberty view
(derated by 10%) and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Outbound and inbound throughput | >= 1,500 Gb/s | 1,505.9 Gb/s each way | release 3.1 (bench) |
| Outbound, inbound latency | <= 6, <= 10 cycles | 4 cycles to the word leaving (4.5 to the pins), 8 cycles (fixed) | release 3.1 (bench) |
| Channel change, own and mirror | <= 400 cycles | 67 and 59 cycles in the workload | release 3.1 (bench) |
| Line, branch coverage | >= 90% | 98.9%, 97.4% | release 3.1 |
| Mutants | caught | 29 of 30 drawn (2 more proved equivalent) and 19 of 20 control mutants caught; survivor 12 holds a port gate open, which changes no output and which the port gate power check catches, and survivor 91 cannot be reached, proved by induction in formal/ | release 3.1, make prove |
| Setup slack, func SS / TT / FF | >= 0 | lnk_tx outputs +13.7 / +8.2 / +5.7 ps; all other ends +6.9 / +125.7 / +174.0 ps | release 3.1 |
| Hold slack, func SS / TT / FF | >= 0 | lnk_tx outputs +12.4 / +37.3 / +49.0 ps; all other ends +12.4 / +8.3 / +3.0 ps | release 3.1 |
| Setup slack, shift SS / TT / FF | >= 0 | +209.7 / +278.3 / +316.8 ps | release 3.1 |
| Hold slack, shift SS / TT / FF | >= 0 | +12.4 / +8.3 / +1.3 ps | release 3.1 |
| lnk_tx change after a tx_clk rise | 200 to 340 ps | 210.1 to 314.5 ps at SS, 250.3 to 318.2 ps at FF | route-15, clock report of the release 3.1 run |
| core_clk insertion at SS | <= 380 ps | latest pin 346.9 ps, mean 325.5 ps, each pin at its active edge | route-15, clock report of the release 3.1 run |
| core_clk skew, SS / FF | <= 60 ps | 43.9 / 28.1 ps over all 14,129 flop and SRAM clock pins at their active edges; the 64 SRAM clock pins behind the port gates at 322.3 to 338.9 ps (SS) | route-15, clock report of the release 3.1 run |
| rx_clk at the capture registers, SS | <= 185 ps, skew <= 60 ps | 175.4 ps, skew 5.8 ps | route-15, clock report of the release 3.1 run |
| Port-register skew to the mean arrival | <= 34 ps | core_clk 22.0 ps, rx_clk 19.6 ps (SS) | release 3.1 |
| Regional gates, gated share | >= 16, >= 85% | 32 regions on 437 gates with their copies, 87.7%; the 32 SRAM port gates not counted | route-15, clock report of the release 3.1 run |
| Enables | <= 2 gates, slack >= 0 | regional gates 0 cells from the enable flop, least slack 58.7 ps setup (SS), 55.7 ps hold (FF); port gates least 48.7 ps setup (SS), 85.2 ps hold (FF) | route-15, clock report of the release 3.1 run |
| SLVT share | <= 32% | 6.5% of cells | release 3.1, make checks |
| Static IR drop | <= 3% | 1.71% VDD, 1.62% VSS | release 3.1 |
| Power at TT (estimate) | at most 320 mW, standard cells at most 130.8 mW | 225.4 mW: SRAMs 96.6 mW, standard cells 128.8 mW (route-14: 225.6, 96.6 and 129.1) | release 3.1 (goals) |
| Cell area | below 14,742 um2 | 14,532 um2 (route-14: 14,463) | release 3.1 (goals) |
| Hold delay cells | fewer than 9,935, each needed by a check | 6,780: fabric inputs 2,064, scan inputs 155, lnk_rx capture registers 2,046, SRAM inputs 1,759, other 756 (route-14: 4,981) | route-15, cell census |
| Router and deck DRC violations | 0 | 0 and 0 judged; no violation judged in any of 14 draws, which checked 333 of the 372 windows | release 3.1 and 13 draws with --seed |
| LVS | pass | pass (SRAMs as LEF pins) | release 3.1 |
| Die, core | <= 35,500 um2 | 116.856 x 303.21 um (35,432 um2), core 34,529 um2 | release 3.1 |
| Utilization | <= 70% | 68.9% (cells, taps, SRAMs) | release 3.1, make checks |
| Placed cells | the planned size at N = 8 (specification, section 1) | 105,051 standard cells and 32 SRAMs, of them 6,780 hold delay cells, 3,089 clock tree buffers and 405 gate copies; 9,149 taps and 299,170 fill besides | route-15, cell census and final DEF |
| Scan | 16 chains | 16 chains shift and match the chain description, with 61 lockup latches; every scan flop (19,627) is on a chain, and only the 12 stages of the reset synchronizers, which have an asynchronous set, are on none | release 3.1, make scan-shift-final |
| Equivalence, final netlist and RTL | proved | proved in two steps; sign-off's equiv and rtl checks pass (the rtl check rests 242 of 65,754 compare points on random cycles) | release 3.1 |
| Hand-off views | read back, Liberty arcs no more optimistic than the database or the bound | every view matches the database; every port arc of the six Liberty models, read as they are, at least as pessimistic as the routed database with its derates (least margin 0.28 ps), and no setup arc of an asynchronous input looser than the 680 ps bound (least margin 1.98 ps) | release 3.1, make views-check |
| Reset runs from a random start | pass | the four reset runs at seeds 1 and 2 on the ECO stage's netlist, 8 of 8 passed; the four reset runs and the three bus power-up runs at 8 seeds, with apb_clk's phase drawn from the seed, on the RTL in CI | release 3.1, make random-start-final |
| SRAM port gates | a gate held closed fails the bench; a gate held open shows in the power | sign-off's faults check: a read gate and a write gate held closed each fail the bench; make port-gate-faults and make port-gate-power with their bad inputs pass | release 3.1 (faults), CI |
| Throttle policy under a replay | acts on section 8's conditions alone | FORCE_CLOSE and a droop alarm each start their change within the bound with flits of another channel waiting behind a replay at full rate | release 3.1 (bench, policy run) |
| No register access from a bus interface in reset | reset values kept | WINDOW, CTRL, FORCE_CLOSE, ALARM_FILTER, CMD and CHANGES keep their reset values with apb_clk's first edge after the core leaves reset and with apb_clk stopped, from a request left high | release 3.1 (bench, resets run), make random-start |

## Closed and open

Closed: the specification with the quiet time, the reading of a count
difference of 128 as ahead, the falling-edge lnk_tx stage and the SRAM
port gates, the interface, the review table and the integration notes;
the RTL of revision 3.1 at full size (N = 8), with the throttle policy
on the conditions of section 8 alone and no register access from a bus
interface in reset; the protocol models; the testbench with its
behavioural mirror, all twelve bench runs of sign-off and the four runs
of the two mends, line and branch coverage and the drawn mutants; the induction proof of the
inbound slice's count invariant; synthesis, floorplan, scan chains
holding every scan flop, designed clock trunks with regional gates
copied by place, the port gates on copies at their SRAM pairs and a
transmit tree of its own, global and detailed routing with no router
violation, the ECO stage on the routed database with hold delay cells
kept only where a check needs them; the GDS and the hand-off views
with their read-back checks; core_clk insertion and skew over every
flop and SRAM clock pin, rx_clk insertion and skew at the capture
registers, the gated share and the enables of the regional and port
gates; the SLVT share and utilization; setup and hold in both modes at
SS, TT and FF, the lnk_tx output window included; power at TT at most
320 mW with the standard cells at most route-13's; cell area below
route-13's; the bench's reset runs and bus power-up runs from a random
start state on the RTL, and the reset runs on the final netlist; Liberty views that need no derate from the
reader and carry the asynchronous inputs' bound; the clock report by
active edge with the port gates in rows of their own; the planned size.

Open: sign-off's DRC deck checks a sample of the die's 372 windows a
run; on route-15 the whole run's own draw and 13 more draws with
`--seed` checked 333 of the 372 windows with no violation judged, and
39 windows, 19 of them over the SRAM column at x 39 to 49 um, fell in
no draw (release notes, section 6.2).
The pending list is empty. The section "Known weaknesses" below lists
what the checks leave uncovered.

## Integration requirement

tx_clk is core_clk forwarded without inversion, and the lnk_tx port
registers launch on the falling edge of core_clk. A duty-cycle error of
core_clk at the block's pin therefore moves the lnk_tx change against
the tx_clk rise one for one: a longer high phase moves it later. The
constraints take core_clk at 50%, and the least lnk_tx slack of
route-15 is 5.7 ps (FF setup), so the duty-cycle error must be counted
in the link budget of each pair of copies (integration notes, section
4.4).

## Building and testing

The tools are named only in [tools/](tools/README.rst), which says which
tool runs each step. The project needs the installed sign-off command
`signoff`, which judges what the flow builds, and SymbiYosys with
yices for the proof in formal/.

| Command | What it does |
|---|---|
| `make test` | sign-off lock, design, bench, coverage and mutants checks (the test command) |
| `make prove`, `make prove-bad` | induction proof of the inbound slice's count invariant, and its bad input, which must fail |
| `make synth floorplan place cts` | synthesis, floorplan with power grid and scan flops, placement with scan chains, clock trees |
| `make route` | global routing, shift-mode hold repair with both modes loaded, detailed routing |
| `make eco` | ECO stage on the routed database, one corner and one mode a session: pads off late branches, branch and SRAM clock padding, SS setup given back by delay cells, FF hold repair in both modes, hold delay cells kept only where a check of some mode and corner needs them, then slew, capacitance, setup and hold mended on the new routes |
| `make final` | final DEF, netlists, SDC and the GDS merged with KLayout, from the ECO stage |
| `make views`, `make views-check` | hand-off views (GDS, LEF, Liberty at SS, TT and FF in both modes, netlists, SPEF, SDC, scan chain description) and their read-back checks |
| `make eco-hold-bad` | the hold trim with each cell judged alone, which must leave hold misses that the put-back and the stage's later sessions clear (on route-14: 7,560 ends under the floor, none after) |
| `make check-route` | constraints, macros, supply, wiring, router violations and slack of the ECO stage |
| `make equiv-route`, `make equiv-final` | equivalence of the routed or final netlist with the RTL, scan held off: the placed netlist against the RTL, then the routed netlist against the placed one |
| `make scan-shift`, `make scan-shift-final` | shift through every scan chain of the placed or routed netlist, compared with the chain description |
| `make checks` | clock report of the routed database, SLVT share, utilization, four-state reset simulation |
| `make random-start`, `make random-start-final`, `make random-start-bad` | the bench's four reset runs from a random start state of the block at 8 seeds on the RTL (`make random-start-run TEST=name SEED=n` makes one again), the same runs at 2 seeds on the ECO stage's netlist, and the bad inputs, which must fail |
| `make port-gate-faults`, `make port-gate-power`, `make port-gate-power-bad` | copies of the RTL with the SRAM port gates held closed or their enable registered, each of which must fail the errors and credits runs while the RTL passes; the clock edges at every SRAM pin in the workload run and their stand-in power; and the power check's bad inputs, which must fail |
| `make check-clocks`, `make check-clocks-bad` | the clock report of the routed database at SS and FF and its judge, with the port gates in rows of their own, and the judge's bad inputs, which must fail |
| `make clock-handoff RUN=name` | the hand-off clock report, [scripts/clock_handoff.rst](scripts/clock_handoff.rst) |
| `make early`, `make check-floorplan` | early sign-off run and floorplan and scan targets on the placed design |
| `make layout-picture` | the layout picture by clock region |
| `make signoff` | the block from a clean checkout to GDS with its views, its whole sign-off run with the figures recorded, and the project's checks beside it |
| `make release-check` | sign-off's release bars, against the committed record |
| `make model` | the Murphi protocol models (outside CI) |

`.ci/run` runs the test command, the proof and its bad input, the
reset runs and bus power-up runs from a random start on the RTL and
their bad inputs, the SRAM port gate faults and power check with its
bad inputs, the bad inputs of the route check, the flow at full size
through detailed routing and the ECO stage with its hold trim and
lnk_tx balance, the hand-off views with their checks and bad inputs,
the route check, the clock report with its judge and bad inputs, the
equivalence proof of the routed netlist and its bad inputs, the scan
shift simulation, the early sign-off run and the floorplan check.
On a fresh clone of 9bb27cb, the release commit, with THREADS=6 and
an empty HOME, it passed all 19 steps in 80 minutes beside the release
bars' run (test 422 s, proof 6 s, random start 252 s and its bad inputs
28 s, port gate faults 27 s and power check 30 s, flow 1,241 s, ECO
stage 637 s, views 124 s and their check 736 s and bad inputs 86 s,
clock check and its bad inputs 71 s, equivalence 122 s and its bad
inputs 166 s, scan shift 458 s, early run 197 s). An earlier run on
4d794fa failed only the equivalence bad input step, since fixed
(tools/README.rst, section 4). build/ may be a link to a cache folder;
every result rebuilds from the committed files.

## Releases

Each release is a commit from whose clean checkout `make signoff`
builds the layout, its views and its reports
([doc/release.rst](doc/release.rst), which also says how to build an
earlier one).

| Release | Commit | Layout | Whole sign-off run |
|---|---|---|---|
| 3.1 | 9bb27cb | route-15, revision 3.1: the throttle policy on section 8's conditions alone, no register access from a bus interface in reset | SIGNOFF PASS, 29 checks passed |
| 3.0 | 1d05e44 | route-14, revision 3: SRAM port gates, hold delay cells by need, views with the asynchronous inputs' bound | SIGNOFF PASS, 29 checks passed |
| 2.1 | 01b1117 | route-13, with reset runs from a random start, views read as they are, the clock report by active edge | SIGNOFF PASS, 28 checks passed |
| 2.0 | 22319f1 | route-13, revision 2 at one level with the falling-edge lnk_tx stage | SIGNOFF PASS, 28 checks passed |
| 1.1 | 74303c1 | logic-01, the logic ECO level on route-11 | SIGNOFF OPEN on the lnk_tx rows and a 'tool:' equiv row |
| 1.0 | b1468a9 | route-09 | SIGNOFF OPEN on the lnk_tx rows |

## Known weaknesses

- The lnk_tx window is met with 5.7 ps at FF setup and 12.4 ps at SS
  hold in sign-off (route-15). The constraints take core_clk at a 50% duty cycle,
  and a duty-cycle error moves the window one for one (integration
  requirement above).
- The clock report reads the 1,104 falling-edge port registers at the
  falling edge, from the falling edge at the core_clk port, so their
  latency takes the constraints' 50% duty cycle. A duty-cycle error
  moves them against the rising-edge pins, and the skew figure does not
  show it. The specification defines no insertion for a falling-edge
  pin, and the report counts them in the all-pins figures.
- The project's equivalence proofs were not seen to fail on a netlist
  with a rising-edge flop in place of an lnk_tx port register. Sign-off's
  rtl check proves the clock and edge of every register (19,707) equal
  to the RTL's, and it passed on route-13.
- The clock report and the budget script run in the router's timer,
  whose common path pessimism removal credits 10.2 ps less than
  sign-off's on the lnk_tx ends at SS (tools/README.rst, section 3).
  The tx_clk chain solver adds that credit; the clock report's lnk_tx
  figures read worse than sign-off's. On route-15 the report read SS
  hold -1.0 ps where sign-off read +9.5 ps, and the ECO stage moved 97
  port buffers of the earliest ports from SLVT to LVT, after which the
  report reads 2.1 ps of SS hold and 1.8 ps of FF setup. The balance
  takes a swap at FF to add at most 2.0 ps, a figure measured on
  route-15 alone (1.1 to 1.3 ps).
- The quiet time rests on a bound of two cycles on the boundary wire
  and forwarded clock delay beyond half a period (specification 7.8),
  which was assumed and not measured.
- The induction proof covers the inbound slice alone, from its reset,
  with every input free; the states before the first reset are not
  covered.
- The equivalence proof of the routed netlist takes each copy of a
  regional gate to power up like its gate. That holds from the first
  low phase of core_clk, inside the 8-cycle rst_n, but the proof does
  not cover the state before it. In its second step a difference ends
  as no answer naming the register that differs, not as a trace.
  Sign-off's rtl check rests the compare points of the receive lanes'
  syndrome bits on 20,000 random cycles rather than a proof.
- Scan chains are stitched at placement, before the clock stage copies
  the regional gates, so links between two copies of one gate have no
  lockup latch. The shift simulation runs them at zero skew, and only
  sign-off's shift-mode hold checks cover the skew between copies.
- The port paths' reference register is chosen at the mean clock
  arrival when the constraints are read, so any change of the clock
  tree can move their slack by some 20 ps. The ECO stage measures them
  one corner a session after its last change.
- The route stages repair hold with both corners loaded and insert
  9,849 hold delay cells on route-15; the ECO stage keeps 6,780
  (route-14: 10,194 and 4,981). Its trim rests on a bound of the delay
  that each cell gives back, with a 5 ps margin and a 2 ps floor after
  routing that were chosen, not derived, and the timer reads the
  changes in one scene (shift FF) before routing. The rerouting of
  3,595 nets moved untouched nets: func SS setup fell to -82.9 ps after
  the trim's routing, and the incremental router took a net round the
  congestion near (15, 140) um during the mend itself (-53.6 ps after
  its first round); the mend now repeats until SS setup reaches its
  floor, which took two rounds. Sign-off reads the least hold slack as
  1.3 ps at shift FF (g_ch[2].u_rx_lane.capture[104]) and 3.0 ps at
  func FF, under the stage's own 4.0 ps, since its extraction differs
  by a few ps, and the stage itself ends shift TT hold at 2.5 ps.
  The reason that each remaining class of hold delay cells is needed is
  given by the scenes that refused removals, not cell by cell (irlc
  Verification, section 11.15).
- The bench runs of the quiet time and the count edge judge the block
  from its ports and sideband, at one mirror clock phase and the
  shortest reset; the checks that they leave loose are listed in irlc
  Verification, section 10.
- Sign-off's DRC deck checks a sample of the die's 372 windows a run;
  14 draws on route-15 checked 333 of them, and 39 were never drawn,
  19 of those over the SRAM column (release notes, section 6.2).
  Route-13's 23 draws had checked 355.
- Only the four reset runs and the three bus power-up runs start from
  a random state of the block; the other bench runs start from the
  simulator's initial values,
  and the netlist runs carry no RTL assertions. The bench drives the
  block's resets high for the first picosecond of every run, so that
  their asynchronous set has an edge to act on (irlc Verification,
  section 11.10).
- The scan shift simulation is two-state; the lockup latches of the
  rx_clk and apb_clk chains rest on timing analysis.
- The Liberty views hold the 5% derate and a 2 ps margin on every arc.
  On route-14, make views-check found no port arc more optimistic than
  sign-off's timer on the routed database, with 0.37 ps least margin
  (0.72 ps on route-13), at one point of each table (irlc Verification,
  section 14.2). The margin is no bound, and another layout may need
  more; on route-15 the least margin was 0.28 ps, and 1.98 ps against
  the asynchronous inputs' bound. The views drop the exceptions that use -to or -through
  (integration notes, section 3.5). The setup arcs of the asynchronous
  inputs carry the one-period bound, which the check compares at zero
  slews alone, and a top that gives those inputs no input delay does
  not time them against it (irlc Verification, section 14.3).
- The standard cells draw 128.8 mW at TT against the 130.8 mW target,
  2.0 mW to spare, and the SRAMs' figure is that of the stand-in
  memory's view, which charges every clock edge at its pins; the port
  gates' saving on a real memory is smaller (integration notes,
  section 7).
- Sign-off's mutant draw holds one survivor on the port gates (mutant
  12, the read gate of inbound slice 3 with its test pin inverted,
  which holds the gate open): no output changes, so no bench run can
  catch it. The project's stand-in power check of the port gates
  catches its effect, but sign-off does not count that check (irlc
  Verification, section 11.14). The port-gate power check covers the
  workload run alone, in which no SRAM port is read.
- The induction proof reads each port gate through a model that passes
  every edge; the gating itself rests on the bench runs, the faults and
  the edge counts of the stand-in power check.
- The simulator's event-driven mode fails the bench's credits run on
  the RTL of revisions 2 and 3 (a sink holding 32 flits where 8 are
  expected), where sign-off's Verilator and the simulator's
  Verilator-compatible build pass it. The cause was not found; the
  port-gate checks use the Verilator-compatible build (tools/README.rst,
  section 3).
- Each SRAM pair's port gates hang on a copy of their region's gate at
  the pair, one of 16 such copies; the equivalence proof's power-up
  assumption for copies covers these as well.

- Sign-off's bench takes at most twelve runs, and design.json lists
  twelve, so the runs policy_replay, bus_late_clock, bus_late_reset and
  bus_stopped are not sign-off runs. Their cases that do not depend on
  the start state end the policy and resets runs, which sign-off runs;
  the bus power-up cases from a random start run only in make
  random-start (CI), on the RTL and not on the final netlist.
- The policy run under a replay keeps about 24 flits of the replayed
  channel waiting, not the 80 of a long full-rate run, and its
  FORCE_CLOSE bound counts from the end of the register write, so it
  allows up to about 120 cycles more than the design takes.
- The bus cases from a request left high rest on the design's timing
  (the request rises at the third apb_clk edge and the core takes it
  within six core cycles); the bench cannot see the request itself.
  The other reset runs do not notice a register write at power-up.
- The core side holds its capture off until the synchronized bus reset
  falls, and the bus interface clears its request at least three
  apb_clk edges before its reset falls. That order holds through the
  two synchronizers while apb_clk is slower than core_clk (10 ns
  against 680 ps); a faster apb_clk is outside the specification.
- The 400-cycle bound of a change (specification 7.7) is worked out
  without the GRANTs of a mirror's change of the same channel that can
  displace a request's repeats; it is not proved for that case.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| macros/ | the project's model of the SRAM macro |
| tb/, model/ | testbench, behavioural mirror and reference model, Murphi models |
| tests/ | unit testbenches, bad inputs of the project's checks |
| formal/ | induction proof of the inbound slice's count invariant |
| constraints/ | SDC of the functional and shift modes |
| flow/, tools/ | layout flow, tool names, synthesis and equivalence scripts |
| scripts/ | floorplan, route, clock, SLVT, utilization, views and scan checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs, sign-off figures and run records |
| doc/ | specification, interface, integration notes, review, verification |
