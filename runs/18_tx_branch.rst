.. ----------------------------------------------------------------------
.. 18_tx_branch.rst   transmit clock branch against the lnk_tx window
.. ----------------------------------------------------------------------

Transmit clock branch against the lnk_tx window
===============================================

1 Budget
--------

tx_clk leaves the root of a transmit tree of its own, which runs along
the link column, and the transmit lanes' output registers hang below
the same root. S is the delay from that root to an lnk_tx pin, C that
from the root to the tx_clk pin. Setup needs 0.95 C - 1.05 S of at least
20 ps, hold needs 1.05 C - 0.95 S of at most 132 ps, and the sum of
both slacks is 112 ps less a tenth of C + S, less the spread of S, less
the early and late pin loads that the kit's Liberty gives every input.
The centre of the window is C - S = 76 ps at every corner.

The table gives the budget written before the branch was built (the
plan's section on timing budgets) and what ``make tx-budget`` read on
placement wires after the clock stage of cts-09, each as the midpoint of
early and late arrival. The offset is the later arrival of the falling
edge, which becomes tx_clk, at the root.

==========================  =========  ===========  ===========  ===========
Figure (ps)                 Plan SS    cts-09 SS    cts-09 TT    cts-09 FF
==========================  =========  ===========  ===========  ===========
S, mean over 1,104 outputs  240        201.3        155.4        131.2
S, least to most            not given  189.7-206.9  146.8-161.3  124.1-137.2
C                           316        265.6        195.8        160.2
C - S                       76         64.4         40.4         29.0
Rise-fall offset at root    not given  20.7         11.7         7.3
A tenth of C + S            56         46.7         35.1         29.1
Setup / hold WNS            centred    +12.5/-9.5   -8.3/+38.3   -17.9/+61.7
Sum of setup and hold       56         3.0          30.0         43.8
==========================  =========  ===========  ===========  ===========

S came out 39 ps shorter than planned, from the SDFHx4 SLVT output
register, the SLVT gate and the BUFx12f SLVT port buffers. The sum at SS
is still only 3 ps. The plan left out two costs that the design review
of the branch (DR-11) found: the low and high pin capacitances of every
input, which the timer uses for early and late paths, and the part of
the common path's early-late difference that common-path pessimism
removal does not credit (it credits 16.7 to 21.2 ps of about 26 to 33 ps
at the root in these runs).

C - S does not hold between corners. S carries the tree's wires, which
do not scale with the corner, while C is a stack of clock buffers, so C
shrinks by 1.66 from SS to FF and S by 1.53. The root's rise-fall
offset adds 13 ps more at SS than at FF. Together C - S plus the offset
falls from 85 ps at SS to 36 ps at FF, and no chain length centres
both corners.

2 Runs
------

Each run starts from the same placement. Figures are from the project's
clock report on placement wires (lnk_tx WNS, one corner a session).

============  ==========================================================
Run           Change
============  ==========================================================
cts-06        Branch of route-05: tx_clk from the east tree's root,
              output registers on the lane gates' trees, per-lane pads
cts-08        Transmit tree with tx_clk at its root, gate beside its tap,
              driver and six leaves for the output registers, SDFHx4
              SLVT registers, INVx2 SLVT and BUFx12f SLVT port buffers;
              the lane's other registers below the same gate, and the
              output registers padded to wait for them
cts-09        A copy of each transmit-lane gate clocks the lane's other
              registers from the trunk, so the output registers keep the
              short branch
cts-10        cts-09 with HB1xp67 SLVT pads above the root, which pass
              both edges alike
============  ==========================================================

The table gives the lnk_tx slack and the core_clk spread of each run.

=======================  ===========  ===========  ===========  ===========
Figure (ps)              cts-06       cts-08       cts-09       cts-10
=======================  ===========  ===========  ===========  ===========
SS setup / hold          -47.1/-46.5  -1.9/-23.8   +12.5/-9.5   +10.1/-15.5
FF setup / hold          -25.8/+26.9  -26.3/+52.9  -17.9/+61.7  -16.7/+57.0
Least                    -47.1        -26.3        -17.9        -16.7
core_clk spread SS / FF  96.0/70.9    54.4/36.4    36.8/30.5    47.0/38.2
=======================  ===========  ===========  ===========  ===========

cts-10 halved the rise-fall offset at the root (20.7 to 11.8 ps at SS),
but its pads have larger early-late differences that pessimism removal
does not credit, and its SS sum fell from 3.0 to -5.4 ps. It was not
kept.

cts-09 gave the best window, but the equivalence check of its routed
netlist (route of the same clock stage) ended inconclusive after 534 s,
with 900 registers without a partner: the registers behind the copies
of the lane gates. Allowing copied clock gates in the check's job did
not change that, and pairing registers one to one left the copies
without partner. The same flow without copies passed the check. The
copies were therefore removed, and the flow keeps cts-08's arrangement,
in which the output registers wait for the rest of their lane.

3 Routed
--------

route-07 routes cts-09's branch on its own placement. The clock report
on its extracted wires reads lnk_tx setup / hold of +12.1 / -17.2 ps at
SS and -13.2 / +56.3 ps at FF, within 8 ps of the placement figures, so
the placement wires serve to judge the branch.

4 Misses and causes
-------------------

The window is not met on any of the three attempts. The best least
slack was -16.7 ps (cts-10) on placement wires, and -17.9 ps for the
copies of cts-09, which the equivalence check does not accept. What
limits it:

- The sum of setup and hold slack at SS is about 3 ps, so the window has
  no room there for any spread, however the chain is set.
- C - S falls by about 49 ps from SS to FF, since S holds wire delay and
  the root's rise-fall offset is larger at SS. The chain trades SS hold
  against FF setup.
- Every ps of common path above the root (about 130 ps of pads that
  balance the transmit lanes against the slowest regions) costs part of
  its early-late difference on both checks.

A shorter insertion of the slowest regions would take pads off the
common path. A delay in C that does not scale with the corner (a
resistive wire of about 50 ps) would remove the drift, and was not
tried.

5 Not checked
-------------

TT is read by the budget script but not used to choose the chain. The
sign-off slack check was not run on cts-08 to cts-10; the whole run of
the final layout gives the sign-off figures.
