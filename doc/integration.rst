.. ======================================================================
.. integration.rst   irlc notes for chip integration
.. ======================================================================

=========================
irlc Integration Notes
=========================

irlc is one flat ASAP7 block, 116.856 by 303.21 um, that joins the
fabric of one reticle to the fabric of the next. A copy stands on each
side of a reticle boundary, and each copy talks to its mirror over 1,096
lane wires and 8 sideband wires in each direction and a forwarded clock.
It runs on core_clk at 1.47 GHz (680 ps) and holds 32 SRAM macros.

The block is not signed off, and the misses that integration must know
stand in section 8. Every figure below names the run that made it, as
the run table and run records of the repository give it. The release
layout is logic-01, the logic ECO level. Its starting point is
route-11, the frozen level built by the flow of commit deca116 from a
clean checkout, in which the APB held inputs are timed on apb_clk (X-6)
and each regional clock gate is copied by place (section 4.1). The
frozen RTL is that of 27a25ad with reset-qualified assertions added,
which leave the netlist unchanged. The ECO stage of commit 2109ed0 then
adds the two protocol rules of the logic ECO (irlc Logic ECO, section
1), a quiet time of the sideband decode after a core reset or a link
restart and a count difference of exactly 128 read as ahead, to
route-11's final database. It places 385 cells in free sites,
moves no placed cell, routes 724 nets again and gives 172 cells a
faster threshold voltage. The RTL of the ECO level is the frozen RTL
with the ECO's patch applied to a copy.

The whole sign-off run of logic-01 ended with SIGNOFF FAIL, on its
equivalence check and its record (section 9). route-11 was checked by sign-off in part (crossings,
electrical, slack and the exception checks). Figures that neither
logic-01 nor route-11 measured again keep the run that made them,
mostly route-10, the layout before the held inputs' change, and
route-09, the layout before the gate copies. Timing and power figures
rest on the SRAM's typical-only Liberty view, which the kit provides
for a stand-in macro, and are estimates.

1 Constraints by mode
=====================

1.1 Modes
---------

The block has a functional mode and a scan shift mode, each with its
own constraint file. The table gives the clocks and the case analysis
of each.

=====  ===============  ==========================================  ==============================
Mode   File             Clocks                                      Case analysis
=====  ===============  ==========================================  ==============================
func   irlc_func.sdc    core_clk and rx_clk 680 ps, apb_clk 10 ns,  scan_mode 0, scan_en 0
                        tx_clk generated from core_clk, inverted
shift  irlc_shift.sdc   core_clk 10 ns (the tester's 100 MHz),      scan_mode 1, scan_en 1,
                        tx_clk generated from core_clk, inverted    rx_clk 0, apb_clk 0
=====  ===============  ==========================================  ==============================

Both files set 20 ps of setup and 8 ps of hold uncertainty, 5% early
and late derates on cells and nets and 10% on the SRAMs, whose view is
typical only. Inputs are driven by BUFx4_ASAP7_75t_R. Outputs carry
4 fF on the west edge (5 fF in shift, the tester's load), 15 fF on the
east edge and 5 fF on the south edge. The port budgets are those
of the specification (irlc Inter-Reticle Link Throttling Controller),
section 14. In the shift mode every port has 0 to 4.5 ns of input and
output delay against core_clk.

Both files source sdc.tcl of the sign-off command. Its
``at_mean_arrival`` refers the fabric, APB and scan port delays to the
clock pin nearest the mean arrival of the built tree, and to the clock
port while the clocks are ideal. A chip-level timer without that file
must name the reference pin itself or give the ports the mean
insertion of section 4.2 as latency.

1.2 Exceptions
--------------

The table lists every exception of the two files, with the paths that
it covers, its reason as the file's comment gives it, and the test,
assertion or check that stands behind it. route-11 and logic-01 ran
with every exception of the table. route-10 and the runs before it
bounded the APB held inputs from their ports as asynchronous inputs
(X-6), runs before eco-03 timed X-3 and X-4 over 7 core periods, and
route-05 ran without X-8.

=====  =====  ============================================  ============================================  ====================================================
Item   Mode   Exception and paths                           Reason                                        Test, assertion or check behind it
=====  =====  ============================================  ============================================  ====================================================
X-1    func   Latency of 230 ps on tx_clk while the clocks  Stands in for the tx_clk branch beyond the    None needed for the routed layout. The flow's stages
              are ideal. It covers every lnk_tx output      output registers' clock, so that placement    after the trees and sign-off time the propagated
              against tx_clk before the clock trees.        times the window that the tree will give.     tree, and the routed window of section 4.3 carries
                                                            The 230 ps (140 ps of data path and 90 ps at  no trace of it.
                                                            SS) come from the first tx_clk chain, and
                                                            the transmit branch now built gives about
                                                            201 ps at SS. One latency serves every
                                                            corner, so hold at FF reads the SS figure.
                                                            Propagated clocks replace it.
X-2    func   Case analysis, scan_mode 0 and scan_en 0.     The test muxes pass the functional clocks,    The testbench drives both low in every run and fails
              The rx_clk and apb_clk test muxes, the test   and every regional gate follows its enable.   a run in which scan_en is not low at a rising
              pins of the 32 regional gates and their                                                     core_clk edge. The layout equivalence proofs hold
              copies (356 gates in logic-01) and the SE                                                   scan_en at 0. scan_mode is held low by the testbench
              pins of every scan flop.                                                                    but not checked.
X-3    func   Multicycle, setup 8 and hold 7, from          scan_en is low in this mode, so no chain      The testbench's scan_en check of X-2 (message
              scan_in[15:0]. The 16 paths from the scan_in  head captures its SI. The 4.5 ns budget is    "scan_en is not low in a functional run"), at every
              port buffers to the SI pins of the chain      kept and timed over 8 core periods (5.44      rising core_clk edge of every run. A copy with
              heads, ungated flops of the south band.       ns), with hold at the launch edge. Over 7     scan_en driven high ended the workload run with
                                                            periods the 260 ps left inside the block did  BENCH FAIL 4394 errors. The shift simulation shows
                                                            not hold the chain heads' FF hold delay at    that no flop takes SI while scan_en is low (irlc
                                                            SS, 2.5 times as long, beside the derated     Verification, 13.1).
                                                            reference pin (eco-02).
X-4    func   Multicycle, setup 8 and hold 7, to            scan_en is low, so scan_out is not sampled    As X-3.
              scan_out[15:0]. The 16 paths from the last    in this mode. Timed as X-3.
              flop of each chain, an ungated flop of the
              south band, to its port.
X-5    func   Maximum delay of 680 ps without clock         Resets are asserted at once and released      Sign-off's crossing check (schemes reset and
              latency, and no hold check, from rst_n,       through the reset synchronizers, and the      synchroniser), 10 of 10 items in logic-01. The
              apb_rst_n and droop_alarm[3:0]. The paths to  alarms enter through 2-flop synchronizers.    testbench's resets run (each reset alone at its
              the first stages of the core_clk, rx_clk and  Each keeps a bound of one core period to its  minimum length in mid-traffic, both together, in
              apb_clk reset synchronizers and of the        first stage and has no hold relation to any   every apb_clk cycle of a write). The four-state
              monitor's alarm synchronizers.                clock.                                        reset simulation (irlc Verification, 11.3). The
                                                                                                          policy run and the monitor's unit test for the
                                                                                                          alarms.
