.. ======================================================================
.. verification.rst   irlc top-level testbench, runs and limits
.. ======================================================================

=====================
irlc Verification
=====================

1 Testbench
===========

The top-level testbench ``irlc_tb`` holds one copy of the design as
``dut`` at N = 8 and surrounds it with models written from the
specification (irlc Inter-Reticle Link Throttling Controller) and the
interface document (irlc Interface) alone. It runs in Verilator with
``--binary --timing``, once per run, and reads ``+test``, ``+seed`` and
``+period_ns``. A run ends with ``BENCH PASS`` only when no check of the
bench or of a model has failed.

The parts of the bench are listed below.

==================  =====================  ===============================================
Part                File                   Function
==================  =====================  ===============================================
irlc_tb             tb/irlc_tb.sv          clocks, resets, register bus master, droop
                                           alarms, latency monitors, credit bound,
                                           policy checker, runs, watchdog
irlc_mirror         model/irlc_mirror.sv   the far side of the link, and the reference
                                           model of one irlc side
irlc_fabric         model/irlc_fabric.sv   fabric ports with the credit rules of
                                           specification section 5, one on each side
irlc_scoreboard     model/irlc_scoreboard  order, loss, duplication and data check of
                    .sv                    one direction, one per direction
irlc_model_pkg      model/irlc_model_pkg   lane code, word classes, sideband code and
                    .sv                    flit patterns
==================  =====================  ===============================================

The design's core_clk runs at ``+period_ns``. The mirror runs on its own
clock of the same period with a phase set by the seed, between 10% and
90% of the period and away from every core_clk edge. Its forwarded clock
is the design's rx_clk, and the design's tx_clk clocks the mirror's
capture. apb_clk runs at 10 ns with its own offset. The bench never
overrides a parameter, reaches inside ``dut``, uses DPI or writes a
file.

2 Models
========

2.1 Mirror
----------

The mirror is a behavioural model of one side, one cycle per core
clock. It implements the lane code and the word classes of section 6,
the sideband code and frame, training and activation (7.1), sequence
numbers and acknowledgements (7.2), DROP, NAK, markers and replay
(7.3), slot use (7.4), its own moves, closes and opens as sender (7.5),
the answers of the receiver (7.6) and the link restart (7.8). Its hold
buffers, credit counts and the close window follow section 5. Its
capture queue stands in for the elastic buffer and starts two entries
behind its writer.

The bench controls the mirror by task calls. It arms single or double
bit errors on the next word of a chosen class on a chosen lane, in
either direction, and on the next symbol of a chosen opcode and slot,
in either direction. A double error drops a symbol. The bench also
starts the mirror's own changes, stalls its fabric and resets it.

The mirror reports what it sees of the design: a non-idle word on a
lane that carries no channel, a request for a lane beyond N, a move onto
a lane in use, a DONE for a lane that is not in a move, more than 128
flits held for one channel, and each change of its own that takes more
than 400 cycles. It also keeps the counts that the bench compares with
the design's counters.

2.2 Fabric and scoreboards
--------------------------

Each fabric model sends flits only with a credit, keeps sending for up
to three cycles after ``fab_in_open`` falls and then drops its credits,
and flags a credit on a closed channel or more than 128 credits. Its
sink returns a credit for every free buffer after each rise of
``fab_out_ready`` and flags a flit without a credit. Each flit carries
its channel and the low twelve bits of its sequence number in bits 15 to
0. Every 37th flit is sparse, with at most three ones in bits 127 to
16, so that single errors on it fall under rule 4 of section 6.2.

A scoreboard takes every delivered flit in order, exactly once and
intact. After a reset or a link restart, the flits presented before the
channel opens again may be lost, and only those. At the end of every
run the sources stop and every remaining flit must arrive.

3 Checks
========

The table lists the checks that every run makes.

==========================================  ==========================================
Check                                       Limit or rule
==========================================  ==========================================
order, loss, duplication, data              every flit, both directions
credit bound                                fabric credits plus flits not delivered
                                            on the far side at most 128 (DR-3)
fabric credit rules                         section 5.1 and 5.2
free lanes                                  idle word only
sideband and lanes in training              as section 7.1
register bus                                PSLVERR only where interface section 2
                                            gives it, pready within 10 apb_clk
                                            cycles of the access phase
end of run                                  every flit presented is delivered
watchdog                                    per run, in core cycles
==========================================  ==========================================

