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

The layout is route-15, that of revision 3.1: revision 3 with the SRAM
port gates, and the throttle policy and bus interface reset mends. The
flow builds it from rtl/ and a clean checkout to GDS, with the timing
ECO stage (5_3_eco) on the routed database. Layout figures below are
those of route-15 from the release 3.1 build, ``make signoff`` in a
clean checkout of commit 4d794fa, and of its whole sign-off run
(section 9). Figures of route-14, the layout of release 3.0, are given
for comparison where marked so. Section 8 lists the points
that integration must know. Timing, power and drop figures rest on the
SRAM's typical-only Liberty view, which the kit provides for a
stand-in macro, and are estimates.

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
                        tx_clk generated from core_clk
shift  irlc_shift.sdc   core_clk 10 ns (the tester's 100 MHz),      scan_mode 1, scan_en 1,
                        tx_clk generated from core_clk              rx_clk 0, apb_clk 0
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
must name the reference pin itself, or give the ports the mean
insertion of section 4.2 as latency, which was not compared with that
pin's arrival.

1.2 Exceptions
--------------

The table lists every exception of the two files, with the paths that
it covers, its reason as the file's comment gives it, and the test,
assertion or check that stands behind it.

=====  =====  ============================================  ============================================  ====================================================
Item   Mode   Exception and paths                           Reason                                        Test, assertion or check behind it
=====  =====  ============================================  ============================================  ====================================================
X-1    func   Latency of 230 ps on tx_clk while the clocks  Stands in for the tx_clk branch beyond the    None needed for the routed layout. The flow's stages
              are ideal. It covers every lnk_tx output      output registers' clock, so that placement    after the trees and sign-off time the propagated
              against tx_clk before the clock trees.        times the window that the tree will give.     tree, and the routed window of section 4.3 carries
                                                            The 230 ps are 140 ps of data path and 90 ps  no trace of it.
                                                            at SS. One latency serves every corner, so
                                                            hold at FF reads the SS figure. Propagated
                                                            clocks replace it.
X-2    func   Case analysis, scan_mode 0 and scan_en 0.     The test muxes pass the functional clocks,    The testbench drives both low in every run and fails
              The rx_clk and apb_clk test muxes, the test   and every regional gate follows its enable.   a run in which scan_en is not low at a rising
              pins of the 32 regional gates and their                                                     core_clk edge. The layout equivalence proofs hold
              copies by place, and the SE pins of every                                                   scan_en at 0. scan_mode is held low by the testbench
              scan flop.                                                                                  but not checked.
X-3    func   Multicycle, setup 8 and hold 7, from          scan_en is low in this mode, so no chain      The testbench's scan_en check of X-2 (message
              scan_in[15:0]. The 16 paths from the scan_in  head captures its SI. The 4.5 ns budget is    "scan_en is not low in a functional run"), at every
              port buffers to the SI pins of the chain      kept and timed over 8 core periods (5.44      rising core_clk edge of every run. A copy of the
              heads, ungated flops of the south band or     ns), with hold at the launch edge. Over 7     testbench with scan_en driven high fails the
              falling-edge lnk_tx port registers.
                                                            periods the 260 ps left inside the block did  workload run. The shift simulation shows that no
                                                            not hold the chain heads' FF hold delay at    flop takes SI while scan_en is low (irlc
                                                            SS, 2.5 times as long, beside the derated     Verification, 13.1).
                                                            reference pin.
X-4    func   Multicycle, setup 8 and hold 7, to            scan_en is low, so scan_out is not sampled    As X-3.
              scan_out[15:0]. The 16 paths from the last    in this mode. Timed as X-3.
              flop of each chain, an ungated flop of the
              south band, to its port.
X-5    func   Maximum delay of 680 ps without clock         Resets are asserted at once and released      Sign-off's crossing check (schemes reset and
              latency, and no hold check, from rst_n,       through the reset synchronizers, and the      synchroniser) in the whole run of route-15. The
              apb_rst_n and droop_alarm[3:0]. The paths to  alarms enter through 2-flop synchronizers.    bench run resets (each reset alone at its minimum
              the first stages of the core_clk, rx_clk and  Each keeps a bound of one core period to its  length in mid-traffic, both together, in every
              apb_clk reset synchronizers and of the        first stage and has no hold relation to any   apb_clk cycle of a write). The four-state reset
              monitor's alarm synchronizers.                clock.                                        simulation (irlc Verification, 11.3). The bench run
                                                                                                          policy and the monitor's unit test for the alarms.
X-6    func   Input delay of 4.5 ns on apb_clk, as the      The core samples these inputs on core_clk     The testbench's check of the held bus inputs in
              bus's other inputs, and a maximum delay of    only after the synchronized request, and the  every access of every bench run, seen to fail on the
              5,180 ps (4,500 + 680) without clock latency  bus holds them from the setup phase until     probes held_data, held_glitch and held_psel.
              from apb_clk to the core_clk registers        pready. They keep the bus's input delay, and  Sign-off's crossing check in the whole run of
              u_apb.write_q, address_q and write_data_q.    the crossing takes one core period after it.  route-15 takes the crossing as qualified by the
              The paths from apb_pwrite, apb_paddr[11:0]    The bound is set to the registers, because a  synchronized request and checks its structure. The
              and apb_pwdata[31:0] to those registers.      bound from the ports made them asynchronous   data's stability is left to the testbench. The first
              Hold is left to the false path of X-9.        to the crossing check.                        half apb_clk cycle of an access is not checked (irlc
                                                                                                          Verification, 8).
