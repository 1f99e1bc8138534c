.. ----------------------------------------------------------------------
.. 11_scan_ports.rst   scan ports in the functional mode
.. ----------------------------------------------------------------------

Scan ports in the functional mode
=================================

1 Limit
-------

The specification's port limits give every port an input and output
delay of 0 to 4.5 ns in every mode, against the clock's mean arrival,
and the functional SDC gives scan_in and scan_out that budget on
core_clk. At 680 ps a 4.5 ns delay leaves about -3.8 ns for the path.
Today scan_in has no load and scan_out is tied low, since the chains are
not stitched, so nothing is timed there. Once the chains are stitched,
scan_in reaches the SI pin of each chain's first flop and the last flop
of each chain drives scan_out, and both miss by about 3.8 ns.

2 Proposed constraint
---------------------

In the functional mode scan_en is held low, so every scan flop takes
its D input and no value on a chain head's SI is ever captured, and the
tester does not sample scan_out. The paths keep the 4.5 ns budget and
are timed over 7 core periods (4.76 ns), the least whole count above the
budget, with hold at the launch edge. The lines below are to go into
the functional SDC's scan section with the commit that stitches the
chains.

::

    # scan_en holds every flop on D in this mode, so chain heads capture
    # nothing from SI and scan_out is not sampled. The 4.5 ns budget is
    # kept and timed over 7 core periods, with hold at the launch edge.
    set_multicycle_path -setup 7 -from $scan_inputs
    set_multicycle_path -hold  6 -from $scan_inputs
    set_multicycle_path -setup 7 -to   $scan_outputs
    set_multicycle_path -hold  6 -to   $scan_outputs

That leaves about 240 ps from the port to the first SI and from the last
flop's clock to scan_out, so the stitching must start and end each
chain near the south-edge scan pins.

3 Why it is not in the SDC yet
------------------------------

Until the chains are stitched these exceptions match no path, and the
sign-off SDC check fails an exception that matches nothing. No pending
row is written either, since no check fails yet. The locked limit is not
changed.

4 Open
------

A multicycle path inside one clock needs a proof or a testbench
assertion. The one planned is an assertion in the functional runs of
the top-level testbench that scan_en stays low, together with the scan
shift simulation, which shows that SI is captured only while scan_en is
high. Neither exists yet, so the constraint is not added before them.
