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
the run table and run records of the repository give it. The last
whole sign-off run is route-05 (flow 89c193f, RTL 27a25ad), and later
runs ran parts of sign-off only. Timing and power figures rest on the
SRAM's typical-only Liberty view, which the kit provides for a stand-in
macro, and are estimates.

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
assertion or check that stands behind it. route-06 ran with every
exception of the table, and only the reason of X-6 has been reworded
since. route-05 ran without X-8.

=====  =====  ============================================  ============================================  ====================================================
Item   Mode   Exception and paths                           Reason                                        Test, assertion or check behind it
=====  =====  ============================================  ============================================  ====================================================
X-1    func   Latency of 230 ps on tx_clk while the         Stands in for the tx_clk branch beyond the    None needed for the routed layout. The flow's
              clocks are ideal. It covers every lnk_tx      output registers' clock, so that placement    stages after the trees and sign-off time the
              output against tx_clk before the clock        times the window that the tree will give.     propagated tree, and the routed window of
              trees.                                        Propagated clocks replace it.                 section 4.3 carries no trace of it.
X-2    func   Case analysis, scan_mode 0 and scan_en 0.     The test muxes pass the functional clocks,    The testbench drives both low in every run and
              The rx_clk and apb_clk test muxes, the test   and every regional gate follows its           fails a run in which scan_en is not low at a
              pins of the 32 regional gates and the SE      enable.                                       rising core_clk edge. The layout equivalence
              pins of every scan flop.                                                                    proofs hold scan_en at 0. scan_mode is held low
                                                                                                          by the testbench but not checked.
X-3    func   Multicycle, setup 7 and hold 6, from          scan_en is low in this mode, so no chain      The testbench's scan_en check of X-2 (message
              scan_in[15:0]. The 16 paths from the          head captures its SI. The 4.5 ns budget is    "scan_en is not low in a functional run"), at
              scan_in port buffers to the SI pins of the    kept and timed over 7 core periods            every rising core_clk edge of all nine runs. A
              chain heads, ungated flops of the south       (4.76 ns), the least whole count above it,    copy with scan_en driven high ended the workload
              band.                                         with hold at the launch edge.                 run with BENCH FAIL 4394 errors. The shift
                                                                                                          simulation shows that no flop takes SI while
                                                                                                          scan_en is low (irlc Verification, 13.1).
X-4    func   Multicycle, setup 7 and hold 6, to            scan_en is low, so scan_out is not sampled    As X-3.
              scan_out[15:0]. The 16 paths from the last    in this mode. Timed as X-3.
              flop of each chain, an ungated flop of the
              south band, to its port.
X-5    func   Maximum delay of 680 ps without clock         Resets are asserted at once and released      Sign-off's crossing check (schemes reset and
              latency, and no hold check, from rst_n,       through the reset synchronizers, and the      synchroniser), 10 of 10 items on the layout of
              apb_rst_n and droop_alarm[3:0]. The paths     alarms enter through 2-flop synchronizers.    route-05 (configuration of 05e16c7) and on
              to the first stages of the core_clk, rx_clk   Each keeps a bound of one core period to      route-06. The testbench's resets run (each reset
              and apb_clk reset synchronizers and of the    its first stage and has no hold relation      alone at its minimum length in mid-traffic, both
              monitor's alarm synchronizers.                to any clock.                                 together, in every apb_clk cycle of a write).
                                                                                                          The four-state reset simulation (irlc
                                                                                                          Verification, 11.3). The policy run and the
                                                                                                          monitor's unit test for the alarms.
X-6    func   Maximum delay of 680 ps without clock         The core samples these inputs on core_clk     The testbench's check of the held bus inputs in
              latency, and no hold check, from              only after the synchronized request, and      every access of all nine runs, seen to fail on
              apb_pwrite, apb_paddr[11:0] and               the bus holds them from the setup phase       the probes held_data, held_glitch and held_psel.
              apb_pwdata[31:0] to the core_clk registers    until pready. They are not timed on           Sign-off lists the crossing under the scheme
              u_apb.write_q, address_q and write_data_q.    apb_clk, because a maximum delay counts the   other with this reason (irlc Design Review,
                                                            4.5 ns input delay.                           S-1). The first half apb_clk cycle of an
                                                                                                          access is not checked (irlc Verification, 8).
