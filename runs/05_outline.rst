.. ----------------------------------------------------------------------
.. 05_outline.rst   outline and stripe sizes, placement run place-07
.. ----------------------------------------------------------------------

Outline
=======

1 Sizes
-------

The floorplan script takes its sizes from flow/settings.tcl. The stripe
height follows from one upright SRAM (33.6 um) and the 0.27 um row: 130
rows (35.1 um) leave 0.75 um above and below each macro. The keep-out of
0.81 um is wider than that, so the SRAMs of neighbouring stripes form
one column with no rows between them, and the 1.5 um between two macros
stays free for M2 and M4 wires. The south band is 75 rows (20.25 um).
The table gives the columns of a stripe from west to east.

=================================  ========  =================================
Column                             Width um  Holds
=================================  ========  =================================
West strip                         8.10      fabric port registers, taps
SRAM u_ob_slice.u_hold.u_ram_lo    8.36      mirrored (MY), pins to the east
Outbound slice channel             14.04     slice logic, taps, repeaters
SRAM u_ob_slice.u_hold.u_ram_hi    8.36      upright (R0), pins to the west
Gap                                0.54      nothing
SRAM u_ib_slice.u_hold.u_ram_lo    8.36      mirrored (MY), pins to the east
Inbound slice channel              14.04     slice logic, taps, repeaters
SRAM u_ib_slice.u_hold.u_ram_hi    8.36      upright (R0), pins to the west
Lanes                              39.14     transmit and receive lanes
Link column                        5.40      lnk_tx and lnk_rx pin registers
=================================  ========  =================================

The core is 114.696 by 301.050 um (2,124 sites by 1,115 rows) with a
1.08 um margin, so the die is 116.856 by 303.210 um, 2.59 times as tall
as it is wide. Each stripe carries 261 west pins and 274 east pins,
about 7.4 and 7.8 pins per um, alternating between M4 and M6.

2 Run
-----

place-07 placed the RTL of commit 5becd4c in this outline. Before it,
the core was 2,168 sites (117.072 um) wide and the synthesized cells
with scan flops, taps and SRAMs filled 58.2% of it. The table compares
place-06 with place-07. Figures are at SS with ideal clocks on estimated
wires and rest on the SRAM's typical-only view.

=====================================  ========  ========
Figure                                 place-06  place-07
=====================================  ========  ========
Core width (um)                        117.072   114.696
Height over width of the die           2.54      2.59
Utilization at the floorplan (%)       58.2      59.4
Utilization after placement (%)        61.7      63.1
core_clk to core_clk WNS (ps)          +7.6      +12.3
lnk_tx outputs WNS, ideal clocks (ps)  -165.2    -165.2
rx_clk WNS (ps)                        +145.1    +85.9
Global route usage M2 to M7 (%)        31.3      32.4
Global route overflow                  0         0
Placed cells (no taps or fill)         92,759    93,017
=====================================  ========  ========

Synthesis gave 75,915 cells, 18,134 of them registers, in 18,754 um2
with the SRAMs (8,806 um2 of it). Placement added port buffers, repair
buffers and tie buffers for the SRAMs' write masks, to 93,017 placed
cells.

3 Not checked
-------------

The APB paths through the test clock mux and the lnk_tx outputs miss as
in runs/04_link_column.rst. Routing, the clock trees and the static
drop of the grid are not run, so the M8 and M9 straps (1.6 um at a
10.8 um pitch) are not yet judged against the drop limit.
