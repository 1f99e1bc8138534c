.. ----------------------------------------------------------------------
.. 25_tx_swap.rst   falling-edge lnk_tx registers and balance, swap-01
.. ----------------------------------------------------------------------

Falling-edge lnk_tx registers and balance, swap-01
==================================================

1 Change
--------

The run record "lnk_tx window budget against sign-off timing,
logic-01" (sections 3 to 5) priced the swap with the balance of the output registers as a
combination that closes the window with about 6 ps at the least corner.
Run swap-01 builds it from synthesis to the final views.

- RTL: each transmit lane keeps its encoder and rising-edge word
  register (tx_word), and lnk_word becomes a falling-edge copy of it.
  The sideband's lnk_tx_sb is the same falling-edge copy of tx_byte.
  tx_clk is core_clk without inversion. tx_word takes the idle word at
  the first edge of a reset, with O3, so that the lanes stay idle from
  the third cycle of rst_n (the bench's resets run failed that check
  before).
- Constraints: tx_clk is generated without -invert in both modes.
- Cells: synthesis maps the new stage to DFFLQN, the scan swap takes it
  to SDFL, and the clock stage sets SDFLx4 SLVT.
- Scan: the 1,104 falling-edge flops form nine runs, one a clock region,
  each at the head of its own chain ahead of every rising-edge flop and
  followed by the nearest rising-edge flop of its region.
- Clock stage: the tx_clk chain ends at the port buffer, with no
  inverter, and is counted with the common path credit that the
  router's timer leaves out (9.5 ps at SS) added to both checks. The
  sideband branch buffer is sized to the lanes' median falling arrival.
  Both nets of each output stage are cleared of other loads and kept
  from repair.

2 Faults met on the way
-----------------------

Each fault below was seen in a clock stage or a later stage of this
work and mended before swap-01.

=====================================  ==================================================
Fault                                  Cause and fix
=====================================  ==================================================
lnk_tx_data[992] 215.6 ps from clock   Repair at the clock stage rebuffered the
to pin at SS, against 88 ps            register's output for its far scan link and put
                                       the port inverter behind the new buffer. The
                                       stage's nets are now kept from repair.
Lane 7 check-bit registers up to       They were drawn to their word registers, which
60 um south of their pins, 40 ps late  stand west of the column and stripes south. The
                                       link column is fenced by stripe.