X-7    func   Maximum delay of 680 ps without clock         rx_clk is mesochronous with an unknown        Sign-off's crossing check (the entries as
              latency, and no hold check, from rx_clk to    phase. The elastic buffer entries are read    qualified behind the synchronized Gray pointer,
              core_clk. The elastic buffer entries of the   only behind synchronized Gray pointers.       the pointer as synchroniser), route-05 and
              eight lanes and of the sideband, and the                                                    route-06. Every bench run sets the mirror's clock
              Gray write pointer into its synchronizer.                                                   to a phase drawn by the seed, and the workload run
                                                                                                          checks one inbound latency for every flit.
X-8    func   Maximum delay of 680 ps without clock         The only such paths are the scan links that   Run record "Scan chains by clock region, with
              latency, and no hold check, from core_clk     open the rx_clk chains, each launched by a    lockup latches", section 2 (shift-02). The
              to rx_clk. The five scan links at the heads   lockup latch on the falling edge.             crossing check of route-06 passed with no
              of the rx_clk chains.                                                                       unlisted crossing. The shift simulation checks each
                                                                                                          latch's kind and clock (route-06).
X-9    func   Maximum delay of 680 ps without clock         apb_clk is asynchronous to core_clk. Writes   Sign-off's crossing check (request and
              latency, and no hold check, both ways         and reads cross by request and acknowledge    acknowledge as synchronisers, read data and error
              between apb_clk and core_clk. Request,        through 2-flop synchronizers, with data       as qualified). The testbench's register bus check
              acknowledge, core-ready level, read data      held stable while the request is up.          in every run, and the resets run with apb_rst_n in
              and error of the register bus.                                                              each of 12 and rst_n in each of 10 apb_clk cycles
                                                                                                          of a write.
X-10   shift  Case analysis, scan_mode 1 and scan_en 1.     The test muxes select core_clk, and scan_en   Shift simulation of the routed netlist with both
              The same pins as X-2.                         holds every regional gate open.               high, 16 of 16 chains (route-06). Shift timing
                                                                                                          met at SS, TT and FF in route-05 and route-06.
X-11   shift  Case analysis, rx_clk 0 and apb_clk 0.        The tester holds the functional clocks low    The shift simulation holds both low. A running
              The unselected inputs of the two test muxes.  while the muxes select core_clk.              rx_clk in shift was not simulated (section 6).
X-12   shift  As X-5, with the bound of 680 ps.             Keeps the bound of the functional mode.       Shift timing in route-05 and route-06. The
                                                                                                          crossing check does not search the shift mode.
=====  =====  ============================================  ============================================  ====================================================

Sign-off's exceptions check, which asks for a comment at every
exception, its sdc check, which fails an exception that matches
nothing, and its constrained check passed in route-05. That run
counted 21 exceptions and 2,508 excepted endpoints, with the
functional file of flow 89c193f, before X-8 was added.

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
of this section is fixed by the floorplan script and its settings.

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

Sign-off's IR check of route-05 gave a static drop of 1.93% on VDD and
2.34% on VSS (16.4 mV) at TT, against the specification's 3%. It feeds
each net along all of its M9 pin straps and draws the power of section
7, 412 mW. That power includes 296 mW in the SRAMs from their
typical-only Liberty view, to which the sign-off configuration's
``[power]`` table adds 1.2 mW per SRAM, an estimate. The drop is
therefore an estimate too.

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

``make final`` writes the routed DEF, the netlist with and without
supply pins, both constraint files and the GDS. The SRAM cells stay
empty in the GDS, because the kit gives no layout for its stand-in
macro, and LVS compares them at their LEF pins. No abstract LEF, no
Liberty view of the block and no SPEF is handed off yet (section 8).

4 Clocks
========

4.1 Entry points and trees
--------------------------

The table gives each clock's pin and the tree behind it.

