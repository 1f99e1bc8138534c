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

![Layout of release 1.1, run logic-01: the 32 SRAMs in dark grey, every flip-flop in the colour of its clock region (the 32 regional gates with their copies), ungated core_clk flops grey, rx_clk flops steel blue](runs/logic-01.png)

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

The design is **not signed off**. It has two levels. The frozen level
is the RTL frozen at 27a25ad, whose layout route-11 make rebuilds
from rtl/ and flow/. The logic ECO level adds two rules of the link
protocol that came after the freeze, a quiet time of the sideband
after a reset or a link restart and a count difference of exactly 128
read as ahead, as the patch [eco/irlc.patch](eco/irlc.patch) and as a
scripted stage on route-11's final database ([eco/](eco/README.rst)).
Its layout logic-01 is the hand-off.

Release 1.1 was built by `make signoff` from a clean checkout in an
empty build folder, which rebuilt the final DEF of both levels byte
for byte. Its whole sign-off run of the ECO level says SIGNOFF OPEN
([runs/signoff-release-logic-01.txt](runs/signoff-release-logic-01.txt)):
26 checks passed, the frozen check among them, and two are open on
rows of the pending list. `slack` is open on the lnk_tx rows. `equiv`
is open on a row of the command itself ('tool:'): sign-off's equiv
check leaves 17 syndrome registers of the receive lanes undecided
against the resynthesized patched copy, and the project's two-step
proof (`make eco-equiv`), which proves every register, stands in for
it. The frozen level lacks the two rules, so the bench runs
stale_train, window_edge and restart_wait fail there, on the RTL and
on its netlists, and coverage and mutants cannot run there; the
pending list holds them, and the ECO level passes them all. The
frozen level's whole run in the release checkout ended SIGNOFF FAIL
on those gate-level runs alone, whose pending rows came one commit
later ([runs/signoff-release-route-11.txt](runs/signoff-release-route-11.txt)). The lnk_tx output window against tx_clk misses
at SS, TT and FF at both levels after the redesign of the transmit
clock branch and two more attempts. The clock report of logic-01 meets
every target but that window.

**Release 1.1** is commit 74303c1, the ECO level logic-01 with its
views ([doc/release.rst](doc/release.rst)). Its run under the release
bars (`make release-check`,
[runs/signoff-release-check.txt](runs/signoff-release-check.txt))
says SIGNOFF FAIL: 27 checks passed, the record's 23 figures among
them, and the release bars let no pending row stand, so the two open
items fail there: `slack` on the lnk_tx rows (SS hold -9.2 ps, TT
setup -5.2 ps, FF setup -12.1 ps) and `equiv` on the 17 undecided
syndrome registers. **Release 1.0** is commit
b1468a9, with views and reports of route-09. Later commits change
documents and run records only.

