.. ----------------------------------------------------------------------
.. 21_route_11.rst   APB held inputs on apb_clk, and the layout route-11
.. ----------------------------------------------------------------------

APB held inputs on apb_clk, and the layout route-11
===================================================

1 Change
--------

The locked limits now allow a longest maximum delay of 5.18 ns, one
core period after the APB's 4.5 ns input delay. apb_pwrite, apb_paddr
and apb_pwdata therefore keep the bus's input delay on apb_clk, as
apb_psel does, and their crossing to the three core_clk registers that
load them is bounded at 4,500 + 680 ps from apb_clk. Hold stays with
the false path from apb_clk to core_clk. The configuration lists the
crossing as qualified by the synchronized request, in place of the
scheme other.

::

    set_max_delay [expr {4500 + $core_period}] -ignore_clock_latency \
        -from [get_clocks apb_clk] -to $apb_held_registers

The bound is given to the registers, not through the ports. A bound
from the ports makes them asynchronous to the crossing check, and one
through them matched no path in the exceptions check (run record APB
held inputs, section 2).

2 Rebuild against route-10
--------------------------

The internal bound is the same as before, 680 ps after the input delay,
but synthesis reads the functional SDC and its result changed. A
synthesis of the same commit with the old SDC gave a netlist identical
byte for byte to route-10's, so the SDC is the whole cause. Every later
stage then differs, and so does the final DEF.

==============================  ===============  ===============
Figure                          route-10         route-11
==============================  ===============  ===============
Synthesized cells               76,132           76,034
Synthesis estimate, WNS / TNS   -164.0 / -53.8   -134.8 / -32.3
                                ns               ns
Final DEF components            422,015          422,883
Final DEF nets                  110,805          110,583
Gate copies of the clock stage  277              276
==============================  ===============  ===============

The held-input paths at SS on the route-10 database read +271.5 ps with
the new constraints, in a timer session of the project's own.

3 Late branches
---------------

The first build of route-11 missed the core_clk insertion target: the
latest pin at SS was 384.3 ps against 380 ps (mean 345.4 ps), in
g_ch[5].u_ib_slice and g_ch[5].u_ob_slice. A trace of their clock path
gave four and five pad cells of the clock stage ahead of the gate
copies g_ch_5__u_cg_ib_u_icg_copy_9 and g_ch_5__u_cg_ob_u_icg_copy_7,
each of which then drove two levels of leaf buffers. The clock stage
pads every branch toward the slowest on estimated wires, and the
routed leaves of these groups came out later than it foresaw.

The ECO stage now takes pad cells off a branch whose latest pin at SS
lies beyond 370 ps, one pad delay over, as long as every flop of the
branch keeps setup slack beyond the pad's delay and 5 ps. In route-11
it removed one pad from each of ten branches.

::

    5_3_eco: late branch g_ch_5__u_cg_ib_u_icg_copy_9/CLK, latest pin 384.3 ps at SS, 4 pads ahead, least setup slack 71.9 ps, 1 pads removed
    5_3_eco: core_clk skew 59.5 ps at SS and 39.0 ps at FF before, 44.7 and 39.0 foreseen with -10 pads at 10 branches
    5_3_eco: 10 pad cells removed at 10 late branches
    5_3_eco: SS core_clk latency 324.8 to 369.6 ps, skew 44.8 ps after the ECO

4 Figures
---------

The table gives the figures of the ECO stage's own sessions and of the
clock report of its database (make checks).

==============================  ===============  ===============
Figure                          route-10         route-11
==============================  ===============  ===============
SS setup / hold WNS, func       +0.6 / +24.6 ps  +0.9 / +19.0 ps
FF hold WNS, func / shift       +7.0 / +4.0 ps   +6.3 / +4.6 ps
core_clk latest pin at SS       351.8 ps         369.6 ps
core_clk skew, SS / FF          47.4 / 30.8 ps   44.8 / 39.0 ps
rx_clk capture, SS              175.3 ps         176.4 ps
lnk_tx change at SS             186.9 to 335.1   188.3 to 326.8
                                ps               ps
SLVT share, utilization         6.3%, 68.3%      6.8%, 68.1%
==============================  ===============  ===============

The lnk_tx window misses as before and stays on the pending list. The
crossing check passed 10 of 10 items with the held inputs as qualified
(signoff-route11-a, on the first build). No whole sign-off run of
route-11 alone was made before the release runs.
