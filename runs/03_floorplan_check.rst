.. ----------------------------------------------------------------------
.. 03_floorplan_check.rst   floorplan check on a bad and a good layout
.. ----------------------------------------------------------------------

Floorplan check
===============

1 Runs
------

scripts/check_floorplan.py was run on tests/cases/floorplan_rotated_macro.def,
a small DEF written to break the floorplan rules, and on the placed
layout of place-04 (``make check-floorplan``).

2 Bad input
-----------

The case holds one SRAM turned by 90 degrees (E), a plain flop inside
both SRAMs' keep-outs and a lnk_tx pin on the west edge. The check
printed these lines, among others, and exited 1.

::

    FAIL  macros             2 macros by count, orientation and stripe
            2 macros, planned 32
            g_ch[0].u_ob_slice.u_hold.u_ram_lo is turned (E); only N, S, FN and FS are legal
    FAIL  keep-outs          halo 1.08 x 0.81 um round 2 macros
            g_ch[0].u_ob_slice.o1_valid (DFFHQNx1_ASAP7_75t_R) inside the keep-out of g_ch[0].u_ob_slice.u_hold.u_ram_lo
    FAIL  pins               2 signal pins by edge, stripe and layer
            lnk_tx_data[0] at (0.04, 22.00) is not on the east edge
    FAIL  scan flops         0 of 1 flops are scan flops, 0 left plain by u_rst_*
    4 failed

3 Placed layout
---------------

On place-04 every item passed and the check exited 0.

::

    PASS  utilization        61.7% of 35245 um2 (at most 70%)
    PASS  macros             32 macros by count, orientation and stripe
    PASS  keep-outs          halo 1.08 x 0.81 um round 32 macros
    PASS  pins               4422 signal pins by edge, stripe and layer
    PASS  routing layers     signals M2 to M7, 0 wired layers
    PASS  scan flops         18128 of 18134 flops are scan flops, 6 left plain by u_rst_*

The six plain flops are the reset synchronizers' stages, whose clear is
asynchronous and has no scan twin in the kit. Scan chains are not
judged, since they are not stitched yet.
