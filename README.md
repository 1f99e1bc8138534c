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

![Layout of release 3.0, run route-14: the 32 SRAMs in dark grey, every flip-flop in the colour of its clock region (the 32 regional gates with their copies), ungated core_clk flops grey, rx_clk flops steel blue](runs/route-14.png)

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

The block is **signed off** at revision 3. Release 3.0's whole sign-off
run, made by `make signoff` in a clean checkout of ac90d76 with an empty
build folder, says SIGNOFF PASS with 29 checks passed and none open
([runs/signoff-release-3.0.txt](runs/signoff-release-3.0.txt)), and
the pending list is empty.

Revision 3 recovers power and area on the function, outline and
targets of revision 2:
- **SRAM port clock gates.** Each slice's SRAM pair takes its read clock
  and its write clock through a port gate of its own (32 at N = 8),
  enabled by the same-cycle read or write enable and held open by
  scan_en (specification, section 9). The RTL is frozen again at
  e5dcd40, the commit that added them. Each pair's port gates take the
  clock from a copy of their region's gate at the pair's pins, and each
  drives one buffer at its two SRAM clock pins.
- **Hold delay cells by need.** The ECO stage removes or downsizes the
  hold delay cells that no hold check of either mode at SS, TT or FF
  needs, one at a time on a bound carried over every end in their
  fan-out, routes and extracts the changes, rechecks every scene and
  puts back what missed, then mends slew, capacitance and setup that
  the new routes broke and repairs hold once more (irlc Verification,
  section 11.15): 4,981 hold delay cells against route-13's 9,935.
- **Views with the asynchronous inputs' bound.** The Liberty views'
  setup arcs of rst_n, apb_rst_n and droop_alarm carry the constraints'
  680 ps bound, and the views check compares them with it.

The flow builds the layout route-14 from it to GDS (run record
[runs/28_route_14.rst](runs/28_route_14.rst)). Power at TT in sign-off's
power check falls from 426.5 to 225.6 mW, of which the standard
cells take 129.1 mW against route-13's 130.8, and cell area from 14,742
to 14,463 um2. The saving in the SRAMs is that of the stand-in memory's
view, which charges every clock edge at its pins; a real memory's idle
clock power is lower (integration notes, section 7).

**Release 3.0** is commit 1d05e44, route-14 ([doc/release.rst](doc/release.rst),
section 5). Its run under the release bars (`make release-check` in the
same checkout, updated to 1d05e44,
[runs/signoff-release-check-3.0.txt](runs/signoff-release-check-3.0.txt))
says SIGNOFF PASS: 30 checks passed, the lock and the record's 24 figures among them. The commits after ac90d76 change the record, the run
records, the clock hand-off report, the layout picture and the
documents only. Release 2.1 (01b1117) stays buildable
from its own commit.

