.. ======================================================================
.. README.rst   logic ECO of irlc: the patch and its level
.. ======================================================================

=====================
irlc Logic ECO
=====================

1 Change
========

The RTL of irlc is frozen, and make rebuilds the frozen level from it.
Two rules of the link protocol came after the freeze (irlc
Specification, sections 4.2, 7.2, 7.3 and 7.8), and reach the layout as
a logic ECO on the frozen level's final database.

==============================  ==============================================
File                            Content
==============================  ==============================================
irlc.patch                      the change of the RTL, against rtl/
design.json                     the design description of the ECO level,
                                which names the patched copy
==============================  ==============================================

The patch changes three modules.

- irlc_sideband and irlc_throttle: after the core reset or a link
  restart, no sideband symbol is decoded until the third end of an odd
  transmit frame (8N + 1 to 12N core cycles). Three new flops, quiet
  and quiet_frames, count the frames with the transmit frame counter,
  and the throttle's link_clear starts the count on a restart.
  link_clear rises one edge after the restart and quiet one edge after
  that, so link_clear also stops the decode in the cycle between.
- irlc_ib_slice: a count difference of exactly 128 reads as ahead. A
  marker 128 ahead of the expected count enters DROP, and so a NAK, and
  leaves the incoming count as it is. A flit whose incoming count is
  128 from the expected count does the same, and an assertion checks in
  every simulation that this case never occurs.

2 Build
=======

make applies the patch to a copy of the RTL, the bench and the models
under build/eco/source, which the ECO level's sign-off runs and its
equivalence checks read. The copy is synthesized only as the reference
of sign-off's equivalence check. The layout takes the change from
flow/eco_logic.tcl, which finds the registers by name, adds and wires
the new cells on the final database, places them in free sites beside
the logic they join, routes the touched nets again and writes stage
5_4_logic under build/eco.

==============================  ==============================================
Command                         What it does
==============================  ==============================================
``make eco-source``             patched copy of the sources
``make eco-synth``              synthesis of the patched copy
``make eco-logic``              the ECO stage and its slack in both modes at
                                SS, TT and FF
``make eco-final``              final DEF, netlists and GDS of the ECO level
``make eco-views``              hand-off views of the ECO level
``make eco-equiv``              the two-step equivalence proof of the ECO
                                level against the patched RTL
``make eco-signoff``            the whole sign-off run of signoff/irlc_eco.toml
==============================  ==============================================
