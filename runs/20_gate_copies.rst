.. ----------------------------------------------------------------------
.. 20_gate_copies.rst   regional gates copied by place, and the layout route-10
.. ----------------------------------------------------------------------

Regional gates copied by place, and the layout route-10
=======================================================

1 Cause
-------

route-09 missed the core_clk insertion target: 434.8 ps at the latest
pin at SS against 380 ps (mean 404.5 ps). The clock report of its
routed database, and a trace of the clock path to the latest pin of
each region, gave the cause:

- Every regional gate drove 32 to 36 registers in the south band, 200
  to 270 um from the gate for channels 4 to 7: the monitor's counts and
  occupancies of the slice regions and the receive lanes' error counts,
  which the placer puts beside the register file that reads them. The
  tree builder then pulled its upper levels toward the band; the tree of
  g_ch[4].u_cg_ob.u_icg was five buffers deep below the gate, with its
  second level 50 um south of the flops that it served.
- The other registers of a region spread over 40 to 160 um of the
  block's height (nine in ten of them), the transmit lanes' the most.
- The regional gates were RVT ICGx2 cells, 30 ps from CLK to GCLK at SS,
  and 61 ps where a gate drove its SRAMs' buffers as well.
- Every branch is padded to the slowest, so the deepest region set the
  insertion of all: unpadded, the branches' means spread over 184 ps in
  the clock stage of route-09.

2 Structure
-----------

The clock stage (flow/clock.tcl) now splits each region by place:

- A region's registers in the south band and those above it are grouped
  apart. Each set starts as one group at its median. While a register
  lies more than 40 um from its group's median, or a group holds more
  than 50 registers, the register farthest out (in the largest group,
  for size) seeds one more group, and the groups are formed again by
  k-means on the median, up to 16 groups a set. A group of fewer than 4
  registers joins the nearest group.
- The largest group keeps the gate and its enable flop. Every other
  group gets a copy of the gate at its median: the same cell, on the
  gate's enable net and test pin. A region keeps one enable and one
  enable flop, so every copy opens and closes with its gate.
