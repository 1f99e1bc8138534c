.. ----------------------------------------------------------------------
.. 15_apb_held_inputs.rst   APB held inputs against the crossing check
.. ----------------------------------------------------------------------

APB held inputs
===============

1 Finding
---------

apb_pwrite, apb_paddr and apb_pwdata pass no apb_clk register. The core
loads them into u_apb.write_q, u_apb.address_q and u_apb.write_data_q
once the request from apb_clk has passed its synchronizer, and the bus
holds them from the setup phase until pready. The functional SDC bounds
them like the asynchronous inputs (run record APB inputs captured on
core_clk), so the sign-off crossing check takes them as asynchronous
and finds no qualifier out of that domain. The whole run route-05
failed on them when they were listed as qualified.

::

    fail qualified/apb_pwrite: u_apb.address_q[0] takes apb_paddr with no select,
    enable or clock gate that follows from a listed synchroniser out of asynchronous

They have been listed under the scheme other since then, which the
check takes on its reason and prints as not verified.

2 Trial on apb_clk
------------------

The trial timed the three inputs on apb_clk with the specification's budget
of 0 to 4,500 ps, as apb_psel is, and listed the crossing as qualified.
Hold was left to the existing false path from apb_clk to core_clk. A
maximum delay counts the input delay (section 3), so the bound was
given through the ports, one core period beyond the budget.

::

    set_max_delay [expr {4500 + $core_period}] -ignore_clock_latency \
        -from [get_clocks apb_clk] -through $apb_held_inputs -to [get_clocks core_clk]

Every run below used ``--only`` on a build of 670d93b from synthesis to
GDS, whose flow is that of route-05 (its lnk_tx slack rows equal
route-05's), in a work tree with the trial SDC and configuration. The
table gives each run's result.

==============  ============================  =============================================
Run             Checks                        Result
==============  ============================  =============================================
apb-signoff-1   crossings                     PASS, 10 of 10; 41 crossings qualified by the
                                              synchronized request
apb-signoff-2   slack                         OPEN, 38 of 42; only the lnk_tx rows of
                                              signoff/pending fail
apb-signoff-2   constrained                   PASS, 19 of 19
apb-signoff-2   sdc                           FAIL, 23 of 24: set_max_delay 5.18 (at most
                                              0.68)
apb-signoff-2   exceptions                    FAIL, 2 of 3: the bound through the ports
                                              matches no path in any mode
apb-signoff-3   crossings, bound ``-from``    FAIL, 9 of 10: "out of asynchronous", as in
                the ports                     route-05
==============  ============================  =============================================

The crossing check judges the structure once the inputs carry an
apb_clk input delay and no exception of their own. A bound given
``-from`` the ports makes them asynchronous again (apb-signoff-3), so
only the ``-through`` form serves it. That form fails the limit of
0.68 ns on every set_max_delay, which the specification sets for
crossings and asynchronous inputs. The exceptions check reports it as
matching no path, although the timer applies it (section 3).

3 Timing of the held inputs
---------------------------

The table gives the two worst held-input paths at SS, from a timer
session of the project's own on the layout and SS parasitics that
apb-signoff-2 exported, with the trial SDC and with its bound through
the ports left out.

====================================  ================  ================
Path                                  Bound 5,180 ps    Bound 680 ps
====================================  ================  ================
apb_pwdata[17] to write_data_q[17]    +347.2 ps         -4,152.8 ps
apb_pwrite to write_q                 +368.7 ps         -4,131.3 ps
====================================  ================  ================

Both paths arrive at the port at 4,602.8 ps, the 4,500 ps input delay
and the apb_clk latency of the reference pin. With the apb_clk to
core_clk bound alone, all 41 endpoints miss by about 4.2 ns, as in
place-01. In apb-signoff-2 the slack check gave the held inputs
+347.2 ps at SS, +457.9 ps at TT and +515.6 ps at FF.

4 Decision
----------

No bound on these inputs keeps the 4.5 ns budget on apb_clk and also
stays within 0.68 ns, because they cross with no apb_clk register. The
limit is not relaxed, so the functional SDC keeps the bound of one core
period from the port, now with this reason written beside it, and the
configuration keeps the scheme other. What the scheme rests on, inputs
held from the setup phase until pready, is checked by the testbench in
every access (section 5). A register on apb_clk for the three buses
would make the crossing one of held register data behind the
synchronized request, within the 0.68 ns limit, but that is an RTL
change after the freeze and was not made. If the ``-through`` form is
taken up, the exceptions result needs a pending row starting with
'tool:', since the timer applies the bound to all 41 endpoints.

5 Testbench check
-----------------

The bench now samples the bus at every falling edge of apb_clk. From
the first sample of an access until pready, the three inputs must not
change and PSEL must stay high. The time of every change is recorded,
so a change that is undone between two samples fails too. A first form
recorded that time in a plain always block on the inputs, which
Verilator evaluated as logic, and a changed write data bit went
unreported. The check now waits on the change in a process of its own.

All nine runs pass in Verilator (commit c21db44, built by hand with the
kit's cell models), with 6 to 275 accesses checked in each. In the
four-state simulator the same nine runs were made with seed 1. Eight
pass and credits fails with "channel 0 sink holds 32 flits, its 8
buffers expected full". The bench of 670d93b fails there in the same
way, so that miss is older than this check and was not followed up.

The probes held_data, held_glitch and held_psel of
tests/unit/bench_probes.py change write data, glitch the address for
1 ns between samples or drop PSEL in the second wait cycle of every
access. Each was caught in the commands run, with the first error at
core cycle 133 (for example "APB address, write data or direction
changed at 85.137 ns, in an access from 60.137 ns"), and the same
changes were caught in the four-state simulator.

6 Runs of the final configuration
---------------------------------

Two ``--only`` runs were made on the committed SDC and configuration,
on the same build. The table gives their results.

==============  ============================  =============================================
Run             Checks                        Result
==============  ============================  =============================================
apb-signoff-4   crossings                     PASS, 10 of 10; other/apb_pwrite 41
                                              crossings, "listed with a reason, and not
                                              verified"
apb-signoff-5   design, bench                 PASS, 14 of 14 each; all nine runs print
                                              BENCH PASS
==============  ============================  =============================================

sdc, constrained and exceptions were not run again on the final SDC,
whose change is a comment. Gate-level simulation, coverage and mutants
were not run with the new check, and no whole sign-off run was made.