The figures below are those of route-14, judged by the whole sign-off
run of release 3.0 (clean checkout of ac90d76) and by the project's
checks on the same database, except where a row names another run.
Timing and power figures rest on the SRAM's typical-only Liberty view
(derated by 10%) and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Outbound and inbound throughput | >= 1,500 Gb/s | 1,505.9 Gb/s each way | release 3.0 (bench) |
| Outbound, inbound latency | <= 6, <= 10 cycles | 4 cycles to the word leaving (4.5 to the pins), 8 cycles (fixed) | release 3.0 (bench) |
| Channel change, own and mirror | <= 400 cycles | 67 and 59 cycles in the workload | release 3.0 (bench) |
| Line, branch coverage | >= 90% | 98.9%, 97.4% | release 3.0 |
| Mutants | caught | 29 of 30 drawn (2 more proved equivalent) and 19 of 20 control mutants caught; survivor 12 holds a port gate open, which changes no output and which the port gate power check catches, and survivor 91 cannot be reached, proved by induction in formal/ | release 3.0, make prove |
| Setup slack, func SS / TT / FF | >= 0 | lnk_tx outputs +12.7 / +7.9 / +6.3 ps; all other ends +7.5 / +106.5 / +158.2 ps | release 3.0 |
| Hold slack, func SS / TT / FF | >= 0 | lnk_tx outputs +11.9 / +36.5 / +48.3 ps; all other ends +12.6 / +8.4 / +1.6 ps | release 3.0 |
| Setup slack, shift SS / TT / FF | >= 0 | +220.0 / +285.9 / +322.6 ps | release 3.0 |
| Hold slack, shift SS / TT / FF | >= 0 | +12.6 / +8.4 / +3.8 ps | release 3.0 |
| lnk_tx change after a tx_clk rise | 200 to 340 ps | 208.9 to 314.3 ps at SS, 248.6 to 316.7 ps at FF | route-14, clock report |
| core_clk insertion at SS | <= 380 ps | latest pin 332.5 ps, mean 309.7 ps, each pin at its active edge | route-14, clock report of the release 3.0 run |
| core_clk skew, SS / FF | <= 60 ps | 43.2 / 28.6 ps over all 14,144 flop and SRAM clock pins at their active edges; the 64 SRAM clock pins behind the port gates at 304.3 to 321.1 ps (SS) | route-14, clock report of the release 3.0 run |
| rx_clk at the capture registers, SS | <= 185 ps, skew <= 60 ps | 176.0 ps, skew 6.3 ps | route-14, clock report |
| Port-register skew to the mean arrival | <= 34 ps | core_clk 20.8 ps, rx_clk 21.8 ps (SS) | release 3.0 |
| Regional gates, gated share | >= 16, >= 85% | 32 regions on 445 gates with their copies, 87.6%; the 32 SRAM port gates not counted | route-14, clock report |
| Enables | <= 2 gates, slack >= 0 | regional gates 0 cells from the enable flop, least slack 39.8 ps setup (SS), 57.6 ps hold (FF); port gates least 68.6 ps setup (SS), 92.9 ps hold (FF) | route-14, clock report |
| SLVT share | <= 32% | 6.7% of cells | release 3.0, make checks |
| Static IR drop | <= 3% | 1.59% VDD, 1.65% VSS | release 3.0 |
| Power at TT (estimate) | at most 320 mW, standard cells at most 130.8 mW | 225.6 mW: SRAMs 96.6 mW, standard cells 129.1 mW (route-13: 426.5, 295.7 and 130.8) | release 3.0 (goals) |
| Cell area | below 14,742 um2 | 14,463 um2 | release 3.0 (goals) |
| Hold delay cells | fewer than 9,935, each needed by a check | 4,981: fabric inputs 1,324, scan inputs 146, lnk_rx capture registers 1,358, SRAM inputs 1,539, other 614 | route-14, cell census |
| Router and deck DRC violations | 0 | 0 and 0 judged; no violation judged in any of 14 draws, which checked 330 of the 372 windows | release 3.0 |
| LVS | pass | pass (SRAMs as LEF pins) | release 3.0 |
| Die, core | <= 35,500 um2 | 116.856 x 303.21 um (35,432 um2), core 34,529 um2 | release 3.0 |
| Utilization | <= 70% | 68.7% (cells, taps, SRAMs) | release 3.0, make checks |
| Placed cells | the planned size at N = 8 (specification, section 1) | 102,501 standard cells and 32 SRAMs, of them 4,981 hold delay cells, 3,069 clock tree buffers and 413 gate copies; 9,149 taps and 301,619 fill besides | route-14, cell census and final DEF |
| Scan | 16 chains | 16 chains shift and match the chain description, with 61 lockup latches; every scan flop (19,642) is on a chain, and only the 12 stages of the reset synchronizers, which have an asynchronous set, are on none | release 3.0, make scan-shift-final |
| Equivalence, final netlist and RTL | proved | proved in two steps; sign-off's equiv and rtl checks pass (the rtl check rests 245 of 66,214 compare points on random cycles) | release 3.0 |
| Hand-off views | read back, Liberty arcs no more optimistic than the database or the bound | every view matches the database; every port arc of the six Liberty models, read as they are, at least as pessimistic as the routed database with its derates (least margin 0.37 ps), and no setup arc of an asynchronous input looser than the 680 ps bound (least margin 2.00 ps) | release 3.0, make views-check |
| Reset runs from a random start | pass | the four reset runs at seeds 1 and 2 on the ECO stage's netlist, 8 of 8 passed; at 8 seeds on the RTL in CI | release 3.0, make random-start-final |
| SRAM port gates | a gate held closed fails the bench; a gate held open shows in the power | sign-off's faults check: a read gate and a write gate held closed each fail the bench; make port-gate-faults and make port-gate-power with their bad inputs pass | release 3.0 (faults), CI |

## Closed and open

Closed: the specification with the quiet time, the reading of a count
difference of 128 as ahead, the falling-edge lnk_tx stage and the SRAM
port gates, the interface, the review table and the integration notes;
the RTL of revision 3 at full size (N = 8); the protocol models; the
testbench with its behavioural mirror, all twelve bench runs, line and
branch coverage and the drawn mutants; the induction proof of the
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
route-13's; the bench's reset runs from a random start state on the RTL
and the final netlist; Liberty views that need no derate from the
reader and carry the asynchronous inputs' bound; the clock report by
active edge with the port gates in rows of their own; the planned size.

Open: sign-off's DRC deck checks a sample of the die's 372 windows a
run; on route-14 the whole run's own draw and 13 more draws with
`--seed` checked 330 of the 372 windows with no violation judged, and
42 windows, 20 of them over the SRAM column at x 39 to 49 um, fell in
no draw (release notes, section 5.2).
The pending list is empty. The section "Known weaknesses" below lists
what the checks leave uncovered.

