.. ----------------------------------------------------------------------
.. 09_mask_ties.rst   shared write-mask ties, placement run place-12
.. ----------------------------------------------------------------------

Write-mask ties
===============

1 Cause
-------

Every SRAM's 64 write-mask pins are tied high (the specification,
section 11). Synthesis drives all 2,048 of them from one tie cell, and
repair split that net into one tie cell a pin: the placement log of
place-10 reads "added 2065" tie cells. The mask pins of one SRAM lie
within 9.1 um on its M4 pin edge and carry no timing, so one tie serves
them all.

2 Fix
-----

The floorplan script (section "Write-mask ties") gives each SRAM a tie
cell of the same master on a net of its own, ``*.mask_high_lo`` or
``*.mask_high_hi``, and marks that net to be kept whole, so that repair
leaves it. The floorplan log reads "write-mask ties: 32".

3 Figures
---------

place-12 ran the flow of 31e4fe3 on the RTL of 3d80ad1. The table
compares it with place-10. Figures are at SS (hold at FF) with ideal
clocks on estimated wires and rest on the SRAM's typical-only view.

=====================================  ===========  ===========
Figure                                 place-10     place-12
=====================================  ===========  ===========
Tie cells, high and low                2,067        51
Placed cells (no taps or fill)         90,395       89,114
Cell area (um2)                        12,486.1     12,292.9
Setup WNS, all paths (ps)              +23.3        +29.7
core_clk WNS (ps)                      +23.3        +38.1
rx_clk WNS (ps)                        +161.1       +142.7
lnk_tx outputs WNS (ps)                +34.2        +29.7
Hold WNS at FF, without lnk_tx (ps)    -11.2        -9.1
Global route overflow                  0            0
Global route usage M2 to M7 (%)        32.40        32.04
=====================================  ===========  ===========

The ties fell by 2,016. Placed cells fell by only 1,281, since repair
sized and buffered the rest of the design a little differently (both
runs synthesized 74,634 cells). The floorplan check passed on place-12
with 62.4% utilization after placement.

runs/place-12.png is the placed layout, halved as before.

An early sign-off run on the place-12 DEF (``--early``, 2 minutes) ended
SIGNOFF PARTIAL with lock, placement, constrained (19 items), exceptions
and sdc (24 items) passing, so the tx_clk latency of the functional SDC
passes the SDC check. It counted 83,504 timed endpoints and 4,812
excepted ones, against 27,146 on place-07, since the kit-cell muxes no
longer let core_clk reach the APB and rx_clk registers.

4 Not checked
-------------

The 16 TIELO cells on scan_out stay until the chains are stitched. The
tie net of each SRAM is judged by the router only once the design is
routed.
