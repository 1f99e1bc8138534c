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

![Layout of releases 2.0 and 2.1, run route-13: the 32 SRAMs in dark grey, every flip-flop in the colour of its clock region (the 32 regional gates with their copies), ungated core_clk flops grey, rx_clk flops steel blue](runs/route-13.png)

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

The block is **signed off**. Release 2.1's whole sign-off run, made
by `make signoff` in a clean checkout of 360fede with an empty build
folder, says SIGNOFF PASS with 28 checks passed and none open
([runs/signoff-release-2.1.txt](runs/signoff-release-2.1.txt)), and
the pending list is empty.

Revision 2 builds one level from rtl/. Its RTL is frozen at commit
a03606b: the sideband's quiet time after a core reset and after a link
restart, a count difference of exactly 128 read as ahead, and the
lnk_tx port registers on the falling edge of their clock behind the
rising-edge word registers, with tx_clk forwarded without inversion.
The flow builds the layout route-13 from it to GDS, with the timing ECO
stage on the routed database, and the falling-edge stage with the
balanced output registers meets the lnk_tx window at SS, TT and FF
(run record on the falling-edge lnk_tx registers, swap-01, which
route-13 equals byte for byte).

**Release 2.1** is commit 01b1117, route-13 with the hand-off of this
revision ([doc/release.rst](doc/release.rst), section 4; run record
[runs/26_release_2_1.rst](runs/26_release_2_1.rst)). It keeps release
2.0's layout and adds:
- the bench's four reset runs from a random start state of the block,
  at 8 seeds on the RTL in CI and at 2 seeds on the ECO stage's netlist
  in `make signoff`, all passing (160 RTL runs at seeds 1 to 40 were
  made once);
- Liberty views that a chip timer reads as they are: no port arc of
  the six models is more optimistic than the routed database timed
  with its derates, and the views check fails on one that is;
- the clock report with each clock pin read at its active edge;
- the planned size in the specification.

`make signoff` in the clean checkout rebuilt route-13 with a final DEF
byte for byte equal to release 2.0's. The commits after 360fede change
the record, the run records and the documents only. Its run under the
release bars (`make release-check` in the same checkout, updated to
01b1117,
[runs/signoff-release-check-2.1.txt](runs/signoff-release-check-2.1.txt))
says SIGNOFF PASS: 29 checks passed, the lock and the record's 23
figures among them. Release 2.0 (22319f1) stays buildable from its own
commit.

