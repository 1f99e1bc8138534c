
7 Not kept
----------

The bounds were built into the flow with the transmit clock branch
(int-01, flow 1d84597). The clock stage on that placement gave branch
means of 295.1 to 367.1 ps before padding at SS, against 291.8 to 467.1
ps without bounds, but global routing after the trees and their repairs
ended with 2,307 overflowed edges (GRT-0116) over the outbound SRAM
column and the west strip, and stopped. Four lighter variants were run to
global route on the same flow and failed too:

- Bounds on the flops alone, with the logic free: an overflow of 79,324
  edges at placement.
- Bounds at a density of 0.55: setup WNS -66.9 ps and an overflow of
  8,696 edges at placement.
- Bounds on the monitor's counts alone: the placer closes each box to
  other cells and stopped at 127.9% utilization outside them (GPL-0301).
- The monitor's counts moved beside their slice after global placement
  (485 flops): setup WNS -232.7 ps at placement, and the slowest branch
  was still 452.3 ps.

The flow therefore places without bounds. ``make region-report`` stays
as the measure of each region's spread.