lnk_tx_data[1087] driven by an         Placement repair rebuilt the output. Repair at
inverter chain, no port buffer         placement now leaves the lnk_tx outputs alone.
Half-cycle scan link to a south band   The link now goes to the nearest flop of the
head, -21.9 ps at SS                   run's own region.
scan_in[7], [11], [12] on an SI pin    Placement repair took out their port buffers.
(sign-off's port buffer rule)          The buffers are kept from the stitching on.
ECO stage stopped twice                Hold cells at the kept lnk_tx registers, and a
                                       path ending at an output port; both handled.
Shift check stopped at a CKINVDC       Repair used a clock inverter on a scan link; it
                                       counts as an inverter now.
=====================================  ==================================================

3 Window
--------

The lnk_tx slack was read first on placement wires, with the clock
stage's database, in OpenSTA with sign-off's method
(scripts/tx_window_timing.tcl, on a SPEF of the placement estimate),
then by sign-off on the routed database. The table gives both, in ps,
with the slack of logic-01 from its record for comparison.

===========================  =============  =============  =============
Setup / hold of lnk_tx (ps)  SS             TT             FF
===========================  =============  =============  =============
logic-01, sign-off           +6.0 / -9.2    -5.2 / +36.8   -12.1 / +60.8
swap-01, placement wires     +15.4 / +9.0   +11.1 / +34.1  +9.5 / +46.6
swap-01, sign-off, routed    +12.4 / +11.6  +8.0 / +37.0   +6.1 / +49.6
===========================  =============  =============  =============

The budget script reads, on the placement wires, a spread of S beyond
the mean early-late gap of 9.1 ps at SS, against 42.9 ps for logic-01,
and a sum of 24.4 ps at SS. The chain kept 13 buffers and 4 pads. The
clock report (make checks, the router's timer) gives the window as
follows.

::

    SS: lnk_tx change after a tx_clk rise 209.0 to 315.5 ps (target 200 to 340 ps) met
    FF: lnk_tx change after a tx_clk rise 250.9 to 317.9 ps (target 200 to 340 ps) met
    SS: lnk_tx output register spread 8.5 ps over 1,104 registers
    SS: core_clk skew, all flops and SRAM clock pins 50.9 ps over 14,144 pins (target 60 ps) met
    SS: core_clk insertion, latest flop or SRAM clock pin 347.0 ps (mean 314.0 ps) (target 380 ps) met

4 Checks of swap-01
-------------------

- make test (bench, coverage, mutants) passed on the changed RTL: 17 of
  17 bench items, outbound latency 4 cycles as the bench counts it,
  mutant 91 the survivor as before.
- Sign-off, --only slack,electrical: electrical 13 of 13, slack 42 of
  44, the two misses being the pending rows of the lnk_tx output
  setup and hold, under which nothing failed. With those rows and the
  clock report's lnk_tx_window row removed from the pending list, an
  --only slack run passed 42 of 42. Least setup 14.6 ps at SS
  (tx_word[135], behind the encoder), least hold 3.8 ps at FF (a scan
  link between two falling-edge registers).
- Sign-off, --only rtl,structure,crossings,equiv: all four passed
  (structure 7 of 7 with the 61 lockup latches listed, crossings 10 of
  10, equiv 6 of 6, rtl 7 of 7 with 245 of 66,181 compare points of the
  receive syndrome resting on random cycles).
- make checks passed (clock report, SLVT share 6.4%, utilization 69.5%,
  reset check with three seeds). make check-route passed with 0 router
  violations.
- The two-step equivalence (make equiv-route) proved the placed netlist
  against the RTL and the routed one against the placed one.
- make scan-shift-final passed all 16 chains of swap-01's routed
  netlist, its links matching the chain file with 61 lockup latches and
  the views' chain description matching the netlist. The placed shift
  was not run on swap-01 itself (its log in the branch's build is of an
  earlier run and ends on a link check failure that b6f41a0 mended); CI
  on a fresh clone of 3e5f121, which rebuilds the same layout, passed
  it on all 16 chains with 61 lockup latches.
- Every one of the 1,104 lnk_tx outputs is an SDFL register, an
  inverter whose output net holds the port buffer alone, and the port
  buffer, and each register's output has two loads (a script on the
  routed database, not committed).

5 Not checked
-------------

Sign-off's other checks (DRC, LVS, antenna, power, IR, the bench on
the netlists) were not run on swap-01, and the
router reports 16 violations among cells and supplies that it does not
count (DRT-9916). The pulse width
of tx_clk, hold in the shift mode beyond sign-off's rows and the
power of the 1,104 added flops were not looked at. The check of the
chain order in the shift script was seen to fail once on a chain file
with a rising-edge flop moved ahead of a run, and is not part of a
make target.

6 Release build route-13
------------------------

The merge of the change into main rebuilt the flow at 8 threads as
route-13, and the clean checkout of 38530a5 rebuilt it again from an
empty build folder. Both final DEFs are byte-identical to swap-01's,
which the branch built at 6 threads, so every figure of swap-01 above
is route-13's. The project's checks on route-13 pass: the clock report
meets every target (core_clk latest pin 347.0 ps at SS, skew 50.9 and
30.3 ps, lnk_tx change 209.0 to 315.5 ps at SS and 250.9 to 317.9 ps
at FF), SLVT share 6.4%, utilization 69.5%, the reset check with three
seeds, and the views check once it compared the falling-edge outputs
too (section 7).

7 Views check
-------------

CI on 38530a5 failed views-check-bad: the bad copy's slower
lnk_tx_data[7] was not named. The views check grouped output arcs of
the rising edge alone, so the 1,104 lnk_tx outputs, whose arcs are now
of the falling edge, had dropped out of its comparison. It now groups
both edges: 2,169 outputs of core_clk against 1,065 before, every view
matches route-13's database, and each fault of the bad copy is named.

8 DRC windows
-------------

Sign-off's DRC deck checks 75 of the die's 372 windows a draw. Besides
the whole run's draw, 22 more draws ran on route-13
(``signoff run signoff/irlc.toml --only drc --seed N``), each chosen from
the window clips of seeds 4 to 88 for the windows it added. All 23
passed with no violation judged (70,691 to 75,872 markers in the rules
that stock blocks break too), and scripts/drc_windows.py counts 355 of
the 372 windows checked. The 17 left are (1, 26) and 16 windows of
column 4, over the SRAM column at x 39.0 to 48.7 um, which few draws
reach.