X-7    func   Maximum delay of 680 ps without clock         rx_clk is mesochronous with an unknown        Sign-off's crossing check in the whole run of
              latency, and no hold check, from rx_clk to    phase. The elastic buffer entries are read    route-15 (the entries as qualified behind the
              core_clk. The elastic buffer entries of the   only behind synchronized Gray pointers.       synchronized Gray pointer, the pointer as
              eight lanes and of the sideband, and the                                                    synchroniser). Every bench run sets the mirror's
              Gray write pointer into its synchronizer.                                                   clock to a phase drawn by the seed, and the workload
                                                                                                          run checks one inbound latency for every flit.
X-8    func   Maximum delay of 680 ps without clock         The only such paths are the scan links that   Sign-off's crossing and structure checks in the
              latency, and no hold check, from core_clk to  open the rx_clk chains, each launched by a    whole run of route-15, the latter listing the lockup
              rx_clk. The five scan links at the heads of   lockup latch on the falling edge.             latches. The shift simulation checks each latch's
              the rx_clk chains.                                                                          kind and clock (irlc Verification, 13.1).
X-9    func   Maximum delay of 680 ps without clock         apb_clk is asynchronous to core_clk. Writes   Sign-off's crossing check in the whole run of
              latency, and no hold check, both ways         and reads cross by request and acknowledge    route-15 (request, acknowledge and the bus reset
              between apb_clk and core_clk. Request,        through 2-flop synchronizers, with data held  level as synchronisers, read data and error as
              acknowledge, core-ready level, read data and  stable while the request is up. The bus       qualified). The testbench's register bus check in
              error of the register bus, and the bus reset  reset level, which holds the core side's      every run, the bench run resets with apb_rst_n in
              level into its 2-flop synchronizer on         capture off, crosses through a 2-flop         each of 12 and rst_n in each of 10 apb_clk cycles of
              core_clk.                                     synchronizer.                                 a write, and the bench runs bus_late_clock,
                                                                                                          bus_late_reset and bus_stopped (irlc Verification,
                                                                                                          4).
X-10   shift  Case analysis, scan_mode 1 and scan_en 1.     The test muxes select core_clk, and scan_en   Shift simulation of route-15's routed netlist with
              The same pins as X-2.                         holds every regional gate open.               both high. Sign-off's shift-mode slack at SS, TT and
                                                                                                          FF in the whole run of route-15.
X-11   shift  Case analysis, rx_clk 0 and apb_clk 0. The    The muxes deselect the functional clocks in   The shift simulation holds both low. A running
              unselected inputs of the two test muxes.      this mode, and the tester holds apb_clk low.  rx_clk in shift is neither simulated nor timed
                                                            At the chip rx_clk is the mirror's tx_clk,    (section 6).
                                                            which runs while the mirror shifts. It
                                                            reaches only the mux and is not timed.
X-12   shift  As X-5, with the bound of 680 ps.             Keeps the bound of the functional mode.       Sign-off's shift-mode slack in the whole run of
                                                                                                          route-15. The crossing check does not search the
                                                                                                          shift mode.
=====  =====  ============================================  ============================================  ====================================================

Sign-off's exceptions check asks for a comment at every exception and
fails one that matches no path. With its sdc and constrained checks it
runs in the early run of every CI landing and in the whole run of
route-15, which counts 22 exceptions over 2,561 excepted endpoints
(2,559 on route-14). The check leaves the multicycle paths of X-3
and X-4 to the project's assertion, which the testbench gives.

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

The table gives the figures of the placed cells of route-15 from the
views, utilization and SLVT checks of the release 3.1 build, with
route-14's in brackets, against the flow's utilization limit and the
specification's limit on SLVT cells.

=====================================  ======================  ===========
Figure                                 route-15                Limit
=====================================  ======================  ===========
Cells besides fill, decap and taps,    105,083 (102,533)
SRAMs included (views check)
Utilization of the core                68.9% (68.7%)           70%
SLVT share of the logic cells          6.5% (6.7%)             32%
=====================================  ======================  ===========

2.2 Orientations
----------------

The link pins stand on the east edge, so a copy west of a boundary
between two reticle columns faces east (R0 or MX), and its mirror east
of the boundary must face west (MY or R180). The table gives what each
legal orientation does to the pins.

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

Sign-off's IR check gives the static drop at TT (0.7 V) against the
specification's 3%. It feeds each net with an ideal supply over its
pin shapes on M9 (30 for VDD, 33 for VSS) and draws the power of
section 7. The table gives the figures of route-15 from the whole run
of release 3.1, with route-14's from the whole run of release 3.0 below
them in brackets.

======  ======================  ======================  ======
Net     Worst drop              Average drop            Limit
======  ======================  ======================  ======
VDD     12.0 mV (1.710%)        2.57 mV                 3%
        (11.1 mV, 1.591%)       (2.57 mV)
VSS     11.3 mV (1.618%)        2.61 mV                 3%
        (11.5 mV, 1.650%)       (2.61 mV)
======  ======================  ======================  ======

The worst VDD drop lies at west_tree_0_8 (20.142, 161.73) and the worst
VSS drop at _131977_ (18.954, 267.3) on route-15.

That power includes the SRAMs' power from their typical-only Liberty
view, to which the sign-off limits' ``[power]`` table adds 1.2 mW per
SRAM, an estimate, so the drop is an estimate too.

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

