.. ----------------------------------------------------------------------
.. 10_channel_count.rst   choice of N, runs place-12 and place-n7
.. ----------------------------------------------------------------------

Channel count
=============

1 Choice
--------

N, the number of channels a direction, is 8. Each channel moves one
128-bit flit a cycle at 1.47 GHz, so N = 8 carries 1,505 Gb/s each way
and N = 7 carries 7 x 128 bits x 1.47 GHz = 1,317 Gb/s, below the
1,500 Gb/s that the specification asks for. N = 8 is also the only
count that gives 32 SRAMs. It is kept.

2 Runs
------

place-12 is the flow of 31e4fe3 at N = 8. place-n7 ran the same flow
and RTL in a build copy with the top's parameter N set to 7 at
synthesis and ``channels`` set to 7 in the floorplan settings, which
removes one stripe and keeps the core width. The table gives both.
Figures are at SS with ideal clocks on estimated wires and rest on the
SRAM's typical-only view.

=====================================  ===========  ===========
Figure                                 place-12     place-n7
=====================================  ===========  ===========
N                                      8            7
Synthesized cells                      74,634       65,085
Registers                              18,494       16,307
Placed cells (no taps or fill)         89,114       77,000
Core (um)                              114.7 x 301  114.7 x 266
Utilization at the floorplan (%)       59.3         58.6
Setup WNS, all paths (ps)              +29.7        +36.8
Outbound and inbound rate (Gb/s)       1,505        1,317
=====================================  ===========  ===========

Against the planned 85,000 placed instances, N = 8 is 4.8% over and
N = 7 is 9.4% under, so N = 8 is also the nearer. Both counts are
before the clock tree, hold repair and scan stitching, which add to
each.