The figures below are those of route-13, judged by the whole sign-off
run of release 2.1 (clean checkout of 360fede) and by the project's
checks on the same database, except where a row names another run.
Timing and power figures rest on the SRAM's typical-only Liberty view
(derated by 10%) and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Outbound and inbound throughput | >= 1,500 Gb/s | 1,505.9 Gb/s each way | route-13 (bench) |
| Outbound, inbound latency | <= 6, <= 10 cycles | 4 cycles to the word leaving (4.5 to the pins), 8 cycles (fixed) | route-13 (bench) |
| Channel change, own and mirror | <= 400 cycles | 67 and 59 cycles in the workload | route-13 (bench) |
| Line, branch coverage | >= 90% | 98.9%, 97.4% | route-13 |
| Mutants | caught | 30 of 30 drawn and 19 of 20 control mutants caught; the survivor (91) cannot be reached, proved by induction in formal/ | route-13, make prove |
| Setup slack, func SS / TT / FF | >= 0 | lnk_tx outputs +12.4 / +8.0 / +6.1 ps; all other ends +14.6 / +125.9 / +177.6 ps | route-13 |
| Hold slack, func SS / TT / FF | >= 0 | lnk_tx outputs +11.6 / +37.0 / +49.6 ps; all other ends +12.4 / +8.3 / +3.8 ps | route-13 |
| Setup slack, shift SS / TT / FF | >= 0 | +210.0 / +281.5 / +320.7 ps | route-13 |
| Hold slack, shift SS / TT / FF | >= 0 | +12.4 / +8.3 / +3.8 ps | route-13 |
| lnk_tx change after a tx_clk rise | 200 to 340 ps | 209.0 to 315.5 ps at SS, 250.9 to 317.9 ps at FF | route-13, clock report |
| core_clk insertion at SS | <= 380 ps | latest pin 347.0 ps, mean 315.6 ps, each pin at its active edge | route-13, clock report of the release 2.1 run |
| core_clk skew, SS / FF | <= 60 ps | 50.9 / 30.3 ps over all 14,144 flop and SRAM clock pins at their active edges; the 1,104 falling-edge lnk_tx port registers among them at 318.4 to 326.7 ps (SS) and 213.9 to 221.4 ps (FF) | route-13, clock report of the release 2.1 run |
| rx_clk at the capture registers, SS | <= 185 ps, skew <= 60 ps | 176.5 ps, skew 7.1 ps | route-13, clock report |
| Port-register skew to the mean arrival | <= 34 ps | core_clk 24.5 ps, rx_clk 20.9 ps (SS) | route-13 |
| Regional gates, gated share | >= 16, >= 85% | 32 regions on 395 gates with their copies by place, 87.6% | route-13, clock report |
| Enables | <= 2 gates, slack >= 0 | 0 cells from the enable flop; least slack 55.0 ps setup (SS), 56.2 ps hold (FF) | route-13, clock report |
| SLVT share | <= 32% | 6.4% of cells | route-13, make checks |
| Static IR drop | <= 3% | 2.14% VDD, 2.52% VSS | route-13 |
| Power at TT (estimate) | | 426.5 mW | route-13 |
| Router and deck DRC violations | 0 | 0 and 0 judged; no violation judged in any of 23 draws, which checked 355 of the 372 windows | route-13 |
| LVS | pass | pass (SRAMs as LEF pins) | route-13 |
| Die, core | <= 35,500 um2 | 116.856 x 303.21 um (35,432 um2), core 34,529 um2 | route-13 |
| Utilization | <= 70% | 69.5% (cells, taps, SRAMs) | route-13, make checks |
| Placed cells | 106,945 and 32 SRAMs, the planned size at N = 8 (specification, section 1) | 106,945 standard cells and 32 SRAMs, of them 9,935 hold delay cells and 3,503 clock tree cells; 9,149 taps and 291,598 fill besides | route-13, cell census and final DEF |
| Scan | 16 chains | 16 chains shift and match the chain description, nine of them opening on a run of falling-edge port registers, with 61 lockup latches; every scan flop (19,642) is on a chain, and only the 12 stages of the reset synchronizers, which have an asynchronous set, are on none | route-13, make scan-shift-final |
| Equivalence, final netlist and RTL | proved | proved in two steps, 61 s and 2 s; sign-off's equiv and rtl checks pass (the rtl check rests 245 of 66,181 compare points on random cycles) | route-13 |
| Hand-off views | read back, Liberty arcs no more optimistic than the database | every view matches the database; every port arc of the six Liberty models, read as they are, at least as pessimistic as the routed database with its derates, least margin 0.72 ps | route-13, make views-check |
| Reset runs from a random start | pass | the four reset runs at seeds 1 to 40 on the RTL (160 runs), and at seeds 1 and 2 on the ECO stage's netlist, all passed | route-13, make random-start, make random-start-final |

## Closed and open

Closed: the specification with the quiet time, the reading of a count
difference of 128 as ahead and the falling-edge lnk_tx stage, the
interface, the review table and the integration notes; the RTL of
revision 2 at full size (N = 8); the protocol models; the testbench
with its behavioural mirror, all twelve bench runs, line and branch
coverage and the drawn mutants; the induction proof of the inbound
slice's count invariant, which shows that control mutant 91 cannot be
reached; synthesis, floorplan, scan chains holding every scan flop,
designed clock trunks with regional gates copied by place and a
transmit tree of its own, global and detailed routing with no router
violation, the ECO stage on the routed database; the GDS and the
hand-off views with their read-back checks; core_clk insertion and
skew, rx_clk insertion and skew at the capture registers, the gated
share and the enables; the SLVT share and utilization; setup and hold
in both modes at SS, TT and FF, the lnk_tx output window included;
the bench's reset runs from a random start state on the RTL and the
final netlist; Liberty views that need no derate from the reader; the
clock report by active edge; the planned size.

Open: the DRC deck has checked 355 of the die's 372 windows over 23 draws on route-13, with no violation judged; 17 windows, 16 of them over the SRAM column at x 39 to 49 um, fell in no draw (release notes, section 3.3). The pending list is empty. The section "Known
weaknesses" below lists what the checks leave uncovered.

## Integration requirement