X-6    func   Input delay of 4.5 ns on apb_clk, as the      The core samples these inputs on core_clk     The testbench's check of the held bus inputs in
              bus's other inputs, and a maximum delay of    only after the synchronized request, and the  every access of every bench run, seen to fail on
              5,180 ps (4,500 + 680) without clock latency  bus holds them from the setup phase until     the probes held_data, held_glitch and held_psel.
              from apb_clk to the core_clk registers        pready. They keep the bus's input delay, and  Sign-off's crossing check takes the crossing as
              u_apb.write_q, address_q and write_data_q.    the crossing takes one core period after it.  qualified by the synchronized request and checks
              The paths from apb_pwrite, apb_paddr[11:0]    The bound is set to the registers, because a  its structure, 10 of 10 items in route-11's first
              and apb_pwdata[31:0] to those registers.      bound from the ports made them asynchronous   build and in logic-01, where the held inputs give
              Hold is left to the false path of X-9.        to the crossing check.                        41 qualified crossings. The data's stability is
                                                                                                          left to the testbench. The first half apb_clk
                                                                                                          cycle of an access is not checked (irlc
                                                                                                          Verification, 8).
X-7    func   Maximum delay of 680 ps without clock         rx_clk is mesochronous with an unknown        Sign-off's crossing check (the entries as qualified
              latency, and no hold check, from rx_clk to    phase. The elastic buffer entries are read    behind the synchronized Gray pointer, the pointer as
              core_clk. The elastic buffer entries of the   only behind synchronized Gray pointers.       synchroniser), logic-01. Every bench run sets the
              eight lanes and of the sideband, and the                                                    mirror's clock to a phase drawn by the seed, and the
              Gray write pointer into its synchronizer.                                                   workload run checks one inbound latency for every
                                                                                                          flit.
X-8    func   Maximum delay of 680 ps without clock         The only such paths are the scan links that   Run record "Scan chains by clock region, with lockup
              latency, and no hold check, from core_clk to  open the rx_clk chains, each launched by a    latches", section 2 (shift-02). The crossing check
              rx_clk. The five scan links at the heads of   lockup latch on the falling edge.             of logic-01 passed with no unlisted crossing, and
              the rx_clk chains.                                                                          its structure check listed the 53 latches. The shift
                                                                                                          simulation checks each latch's kind and clock
                                                                                                          (route-06).
X-9    func   Maximum delay of 680 ps without clock         apb_clk is asynchronous to core_clk. Writes   Sign-off's crossing check (request and acknowledge
              latency, and no hold check, both ways         and reads cross by request and acknowledge    as synchronisers, read data and error as qualified),
              between apb_clk and core_clk. Request,        through 2-flop synchronizers, with data held  logic-01. The testbench's register bus check in
              acknowledge, core-ready level, read data and  stable while the request is up.               every run, and the resets run with apb_rst_n in each
              error of the register bus.                                                                  of 12 and rst_n in each of 10 apb_clk cycles of a
                                                                                                          write.
X-10   shift  Case analysis, scan_mode 1 and scan_en 1.     The test muxes select core_clk, and scan_en   Shift simulation of the routed netlist with both
              The same pins as X-2.                         holds every regional gate open.               high, 16 of 16 chains (logic-01). Shift setup and
                                                                                                          hold met at SS, TT and FF in logic-01.
X-11   shift  Case analysis, rx_clk 0 and apb_clk 0. The    The muxes deselect the functional clocks in   The shift simulation holds both low. A running
              unselected inputs of the two test muxes.      this mode, and the tester holds apb_clk low.  rx_clk in shift was neither simulated nor timed
                                                            At the chip rx_clk is the mirror's tx_clk,    (section 6).
                                                            which runs while the mirror shifts. It
                                                            reaches only the mux and is not timed.
X-12   shift  As X-5, with the bound of 680 ps.             Keeps the bound of the functional mode.       Shift timing in logic-01. The crossing check does
                                                                                                          not search the shift mode.
=====  =====  ============================================  ============================================  ====================================================

Sign-off's exceptions check, which asks for a comment at every
exception and fails one that matches no path, its sdc check and its
constrained check passed on route-11's first build (sign-off run
signoff-route11-a). That run counted 22 exceptions, one fewer than
route-10 because the held inputs' hold now falls under X-9, and 2,559
excepted endpoints, against 2,518 in route-10. The early run of
sign-off on logic-01's routed DEF (signoff-eco-early, with ideal clocks
and no parasitics) passed the same three checks with the same 22
exceptions and 2,559 excepted endpoints among 84,520 timed endpoints.
The check leaves the multicycle paths of X-3 and X-4 to the project's
assertion, which the testbench gives.

The functional file applies X-1 whenever the Tcl variable
clock_tree_built is unset or 0, so a chip-level session that reads it
with the trees built must set that variable to 1 first, as the flow's
stages after the trees do, or propagate every clock.

The flow's own sessions add exceptions that are not handed off. Every
layout stage leaves the lnk_tx outputs out of its repairs, because with
both corners loaded the generated tx_clk mixes their latencies, and the
lnk_tx window is set by the clock stage and judged by the clock report
instead. Synthesis takes the three input clocks as asynchronous
groups and leaves the lnk_tx outputs alone as well.

2 Outline and orientation
=========================

2.1 Outline
-----------

The floorplan settings derive the stripe height from one upright SRAM
and the 0.27 um row, and the width from the starting utilization of 60%
(run record Outline). The table gives the outline's figures.

=====================  ==========================================================
Figure                 Value
=====================  ==========================================================
Die                    116.856 by 303.210 um (35,432 um2), 2.59 times as tall
                       as wide
Core                   114.696 by 301.050 um, 1.08 um inside the die on every
                       side, 1,115 rows of 0.27 um
South band             75 rows (20.25 um) at the bottom of the core, with the
                       registers, throttle, monitor, synchronizers and the
                       core_clk entry
Channel stripes        8 stripes of 130 rows (35.1 um). Stripe c starts at
                       y = 21.33 + 35.1c um
SRAM columns           four columns of 8.36 um at x = 9.18, 31.58, 40.48 and
                       62.88 um, from y = 22.08 um to 301.344 um, in each
                       stripe one macro per column, placed MY, R0, MY and R0
Link column            5.4 um along the east edge of the core (x = 110.376 to
                       115.776 um), holding only the lnk_tx output and lnk_rx
                       capture registers
=====================  ==========================================================

The channel order runs from south to north, and in every stripe the
outbound pins of each edge sit below the inbound ones. Every figure
of this table is fixed by the floorplan script and its settings.

logic-01 holds 106,192 cells besides fill, decap and taps, the 32
SRAMs included (views check of logic-01). The ECO stage added 385 of
them and took out fill cells where it placed them. The utilization of
logic-01 is 68.3% of the core, and 7,728 of its 106,160 logic cells
(7.3%) are SLVT, against the specification's limit of 32% (``make
eco-checks``). route-11 read 68.1% and 6.8% (run record
"APB held inputs on apb_clk, and the layout route-11"). The cell
census was last taken on route-10, which held 106,432 cells, among them
10,341 hold delay cells, 3,056 clock tree cells, 325 gate copies and 43
buffers that take the other loads off lnk_tx output registers (``make
cell-census``). route-09 held 105,811, with 12,147 hold delay cells.

2.2 Orientations
----------------

The link pins stand on the east edge, so a copy west of a boundary
between two reticle columns faces east (R0 or MX), and its mirror east
of the boundary must face west (MY or R180). The table gives what each legal orientation
does to the pins.

===========  ===========  ==========================  =====================  ====================
Orientation  Link edge    Channel 0 and bit order     South-edge pins        Serves
===========  ===========  ==========================  =====================  ====================
R0           east         south, bits rise northward  south, APB to the      near side
                                                      west of core_clk
MX           east         north, bits rise southward  north, same order      near side
MY           west         south, bits rise northward  south, APB to the      far side of R0
                                                      east of core_clk
