.. ----------------------------------------------------------------------
.. 16_routed_eco.rst   SRAM clock pins padded on the routed database, eco-01
.. ----------------------------------------------------------------------

SRAM clock pins padded on the routed database
=============================================

1 Cause
-------

On routed wires some SRAM clock pins arrive well before the flops of
their region, so core_clk skew over all flops and SRAM clock pins stays
above the specification's 60 ps at SS and FF. The clock report of the
routed database of the base build (flow commit 670d93b, route stage
5_route) reads 112.7 ps at SS and 83.5 ps at FF. The earliest pin, the
read clock of g_ch[6].u_ib_slice.u_hold.u_ram_hi, arrives at 298.9 ps at
SS against a mean of 376.7 ps for the flops of inbound slice 6.

2 Stage
-------

The ECO stage 5_3_eco (flow/eco.tcl, ``make eco``) works on 5_route with
the route stage's SPEF and runs three sessions. The SS session measures
every SRAM clock pin against the mean of its region's flops, and pads
each SRAM with a pin more than 10 ps early. Each such SRAM gets a
BUFx6f at its pins, of the size of its own clock buffer, and BUFx2 pad
cells ahead of it, of the kind that the clock stage pads branches with,
until its earliest pin is within 10 ps. Only the new cells are
legalized, their nets are routed again, and the stage is saved with
its extracted SPEF. The FF session then adds delay cells of the data
cells' Vt at those padded SRAMs' inputs whose hold slack is under 5 ps,
routes them, and fails if a padded pin arrives more than 10 ps late or
if hold is negative at FF. A third session reports slack with both
corners loaded, as the route stage does, for the route check.

The first version put HB delay cells straight before the SRAM's pins.
One BUFx2 there added 86 ps, since the two clock pins take 50 fF, hence
the buffer at the pins. Until the new nets are routed they carry no
parasitics, so the session foresees a pin's latency as the new buffer's
output plus the wire delay from the old buffer to that pin, about 4.5
ps. In the first run, which left that term out,
g_ch[3].u_ob_slice.u_hold.u_ram_hi came out 13.4 ps late after routing,
and the SS check failed on it.

3 Hold at the SRAM inputs
-------------------------

A later SRAM clock takes its delay off the hold slack of the SRAM's
inputs. With the pads alone the FF session read -2.5 ps at
g_ch[7].u_ib_slice.u_hold.u_ram_hi/wdata_in[12] and -1.4 ps at
wdata_in[6]. repair_timing -hold with a 5 ps margin changed 1,628
cells, because a session with FF alone reads 3.6 ps of hold on the scan
inputs of u_monitor and u_apb (10.8 ps with both corners loaded), and
setup at SS fell from +2.0 to -14.3 ps. The stage therefore pads only
the inputs of the padded SRAMs, which took 15 cells.

4 Figures
---------

Run eco-01 is the stage of commit aadc95f, run with ``make eco
THREADS=3`` on a copy of the base build. The table gives the figures
before (5_route) and after (5_3_eco). SRAM
offsets and the stage's slack are from the stage's own report (log
build/flow/logs/5_3_eco.log and reports 5_3_eco.rpt and
5_3_eco.fast.rpt), core_clk figures from ``make clock-report`` with
CLOCK_DB and CLOCK_SPEF set to each stage. The FF offsets before the
change come from the FF session run check-only on 5_route
(``ECO_CHECK_DB``). Slack excludes the lnk_tx ends, as the route stage's
does.

==============================================  ==================  ==================
Figure                                          5_route             5_3_eco
==============================================  ==================  ==================
SRAM pins against region flop mean, SS (ps)     -77.8 to +16.2      -9.6 to +16.2
SRAM pins against region flop mean, FF (ps)     -65.5 to +6.6       -18.8 to +6.6
core_clk skew, SS / FF (ps)                     112.7 / 83.5        50.3 / 45.5
core_clk insertion mean, SS / FF (ps)           377.6 / 250.2       377.7 / 250.2
core_clk latest pin, SS / FF (ps)               411.6 / 275.4       411.6 / 275.4
core_clk earliest pin, SS / FF (ps)             298.9 / 192.0       361.3 / 230.0
Setup WNS, SS / FF, both corners loaded (ps)    +2.0 / +122.2       +2.0 / +122.2
Hold WNS, SS / FF, both corners loaded (ps)     +27.8 / +10.8       +27.8 / +5.3
Hold WNS, FF alone (ps)                         +3.6                +5.3
Router violations                               0                   0, after each route
Placed cells                                    106,153             106,192
Cell area (um2)                                 13,873.9            13,877.7
==============================================  ==================  ==================