``make views`` writes the hand-off views from the last routed stage
(5_3_eco) and its SPEF into the folder ``views`` of the flow's build
folder (irlc Verification, section 14). The table lists them.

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
for its stand-in macro, and LVS compares them at their LEF pins.
``make views-check`` reads every view back against the database (irlc
Verification, 14.1). The check passed on route-15 in the release 3.1
build, with every view matching the database. The final netlist holds
413,402 instances, and 105,083 without fill, decap and taps (413,301
and 102,533 on route-14).

The Liberty views are read as they are, with no derate set by the top.
Each model is written from the routed database at its corner and mode,
and a generator then applies the mode's derates to the clock-to-output
and forwarded clock arcs (1.05 late, 0.95 early), moves every delay,
setup and hold arc 2 ps to the pessimistic side, and sets the setup
arcs of the asynchronous inputs to their bound. On route-15 no arc of
the six models is more optimistic than sign-off's timer on the routed
database with its derates, with a least margin of 0.28 ps (the hold of
lnk_rx_data[863] against rx_clk in the func SS model; 0.37 ps on
route-14), and no setup arc of an asynchronous input is looser than the
bound, with a least margin of 1.98 ps at apb_rst_n in the func and
shift SS models, against 2.00 ps on route-14 (views check of the
release 3.1 build, irlc Verification, 14.2). A top that derates every
cell must leave the block's cell out, or it counts the derates twice.

Both modes bound rst_n, apb_rst_n and droop_alarm[3:0] to 680 ps from
the port to their first register, without clock latency (X-5 and
X-12). In every view the setup arc of each such input against each
clock of its first registers is the clock period less the time that
the bound leaves after the launch edge, plus the 2 ps margin. An input
delay given against that clock is then held to the same 680 ps as in
the constraints, input delay included. The arcs carry no clock
uncertainty, as the bound carries none, and these inputs have no hold
arcs, as they have no hold check. The table gives the arcs of the SS
views of route-15 at zero slews, read from the views of the release 3.1
build, with route-14's in brackets.

==============  ==========================  ===================  ===================
Input           Clock                       func SS setup (ps)   shift SS setup (ps)
==============  ==========================  ===================  ===================
rst_n           core_clk                    65.47 (66.64)        9,385.47
                                                                 (9,386.64)
rst_n           rx_clk (func only)          61.70 (63.58)
apb_rst_n       apb_clk, core_clk in shift  9,349.32             9,349.32
                                            (9,350.12)           (9,350.12)
droop_alarm     core_clk, rise and fall     57.48 to 78.24       9,377.48 to 9,398.24
                                            (58.20 to 76.27)     (9,378.20 to 9,396.27)
==============  ==========================  ===================  ===================

A top that leaves these inputs without an input delay times no arc
from them, as with any input of a model, and must bound them itself.

A chip-level timer that reads the views must allow for two more things
(irlc Verification, 14.3). The model writer drops exceptions given with
-to or -through, which are the multicycle paths to scan_out (X-4) and
the bounds between clocks (X-6 to X-9), so the models are tighter there
than the constraints. The port budgets are referred to the mean register
arrival (section 1.1), which a model cannot hold, so budgets read against
a model are set against the ideal clock edge.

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
tx_clk     east, M6, y = 152.272  680 ps       10 ns         output. core_clk not inverted, from the
                                                             transmit tree's root through a chain of clock
                                                             buffers and pads and the same BUFx12f port
                                                             buffer as the lnk_tx outputs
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
the groups of the band take those of stripe 0. A group of fewer than
4 registers farther than 40 um from every larger group keeps a copy of
its own. In route-15 the 32 regions stand on 437 gates, the regional
gates with their copies (clock report), against 445 in route-14.

Each slice's SRAM pair takes its read clock and its write clock through
two port gates of its own, u_port_read and u_port_write in the slice's
hold buffer (32 port gates in all). A port gate is the kit's ICGx2 cell
alone, enabled by the read or write enable of the same cycle and held
open by ``scan_en``, so an SRAM clock pin sees an edge only in a cycle
that reads or writes its port. The port gates are not regional gates
and are not copied by place. The two port gates of an SRAM pair are
placed beside the pair's clock pins and take the slice clock from a
copy of their region's gate placed there on the stripe's tap (16 such
copies). Each port gate drives one BUFx16f buffer at the two clock pins
of its port, and pad cells ahead of it bring those pins to the mean of
the region's registers.

Every branch below a tap, each copy included, is padded at SS to the
slowest. The ECO stage then works on the routed database. It pads early
branches until core_clk skew is within 58 ps, and pads the two clock
pins of an early port, ahead of its port gate, where one buffer keeps
them under their region's mean and the latest pin. It pads the rx_clk
capture buffer of each stripe with one buffer, because the lnk_rx port budget refers to
the mean arrival of all rx_clk registers (section 4.2). The clock
stage pads on estimated wires, so the ECO stage also takes a pad cell
off each branch whose latest pin at SS lies beyond 370 ps, as long as
every flop of the branch keeps setup slack beyond the pad's delay and
5 ps.

