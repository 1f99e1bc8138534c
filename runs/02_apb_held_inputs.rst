.. ----------------------------------------------------------------------
.. 02_apb_held_inputs.rst   placement runs place-01 and place-02
.. ----------------------------------------------------------------------

APB inputs captured on core_clk
===============================

1 Runs
------

Both runs placed the RTL as it stood in the work tree after commit
5becd4c, with the two test clock muxes replaced, in a build copy only,
by an inverter and an AO22x2_ASAP7_75t_R cell, so that case analysis
selects one clock (runs/01_test_clock_mux.rst). The synthesis logs of
these runs were not kept. Figures are at SS with ideal clocks on
estimated wires and rest on the SRAM's typical-only view.

2 Symptom
---------

place-01 ended at -3,926 ps in the group of set_max_delay paths.

=====================================  ==============  ========
End                                    Start           Slack ps
=====================================  ==============  ========
u_apb.write_data_q[0]/D                apb_pwdata[0]   -3,925.9
u_apb.write_data_q[17]/D               apb_pwdata[17]  -3,925.9
=====================================  ==============  ========

3 Diagnosis
-----------

irlc_apb_regs samples apb_paddr, apb_pwdata and apb_pwrite straight into
core_clk registers once the synchronized request arrives, and nothing on
apb_clk reads them. The SDC gave them the APB input delay of 4.5 ns on
apb_clk, and the crossing bound of 680 ps from apb_clk to core_clk then
counted that delay as part of the path.

4 Fix
-----

The functional SDC now treats these three buses as held inputs of the
core domain: set_max_delay of one core period with
-ignore_clock_latency and set_false_path -hold, with the reason written
beside them. The bus holds them stable until the acknowledge returns.
apb_psel and apb_penable keep the 0 to 4.5 ns budget on apb_clk, and the
shift mode keeps the 0 to 4.5 ns budget on core_clk for all of them.

5 Figures
---------

The table compares the runs.

=====================================  ===========  ===========
Figure                                 place-01     place-02
=====================================  ===========  ===========
Setup WNS, all paths (ps)              -3,925.9     -168.7
Setup TNS (ps)                         -485,934     -161,171
core_clk to core_clk WNS (ps)          +26.1        +37.1
lnk_tx outputs WNS, ideal clocks (ps)  -200.2       -168.7
rx_clk WNS (ps)                        +189.1       +165.4
Hold WNS at FF, ideal clocks (ps)      -9.8         -9.2
Global route overflow                  0            0
Placed cells (no taps or fill)         91,961       92,550
=====================================  ===========  ===========

After the fix only the lnk_tx outputs miss, by their data path against
an ideal tx_clk (runs/01_test_clock_mux.rst, section 5). An early
sign-off run on the place-02 layout, with a private configuration that
named this RTL, ended SIGNOFF PARTIAL with lock, placement, exceptions,
constrained and sdc passing (16 exceptions, 4,788 excepted endpoints,
longest set_max_delay 0.68 ns).
