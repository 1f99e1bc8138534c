.. ----------------------------------------------------------------------
.. 23_tx_budget.rst   lnk_tx window budget against sign-off timing, logic-01
.. ----------------------------------------------------------------------

lnk_tx window budget against sign-off timing, logic-01
======================================================

1 Clock report against sign-off
-------------------------------

On logic-01 the clock report (``make checks``) reads the lnk_tx ends at
SS setup -6.8 ps and hold -19.7 ps, while sign-off reads +6.0 and -9.2 ps
on the same layout. Both paths carry the same arrivals to the last
fraction of a ps. They differ in the credit for the common clock path
above the transmit root (tx_tree_0_8), and by a smaller amount in the
wires.

The clock report runs in the router's timer, whose common path
pessimism removal credits only the derate of the common path, 10% of
its delay (21.4 ps at SS). OpenSTA, which sign-off runs, credits the
whole difference of late and early arrival at the common pin (31.9 ps),
which also holds the low and high pin capacitances that the kit's
Liberty gives every input (``rise_capacitance_range``) and the slews
that follow from them. The 10.2 ps that the router leaves out count
against setup and hold alike. The SS hold path to lnk_tx_sb[3] reads, in
the router and in OpenSTA on the same SPEF:

::

    router     548.87  888.87   clock network delay (propagated)
               -21.38  875.49   clock reconvergence pessimism
                       -19.71   slack (VIOLATED)
    OpenSTA    -31.57  865.33   clock reconvergence pessimism
                        -9.55   slack (VIOLATED)

The table changes one factor at a time, from the clock report's own
session to sign-off's. Each row is one timer session at SS on the
routed layout of logic-01, lnk_tx worst setup and hold.

=============================================  ===========  ===========
Session                                        Setup (ps)   Hold (ps)
=============================================  ===========  ===========
Clock report of the ECO checks (router)        -6.8         -19.7
Its commands in the router, flow's SPEF        -6.81        -19.71
Same commands in OpenSTA                       +3.38        -9.55
and sign-off's SEQ Liberty copies              +3.38        -9.55
and sign-off's SPEF                            +6.04        -9.18
Sign-off's own method (SDC sourced, OCV,       +6.04        -9.18
SPEF read again after the SDC)
Sign-off's report (timing/func/SS)             +6.0         -9.2
=============================================  ===========  ===========

The timer accounts for 10.2 ps on both checks, and the flow's own
extraction for 2.7 ps of setup and 0.4 ps of hold. The SDC read, the
Liberty copies (whose clock gates lose their arc conditions) and the
layout read (DEF and LEF, or sign-off's database) change nothing. Both
sessions load one corner, so no generated-clock latency is mixed, and
the lnk_tx outputs have no reference pin. With every derate set to 1.0
the router credits 0.00 ps and OpenSTA 9.69 ps, which is the pin
capacitance part alone.

The chain solver and the budget script of the clock stage run in the
router too. The missing credit is the same on both checks, so their
centring holds, but their slacks are 10 ps too pessimistic at SS (about
6 ps at FF). The figures below are all read in OpenSTA, with sign-off's
SPEF, Liberty copies, derates and constraints.

2 Window budget of logic-01
---------------------------

Setup and hold slack of the lnk_tx outputs, summed over the worst ends,
are the 112 ps window (340 - 200 ps, less 20 ps of setup and 8 ps of
hold uncertainty) less four costs. The table gives them at each corner,
from the paths of all 1,104 outputs (1,096 data and 8 sideband).

================================================  ========  ========  ========
Cost (ps)                                         SS        TT        FF
================================================  ========  ========  ========
Window less uncertainty                           112.0     112.0     112.0
Common path, rise and fall differ in credit       2.2       2.3       2.0
Early-late difference of C                        37.9      27.1      21.4
Early-late difference of S, mean of the outputs   32.3      24.3      20.4
Spread of S over the outputs beyond that          42.9      26.8      19.4
Sum of setup and hold WNS                         -3.1      31.6      48.8
================================================  ========  ========  ========

C is 256.0 ps early and 293.9 ps late at SS, S is 173.6 ps at its
shortest and 248.8 ps at its longest. The spread is the largest cost.
It is not the 13.3 ps of register clock spread alone. Eleven outputs lie
apart from the rest: the eight sideband registers hang 9 ps earlier
than the data registers (their branch takes 104.0 ps early against
about 113 ps), and three data outputs (lnk_tx_data[665], [940] and
[1079]) take 237 to 249 ps late, against 220.8 ps for 99% of the
outputs. Their port inverter also drives the scan link to an o3
register 58 um west (``_092404_`` drives 17.5 fF with a 99 ps slew).

C - S does not keep its centre between corners. With the centring
chain delay that setup and hold would ask at each corner, in ps of
today's chain at SS (a BUFx16f stage takes 0.747 of its SS delay at TT
and 0.618 at FF), the need is -7.6 ps at SS, 28.1 ps at TT and 59.0 ps
at FF, a drift of 66.6 ps. Most of it is the window's centre, which is
fixed in time while the chain scales. The rise-fall offset at the root
adds to C (18.7 ps early and 20.9 ps late at SS, 9.7 and 11.7 ps at FF).