The last sessions of the ECO stage set the lnk_tx window as the clock
report reads it (section 4.3). The port buffer of every lnk_tx output
with less than 2.0 ps of hold slack at SS is moved from SLVT to LVT, a
cell of the same footprint, as long as that port keeps more than 2.0 ps
of setup slack at FF, and no wire changes. In route-15 the sessions
moved 97 port buffers of transmit lanes 2 to 5, 65 of them in lane 4,
and took the clock report's least lnk_tx hold slack at SS from -1.0 to
2.1 ps (stage log of the release 3.1 build).

4.2 Insertion and skew
----------------------

The fabric router on the west edge sees core_clk through the fabric
port registers. Their port delays are referred to the clock pin nearest
the mean arrival of the built tree (section 1.1), so the fabric
router's own clock must reach its registers with that pin's insertion.
The mean of the table below is taken over the pins of both edges and
is not the figure that the constraints use; the two were not compared.
The table gives insertion and skew from the clock report of route-15
(``make check-clocks`` in the release 3.1 build), in ps, with
route-14's figures at SS for comparison.
Latency is the midpoint of the early and late arrival at the pin's
active edge with the functional derates, taken from the same edge at
the clock port. core_clk is read over every flop and SRAM clock pin,
the 1,104 lnk_tx port registers at the falling edge and the rest at the
rising edge, and rx_clk over the 1,104 capture registers. The scan
lockup latches and the clock gates are not counted among the pins.

=================================  ======================  ======================  ======================  ==========
Figure                             SS                      FF                      SS, route-14            Target
=================================  ======================  ======================  ======================  ==========
core_clk mean insertion            325.5                   223.3                   309.7
core_clk latest pin                346.9                   235.8                   332.5                   380 at SS
core_clk skew over all pins        43.9                    28.1                    43.2                    60
core_clk skew, worst region        39.2 (ungated)          23.3 (rx_lane 2)        36.3 (tx_lane 0)        60
lnk_tx port registers, mean        334.4                   227.9                   326.2
lnk_tx port registers, range       328.5 to 337.4          222.1 to 231.0          323.0 to 329.6
lnk_tx port registers, skew        8.9                     8.8                     6.6
SRAM clock pins, mean              330.5                   223.6                   313.5
SRAM clock pins, range             322.3 to 338.9          218.3 to 230.9          304.3 to 321.1
SRAM clock pins, skew              16.6                    12.5                    16.8
rx_clk mean insertion at capture   173.1                   112.8                   173.5
rx_clk latest capture register     175.4                   114.8                   176.0                   185 at SS
rx_clk skew at capture             5.8                     5.8                     6.3                     60
=================================  ======================  ======================  ======================  ==========

The 64 SRAM clock pins stand behind the port gates and are counted in
the all-pins figures and in the region of the regional gate above. In
the padding sessions of route-15's ECO stage they lie -7.4 to +11.7 ps
from the mean of their region's registers at SS and -5.6 to +5.7 ps at
FF (stage log of the release 3.1 build). No SRAM port was more than
10 ps early, so none was padded.

Each region has one enable flop driving ENA of its gate and copies
with no logic between, and the report times the enable at every gate
and copy. In route-15 87.7% of the core_clk flops (12,328 of 14,065)
are behind the regional gates (87.6% in route-14), against a target of
at least 85%. The least enable slack of the 437 regional gates and
copies is 58.7 ps (setup, SS) and 55.7 ps (hold, FF), and that of the
32 port gates 48.7 ps (setup, SS, the read gate of outbound slice 2)
and 85.2 ps (hold, FF). The clock report does not cover the apb_clk
tree. Sign-off's clocks check of route-15 in the whole run of release
3.1 reads a clock slew of at most 29.9 ps at TT over 19,700 clock pins,
against its 60 ps limit (26.9 ps on route-14).