## Integration requirement

tx_clk is core_clk forwarded without inversion, and the lnk_tx port
registers launch on the falling edge of core_clk. A duty-cycle error of
core_clk at the block's pin therefore moves the lnk_tx change against
the tx_clk rise one for one: a longer high phase moves it later. The
constraints take core_clk at 50%, and the least lnk_tx slack of
route-14 is 6.3 ps (FF setup), so the duty-cycle error must be counted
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
reset runs from a random start on the RTL and their bad inputs, the
SRAM port gate faults and power check with its bad inputs, the bad
inputs of the route check, the flow at full size through detailed
routing and the ECO stage with its hold trim, the hand-off views with
their checks and bad inputs, the route check, the clock report with its
judge and bad inputs, the equivalence proof of the routed netlist and
its bad inputs, the scan shift simulation, the early sign-off run and
the floorplan check. On a fresh clone of 1f5cdbb, whose flow, checks and CI script are
those of the release run's commit ac90d76, with THREADS=6 and an empty
HOME, it passed all 19 steps in 35 minutes beside the release runs
(test 200 s, proof 2 s, random start 103 s and its bad inputs 11 s,
port gate faults 10 s and power check 11 s, flow 262 s, ECO stage
206 s, views 84 s and their check 457 s and bad inputs 64 s, clock
check and its bad inputs 43 s, equivalence 87 s and its bad inputs
87 s, scan shift 284 s, early run 149 s). build/ may be a link to a cache folder;
every result rebuilds from the committed files.

## Releases

Each release is a commit from whose clean checkout `make signoff`
builds the layout, its views and its reports
([doc/release.rst](doc/release.rst), which also says how to build an
earlier one).

| Release | Commit | Layout | Whole sign-off run |
|---|---|---|---|
| 3.0 | 1d05e44 | route-14, revision 3: SRAM port gates, hold delay cells by need, views with the asynchronous inputs' bound | SIGNOFF PASS, 29 checks passed |
| 2.1 | 01b1117 | route-13, with reset runs from a random start, views read as they are, the clock report by active edge | SIGNOFF PASS, 28 checks passed |
| 2.0 | 22319f1 | route-13, revision 2 at one level with the falling-edge lnk_tx stage | SIGNOFF PASS, 28 checks passed |
| 1.1 | 74303c1 | logic-01, the logic ECO level on route-11 | SIGNOFF OPEN on the lnk_tx rows and a 'tool:' equiv row |
| 1.0 | b1468a9 | route-09 | SIGNOFF OPEN on the lnk_tx rows |

## Known weaknesses

- The lnk_tx window is met with 6.3 ps at FF setup and 11.9 ps at SS
  hold (route-14). The constraints take core_clk at a 50% duty cycle,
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
  figures read worse than sign-off's.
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
  10,194 hold delay cells on route-14; the ECO stage keeps 4,981. Its
  trim rests on a bound of the delay that each cell gives back, with a
  5 ps margin and a 2 ps floor after routing that were chosen, not
  derived, and the timer reads the changes in one scene (shift FF)
  before routing. The rerouting of 5,426 nets moved untouched nets:
  func SS setup fell to -205.5 ps after the trim's routing and to
  -37.6 ps at one port after the put-back's, and a driver took the wire
  of removed cells past the slew and capacitance limits; the mend
  session then repaired both, and the hold repair that follows it added
  6 delay cells back. Sign-off reads the least hold slack as 1.6 ps at
  func FF (fab_in_data[556] to g_ch[4].u_ob_slice.o1_data[44]), under
  the stage's own 4.0 ps, since its extraction differs by a few ps.
  The reason that each remaining class of hold delay cells is needed is
  given by the scenes that refused removals, not cell by cell (irlc
  Verification, section 11.15).
- The bench runs of the quiet time and the count edge judge the block
  from its ports and sideband, at one mirror clock phase and the
  shortest reset; the checks that they leave loose are listed in irlc
  Verification, section 10.
- Sign-off's DRC deck checks a sample of the die's 372 windows a run;
  14 draws on route-14 checked 330 of them, and 42 were never drawn,
  20 of those over the SRAM column (release notes, section 5.2).
  Route-13's 23 draws had checked 355.
- Only the four reset runs start from a random state of the block; the
  other eight bench runs start from the simulator's initial values,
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
  more. The views drop the exceptions that use -to or -through
  (integration notes, section 3.5). The setup arcs of the asynchronous
  inputs carry the one-period bound, which the check compares at zero
  slews alone, and a top that gives those inputs no input delay does
  not time them against it (irlc Verification, section 14.3).
- The standard cells draw 129.1 mW at TT against the 130.8 mW target,
  1.7 mW to spare, and the SRAMs' figure is that of the stand-in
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
