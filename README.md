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

![Placed layout, run place-06](runs/place-06.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review
findings and their covers in [doc/design_review.rst](doc/design_review.rst)
and the testbench in [doc/verification.rst](doc/verification.rst).

## Status

The design is **not signed off**. It has been synthesized and placed at
full size, and a first clock tree has been built (runs/12_clock_tree.rst,
with its misses in signoff/pending). Routing, the GDS and the whole
sign-off run have not been done. Figures below come from the commit and run named in
each row.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Outbound throughput | >= 1,500 Gb/s | 1,505.9 Gb/s | d0b2321, `make test` (bench workload) |
| Inbound throughput | >= 1,500 Gb/s | 1,505.9 Gb/s | d0b2321, `make test` (bench workload) |
| Outbound latency | <= 6 cycles | 4 cycles | d0b2321, `make test` (bench workload) |
| Inbound latency | <= 10 cycles, fixed | 8 cycles, fixed | d0b2321, `make test` (bench workload) |
| Channel change | <= 400 cycles | 68 cycles (bench figure) | d0b2321, `make test` (bench changes) |
| Placed setup WNS at SS, ideal clocks | about -34 ps | +29.7 ps | RTL 3d80ad1, flow 31e4fe3, place-12 |
| Placed cells | about 85,000 | 89,114 | place-12 |
| Utilization at the floorplan | 60% | 59.3% | place-12 |
| Global route overflow | 0 | 0 | place-12 |
| core_clk insertion, skew | <= 380 ps, <= 60 ps | 420.6 ps latest, 52.1 ps at SS, estimated wires | flow b697df0, cts-03 |
| rx_clk skew | <= 60 ps | 15.2 ps (insertion 202.9 ps) | cts-03 |
| Regional gates, gated share | >= 16, >= 85% | 32 gates, 82.7% | cts-03 |
| SLVT share | <= 32% | 0% (RVT and LVT only) | place-12 |
| Static IR drop | <= 3% | not run | |

All timing figures rest on the SRAM's typical-only Liberty view and
are estimates.

## Closed and open

Closed: the specification, interface and review table; the whole RTL
at full size (N = 8); the testbench with its behavioural mirror, passing
as sign-off runs it; mutants in CI; constraints of both modes; the
floorplan, power grid and placement at full size with placed timing met
at SS; the choice of N (runs/10_channel_count.rst).

Open: see signoff/pending and the section "Known weaknesses" below.
Scan stitching, the clock trees, routing, the GDS, the whole sign-off
run, the clock report, the SLVT, scan shift and four-state scripts,
coverage and the RTL freeze are the next milestone's work.

## Building and testing

The tools are named only in [tools/](tools/README.rst), which says which
tool runs each step. The project needs the installed sign-off command
`signoff`, which judges what the flow builds.

| Command | What it does |
|---|---|
| `make test` | sign-off lock, design, bench and mutants checks (the test command) |
| `make synth floorplan place` | synthesis, floorplan with power grid and scan flops, placement |
| `make early` | early sign-off run on the placed DEF |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make model` | the Murphi protocol models (outside CI) |

`.ci/run` runs the test command, the flow through placement, the early
sign-off run and the floorplan check. build/ may be a link to a cache
folder; every result rebuilds from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| macros/ | the project's model of the SRAM macro |
| tb/, model/ | testbench, behavioural mirror and reference model, Murphi models |
| tests/ | unit testbenches, project test inputs |
| constraints/ | SDC of the functional and shift modes |
| flow/, tools/ | layout flow, tool names and synthesis script |
| scripts/ | floorplan and scan check |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs and their records |
| doc/ | specification, interface, review, verification |