Sign-off's clocks check compares each port register's clock arrival
with the mean arrival of the clock's registers. The table gives the
largest difference at each corner of the functional mode in route-15,
in ps, with the check's limit, from the whole run of release 3.1
(route-14's from the whole run of release 3.0 in brackets).

=========  ===============================  ========  ===============================
Clock      SS / TT / FF                     Limit     Port registers
=========  ===============================  ========  ===============================
core_clk   22.0 / 13.9 / 11.4               34        3,216 port registers
           (20.8 / 16.1 / 13.2)
rx_clk     19.6 / 16.7 / 15.5               34        1,104 lnk_rx capture registers
           (21.8 / 18.5 / 17.0)
apb_clk    0.4 / 0.4 / 0.4                  500       37 register bus port registers
           (0.4 / 0.5 / 0.6)
=========  ===============================  ========  ===============================

In the shift mode the same check reads core_clk over 4,398 port
registers against a limit of 500 ps, with a largest difference of
93.8, 70.6 and 58.7 ps at SS, TT and FF on route-15.

The capture registers hang on a branch of their own in each stripe, on
short leaves for their 185 ps insertion budget, so they arrive before
the mean of all rx_clk registers. On route-08, where this was found,
placement wires read them about 20 ps later than the routed ones, which
left a pad in the clock stage no room under 185 ps, so the ECO stage
places the capture pad on the routed wires (section 4.1). No such
comparison was made on route-15.

4.3 Link window at the pins
---------------------------

The mirror sees this block through the lnk_tx and tx_clk pins. Each
lnk_tx output must change 200 to 340 ps after each tx_clk rise at the
pins, and the block needs the same window on lnk_rx against rx_clk
(specification, section 14). The table gives what route-15 reads on the
lnk_tx side, in ps, with route-14's in brackets. The change times and
the spread come from the clock report of the release 3.1 build, which
reads SS and FF only. The slacks are sign-off's output setup and hold
slacks of the functional mode in the whole run of release 3.1, with
route-14's from the whole run of release 3.0.

==========================================  ======================  ======================  ======================
Figure                                      SS                      TT                      FF
==========================================  ======================  ======================  ======================
Change after tx_clk rise                    210.1 to 314.5          not in the report       250.3 to 318.2
                                            (208.9 to 314.3)                                (248.6 to 316.7)
Setup slack                                 13.7 (12.7)             8.2 (7.9)               5.7 (6.3)
Hold slack                                  12.4 (11.9)             37.3 (36.5)             49.0 (48.3)
Spread of the 1,104 output registers        8.9 (6.6)               not in the report       8.8 (7.2)
==========================================  ======================  ======================  ======================

The least setup slack, 5.7 ps at FF, is that of lnk_tx_data[173]
from g_ch[1].u_tx_lane.lnk_word[36], and the least hold slack, 12.4 ps
at SS, that of lnk_tx_data[528] from g_ch[3].u_tx_lane.lnk_word[117].

The clock report's own lnk_tx slack, which takes the uncertainty off
the window, is 5.5 ps (setup) and 2.1 ps (hold) at SS and 1.8 and
42.3 ps at FF on route-15 (5.7, 0.9, 3.3 and 40.6 ps on route-14). It is
read in the router's timer, which credits less common clock path than
sign-off's, so it lies below sign-off's slack. The ECO stage's port
buffer swap of section 4.1 raised its SS hold slack from -1.0 ps and
left its FF setup slack at 1.8 ps.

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

tx_clk is core_clk without inversion. The lnk_tx output registers
launch on the falling edge of core_clk, and tx_clk rises with its
rising edge, so a duty-cycle error moves the launch against tx_clk one
for one with the difference between the high phase of core_clk and
340 ps. A longer high phase moves the change later, toward the 340 ps
edge of the window, and takes lnk_tx setup slack. A shorter one moves
it earlier, toward the 200 ps edge, and takes hold slack. It also
shortens the half cycle from the rising-edge word registers to the
falling-edge output registers.

Both constraint files take core_clk at 50% and model no duty-cycle
error, so the duty-cycle error of core_clk at the block's pin is an
integration requirement (irlc Design Review, items TX-1 and T-3). The
block tolerates a longer high phase up to its least lnk_tx setup slack
and a shorter one up to its least lnk_tx hold slack. The whole run of
route-15 (release 3.1) gives them as 5.7 ps (setup at FF) and 12.4 ps
(hold at SS), against 6.3 and 11.9 ps on route-14 (release 3.0). The
clock report of route-15 gives 1.8 ps (setup at FF) and 2.1 ps (hold
at SS) in the router's timer (section 4.3). The error
must be counted in the link budget of each pair of copies, for this
block's outputs and for the mirror's. Inside the block, timing includes
the offset between the falling and the rising edge at the transmit
root.

5 Resets and bring-up
=====================

5.1 Resets
----------

Both resets are asserted at once and released through a synchronizer
in each clock domain that they reset. After power-up they may be
asserted in either order and alone. The table gives their minimum
lengths (specification, section 4.2).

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
sideband sends all ones. The specification, section 4.2, gives the
edges at which the lane and sideband pins take these values. After
power-up they are unknown before then. A reset of one side alone loses
the flits that cross the link at that moment in both directions, and
both sides resume on the identity map (specification, section 7.8).

At power-up, apb_rst_n must be asserted before rst_n is released, so
that the core side takes no request from the power-up state of the bus
interface (specification, section 4.2). apb_clk may be stopped
whenever no access is in progress, from power-up on as well, because
the link and the policy need only core_clk and rx_clk.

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

A side decodes no sideband symbol during a quiet time after its core
reset or a link restart, so that it cannot train on symbols that the
mirror composed before it saw the reset or the restart (specification,
sections 4.2 and 7.8). Training therefore starts after the quiet time,
and the specification, section 7.1, bounds its end in each case within
the 300 core cycles in which both sides must train after the later
reset release or a restart.

An ACTIVE side restarts its link when the mirror is reset, since a
mirror in reset sends all ones and an ACTIVE side that drops four
symbols restarts. A restart closes every channel, discards the flits
held on that side and retrains, and LINK_RESTARTS counts it.

6 Scan
======

The block has 16 scan chains that shift on core_clk at the tester's
100 MHz through the test muxes. Chain k runs from scan_in[k] to
scan_out[k], and each chain ends on an ungated core_clk flop of the
south band. Nine chains start on a run of falling-edge flops, the
lnk_tx port registers of one lane or of the sideband, which stands
ahead of every rising-edge flop of the chain and is followed by the
ungated core_clk flop nearest to it, and the other seven start on an
ungated core_clk flop of the south band. A lockup latch (DLLx1) stands
at each link between clock regions. Every link runs from QN to the next SI, so a chain of
odd length delivers its bits inverted. Placement stitches every scan flop
onto a chain and writes the chain file that gives each chain's order,
and the hand-off views carry the chains traced through the routed
database (section 3.5). The table gives the chains of route-15 from
the chain file of the release 3.1 build, 19,627 flops in all, with
route-14's lengths in brackets where they differ. Route-14's chains
have the same counts and latches.

=====================  ======  ======================  ======================================
Chains                 Count   Flops a chain           Clock regions
=====================  ======  ======================  ======================================
core_clk and apb_clk   10      1,180 to 1,318          three or four gated regions each, one
                               (1,181 to 1,319)        with the apb_clk flops, and a lockup
                                                       latch at each change of region
core_clk, ungated      1       1,180 (1,319)           ungated flops only, no latch
rx_clk                 5       1,244 or 1,245          rx_clk flops between two band flops,
                                                       2 lockup latches
=====================  ======  ======================  ======================================

A falling-edge run opens nine of these chains ahead of the regions
that the table gives. A full load takes as many shift cycles as the
longest chain has flops, 1,318 cycles (13.18 us) at 100 MHz. Route-15
has 61 lockup latches, as route-14 has (sign-off's structure check and
the views check of the release 3.1 build). The chains are stitched at
placement, before the clock stage copies the gates, so a chain that
walks a region passes between copies of its gate without a lockup
latch, and those links are timed and repaired as shift-mode hold paths.

In the shift mode scan_mode and scan_en are high and rx_clk and apb_clk
low. Both scan controls are set by case analysis in each mode, so
neither file times their changes, and the tester must let them settle
before the first edge of a shift. scan_in and scan_out have 0 to 4.5 ns
of input and output delay against the mean core_clk arrival at 10 ns.
In the functional mode the same ports keep the 4.5 ns budget and are
timed over 8 core periods (5.44 ns) with hold at the launch edge (X-3
and X-4). The least shift-mode slack of route-15's whole run (release
3.1) is 209.7 ps of setup at SS, from scan_in[2] to the SI pin of
g_ch[7].u_tx_lane.lnk_word[1], and 1.3 ps of hold at FF, from
lnk_rx_data[378] to g_ch[2].u_rx_lane.capture[104] (220.0 and 3.8 ps
on route-14).

