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

![Routed layout, run route-10](runs/route-10.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the notes for
chip integration in [doc/integration.rst](doc/integration.rst), the
review findings and their covers in
[doc/design_review.rst](doc/design_review.rst) and the testbench and the
project's checks in [doc/verification.rst](doc/verification.rst). The
runs are in [runs/](runs/runs.csv), with a record of each run that
decided something.

## Status

The design is **not signed off**. The last whole sign-off run,
route-10, says SIGNOFF OPEN: 27 checks passed and only `slack` is
open, on the four lnk_tx rows of the pending list. The lnk_tx output
window against tx_clk misses at SS, TT and FF after the redesign of
the transmit clock branch and two more attempts, and stands in
[signoff/pending](signoff/pending) with its figures and cause, as does
the conflict between the APB input budget and the locked limit on
maximum delays. The hand-off clock report of route-10 meets every
target but the lnk_tx window: core_clk insertion at the latest pin is
351.8 ps at SS against 380 ps, since each regional gate is now copied
by place (run record on the regional gate copies).

**Release 1.0** is commit b1468a9, with views and reports of route-09.
Later commits are not a release.

**RTL freeze** is declared at commit 27a25ad. The only later RTL change
qualifies the assertions by an unknown reset, and leaves the
synthesized netlist byte-identical.

The figures below come from the commit and run named in each row. Run
route-10 is the flow of commit 12f7ac5 built from a clean checkout to
GDS, through the ECO stage, judged at that commit by
`signoff run signoff/irlc.toml --record` (whole, both modes,
[runs/signoff-route-10.txt](runs/signoff-route-10.txt)) and by the
project's checks (`make clock-handoff`, `make check-route`,
`make scan-shift-final`, `make views-check`, `make equiv-route`).
All of those pass but the clock report, which fails on the lnk_tx
window at SS and FF, as the pending list holds until it is met. The
equivalence proof of route-10 was made at commit fc22192 on the same
database: the one-step proof of the routed netlist against the RTL gave
no answer once the regional gates were copied, and the proof now runs
in two steps, the placed netlist against the RTL and the routed netlist
against the placed one with each copy paired with its gate (irlc
Verification, section 12). Later commits change the cell census
script, the clock report's judge (a table column), the equivalence
scripts and their make targets, CI, documents, run records, the
generated clock report and the pending list only. Timing figures
rest on the SRAM's typical-only Liberty view (derated by 10%) and are
estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Outbound and inbound throughput | >= 1,500 Gb/s | 1,505.9 Gb/s each way | 12f7ac5, route-10 (bench) |
| Outbound, inbound latency | <= 6, <= 10 cycles | 4, 8 cycles (fixed) | route-10 (bench) |
| Channel change, own and mirror | <= 400 cycles | 68 and 58 cycles | route-10 (bench) |
| Line, branch coverage | >= 90% | 98.9%, 97.1% | route-10 |
| Mutants | caught | every drawn mutant caught | route-10 |
| Setup slack, func SS / TT / FF | >= 0 | lnk_tx outputs -3.1 / -11.7 / -17.6 ps; all other ends +10.4 / +133.6 / +195.2 ps | route-10 |
| Hold slack, func SS / TT / FF | >= 0 | lnk_tx outputs -10.8 ps at SS; all other ends +24.3 / +14.6 / +6.9 ps | route-10 |
| Setup slack, shift SS / TT / FF | >= 0 | +593.9 / +625.4 / +640.4 ps | route-10 |
| Hold slack, shift SS / TT / FF | >= 0 | +24.3 / +14.6 / +6.9 ps | route-10 |
| lnk_tx change after a tx_clk rise | 200 to 340 ps | 186.9 to 335.1 ps at SS, 261.5 to 344.2 ps at FF | route-10, clock report |
| core_clk insertion at SS | <= 380 ps | latest pin 351.8 ps, mean 323.6 ps | route-10, clock report |
| core_clk skew, SS / FF | <= 60 ps | 47.4 / 30.8 ps over all flops and SRAM clock pins | route-10, clock report |
| rx_clk at the capture registers, SS | <= 185 ps, skew <= 60 ps | 175.3 ps, skew 6.4 ps | route-10, clock report |
| Port-register skew to the mean arrival | <= 34 ps | core_clk 15.0 ps, rx_clk 21.0 ps (SS) | route-10 |
| Regional gates, gated share | >= 16, >= 85% | 32 regions on 357 gates with their copies by place, 86.6% | route-10, clock report of the final netlist |
| Enables | <= 2 gates, slack >= 0 | 0 cells from the enable flop; least slack 58.2 ps setup (SS), 59.2 ps hold (FF) | route-10, clock report |
| SLVT share | <= 32% | 6.3% of cells | route-10, make checks |
| Static IR drop | <= 3% | 2.10% VDD, 2.22% VSS | route-10 |
| Power at TT (estimate) | | 422.7 mW | route-10 |
| Router and deck DRC violations | 0 | 0 and 0 judged; 72,590 markers in 15 rules that stock blocks break too (run record on the regional gate copies, section 5) | route-10 |
| LVS | pass | pass (SRAMs as LEF pins) | route-10 |
| Die, core | <= 35,500 um2 | 116.856 x 303.21 um (35,432 um2), core 34,529 um2 | route-10 |
| Utilization | <= 70% | 68.3% (cells, taps, SRAMs) | route-10, make checks |
| Placed cells | about 85,000 | 106,432 (75,365 synthesized logic, 10,341 hold delay, 3,056 clock tree, 325 gate copies) | route-10, make cell-census |
| Scan | 16 chains | 16 chains of 1,106 to 1,182 flops and 53 lockup latches, all shift and match the chain description | route-10, make scan-shift-final |
| Equivalence, routed netlist and RTL | proved | proved in two steps, 63 s and 2 s; sign-off's equiv and rtl checks pass | fc22192 on route-10, make equiv-route |
| Hand-off views | read back | every view matches the database | route-10, make views-check |