tx_clk is core_clk forwarded without inversion, and the lnk_tx port
registers launch on the falling edge of core_clk. A duty-cycle error of
core_clk at the block's pin therefore moves the lnk_tx change against
the tx_clk rise one for one: a longer high phase moves it later. The
constraints take core_clk at 50%, and the least lnk_tx slack of
route-13 is 6.1 ps (FF setup), so the duty-cycle error must be counted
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
| `make eco` | ECO stage on the routed database, one corner and one mode a session: pads off late branches, branch and SRAM clock padding, SS setup given back by delay cells, FF hold repair in both modes, hold delay cells kept only where a check of some mode and corner needs them |
| `make final` | final DEF, netlists, SDC and the GDS merged with KLayout, from the ECO stage |
| `make views`, `make views-check` | hand-off views (GDS, LEF, Liberty at SS, TT and FF in both modes, netlists, SPEF, SDC, scan chain description) and their read-back checks |
| `make eco-hold-bad` | the hold trim with each cell judged alone, which must leave hold misses that the put-back clears |
| `make check-route` | constraints, macros, supply, wiring, router violations and slack of the ECO stage |
| `make equiv-route`, `make equiv-final` | equivalence of the routed or final netlist with the RTL, scan held off: the placed netlist against the RTL, then the routed netlist against the placed one |
| `make scan-shift`, `make scan-shift-final` | shift through every scan chain of the placed or routed netlist, compared with the chain description |
| `make checks` | clock report of the routed database, SLVT share, utilization, four-state reset simulation |
| `make random-start`, `make random-start-final`, `make random-start-bad` | the bench's four reset runs from a random start state of the block at 8 seeds on the RTL (`make random-start-run TEST=name SEED=n` makes one again), the same runs at 2 seeds on the ECO stage's netlist, and the bad inputs, which must fail |
| `make port-gate-faults`, `make port-gate-power`, `make port-gate-power-bad` | copies of the RTL with the SRAM port gates held closed or their enable registered, each of which must fail the errors and credits runs while the RTL passes; the clock edges at every SRAM pin in the workload run and their stand-in power; and the power check's bad inputs, which must fail |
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
routing and the ECO stage, the hand-off views with their checks and bad
inputs, the route check, the equivalence proof of the routed netlist
and its bad inputs, the scan shift simulation, the early sign-off run
and the floorplan check. On a fresh clone of 360fede, the commit of the
release 2.1 run, with THREADS=6 and an empty HOME, it passed all 16
steps in 28 minutes beside the release runs (test 171 s, proof 2 s,
random start 76 s and its bad inputs 7 s, flow 210 s, ECO stage 53 s,
views 68 s and their check 414 s and bad inputs 62 s, equivalence 84 s
and its bad inputs 76 s, scan shift 264 s, early run 133 s). The two
port gate steps came later and have not yet run in CI. build/ may be a link to a cache folder;
every result rebuilds from the committed files.

## Releases

Each release is a commit from whose clean checkout `make signoff`
builds the layout, its views and its reports
([doc/release.rst](doc/release.rst), which also says how to build an
earlier one).

| Release | Commit | Layout | Whole sign-off run |
|---|---|---|---|
| 2.1 | 01b1117 | route-13, with reset runs from a random start, views read as they are, the clock report by active edge | SIGNOFF PASS, 28 checks passed |
| 2.0 | 22319f1 | route-13, revision 2 at one level with the falling-edge lnk_tx stage | SIGNOFF PASS, 28 checks passed |
| 1.1 | 74303c1 | logic-01, the logic ECO level on route-11 | SIGNOFF OPEN on the lnk_tx rows and a 'tool:' equiv row |
| 1.0 | b1468a9 | route-09 | SIGNOFF OPEN on the lnk_tx rows |

## Known weaknesses

- The lnk_tx window is met with 6.1 ps at FF setup and 11.6 ps at SS
  hold (route-13). The constraints take core_clk at a 50% duty cycle,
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
- The route stages repair hold with both corners loaded and leave more
  delay cells on the fabric inputs than FF alone needs. The ECO stage
  removes or downsizes every delay cell that no hold check needs, on a
  bound of the delay given back (run hold-trim-01, 9,935 to 5,336 cells
  on a copy of route-13, not yet signed off). Its put-back runs once:
  with each cell judged alone, one end stayed at 1.98 ps, under the 2 ps
  floor, so `make eco-hold-bad` fails.
- The bench runs of the quiet time and the count edge judge the block
  from its ports and sideband, at one mirror clock phase and the
  shortest reset; the checks that they leave loose are listed in irlc
  Verification, section 10.
- Sign-off's DRC deck checks a sample of the die's 372 windows a run;
  23 draws on route-13 checked 355 of them, and 17 were never drawn
  (release notes, section 3.3).
- Only the four reset runs start from a random state of the block; the
  other eight bench runs start from the simulator's initial values,
  and the netlist runs carry no RTL assertions. The bench drives the
  block's resets high for the first picosecond of every run, so that
  their asynchronous set has an edge to act on (irlc Verification,
  section 11.10).
- The scan shift simulation is two-state; the lockup latches of the
  rx_clk and apb_clk chains rest on timing analysis.
- The Liberty views hold the 5% derate and a 2 ps margin on every arc.
  On route-13, make views-check found no port arc more optimistic than
  sign-off's timer on the routed database, with 0.72 ps least margin,
  at one point of each table (irlc Verification, section 14.2). The margin rests on that one
  layout. The views drop the exceptions that use -to or -through
  (integration notes, section 3.5). The setup arcs of the asynchronous
  inputs carry the one-period bound, which the check compares at zero
  slews alone, and a top that gives those inputs no input delay does
  not time them against it (irlc Verification, section 14.3).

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
