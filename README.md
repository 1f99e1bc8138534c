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

![Routed layout, run route-05](runs/route-05.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review
findings and their covers in [doc/design_review.rst](doc/design_review.rst)
and the testbench and the project's checks in
[doc/verification.rst](doc/verification.rst). The runs are in
[runs/](runs/runs.csv), with a record of each run that decided something.

## Status

The design is **not signed off**. It has been taken at full size from
RTL through synthesis, scan, clock trees, routing and GDS, and the whole
sign-off command has run on it in both modes. The last whole run (route-05) passed 26 checks, including DRC, LVS, routing, IR drop, power, equivalence, gate-level simulation and clocks, and failed two: the lnk_tx output window against tx_clk (listed as pending) and the APB held-input crossings, whose configuration was corrected afterwards and then passed in an ``--only crossings`` run on the same layout (runs/signoff-route-05.txt). Every miss
stands in [signoff/pending](signoff/pending) with its figure and reason.

**RTL freeze** is declared at commit 27a25ad (the last RTL change, which
moved the monitor's per-channel counts behind the slice gates for the
gated share). Any later RTL change needs a reason from a report, a
review finding or a failing test, named in its commit.

The figures below come from the commit and run named in each row. Run
route-05 is the flow of commit 89c193f built from a clean worktree to
GDS, judged by ``signoff run signoff/irlc.toml --record`` (whole, both
modes) and by ``make checks``. Timing figures rest on the SRAM's
typical-only Liberty view (derated by 10%) and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Outbound and inbound throughput | >= 1,500 Gb/s | 1,505.9 Gb/s each way | RTL 27a25ad, route-05 (bench) |
| Outbound, inbound latency | <= 6, <= 10 cycles | 4, 8 cycles (fixed) | route-05 (bench) |
| Channel change | <= 400 cycles | 68 cycles (99 at most) | route-05 (bench) |
| Line, branch coverage | >= 90% | 98.9%, 97.1% | route-05 |
| Setup slack, func SS / TT / FF | >= 0 | -48.3 / -37.4 / -27.9 ps (lnk_tx outputs; all other ends met) | 89c193f, route-05 |
| Hold slack, func SS / TT / FF | >= 0 | -37.9 (lnk_tx) / +10.4 / +8.9 ps | route-05 |
| Setup slack, shift SS / TT / FF | >= 0 | +598.7 / +627.7 / +638.0 ps | route-05 |
| Hold slack, shift SS / TT / FF | >= 0 | +26.0 / +12.5 / +4.5 ps | route-05 |
| core_clk insertion at SS | <= 380 ps | mean 377.6 ps, latest pin 411.6 ps | route-05, clock report |
| core_clk insertion at FF | | mean 250.2 ps, latest pin 275.4 ps | route-05, clock report |
| core_clk skew, SS / FF | <= 60 ps | 50.3 / 45.5 ps after the ECO stage, 112.7 / 83.5 ps before it | eco-01 on the route of 670d93b, clock report |
| rx_clk at capture, SS | <= 185 ps | 209.7 ps, skew 18.7 ps | route-05, clock report |
| Regional gates, gated share | >= 16, >= 85% | 32 gates, 86.6% | route-05, clock report of the final netlist |
| SLVT share | <= 32% | 1.6% of cells | route-05, make checks |
| Static IR drop | <= 3% | 1.93% VDD, 2.34% VSS | route-05 |
| Power at TT (estimate) | | 412 mW, 296 mW of it in the SRAMs' Liberty | route-05 |
| Router and deck DRC violations | 0 | 0 and 0 (antenna: the kit has no rules) | route-05 |
| LVS | pass | pass (SRAMs as LEF pins) | route-05 |
| Die, core | | 116.856 x 303.21 um (35,432 um2), core 34,529 um2 | route-05 |
| Utilization | <= 70% | 67.0% (cells, taps, SRAMs) | route-05 |
| Placed cells | about 85,000 | 106,153 (76,100 synthesized) | route-05 |
| Scan | 16 chains | 16 chains of 1,106 to 1,182 flops, all shift | route-05, make scan-shift-final |
| Equivalence, routed netlist and RTL | proved | proved with scan_en low | route-05, make equiv-route |

## Closed and open

Closed: the specification, interface and review table; the RTL at full
size (N = 8), frozen; the testbench with its behavioural mirror, line
and branch coverage and mutants, all in CI; synthesis, floorplan, scan
chains (16, ordered by clock region with a lockup latch at each of the
53 region changes, shifted in simulation), designed
clock trunks with regional gates, global and detailed routing with no
router violation, the GDS; the route check, the equivalence proof of
the routed netlist against the RTL, the scan shift simulation and the
early sign-off run in CI; the gated share (86.6%), the SLVT share and
utilization; sign-off's DRC, LVS, routing, grid, placement, macros,
clocks, electrical, constraint and gate-level simulation checks.

Open: the rows of signoff/pending (the lnk_tx output window against
tx_clk, core_clk insertion at the latest pin, rx_clk insertion at the
capture registers) and the section "Known weaknesses" below.

## Building and testing

The tools are named only in [tools/](tools/README.rst), which says which
tool runs each step. The project needs the installed sign-off command
`signoff`, which judges what the flow builds.

| Command | What it does |
|---|---|
| `make test` | sign-off lock, design, bench, coverage and mutants checks (the test command) |
| `make synth floorplan place cts` | synthesis, floorplan with power grid and scan flops, placement with scan chains, clock trees |
| `make route` | global routing, shift-mode hold repair with both modes loaded, detailed routing |
| `make eco` | ECO stage on the routed database: early SRAM clock pins padded, hold at their inputs repaired |
| `make final` | final DEF, netlists, SDC and the GDS merged with KLayout, from the ECO stage |
| `make check-route` | constraints, macros, supply, wiring, router violations and slack of the ECO stage |
| `make equiv-route` | equivalence of the routed netlist with the RTL, scan held off |
| `make scan-shift`, `make scan-shift-final` | shift through every scan chain of the placed or routed netlist |
| `make checks` | clock report of the routed database, SLVT share, utilization, four-state reset simulation |
| `make clock-handoff RUN=name` | hand-off clock report of the routed database against its targets, written to scripts/clock_handoff.rst |
| `make check-clocks-bad` | the clock judge on bad inputs made from the last clock check |
| `make early`, `make check-floorplan` | early sign-off run and floorplan and scan targets on the placed design |
| `make signoff` | the level from a clean checkout to GDS, the whole sign-off run and the project's checks |
| `make model` | the Murphi protocol models (outside CI) |

`.ci/run` runs the test command, the bad inputs of the route check, the
flow at full size through detailed routing and the ECO stage, the route
check, the equivalence proof of the routed netlist, the scan shift
simulation, the early sign-off run and the floorplan check. On a fresh clone of
4393c2e it passed every step in about 18 minutes (test 206 s, flow
392 s, equivalence 123 s, scan shift 203 s, early run 149 s). build/
may be a link to a cache folder; every result rebuilds from the
committed files.

## Known weaknesses

- The lnk_tx output window cannot be met at SS with any tx_clk chain
  of the kit's cells on this layout: setup and hold slack together are
  about -30 ps there (runs/14_tx_window.rst).
- The ECO stage pads early SRAM clock pins at SS. A pin whose lead comes
  mostly from wire stays early at FF (18.8 ps at one SRAM in eco-01),
  and SRAM pins that arrive late are not changed
  (run record SRAM clock pins padded on the routed database).
- The APB address, data and direction crossings are of the scheme
  "other" at sign-off, taken on their reason, and the testbench checks
  in every access that the bus holds them until pready. Timed on
  apb_clk they pass the crossing check as qualified, but their bound
  then exceeds the 0.68 ns limit on maximum delays, because they reach
  core_clk with no apb_clk register (run record APB held inputs).
- The protocol models' last run on the committed files and the
  moved-frame restart rule (reached only by the bench's restart_odd
  run) are as listed in doc/verification.rst.
- Four mutants survive (doc/verification.rst); the RTL's assertions
  fire at the first clock edge of a four-state start, before reset
  settles, so the reset simulation turns them on only after reset.
- Two-state scan simulation without cell delays, in which half of the
  regional gates are 100 ps late and the rx_clk and apb_clk trees have
  no skew, so the lockup latches there rest on timing analysis.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| macros/ | the project's model of the SRAM macro |
| tb/, model/ | testbench, behavioural mirror and reference model, Murphi models |
| tests/ | unit testbenches, bad inputs of the project's checks |
| constraints/ | SDC of the functional and shift modes |
| flow/, tools/ | layout flow, tool names, synthesis and equivalence scripts |
| scripts/ | floorplan, route, clock, SLVT, utilization and scan checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs, sign-off figures and run records |
| doc/ | specification, interface, review, verification |