The runs add the checks of section 4. In the runs workload and changes,
every flit that the fabric presents on an open channel must leave on
``lnk_tx_data`` exactly four cycles later (section 10).

Each check below was seen to fail on a bad input. The script
tests/unit/bench_probes.py changes one line of a copy of the models or
the bench, builds the copy against the RTL and runs one test.

==========  ==========================================  ==========================
Probe       Bad input                                   Check that failed
==========  ==========================================  ==========================
loss        the mirror skips one delivery               scoreboard, flit lost
duplicate   the mirror delivers one flit twice          scoreboard, delivered again
corrupt     one delivered data bit flipped              scoreboard, corrupted
latency     lane words seen one cycle late              outbound latency of 4
credits     the mirror returns two extra credits        fabric, more than 128
counter     one corrected word counted twice            LANE_CORRECTED delta
==========  ==========================================  ==========================

The first run of the resets test on the RTL also failed, as section 9
describes, so the register bus checks fired on the design itself.

4 Runs
======

The runs are selected by ``+test``. The table gives what each run does
and checks.

============  ===================================================================
Run           Content and checks
============  ===================================================================
workload      Full rate on every channel both ways. Throughput over a window of
              about 3,000 cycles (128 bits times flits over time), the worst
              outbound and inbound latency, inbound latency constant for every
              flit, training within 300 cycles of the later reset release,
              STATUS, LANE_GATES, TX_CHANNEL, RX_CHANNEL, OB_OCC and IB_OCC at
              full rate (256 in a window of 256 cycles), no NAK and no restart.
changes       Full load, policy off. Close, two moves and a reopen on each side
              at once, then closes, moves and reopens of one channel on both
              sides at once. A move to a busy lane and a close of a closed
              channel are rejected. A command written while another runs waits,
              and a newer write replaces it. Channel maps checked through the
              registers and the mirror, latency 4 for every flit, CHANGES equal
              to the changes made, each change within 400 cycles.
errors        Double errors on idle words (the DR-1 pair, data bits 0 and 19, and
              random pairs), single errors on idle words, single and double
              errors on flits, on markers during a replay and on sparse flits,
              each way. Single and double errors on ACK and NAK symbols each way.
              LANE_CORRECTED, LANE_UNCORR, SB_CORRECTED, SB_DROPPED, NAK_SENT
              and NAK_RECEIVED must rise by exactly the counts that the mirror
              injected and sent. Then dropped GRANT, MOVE and CLOSE symbols and
              lane errors during changes of both sides, and a replay hit again
              (its marker, its NAK, a replayed flit).
credits       Credits sent while ``fab_out_ready`` is low are ignored, after
              power-up and after rst_n. DR-3: the far fabric stalls channel 5
              until its hold buffer is full, the channel closes and reopens, and
              no credit is returned. DR-4: four flits fill the fabric's buffers
              of inbound channel 2, the mirror closes the channel, RX_CHANNEL
              shows it closed and gated, the fabric returns its credits, the
              channel reopens and delivers.
resets        rst_n alone at its minimum length in mid-traffic with the outputs
              checked, and an access as it ends. A long rst_n with an access
              inside it (PSLVERR, no effect) and one after it. apb_rst_n alone at
              its minimum length in each of 12 apb_clk cycles of a write, traffic
              going on. rst_n in each of 10 apb_clk cycles of a write. Both
              resets at once. A reset of the mirror alone: link restart counted,
              ``fab_out_ready`` held, registers kept, identity map.
policy        Register reset values with the link held in training, read and
              write masks, PSLVERR on writes to every read-only register, on
              addresses outside the map and on misaligned ones. Then a short
              alarm glitch, an alarm that forces two closes and two moves, its
              release, FORCE_CLOSE set and cleared, and a software command with
              the policy off. Every change the design starts is checked against
              the rules of section 8.
restart_odd   A reset of the mirror that moves its frame by an odd number of
              cycles (section 6).
============  ===================================================================

Each run takes under one second of simulation on this machine. The
bench run of sign-off built and ran all seven in 38 seconds.

5 Figures
=========

The workload run with ``+seed=1`` gave the figures below, in the bench
run of sign-off (``--only design,bench``) on the RTL of the first
complete design.

==============================  ============  ============
Figure                          Value         Limit
==============================  ============  ============
outbound_gbps                   1,505.9       at least 1,500
inbound_gbps                    1,505.9       at least 1,500
outbound_latency_cycles         4             at most 6
inbound_latency_cycles          8             at most 10
==============================  ============  ============