The figures below are those of logic-01 unless a row names another
run. logic-01 is the ECO level built by the ECO stage of commit
2109ed0 on route-11 (the flow of deca116 with the constraints of
f850b48), which the release checkout of 47e590f rebuilt unchanged. It
was judged by `signoff run signoff/irlc_eco.toml` (whole, both modes,
[runs/signoff-logic-01.txt](runs/signoff-logic-01.txt), and again in
the release checkout) and by the project's checks of the ECO level
(`make eco-checks`, `make eco-views-check`, `make eco-scan-shift`,
`make eco-equiv`, `make eco-check-route`, in the release checkout
too). All pass but the clock report, which fails on the lnk_tx window
that the pending list holds. Timing and power figures
rest on the SRAM's typical-only Liberty view (derated by 10%) and are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Outbound and inbound throughput | >= 1,500 Gb/s | 1,505.9 Gb/s each way | logic-01 (bench) |
| Outbound, inbound latency | <= 6, <= 10 cycles | 4, 8 cycles (fixed) | logic-01 (bench) |
| Channel change, own and mirror | <= 400 cycles | 68 and 58 cycles in the workload, at most 99 over all runs | logic-01 (bench) |
| Line, branch coverage | >= 90% | 98.9%, 97.4% | logic-01 |
| Mutants | caught | 30 of 30 drawn and 19 of 20 control mutants caught; the survivor is unreachable (known weaknesses) | logic-01 |
| Setup slack, func SS / TT / FF | >= 0 | lnk_tx outputs meet / -5.2 / -12.1 ps; all other ends +3.4 / +149.9 / +192.8 ps | logic-01 |
| Hold slack, func SS / TT / FF | >= 0 | lnk_tx outputs -9.2 ps at SS; all other ends +23.6 / +9.4 / +0.3 ps | logic-01 |
| Setup slack, shift SS / TT / FF | >= 0 | +551.6 / +594.7 / +619.6 ps | logic-01 |
| Hold slack, shift SS / TT / FF | >= 0 | +23.6 / +13.6 / +4.5 ps | logic-01 |
| lnk_tx change after a tx_clk rise | 200 to 340 ps | 188.3 to 326.8 ps at SS, 263.0 to 339.0 ps at FF | logic-01, clock report |
| core_clk insertion at SS | <= 380 ps | latest pin 369.7 ps, mean 345.1 ps | logic-01, clock report |
| core_clk skew, SS / FF | <= 60 ps | 44.7 / 38.6 ps over all 13,040 flop and SRAM clock pins | logic-01, clock report |
| rx_clk at the capture registers, SS | <= 185 ps, skew <= 60 ps | 176.4 ps, skew 7.5 ps | logic-01, clock report |
| Port-register skew to the mean arrival | <= 34 ps | core_clk 26.4 ps, rx_clk 20.3 ps (SS) | logic-01 |
| Regional gates, gated share | >= 16, >= 85% | 32 regions on 356 gates with their copies by place, 86.6% | logic-01, clock report |
| Enables | <= 2 gates, slack >= 0 | 0 cells from the enable flop; least slack 80.9 ps setup (SS), 65.3 ps hold (FF) | logic-01, clock report |
| SLVT share | <= 32% | 7.3% of cells | logic-01, make eco-checks |
| Static IR drop | <= 3% | 1.85% VDD, 2.45% VSS | logic-01 |
| Power at TT (estimate) | | 422.3 mW | logic-01 |
| Router and deck DRC violations | 0 | 0 and 0 judged; 70,955 markers in 15 rules that stock blocks break too, on 75 windows; no violation judged on 170 of the 372 windows over three draws | logic-01, seeds 2 and 3 |
| LVS | pass | pass (SRAMs as LEF pins) | logic-01 |
| Die, core | <= 35,500 um2 | 116.856 x 303.21 um (35,432 um2), core 34,529 um2 | logic-01 |
| Utilization | <= 70% | 68.3% (cells, taps, SRAMs) | logic-01, make eco-checks |
| Placed cells | about 85,000 | 106,192 without fill and taps (105,807 of route-11 and 385 of the ECO) | logic-01 |
| ECO | cells moved 0 | 385 cells added, 0 moved or removed, 172 given a faster threshold voltage, 1,369 nets rerouted | logic-01, frozen check |
| Scan | 16 chains | 16 chains shift and match the chain description; the ECO's 3 flops are on none | logic-01, make eco-scan-shift |
| Equivalence, routed netlist and patched RTL | proved | proved in two steps, 60 s and 5 s; sign-off's rtl check passes, its equiv check leaves 17 registers undecided ('tool:' row) | logic-01, make eco-equiv |
| Hand-off views | read back | every view matches the database | logic-01, make eco-views-check |

## Closed and open

Closed: the specification, with the quiet time and the reading of a
count difference of 128 as ahead, the interface, the review table and
the integration notes; the RTL at full size (N = 8), frozen, and the
logic ECO patch; the protocol models with every fix that they propose;
the testbench with its behavioural mirror, the counterexamples of the
models as bench runs, line and branch coverage and the drawn mutants
at the ECO level; synthesis, floorplan, scan chains, designed clock
trunks with regional gates copied by place and a transmit tree of its
own, global and detailed routing with no router violation, the ECO
stage on the routed database and the logic ECO on the final one; the
GDS and the hand-off views with their read-back checks; core_clk
insertion and skew, rx_clk insertion and skew at the capture
registers, the gated share and the enables; the SLVT share and
utilization; setup and hold in both modes at SS, TT and FF except the
lnk_tx outputs; the APB held inputs, timed on apb_clk and verified as
qualified by the crossing check.