R180         west         north, bits rise southward  north, APB to the      far side of MX
                                                      east of core_clk
===========  ===========  ==========================  =====================  ====================

MY serves the far side of an R0 copy and R180 that of an MX copy. Each
pair puts stripe c of both copies at the same height, so lane c faces
lane c. R0 with R180, or MX with MY, would set lane c against lane 7-c
and shift the stripes by the band's 20.25 um.

In each stripe the lnk_tx pins of channel c fill the lower half and the
lnk_rx pins the upper half, in both copies. Between an R0 copy and its
MY mirror, bit b of lnk_tx_data on one side therefore meets bit b of
lnk_rx_data on the other 17.25 um higher, and the two directions of a
lane cross each other in the boundary channel. Each of a stripe's 274
link wires spans the same 17 um of height, so each needs a vertical
track of its own there. A bit keeps its layer (M4 for even bits, M6 for
odd ones, counted within the lane). The sideband wires rise by 9.84 um
in the same way, and tx_clk meets the mirror's rx_clk 1.28 um lower.
core_clk stays at the middle of the south edge in every orientation.

A boundary between two reticle rows would need the link edge facing
north or south. That is a quarter turn, which a FinFET process does not
allow, so the block as built serves only boundaries between reticle
columns. Of the 298 copies that the wafer's 7 x 12 array of reticles
needs, 144 or 154 stand at boundaries between rows, depending on which
way the array runs, and no legal orientation turns the link edge of
this block toward them.

3 Pins, supply and keep-outs
============================

3.1 Signal pins
---------------

The floorplan script places every pin from the settings, and the table
gives the result by edge. Positions are pin centres in um from the
die's lower left corner. West and east pins alternate between M4 and
M6 within each group, starting on M4. South pins stand on M5.

======  ==============================================  ================================  ========================
Edge    Pins                                            Position                          Order
======  ==============================================  ================================  ========================
West    fab_in_valid[c], fab_in_data[c*128 +: 128],     y = 21.708 to 38.796 in           as listed, bits rising
        fab_in_credit[c], fab_in_open[c]                stripe 0, 35.1 um higher each c   northward, 0.132 um apart
West    fab_out_valid[c], fab_out_data[c*128 +: 128],   y = 38.940 to 56.080 in           as listed
        fab_out_credit[c]                               stripe 0, 35.1 um higher each c
West    fab_out_ready                                   y = 11.196 (band), M4
East    lnk_tx_data[c*137 +: 137]                       y = 21.708 to 38.796 in           bits rising northward,
                                                        stripe 0, 35.1 um higher each c   0.126 um apart
East    lnk_rx_data[c*137 +: 137]                       y = 38.940 to 56.076 in           bits rising northward
                                                        stripe 0, 35.1 um higher each c
East    lnk_tx_sb[7:0], then lnk_rx_sb[7:0]             y = 1.980 to 10.576, then 11.820  bits rising northward
                                                        to 20.432 (band)
East    rx_clk, tx_clk                                  y = 150.992 and 152.272, M6       core's middle, 0.64 um
                                                                                          below and above
South   apb_clk, apb_rst_n, apb_psel, apb_penable,      x = 3.372 to 54.108               as listed, west to east
        apb_pwrite, apb_paddr, apb_pwdata, apb_prdata,
        apb_pready, apb_pslverr
South   rst_n, droop_alarm[3:0]                         x = 55.212 to 57.612
South   core_clk                                        x = 58.428, the die's middle
South   scan_en, scan_mode, scan_in[15:0],              x = 63.180 to 113.004             as listed, west to east
        scan_out[15:0]
======  ==============================================  ================================  ========================

Every output is driven by a flip-flop, except tx_clk and scan_out (irlc
Interface, section 1). The pins sit on the die edge, and the abutting
fabric router must meet the west pins at the same heights.

3.2 Supply pins and grid
------------------------

VDD and VSS are the only supplies. The block's pins are its M9 straps,
which run over the whole height of the die, and the stub of every M8
strap at the east and west edges. The table gives the grid from the
power grid script.

=========  =================  ========  ===========  ===================================================
Layer      Width (um)         Pitch     Direction    Role
=========  =================  ========  ===========  ===================================================
M9         1.600              10.8 um   vertical     pins. 10 VDD straps at x = 8.48 to 105.68 um and
                                                     11 VSS straps at x = 3.08 to 111.08 um (centres)
M8         1.600              10.8 um   horizontal   mesh, to the die edge
M7         0.544              10.8 um   vertical     mesh
M6         0.288              5.4 um    horizontal   straps
M5         0.120              5.4 um    vertical     straps, and over every SRAM at 1.08 um to reach its
                                                     M4 supply bars
M1, M2     0.018              row       horizontal   cell rails
=========  =================  ========  ===========  ===================================================

Under MY and R180 the strap places mirror about the middle of the die,
so VDD falls at x = 11.176 to 108.376 um and VSS at 5.776 to 113.776 um.
M8 and M9 carry supply alone, and signals use M1 to M7.

3.3 Static drop and its supply assumption
-----------------------------------------

Sign-off's IR check of logic-01 gave the static drop below at TT
(0.7 V), against the specification's 3%, beside route-10's. It feeds
each net with an ideal supply over its pin shapes on M9 (30 for VDD, 33
for VSS) and draws the power of section 7, 422 mW in logic-01. In
route-10 the worst drop of both nets lay at the clock buffer of an
SRAM. The place of logic-01's worst drop was not read.

======  ===================  ===================  ===================  ======
Net     Worst drop,          Average drop,        Worst drop,          Limit
        logic-01             logic-01             route-10
======  ===================  ===================  ===================  ======
VDD     13.0 mV (1.85%)      3.2 mV               14.7 mV (2.10%)      3%
VSS     17.1 mV (2.45%)      3.2 mV               15.5 mV (2.22%)      3%
======  ===================  ===================  ===================  ======

That power includes about 296 mW in the SRAMs from their typical-only
Liberty view (route-10's split, section 7), to which the sign-off
configuration's ``[power]`` table adds 1.2 mW per SRAM, an estimate.
The drop is therefore an estimate too. route-09 gave 2.12% on VDD and
2.55% on VSS at 419 mW, and route-05 1.93% and 2.34% at 412 mW.

The chip's supply must reach every M9 strap of both nets along its
length, and the chip grid's own drop down to the straps adds to the
block's. A supply that enters only at bumps over the block was not
computed.

3.4 Keep-outs and blockages
---------------------------

The table lists the keep-outs inside the block. None of them reaches
outside the die.

=================================  =====================================================
Keep-out                           Extent
=================================  =====================================================
SRAM halo                          1.08 um east and west and 0.81 um north and south of
                                   every SRAM. Rows stop there, so no cell stands in it
SRAM obstruction                   M1 to M4 over each macro, from its own view
SRAM pin edge                      M5 over a 0.2 um strip along the pin edge of each of
                                   the 32 SRAMs, set from global routing on, and not
                                   drawn in the GDS
Link column                        fence of 5.4 um along the east edge, closed to every
                                   cell but the link port registers
M8 and M9                          supply only, over the whole block
=================================  =====================================================

The chip can route no signal over the block, because the block's
supply mesh takes M8 and M9 everywhere and its signals take M1 to M7.

3.5 Views
---------

The hand-off views of a release are those of the logic ECO level.
``make eco-views`` writes them under build/eco/views from logic-01's
routed database (stage 5_4_logic) and its SPEF, and ``make views``
writes the same set for the frozen level from its own ECO stage (irlc
Verification, section 14). The table lists them.

=====================  ==========================================================
File                   Content
=====================  ==========================================================
irlc.gds               the GDS of ``make final``
irlc.lef               abstract with the size, signal pins, VDD and VSS on M8
                       and M9, and obstructions over every layer in use
irlc_MODE_KIT.lib      timing model at SS, TT and FF, in the func and shift
                       modes
irlc.v, irlc_logic.v   final netlist, with and without fill, decap and taps
irlc_KIT.spef          parasitics at each corner, three copies of the one
                       extraction, since the kit's RC rules hold one corner
irlc_func.sdc,         constraints of both modes
irlc_shift.sdc
irlc.scan              scan chains traced through the routed database
=====================  ==========================================================

The SRAM cells stay empty in the GDS, because the kit gives no layout
for its stand-in macro, and LVS compares them at their LEF pins. For
logic-01, ``make eco-views-check`` read every view back against the
database and found them equal. Every port slack of the six timing
models lies within 2 ps of the database's (8,819 in each functional
model and 8,818 in each shift model), both netlists have 4,422 signal
ports, the netlist without fill holds 106,192 cells, and the scan
description holds 16 chains with 18,535 flops and 53 lockup latches,
1,108 to 1,187 elements a chain. route-10's views gave the same ports,
flops and latches with 106,432 cells. The check's bad-input run
named each of its faults on route-10's views in CI, and was not run on
the views of logic-01.