=========  =====================  ===========  ============  ==================================================
Clock      Pin                    func         shift         Tree
=========  =====================  ===========  ============  ==================================================
core_clk   south, M5, x = 58.428  680 ps       10 ns         spine of buffers to the middle of the stripes,
                                                             equal-length binary trees to one tap a stripe,
                                                             then the 32 regional gates and the ungated
                                                             leaves. A transmit tree along the link column
                                                             feeds the transmit-lane gates and tx_clk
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

Every branch below a tap is padded at SS to the slowest, and the SRAM
clock pins hang on their region's tree. The ECO stage then pads SRAM
clock pins that the routed wires leave early.

4.2 Insertion and skew
----------------------

The fabric router on the west edge sees core_clk through the fabric
port registers. Their port delays are referred to the mean core_clk
arrival, so the fabric router's own clock must reach its registers with
that insertion. The table gives core_clk insertion and skew over every
flop and SRAM clock pin from the project's clock report, in ps, for the
latest routed runs. eco-01 is the ECO stage on a rebuild of route-05's
flow (commit 670d93b), which read the same figures as route-05 before
the stage, and the earliest pins of route-05 are those of that rebuild.
route-06 adds the scan lockup latches and ran no ECO stage.

=============================  ========  ========  ========  ========  ========  ========
Figure                         route-05  route-05  eco-01    eco-01    route-06  Limit
                               SS        FF        SS        FF        SS
=============================  ========  ========  ========  ========  ========  ========
Mean insertion                 377.6     250.2     377.7     250.2     394.9
Latest pin                     411.6     275.4     411.6     275.4     425.6     380 (SS)
Earliest pin                   298.9     192.0     361.3     230.0     not read
Skew over all pins             112.7     83.5      50.3      45.5      91.7      60
=============================  ========  ========  ========  ========  ========  ========

Sign-off's clocks check passed 16 of 16 items in route-05 and read 88.3
ps of skew at the port registers. The clock stage now in the flow
(cts-08) gave a core_clk spread of 54.4 ps at SS and 36.4 ps at FF on
placement wires, and its routed figures are not recorded yet.

rx_clk reaches the 1,104 capture registers in 209.7 ps at SS with 18.7
ps of skew in route-05, and in 208.6 ps in route-06, against the
specification's 185 ps. At FF it read 133.5 ps with 13.2 ps of skew in
route-01. The apb_clk tree is not reported.

4.3 Link window at the pins
---------------------------

The mirror sees this block through the lnk_tx and tx_clk pins. Each
lnk_tx output must change 200 to 340 ps after each tx_clk rise at the
pins, and the block needs the same window on lnk_rx against rx_clk. The
table gives what the runs read for the lnk_tx side, in ps. The change
times come from the clock report, the slacks from sign-off (route-05,
route-06) or from the clock report on placement wires (cts-08).

====================================  ===============  ===============  ===============
Figure                                SS               TT               FF
====================================  ===============  ===============  ===============
Change after tx_clk rise, route-05    164.7 to 376.3   not read         236.3 to 352.0
Setup and hold slack, route-05        -48.3 and -37.9  -37.4 and met    -27.9 and met
Setup and hold slack, route-06        -67.1 and -47.7  -45.7 and met    -29.7 and met
Setup and hold slack, cts-08          -1.9 and -23.8   not read         -26.3 and +52.9
====================================  ===============  ===============  ===============

The 1,104 output registers stay within 19.8 ps of each other at SS
(route-05). The window is not met, and no chain of the kit's cells
meets it on this layout (run records "tx_clk chain against the lnk_tx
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
cycles at N = 8) later. Both sides train within 300 core cycles of the
later of the two reset releases, which the testbench's workload run
checks. STATUS gives LINK_ACTIVE, ELASTIC_RUNNING and FAB_OUT_READY for
software that waits on the link.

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
the chain file that gives each chain's order. The table gives the
chains of route-06.

=====================  ======  ==============  ======================================
Chains                 Count   Flops a chain   Clock regions
=====================  ======  ==============  ======================================
core_clk and apb_clk   10      1,182           three or four gated regions each, one
                                               with the apb_clk flops