3 Candidates
------------

Each candidate is priced at SS, TT and FF from the kit's Liberty and
from logic-01's paths, and the chain is then set for the largest least
slack over setup and hold at the three corners. A chain stage adds 0.95
of its delay to setup and takes 1.05 from hold.

**Swap.** The output registers launch on the falling edge of their
branch (SDFLx4_ASAP7_75t_SL, the falling-edge twin of the SDFHx4: CLK
pin 0.625 against 0.623 fF, the same D, SE and SI loads, QN 46.9 ps
against 43.8 ps on the path of lnk_tx_data[665] at SS), and tx_clk is
forwarded on the rising edge, without the forwarding inverter. The
root's offset then subtracts from C - S, and the INVxp67 with its 62 ps
slew leaves the chain. This candidate was timed in OpenSTA on
logic-01's wires with the cells replaced and tx_clk generated without
inversion.

==================================  ==============  ==============  ==============
Figure (ps)                         SS              TT              FF
==================================  ==============  ==============  ==============
Setup / hold, logic-01              +6.0 / -9.2     -5.2 / +36.8    -12.1 / +60.8
Setup / hold, swap, today's chain   -76.7 / +77.9   -54.6 / +88.1   -42.3 / +93.4
Sum, logic-01 / swap                -3.1 / +1.2     +31.6 / +33.6   +48.8 / +51.1
Centring need, logic-01 / swap      -7.6 / +77.3    +28.1 / +95.4   +59.0 / +109.7
==================================  ==============  ==============  ==============

The drift falls from 66.6 to 32.4 ps, but the chain must grow by 77 ps
at SS, whose derates take 7.7 ps of the SS sum back. The half-cycle
path into a falling-edge lnk_word fails: its D takes the lane encoder
(check bits, -315.1 ps at SS), and even the data bits, which come
straight from the o3 registers in the lane region through about 340 ps
of wire and repeaters, miss by 186.9 ps. The falling-edge register must
therefore be a new stage behind today's lnk_word, which stays on the
rising edge with its encoder. That path is register to register and
local, and its hold has half a cycle in hand. Outbound latency grows
from 4 to 4.5 cycles, within the 6 of the specification.

**Wire.** Part of C becomes a routed clock wire, whose delay does not
scale with the corner. On M4, the lowest clock layer, the extraction
rules give 18.0 ohm/um, and a fit over 5,465 routed nets of sign-off's
SPEF gives 0.171 fF/um. A 50% delay of 0.38 RC gives the lengths below.
The wire ends at a buffer input, not at a register clock pin, so
sign-off's 60 ps clock-pin slew limit does not apply to it. The
Liberty limit there is 320 ps, and the limits file sets no clock slew.

