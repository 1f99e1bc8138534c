.. ----------------------------------------------------------------------
.. 22_logic_eco.rst   logic ECO of the quiet time and the count edge, logic-01
.. ----------------------------------------------------------------------

Logic ECO of the quiet time and the count edge, logic-01
========================================================

1 Change
--------

The RTL is frozen, so the two protocol rules of the logic ECO
(specification sections 4.2, 7.2, 7.3 and 7.8) reach the layout by
hand, on the final database of route-11 (5_3_eco), in the stage
5_4_logic of flow/eco_logic.tcl. The patch eco/irlc.patch says the
same in RTL, and a copy with it is synthesized only as the reference of
sign-off's equivalence check.

- Inbound slices: in each channel the counts of incoming and expected,
  and of the I4 marker count and expected, are compared with 128 (seven
  bits equal, bit 7 different). A marker or flit at that distance
  selects the held value of incoming at its eight D pins through an
  AO22 and sets drop through an OR2 ahead of its D pin, with the link
  reset keeping priority.
- Sideband: three new flops, quiet and quiet_frames[1:0], on the clock
  net of rx_live[2]. The core reset or link_clear sets quiet, and the
  third end of an odd transmit frame clears it. The loads of rx_live[2]
  but its scan input move to an OR3 of its QN, quiet and link_clear.

The script finds every register by its name, taps each register's
value on the net of its buffer tree that passes nearest the logic, and
puts each new cell into the free sites nearest the centre of its
slice's counts, or of the register that it drives, by removing the fill
cells there. No placed cell moves. It then destroys the wires of every
net that it touched, routes them again incrementally, and gives each
cell of a path left short of SS setup the next faster threshold
voltage, which keeps its footprint and wires.

2 Trials
--------

The table gives each trial and what it showed. The first two ran on
route-10's database, before route-11 existed.

==========  ===================================  =====================================================
Trial       Form                                 Result
==========  ===================================  =====================================================
logic-t1    RVT cells of one finger at the       0 router violations, SS setup -308.6 ps: a comparator
            centre of each cell's neighbours     at the centre loaded i4_data[5]'s QN with 26.5 fF
                                                 (220 ps), and five slow stages followed
logic-t2    SLVT cells of two fingers, same      22 router violations on M6 at x 63 to 71 um, y 156
            places                               to 195 um, between SRAM columns: i4_class lies 130
                                                 um from the other counts, and the centres fell
                                                 between. Extraction refused the layout
logic-t3    cells anchored at the slice's        0 router violations, SS setup -246.0 ps, -152.6 ps
            counts, inputs at the QN pins        after 548 threshold-voltage changes: the far QN of
                                                 i4_data[6] drove 37.8 fF (307 ps)
logic-t4    inputs tapped on the buffer tree     375 cells, 0 router violations, SS setup -23.7 ps,
            net nearest the slice                +1.3 ps after 171 changes. Frozen check 6 of 6
logic-t5    quiet time after a link restart      385 cells, +1.2 ps after 189 changes. Whole run:
            too (review case P-3)                stale_train lost flits against the earlier mirror;
                                                 lvs, drc, routing, rtl and frozen passed
logic-01    link_clear also gates the decode     385 cells, 724 nets routed again, 0 router
            (model case restart_leak)            violations, SS setup -24.7 ps, +1.3 ps after 172
                                                 changes
==========  ===================================  =====================================================

::

    5_4_logic: SS before the change, setup WNS 0.9 ps, hold WNS 19.0 ps
    5_4_logic: 385 cells and 385 nets added, 3 loads of rx_live[2] moved
    5_4_logic: 385 cells placed in free sites, at most 5.08 um from their targets
    5_4_logic: 724 nets routed again, 0 router violations
    5_4_logic: SS after the change, setup WNS -24.7 ps, hold WNS 19.0 ps
    5_4_logic: round 1, 26 ends short of SS setup, 172 cells made faster
    5_4_logic: SS after 172 threshold voltage changes, setup WNS 1.3 ps, hold WNS 19.0 ps

The 385 cells are 98 inverters, 78 XOR and 52 XNOR gates, 64 AO22, 40
AND4, 20 AND2, 8 AND3, 8 OA21, 9 OR2, one each of OR3, NOR5, NOR2,
NAND3 and AO21, and 3 flops; all but the flops are SLVT. The 172
changes took 161 cells to SLVT and 11 to LVT (build/eco/reports).

3 Checks of logic-01
--------------------

The frozen check held logic-01 to route-11's final DEF (6 of 6 items:
pins, pin order, outline, placement and the clock tree with the three
new flops excepted). The goals read as follows.

==============================  =========  ==========
Figure                          Goal       logic-01
==============================  =========  ==========
cells_added                     <= 400     385
cells_moved, cells_removed      0          0, 0
cells_resized                   <= 200     172
nets_rerouted                   <= 1,500   1,369
==============================  =========  ==========

The sign-off count of rerouted nets is larger than the stage's 724,
since the router also moved wires of neighbouring nets. The table gives
the clock report and the slack of the two levels (make checks and make
eco-checks, sign-off's slack of route-11 from an --only run and of
logic-01 from its whole run).

==============================  ===============  ===============
Figure                          route-11         logic-01
==============================  ===============  ===============
core_clk latest pin, mean (SS)  369.6, 345.0 ps  369.7, 345.1 ps
core_clk skew, SS / FF          44.8 / 39.0 ps   44.7 / 38.6 ps
core_clk clock pins             13,037           13,040
rx_clk capture, latest (SS)     176.4 ps         176.4 ps
Least enable slack, SS setup    81.0 ps          80.9 ps
lnk_tx change at SS             188.3 to 326.8   188.3 to 326.8
                                ps               ps
Setup, all but lnk_tx, SS / FF  +3.1 / +192.7    +3.4 / +192.8
                                ps               ps
Hold, all but lnk_tx, SS / FF   +23.6 / +0.9 ps  +23.6 / +0.3 ps
lnk_tx setup TT / FF, hold SS   -5.2 / -12.1,    -5.2 / -12.1,
                                -9.2 ps          -9.2 ps
SLVT share                      6.8%             7.3%
==============================  ===============  ===============

The project's two-step proof took logic-01 to the patched RTL: the
placed database with the same change (the stage's netlist step on
route-11's 3_place) against the patched RTL in 60 s, then the routed
netlist against it, register by register with the gate copies paired,
in 5 s. Sign-off's rtl check passed against the patched RTL, with 243
points of the receive lanes' syndrome bits on random runs, and its
equiv check against the resynthesized patched copy left 17 of those
registers undecided, with patience 3 and 8 alike; the pending list
holds that as a row of the command. The views check found every view
of logic-01 equal to its database, the scan shift passed all 16
chains, and the route check passed once the four unread apb_pwdata
bits were allowed by name.

The whole run of logic-01 (runs/signoff-logic-01.txt) ended SIGNOFF
FAIL on that equiv error and on the record, since it was made without
``--record``; every other check passed but slack, open on the lnk_tx
rows. Its bench, coverage and mutants passed with the bench of
94dc2e7: 17 of 17 items, 98.9% of lines and 97.4% of branches, 30 of
30 drawn and 19 of 20 control mutants, mutant 91 the survivor.

4 Not checked
-------------

The bad inputs of the views check, the scan shift, the clock report
and the equivalence proof were not run on logic-01. The ECO's three
flops are on no scan chain. The ECO stage's own timing sessions read
hold at FF +6.3 ps in the func mode and +4.6 ps in the shift mode;
sign-off reads +0.3 ps at FF, on a fabric input path that the ECO did
not touch.