core_clk, ungated      1       1,181           ungated flops only
rx_clk                 5       1,106 to 1,107  rx_clk flops between two band flops
=====================  ======  ==============  ======================================

A full load takes 1,182 shift cycles, 11.82 us at 100 MHz.

In the shift mode scan_mode and scan_en are high and rx_clk and apb_clk
low. Both scan controls are set by case analysis in each mode, so
neither file times their changes, and the tester must let them settle
before the first edge of a shift. scan_in and scan_out have 0 to 4.5 ns
of input and output delay against the mean core_clk arrival at 10 ns.
In route-06 the shift mode met setup with at least 602.2 ps and hold
with 3.0 ps at FF, the worst hold at the head of chain 12 from
scan_in[12]. scan_en reaches 18,567 pins through a placed tree of five
levels. Its worst slew was 145.5 ps at SS on the routed layout of flow
5057026.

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

Sign-off's power check of route-05 gave the figures below, at TT, from
the activity of the testbench's workload run (every channel at full
rate both ways) on the final netlist with extracted wires.

==========================  ==========  ======================================
Part                        Power (mW)  Basis
==========================  ==========  ======================================
Total                       412         all cells and SRAMs
SRAMs                       296         typical-only Liberty view of the kit's
                                        stand-in macro, with the sign-off
                                        configuration's 1.2 mW per SRAM added.
                                        An estimate
Clock network               30.3
Leakage                     4.21
==========================  ==========  ======================================

Over the die that is 11.6 W/mm2, and 3.3 W/mm2 without the SRAMs. The
SRAM figure belongs to the stand-in view and must be replaced by the
real memory's.

8 Known misses
==============

The table gives every miss that integration must know, from the
pending list, the README and the run records, with its latest figure.

======================  ===============================================  ==================================================
Miss                    Figure and run                                   Cause and state
======================  ===============================================  ==================================================
lnk_tx window           setup -48.3, -37.4, -27.9 ps at SS, TT, FF and   derates on the unshared register branch and
                        hold -37.9 ps at SS (route-05). Setup -67.1 ps   tx_clk chain and the spread of the output
                        and hold -47.7 ps at SS (route-06)               registers take more than the window. Pending
core_clk insertion      latest pin 411.6 ps at SS (route-05), 425.6 ps   slowest regions spread over several stripes.
                        (route-06), against 380 ps                       Pending. Region bounds in placement were tried
                                                                         and not kept
core_clk skew           met only after the ECO stage, 50.3 and 45.5 ps   route-06 and the current flow have no recorded
                        at SS and FF (eco-01). 91.7 ps at SS before it   ECO result
                        (route-06)
rx_clk insertion        209.7 ps at SS at the capture registers          test mux and three tree levels. Inbound hold is
                        (route-05), against 185 ps                       met by delay on the lnk_rx data. Pending
Fabric input setup      -2.3 ps at SS on 12 fab_in_data ends of          not yet looked into, and not in the pending list
                        channel 4 (route-06)
APB held inputs         crossing of the scheme other at sign-off         rests on the bus holding its inputs (section 5.3)
Reticle row boundaries  no legal orientation (section 2.2)               open, for the chip plan to settle
Hand-off views          no abstract LEF, no Liberty view, no SPEF in     the final stage writes DEF, netlists, SDC and
                        the final views                                  GDS only
SRAM                    typical-only stand-in with no layout             timing, power and drop figures are estimates.
                                                                         The real macro must replace it
Capture and patterns    no capture-mode constraints, no patterns         section 6
Link pair               window of one copy against the lnk_rx slack of   not computed
                        the other
Supply at bumps         drop with the supply at bumps only               not computed (section 3.3)
Sign-off                no whole run since route-05                      the flow changed since (lockup latches, transmit
                                                                         branch, ECO stage)
======================  ===============================================  ==================================================

The README's section Known weaknesses lists the remaining weaknesses of
verification, among them four surviving mutants and a scan shift
simulation without cell delays. The kit has no antenna rules, and
68,949 markers of the 15 DRC rules that stock blocks break too were
left unjudged in route-05.