========================  =========  ============  =======  ============
Wire delay wanted (ps)    M4 length  R, C          RC (ps)  Slew, 10-90%
========================  =========  ============  =======  ============
23.5 (with all others)    142 um     2.6 k, 24 fF  62       56 ps
44.0 (with short branch)  194 um     3.5 k, 33 fF  116      104 ps
========================  =========  ============  =======  ============

The slow edge adds some delay to the next stage that scales with the
corner, and the capacitance of a lone wire is uncertain: the clock
stage of cts-05 extracted 1.7 to 2.2 fF on 40 um chain wires, a third of
the fitted value. The wire is priced at its wanted delay, as if both
were held.

**Short.** Two stages leave the register branch below the root (one
level of the transmit tree, by taps on a trunk, and the lane's
tx_word_N driver, the gate driving its six leaves), 26.6 ps each at SS
late, 21.0 at TT and 18.2 at FF. The skew target then binds: the latest
core_clk pin is at 369.7 ps at SS and the target is 60 ps, while the
earliest output register is at 330.1 ps, so the registers may move
only about 20 ps earlier. Two BUFx2 pads therefore go above the root,
where every pad adds about 2 ps of rise-fall offset at SS. The gain is
the derate on the shorter S and the matching shorter C.

**Balance.** Every output register's clock is held within 3 ps of the
median of its branch, the sideband's registers too, and the five
slowest and fastest data paths are brought into the body of the
distribution (the scan link taken off the port inverter).

4 Combinations
--------------

The table gives every combination, with the chain change (ps at SS) and
wire delay that give the largest least slack, and the slacks that
follow. A combination closes when setup and hold are 5 ps or more at
every corner, which also gives an SS sum of 10 ps or more.

=====  =====  =====  =======  =======  =====  ==============  ==============  ==============  =======  =======
Swap   Wire   Short  Balance  Chain    Wire   SS setup/hold   TT setup/hold   FF setup/hold   SS sum   Least
=====  =====  =====  =======  =======  =====  ==============  ==============  ==============  =======  =======
no     no     no     no       +1.8     0.0    +7.8 / -11.1    -3.9 / +35.4    -11.0 / +59.7   -3.3     -11.1
no     no     no     yes      +2.2     0.0    +34.8 / -4.0    +9.3 / +40.4    -4.1 / +63.6    +30.8    -4.1
no     no     yes    no       -50.2    0.0    +14.6 / -4.8    +2.4 / +39.0    -4.8 / +61.8    +9.8     -4.8
no     no     yes    yes      -49.7    0.0    +41.7 / +2.2    +15.7 / +44.0   +2.2 / +65.6    +43.9    +2.2
no     yes    no     no       -50.1    42.5   -1.2 / -1.2     -0.4 / +31.5    -1.1 / +48.7    -2.4     -1.2
no     yes    no     yes      -105.2   88.0   +16.4 / +16.4   +16.6 / +32.3   +16.4 / +40.9   +32.7    +16.4
no     yes    yes    no       -103.9   44.0   +5.4 / +5.4     +6.1 / +34.9    +5.5 / +50.5    +10.8    +5.4
no     yes    yes    yes      -159.0   89.5   +22.9 / +23.0   +23.2 / +35.7   +23.0 / +42.6   +45.9    +22.9
yes    no     no     no       +77.3    0.0    -3.3 / -3.2     +0.3 / +27.5    +3.1 / +43.2    -6.5     -3.3
yes    no     no     yes      +73.1    0.0    +19.4 / +6.2    +10.4 / +35.2   +6.1 / +50.0    +25.5    +6.1
yes    no     yes    no       +31.4    0.0    +3.0 / +3.0     +8.4 / +29.0    +11.9 / +42.4   +6.0     +3.0
yes    no     yes    yes      +25.7    0.0    +24.2 / +14.0   +17.4 / +37.9   +14.0 / +50.2   +38.2    +14.0
yes    yes    no     no       +77.3    0.0    -3.3 / -3.2     +0.3 / +27.5    +3.1 / +43.2    -6.5     -3.3
yes    yes    no     yes      +35.5    31.0   +13.1 / +13.1   +13.2 / +32.2   +13.5 / +41.9   +26.2    +13.1
yes    yes    yes    no       +31.4    0.0    +3.0 / +3.0     +8.4 / +29.0    +11.9 / +42.4   +6.0     +3.0
yes    yes    yes    yes      -2.9     23.5   +19.4 / +19.3   +19.5 / +35.7   +19.5 / +44.1   +38.7    +19.3
=====  =====  =====  =======  =======  =====  ==============  ==============  ==============  =======  =======