The run changes gave a longest change of 68 cycles. This figure is the
time from the mirror's receipt of the first request to its last GRANT,
plus 30 cycles for the two link crossings, and is an estimate.

6 Readings of the specification
===============================

Where the specification leaves a point open, the bench and the mirror
take the reading below.

- A side becomes ACTIVE on a TRAIN with ready that follows an earlier
  TRAIN. Between activation and the opening two frames later it sends
  ACK and NAK by the rules of section 7.4.
- The mirror takes inbound words on the identity map from activation,
  and the far fabric starts only once the design's channel is open. A
  flit can otherwise reach a side whose own opening is still pending.
- Every start of sending, the first opening included, begins with a
  marker.
- Reserved opcode 7 counts as a dropped symbol for the restart rule.
- A flit in the cycle in which ``fab_out_ready`` first reads low is taken
  by the fabric model, because the block still held its credit.
- An access whose access phase begins after the core domain has left
  reset completes without PSLVERR.

7 Weaknesses found
==================

The points below were found by reasoning or in the runs, and stand
until the specification settles them.

- Restart after a frame shift. A reset side whose frame moves by an
  odd number of cycles is decoded by its mirror across symbol
  boundaries. At N = 8 the TRAIN symbols then read as corrected DONE,
  GRANT and reserved symbols, with never four dropped in a row, so the
  rule of section 7.8 does not restart the mirror and the reset side
  never trains. The back-to-back test of two mirrors hangs this way.
  The bench therefore releases every reset an even number of cycles
  after the one before, and the run restart_odd tests the design alone
  against the odd case.
- Zero sideband during reset. The zero symbol is a good ACK 0. Until
  the reset side sends TRAIN, the active side reads it in every slot
  and frees entries whenever 0 lies between its acked and written
  counts. The flits concerned are lost in the restart anyway, but the
  credit bound does not hold then, so the bench does not judge it from
  a reset until the channel opens again.
- Section 6.2 says that a single error is uncorrectable in a flit with
  fewer than four ones in bits 127 to 16. By the rule table a flit with
  three ones and an error in a check bit is corrected. The bench follows
  the table.

8 Not checked
=============

The bench does not check the items below.

- Scan shift and the test clock muxes, since ``scan_mode`` and
  ``scan_en`` stay low.
- The enable rules of section 9 cycle by cycle. Gating is seen only
  through REGION_ON, LANE_GATES and its effect in DR-4.
- N other than 8, and rx_clk with a frequency offset.
- Counter saturation at 65,535, CMD opcodes 0 and 3, WINDOW values
  other than 6 and 8, and all four alarms at once.
- A droop alarm that rises during a change.
- The exhaustive single and double errors on the idle word. The errors
  run samples 25 double errors on idle words, and the unit test of the
  receive lane covers every one.
- A random start state inside the run itself. The bench cannot reach
  inside the design, so each run starts from the simulator's initial
  values. Every run was also run by hand with
  ``+verilator+rand+reset+2`` and with ``+verilator+rand+reset+1`` (all
  ones), with the same results as from zeros.
- The 400-cycle limit of the design's own changes is judged on the
  estimate of section 5, not on the design's internal times.

9 Results on the RTL
====================

The seven runs were run on the RTL with seeds 1, 2 and 3, from zeros,
from a random start and from all ones. Six pass. The run resets fails
on the point below, at every seed.

- After rst_n, the first register access ends with PSLVERR although
  the core domain has left reset. With ``+seed=1``, a write to WINDOW
  starts three apb_clk cycles into a 160-cycle rst_n and correctly ends
  with PSLVERR. rst_n rises at core cycle 794 and ``fab_out_ready`` at
  799. The next read of WINDOW begins its access phase at cycle 816 and
  also ends with PSLVERR. The same happens when rst_n falls just after a
  write has completed (apb_clk cycles 5 to 9 of the transfer loop, read
  at cycle 6,449 after a release at 6,420). The specification (section
  4.2) and the interface document (section 2) give PSLVERR only while
  the core domain is in reset. Either the bus interface completes such
  an access, or the specification states how many apb_clk cycles after
  rst_n rises the bus interface still refuses accesses.

Two further observations are not counted as failures. ``fab_out_ready``
falls one cycle before ``fab_out_valid`` stops when rst_n is asserted,
so one flit per channel is delivered in a cycle in which ready reads
low (section 6). The design also restarts its link after a reset of the
mirror that moves the frame by an odd number of cycles, which the rule
of section 7.8 alone does not achieve (section 7).