A chip-level timer that reads the Liberty views must allow for three
things (irlc Verification, 14.3). The clock-to-output arcs leave out
the 5% derate, while the setup and hold arcs of the inputs include it,
so the top must set the block's derates with set_timing_derate
-cell_delay, or its output timing is 5% early (26 to 35 ps at SS in the
views check). The model writer also drops exceptions given with -to or
-through, which are the multicycle paths to scan_out (X-4) and the
bounds between clocks (X-6 to X-9), so the models are tighter there
than the constraints. The port budgets are referred to the mean
register arrival (section 1.1), which a model cannot hold, so budgets
read against a model are set against the ideal clock edge.

4 Clocks
========

4.1 Entry points and trees
--------------------------

The table gives each clock's pin and the tree behind it.

=========  =====================  ===========  ============  ==================================================
Clock      Pin                    func         shift         Tree
=========  =====================  ===========  ============  ==================================================
core_clk   south, M5, x = 58.428  680 ps       10 ns         spine of buffers to the middle of the stripes,
                                                             three equal-length binary trees at x = 20 um,
                                                             the centre line and x = 100 um to three taps a
                                                             stripe, then the 32 regional gates, their
                                                             copies by place and one buffer for each group
                                                             of ungated registers. A transmit tree along the
                                                             link column feeds the transmit-lane gates and
                                                             tx_clk
rx_clk     east, M6, y = 150.992  680 ps       core_clk      test mux at the pin, binary tree along the link
                                               through the   column, two buffers a stripe (capture registers
                                               test mux      in the column, rest of the receive lane)
apb_clk    south, M5, x = 3.372   10 ns        core_clk      test mux, tree below it
                                               through the
                                               test mux
tx_clk     east, M6, y = 152.272  680 ps       10 ns         output. core_clk inverted, from the transmit
                                                             tree's root through a chain of clock buffers,
                                                             the forwarding inverter and the same BUFx12f
                                                             port buffer as the lnk_tx outputs
=========  =====================  ===========  ============  ==================================================

The clock stage splits each regional gate's registers into groups by
place, with those of the south band apart from the rest. The groups are
formed so that each register lies within 40 um of its group's median
and each group holds 4 to 50 registers. The largest group keeps the
gate and its enable flop, and every other group is clocked by a copy of
the gate placed at the group's median. A copy is the same ICGx2 SLVT
cell on the gate's enable net and test pin, so a region keeps one
enable and one enable flop, and its copies open and close with its
gate. The copies of g_ch[c].u_cg_ob.u_icg are named
g_ch_c__u_cg_ob_u_icg_copy_k, and those of the ib, tx and rx gates
follow the same pattern. The 137 output registers of each transmit lane
stay on the lane's gate beside the transmit tree, and the rest of the
lane is grouped in the same way on copies fed from the core_clk taps.
Ungated registers are grouped in the same way too, each group on one
BUFx16f buffer. Each copy, ungated buffer and gate other than a
transmit-lane gate takes the nearest of its stripe's three taps, and
the groups of the band take those of stripe 0. In logic-01 the 32
regions stand on 356 gates, the 32 regional gates and 324 copies
(clock report of logic-01). route-10 had 357.

Every branch below a tap, each copy included, is padded at SS to the
slowest, and each SRAM's clock pins hang on the tree of the group of
its region nearest to them. The ECO stage then pads early branches on
the routed database until core_clk skew is within 58 ps, and an early
SRAM clock pin where one buffer keeps it under its region's mean and
the latest pin. It also pads the rx_clk capture buffer of each stripe
with one buffer, because the lnk_rx port budget refers to the mean
arrival of all rx_clk registers (section 4.2). In route-10 the ECO
stage placed no core_clk pad, no SRAM pad and one capture pad in each
of the 8 stripes, and at SS no SRAM clock pin is more than 2.5 ps
before its region's mean (the ECO stage's log of route-10). In
route-09, with one gate a region, 14 SRAM clock pins on 7 SRAMs stayed
10.0 to 14.3 ps before their region's mean (run record "One-corner ECO
sessions and the closure layouts route-08 and route-09", section 6).