Open: the lnk_tx output window against tx_clk at both released levels,
which swap-01 meets and whose pending rows it removes; the frozen level's bench runs, gate-level runs,
coverage and mutants, which the ECO fixes; sign-off's undecided equiv points at the ECO
level, a row of the command; and the section "Known weaknesses" below.

## Integration requirement

tx_clk is core_clk, and the lnk_tx registers launch on its falling
edge, so a duty-cycle error of core_clk at the block's pin moves the
lnk_tx change against tx_clk one for one. The
constraints take core_clk at 50%, and the duty-cycle error must be
counted in the link budget of each pair of copies (integration notes,
section 4.4).

## Building and testing

The tools are named only in [tools/](tools/README.rst), which says which
tool runs each step. The project needs the installed sign-off command
`signoff`, which judges what the flow builds.

| Command | What it does |
|---|---|
| `make test` | sign-off lock, design, bench, coverage and mutants checks of the frozen level (the test command) |
| `make synth floorplan place cts` | synthesis, floorplan with power grid and scan flops, placement with scan chains, clock trees |
| `make route` | global routing, shift-mode hold repair with both modes loaded, detailed routing |
| `make eco` | ECO stage on the routed database, one corner and one mode a session: branch and SRAM clock padding, SS setup given back by delay cells, FF hold repair in both modes |
| `make final` | final DEF, netlists, SDC and the GDS merged with KLayout, from the ECO stage |
| `make views`, `make views-check` | hand-off views (GDS, LEF, Liberty at SS, TT and FF in both modes, netlists, SPEF, SDC, scan chain description) and their read-back checks |
| `make check-route` | constraints, macros, supply, wiring, router violations and slack of the ECO stage |
| `make equiv-route` | equivalence of the routed netlist with the RTL, scan held off: the placed netlist against the RTL, then the routed netlist against the placed one |
| `make scan-shift`, `make scan-shift-final` | shift through every scan chain of the placed or routed netlist, compared with the chain description |
| `make checks` | clock report of the routed database, SLVT share, utilization, four-state reset simulation |
| `make clock-handoff RUN=name` | the hand-off clock report, [scripts/clock_handoff.rst](scripts/clock_handoff.rst) |
| `make early`, `make check-floorplan` | early sign-off run and floorplan and scan targets on the placed design |
| `make eco-logic`, `make eco-final` | the logic ECO level: the change on the final database, placed in free sites and routed, its slack at SS, TT and FF, then its final DEF, netlists and GDS ([eco/](eco/README.rst)) |
| `make eco-views`, `make eco-views-check`, `make eco-checks`, `make eco-scan-shift`, `make eco-check-route` | the same views and checks at the ECO level |
| `make eco-equiv` | equivalence of the ECO level's routed netlist with the patched RTL, in the same two steps |
| `make eco-test`, `make eco-early` | sign-off's lock, design, bench, coverage and mutants checks and its early run at the ECO level |
| `make signoff` | both levels from a clean checkout to GDS with their views, the whole sign-off run of each level with its figures recorded, and the project's checks of both |
| `make release-check` | sign-off's release bars on the ECO level, against the committed record |
| `make model` | the Murphi protocol models (outside CI) |

`.ci/run` runs the test command, the bad inputs of the route check, the
flow at full size through detailed routing and the ECO stage, the route
check, the equivalence proof of the routed netlist and its bad inputs,
the scan shift simulation, the hand-off views with their checks and bad
inputs, the early sign-off run and the floorplan check, and then at the
ECO level the ECO stage, its route check, its equivalence proof,
sign-off's bench, coverage and mutants and its early run. On a fresh
clone of eab5d0d with THREADS=8 and an empty HOME it passed all 18 steps
in 32 minutes (test 69 s, flow 358 s, ECO stage 53 s, views and their
checks 362 s, equivalence 81 s and its bad inputs 72 s, scan shift
273 s, early run 141 s, logic ECO stage 36 s, its route check 7 s, its
equivalence 79 s, its bench, coverage and mutants 199 s and its early
run 205 s). On a fresh clone of 47e590f, the release candidate, with
THREADS=6 beside the release runs, it passed all 18 steps in 40
minutes. build/ may be a link to a cache folder; every result rebuilds
from the committed files.

