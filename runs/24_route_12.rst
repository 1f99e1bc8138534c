.. ----------------------------------------------------------------------
.. 24_route_12.rst   revision 2 at one level, the layout route-12
.. ----------------------------------------------------------------------

Revision 2 at one level, the layout route-12
============================================

1 Change
--------

Revision 2 carries the rules of the logic ECO in rtl/: the sideband's
quiet time after a core reset and after a link restart, and the
inbound slice's reading of a count difference of exactly 128 as ahead,
with the assertions flit_edge_unreached and incoming_not_ahead. The
logic ECO level, its patch and its stage are gone, and the flow builds
route-12 from rtl/ to GDS with the timing ECO stage on the routed
database. Synthesis gave 76,629 cells against route-11's 76,034, and
every later stage differs from route-11.

2 Global route
--------------

After the repair at global route the slow corner read -382.6 ps, on
g_ch[1].u_ib_slice.i4_data[45]. The path's last OAI22xp5 drove a net of
12.6 um between cells whose incremental route had gone round the
congestion near (62.7, 221.2) um: 26.6 fF and an 815 ps slew at SS. The
shift stage kept it (-407.7 ps). Detailed routing took the net short
again, and the ECO stage read -17.2 ps before its repair and +5.6 ps
after. Detailed routing needed 21 passes, against route-11's 9, and
ended with no violation.

::

    5_1_grt: slow setup WNS -382.6 ps, hold WNS 22.9 ps
    5_3_eco: SS alone, setup WNS -17.2 ps, hold WNS 23.8 ps
    5_3_eco: slow setup WNS 5.6 ps, hold WNS 23.8 ps

3 Late branches
---------------

The routed tree left 37 branches with a latest pin beyond 370 ps at SS,
up to 392.8 ps on g_ch_4__u_cg_ib_u_icg_copy_1 (the i4_data registers
of inbound slice 4). Two faults of the ECO stage showed.

- Branches that share pads ahead of their roots made the stage stop: a
  removal upstream destroyed the net that an earlier removal had joined
  (``dbNet_getName: the object was destroyed``). A shared pad is now
  given back once, and the nets to route are kept by name.
- A branch gave back a pad only where every flop kept setup slack beyond
  the pad's 20.2 ps and 5 ps. copy_1's paths into i4_data had 18.4 ps,
  with 85 ps of hold cells on them (HB1xp67 and HB2xp67, which the route
  stages put there with both corners loaded). Hold cells on a path now
  count for half their SS delay, since the FF hold step gives delay back
  where SS setup is short and the earlier capture clock leaves FF hold
  the room.

The table gives the three runs of the ECO stage on the same routed
database.

==============================  ==========  ==============  ==============
Figure                          First run   Shared pads     route-12
==============================  ==========  ==============  ==============
Pads given back                 stopped     28 at 26        34 at 31
                                            branches        branches
core_clk latest pin at SS       not read    392.8 ps        374.0 ps
core_clk skew, SS / FF          not read    57.8 / 42.1 ps  42.0 / 42.1 ps
SS setup WNS after the stage    not read    5.6 ps          5.6 ps
==============================  ==========  ==============  ==============

The i4_data end g_ch[4].u_ib_slice.i4_data[73] came out of the pad
step at 1.0 ps and was given 7.0 ps of FF delay back by the hold step.

4 Figures
---------

The sign-off figures of route-12 are in section 5 and in the README.
The flow's own sessions after the ECO stage read:

::

    5_3_eco: slow setup WNS 5.6 ps, hold WNS 23.8 ps
    5_3_eco: typical setup WNS 125.7 ps, hold WNS 14.3 ps
    5_3_eco: fast setup WNS 184.5 ps, hold WNS 5.5 ps
    5_3_eco: slow shift setup WNS 541.6 ps, hold WNS 23.8 ps
    5_3_eco: fast shift setup WNS 618.7 ps, hold WNS 5.5 ps

These leave the lnk_tx ends out, which the clock report and sign-off
judge.

5 Sign-off
----------

The whole run of route-12 (``signoff run signoff/irlc.toml``, both
modes, 55 minutes, excerpt in runs/signoff-route-12.txt) ended SIGNOFF
OPEN: 28 checks passed, and slack is open on the lnk_tx rows of the
pending list alone. equiv passed on all 6 items against the block's own
synthesis, so the pending row of sign-off's undecided registers is
gone.

::

    OPEN  slack        40 of 42 items passed, 407 s
            fail output_hold/func/SS: -0.007226 ns (at least 0), u_throttle.u_sideband.lnk_tx_sb[5]$_SDFFE_PP1P_/QN to lnk_tx_sb[5]; 121 of 2203 endpoints miss
            fail output_setup/func/FF: -0.00792 ns (at least 0), g_ch[4].u_tx_lane.lnk_word[41]$_DFF_P_/QN to lnk_tx_data[589]; 465 of 2203 endpoints miss
    PASS  equiv        6 of 6 items passed, 649 s
    SIGNOFF OPEN irlc (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks on the same database: the clock report meets
every target but the lnk_tx window (core_clk latest pin 374.0 ps at
SS, skew 42.0 and 42.1 ps, rx_clk capture 176.3 ps with 6.0 ps of
skew, 32 regions on 356 gates, 86.6% gated), the two-step equivalence
of the final netlist passes, the 16 chains shift, the route check and
the views check pass.