scan_en reaches every scan flop, regional gate and copy through a tree
of buffers built at placement. The test pin of each copy, and those of
each gate and its enable flop once the clock stage has moved them, join
the nearest last net of that tree, since the gate's own net would reach
across its region. In route-15 the tree has 1,206 buffers and a depth
of 14 on the ECO stage's database, with a worst slew of 94.8 ps on
estimated wires (shift simulation of the release 3.1 build, against
1,207 buffers on
route-14), and sign-off's electrical check judges its slew against the
320 ps limit.

At the chip, rx_clk is the mirror's tx_clk, which keeps running during
shift when the mirror shifts too. The test mux then selects core_clk
alone, but the shift file takes rx_clk as held low and the shift
simulation drives it low, so a running rx_clk in shift is neither
timed nor simulated. In the functional mode scan_mode and scan_en must
be tied low, since X-2 to X-4 rest on it. A capture cycle, with
scan_mode high and scan_en low, has no constraint file and is not
timed, and no test patterns have been generated.

7 Power
=======

Sign-off's power check gives the power at TT from the activity of the
testbench's workload run (every channel at full rate both ways) on the
final netlist with extracted wires. The activity comes from a run
without cell delays, so glitch power is left out. The table gives the
split of route-15 from sign-off's power check in the whole run of
release 3.1, beside that of route-14 from the whole run of release 3.0.

==========================  ==============  ==============  ======================================
Part                        route-15 (mW)   route-14 (mW)   Basis
==========================  ==============  ==============  ======================================
Total                       225.4           225.6           all cells and SRAMs
SRAMs                       96.6            96.6            typical-only Liberty view of the kit's
                                                            stand-in macro, with the sign-off
                                                            limits' 1.2 mW per SRAM (38.4 mW)
                                                            added. An estimate
Standard cells              128.8           129.1           total less the SRAMs
Clock network               34.9            35.6
Registers                   53.3            54.2
Combinational logic         40.6            39.4
Leakage                     4.4             4.4             part of the rows above
==========================  ==============  ==============  ======================================

The revision's limits are 320 mW in all and 130.8 mW for the standard
cells, and both are met. The SRAM figure belongs to the stand-in view
and must be replaced by the real memory's.

The stand-in view charges 1.345 pJ at every rising and every falling
edge of each SRAM clock pin, whether its port is enabled or not, which
at 1.47 GHz is 7.9 mW an SRAM with both pins clocked in every cycle.
The port gates of revision 3 remove the edges of idle ports. Without
the limits' 38.4 mW the SRAMs take 58.2 mW in route-15, as in
route-14, against 257.3 mW in route-13 before the port gates. In the
workload run of the RTL with the gates (``make port-gate-power``, irlc
Verification, section 11.12) the 32 SRAMs' clock pins take edges worth
54.0 mW in the stand-in view, against 253.1 mW for every edge of the
slice clocks. That saving is
the stand-in memory's. A real memory's clock power at an idle port is
lower than at an active one, so the port gates save less there.

8 Known misses and open points
==============================

The table gives every point that integration must know, from the
pending list, the whole run of route-15 (release 3.1), the project's
checks and the verification plan.

======================  ===============================================  ==================================================
Point                   Figure and run                                   Cause and state
======================  ===============================================  ==================================================
lnk_tx window           change times of route-15 (section 4.3), met: a   the window of the specification's section 14,
                        change 210.1 to 318.2 ps after tx_clk over SS    judged by sign-off's slack rows and by the clock
                        and FF in the clock report of the release 3.1    report. The ECO stage moves the earliest ports'
                        build, least slack 1.8 ps (setup, FF) and 2.1    buffers to LVT to bring the clock report's hold
                        ps (hold, SS) in the router's timer. Sign-off's  slack to 2.0 ps where FF setup allows (section
                        least lnk_tx slack 5.7 ps (setup, FF) and 12.4   4.1). A miss stands in the pending list with its
                        ps (hold, SS) in the whole run of release 3.1    figure