## Known weaknesses

- The lnk_tx window is not met at either released level: at SS hold
  misses by 9.2 ps and at FF setup by 12.1 ps (logic-01). Run swap-01,
  with falling-edge lnk_tx registers, tx_clk not inverted and the
  output stage balanced, meets it in sign-off's slack, least +6.1 ps
  (FF setup), and has not had a whole sign-off run. The 5% derates on the
  unshared register branch and tx_clk chain, the root's rise-to-fall
  offset and the output registers' spread take more than the window
  (run records on the transmit clock branch and on the regional gate
  copies).
- The frozen level fails the bench runs stale_train, window_edge and
  restart_wait by design, so its coverage and mutants are not measured;
  the ECO level measures them (98.9% of lines, 97.4% of branches, 30 of
  30 drawn mutants and 19 of 20 control mutants caught).
- Control mutant 91 of the ECO level (the inbound slice's ahead term
  stuck at 0) survives. No reachable state sets it, by the argument of
  irlc Verification section 10.6, which sign-off's proof could not
  finish; it rests on reasoning alone.
- The quiet time rests on a bound of two cycles on the boundary wire
  and forwarded clock delay beyond half a period (specification 7.8),
  which was assumed and not measured.
- The three flops of the quiet time are not on a scan chain. They are
  set by the core reset and by a link restart and read by no chain.
- The ECO stage gave 172 cells on paths short of SS setup a faster
  threshold voltage, hold buffers among them; FF hold still meets in
  both modes (+6.3 ps func, +4.6 ps shift, logic-01).
- The equivalence proof of the routed netlist takes each copy of a
  regional gate to power up like its gate. That holds from the first
  low phase of core_clk, inside the 8-cycle rst_n, but the proof does
  not cover the state before it. In its second step a difference ends
  as no answer naming the register that differs, not as a trace.
- Sign-off's equiv check leaves 17 syndrome registers of the ECO level
  undecided (pending row starting 'tool:'); the project's two-step
  proof stands in. Its rtl check rests 243 compare points of the same
  syndrome bits on 20,000 random cycles rather than a proof.
- Scan chains are stitched at placement, before the clock stage copies
  the regional gates, so links between two copies of one gate have no
  lockup latch. The shift simulation runs them at zero skew, and only
  sign-off's shift-mode hold checks cover the skew between copies.
- The port paths' reference register is chosen at the mean clock
  arrival when the constraints are read, so any change of the clock
  tree can move their slack by some 20 ps. The ECO stages measure them
  one corner a session after their last change.
- The route stages repair hold with both corners loaded and leave more
  delay cells on the fabric inputs than FF alone needs (4,016 cells in
  route-09, not counted since). The ECO stage gives delay back only
  where SS setup is short.
- The bench runs of the ECO's rules judge the block from its ports and
  sideband, at one mirror clock phase and the shortest reset; the
  checks that they leave loose are listed in irlc Verification,
  section 10.
- A two-state bench start from random register values can fire an
  assertion at time zero when the reset register starts low; sign-off
  starts from all ones and does not see it.
- Sign-off's DRC deck checks a sample of the die's 372 windows a run;
  the release record gives the windows checked with two more draws.
- The scan shift simulation is two-state; the lockup latches of the
  rx_clk and apb_clk chains rest on timing analysis.
- The Liberty views leave the 5% derate out of the clock-to-output arcs
  and drop the exceptions that use -to or -through (integration notes,
  section 3.5).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| macros/ | the project's model of the SRAM macro |
| tb/, model/ | testbench, behavioural mirror and reference model, Murphi models |
| tests/ | unit testbenches, bad inputs of the project's checks |
| constraints/ | SDC of the functional and shift modes |
| flow/, tools/ | layout flow, tool names, synthesis and equivalence scripts |
| scripts/ | floorplan, route, clock, SLVT, utilization, views and scan checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs, sign-off figures and run records |
| doc/ | specification, interface, integration notes, review, verification |