No single change closes the window. Balance is the largest gain on the
SS sum (34 ps), but leaves the drift, and the swap removes half the
drift but costs SS sum. Without a wire, swap, short and balance
together close with 14.0 ps at the least corner (SS hold and FF setup),
and swap with balance alone closes with 6.1 ps. A wire closes with
short or balance, but its capacitance is the least certain figure of
the budget, and with the swap the best setting takes little of it.

5 Plan
------

The candidate to build is swap, short and balance, without a wire.

- RTL: in irlc_tx_lane, lnk_word stays a rising-edge register with its
  encoder, and a new falling-edge register of 137 bits behind it drives
  the port. The sideband's lnk_tx_sb gets the same 8-bit stage.
  irlc_clock_forward passes the clock without inversion. This adds
  1,104 flops and half a cycle of outbound latency (4.5 cycles).
- Constraints: tx_clk is generated from core_clk without -invert. The
  output delays stay as they are.
- Cells: the new registers are SDFLx4_ASAP7_75t_SL (the link output
  register setting). Synthesis must map falling-edge flops to DFFLQN,
  which the flow's don't-use list now bars, and the scan swap must take
  them to SDFL.
- Scan: the falling-edge flops stand at the head of the link column's
  chains, ahead of every rising-edge flop, so that no shift cycle
  passes a bit twice. The scan link leaves the port inverters.
- Clock stage: the transmit tree's root feeds a trunk along the link
  column with the eight lane gates on its taps, and each gate drives its
  six leaves (three stages below the root, from five). Two BUFx2 pads
  go above the root. The sideband's branch is padded to the lanes'
  median within 3 ps. The chain becomes about 25 ps (SS) longer than
  today's with the inverter gone, and needs a step finer than one
  buffer (about 16 ps at SS), for example a BUFx2 with a set load, since
  a step of 8 ps off centre takes the least slack from 14 to about
  5.6 ps.
- Timing: the chain solver, the budget script and the clock report read
  the lnk_tx slack in an OpenSTA session with sign-off's method, or add
  the missing credit, so that their figures match sign-off's.

The change that was built is the swap with the balance, without the
short branch and without a wire, since that combination closes with
6.1 ps in this budget and leaves the clock stage's tree as it is. Its
run record is "Falling-edge lnk_tx registers and balance, swap-01",
where sign-off reads the window met at every corner.

6 Scripts and figures
---------------------

scripts/tx_window_timing.tcl times every lnk_tx output at one corner in
OpenSTA with sign-off's libraries, SPEF and constraints, and with
TX_SWAP=1 the swapped cells and tx_clk. scripts/tx_window_budget.py
reads its reports, prints the costs of section 2 and the combinations
of section 4, and fails on a report that it cannot read (seen on a
report cut short). All figures of sections 2 to 4 come from these two
scripts on sign-off's parasitics of logic-01 (the SPEF is the same file
at SS, TT and FF). The one-factor sessions of section 1 ran in scratch
sessions of the router and of OpenSTA.

7 Not checked
-------------

Only the swap was timed on the layout. The wire, the short branch and
the balance are priced from measured stage delays and the model above,
and none of them was placed, routed or extracted. The swap's cells sit
on today's wires, and the new rising-edge stage, the changed scan
chains and the extra 1,104 flops (area, power, hold in the shift mode)
are not timed. The clock report's FF figures were not traced to their
cause; the same credit accounts for about 6 ps there by the derate
alone. The pulse width of tx_clk, the electrical check on a resistive
wire and the equivalence and scan runs of an RTL with the new stage
were not run. The flow, the RTL and the constraints are unchanged.