- The rest of each transmit lane (all but its 137 output registers,
  which keep the lane's gate at the transmit tree) is grouped the same
  way, on copies of the lane's gate fed from the core_clk taps.
- Ungated registers of the band and of each stripe are grouped the same
  way, each group on a BUFx16f at its median, in place of one buffer a
  stripe and four across the band.
- Gates and copies are ICGx2 SLVT cells.
- A third binary tree, at x = 20 um along the outbound slices' column,
  joins the trees at the centre line and at x = 100 um, so that every
  gate, copy and ungated buffer takes a tap within about a sixth of the
  block's width. The band's groups take the taps of stripe 0.
- A copy's test pin, and the test pins of each gate and its enable flop
  once they have moved, join the last net of the scan_en tree nearest
  to them.

The tree builder still builds the tree below each gate, copy and
ungated buffer, and the padding, SRAM and ECO steps treat each copy as a
branch of its own.

3 Trials at placement
---------------------

Each trial ran the clock stage on the placement of the flow after
b1468a9 and the project's clock report on placement wires at SS
(``make clock-report``). Skew is over all 13,037 core_clk pins. The
route-09 row is the tree builder's trial figure in the run record on
the one-corner ECO sessions.

========  ===================================================  ===========  ===========  ===========  =======
Run       Change                                               Mean (ps)    Latest (ps)  Skew (ps)    Gates
========  ===================================================  ===========  ===========  ===========  =======
route-09  Tree builder below each gate                         383.5        407.5        not read     32
cts-11    Copies: band apart, nine in ten within 30 um, RVT    329.0        366.6        51.2         204
cts-12    SLVT gates, third tree, 40 um, at most 100 a group   322.7        347.0        38.1         255
cts-13    Every register within reach, farthest seeds          304.7        328.8        38.3         262
cts-14    Ungated registers by place; band on stripe 0 taps    298.7        324.9        40.4         262
cts-15    At most 50 registers a group                         293.8        314.3        30.2         331
cts-16    Leaf buffers by place below every root (not kept)    312.2        338.0        39.1         331
========  ===================================================  ===========  ===========  ===========  =======

In cts-13 the slowest unpadded branches were copies whose groups held a
few registers far from the rest: the tree builder gave them a level of
their own. Seeding a new group at the farthest register removed them.
cts-16 put every group on leaf buffers by place in place of the tree
builder, so that every branch was equally deep; the roots then drove up
to 32 leaves over long wires, the means spread over 117 ps before
padding, and the trial was not kept (branch clone-leaves).

4 First routed trial, eco-05
----------------------------

The flow of cts-15, with groups of fewer than 4 registers merged (a
lone lockup latch had formed a group, and the ECO stage stopped on a
copy with no register below it), was routed and taken through the ECO
stage. Its clock report met insertion (346.6 ps at the latest pin at SS,
mean 321.3 ps) and skew (42.4 ps at SS, 30.6 ps at FF). ``signoff run
--only slack,electrical,clocks`` failed ``electrical``: the copies'
test pins were on their gates' scan_en nets, which then reached across
each region (553 SE pins over the 320 ps slew limit, worst 748 ps at
SS). The copies' test pins now join the nearest scan_en net (section 2).

The shift mode's hold repair on global routes kept 20 ps in hand; on the
copied structure it added 7,080 cells, against 5,665 in route-09. With 8
ps in hand it added 3,572, and the ECO stage repairs the rest at FF in
each mode. The same trial showed that the ECO stage's setup recovery
looked an output port up as a pin (fab_out_data[402]) and stopped; it
now looks ends up as pins or ports.

5 route-10
----------

route-10 is the flow of commit 12f7ac5 built from a clean checkout in
the main work tree (RTL 27a25ad), with 8 threads. Its build of the
placement and of every later stage matched that of eco-05's flow with
the fixes of section 4, cell for cell. The table compares its clock
report (``make clock-handoff RUN=route-10``) and whole sign-off run
(``signoff run signoff/irlc.toml --record``, 50 minutes) with route-09.

==========================================  ========================  ========================
Figure                                      route-09                  route-10
==========================================  ========================  ========================
core_clk insertion at SS, latest / mean     434.8 / 404.5 ps          351.8 / 323.6 ps
core_clk skew, SS / FF                      57.3 / 44.7 ps            47.4 / 30.8 ps
rx_clk at the capture registers, SS         175.8 ps, skew 6.0        175.3 ps, skew 6.4
Gates (regions)                             32 (32)                   357 (32)
Least enable setup (SS) / hold (FF)         177.6 / 119.2 ps          58.2 / 59.2 ps
Func setup SS / TT / FF, but lnk_tx         +13.0 / +130.1 / +187.3   +10.4 / +133.6 / +195.2
Func hold SS / TT / FF, but lnk_tx          +49.9 / +32.2 / +9.2      +24.3 / +14.6 / +6.9
Shift hold SS / TT / FF                     +49.9 / +31.5 / +9.2      +24.3 / +14.6 / +6.9
lnk_tx SS setup / SS hold                   -6.2 / -18.5 ps           -3.1 / -10.8 ps
lnk_tx TT / FF setup                        -17.2 / -20.4 ps          -11.7 / -17.6 ps
Port-register skew, core_clk / rx_clk (SS)  29.1 / 22.2 ps            15.0 / 21.0 ps
Static IR drop, VDD / VSS                   2.12 / 2.55%              2.10 / 2.22%
Power at TT (estimate)                      419.1 mW                  422.7 mW
Placed cells, without taps                  105,811                   106,432
Verdict                                     OPEN, slack               OPEN, slack
==========================================  ========================  ========================

Both whole runs passed 27 checks and left only ``slack`` open, on the
four lnk_tx rows of the pending list. The sum of the lnk_tx setup and
hold slack at SS rose from -24.7 to -13.9 ps; the window stays a listed
miss (run record on the transmit clock branch). The hand-off clock
report meets every target but the lnk_tx window.

The census (``make cell-census``) counts the saved stages of route-10,
taps included in the total.

======================  ==========  ==========  ==========  ==========  ==========
Cells                   3_place     4_cts       5_1_grt     5_1_shift   5_3_eco
======================  ==========  ==========  ==========  ==========  ==========
Synthesized logic       75,502      75,413      75,365      75,365      75,365
Port buffers            4,377       4,376       4,376       4,376       4,376
Repair                  9,326       9,841       11,662      11,662      11,662
scan_en tree            1,211       1,211       1,211       1,211       1,211
Lockup latches          53          53          53          53          53
Clock trees             0           3,048       3,048       3,048       3,056
Gate copies             0           325         325         325         325
lnk_tx stage            0           43          43          43          43
Hold delay              9           3,826       6,184       9,774       10,341
Taps                    9,149       9,149       9,149       9,149       9,149
Total                   99,627      107,285     111,416     115,006     115,581
======================  ==========  ==========  ==========  ==========  ==========

The copies, the trees below them and the branch pads add 1,675 cells to
route-09's clock trees; hold delay fell by 1,806 cells, since the shift
mode keeps 8 ps in hand on global routes and the ECO stage added 567
delay cells at FF in the shift mode.

The ``drc`` check ran its deck on 75 of the die's 372 windows and judged
no rule beyond the 15 that stock blocks break too; it gives that as the
reason for leaving their 72,590 markers unjudged. The table counts them
by rule in route-10.

=============  ========  =============  ========  =============  ========
Rule           Markers   Rule           Markers   Rule           Markers
=============  ========  =============  ========  =============  ========
V7.M8.AUX.2    18,507    M1.S.2         4,451     LIG.LISD.S.7   36
V5.M6.AUX.2    17,239    V2.M3.AUX.2    4,002     M4.S.3         31
V4.M5.AUX.2    12,155    M4.S.5         3,461     M4.S.4         19
V6.M7.AUX.2    6,742     M5.S.5         1,350     V1.S.4         10
LIG.S.4-5      4,468     V0.S.1         113       LIG.SDT.S.8    6
=============  ========  =============  ========  =============  ========

6 Project checks
----------------

On route-10 the route check, the views and their read-back check, and
the scan shift of the routed netlist passed (16 of 16 chains, with 16
of the 32 regional gates late by 100 ps, each with its copies: 215 of
the 357 gates). A bypassed lockup latch failed on its chain alone,
both on the placed netlist (``make scan-shift-lockup-bad``) and, run by
hand with the same option, on the routed netlist with its copies (chain
0, 284 mismatches, the other 15 chains passing). The clock report's bad
inputs first failed on the judge itself: with the new gates column, the row of a missing
region was one cell short and the hand-off table lost its result
column. The judge was mended (d550ba0), and the bad inputs then failed
as they must.

The project's equivalence proof of the routed netlist against the RTL
(``make equiv-route``) gave no answer within its 600 s budget, where
route-09 took 74 s. Nine changes of the proof's job, each run by hand
on the same netlist for up to 27 minutes, gave no proof either: a
longer budget, copied gates allowed, gates read as enables, the
synthesis stages as hints, a reset of four cycles, a comparison after
a few settling cycles, and the synthesized netlist as golden in three
ways (Tools, section 4).

The first difference that the run with hints named was the write clock
of g_ch[7].u_ib_slice.u_hold.u_ram_lo, whose SRAM hangs on a copy. Each
copy holds a latch of its own, which can power up unlike its gate's,
and no run found a relation between those latches and the golden's
gate. Sign-off's ``equiv`` check (final netlist against the synthesized
one, clock gates proved as enables) and its ``rtl`` check passed on the
same layout. The CI run on a fresh clone of 12f7ac5 failed on that
step alone.

The proof is now made in two steps (Tools, section 4; irlc
Verification, section 12). The placed netlist of route-10, which holds
one gate a region, is proved against the RTL as before (63 s). The
routed netlist is then proved against the placed one register by
register, each copy paired with the gate whose clock, enable and test
enable it takes through buffers (2 s); ``make equiv-route`` took 94 s
for both, and the final netlist was proved the same way. That step
takes each copy to power up like its gate, which holds from the first
low phase of core_clk, well inside the 8-cycle rst_n. A changed gate
and a copy moved to another region's enable both fail that step, with
the register whose data or clock differs named. The pending row
layout_equivalence was removed.

7 Not checked
-------------

The shift simulation runs every link between two copies of one gate at
zero skew; only sign-off's shift-mode hold checks cover them. The SS
setup margin of the flow's last stage is 0.6 ps (sign-off +10.4 ps).
The placement trials cts-11 to cts-15 were not routed.
