.. ======================================================================
.. release.rst   releases of the irlc hand-off
.. ======================================================================

=========================
irlc Releases
=========================

Each release is a commit of this repository from whose clean checkout
make builds the layout, its views and its reports. No release is
signed off: SIGNOFF PASS has not been reached at any level.

1 Release 1.0
=============

Release 1.0 is commit b1468a9. Its layout is route-09, the flow of
commit 7c2fc13 built from a clean checkout to GDS, with the views,
hand-off clock report, constraints with their reasons and integration
notes of that layout. Its whole sign-off run ended SIGNOFF OPEN, with
slack open on the lnk_tx window. core_clk insertion at the latest pin
was 434.8 ps at SS against 380 ps, and the APB held inputs kept an
asynchronous bound against the locked limit on maximum delays.
