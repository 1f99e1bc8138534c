.. ----------------------------------------------------------------------
.. 08_tx_window.rst   outbound window before the clock tree, place-10
.. ----------------------------------------------------------------------

Outbound window before the clock tree
=====================================

1 Model
-------

Outbound data must change 200 to 340 ps after each tx_clk rise at the
pins. tx_clk is core_clk inverted, and the clock stage takes it from the
branch that clocks the transmit-lane output registers, delayed about
90 ps beyond the data path, so that the data changes about 250 ps after
the rise at SS and 285 ps at FF (the specification, section 14). Before
the tree, placement saw an ideal tx_clk and read every lnk_tx end as a
miss of about 160 ps that no placement can mend.

The functional SDC now gives tx_clk a latency of 230 ps while
``::clock_tree_built`` is unset, which is the designed delay of its
branch beyond the registers' clock: the data path of place-09 (138.4 ps,
rounded to 140) plus 90 ps. Once the tree is built, propagated clocks
replace it. With it, setup repair holds the data path to at most 210 ps
and the hold check asks at least 98 ps, which is the window that the
tree will give at SS.

2 Runs
------

place-10 used that latency at both corners. place-11 was a trial with
``-max 230`` and ``-min 120``, to give FF its own figure (a 65 ps data
path plus 55 ps). The timer takes the smaller value for the capture edge of
setup and the larger for hold, whichever option names them, so the
trial read -41.3 ps setup and -44.3 ps hold on the lnk_tx
ends and was not kept. A latency cannot differ by corner, so hold at FF
before the tree reads the SS figure, 110 ps harsher than the built
branch will be.

The table compares the runs. Figures are at SS (hold at FF) with ideal
clocks on estimated wires and rest on the SRAM's typical-only view.

=====================================  ===========  ===========  ===========
Figure                                 place-09     place-10     place-11
=====================================  ===========  ===========  ===========
tx_clk latency before the tree (ps)    none         230          120 / 230
Setup WNS, all paths (ps)              -158.4       +23.3        -41.3
Setup TNS (ps)                         -167,252     0            -38,434
core_clk WNS (ps)                      +27.8        +23.3        +5.7
lnk_tx outputs WNS (ps)                -158.4       +34.2        -41.3
lnk_tx outputs hold WNS at FF (ps)     +185.5       -35.5        -44.3
Other hold WNS at FF (ps)              -9.6         -11.2        -9.7
Placed cells (no taps or fill)         92,103       90,395       91,050
=====================================  ===========  ===========  ===========

The lnk_tx hold figure of place-10 is the model's, not a fault: at FF
the data path is 62.5 ps, and the built branch (about 120 ps) will put
the change about 280 ps after the rise. With every path group now met
at SS, repair no longer spends cells on the lnk_tx ends, and place-10
has 1,708 fewer placed cells than place-09.

3 Not checked
-------------

The window itself is judged only after the clock stage, on the built
tx_clk branch at SS and FF.