Thirteen SRAMs were padded. Eight of them were 10 to 18 ps early and
took the buffer alone, the other five took one to four pad cells as
well, 24 cells in all (13 BUFx6f and 11 BUFx2). The five with pad cells
are given below, by the earliest of their two pins, in ps against the
region's flop mean.

===================================  ==========  ==========  ==========  ==========  =====
SRAM                                 SS before   SS after    FF before   FF after    Cells
===================================  ==========  ==========  ==========  ==========  =====
g_ch[6].u_ib_slice.u_hold.u_ram_hi   -77.8       -0.6        -65.5       -18.8       5
g_ch[3].u_ob_slice.u_hold.u_ram_hi   -47.4       -1.6        -38.5       -10.6       3
g_ch[2].u_ib_slice.u_hold.u_ram_hi   -44.6       +1.0        -33.3       -5.7        3
g_ch[2].u_ob_slice.u_hold.u_ram_hi   -39.9       +6.8        -30.1       -1.6        3
g_ch[7].u_ib_slice.u_hold.u_ram_hi   -25.8       +4.3        -22.2       -3.6        2
===================================  ==========  ==========  ==========  ==========  =====

Each ECO route took about 5 s (37 nets after padding, 30 after the hold
cells), and the whole stage 1 minute 24 seconds on 3 threads. A second
run from the same inputs wrote the same DEF. A check of the whole
design by the router, in a session of its own that routed nothing,
found no violation on either database, with the same 16 uncounted
markers among cells and fill that the route stage reports.

The latest pin (411.6 ps at SS, inbound slice 4) is not an SRAM pin,
so insertion stays above its 380 ps limit, and the lnk_tx window reads
as before (setup -56.3 ps and hold -43.3 ps at SS in the clock report).
Both stay in the pending list. The runs table takes its overall setup
and hold WNS for eco-01 from these lnk_tx figures, since sign-off was
not run on it.

5 Checks on 5_3_eco
-------------------

``make check-route`` passed (no router violation, unrouted net,
unconnected supply pin or illegal macro). ``make check-clocks`` printed
no skew miss, only the insertion, rx_clk insertion and lnk_tx window
rows of the pending list. ``make scan-shift-final`` shifted all 16
chains. The routed netlist was proved equal to the RTL with scan_en low
(175 s) by the command of ``make equiv-route`` with a copy of
tools/equiv/layout.yaml set to 3 threads in place of 4. SLVT share
stayed at 1.6% and utilization at 67.0%.

The FF check was seen to fail on two bad inputs: the database of the SS
session alone, before hold repair, failed on hold (-2.5 ps), and a copy
of 5_3_eco with the buffer of g_ch[3].u_ib_slice.u_hold.u_ram_lo made a
BUFx2 failed on its two pins, 33.1 and 33.7 ps late at FF.

6 What stays open
-----------------

- A padded SRAM stays early at FF: g_ch[6].u_ib_slice.u_hold.u_ram_hi by
  18.8 ps. Its shortfall scales from SS to FF by 0.84, since much of it
  is wire, and a cell pad by about 0.6, so cells that centre it at SS
  leave it early at FF. Skew still meets 60 ps at both corners.
- SRAMs that arrive late (outbound slice 6, up to 16.2 ps at SS) are
  not changed, since padding can only delay.
- In a session with SS alone, both databases read -3.8 ps of setup at
  scan_out[5], where the route stage's session with both corners reads
  +2.0 ps. The output delay refers to the pin at the mean core_clk
  arrival, which the loaded corners choose. The sign-off slack check was
  not run on 5_3_eco, so which figure it gives is open.
- The stage was run on the base build alone. It was not run from a
  clean checkout in CI, and the whole sign-off run was not made.
- The stage's router count is that of each ECO route. The route
  stage's hook, which mends the last markers after repair, does not
  run after it (tools README).
