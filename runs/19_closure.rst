.. ----------------------------------------------------------------------
.. 19_closure.rst   one-corner ECO sessions and the closure layouts route-08 and route-09
.. ----------------------------------------------------------------------

One-corner ECO sessions and the closure layouts route-08 and route-09
=====================================================================

1 Cause
-------

The route stages repair hold with both corners loaded. The ports of the
fabric, APB and scan interfaces are timed from the register whose clock
arrives nearest the mean core_clk arrival, and that register is chosen
when the SDC is read. With one corner loaded it sits at that corner's
mean, as in sign-off. With both loaded one register serves both corners,
and at FF it stood 28 ps after the FF mean. The port paths' FF hold
therefore read too good in the flow, and their SS setup shifted the same
way.

Run eco-02 took the routed database of 6d75dca into an ECO stage that
times one corner and one mode a session. FF alone read a hold WNS of
-13.9 ps, where the route stage had read +14.6 ps for the same end:

::

    end    -13.9 u_apb.group_data_q[192]$_DFFE_PP_/SI    from scan_in[1]
    end     -8.5 g_ch[6].u_ob_slice.o1_data[14]$_DFF_P_/D from fab_in_data[782]
    reference pin at FF: 238.6 ps with FF alone, 267.1 ps with both corners

Sixteen ends were chain heads (the first flop of each scan chain, in the
band), whose SS setup from scan_in had 3.0 to 5.6 ps. Over 7 core
periods the functional scan inputs left 260 ps inside the block, less
than the band's offset from the reference pin at both corners, the
derates and the FF hold delay at 2.5 times its FF value. No delay cell
served both checks.

2 Fixes
-------

- The functional mode times the scan ports over 8 core periods (5.44
  ns) with hold at the launch edge (commit ae0462a). The 4.5 ns budget
  is unchanged, and the testbench's check that scan_en stays low in
  every functional run still covers the multicycle.
- The ECO stage (flow/eco.tcl) runs one corner and one mode a session.
  FF measures each clock branch. SS pads early branches and SRAM clock
  pins and routes them. A fresh SS session then writes each end's setup
  slack, since the padding moves the mean arrival and so the reference
  register. FF repairs hold in each mode, in rounds that each end routed
  and extracted. The other sessions report slack at SS, TT and FF in
  both modes.
- Before the FF hold repair, every functional end with less than 10 ps
  of SS setup gives back delay cells on its FF path. Each cell is first
  swapped to its SLVT twin, whose delay grows 1.65 times from FF to SS
  against 1.9 to 2.0 times in RVT (the kit's Liberty at its middle
  point), then made smaller, while FF hold keeps 8 ps. At 5_route, 864
  ends missed SS setup by up to 25.0 ps, all of them fabric inputs that
  the route stages had given three to five delay cells. The end
  g_ch[7].u_ob_slice.o1_data[33] carried 291 ps of delay cells at SS and
  had 57.6 ps of FF hold with FF alone.
- Hold cells are placed only where twice and a half their FF delay fits
  the end's SS setup slack.

3 Branch padding
----------------

Run eco-04 let branches take pads until skew was within 48 ps. One pad
at the transmit root moved the mean arrival, sign-off's reference
register changed, and SS setup after padding read -44.6 ps on the
fabric inputs. The recovery left 150 ends short and an FF hold of -7.8
ps at g_ch[6].u_ob_slice.o1_data[101] after routing. The aim is now 58
ps, and route-08 needs no branch pad (57.2 ps at SS before the stage).
SRAMs are padded only where one buffer keeps their latest pin under the
region's mean and under the latest pin of the block, since the buffer
alone adds 17 to 36 ps. In route-08 no SRAM qualified, and 13 SRAM clock
pins stay 10 to 14 ps before their region's mean.

4 Figures
---------

route-08 is the flow of commit 12735df built from a clean checkout in
the main work tree (RTL 27a25ad). The table gives the ECO stage's
one-corner figures and the clock report of the same database.

==============================  ===================  ===================  ===================
Figure (ps)                     eco-02               eco-03               route-08
==============================  ===================  ===================  ===================
Flow commit                     6d75dca              6052d66              12735df
Func setup SS / TT / FF         not run              +2.6/+118.2/+181.4   +3.8/+118.2/+184.2
Func hold SS / TT / FF          FF -13.9             +50.3/+29.4/+7.1     +50.3/+18.8/+13.1
Shift hold SS / TT / FF         not run              +50.3/+31.4/+7.1     +50.3/+31.4/+7.4
core_clk skew SS / FF           not read             61.5/44.6            57.3/44.7
core_clk latest pin at SS       not read             not read             434.8
==============================  ===================  ===================  ===================

Slack leaves out the lnk_tx ends, whose window the clock report and
sign-off judge. eco-03 wrote its SS setup slack in the padding session,
before the padding's new reference register, and its skew rose above
60 ps at SS because SRAM pads passed the latest pin; it was not kept.
Its whole sign-off run (not recorded) failed only on the lnk_tx rows of
``slack``.

5 Cells by stage
----------------

``make cell-census`` counted the saved stages of route-08. Taps are left
out of the flow's placed-cell count (105,802 after the ECO stage).

======================  ==========  ==========  ==========  ==========
Cells                   3_place     4_cts       5_1_grt     5_3_eco
======================  ==========  ==========  ==========  ==========
Synthesized logic       75,502      75,417      75,353      75,353
Port buffers            4,377       4,377       4,377       4,377
Repair                  9,326       9,479       10,911      10,911
scan_en tree            1,211       1,211       1,211       1,211
Lockup latches          53          53          53          53
Clock trees             0           1,706       1,706       1,706
lnk_tx stage            0           44          44          44
Hold delay              9           3,949       6,432       12,147
Taps                    9,149       9,149       9,149       9,149
======================  ==========  ==========  ==========  ==========