## Closed and open

Closed: the specification, interface, review table and integration
notes; the RTL at full size (N = 8), frozen; the testbench with its
behavioural mirror, line and branch coverage and every drawn mutant
caught; synthesis, floorplan, scan chains (16, ordered by clock region
with a lockup latch at each of the 53 region changes, shifted in
simulation and compared with the chain description), designed clock
trunks with regional gates copied by place and a transmit tree of its
own, global and detailed routing with no router violation, the ECO
stage on the routed database, one corner and one mode a session; the
GDS and the hand-off views with their read-back checks; core_clk
insertion and skew, rx_clk insertion and skew at the capture
registers, the gated share and the enables; the SLVT share and
utilization; setup and hold in both modes at SS, TT and FF except the
lnk_tx outputs.

Open: the rows of signoff/pending (the lnk_tx output window against
tx_clk, and the APB held inputs' budget against the locked limit) and
the section "Known weaknesses" below.

## Integration requirement

tx_clk is core_clk inverted, so a duty-cycle error of core_clk at the
block's pin moves the lnk_tx change against tx_clk one for one. The
constraints take core_clk at 50%, and the duty-cycle error must be
counted in the link budget of each pair of copies (integration notes,
section 4.4).

## Building and testing

The tools are named only in [tools/](tools/README.rst), which says which
tool runs each step. The project needs the installed sign-off command
`signoff`, which judges what the flow builds.

| Command | What it does |
|---|---|
| `make test` | sign-off lock, design, bench, coverage and mutants checks (the test command) |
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
| `make signoff` | the level from a clean checkout to GDS, the whole sign-off run and the project's checks |
| `make model` | the Murphi protocol models (outside CI) |

`.ci/run` runs the test command, the bad inputs of the route check, the
flow at full size through detailed routing and the ECO stage, the route
check, the equivalence proof of the routed netlist and its bad inputs,
the scan shift simulation, the hand-off views with their checks and bad
inputs, the early sign-off run and the floorplan check. On a fresh clone
of 9005dd2 with THREADS=8 and an empty HOME it passed all 13 steps in
31 minutes (test 209 s, flow 516 s, ECO 128 s, views and their checks
414 s, equivalence 103 s and its bad inputs 82 s, scan shift 253 s,
early run 155 s). Later commits change documents, run records and the
pending list only. build/ may be a link to a cache folder; every result
rebuilds from the committed files.

## Known weaknesses

- The lnk_tx window is not met: the sum of setup and hold slack at SS
  is -13.9 ps in route-10 (-24.7 ps in route-09). The 5% derates on the
  unshared register branch and tx_clk chain, the root's rise-to-fall
  offset and the output registers' spread take more than the window
  (run records on the transmit clock branch and on the regional gate
  copies).
- The equivalence proof of the routed netlist takes each copy of a
  regional gate to power up like its gate. That holds from the first
  low phase of core_clk, inside the 8-cycle rst_n, but the proof does
  not cover the state before it. In its second step a difference ends
  as no answer naming the register that differs, not as a trace.
- Scan chains are stitched at placement, before the clock stage copies
  the regional gates, so links between two copies of one gate have no
  lockup latch. The shift simulation runs them at zero skew, and only
  sign-off's shift-mode hold checks cover the skew between copies.
- The flow's last stage reads 0.6 ps of SS setup at its worst end
  (g_ch[7].u_ib_slice.i4_data[51]); sign-off reads +10.4 ps on route-10.
- The port paths' reference register is chosen at the mean clock
  arrival when the constraints are read, so any change of the clock
  tree can move their slack by some 20 ps. The ECO stage measures them
  one corner a session after its last clock change.
- The route stages repair hold with both corners loaded and leave more
  delay cells on the fabric inputs than FF alone needs (4,016 cells in
  route-09, not counted in route-10). The ECO stage gives delay back
  only where SS setup is short.
- The APB address, data and direction crossings are of the scheme
  "other" at sign-off, taken on their reason, and the testbench checks
  in every access that the bus holds them until pready. Timed on
  apb_clk they pass the crossing check as qualified, but their bound
  then exceeds the locked 0.68 ns limit on maximum delays (pending row
  apb_held_inputs, run record APB held inputs).
- The protocol models show that a count difference of exactly half the
  range, taken as behind, can stall delivery at small size; the inbound
  slice treats a difference of 128 so, and whether the RTL can reach it
  is not shown (irlc Verification).
- The models' stale_train counterexample (a side that takes sideband
  messages sent before its own reset) has a fix, ignoring the sideband
  after a reset until the far side has seen it, that is in neither the
  specification nor the RTL (irlc Verification).
- A two-state bench start from random register values can fire an
  assertion at time zero when the reset register starts low; sign-off
  starts from all ones and does not see it.
- Sign-off's RTL-to-netlist check rests 243 of its 62,805 compare points
  (syndrome bits of the receive lanes) on 20,000 random cycles rather
  than a proof (route-10).
- Sign-off's DRC deck ran on 75 of the die's 372 windows, so the
  marker counts are those of that draw.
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