The clock stage pads on estimated wires, and a routed branch can come
out later than it foresaw. The ECO stage therefore also takes a pad
cell off each branch whose latest pin at SS lies beyond 370 ps, as
long as every flop of the branch keeps setup slack beyond the pad's
delay and 5 ps. In route-11 the latest pin first read 384.3 ps at SS,
in inbound and outbound slice 5, and the ECO stage took one pad off
each of ten branches, which brought it to 369.6 ps (run record "APB
held inputs on apb_clk, and the layout route-11", section 3). The logic
ECO adds no clock cell. Its three new flops (section 6) take the clock
net of u_throttle.u_sideband.rx_live[2] as it stands, so logic-01
counts 13,040 core_clk pins against 13,037 in route-10.

4.2 Insertion and skew
----------------------

The fabric router on the west edge sees core_clk through the fabric
port registers. Their port delays are referred to the mean core_clk
arrival, so the fabric router's own clock must reach its registers with
that insertion. The table gives insertion and skew from the clock
report of logic-01 (``make eco-checks``), beside those of route-11's
ECO stage (``make checks``) and the hand-off clock report of route-10
(irlc Clock Hand-off), in ps. Latency is the midpoint of the early and
late arrival with the functional derates. core_clk is read over every
flop and SRAM clock pin (13,040 pins in logic-01, 13,037 in route-11
and route-10), and rx_clk over the 1,104 capture registers.

=================================  ========  ========  ========  ========  ========  ========  ==========
Figure                             logic-01  logic-01  route-11  route-11  route-10  route-10  Target
                                   SS        FF        SS        FF        SS        FF
=================================  ========  ========  ========  ========  ========  ========  ==========
core_clk mean insertion            345.1     233.9     345.0     233.8     323.6     219.7
core_clk latest pin                369.7     258.6     369.6     258.9     351.8     238.1     380 at SS
core_clk skew over all pins        44.7      38.6      44.8      39.0      47.4      30.8      60
core_clk skew, worst region        39.2      38.0      39.2      38.4      38.0      26.7      60
rx_clk mean insertion at capture   172.8     112.5     172.8     112.5     173.2     112.7
rx_clk latest capture register     176.4     115.1     176.4     115.1     175.3     114.7     185 at SS
rx_clk skew at capture             7.5       6.2       7.5       6.2       6.4       6.0       60
=================================  ========  ========  ========  ========  ========  ========  ==========

Every figure with a target meets it. In logic-01 the latest core_clk
pin (369.7 ps at SS) lies in inbound slice 6, 10.3 ps under the
target, and the largest skew in a region is that of the ungated
registers at SS and of receive lane 7 at FF. The report counts 32
regions on 356 gates, the regional gates with their copies by place.
Each region has one enable flop driving ENA of its gate and copies
with no logic between, and 11,240 of the 12,976 core_clk flops (86.6%)
are behind them. The three flops that the logic ECO adds are ungated.
The report times the enable at every gate and copy. The least enable
setup slack is 80.9 ps at SS and the least enable hold slack 65.3 ps at
FF, both at copies of inbound slice 6's gate. The logic ECO changes no
clock cell, and it moves route-11's figures by at most 0.4 ps.

route-11 was built anew from a synthesis that the held inputs'
constraints changed, and its latest pin lies 17.8 ps later than
route-10's, after the ECO stage gave back ten pads (section 4.1). For
comparison, route-09, with one gate a region, read 434.8 ps at the
latest pin (mean 404.5 ps) and 57.3 ps of skew at SS, and route-05,
which had no ECO stage, read 411.6 ps and 112.7 ps. The clock report
does not cover the apb_clk tree.

Sign-off's clocks check of logic-01 passed 16 of 16 items. It
compares each port register's clock arrival with the mean arrival of
the clock's registers. The table gives the largest difference at each
corner of the functional mode, in ps, with route-10's and the check's
limit.

=========  ====================  ====================  ========  ===============================
Clock      logic-01 SS/TT/FF     route-10 SS/TT/FF     Limit     Port registers
=========  ====================  ====================  ========  ===============================
core_clk   26.4 / 18.4 / 16.0    15.0 / 11.3 / 10.5    34        3,225 fabric port registers
rx_clk     20.3 / 17.0 / 15.7    21.0 / 17.7 / 16.2    34        1,104 lnk_rx capture registers
apb_clk    0.6 / 0.8 / 0.9       0.6 / 0.4 / 0.5       500       37 register bus port registers
=========  ====================  ====================  ========  ===============================

In logic-01 the worst core_clk port register is
g_ch[5].u_ib_slice.fab_valid, 26.4 ps after the mean at SS.

The capture registers hang on a branch of their own in each stripe, on
short leaves for their 185 ps insertion budget, so they arrive before
the mean of all rx_clk registers, 190.7 ps at SS in logic-01's
sign-off run and 191.2 ps in route-10's. The
fabric port registers of core_clk read 15.0 ps at SS, against 29.1 ps
in route-09. In route-08, before the capture pad, the worst
(g_ch[3].u_rx_lane.capture[8]) was 37.9 ps early at SS, 755 of the
1,104 registers were over 34 ps, and that run failed the clocks check.
A pad in the clock stage placed nothing, because placement wires read
the capture registers about 20 ps later than the routed ones and left
no room under 185 ps. The ECO stage therefore places the pad on the
routed wires. In route-10 the same register is 21.0 ps early (170.2 ps
at SS), and the latest capture register stays at 175.3 ps, 9.7 ps under
its budget. route-09 read 22.2 ps early and 175.8 ps (run record
"One-corner ECO sessions and the closure layouts route-08 and
route-09", section 6).

4.3 Link window at the pins
---------------------------

The mirror sees this block through the lnk_tx and tx_clk pins. Each
lnk_tx output must change 200 to 340 ps after each tx_clk rise at the
pins, and the block needs the same window on lnk_rx against rx_clk. The
table gives what logic-01 reads on the lnk_tx side, in ps, with
route-10 and route-09 for comparison from before and after the gate
copies and route-05 from before the transmit branch was redesigned.
The change times come from the clock reports of section 4.2, the
slacks from the whole sign-off runs.

====================================  ===============  ===============  ===============
Figure                                SS               TT               FF
====================================  ===============  ===============  ===============
Change after tx_clk rise, logic-01    188.3 to 326.8   not read         263.0 to 339.0
Setup slack, logic-01                 +6.0             -5.2             -12.1
Hold slack, logic-01                  -9.2             met              met
Change after tx_clk rise, route-10    186.9 to 335.1   not read         261.5 to 344.2
Setup and hold slack, route-10        -3.1 and -10.8   -11.7 and met    -17.6 and met
Change after tx_clk rise, route-09    181.2 to 336.2   not read         257.8 to 345.8
Setup and hold slack, route-09        -6.2 and -18.5   -17.2 and met    -20.4 and met
Change after tx_clk rise, route-05    164.7 to 376.3   not read         236.3 to 352.0
Setup and hold slack, route-05        -48.3 and -37.9  -37.4 and met    -27.9 and met
====================================  ===============  ===============  ===============

In logic-01 2 of the 2,203 ends miss setup at TT and 441 at FF, the
worst at lnk_tx_data[665] from g_ch[4].u_tx_lane.lnk_word[117], and 168
ends miss hold at SS, the worst at lnk_tx_sb[3]. route-11 reads the
same change times, and its slack run read the same worst figures with
442 and 443 ends at FF (sign-off runs signoff-route11-a and
signoff-route11-b). The logic ECO changes no clock cell and no transmit
register, so the window is route-11's. In route-10 the setup miss at
SS lay at one end, 96 ends missed at FF and 779 missed hold at SS.
Setup and hold slack at SS add up to -3.2 ps in logic-01, against
-13.9 ps in route-10 and -24.7 ps in route-09.
Since route-10 each transmit-lane gate clocks only the lane's 137
output registers, the rest of the lane standing on copies, and the
1,104 output registers stay within 13.3 ps of each other at SS and
10.1 ps at FF in logic-01, against 11.6 ps and 8.7 ps in route-10 and
20.9 ps and 13.3 ps in route-09. The 5% derates on the unshared
register branch and tx_clk chain, the rise-to-fall offset at the
transmit root and that spread still take more than the window. The
window is not met, and the redesigned transmit branch and two more
attempts did not meet it (run records "tx_clk chain against the lnk_tx
window" and "Transmit clock branch against the lnk_tx window").

Both copies are the same block, so the mirror's lnk_rx pins receive
this window less any difference in the boundary wires. The lnk_rx
inputs are timed against the specification's 200 to 340 ps, and their
slack against the window that the mirror actually gives has not been
computed for a pair. Every picosecond of delay difference between a
lane's wires and the forwarded clock wire also moves that lane's bits
in the window, so the boundary wires of a lane and its clock must be
matched.

4.4 Duty cycle of core_clk
--------------------------

tx_clk is core_clk inverted. The lnk_tx outputs launch on the rising
edge of core_clk and tx_clk rises on its falling edge, so the lnk_tx
change moves against tx_clk one for one with the difference between the
high phase of core_clk and 340 ps. A shorter high phase moves the
change later, toward the 340 ps edge, and a longer one earlier, toward
the 200 ps edge. Both constraint files take core_clk at 50% and model
no duty-cycle error, and the window already misses at SS (section 4.3),
so the duty-cycle error of core_clk at the block's pin is an
integration requirement (irlc Design Review, item T-3). It must be
counted in the link budget of each pair of copies, for this block's
outputs and for the mirror's.

Inside the block the falling edge at the transmit root lags the rising
edge by 20.7 ps at SS and 7.3 ps at FF in cts-09, on placement wires
(run record "Transmit clock branch against the lnk_tx window"). Timing
includes this offset.

5 Resets and bring-up
=====================

5.1 Resets
----------

Both resets are asserted at once and released through a synchronizer
in each clock domain that they reset. They may be asserted in either
order and alone. The table gives their minimum lengths (specification,
section 4.2).

===========  ======================================  ============================================
Reset        Minimum low time                        Clears
===========  ======================================  ============================================
rst_n        8 core_clk and 8 rx_clk cycles, both    the core and link domains. The link retrains
             clocks running                          and the mirror restarts its own link
apb_rst_n    4 apb_clk cycles, apb_clk running       the register bus interface
===========  ======================================  ============================================

rx_clk is the mirror's tx_clk, so rst_n needs the mirror's core_clk
running, whatever the mirror's own reset does. The core domain leaves
reset four core_clk cycles after rst_n rises (two synchronizer edges
and two pipeline stages). From the third cycle of rst_n the block
holds its ports closed, every lane carries the idle word and the
sideband sends all ones. A reset of one side alone loses the flits that
cross the link at that moment in both directions, and both sides
resume on the identity map (specification, section 7.8).

5.2 Fabric ports and fab_out_ready
----------------------------------

fab_out_ready is a registered output. It is low while rst_n is low and
rises once the credit counters of the inbound slices leave reset.
Credits that the fabric returns while it is low are ignored. After each
rise the fabric must return one credit for every free buffer of each
channel, and one for each buffer that it frees after that. When rst_n
falls, fab_out_ready falls one cycle before fab_out_valid stops, so the
fabric must take a flit that arrives in the first cycle in which
fab_out_ready reads low.

Toward the link, fab_in_open[c] rises only once channel c has opened
after training, and the block then returns 128 credits for the channel,
one a cycle. The fabric may send a flit on c only with a credit, and
flits in the window after fab_in_open[c] falls follow the close rule of
the specification, section 5.1.

5.3 Register bus
----------------

An access whose access phase begins while the core domain is in reset
ends with PSLVERR and no effect within three apb_clk cycles, and so may
one that begins up to three apb_clk cycles after the core domain leaves
reset. Every other access completes with pready within 10 apb_clk
cycles of its access phase (irlc Interface, section 2). The bus
interface starts an access on apb_psel and does not read apb_penable.
The master must hold apb_paddr, apb_pwdata and apb_pwrite from the
setup phase until pready, with apb_psel high as long, as APB requires,
because X-6 rests on it.

CTRL resets with POLICY_EN set, so the throttle policy runs from reset
with the reset values of ALARM_LANES. Unused droop alarms must be tied
low.

5.4 Link bring-up over the sideband
-----------------------------------

After the core reset is released, each side sends TRAIN in every
sideband slot, with ready set once it has received a TRAIN. A side
becomes ACTIVE on a TRAIN with ready or on any good symbol other than
TRAIN in the locked frame. It then takes every inbound channel on the
identity map at once and opens every outbound channel two frames (32
cycles at N = 8) later. STATUS gives LINK_ACTIVE, ELASTIC_RUNNING and
FAB_OUT_READY for software that waits on the link.

At the logic ECO level a side decodes no sideband symbol during a quiet
time, so that it cannot train on symbols that the mirror composed
before it saw the reset or the restart (specification, sections 4.2 and
7.8). After a core reset the quiet time lasts 12N core cycles from the
release (96 at N = 8), because the reset also resets the transmit frame
counter. After a link restart it runs from the restart to the third end
of an odd transmit frame, 8N + 1 to 12N cycles after link_clear falls,
depending on the phase of the frame. Training then ends at most 25
cycles after the later of the two sides' quiet times, and the table
gives the bound in each case (specification, section 7.1).

==================================  ================  =====  ======
Case                                Training by       N = 8  N = 10
==================================  ================  =====  ======
Both sides reset, same release      release +         121    145
                                    12N + 25
One side reset, mirror ACTIVE       release +         137    161
                                    12N + 41
Link restart of one side at edge R  R + 12N + 52      148    172
==================================  ================  =====  ======

Each case lies within the 300 core cycles in which both sides must
train after the later reset release or a restart. The testbench's
workload run checks that bound after reset, and the run restart_wait
checks that both sides open within 300 cycles of a restart in the
wait to open. The frozen RTL has no quiet time, so the frozen level
fails the runs stale_train and restart_wait (section 8).

An ACTIVE side restarts its link when the mirror is reset, since a
mirror in reset sends all ones and an ACTIVE side that drops four
symbols restarts. A restart closes every channel, discards the flits
held on that side and retrains, and LINK_RESTARTS counts it.

6 Scan
======

The block has 16 scan chains that shift on core_clk at the tester's
100 MHz through the test muxes. Chain k runs from scan_in[k] to
scan_out[k], and each chain starts and ends on an ungated core_clk flop
of the south band. A lockup latch (DLLx1) stands at each of the 53
links between clock regions. Every link runs from QN to the next SI,
so a chain of odd length delivers its bits inverted. Placement writes
the chain file that gives each chain's order, and the hand-off views
carry the chains traced through the routed database (section 3.5). The
logic ECO leaves the chains as route-11 has them. The table gives the
chains of route-10 from its chain file, and the scan description of
logic-01's views holds the same 16 chains with 18,535 flops and 53
lockup latches.

=====================  ======  ==============  ======================================
Chains                 Count   Flops a chain   Clock regions
=====================  ======  ==============  ======================================
core_clk and apb_clk   10      1,182           three or four gated regions each, one
                                               with the apb_clk flops, and 4 or 5
                                               lockup latches
core_clk, ungated      1       1,181           ungated flops only, no latch
rx_clk                 5       1,106 to 1,107  rx_clk flops between two band flops,
                                               2 lockup latches
=====================  ======  ==============  ======================================

A full load takes 1,182 shift cycles, 11.82 us at 100 MHz. The traced
chains of logic-01's views, like route-10's, hold 1,108 to 1,187
elements, the flops with the latches.

The three flops that the logic ECO adds, u_throttle.u_sideband.quiet
and quiet_frames[1:0], are not on any scan chain. They are plain flops
without a scan input on the ungated core_clk net of rx_live[2], set by
the core reset and by link_clear, so scan can neither load nor observe
them. Their state after a shift is not set by the pattern, so a test
must apply rst_n before functional traffic. The chains are stitched at placement, before the clock
stage copies the gates, so a chain that walks a region passes between
copies of its gate without a lockup latch, and those links are timed
and repaired as shift-mode hold paths.

In the shift mode scan_mode and scan_en are high and rx_clk and apb_clk
low. Both scan controls are set by case analysis in each mode, so
neither file times their changes, and the tester must let them settle
before the first edge of a shift. scan_in and scan_out have 0 to 4.5 ns
of input and output delay against the mean core_clk arrival at 10 ns.
In the functional mode the same ports keep the 4.5 ns budget and are
timed over 8 core periods (5.44 ns) with hold at the launch edge (X-3
and X-4). In logic-01's whole sign-off run the shift mode met setup
with at least 551.6 ps (at SS) and hold with at least 4.5 ps (at FF,
from lnk_rx_data[600] to g_ch[4].u_rx_lane.capture[52]). route-10's
run read 593.9 ps and 6.9 ps, the latter on a scan link. In logic-01
all 16 chains shifted in the simulation of the routed netlist, with 16
of the 32 regional gates made 100 ps late, and matched the chain
description of the views (irlc Verification, 11.9). scan_en reaches every scan
flop, regional gate and copy through a tree of 1,209 buffers in
logic-01, 13 cells deep from the port at most, whose worst slew is 90.6
ps at SS (at g_ch[0].u_tx_lane.lnk_word[10]), read by the shift
simulation's netlist writer on wires estimated from placement, not
extracted. route-10's tree had 1,211 buffers, 14 deep, with the same
worst slew. The test pin of each copy, and
those of each gate and its enable flop once the clock stage has moved
them, join the nearest last net of that tree. In the first routed trial
of the copies (eco-05) the copies' test pins stood on their gates'
scan_en nets, which then reached across each region, and 553 SE pins
were over the 320 ps slew limit, the worst at 748 ps at SS. In
logic-01 sign-off's electrical check found no pin over that limit
(section 9).

At the chip, rx_clk is the mirror's tx_clk, which keeps running during
shift when the mirror shifts too. The test mux then selects core_clk
alone, but the shift file takes rx_clk as held low and the shift
simulation drove it low, so a running rx_clk in shift has been neither
timed nor simulated. In the functional mode scan_mode and scan_en must
be tied low, since X-2 to X-4 rest on it. A capture cycle, with
scan_mode high and scan_en low, has no constraint file and has not been
timed, and no test patterns have been generated.

7 Power
=======

Sign-off's power check of logic-01 passed 5 of 5 items with 422.3 mW
in all. The split below is that of route-10's power
check, at TT, from the activity of the testbench's workload run (every
channel at full rate both ways, 3,358 ns) on the final netlist with
extracted wires. The activity comes from a run without cell delays, so
glitch power is left out.

==========================  ==========  ======================================
Part                        Power (mW)  Basis
==========================  ==========  ======================================
Total                       422.7       all cells and SRAMs
SRAMs                       295.7       typical-only Liberty view of the kit's
                                        stand-in macro, with the sign-off
                                        configuration's 1.2 mW per SRAM added.
                                        An estimate
Clock network               35.1
Registers                   50.8
Combinational logic         41.2
Leakage                     4.4         part of the rows above
==========================  ==========  ======================================

Over the die that is 11.9 W/mm2, and 3.6 W/mm2 without the SRAMs
(route-10).
route-09 gave 419.1 mW in all, with 31.6 mW in the clock network, and
route-05 412 mW. The SRAM figure belongs to the stand-in
view and must be replaced by the real memory's.

8 Known misses
==============

The table gives every miss that integration must know, from the
pending list, the sign-off runs of logic-01 and route-11, the
project's checks, the README and the run records, with its latest
figure. The first three stand in the pending list, the lnk_tx window
under its two slack rows at each level and its own row.

======================  ===============================================  ==================================================
Miss                    Figure and run                                   Cause and state
======================  ===============================================  ==================================================
lnk_tx window           change 188.3 to 326.8 ps after a tx_clk rise at  the 5% derates on the unshared register branch and
                        SS and 263.0 to 339.0 ps at FF (clock report of  tx_clk chain, the rise-to-fall offset at the
                        logic-01). Setup -5.2 and -12.1 ps at TT and     transmit root and the output registers' spread
                        FF, hold -9.2 ps at SS (whole run logic-01)      take more than the window (section 4.3). Pending
                                                                         after the redesign and two more attempts
Frozen level's bench    runs stale_train, window_edge and restart_wait   the frozen RTL has neither the quiet time nor the
                        fail on the frozen RTL, 14 of 17 bench items     reading of 128 as ahead. The runs pass at the ECO
                        (frozen level's bench run signoff-test3)         level, which the release carries. Pending at the
                                                                         frozen level
Frozen level's          not measured, since both need every bench run    as the row above. At the ECO level coverage is
coverage and mutants    to pass                                          98.9% of lines and 97.4% of branches (run
                                                                         signoff-eco-test). Pending at the frozen level
Mutant 91 of the ECO    survives the control draw, 19 of 20 caught       no state reached from reset sets a flit ahead in
level                   (run signoff-eco-test and whole run logic-01)    SYNC, so it changes no output, and sign-off's
                                                                         proof of that was undecided (irlc Verification,
                                                                         10.6). Within the bar of 14 of 20
Quiet-time flops        not on a scan chain                              neither controllable nor observable by scan
                                                                         (section 6)
Reticle row boundaries  no legal orientation (section 2.2)               open, for the chip plan to settle
SRAM                    typical-only stand-in with no layout             timing, power and drop figures are estimates. The
                                                                         real macro must replace it
Capture and patterns    no capture-mode constraints, no patterns         section 6
Link pair               window of one copy against the lnk_rx slack of   not computed
                        the other
Supply at bumps         drop with the supply at bumps only               not computed (section 3.3)
Liberty views           clock-to-output arcs without the 5% derate, no   the top must set the derates (section 3.5)
                        exceptions given with -to or -through
Equivalence of the ECO  sign-off's equiv check of logic-01 ends in an    the check against the synthesis of the patched
level in sign-off       error, 17 of 18,673 registers undecided          copy does not decide the receive lanes' syndrome
                                                                         registers, which the ECO does not change. The
                                                                         project's two-step proof against the patched RTL
                                                                         passes and stands in. A pending row of the
                                                                         command ('tool:')
Sign-off                SIGNOFF FAIL in logic-01, on the equiv check     the equiv row of the pending list came after
                        and the record, with slack open on the pending   the run, and the release runs record their
                        lnk_tx rows (section 9)                          figures (section 9)
======================  ===============================================  ==================================================

The APB held inputs are no longer a miss. The locked limits now allow a
maximum delay of 5.18 ns, one core period after the bus's 4.5 ns input
delay, so X-6 times the inputs on apb_clk within it, and the crossing
check takes them as qualified (run record "APB held inputs on apb_clk,
and the layout route-11"). route-10 and the layouts before it kept the
asynchronous bound under the scheme other, which sign-off did not
verify.

route-09 also missed the core_clk insertion target, 434.8 ps at the
latest pin at SS (mean 404.5 ps) against the specification's 380 ps,
because every branch was padded to the slowest, an outbound slice whose
tree below its one gate spanned several stripes. The gate copies by
place mended it, and route-10 read 351.8 ps at the latest pin (run
record "Regional gates copied by place, and the layout route-10", and
irlc Design Review, section 8). route-11's first build missed it again
at 384.3 ps, and the ECO stage's give-back of pads on late branches
brought it to 369.6 ps (section 4.1). logic-01 reads 369.7 ps, 10.3 ps
under the target. Of the clock targets only the lnk_tx window stays
missed.

route-08 also missed the skew of the rx_clk port registers, 37.9 ps
at SS against the clocks check's 34 ps. The capture pads of the ECO
stage mended it, and route-10 reads 21.0 ps (section 4.2, and irlc
Design Review, item C-8).

The README's section Known weaknesses lists the remaining weaknesses of
verification, among them a scan shift simulation without cell delays.

9 Sign-off run logic-01
=======================

In the release checkout of release 1.1, which rebuilt logic-01 byte
for byte, the ECO level's whole run with its figures recorded ended
SIGNOFF OPEN: 26 checks passed, slack stayed open on the lnk_tx rows
and equiv on the command's row of the pending list, which the
project's two-step proof stands in for (irlc Releases, section 2). The
run described below is the first whole run of logic-01, made before
that row and without the record.

``signoff run signoff/irlc_eco.toml`` ran on logic-01. The ECO level's
configuration has the same limits as the frozen level, a [frozen]
table that holds logic-01 to route-11's final DEF, and goals of its
own, and it reads the patched copy of the RTL, bench and models. The block is not signed
off. The run took 59 minutes and ended with SIGNOFF FAIL. 27 checks
passed, slack stayed open on the three lnk_tx rows of the pending list,
the equiv check ended in an error, and the record check failed because
the run was made without ``--record`` and runs/signoff.csv held no
row for the ECO level. The equiv error has stood in the pending list
since, as a row of the command itself that the project's two-step proof
stands in for, and the release runs of ``make signoff`` record their
figures. antenna, rebuilt, levels and faults did not
apply, the antenna check because the kit has no antenna rules. The
table gives the checks that integration reads,
from the run's log and reports, with route-10's whole run beside them.

============  ==============  ==================================================  ================================
Check         Items           Result, logic-01                                    route-10
============  ==============  ==================================================  ================================
slack         39 of 42        the three lnk_tx rows of the pending list fail      38 of 42, four lnk_tx rows,
                              (section 4.3). Elsewhere the least setup slack is   +10.4 ps and +6.9 ps, shift
                              +3.4 ps at SS and the least hold slack +0.3 ps at   +593.9 ps and +6.9 ps
                              FF (fab_out_credit[3] to the credit register of
                              inbound slice 3) in the functional mode, and
                              +551.6 ps and +4.5 ps in the shift mode
crossings     10 of 10        4,511 crossings, each of a listed scheme (4,490     10 of 10, 4,511 crossings, the
                              qualified, 13 reset, 8 synchroniser). The 41 of     held inputs under the scheme
                              the APB held inputs are qualified (X-6). The        other, not verified
                              shift mode is not searched
frozen        6 of 6          pins, pin order, outline, placement and clock tree  did not apply
                              unchanged from route-11's final DEF, but for the
                              three quiet-time flops as new clock sinks
electrical    13 of 13        worst slew 278.0 ps against 320 ps, least load      13 of 13, 292.6 ps and 14.99
                              slack at 12.2 fF against 23.04 fF                   fF
routing       6 of 6          no open, no router violation                        6 of 6
drc           3 of 3          no judged violation on 75 of 372 windows, 70,955    3 of 3, 72,590 markers
                              markers in the 15 rules that stock blocks break
lvs           7 of 7          no short or open. The kit has no LVS deck, so the   7 of 7
                              metal and vias were traced to the cells' pins and
                              no device was extracted, and the SRAMs were taken
                              at their LEF pins
bench         17 of 17        all twelve runs pass on the patched RTL, among      not comparable, the frozen RTL
                              them stale_train, window_edge and restart_wait
gatesim       24 of 24        the bench on the synthesized and final netlists     passed
equiv         5 of 6, error   the next states of 17 of 18,673 registers, in the   6 of 6
                              receive lanes' syndrome, stayed undecided against
                              the synthesis of the patched copy, so the check
                              fails (irlc Verification, 12.4)
rtl           7 of 7          compared with scan_en at 0 and without scan_out.    7 of 7, 243 of 62,805 points
                              243 of 62,827 compare points rest on 20,000         on random cycles
                              random cycles, not a proof
coverage      3 of 3          98.9% of lines (1,223 of 1,237) and 97.4% of        98.9% and 97.1%
                              branches (445 of 457)
clocks        16 of 16        port register skew at most 26.4 ps on core_clk and  16 of 16, 15.0 and 21.0 ps
                              20.3 ps on rx_clk, against 34 ps (section 4.2).
                              Clock slew 27.2 ps at most at TT, against 60 ps
exceptions,   3, 19 and 24    22 exceptions over 2,559 excepted endpoints,        passed, 23 exceptions
constrained,  of 24           84,520 timed endpoints, both files read at three
sdc                           corners
goals         12 of 12        1,505.9 Gb/s each way, latency 4 cycles outbound    7 of 7
                              and 8 inbound, channel change in 68 cycles (58 at
                              the mirror). ECO bounds: no cell moved or
                              removed, 385 cells added (at most 400), 172
                              resized (at most 200), 1,369 nets rerouted (at
                              most 1,500)
record        error           no row for the ECO level in runs/signoff.csv        did not apply
mutants       2 of 2          30 of 30 caught in the full set, with 2 more        30 of 30 and 20 of 20
                              proved equivalent, and 19 of 20 in the control
                              set. Mutant 91 survives (section 8)
power         5 of 5          422.3 mW at TT (section 7)                          422.7 mW at TT
ir            2 of 2          1.85% on VDD and 2.45% on VSS (section 3.3)         2.10% and 2.22%
structure,    7, 7, 4, 2, 7   passed. The structure check lists the 53 lockup     passed
placement,    and 7 of 7      latches and 5 unread inputs, and the design has
size, grid,                   76,419 synthesized cells of the 170,000 planned
macros
============  ==============  ==================================================  ================================

The parasitics check passed 3 of 3 items and the corners check 11 of
11, with one set of RC rules for the slow and the fast corner, since
the kit's extraction rules hold one corner.

The DRC deck runs on 75 of the die's 372 windows, which its seed
draws. In logic-01 it found 70,955 markers in 15 rules that stock
blocks break too, and the check does not judge them. The run's log
gives no split by rule, so the table gives route-10's markers by rule,
72,590 in all, with those of route-09 for comparison.

=================  ========  ========
Rule               route-10  route-09
=================  ========  ========
V7.M8.AUX.2        18,507    18,507
V5.M6.AUX.2        17,239    16,974
V4.M5.AUX.2        12,155    12,155
V6.M7.AUX.2        6,742     6,742
LIG.S.4-5          4,468     4,465
M1.S.2             4,451     4,425
V2.M3.AUX.2        4,002     4,002
M4.S.5             3,461     2,934
M5.S.5             1,350     1,210
V0.S.1             113       25
LIG.LISD.S.7       36        36
M4.S.3             31        38
M4.S.4             19        20
V1.S.4             10        10
LIG.SDT.S.8        6         6
=================  ========  ========

route-09 left 71,549 such markers unjudged, and route-05 68,949. The
other 297 windows were not checked.

The ECO stages' own timing, which loads one corner at a time, read the
slacks below in ps, from the reports of logic-01's stage 5_4_logic,
route-11's ECO stage (run record "APB held inputs on apb_clk, and the
layout route-11") and route-10's. They differ from sign-off's by a few
ps, and the table gives them only to relate the flow's reports to the
runs above.

======================  ===================  ===================  ===================
Slack                   logic-01             route-11             route-10
                        (SS / TT / FF)       (SS / FF)            (SS / TT / FF)
======================  ===================  ===================  ===================
Functional setup        +1.3 / +132.9 /      +0.9 / not given     +0.6 / +130.2 /
                        +180.3                                    +194.5
Functional hold         +19.0 / +13.1 /      +19.0 / +6.3         +24.6 / +14.9 /
                        +6.3                                      +7.0
Shift hold              +24.3 / +14.0 /      not given / +4.6     +24.6 / +14.9 /
                        +4.6                                      +4.0
======================  ===================  ===================  ===================

The logic ECO left 26 ends short of SS setup after its change, at
-24.7 ps, and gave 172 cells on those paths the next faster threshold
voltage, which keeps their footprint and wires (161 to SLVT and 11 to
LVT), as the run record "Logic ECO of the quiet time and the count
edge, logic-01" gives.

route-11 had no whole run of its own. Its crossings, electrical and
slack checks passed or stayed open as in logic-01, with 442 and 443
ends missing setup at FF (sign-off runs signoff-route11-a and
signoff-route11-b), and its exceptions, constrained and sdc checks
passed (section 1.2). route-10's whole run (``signoff run
signoff/irlc.toml --record``, 50 minutes) ended with SIGNOFF OPEN: 27
checks passed, slack stayed open on four lnk_tx rows, and frozen,
antenna, rebuilt, levels, faults and record did not apply.
route-09, the layout before the gate copies, also ended its whole run
with SIGNOFF OPEN on the same four lnk_tx rows, at -6.2, -17.2 and
-20.4 ps of setup and -18.5 ps of hold. route-08, the layout before the
capture pads, ended with SIGNOFF FAIL, because the clocks check failed
on the skew of the rx_clk port registers (section 4.2) beside the same
open lnk_tx rows.
