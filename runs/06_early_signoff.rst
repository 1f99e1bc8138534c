.. ----------------------------------------------------------------------
.. 06_early_signoff.rst   early sign-off runs on placed layouts
.. ----------------------------------------------------------------------

Early sign-off
==============

1 Runs
------

The sign-off command was run with ``--early`` on placed DEF files, which
judges the lock, the taps, and the SDC of both modes at every corner
with ideal clocks. Until design.json was committed, the runs used a
private copy of signoff/irlc.toml under build/ that named the RTL of the
layout and the project's SRAM model. The last run used signoff/irlc.toml
itself (``make early`` on place-08). The table lists them.

=========  ======================================  ======================  ============
Layout     RTL                                     Shift SDC               Verdict
=========  ======================================  ======================  ============
place-02   work tree, kit-cell test muxes          without the case line     PARTIAL
place-04   5becd4c                                 without the case line     FAIL
place-07   5becd4c                                 with rx_clk, apb_clk 0  PARTIAL
place-02   work tree, kit-cell test muxes          with rx_clk, apb_clk 0  PARTIAL
place-08   3d79cc1                                 with rx_clk, apb_clk 0  PARTIAL
=========  ======================================  ======================  ============

2 Symptom
---------

The run on place-04 failed one item of the check constrained.

::

    FAIL  constrained  18 of 19 items passed, 481 s
            fail input_delay/shift: 2 inputs have no set_input_delay: apb_clk, rx_clk

3 Diagnosis
-----------

In the shift mode the test muxes select core_clk. Written as plain
logic, each mux keeps a path from its functional clock input through
the gate that synthesis adds against glitches, so rx_clk and apb_clk
still reach register clock pins and count as inputs without a delay.
With kit-cell muxes the same SDC passed.

4 Fix
-----

The shift SDC holds rx_clk and apb_clk at 0 by case analysis, with the
reason beside it: the tester holds them low while the muxes select
core_clk.

5 Figures
---------

The run on place-07 passed lock, placement (taps of all 93,017 placed
cells), exceptions (17), constrained (19 items) and sdc (24 items),
with 82,064 timed endpoints. Its 27,146 excepted endpoints, against
4,788 on place-02, count the APB and rx_clk registers that core_clk
also reaches through the plain-logic muxes in the functional mode. The
run took 8 minutes against 2.5 for place-02.

6 Not checked
-------------

An early run judges no slack, so the APB paths that miss by about 4 ns
in runs/01_test_clock_mux.rst pass here and will fail a whole run until
the test muxes are kit cells.