Duty cycle of core_clk  not modelled by either constraint file           an integration requirement (section 4.4)
Reticle row boundaries  no legal orientation (section 2.2)               open, for the chip plan to settle
SRAM                    typical-only stand-in with no layout             timing, power and drop figures are estimates. The
                                                                         real macro must replace it
Capture and patterns    no capture-mode constraints, no patterns         section 6
rx_clk in shift         a running rx_clk in the shift mode               neither timed nor simulated (section 6)
Link pair               window of one copy against the lnk_rx slack of   not computed
                        the other
Supply at bumps         drop with the supply at bumps only               not computed (section 3.3)
Liberty views           derates and a 2 ps margin in every arc, and the  read as they are, with no derate set by the top.
                        680 ps bound in the setup arcs of the            The model writer drops exceptions given with -to
                        asynchronous inputs. Least margin 0.28 ps        or -through, so the models are tighter there than
                        against the database with its derates and 1.98   the constraints. An asynchronous input without an
                        ps against the bound (views check of route-15    input delay at the top is not timed against the
                        in the release 3.1 build, section 3.5)           bound (section 3.5). The least margin against the
                                                                         database fell from 0.72 ps on route-13 to 0.37 and
                                                                         0.28 ps on route-14 and route-15, and the views
                                                                         check fails a layout on which it falls below zero
Mutant 91               the survivor of the control draw (19 of 20       no state reached from reset sets a flit ahead in
                        caught) in the whole run of release 3.1, as in   SYNC, so it changes no output. The invariant has
                        those of releases 3.0 and 2.1                    the proof in formal/ (its README) (irlc
                                                                         Verification, 10.6)
Mutant 12               the survivor of the full draw (29 of 30 caught,  it inverts the test pin of inbound slice 3's read
                        2 more proved equivalent) in the whole run of    port gate, which holds that gate open in the
                        release 3.1, as in that of release 3.0           functional mode. No output of the block changes,
                                                                         so no bench run can catch it. The port power
                                                                         check fails on the same change (irlc
                                                                         Verification, 11.13)
Sign-off of route-14    SIGNOFF PASS, 29 checks passed                   the whole run of release 3.0
Sign-off of route-15    the whole run of release 3.1 (make signoff in a  the SRAM figures of timing and power rest on the
                        clean checkout of 4d794fa): SIGNOFF PASS, 29     stand-in macro's typical-only view (sections 7
                        checks passed, the revision 3 goals and the      and 9)
                        port gate faults among them
======================  ===============================================  ==================================================

The verification plan lists the weaknesses of verification (irlc
Verification, sections 7, 8, 11.7, 11.14, 12.3, 13.5 and 14.3).

9 Sign-off run route-15
=======================

``make signoff`` builds the layout from a clean checkout to GDS with its
views, runs ``signoff run signoff/irlc.toml --record`` on it, which
writes its figures to runs/signoff.csv, and runs the project's checks
beside it (clock, SLVT, utilization and reset checks, views check,
shift simulation of the routed netlist, reset runs of the final netlist
from a random start, equivalence proof of the final netlist, route
check and layout picture). ``make release-check`` runs the release bars
on the same layout. For release 3.1 it ran in a clean checkout of
commit 4d794fa with an empty build folder at THREADS=8 and took
162 min, against 63 min for release 3.0. Other runs shared the machine
during the whole of it, so its times and those of the table below are
long and say little about the checks themselves. It built route-15,
whose final DEF equals byte for byte that of a build of the same
inputs made before it, and the whole run ended with SIGNOFF PASS.
29 checks passed, and frozen, antenna, rebuilt, levels and record did
not apply. Every one of the project's checks beside it passed. The
whole run of route-14 (release 3.0) also ended with SIGNOFF PASS, with
29 checks passed and the same five not applicable. The table gives
the checks that integration reads, with the time that the run's log
gives for each and route-14's figures in brackets where they differ.

============  ======================================================  ==========================================
Check         What it judges                                          Result, route-15
============  ======================================================  ==========================================
slack         setup and hold at SS, TT and FF in both modes, with     passed, 42 of 42 items, 1,078 s (311).
              extracted parasitics and 5% OCV                         lnk_tx output setup 13.7, 8.2 and 5.7 ps
                                                                      (12.7, 7.9 and 6.3) and hold 12.4, 37.3
                                                                      and 49.0 ps (11.9, 36.5 and 48.3) at SS,
                                                                      TT and FF. Least setup between registers
                                                                      6.9 ps at SS (7.5). Least hold of the
                                                                      functional mode 3.0 ps at FF, to the
                                                                      write data of an SRAM (1.6, from input
                                                                      fab_in_data[556]). The shift mode has
                                                                      209.7 ps of setup at SS (220.0) and 1.3
                                                                      ps of hold at FF (3.8), from input
                                                                      lnk_rx_data[378]
crossings     every crossing between clocks against the listed        passed, 11 of 11 items (10 of 10), 284 s
              schemes of the sign-off configuration (section 1.2)     (178), 4,512 crossings (4,511)