The shift stage adds 5,665 hold cells, and the route and ECO stages 50.
By the end each drives (following its chain of delay cells): fabric input
registers 4,016, scan inputs 1,892, lnk_rx capture registers 1,467, SRAM
inputs 1,305, other data pins 2,516 and branching nets 951. The lnk_rx
cells serve the shift mode, in which the capture registers take core_clk
through the test mux at the mean arrival and the inputs change at it;
the functional mode needs none since rx_clk reaches them in 156.8 ps.
The fabric inputs carry more than FF alone needs, since the route stages
judged their hold with both corners loaded; the ECO stage gives back
delay only where SS setup is short, so the count stays. Chains that
change clock region take a lockup latch (53) and no hold string.

6 Whole run route-08 and the capture registers
----------------------------------------------

The whole sign-off run of route-08 failed on ``clocks`` alone, beside
the pending lnk_tx rows of ``slack``:

::

    fail port_skew/func/SS/rx_clk: 0.037901 ns (at most 0.034),
         g_ch[3].u_rx_lane.capture[8]$_DFF_P_/CLK at 0.1539, mean 0.1918;
         755 of 1104 port registers over

The lnk_rx budget refers to the mean arrival of all rx_clk registers,
and the capture registers, on short leaves for their 185 ps insertion
budget, came 37.9 ps before it. A pad in the clock stage placed nothing,
since placement wires read the capture registers 20 ps later than the
routed ones (176.7 against 156.8 ps) and left no room under 185 ps. The
ECO stage therefore pads each stripe's capture buffer on routed wires:
34.7 ps early by the clock report's measure, one pad a stripe, with the
latest capture register kept 5 ps under 185 ps. The same change made
the shift mode's FF hold at one fabric input 0.8 ps, which its own
repair could not mend on the SS setup figures written before the
functional repair; a second SS setup session before the shift repair
mended it with one cell.

route-09 is that flow (commit 7c2fc13), built from a clean checkout in
the main work tree. Its ECO stage read func setup +3.8 / +118.2 /
+184.2 ps and hold +50.3 / +29.3 / +17.6 ps at SS / TT / FF, and shift
hold +46.1 / +30.4 / +6.3 ps. The capture registers now reach 175.8 ps
at SS (skew 6.0 ps), and 105,811 cells are placed (1,714 of them clock
tree). Its whole sign-off run said SIGNOFF OPEN: 27 checks passed, and
``slack`` is open on the four pending lnk_tx rows alone (excerpt
runs/signoff-route-09.txt).

==============================  ===================  ===================
Sign-off figure                 route-08             route-09
==============================  ===================  ===================
Func setup, least of SS/TT/FF   +13.0 at SS          +13.0 at SS
Func hold, least of SS/TT/FF    +7.8 at FF           +9.2 at FF
Shift hold, least               +5.2                 +9.2 at FF
lnk_tx setup SS / TT / FF       -6.2/-17.2/-20.4     -6.2/-17.2/-20.4
lnk_tx hold SS                  -18.5                -18.5
rx_clk port skew SS (at most    37.9, fail           22.2
34)
Verdict                         FAIL (clocks)        OPEN (slack)
==============================  ===================  ===================

The ``drc`` check ran its deck on 75 of the die's 372 windows and judged
no rule beyond the 15 that stock blocks break too; it gives that as the
reason for leaving their 71,549 markers unjudged. The table counts them
by rule in route-09.

=============  ========  =============  ========  =============  ========
Rule           Markers   Rule           Markers   Rule           Markers
=============  ========  =============  ========  =============  ========
V7.M8.AUX.2    18,507    M1.S.2         4,425     LIG.LISD.S.7   36
V5.M6.AUX.2    16,974    V2.M3.AUX.2    4,002     V0.S.1         25
V4.M5.AUX.2    12,155    M4.S.5         2,934     M4.S.4         20
V6.M7.AUX.2    6,742     M5.S.5         1,210     V1.S.4         10
LIG.S.4-5      4,465     M4.S.3         38        LIG.SDT.S.8    6
=============  ========  =============  ========  =============  ========

7 Regional trees by place (trial)
---------------------------------

core_clk insertion at the latest pin stays at 434.8 ps at SS, since
every branch is padded to the slowest, and the slowest are regions whose
tree the tree builder made five levels deep below the gate. A trial
clock stage grouped each region's registers by place (k-means, 24 a
group) on BUFx12f leaves, with BUFx16f drivers for more than eight
leaves, in place of the tree builder. On placement wires, with the
clock report's wire model at SS:

==============================  ===============  ===============
Figure (ps)                     Tree builder     Trees by place
==============================  ===============  ===============
core_clk insertion, mean        383.5            336.4
core_clk insertion, latest      407.5            457.0
core_clk spread                 38.4             149.7
lnk_tx setup / hold at SS       not read         -18.7 / -24.4
==============================  ===============  ===============

The mean fell by 47 ps, but driver nets spanned up to 319 um: the
monitor's counts of each slice stand behind the slice's gate and are
placed far from it, so their leaves hang at the end of long wires
(rx_lane 7 from 307.4 to 457.0 ps). The trial was not kept and not
routed. A gate's far registers would need their own buffered run at the
same depth as the near ones, which this trial did not build.

8 Not checked
-------------

The ECO stage's SS gain for a smaller delay cell is an estimate (twice
the FF delay given back); the fresh SS session measures the result.
Hold cells that FF alone does not need on fabric inputs with SS setup to
spare were not removed. TT is reported, not repaired.
