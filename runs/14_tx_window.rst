.. ----------------------------------------------------------------------
.. 14_tx_window.rst   tx_clk chain against the lnk_tx window, cts-04 to cts-06
.. ----------------------------------------------------------------------

tx_clk chain against the lnk_tx window
======================================

1 Window
--------

Each lnk_tx output must change between 208 and 320 ps after a tx_clk
rise at the pins, which is the specification's window (200 to 340 ps)
less 8 ps of hold and 20 ps of setup uncertainty. Let C be the delay of
tx_clk from the output of the east tree root (east_tree_0_8) to the
tx_clk pin, and S that of the data, from the same point through a
transmit-lane gate, its tree, the output register, the inverter and the
port buffer. Setup then asks C - S of at least 20 ps and hold at most
132 ps, with the 5% derates on both sides. Setup and hold slack are
equal when the mean of early and late C exceeds that of S by 76 ps,
and this offset is the same at every corner.

Two things follow. A chain that scales between corners exactly as S
does gives C - S in proportion to the corner's delays, so it cannot
hold 76 ps at SS and at FF together. Only a delay that does not scale
with the corner (a wire's RC) would centre every corner at once. And
the sum of setup and hold slack does not depend on the chain at all,
apart from the derate on its own length. It is the 112 ps window less
the derates on C and S (about 10% of their unshared length) and the
spread of S over the 1,104 outputs, which is about 50 ps at SS: the
output register's QN falls in 95 ps into 1.7 fF and rises in 66 ps
into 0.3 fF, and the inverter and port buffer follow its slew.

The table gives that sum on the routed database, from the sign-off
slack check, for the three chains of section 3. It is negative at SS, so
no chain meets setup and hold there together on this layout.

===============  ==========  ==========  ==========
Corner           cts-04      cts-05      cts-06
===============  ==========  ==========  ==========
SS (ps)          -31.9       -22.4       -32.9
TT (ps)          +13.4       +17.7       +12.3
FF (ps)          +36.9       +36.6       +33.7
===============  ==========  ==========  ==========

2 Cells
-------

Each candidate cell was read from the kit's NLDM Liberty files of both
corners, at the input slew and load that it sees in the chain. The
table gives the delay as the mean of rise and fall, and its SS to FF
ratio. The clock gate's and the flop's figures are those of the
register branch, for comparison.

==========================  ==============  ========  ========  =======
Cell                        Slew, load      SS (ps)   FF (ps)   Ratio
==========================  ==============  ========  ========  =======
BUFx16f_ASAP7_75t_SL        10 ps, 2 fF     16.8      11.3      1.49
BUFx16f_ASAP7_75t_SL        10 ps, 40 fF    28.4      17.9      1.59
BUFx2_ASAP7_75t_SL          10 ps, 0.6 fF   16.0      10.0      1.60
BUFx2_ASAP7_75t_R           10 ps, 0.6 fF   24.9      13.4      1.86
HB1xp67_ASAP7_75t_L         15 ps, 16 fF    127.3     63.6      2.00
HB2xp67_ASAP7_75t_R         10 ps, 0.6 fF   45.0      22.3      2.02
BUFx6f_ASAP7_75t_L          20 ps, 16 fF    32.7      18.7      1.75
INVxp67_ASAP7_75t_R         12 ps, 0.9 fF   15.4      8.7       1.78
ICGx2_ASAP7_75t_R           10 ps, 2.3 fF   25.3      13.4      1.89
SDFHx1_ASAP7_75t_R (QN)     13 ps, 0.32 fF  69.9      34.4      2.03
==========================  ==============  ========  ========  =======

In the chain the corner's own slews widen the ratios. With the derates
taken out, the routed BUFx2 pads of ecc477a took 16.1 ps at SS and
8.7 ps at FF (1.85), and the HB1xp67 port buffer that repair had put on
tx_clk took 140 ps at SS and 63 ps at FF (2.2), with a 0.30 ns slew
into the pin. The clock
buffer is the cell of the kit whose delay scales least.

3 Runs
------

All three runs start from the same placed database, that of the route
of ecc477a. The clock stage now gives tx_clk the same port
buffer as the lnk_tx outputs (BUFx6f_ASAP7_75t_L, dont_touch), keeps
the forwarding inverter, and leaves the chain to flow/clock_tx.tcl.
That script builds the chain, times it at SS in its own session and at
FF in a second one on a copy of the database, and sets the counts
(section 4). Every chain cell and net is dont_touch, so that later
repair leaves the chain as it was measured.

cts-04 is the clock stage of ecc477a: 18 BUFx2_ASAP7_75t_SL pads,
centred at SS by setup and hold slack.

cts-05 (flow eddee13) held three kinds of stage: clock buffers that
each drove 40 um of clock wire, up and down beside the link column,
HB2xp67 delay cells and BUFx2 pads. The counts were solved so that
setup and hold slack be equal at SS and at FF. On placement wires each
wire stage took 26.0 ps at SS and 17.6 ps at FF (1.48), lower than any
cell, and the solution was 16 wire stages and no other. Routed, the
extraction gave each 40 um chain wire 1.7 to 2.2 fF, so a stage took
17.4 ps at SS and 10.4 ps at FF (1.67), and the chain came out 88 ps
short at every corner.

cts-06 (flow 1f6cf3e) stacks the chain's clock buffers beside
the inverter, so that placement and routed wires agree, and chooses
the counts whose least slack over setup and hold at SS and FF is the
largest, rather than centring each corner. It kept 21 clock buffers.

The table gives the lnk_tx output slack of each run. "Placement"
figures come from the one-corner sessions on estimated wires after the
clock stage, "routed" ones from the sign-off slack check (SS, TT and
FF, functional mode) on the final DEF of the same flow. Figures rest
on the SRAM's typical-only view.

===============================  ==============  ==============  ==============
Figure                           cts-04          cts-05          cts-06
===============================  ==============  ==============  ==============
Chain                            18 BUFx2        16 wire stages  21 BUFx16f
tx_clk port buffer               HB1xp67_L       BUFx6f_L        BUFx6f_L
Placement SS setup / hold (ps)   -16.2 / -34.9   -34.9 / -22.5   -30.3 / -23.6
Placement TT setup / hold (ps)   not run         -15.0 / +2.0    -26.1 / +18.4
Placement FF setup / hold (ps)   -45.4 / +64.9   -4.1 / +12.6    -23.2 / +36.8
Routed SS setup / hold (ps)      +2.4 / -34.3    -99.5 / +77.1   -10.1 / -22.8
Routed TT setup / hold (ps)      -19.1 / +32.5   -79.8 / +97.5   -12.9 / +25.2
Routed FF setup / hold (ps)      -31.3 / +68.2   -68.2 / +104.8  -12.5 / +46.2
Least routed slack (ps)          -34.3           -99.5           -22.8
===============================  ==============  ==============  ==============

4 Method
--------

flow/clock_tx.tcl starts from 16 clock buffers and one pad. Each round
builds the chain afresh, legalizes it, and reads at each corner the
setup and hold slack of the lnk_tx outputs and the mean delay of each
kind of stage (late arrival of the falling edge, which gives the tx_clk
rise). A chain longer by D ps at a corner adds D to its setup slack and
takes D from its hold slack, so the slacks of every count up to 40
buffers and 8 pads are foreseen, and the counts with the largest least
slack are built next. The rounds end when the counts stay, or after
four. The cts-06 log gives:

::

    clock tx: round 1, stages 16/1, SS setup -100.5 hold 55.4, FF setup -66.9 hold 86.4 ps
    clock tx: stage delays 19.7/18.2 ps at SS, 12.3/10.3 at FF
    clock tx: round 2, stages 19/2, SS setup -30.7 hold -23.6, FF setup -24.9 hold 38.4 ps
    clock tx: round 3, stages 21/0, SS setup -30.3 hold -23.6, FF setup -23.2 hold 36.8 ps
    clock tx: kept stages 21/0 (buffer/pad)

The method reads only the database and the libraries, and depends on no
count or place of this layout.

5 Misses and causes
-------------------

cts-06 is kept. Its least lnk_tx slack on the routed layout is
-22.8 ps (hold at SS, 1,052 of the 1,104 outputs), against -34.3 ps for
cts-04, and setup misses by 10.1 ps at SS, 12.9 ps at TT and 12.5 ps at
FF. The sign-off slack check reads, for cts-06:

::

    fail output_setup/func/SS: -0.010103 ns, g_ch[3].u_tx_lane.lnk_word[19]$_DFF_P_/QN to lnk_tx_data[430]; 134 of 2187 endpoints miss
    fail output_hold/func/SS: -0.022762 ns, g_ch[4].u_tx_lane.lnk_word[76]$_DFF_P_/QN to lnk_tx_data[624]; 1052 of 2187 endpoints miss
    fail output_setup/func/TT: -0.01286 ns, g_ch[1].u_tx_lane.lnk_word[83]$_DFF_P_/QN to lnk_tx_data[220]; 559 of 2187 endpoints miss
    fail output_setup/func/FF: -0.012534 ns, g_ch[1].u_tx_lane.lnk_word[123]$_DFF_P_/QN to lnk_tx_data[260]; 713 of 2187 endpoints miss

The window is not met, for two causes that no chain of the kit's cells
removes. At SS the sum of setup and hold slack is about -22 to -33 ps
(section 1), so setup and hold cannot both pass there. Its parts are
the derates on about 400 ps of register branch and as much tx_clk
chain, and about 50 ps of spread in the data path, mostly the output
register's rise and fall and the load on its QN. At TT and FF the sums
are positive, but a chain that scales as the data path does leaves
C - S about 1.6 times larger at SS than at FF, where centring asks the
same 76 ps at each. The chain therefore trades SS hold against TT and
FF setup, and cts-06 sits where those three are nearly equal.

Fixes that would meet the window lie outside the tx_clk branch. A
smaller spread of the data path (equal QN loads, the inverter beside
the register and the port buffer beside the pin) and a shorter
unshared length of the register branch would raise the sum at SS. A
delay that does not scale with the corner, such as a resistive wire of
about 80 ps, would centre every corner, but the clock layers (M4 and
up) give almost none, and no such wire was tried.

The placement estimate and the routed layout disagree on the chain by
about 2 ps a stage at SS (19.7 ps against 17.4 ps), and on the long
wires of cts-05 by 9 ps a stage, so the counts are chosen on estimates
that may differ from the routed result by a stage or two. Scaled from
the routed stage delays of cts-05, 21 stacked buffers foretold -12.5 /
-10 ps at SS, -17 / +35 ps at TT and -16 / +53 ps at FF, and the routed
cts-06 read up to 13 ps from those figures.

6 Not checked
-------------

The routed figures come from the sign-off slack check alone (SS, TT
and FF, both modes), run on the final DEF of this flow through a
configuration that differs from the project's only in its [files]
paths. The electrical, clocks and other sign-off checks were not run,
so the slew and capacitance of the chain's pins, and the pulse width of
tx_clk after 21 buffers, are unchecked. The clock report
(``make clock-report``) was not run on these databases. TT is read but
not used to choose the counts. Only one placement was tried, and the
misses above are not yet in the pending list. The run table
(runs.csv) has no rows for cts-04 to cts-06.