electrical    slew against 320 ps, capacitance and fanout             passed, 13 of 13 items, 1,070 s (306).
                                                                      Worst slew 304.9 ps at SS (309.4), worst
                                                                      capacitance 15.4 fF (16.4) against 23.04
                                                                      fF
routing       opens and router violations                             passed, 6 of 6 items, 3,275 s (724). 0 of
                                                                      109,432 signal nets open (106,910), 0
                                                                      router violations and 0 shorts
drc           the DRC deck on the windows that its seed draws. The    passed, 3 of 3 items, 2,842 s (873), 258
              markers of the rules that stock blocks break too are    rules on 75 of the die's 372 windows, 0
              not judged                                              judged violations and 71,210 markers in
                                                                      13 stock rules (68,860 in 15)
lvs           shorts and opens. The kit has no LVS deck, so the       passed, 7 of 7 items, 1,017 s (372), 0
              metal and vias are traced to the cells' pins, no        shorts and 0 of 109,434 nets open
              device is extracted, and the SRAMs are taken at their   (106,912)
              LEF pins
bench         the twelve bench runs on rtl/                           passed, 12 of 12 runs (17 of 17 items),
                                                                      158 s (92)
gatesim       the bench on the synthesized and final netlists         passed, 24 of 24 items, 3,244 s (936),
                                                                      each run on each netlist from seed1,
                                                                      seed2, seed3 and all ones
equiv         the final netlist against its reference synthesis       passed, 6 of 6 items, 552 s (537), 2,188
                                                                      of 2,188 outputs and 19,805 of 19,805
                                                                      registers proved (19,823)
rtl           the final netlist against rtl/, with scan_en at 0 and   passed, 7 of 7 items, 3,453 s (891).
              without scan_out                                        19,540 of 19,782 registers proved
                                                                      (19,695 of 19,940), and 242 of 65,754
                                                                      compare points on random cycles (245 of
                                                                      66,214), with 0 differences in 64 runs
                                                                      of 20,000 cycles
coverage      lines and branches of rtl/                              passed, 217 s (108), lines 98.869%
                                                                      (1,224 of 1,238) (98.875%, 1,230 of
                                                                      1,244) and branches 97.386% (447 of 459)
mutants       the full and the control draw against their bars        passed, 3,324 s (844), full draw 29 of
                                                                      30 and control draw 19 of 20, mutants
                                                                      12 and 91 surviving (section 8)
clocks        port register arrival against the mean, clock slew      passed, 16 of 16 items, 6,657 s (3,129)
                                                                      (section 4.2), clock slew at most 29.9
                                                                      ps (26.9) against 60 ps at TT
exceptions,   comments and matches of the exceptions, constrained     passed, 3, 19 and 24 items, 6,656, 6,658
constrained,  endpoints, both files read at three corners             and 6,663 s (3,129, 3,129 and 3,132). 22
sdc                                                                   exceptions over 2,561 excepted endpoints
                                                                      (2,559), 89,124 timed endpoints
                                                                      (89,200), none unconstrained
goals         throughput, latency and channel change of the bench,    passed, 10 of 10 items, 0 s. 1,505.9
              and the revision's limits on power, standard cell       Gb/s each way, latency 4 and 8 cycles,
              power, cell area and die area                           channel changes of 67 and 59 cycles,
                                                                      225.4 mW (225.6) at most 320, standard
                                                                      cells 128.8 mW (129.1) at most 130.8,
                                                                      cell area 14,532 um2 (14,463) at most
                                                                      14,742, die area 35,432 um2 at most
                                                                      35,500
faults        the bench on copies of the design with a port gate      passed, 2 of 2 items, 296 s (161). Read
              fault applied, each of which the bench must fail        gates held closed and write gates held
                                                                      closed, each caught by the changes run
record        the figures written to runs/signoff.csv                 not applicable. 22 figures were written
                                                                      to runs/signoff.csv and not compared
power         power at TT (section 7)                                 passed, 5 of 5 items, 2,234 s (893),
                                                                      225.4 mW (225.6)
ir            static drop (section 3.3)                               passed, 2 of 2 items, 3,493 s (1,126),
                                                                      VDD 1.710% and VSS 1.618% (1.591% and
                                                                      1.650%)
structure,    structure, placement, size, grid and macros             passed, 7, 4, 2, 7 and 7 items, 104, 83,
placement,                                                            61, 176 and 1,021 s (71, 44, 54, 87 and
size, grid,                                                           107). 78,818 synthesized cells, buffers
macros                                                                and ties aside (78,943), 105,051 placed
                                                                      cells (102,501), utilization 68.9%
                                                                      (68.7%)
============  ======================================================  ==========================================

The lock, design, parasitics and corners checks passed too, with 3, 14,
3 and 11 items in 0, 106, 1,070 and 1,079 s (0, 65, 304 and 312 s).

Two figures lie near their limits. The least hold slack, 1.3 ps at
shift FF from lnk_rx_data[378] to g_ch[2].u_rx_lane.capture[104], is
under the ECO stage's own 4.0 ps floor at FF, because sign-off extracts
the wires itself, and it is positive. The least hold slack of the
functional mode, 3.0 ps at FF, lies under that floor too. The worst
slew, 304.9 ps at func and shift SS, leaves 15.1 ps under the 320 ps
limit.

The antenna check does not apply, because the kit has no antenna
rules. The parasitics check uses one set of RC rules for the slow and
the fast corner, since the kit's extraction rules hold one corner.
