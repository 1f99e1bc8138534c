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
``--binary --timing``, once per run, and reads ``+test``, ``+seed``,
``+period_ns`` and ``+apb_phase_seed``. A run ends with ``BENCH PASS``
only when no check of the bench or of a model has failed.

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
capture. apb_clk runs at 10 ns and first rises 5.137 ns into the run,
or at a phase drawn from ``+apb_phase_seed`` (section 11.10). The bench
can stop apb_clk low between accesses and start it again with a chosen
delay to its first rise. In the resets run
the mirror's clock also steps to four other phases, each time by one
longer low half period while rst_n is low. The bench never overrides a
parameter, reaches inside ``dut``, uses DPI or writes a file.

2 Models
========

2.1 Mirror
----------

The mirror is a behavioural model of one side, one cycle per core
clock. It implements the lane code and the word classes of section 6,
the sideband code and frame, training and activation (7.1), sequence
numbers and acknowledgements (7.2), DROP, NAK, markers and replay
(7.3), slot use (7.4), its own moves, closes and opens as sender (7.5),
the answers of the receiver (7.6) and the link restart (7.8) with all
three of its causes. It sends all ones on the sideband while in reset
(4.2), and TRAIN with ready set from its activation until it opens
two frames later. Its hold buffers, credit counts and the close window
follow section 5. Its capture queue stands in for the elastic buffer
and starts two entries behind its writer.

After its own reset or its own link restart the mirror decodes no
sideband symbol for the quiet time of section 4.2, until the third end
of an odd frame of its transmit frame counter, which a restart does
not clear. It reads a count exactly 128 from the expected one as ahead
of it (section 7.2), so a marker or a flit at that distance enters
DROP.

The bench controls the mirror by task calls. It arms single or double
bit errors on the next word of a chosen class on a chosen lane, in
either direction, and on the next symbol of a chosen opcode and slot,
in either direction. A double error drops a symbol. The bench also
starts the mirror's own changes, stalls its fabric and resets it. Two
further controls serve the restart rules. One leaves the block's
requests unanswered, as a run of dropped symbols would. The other
restarts the mirror with its transmit frame moved by one cycle and
without the all-ones symbols of a reset, so that only the rule of the
other byte phase can restart the block. A last control adds cycles to
the mirror's capture queue from its next reset on, so that its receive
path can be made as long as the design's.

The mirror reports what it sees of the design: a non-idle word on a
lane that carries no channel, a request for a lane beyond N, a move onto
a lane in use, a DONE for a lane that is not in a move, more than 128
flits held for one channel, each change of its own that takes more
than 400 cycles, and a symbol other than TRAIN that arrives less than
4N - 4 cycles after its own activation. The three request faults are
reported only for a symbol that arrived without a corrected bit,
because a symbol read across a moved frame is corrected garbage. It
also keeps the counts that the bench compares with the design's
counters.

The self-test tests/unit/irlc_mirror_pair_tb.sv runs two mirrors back
to back. It resets one side and releases it an odd and then an even
number of cycles after its last release, and moves that side's frame
by one cycle without a reset. The other side must restart once each
time.

2.2 Fabric and scoreboards
--------------------------

Each fabric model sends flits only with a credit, keeps sending for up
to three cycles after ``fab_in_open`` falls and then drops its credits,
and flags a credit on a closed channel or more than 128 credits. Its
sink returns a credit for every free buffer after each rise of
``fab_out_ready`` and flags a flit without a credit. Each flit carries
its channel and the low twelve bits of its sequence number in bits 15 to
0. Two flits in every 37 are sparse. The first has up to three ones in
bits 127 to 16, so that single errors on it fall under rule 4 of
section 6.2. The second has exactly three, 38 bits apart, and the three
move up by one bit from one such flit of a channel to the next, so 38
of them in a row set every bit from 16 to 127.

A scoreboard takes every delivered flit in order, exactly once and
intact. After a reset or a link restart, the flits presented before the
channel opens again may be lost, and only those. At the end of every
run the sources stop and every remaining flit must arrive.

2.3 Unit testbenches
--------------------

Unit testbenches under tests/unit check single units of the RTL, and
the mirror, more densely than the top-level testbench reaches them.
Each is built by its script with Verilator and prints PASS or FAIL. They
run by hand, outside CI and sign-off. The table lists them.

=========================  ==========================  ==============================================
Testbench                  Script                      Content
=========================  ==========================  ==============================================
irlc_rx_decode_tb          ``run.sh rx_decode``        the receive lane's decode of the idle word and
                                                       of every marker with every single and double
                                                       error, and of flits with single errors (DR-1)
irlc_datapath_tb           ``run.sh datapath N``       outbound and inbound slices and lanes in a
                                                       loopback, at the N given
irlc_apb_regs_tb           ``run_control.sh            register file and bus crossing, with a slower
                           registers``                 core clock on request
irlc_monitor_tb            ``run_control.sh monitor    droop filters and occupancy windows with gated
                           N``                         regions, window ends forced and missed,
                                                       restarts and resets while gated (L-1)
throttle_pair_tb           ``run_throttle_pair.sh N``  two throttles and sidebands back to back
                                                       through a delay line, with behavioural slices
                                                       and lanes: changes, policy, resets and restarts
irlc_mirror_pair_tb        by hand                     two mirrors back to back (section 2.1)
=========================  ==========================  ==============================================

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
outputs in reset                            closed ports, idle lanes, sideband all
                                            ones in every cycle of rst_n from the
                                            third (section 4.2)
tx_clk                                      high a quarter period after each rising
                                            core_clk, low after each falling one
fabric credits at the end                   128 for every open channel once every
                                            flit is acknowledged (section 5.1)
sideband after activation                   TRAIN only for 4N - 4 cycles (7.1)
register bus                                PSLVERR only where interface section 2
                                            gives it, pready within 10 apb_clk
                                            cycles of the access phase
refused access                              an access phase that begins in rst_n
                                            ends with PSLVERR within 3 apb_clk
                                            cycles
held bus inputs                             apb_pwrite, apb_paddr and apb_pwdata
                                            unchanged from the first falling
                                            apb_clk edge of an access until
                                            pready, and PSEL high as long
end of run                                  every flit presented is delivered
watchdog                                    per run, in core cycles
==========================================  ==========================================

The runs add the checks of section 4. In the runs workload and changes,
every flit that the fabric presents on an open channel must leave on
``lnk_tx_data`` exactly four cycles later (section 10). The output
registers launch the word on the falling edge, so it reaches the pins
4.5 cycles after it was presented. The monitor counts the cycle of that
falling edge, which gives 4, and the tx_clk rise that follows takes
the word.

The bench was changed twice for the falling-edge output stage. The
table gives each change with its reason.

==========================  ==============================================
Change in tb/irlc_tb.sv     Reason
==========================  ==============================================
tx_clk check                tx_clk is core_clk without inversion, so it
                            must be high a quarter period after a rising
                            core_clk and low after a falling one
outbound latency monitor    a tx_clk rise now coincides with the core_clk
reads the cycle count       rise that advances the cycle count, so the
taken at the falling edge   monitor reads the count taken at the falling
                            edge before, at which the word was launched
==========================  ==============================================

Each check below was seen to fail on a bad input. The script
tests/unit/bench_probes.py changes one line of a copy of the models or
the bench, builds the copy against the RTL and runs one test.

============  ==========================================  ==========================
Probe         Bad input                                   Check that failed
============  ==========================================  ==========================
loss          the mirror skips one delivery               scoreboard, flit lost
duplicate     the mirror delivers one flit twice          scoreboard, delivered again
corrupt       one delivered data bit flipped              scoreboard, corrupted
latency       lane words seen one cycle late              outbound latency of 4
credits       the mirror returns two extra credits        fabric, more than 128
counter       one corrected word counted twice            LANE_CORRECTED delta
early         the mirror ignores TRAIN with ready, so     sideband after activation
              it activates on the block's first ACK
slip          the moved frame carries TRAIN with ready    restart after a moved frame
window        a refusal window that ends at the rise of   register bus, PSLVERR
              rst_n
refusal       a refused access limited to 0 cycles        refused access
policy_wait   the mirror's last GRANT taken 60 cycles     policy wait
              late
credit_end    the mirror returns one credit too few at    fabric credits at the end
              each opening
held_data     write data inverted in the second wait      held bus inputs
              cycle of every access
held_glitch   the address inverted for 1 ns between two   held bus inputs
              samples, then restored
held_psel     PSEL dropped in the second wait cycle       held bus inputs, PSEL
============  ==========================================  ==========================

The checks added for mutants (the first word read after rst_n, the
lowest occupancy on each channel, the delay from the alarm to the
close, the three-ones set with its counter deltas, the NAK_SENT delta
after DROP at every cycle of a slot, the NAK after a marker ahead and
the NAKs after a repeated NAK) were each seen to fail on their mutant
(sections 9 and 10.6).

The check of the held bus inputs covers what the sign-off crossing
check leaves to the bench. The core loads apb_paddr, apb_pwdata and
apb_pwrite from the ports once the synchronized request arrives, and
that crossing is correct only while the master holds the inputs.
Sign-off's crossing check takes the crossing as qualified by the
synchronized request (specification section 14) and leaves the
stability of the data to this check. The check samples at the falling
edge of apb_clk and also records the time of every change, so a change
that is undone between two samples fails too (probe held_glitch).
Every run prints how many accesses it checked.

4 Runs
======

The runs are selected by ``+test``. The table gives what each run does
and checks.

==============  ===================================================================
Run             Content and checks
==============  ===================================================================
workload        Full rate on every channel both ways. Throughput over a window of
                about 3,000 cycles (128 bits times flits over time), the worst
                outbound and inbound latency, inbound latency one value of 8 or 9
                for every flit, training within 300 cycles of the later reset
                release, STATUS, LANE_GATES, TX_CHANNEL, RX_CHANNEL, OB_OCC and
                IB_OCC at full rate (256 in a window of 256 cycles), no NAK and no
                restart.
changes         Full load, policy off. Close, two moves and a reopen on each side
                at once, then closes, moves and reopens of one channel on both
                sides at once. A move to a busy lane and a close of a closed
                channel are rejected. A command written while another runs waits,
                and a newer write replaces it. Channel maps checked through the
                registers and the mirror, latency 4 for every flit, CHANGES equal
                to the changes made, each change within 400 cycles.
errors          Double errors on idle words (the DR-1 pair, data bits 0 and 19, and
                random pairs), single errors on idle words, single and double
                errors on flits, on markers during a replay and on sparse flits,
                each way. Single and double errors on ACK and NAK symbols each way.
                LANE_CORRECTED, LANE_UNCORR, SB_CORRECTED, SB_DROPPED, NAK_SENT
                and NAK_RECEIVED must rise by exactly the counts that the mirror
                injected and sent. Then dropped GRANT, MOVE and CLOSE symbols and
                lane errors during changes of both sides, and a replay hit again
                (its marker, its NAK, a replayed flit). Before the symbols, with
                every channel at full rate, single errors below bit 16 or in a
                check bit of flits with three ones above bit 15 (corrected by
                rules 5 and 6), each lane armed again after every hit, until each
                of bits 127 to 16 has been one of the three on every lane. After
                the symbols, double errors on a flit of every lane at each of the
                16 cycles of the mirror's frame, so that DROP begins in every
                cycle of every slot before the counters are compared.
credits         Credits sent while ``fab_out_ready`` is low are ignored, after
                power-up and after rst_n. DR-3: the far fabric stalls channel 5
                until its hold buffer is full, the channel closes and reopens, and
                no credit is returned. DR-4: four flits fill the fabric's buffers
                of inbound channel 2, the mirror closes the channel, RX_CHANNEL
                shows it closed and gated, the fabric returns its credits, the
                channel reopens and delivers. Every near sink then stalls for 300
                cycles, so that every inbound hold buffer fills and drains.
resets          rst_n alone at its minimum length in mid-traffic with the outputs
                checked in every cycle, and a write as it ends. A long rst_n with
                a write inside it (PSLVERR, no effect) and a read as it ends. Each
                first access may be refused only inside the refusal window, and an
                access after the window must complete. apb_rst_n alone at its
                minimum length in each of 12 apb_clk cycles of a write, traffic
                going on. rst_n in each of 10 apb_clk cycles of a write, where a
                refused write leaves the reset value. Both resets at once. The
                inbound latency after two of the resets. A reset of the mirror
                alone: link restart counted, ``fab_out_ready`` held, registers
                kept, identity map. Then, with no traffic, 12 resets of rst_n
                alone at four rx_clk phases (18%, 38%, 68% and 88% of the
                period), each with a single error on the lane 2 word captured at
                the fourth, fifth or sixth rising rx_clk edge after rst_n rises.
                Only the errors at the fifth and sixth edges may be counted
                (section 6). Last, the cases of bus_late_clock, bus_late_reset and
                bus_stopped from a request left high.
policy          Register reset values with the link held in training, read and
                write masks, PSLVERR on writes to every read-only register, on
                addresses outside the map and on misaligned ones. OB_OCC and IB_OCC
                at rates below full on both sides, each alarm alone and all four
                in ALARMS with the policy off. Then a short alarm glitch, an alarm
                that forces two closes (the lowest occupancy first, a tie to the
                lower channel) and two moves, its release, FORCE_CLOSE on two
                channels set and cleared, and a software command with the policy
                off. Then alarm 0 marks lane 0 alone with every lane in use, and
                each channel in turn has the lowest occupancy, so the policy must
                close it and reopen it after the release. The alarm rises in
                even and odd cycles, and every close must lower ``fab_in_open``
                the same number of cycles after the alarm rises. Every change the
                design starts is checked against the rules of section 8, and
                each one at least 4N + 8 cycles after the one before. Last, rst_n
                and the cases of policy_replay.
restart_odd     A reset of the mirror that moves its frame by an odd number of
                cycles, with every occupancy register read for three windows of
                2,048 cycles after it. Then the mirror's frame moves by one cycle
                without a reset, and the block must restart within two frames.
restart_wait    Link restarts in the wait to open (section 10.5). Both sides are
                reset together at two release skews and train, and four
                consecutive symbols are then dropped with double errors, into the
                block from 3N cycles before the mirror's activation to 2N after
                it, and into the mirror from its activation to its opening, at
                every cycle. A restart inside both waits must give exactly one
                restart on each side (LINK_RESTARTS and the mirror's count), both
                sides open within 300 cycles of the last drop, and flits on every
                channel both ways within 120 cycles after.
commands        A close runs while the mirror leaves it unanswered and a second
                command waits. A reset of the mirror must drop both, with CMD
                reading zero, CHANGES unchanged and the identity map (section
                7.8). A later command completes.
lanes           Policy off, full load. Channel 0 closes on both sides, and 49
                moves on each side walk the free lane round the ring, so that
                channels 1 to 7 use every lane in both directions. Then every
                channel closes on both sides (every region and lane off) and
                reopens on the identity map. Latency 4 for every flit, CHANGES,
                no NAK, no uncorrectable word and no restart.
stale_train     Resets of one side alone at the minimum length (section 10.2).
                rst_n alone at each cycle from 0 to 55 after the mirror's
                activation, with a new activation before each, and at 32
                consecutive cycles in mid-traffic. The mirror's receive path is
                ten cycles longer, as long as the design's, and the far fabric
                starts on the mirror's own opening. Then the mirror's reset alone
                at the same offsets from its activation, on its own short receive
                path. After each reset the reset side must not send TRAIN with
                ready until two cycles after the other side's first symbol after
                its restart has reached its pins, nor TRAIN without ready after
                TRAIN with ready in the same training. LINK_RESTARTS reads zero
                after the resets of the block.
window_edge     Channel 3, policy off (section 10.3). The mirror's hold buffer of
                the channel fills with 128 flits past the acknowledged count. The
                first is uncorrectable on its lane, so the block discards the rest
                in DROP, and every NAK of slot 3 reaches the mirror with a double
                error until the mirror has closed and reopened the channel, with
                fewer than four dropped symbols in a row. The reopen's marker must
                lie exactly 128 ahead of the last ACK or NAK count that the mirror
                received, and the 128 flits must be delivered once and in order
                within 2,000 cycles of the reopen. The same with 40 flits, whose
                reopen marker lies 40 ahead, must bring a NAK with the expected
                count. Then a NAK repeated before its marker arrives, after which
                every NAK of slot 3 must carry the count of the flit in error
                (section 10.3).
policy_replay   The policy while flits wait behind a replay, from the registers'
                reset values. Channel 2 at full rate, the others in 5 of 16
                cycles. A double error on a channel 2 word toward the mirror
                brings a NAK and a replay, and at least 12 flits of channel 2
                must then wait to be sent, 400 cycles later and at each change
                below. FORCE_CLOSE of channel 5 must lower ``fab_in_open[5]``
                within 4N + 8 cycles of the end of the write, and its CLOSE
                must reach the mirror within 3 + 4 + 2 + 2 + 4N + 2 + 15 cycles
                of that (sections 5.1, 10, 7.5 and 7.7). Alarm 0 must then
                start a move (section 8, rule 2) whose first request reaches
                the mirror within 2 + ASSERT + 4N + 8 + 4N + 2 + 15 cycles of
                the alarm's rise. Every change is checked against section 8,
                and every flit is delivered after the alarm falls and
                FORCE_CLOSE is cleared.
bus_late_clock  Power-up with a write of zero to WINDOW on the idle bus. rst_n
                and apb_rst_n fall together, rst_n rises after 8 cycles, and
                apb_clk first rises 9.8 to 10.0 ns after power-up, after the
                core has left reset. apb_rst_n rises after 6 apb_clk cycles.
                WINDOW, CTRL, FORCE_CLOSE, ALARM_FILTER, CMD and CHANGES must
                then read their reset values (interface section 2,
                specification section 4.2). Then the same from a request left
                high: a read of ID whose request has reached the core when
                apb_rst_n falls, with apb_clk stopped before its next rise,
                then rst_n for 8 cycles and apb_clk's first rise 9.8 to 10.0 ns
                after rst_n falls.
bus_late_reset  As bus_late_clock, but apb_clk first rises 0.4 to 1.9 ns after
                power-up and apb_rst_n falls 3 core cycles after rst_n, so that
                the next apb_clk rise comes after the core has left reset. Then
                the same from a request left high, with apb_clk running and
                rst_n falling within one core cycle of the request's apb_clk
                edge.
bus_stopped     As bus_late_clock, but apb_clk is stopped from power-up and
                apb_rst_n stays low while the link trains and carries traffic
                for 600 cycles. apb_clk then starts and apb_rst_n rises after 6
                of its cycles. Then the same from a request left high.
==============  ===================================================================

Sign-off takes at most twelve runs of a bench, and design.json lists
the twelve runs from workload to window_edge. The runs policy_replay,
bus_late_clock, bus_late_reset and bus_stopped are selected by name and
by the random-start runs (section 11.10). Their cases that need no
particular start state end the runs policy and resets, so that
sign-off's bench holds them. The twelve runs of design.json took 13.4 s
of simulation together, policy 2.8 s and resets 1.1 s of it, in the
bench check of ``signoff run signoff/irlc.toml --only lock,design,bench``
on commit 9ee2cd5. Section 11.18 gives the runs on the RTL whose faults
they find.

5 Figures
=========

The workload run with ``+seed=1`` gives the figures below in the whole
sign-off run of release 3.1 (route-15), which reads them as its goals.
The whole runs of route-13 and route-14 gave the same figures.

==============================  ==========================================  ==============
Figure                          Value                                       Limit
==============================  ==========================================  ==============
outbound_gbps                   1,505.9                                     at least 1,500
inbound_gbps                    1,505.9                                     at least 1,500
outbound_latency_cycles         4                                           at most 6
inbound_latency_cycles          8                                           8 or 9
==============================  ==========================================  ==============

The run changes gives the longest change, 67 cycles in the whole run
of release 3.1 as in those of route-13 and route-14, against the limit
of 400 cycles, and the mirror's change takes 59 cycles. This figure is
the time from the mirror's receipt of the first request to its last
GRANT, plus 30 cycles for the two link crossings, and is an estimate. Revision 2 gave
68 cycles, before the output stage added half a cycle to every
sideband crossing.

6 Readings of the specification
===============================

Where the specification leaves a point open, the bench and the mirror
take the reading below.

- A side becomes ACTIVE on a TRAIN with ready that follows an earlier
  TRAIN, or on a good non-TRAIN symbol in the locked frame.
- The mirror takes inbound words on the identity map from activation,
  and the far fabric starts only after a new rise of the design's
  ``fab_in_open``. The mirror's receive path is about ten cycles
  shorter than the design's, so the mirror becomes ACTIVE and opens
  about ten cycles earlier, and a flit sent at once would reach an
  inbound channel of the design that has not opened yet.
- Every start of sending, the first opening included, begins with a
  marker.
- A TRAIN at the other byte phase (section 7.8) is a symbol with a zero
  syndrome, opcode 6 and bits 2 to 0 equal to 5. The block must restart
  within two frames of a move of the mirror's frame.
- A flit in the cycle in which ``fab_out_ready`` first reads low is taken
  by the fabric model, because the block still held its credit. One
  flit per channel can arrive so after rst_n is asserted, and it is not
  counted as a failure.
- The core domain leaves reset four core_clk cycles after rst_n rises
  (two synchronizer edges and two pipeline stages). An access phase
  that begins up to three apb_clk cycles after that, or within three
  apb_clk cycles after rst_n falls, may be refused. One that begins
  later while rst_n is low must be refused, and any other must
  complete.
- The outputs of section 4.2 hold from the third cycle of rst_n on, one
  edge after the two registered stages of the reset.
- The rx_clk domain leaves reset four rx_clk edges after rst_n rises,
  as the core does. The elastic buffer's writer starts at the next edge
  and its reader two entries behind it, so the first lane word that the
  block reads, and counts if it is in error, is the one captured at the
  fifth rising rx_clk edge after rst_n rises, whatever the phase of
  rx_clk. The error counters take no earlier word.
- A close that an alarm starts, with the maps still and the policy
  idle, lowers ``fab_in_open`` a fixed number of cycles after the alarm
  input rises. The bench does not fix that number, but requires the
  same one for every such close in a run.
- The policy wait is judged from the mirror's side, where the gap
  between its last GRANT of one change and the first request of the
  next adds a link crossing each way. The bench takes each crossing as
  at least four cycles and requires 4N + 16 = 48 cycles.

7 Weaknesses found
==================

The points below were found by reasoning or in the runs, and stand
until the specification settles them.

- A symbol cut short by the start of the all-ones sideband can read as
  a corrected CLOSE, TRAIN or GRANT, since the all-ones byte sets the
  opcode bits and a single flip of bit 8, 9 or 10 is corrected. The
  mirror then stops taking that channel while words of it are still in
  flight. The restart that follows discards them, so no flit is lost,
  but the mirror's check of free lanes is paused from a reset of the
  design until the mirror is ACTIVE again.
- Inbound channels open two frames after a side's own activation, and
  nothing but equal crossing times keeps the far side from opening
  earlier. A receiver that opens after the first marker and flit of its
  channel have passed takes the next flit as the first (section 6).
  Opening the inbound channel in DROP until a marker arrives would turn
  this into a replay.
- The stale training check allows a reply two cycles after the other
  side's first new symbol reaches the pins, the mirror's own shortest
  reply. The design replies no sooner than ten cycles after it. A
  design that trains on an old TRAIN and sends TRAIN with ready three
  to nine cycles after the first new symbol arrived passes the first
  check, and fails only if it also became ACTIVE and so restarts.
- With the mirror's own short receive path the mirror restarts before
  the block's receive path runs after a reset at the minimum length,
  so no old symbol reaches the block's decoder. The block's part of
  stale_train therefore lengthens the mirror's receive path by ten
  cycles, which makes the mirror's reply 12 to 13 cycles against the
  design's 10 to 11. Without it, a block without the quiet time would
  pass that part.
- Section 6.2 says that a single error is uncorrectable in a flit with
  fewer than four ones in bits 127 to 16. By the rule table a flit with
  three ones and an error in a check bit is corrected. The bench follows
  the table.
- The cases from a request left high rely on the design raising its
  request at the third rising apb_clk edge after the setup phase and
  taking it into the core within six core cycles. The bench cannot see
  the request, so a design that raised it later would pass these cases
  without the request high. The power-up cases from a random start do
  not rely on this.
- The register write's own effect is not seen at the ports, so the
  policy_replay bound on the fall of ``fab_in_open`` runs from the end
  of the FORCE_CLOSE write, 100 to 120 cycles after its setup phase, and
  is loose by as much. In the runs the channel closed before the write
  ended.
- The replay of policy_replay kept 24 flits waiting in Verilator and 31
  to 32 in the event-driven simulator. The policy is not run with more
  flits waiting.

8 Not checked
=============

The bench does not check the items below.

- Scan shift and the test clock muxes, since ``scan_mode`` and
  ``scan_en`` stay low.
- The enable rules of section 9 cycle by cycle. Gating is seen only
  through REGION_ON, LANE_GATES and its effect in DR-4.
- N other than 8, and rx_clk with a frequency offset.
- Counter saturation at 65,535, CMD opcodes 0 and 3, and WINDOW values
  other than 6, 8 and 11.
- A droop alarm that rises during a change, and the policy under alarms
  1 to 3 (their synchronizers and filters are read through ALARMS only).
- The exhaustive single and double errors on the idle word. The errors
  run samples 25 double errors on idle words, and the unit test of the
  receive lane covers every one. Single errors on sparse flits reach
  only the bits that the flit pattern sets.
- A random start state in the runs other than the four reset runs and
  the three bus power-up runs. Sign-off runs the bench from its
  simulator's initial values, in which the bus interface's request
  flip-flop starts low, so the power-up cases of the bus runs reach a
  request that starts high only from a random start (section 11.10).
  Their cases from a request left high need no particular start state.
- The 400-cycle limit of the design's own changes is judged on the
  estimate of section 5, not on the design's internal times.
- The policy wait has a lower bound only. An upper bound would need the
  link crossing times, which the specification gives as about 15
  cycles.
- The resets of stale_train at other rx_clk phases than the seed's
  (480 ps), or at more than the minimum length.
- A flit whose incoming count is ahead of the expected count, at a
  distance of exactly 128 or less. The incoming count is set only by a
  marker that is not ahead and then rises only while it is behind the
  expected count, up to it, so no flit can be ahead (section 10.6). No
  check at the ports covers it, because the counts are inside the
  design. The assertions of the inbound slice check it in every bench
  run, and the invariant is the subject of the proof in formal/
  (formal/README.rst).
- DROP that ends in each cycle of a slot. The errors run moves the
  start of DROP over every cycle of the frame, but its end follows the
  NAK round trip and so keeps about one phase on each channel.
- Markers ahead of or behind the expected count on channels other than
  3, and a repeated NAK with the mirror's own short receive path, on
  which the NAK round trip is shorter than a frame and no NAK is
  repeated. The distance of a marker behind is judged from the flits
  delivered, a lower bound.
- The two restart rules of section 7.8 that the design applies are
  seen only through their effect. The bench cannot tell which rule
  restarted the block after a reset of the mirror.
- The held bus inputs in the first half apb_clk cycle of an access,
  before its first falling edge. The design raises its request no
  earlier than the third rising apb_clk edge after the setup phase
  begins. The check also sees only the bench's own
  master, which keeps to the rule by construction.

9 Results on the RTL
====================

The whole sign-off run of release 3.1 (route-15) gives the figures
below for the RTL of the release. Coverage needs every bench run to
pass, and the mutants are drawn only when every run passes with no
mutant on.

===============================  ==========================================  ==================
Figure                           Release RTL                                 Bar
===============================  ==========================================  ==================
bench runs passed                12 of 12 (17 of 17 items)                   all 12
line coverage                    98.869% (1,224 of 1,238 lines)
branch coverage                  97.386% (447 of 459 branches)
mutants caught, full draw        29 of 30, 2 more proved equivalent          26 of 30
mutants caught, control draw     19 of 20                                    14 of 20
survivors                        mutant 12 of the full draw and mutant 91
                                 of the control draw (sections 10.6 and
                                 11.13)
===============================  ==========================================  ==================

With the runs of section 4 as they stand, ``signoff run
signoff/irlc.toml --only coverage,mutants -j 4`` on commit 9ee2cd5
passed in 8 min 12 s. It gave 98.869% of lines (1,224 of 1,238),
97.386% of branches (447 of 459), 29 of 30 mutants caught in the full
draw with 2 more proved equivalent, and 19 of 20 in the control draw.
The survivors were mutant 12 of the full draw (the scan enable of a
port gate inverted) and mutant 91 of the control draw.

A surviving mutant gets a better test. The table gives the checks that
were added for survivors of earlier draws, the run that holds each,
and the mutant on which it was seen to fail. Section 10.6 gives those
of the link protocol's rules.

=================================  ========  ===================================================
Check                              Run       Mutant on which it failed
=================================  ========  ===================================================
an error on the first word read    resets    bit 1 of the elastic read pointer inverted while
after rst_n, at four rx_clk                  the buffer waits to start, so that the first word
phases                                       is not taken as valid at two of the four phases
every channel in turn has the      policy    bit 0 of the scan index inverted in the comparator
lowest occupancy                             for channel 4 of the occupancy scan, so that
                                             channel 4 is never the minimum
the same delay from the alarm to   policy    the register that holds the validity of the
every close                                  minimum inverted, so that a close starts one cycle
                                             late in every other cycle
flits with three ones above bit    errors    data bit 67 left out of the receive lane's count
15, each of bits 127 to 16 set               of ones, made by hand
on every lane
=================================  ========  ===================================================

10 Cases from the protocol models
=================================

10.1 Decisions of the models
----------------------------

The message and pipeline models state their open decisions as
switches and comments. The table gives the bench case for each. The
models' counterexamples are listed in the models' README. Two of them,
stale_train (training completed on symbols sent before the mirror saw
the reset) and window_edge (a count exactly half the count range from
the expected one taken as behind), are answered by the quiet time of
the sideband (specification sections 4.2 and 7.8) and by the reading
of a difference of 128 as ahead (sections 7.2 and 7.3). Each has a
bench run of its own name at full size (N = 8, 128 hold-buffer
entries, counts modulo 256), described in sections 10.2 and 10.3, and
restart_wait (section 10.5) covers the quiet time after a link
restart.

================================  ===========================================
Decision in the models            Bench case
================================  ===========================================
symbols never pass earlier words  by construction: the mirror's capture queue
                                  holds each cycle's words and symbol together
inbound channels open two frames  reading of section 6, weakness of section 7,
after ACTIVE                      far fabric started on the rise of the open
                                  output
training ends on TRAIN with       every run's training, and the check of the
ready or any good symbol          sideband after activation
ready as soon as a TRAIN was      every run's training and both restart_odd
heard                             cases
a word on a lane that no channel  the mirror's check of free lanes
takes is an error
ACTIVE without open channels      the mirror's check of the sideband after
sends TRAIN with ready            activation (probe early)
sideband in reset                 the message model holds it at zero, which
                                  the specification replaced by all ones. The
                                  bench checks all ones
credit pulse withheld in the      the fabric model's check of a credit on a
first closed cycle                closed channel, in changes and lanes
CLOSE and DONE act after the      changes and lanes under full load, order and
last word on the old lane         latency 4 for every flit
================================  ===========================================

10.2 Stale training
-------------------

The model's trace resets side 0 alone just after the mirror has become
ACTIVE and opened. Side 0 then hears the mirror's last TRAIN with
ready, takes a later old symbol as the second good one, becomes ACTIVE
and takes the mirror's flit 1 as flit 0. The run stale_train resets
the block alone at its minimum length at each cycle from 0 to 55
after the mirror's activation, so that the mirror's TRAIN with ready,
its first markers and flits and its first acknowledgements are in
flight, and at 32 consecutive cycles in mid-traffic. Each reset of the
0 to 55 series follows a new activation of the mirror. The mirror then
keeps sending until it drops four all-ones symbols and restarts. Its
receive path is lengthened by ten cycles to the design's, so that its
old symbols still arrive after the block's receive path has started.
The second half resets the mirror alone at the same offsets, on the
mirror's own short receive path, with the block's old symbols in
flight.

Two checks name the condition. The reset side must not send TRAIN
with ready until two cycles after the first symbol that the other side
sent after its restart has reached the reset side's pins. It must also
not send TRAIN without ready after TRAIN with ready in the same
training, because that is a restart, which in these trials only a side
that became ACTIVE on old symbols can make. Both are read on the
sideband ports, decoded at every pair of bytes as a side in training
does.

10.3 Window edge
----------------

The model's trace fills a sender's hold buffer, loses its first word
so that the receiver enters DROP and discards the rest, loses every
NAK, and closes and reopens the channel. The reopen's marker then
carries the sent count, half the count range ahead of the receiver's
expected count. The run window_edge does this on channel 3 with the
mirror as the sender. It first checks that every earlier flit of the
channel is delivered and acknowledged and that the far fabric holds
128 credits. It then sends 128 flits with a double error on the first,
drops every NAK of slot 3 with a double error on the sideband, and
closes and reopens the channel from the mirror. The check that names
the condition is that the reopen's marker lies exactly 128 ahead of the
last ACK or NAK count that the mirror received for the channel, which
is the block's expected count. The run then requires the 128 flits
within 2,000 cycles of the reopen, each once and in order. A copy of
the bench with a single error on the first flit in place of the double
one failed on the full hold buffer and on the marker's distance (0,
where 128 was expected), since the block then corrects the flit and
acknowledges all 128.

Two further parts of the run cover the other markers of section 7.3
on the same channel. In the first, the same sequence with 40 flits
gives a reopen marker 40 ahead of the expected count, with no flit
after it. The NAKs of slot 3 stay dropped for two frames after the
marker has left, so that any NAK composed before the marker reached
the block has passed. The block must then stay in DROP, and a NAK with
the expected count must reach the mirror within 4N + 15 = 47 cycles,
two frames and a crossing. The 40 flits must follow within 2,000
cycles.

The second part follows a reset of the mirror that lengthens its
receive path by ten cycles, to the design's, as in stale_train. With
the mirror's own short path the NAK round trip is shorter than a
frame, the marker arrives before the block composes its next NAK, and
no NAK is repeated. The mirror then sends 60 flits with a double error
on the first and drops no symbol. The block's NAK is repeated before
the marker arrives, the mirror rewinds a second time, and its second
marker is behind the count that the block has reached. The bench
counts a marker as behind when the block has delivered a flit past its
count by the cycle in which the mirror sends it, which is a lower bound
of the distance. At least one such marker must be seen, every NAK of
slot 3 until the 60 flits are delivered and acknowledged and for 47
cycles after must carry the count of the flit in error, and the 60
flits must follow within 2,000 cycles. A NAK with another count would
mean that the block entered DROP on the marker behind.

10.4 Bad inputs of the protocol runs
------------------------------------

Each run that covers a rule of the link protocol was seen to fail, in
bench runs of sign-off, on an RTL or a mirror without that rule. The
table gives the bad inputs and the check that failed first.

==========================================  ============  ==============================================
Bad input                                   Run           Check that failed
==========================================  ============  ==============================================
block without the quiet time after a core   stale_train   the block restarted in its training after a
reset                                                     reset alone
block that reads a difference of 128 as     window_edge   marker exactly 128 ahead of the last answer,
behind                                                    and the 128 flits of channel 3 undelivered
                                                          2,000 cycles after the reopen
block without the quiet time after a link   restart_wait  two restarts of the block for one drop run
restart                                                   inside both waits
mirror without the quiet time after a link  restart_wait  two restarts of the mirror for one drop run
restart                                                   into it
block and mirror without the quiet time     restart_wait  channels not open 300 cycles after the drops,
after a link restart                                      the two sides restarting each other
quiet flag after the core reset stuck low   stale_train   as the first row
(made by hand)
reading of 128 reverted for markers and     window_edge   as the second row
flits, or for markers alone (by hand)
reading of 128 reverted for flits alone     none          the distance cannot arise (section 10.6)
(by hand)
==========================================  ============  ==============================================

10.5 Restart in the wait to open
--------------------------------

A side that restarts its link while both sides are ACTIVE and neither
has opened its channels still receives the other side's TRAINs with
ready of the old session. Without a quiet time it becomes ACTIVE again
on them, but it has already sent one TRAIN without ready, which
restarts the other side in turn, and no channel opens. The quiet time
therefore also follows a link restart and ends at the third end of an
odd transmit frame, 8N + 1 to 12N cycles after link_clear falls
(specification section 4.2). The mirror follows the same rule (section
2.1).

The run restart_wait makes this case at full size. Each trial resets
both sides together at the minimum length, with the mirror released 0
or 1 cycle after the block (the skew), and lets them train. Four
consecutive symbols then receive a double error (bits 1 and 12): the
mirror's symbols to the block as they are sent, or the block's symbols
at the mirror's decoder. The drops into the block start at each cycle
from 24 cycles before to 15 cycles after the mirror's activation in a
trial without drops at the same skew. The drops into the mirror start
at each cycle from 0 to 31 cycles after it. With the two trials
without drops this gives 146 trials.

The block's restart is read on its sideband as the first TRAIN without
ready after one with ready. A trial counts as inside both waits when
the restart comes before either side's first opening after the reset.
For drops into the mirror, the restart must also come no earlier than
4N cycles before the block's opening in the trial without drops, since
the block is then surely ACTIVE. Such a trial must give exactly one
restart on each side (LINK_RESTARTS, cleared by the block's reset at
the start of the trial, and the mirror's count). Both sides must then
be open within 300 cycles of the last dropped symbol, and every
channel must deliver flits both ways within 120 cycles of the opening.
Trials outside both waits must give no restart or one on each side for
drops into the block, and one restart of the mirror and at most one of
the block for drops into the mirror. At least 2N trials of each
direction must fall inside both waits.

The run has the weaknesses below.

- The block's activation is not seen at its ports. For drops into the
  mirror, the bound on it comes from the trial without drops, and that
  trial is taken to repeat only because the mirror becomes ACTIVE at
  the same cycle after the reset, which the run checks for every offset
  from 0 on.
- The block's restart is read on the sideband a few cycles after it
  happens, so a restart just before an opening can count as outside
  both waits and meet only the looser rule.
- A symbol takes two cycles, so two consecutive offsets drop the same
  symbols and repeat a trial. At each skew the restart falls on every
  second cycle, and the two skews place it at both parities against
  the block's opening.
- The check of traffic after the opening and the floor of 2N trials
  inside both waits were not seen to fail on a bad input.
- Only the seed's mirror phase (480 ps) and the minimum reset length
  were run.

10.6 Mutants of the protocol rules
----------------------------------

The mutants check of sign-off draws from rtl/. The table lists three
mutants of the inbound slice and the throttle that survived a draw
from the RTL with the quiet time and the reading of 128 as ahead, and
what answers each. The result of the draw on revision 2 is given in
section 9.

======  ================================================  ===========================
Mutant  Change                                            Answer
======  ================================================  ===========================
91      ``ahead`` of inbound slice 0 stuck at 0, so that  no reachable state sets
        a flit ahead of the expected count would not      it, and the proof in
        enter DROP                                        formal/ (formal/README.rst)
103     bit 7 of the marker's distance inverted in the    window_edge, a marker 40
        marker rule of inbound slice 3, so that markers   ahead and a repeated NAK
        1 to 127 ahead are taken and markers 129 to 255
        behind enter DROP
108     the test of the composition cycle inverted in     errors, DROP from every
        the count of NAK_SENT, so that a NAK is counted   cycle of the frame
        in the second cycle of its slot
======  ================================================  ===========================

Mutant 108 changes only NAK_SENT at the ports. The throttle holds a
slot's state for two cycles and composes the symbol in the first. The
mutant counts in the second, so NAK_SENT still rises once for each NAK
sent unless DROP begins or ends between the two cycles. Only a DROP
edge in that cycle shows the difference, so the errors run puts a
double error on a flit of every lane once at each of the 16 cycles of
the mirror's frame, with every channel at full rate, and DROP begins at
every cycle of every slot. With the mutant made by hand, the errors run
failed with NAK_SENT above the count of NAK symbols that the mirror saw.

Mutant 103 takes a marker ahead and refuses one behind. A refused
marker behind costs a NAK round trip, and a marker ahead that a flit
follows still ends in DROP, because the flit is then ahead, so runs
that check only delivery pass. The two further parts of window_edge
(section 10.3) reach both cases on channel 3, the marker ahead with no
flit after it. With the mutant made by hand in every inbound slice,
window_edge failed with no NAK within 47 cycles after the marker 40
ahead, and in the part with the repeated NAK the block sent NAKs with
counts other than that of the hit flit.

Mutant 91 cannot change an output. The incoming count of an inbound
slice is set only by a marker that the marker rule takes, whose
distance from the expected count is 0 or 129 to 255. Otherwise it
rises only with a flit taken (distance 0, and both counts rise) or
discarded as a duplicate (distance 129 to 255, which rises by one
toward 0). The reset clears both counts, and nothing else changes
them. The distance therefore stays at 0 or 129 to 255 in every state
reached from reset, in SYNC and in DROP, and ``ahead``, which needs a
flit in SYNC at a distance of 1 to 128, is never set. The rules of
sections 7.2 and 7.3 of the specification give the same, so the row of
section 7.3 for a flit ahead in SYNC is never used. Two assertions of
the inbound slice check this in every bench run: incoming_not_ahead
(the distance is 0 or 129 to 255, in SYNC and in DROP) and
flit_edge_unreached (no flit in SYNC at a distance of exactly 128). The
invariant over every state reached from reset is the subject of the
proof in formal/ (formal/README.rst). A mutant that sign-off's own
proof shows within its time limit to change no output is replaced in
the draw, and one whose proof stays undecided counts as a survivor.

11 Project checks of the layout and the RTL
===========================================

Four checks of the project's own cover targets that the sign-off
command does not measure. Each prints its figures and fails on a miss.
It also fails on a missing file, a missing report section or a line
that it cannot read. ``make checks`` runs all four and fails if any one
failed. The router's sessions are run with ``THREADS=2`` beside other
work.

The table lists the checks.

=====================  =====================================  =====================================
Target                 Reads                                  Judges
=====================  =====================================  =====================================
``check-clocks``       routed database and its SPEF, final    clock trees at SS and FF, regional
                       netlist, constraints                   gates and gated share
``check-vt``           final DEF, cell LEF views              SLVT share of the logic cells
``check-utilization``  final DEF, LEF views, flow settings    cell and macro area over the core
``check-reset``        RTL, SRAM model, kit cell models       control outputs after reset, in four
                                                              states
=====================  =====================================  =====================================

11.1 Clock report
-----------------

The clock report runs once per corner, in a session that holds that
corner's libraries alone, because with both corners loaded the
generated tx_clk mixes their latencies. It reads the routed database
with the route stage's SPEF, or extracts the wires itself when there
is no SPEF. The kit's extraction rules hold one corner, so both corners
read the same wires. The latency of a clock pin is the midpoint of its
early and late arrival at the pin's active edge, with the derates of
the constraints, less the arrival of the same edge at the clock port.
Skew is the largest latency less the smallest over a group of pins.

The active edge comes from the Liberty arcs of the pin's cell, the
edge of its clock-to-output and setup arcs. The 1,104 lnk_tx port
registers (SDFL cells of lnk_word and lnk_tx_sb) are read at the
falling edge of core_clk, and every other flop and each SRAM clock pin
at the rising edge. The scan lockup latches (55 of the 61 hang on
core_clk) are not counted among the pins. The walk passes through the
clock gates to the pins below them, and a gate's own latency at CLK is
read at the rising edge, against which its enable is checked.

The report gives the insertion and skew of core_clk over every flop and
SRAM clock pin and in each of its 33 regions, each row with the edges
that it reads, the rising and falling-edge pins of core_clk apart, the
SRAM clock pins apart,
rx_clk at the 1,104 capture registers, the spread of the lnk_tx output
registers, the latency and the enable setup and hold slack of every
regional gate and of each of its copies by place, and the lnk_tx window
from the setup and hold slack against tx_clk. A region is the set of pins below one of
the 32 regional gates and its copies (g_ch_c__u_cg_ob_u_icg_copy_k for
the gate g_ch[c].u_cg_ob.u_icg), found by following the tree in the
database, and the 33rd holds the pins below no regional gate. The monitor's counts of a channel therefore stand in
its slice regions.

The clock gates are told apart by instance path. A regional gate is
g_ch[c].u_cg_ob.u_icg (ob, ib, tx or rx) or one of its copies. A port
gate is g_ch[c].u_ob_slice.u_hold.u_port_read.u_icg, u_port_write, or
the same under u_ib_slice, and clocks one port of a slice's SRAM pair
from its region's tree. The walk passes through a port gate as through a
buffer, so the SRAM clock pins behind it count in the all-pins figures
and in the region of the regional gate above. The port gates have a
table of their own, with the regional gate or copy above each one, its
latency at CLK and the setup and hold slack at its enable. A clock gate
whose path is of neither form stops the session.

The judge then counts the regional gates and the gated share in the
final netlist. It follows core_clk from its port through buffers,
inverters and clock gates to the clock pin of every flop, and counts a
flop as gated when a gate with a driven enable lies above it. A gate
whose enable is tied high counts as ungated. The test clock muxes end
the walk, so the rx_clk and apb_clk flops are left out. The report's
count of core_clk pins must equal the netlist's flops and SRAM clock
pins, so that a report and a netlist of two different layouts are never
judged together. A report without the edge column or the falling-edge
row cannot be judged and fails. The all-pins row must be its rising and
falling-edge rows together in count, least, latest and mean latency,
and the count of falling-edge pins must equal the falling-edge flops
(DFFL and SDFL cells) below core_clk in the netlist, and the count of
SRAM clock pins the netlist's. The falling-edge
registers' own figures are printed beside the all-pins figures and not
judged alone, because the all-pins figures hold them. Each region's
count of pins must also equal the flops and SRAM pins below its gate
and copies in the netlist. Every gate and
copy of the netlist must have its gate row, and every region its row, in
both reports, and the regions must cover the four units of every
channel. The judge counts the regions against the specification's 16
gates, since a copy shares its gate's enable, and gives the count of
gates with their copies beside it. A region or gate
that is missing is printed as FAIL and fails the check.

The judge also follows each gate's enable (ENA) back through the
netlist to the flops that start its paths, and counts the logic cells
on the longest path. Buffers and inverters are left out of that count,
because timing repair adds inverters in pairs as buffers. A path that
starts at a port, a tie cell or an SRAM is a miss. The logic before
the enable flop's data input is counted the same way and printed, but
not judged.

Port gates are left out of the gate count, the gated share and the
enable count, because a port gate's enable is the same-cycle port
enable, with no flop of its own. Their enable slack is judged in rows of
their own. The judge fails a report that lists a port gate among the
regional gates or has no row for one, a port gate row whose regional
gate differs from the netlist's, a port gate below no regional gate,
below the gate of another region or below another port gate, and a
regional gate that stands below another gate, which is how a port gate
renamed in the netlist shows.

Each miss is printed under the key that the pending list uses. The
table gives the keys and limits.

=====================  ==========================================  ============  ==========
Key                    Figure                                      Limit         Corners
=====================  ==========================================  ============  ==========
clock_insertion        core_clk insertion at the latest pin        380 ps        SS
clock_skew             core_clk skew over all pins and in each     60 ps         SS, FF
                       region
rx_capture_insertion   rx_clk insertion at the latest capture      185 ps        SS
                       register
rx_capture_skew        rx_clk skew at the capture registers        60 ps         SS, FF
gate_enable_slack      setup and hold slack at the enable of each  0 ps          SS, FF
                       regional gate and copy
port_enable_slack      setup and hold slack at the enable of each  0 ps          SS, FF
                       port gate
gate_enable_depth      logic cells from a flop to a gate's enable  at most 2
lnk_tx_window          setup and hold slack of lnk_tx against      0 ps          SS, FF
                       tx_clk
regional_gates         regional gates with a driven enable, port   at least 16
                       gates left out
gated_share            core_clk flops behind those gates           at least 85%
=====================  ==========================================  ============  ==========

The limits are the block's targets as the Status section of the irlc
README lists them. The 185 ps limit is the one of section 14 of the
specification. The spread of the lnk_tx output registers is printed and
not judged, because the specification gives it no limit. Its effect
shows in the lnk_tx window, which is judged.

Neither constraint file limits the slew on clock paths, and the
sign-off limits hold no slew key, so the slew at clock pins is not
measured. The judge fails if a constraint file or the limits gain such
a limit while the report has no slew section.

11.2 SLVT share and utilization
-------------------------------

Both checks read the final DEF. ``check-vt`` counts the logic cells by
the threshold suffix of their master (``_R``, ``_L`` and ``_SL``) and
fails above 32% SLVT. Fillers, decaps, taps (LEF classes CORE SPACER
and CORE WELLTAP) and the SRAMs are left out of the count.
``check-utilization`` divides the area of the standard cells, taps and
SRAMs by the box round every row, and fails above ``utilization_max`` of
the flow settings (70%). Fillers and decaps are not counted as used
area. Both fail when the COMPONENTS section holds another count than it
declares, or when a master has no LEF view.

11.3 Four-state reset simulation
--------------------------------

The reset simulation runs the RTL with the project's SRAM model and the
kit's models of the clock gate, inverter and AO22 cells that the RTL
instantiates, from an unknown value in every register. Its harness is
its own, not the top-level testbench. Both resets are low from the
start. rst_n rises once 8 core_clk and 8 rx_clk cycles have passed, and
apb_rst_n after 4 apb_clk cycles, the minimum lengths of section 4.2 of
the specification. rx_clk and apb_clk start at phases drawn from the
seed, and three seeds are run. The inputs are held idle, with the idle
word on every inbound lane and all ones on the inbound sideband, as
from a mirror in reset. Eight apb_clk cycles after both releases the
harness reads ID.

From the release of each reset until 400 core_clk cycles later, the
harness samples the outputs below on every falling edge of their
clock and fails on any unknown or floating bit. Every checked output
but tx_clk and scan_out is driven straight by a flip-flop (interface
section 1), so a known output is a known register. The table gives the
outputs and the reason for each one left out.

=================  =========  ===================================================
Output             Clock      Checked
=================  =========  ===================================================
fab_in_credit      core_clk   every bit
fab_in_open        core_clk   every bit
fab_out_valid      core_clk   every bit
fab_out_ready      core_clk   every bit
lnk_tx_data        core_clk   every bit, since a lane carries the idle word and
                              has no valid bit
lnk_tx_sb          core_clk   every bit
tx_clk             core_clk   every sample
scan_out           core_clk   every bit
apb_pready         apb_clk    every sample
apb_pslverr        apb_clk    every sample
fab_out_data       core_clk   left out as a data bus. Checked only for a channel
                              whose fab_out_valid bit is high
apb_prdata         apb_clk    left out as a data bus. Checked only under
                              apb_pready of a read
=================  =========  ===================================================

The run also fails when the outputs are already known at the first
falling edge of core_clk, which would show that it does not start
unknown, and when the read of ID does not complete. The RTL's own
assertions are on from time zero, and a failed one fails the run.

Every assertion of the RTL is disabled while its reset is high or
unknown (``disable iff (rst !== 1'b0)``). The reset of the slices and
transmit lanes is a register that is unknown until the first core_clk
edge of a four-state start, and under a plain ``disable iff (rst)`` the
assertions of the outbound and inbound slices and the transmit lanes
fail at that edge. Synthesis ignores assertions.

11.4 Results
------------

``make checks THREADS=2`` runs the four checks on the routed database
of route-13's ECO stage with its SPEF, and on the final DEF and netlist
written from it, and the reset simulation on rtl/. The table gives the
figures of route-13. The clock rows down to the enable slack are those
of ``make check-clocks THREADS=4`` at commit 15b8cac, which reads each
pin at its active edge. The SRAM rows are those of ``make check-clocks
THREADS=2`` at commit df7c314, which gave every other clock figure
unchanged.

=================================  ======================  ======================  ==============
Figure                             SS                      FF                      Limit
=================================  ======================  ======================  ==============
core_clk insertion, mean           315.6 ps                214.4 ps
core_clk insertion, latest pin     347.0 ps                231.5 ps                380 ps at SS
core_clk skew, all pins            50.9 ps                 30.3 ps                 60 ps
core_clk skew, worst region        43.2 ps (ib_slice 2)    28.1 ps (rx_lane 7)     60 ps
falling-edge registers, mean       323.2 ps                218.4 ps
falling-edge registers, range      318.4 to 326.7 ps       213.9 to 221.4 ps
falling-edge registers, skew       8.3 ps                  7.5 ps                  in all pins
SRAM clock pins, range             317.2 to 347.0 ps       211.8 to 231.5 ps       in all pins
SRAM clock pins, skew              29.9 ps                 19.7 ps                 in all pins
rx_clk insertion at capture        176.5 ps, mean 173.5    115.7 ps, mean 113.0    185 ps at SS
rx_clk skew at capture             7.1 ps                  6.8 ps                  60 ps
lnk_tx register spread             8.3 ps                  7.5 ps                  none
least enable setup slack           55.0 ps                 301.6 ps                0 ps
least enable hold slack            114.8 ps                56.2 ps                 0 ps
lnk_tx change after tx_clk rise    209.0 to 315.5 ps       250.9 to 317.9 ps       200 to 340 ps
regional gates with copies         32 regions, 395 gates                           at least 16
gated share                        87.6%                                           at least 85%
SLVT share                         6.4%                                            at most 32%
utilization                        69.5%                                           at most 70%
unknown bits after reset           0 in 3 seeds                                    0
=================================  ======================  ======================  ==============

Each seed of the reset simulation samples every checked output from
the releases on, and the read of ID must return 0x49524C43 without
PSLVERR. All timing figures rest on the SRAM's typical-only view and
are estimates.

Read at the rising edge alone, as the report did up to commit 1467bf1,
the same layout gave the falling-edge registers 297.6 to 306.1 ps at SS
(mean 302.5 ps) and 203.0 to 210.1 ps at FF, and core_clk a mean of
314.0 ps at SS and 213.6 ps at FF. The earliest and the latest pin
are rising-edge pins at both readings, so the latest pin and the skew
over all pins did not change. Only the transmit lanes and the ungated
pins hold falling-edge registers. Their region skew fell by as much as
10.1 ps (tx_lane 2 at SS, 28.0 to 17.9 ps) and rose by at most 1.2 ps
(tx_lane 3 at FF, 16.9 to 18.1 ps), and the worst regions stayed as
they were.

11.5 Failing runs on bad inputs
-------------------------------

Each check was seen to fail on the bad inputs below, which stand in
tests/checks/ or are made by the command given. The judge of the clock
report was run by hand on the extra constraint file. ``make
check-clocks-bad`` makes its bad inputs with the sed scripts of
tests/checks/ from the SS report and the netlist of the last
``check-clocks`` run, and fails unless the judge fails on each one and
names the fault. route-13 has no port gates, so the port gate faults
cannot be made from it, and there the target fails after every earlier
fault is named. They were made from the clock reports of the placed
trees (4_cts) of the first layout with port gates, on estimated wires,
and from a netlist written from that database.

=====================  ==============================================  ==============================================
Check                  Bad input                                       Result
=====================  ==============================================  ==============================================
``check-clocks``       a routed database with shorts and no SPEF       the session stopped at extraction, and the
                                                                       check failed
``check-clocks``       ``CHECK_DB`` naming a missing database          failed, no routed database
``check-clocks-bad``   SS report through clock_report_bad.sed: skew    failed, MISS clock_skew in tx_lane 3, MISS
                       75 ps in transmit lane 3, -12 ps enable setup   gate_enable_slack at g_ch[2].u_cg_ob, FAIL no
                       slack at outbound slice 2, the row of inbound   row for ib_slice 5, and the same rows marked
                       slice 5 deleted, the falling-edge registers     in the hand-off report it wrote; MISS
                       late at 372 ps, so that core_clk skew over      clock_skew of 76.0 ps over all pins, from
                       all pins is 76 ps, the SRAM row at 60 pins      296.0 ps (rising-edge) to 372.0 ps
                                                                       (falling-edge), FAIL 60 SRAM clock pins
                                                                       against the netlist's 64
``check-clocks-bad``   SS report through clock_report_no_falling.sed,  failed, no sinks row core_clk_falling
                       the falling-edge row deleted
``check-clocks-bad``   SS report through clock_report_no_edge.sed,     failed, unparsed sinks row, or a row without
                       the edge column taken out                       its edge
``check-clocks-bad``   SS report through clock_report_rise_only.sed,   failed, the core_clk row is not its rising
                       the all-pins row at the rising edge with the    and falling-edge rows together
                       figures of commit 1467bf1
``check-clocks-bad``   final netlist through enable_from_port.sed,     failed, MISS gate_enable_depth, enable from
                       the enable of transmit lane 0's gate on         port or undriven net scan_en
                       scan_en
``check-clocks-bad``   clock_report_cut.rpt                            failed, no lnk_tx line, gate table, port gate
                                                                       table or end of report
``check-clocks-bad``   SS report through clock_report_port_gates.sed,  failed, the slow report names port gate
                       the write port gate of inbound slice 3 moved    g_ch[3].u_ib_slice.u_hold.u_port_write.u_icg
                       into the regional gate table, the read port     as a regional gate and has no port gate row
                       gate of outbound slice 1 at -9 ps setup slack   for it, MISS port_enable_slack, setup missed
                                                                       by 9.0 ps at SS, and the row marked in the
                                                                       hand-off report
``check-clocks-bad``   netlist through port_gate_as_regional.sed,      failed, the netlist names
                       that write port gate renamed                    g_ch_3__u_cg_ib_u_icg_copy_90 as a regional
                       g_ch_3__u_cg_ib_u_icg_copy_90                   gate below g_ch_3__u_cg_ib_u_icg_copy_5, and
                                                                       MISS gate_enable_depth, 6 logic cells
judge of the report    clock_slew_limit.sdc among the constraints      failed, slew limited and no slew section
``check-vt``           dense_slvt.def                                  miss, 40.0% of cells SLVT
``check-vt``           components_cut.def                              failed, COMPONENTS declares 7 and holds 3
``check-vt``           ``FINAL_DEF`` naming a missing file             failed, no such file
``check-utilization``  dense_slvt.def                                  miss, 92.5% of the core
``check-utilization``  components_cut.def                              failed, COMPONENTS declares 7 and holds 3
``check-reset``        ``RESET_SED`` set to reset_open_unreset.sed,    failed, fab_in_open unknown after the release
                       which takes the reset value off fab_in_open
                       in every outbound slice
``check-reset``        ``make reset-sim-assert-bad``, with             failed, the transmit lane's idle_is_zero
                       reset_idle_marker.sed, which sets the marker    fired in all 8 lanes after the release and in
                       bit of every transmit lane's O3 register, so    no cycle before it. The target passes only
                       that an idle lane carries a marker              on such a failure
=====================  ==============================================  ==============================================

11.6 ECO stage on the routed database
-------------------------------------

The ECO stage (``make eco``) times one corner and one mode a session, as
sign-off does, because with both corners loaded the port paths take one
reference register for both and their FF hold reads too good. The
sessions are, in order: FF measures each clock branch; SS pads early
branches until core_clk skew is within 58 ps at SS and FF, and pads the
SRAMs whose pins are more than 10 ps early where one buffer keeps them
under their region's mean and the latest pin; a fresh SS session writes
each functional end's setup slack; FF repairs hold in the functional and
then the shift mode, first giving back delay cells on ends short of SS
setup; the sessions of the hold trim then keep only the hold delay
cells that a check needs (section 11.15); SS, TT and FF then report the
slack of both modes. The stage
fails when hold is negative at FF in either mode, when a padded SRAM
pin ends more than 10 ps late, or when a session finds no timing paths.
The FF hold check was seen to fail on a routed database (run eco-02, run
record "One-corner ECO sessions and the closure layouts route-08 and
route-09").

11.7 Weaknesses and what is not checked
---------------------------------------

The points below stand.

- The RTL's assertions are disabled while their reset is high or
  unknown. Before the first edge of a run the block's resets must have
  had a falling edge, or a random start leaves the synchronized resets
  low until the first edge, and the assertions of the slices and the
  transmit lanes fail there (section 11.10). The bench therefore drives
  the resets high at the start and low 1 ps later.
- Skew is judged as the spread over all pins, as the target reads.
  The skew between registers joined by a path, which timing uses, is
  smaller.
- The slew at clock pins is not measured, since nothing limits it.
- The clock report covers the functional mode. The shift mode's clocks
  are not reported, and insertion is judged at SS only.
- The spread of the lnk_tx output registers is not judged.
- The falling-edge registers are read from the falling edge at the
  core_clk port, which the constraints place at half the period. A
  duty-cycle error at the source moves them against the rising-edge
  pins, and neither the skew nor the insertion figures show it.
- The falling-edge registers have no target of their own. Their figures
  are judged only within the all-pins insertion and skew, and the mean
  over all pins mixes the two edges.
- The report takes each pin's edge from the Liberty arcs, and the judge
  compares only the number of falling-edge pins with the netlist's DFFL
  and SDFL cells, not their names.
- The reset simulation drives idle inputs and no traffic. A reset in
  mid-traffic and each reset alone are the bench's resets run, not this
  check's, and the reset runs from a random start are those of section
  11.10. Outputs are judged from the release of each reset, not in its
  last cycles.
- The placed-tree figures of ``make clock-report`` are not judged.
- Port gates are known by instance path alone. A layout that lost its
  port gates is judged with none and passes, with "none to judge" in
  the port gate lines, and the SRAM pins then count below the regional
  gate as before.
- The port gates' enable is not traced through the netlist, and the
  number of SRAM pins behind each port gate is printed in the hand-off
  report but not judged.
- The enable's logic is counted from the flop that drives ENA, which
  is the gate's own enable flop. The logic before that flop is printed
  and not judged, because the target counts gates up to the enable and
  a register ends the path. Inverters are not counted, so a single
  inverter added in the enable path would go unnoticed.
- A miss stays a failure when the pending list holds its key. The list
  only marks it, so ``make signoff`` fails until every clock target is
  met.
- The judge's reading of the netlist knows the kit's cell names (BUF,
  HB, INV, ICG, DFF, SDF, DFFL, SDFL, DHL, DLL, TIE) and treats a cell
  without a threshold suffix as an SRAM.
- check-clocks-bad is made from the reports and netlist of the last
  check, so it cannot run before a routed database exists. CI runs it
  after its own route and ECO steps, and it passed on the reports of
  route-14, each fault named (section 11.16).

11.8 Hand-off clock report
--------------------------

``make clock-handoff RUN=name`` runs the two sessions of
``check-clocks`` on ``CHECK_DB`` (the ECO stage unless given) and the
same judge, which then writes scripts/clock_handoff.rst. RUN names the
run of the runs table that made the database. The report opens with a
table of its sources: the commit of the checkout that wrote it, with any
uncommitted files named, the run, the database and the final netlist
with the start of their SHA-256 digests and their file times, and the
wires read at each corner. The command that wrote it is given in its
first sentence. The report is generated from the final layout and
committed beside its generator. A report made from any other database
is kept out of the repository.

The report has five tables. The first gives every figure of the judge
with its corner, its target and its result. Two tables give each of the
33 regions at SS and FF, with its pin count, the edges read, mean and
latest latency, skew, the gate's latency at CLK, and the setup and
hold slack at ENA.
The fourth gives each gate's flops and SRAM pins from the final netlist,
its enable flop and the logic before and after it. The last gives each
port gate with its region, the regional gate above it and its SRAM pins
in the netlist, and its latency at CLK and enable setup and hold slack at
SS and FF, or says that there are no port gates. Every miss is listed
at the end with its key and whether the pending list holds it, followed
by what is not measured. The target fails exactly as ``check-clocks``
does, after the report is written, so a report with misses can be
committed but never passes for a met one. The lines and targets are
those of the key table in section 11.1, with core_clk and rx_clk
insertion also printed at FF without a target, and the falling-edge
registers' latest, mean and skew printed beside the all-pins figures.

The committed report, scripts/clock_handoff.rst, names the run that
made its database in its table of sources. The hand-off of revision 2
carries the report of route-13 (``make clock-handoff RUN=route-13``
at commit 15b8cac). It was written again at commit df7c314, with the
SRAM clock pin lines and the port gate table, and every earlier figure
and region row unchanged.

11.9 Route check
----------------

``make check-route`` judges the routed database for CI: it fails on an
unconstrained end, a constraint that matches nothing, an illegal macro,
an unconnected supply pin, an unrouted net, a router violation or
negative slack that signoff/pending does not list, and on a missing
log, section or figure. A few ends are allowed by name with their
reason, among them apb_pwdata[15:12], which reach no register because
no register field lies in write data bits 15 to 12, so that no
constraint ends at them. ``make check-route-bad`` runs the check on the logs of
tests/route, which hold one fault of each kind, and passes only if the
check fails and names each fault. For route-15 the check passed on the
ECO stage's database in the release 3.1 build (a clean checkout of
4d794fa), with 10 unconstrained ends allowed by name, no illegal macro,
unconnected supply pin, unrouted net or router violation over 109,326
signal nets and 32 macros, and WNS of 4.9 ps (setup) and 12.6 ps (hold)
at the slow corner and 139.7 and 4.0 ps at the fast corner.

11.10 Reset runs from a random start state
------------------------------------------

The bench's four reset runs, resets, stale_train, restart_odd and
restart_wait, and its three bus power-up runs, bus_late_clock,
bus_late_reset and bus_stopped (section 4), are made with every
register, latch and SRAM word of the block starting from random
two-state values drawn from the run's seed, while the mirror, the
fabric models and the rest of the bench start as in every other run.
The checks are those of the runs, unchanged, with the RTL's assertions
on. The seed also sets the phase of apb_clk through
``+apb_phase_seed``, and each log names it. apb_clk then first rises
between 0.1 and 10.2 ns into the run, at least 25 ps from a core_clk
edge, so that in some runs the bus interface sees its first apb_clk
edge only after the core has left reset. The bus runs keep their own
windows for the first rise (section 4) and draw within them. ``make
random-start`` runs the seven runs at seeds 1 to 8 on the RTL in the
simulator, ``make random-start-run TEST=name SEED=n`` makes one run
again, and ``make random-start-final`` makes the four reset runs at
seeds 1 and 2 on the ECO stage's netlist, with
cell models from the kit's slow Liberty and the project's SRAM model
(scripts/netlist_models.py). The first two are steps of CI, and the
last is one of the project's checks in ``make signoff``.

A run passes only when the simulator exits with 0, no ERROR line
stands in its log, its last verdict is BENCH PASS, and a second top,
half a picosecond into the run and before any edge, prints part of
the block's start state without an unknown bit: the reset synchronizers,
throttle registers and SRAM words on the RTL (tb/irlc_start_probe.sv),
and 64 flip-flops spread over the netlist, 4 lockup latches and two
SRAM words on the netlist. The runs together fail when every seed
shows the same start state.

``make random-start-bad`` must see two bad inputs fail: the RTL with
fab_in_open without its reset value (tests/checks/reset_open_unreset.sed),
whose resets run fails on the open outputs in the third cycle of
rst_n, and runs without the random start, whose start state is
unknown and alike at both seeds. Both failed as they should (run on
commit db5eaf3). The first bad input also fails from the four-state
start, so it shows that a bench failure fails the target, not that the
random start finds more.

The first runs from a random start failed. At seeds 2, 6 and 8 of
every reset run, the assertions idle_is_zero, credits_bounded and
incoming_not_ahead of the slices and transmit lanes fired at 340 ps,
the first core_clk edge, and the bench's own checks passed. The bench
drove rst_n and apb_rst_n low from the simulator's start, which in a
four-state start is a fall from the unknown value, but in a block that
starts in two states is no edge at all, so the asynchronous set of the
reset synchronizers did not act before the first clock edge, the
synchronized resets kept their random low value, and the assertions,
disabled only while their reset is high, judged the random state. In
silicon the asynchronous set acts on the level. The bench was wrong:
its power-up now drives the block's resets high at the start and low
1 ps later, before any clock edge, and no check changed.

With that change, the four runs passed at seeds 1 to 40 (160 runs in
batches of seeds 1 to 8 and 9 to 40, with a distinct start state at
every seed of a batch) on commit db5eaf3, and the
four runs on the ECO stage's netlist of route-13 passed at seeds 1
and 2 (8 runs in 94 s). No run failed, so no seed is listed as a miss.
In the release 3.1 build ``make random-start-final`` passed the 8 runs
on the ECO stage's netlist of route-15, with 2 distinct start states.

On commit ae237a2 ``make random-start`` passed 56 of 56 runs in
3 min 4 s, four at a time, with the first apb_clk rise of the reset
runs from 0.9 to 9.3 ns, and ``make random-start-bad`` passed. The
same bench and make target on the RTL of commit 6e9008a,
whose core side takes an access from a bus interface still in reset,
failed 32 of the 56 runs. Every resets run failed on its three cases
from a request left high (``WINDOW after a request left high and
apb_clk's first rise after the core's reset (0x024) reads 0x00000000,
0x00000008 expected``), every bus run on its case from a request left
high, and the power-up cases alone at seeds 2, 3, 4 and 6 of
bus_late_clock, 6 and 8 of bus_late_reset, and 2, 3, 4 and 6 of
bus_stopped. The runs stale_train, restart_odd and restart_wait passed
there at every seed and apb_clk phase. The three bus runs made one by
one with the target's options at seeds 1 to 16 failed their power-up
case on that RTL at 6, 3 and 6 of the 16 seeds, and passed at all 16 on
commit ac8be5f.

Not covered: the other bench runs start from the simulator's initial
values, and the netlist runs carry no RTL assertions and none of the
bus runs. A random state between the resets of a run, such as a
register upset in mid-traffic, is not modelled.

11.11 SRAM port gate faults
---------------------------

Revision 3 clocks the read and the write port of each slice's SRAM pair
through a port gate of its own (specification, section 9). The bench
sees a port gate only through the data that the SRAMs return, so three
checks of the project and the proof of formal/ cover the gates besides
the bench runs of sign-off. The runs below were made on commit 9603b73
at seed 1, with the RTL of 360b8b4.

``make port-gate-faults`` makes three copies of rtl/ with the sed
scripts of tests/checks/ and checks that each copy differs from rtl/ in
the number of lines given. The simulator builds each copy and rtl/ in
its Verilator-compatible mode, and each build runs errors, which
replays flits from the outbound hold buffers, and credits, which fills
the inbound hold buffers and drains them. The target passes only when
rtl/ passes both runs and each copy fails both, with its first error
from the outbound scoreboard in errors and from the inbound scoreboard
in credits. Its four builds and eight runs take 13 s on three cores.
The table gives the copies and the first error of each run.

=====================  ==============================  ==========================================
Copy                   Change                          First error (errors, then credits)
=====================  ==============================  ==========================================
port_read_closed.sed   enable of every u_port_read     ``ERROR outbound cycle 6706: channel 0
                       tied to 0 (1 line)              flit 8192 delivered, only 6548 sent``,
                                                       ``ERROR inbound cycle 681: channel 0 flit
                                                       0 delivered again, 8 expected``
port_write_closed.sed  enable of every u_port_write    the same two errors
                       tied to 0 (1 line)
port_enable_late.sed   enable of every port gate       the same two errors, and in credits the
                       taken through a flip-flop, as   next one is ``channel 0 flits 8 to 8
                       in the regional gates'          lost``: one flit repeated and one lost,
                       wrapper (2 lines)               the failing case of review finding R3-1
=====================  ==============================  ==========================================

rtl/ passed both runs. The copies ended with BENCH FAIL and 116,883
errors in errors and 15,522 in credits for each closed gate, and 208
and 175 for the registered enable. With the workload run in place of
the two runs (``PORT_FAULT_RUNS=workload:outbound``) every copy passed
and the target failed, as it must. The workload run reads no hold
buffer and writes no inbound one (section 11.12), so it cannot see a
closed gate.

The event-driven simulator fails the credits run of rtl/ itself, at
360b8b4 and at 157e7a8 before the port gates, on the credits that the
near fabric sends while fab_out_ready is low (Tools, section 3).
Sign-off's bench check and the Verilator-compatible build pass it. The
fault runs are therefore built in that mode, and no check runs credits
in the event-driven simulator.

11.12 SRAM clock edges and stand-in power
-----------------------------------------

``make port-gate-power`` runs the workload in the event-driven
simulator with tb/irlc_port_probe.sv as a second top. For each of the
32 SRAMs the probe counts the edges between 0 and 1 at its rclk and
wclk pins, the rising edges of each pin in a cycle whose port enable is
low, the edges of its slice clock, and the rising edges of the slice
clock with read_enable or write_enable high. scripts/check_port_power.py
reads its lines and fails on a missing or unread line, on fewer than 32
distinct SRAMs and on a verdict other than BENCH PASS. It then requires
the following.

- Each clock pin takes twice as many edges as its port has enabled
  cycles, within one edge for a run that ends between the two.
- No rising edge at a clock pin falls in a cycle in which its port is
  idle.
- The stand-in clock power of the 32 SRAMs is at most a quarter of the
  ungated figure.

The stand-in memory's view charges 1.345 pJ at every edge of each clock
pin, enabled or not. The power is the energy of the edges counted over
the whole run, from power-up to the end of the drain, divided by its
length (3,418.7 ns, 5,027 core_clk cycles, 1.4704 GHz). The ungated
figure charges every edge of the slice clock at both pins. In the
workload run no flit is replayed and the fabric never stalls, so only
the outbound write ports can be enabled, at most once a cycle: 16 SRAMs
with one pin clocked in every cycle, which is a quarter of the ungated
figure when every slice clock runs.

The table gives the figures of the run. Every slice clock ran in every
cycle (10,053 edges).

===============================  ===================  ===================  =================
SRAMs                            Enabled cycles       Edges at rclk/wclk   Power, gated
                                                                           (ungated)
===============================  ===================  ===================  =================
16 outbound, each                read 0, write 4,291  0 / 8,582            3.376 mW
                                                                           (7.910 mW)
16 inbound, each                 read 0, write 0      0 / 0                0 mW (7.910 mW)
all 32                                                                     54.022 mW
                                                                           (253.126 mW),
                                                                           bound 63.282 mW
===============================  ===================  ===================  =================

No rising edge fell in an idle cycle, and the check passed in 3 s.
These figures are the stand-in view's and come from edges counted in a
simulation of the RTL without delays. Sign-off's power check on the
layout gives the figure that counts. On route-15 it gave 96.6 mW for
the 32 SRAMs in the whole run of release 3.1, as on route-14 in that of
release 3.0, against 295.7 mW on route-13 in that of release 2.1.

``make port-gate-power-bad`` must see the check fail on three bad
inputs, all on the workload run, whose bench verdict stayed BENCH PASS
in each. All three failed as they should.

==========================  ===========================================  ===========================
Bad input                   Change                                       Check's result
==========================  ===========================================  ===========================
port_read_open.sed          test pin of every u_port_read inverted, so   every read pin took all
                            that the read gates are open while scan_en   10,053 slice clock edges,
                            is low                                       180.585 mW above the
                                                                         bound, 65 failures
port_read_open_ib3.sv       a third top forces the read clock of         61.932 mW, within the
                            inbound slice 3's SRAM pair to its slice     bound. The four failures
                            clock, the effect of surviving mutant 12     of that pair's read pins
                                                                         alone
port_enable_late.sed        enable of every port gate through a          one rising edge at the
                            flip-flop                                    write pin of each
                                                                         outbound SRAM in an idle
                                                                         cycle, 16 failures
==========================  ===========================================  ===========================

The second row shows that the bound alone would pass one gate held
open. The rules on each pin catch it.

11.13 Proof, random start and mutants of revision 3
---------------------------------------------------

The proof of the inbound slice now reads the port gates with a model of
the kit's ICG that passes every edge. ``make prove`` ended in PASS and
``make prove-bad`` in FAIL on incoming_not_ahead, 1 s each (formal/,
README, sections 2 and 4, which say what the open gate leaves out).
``make random-start`` passed its 32 runs (four reset runs at seeds 1 to
8, 8 distinct start states, 165 s on three cores).

Sign-off's run with ``--only lock,design,bench,coverage,mutants`` on
the RTL of 360b8b4 gave the figures below. The lock was not compared,
because the working tree had no copy of the lock beside it.

=============================  ==========================================
Figure                         Revision 3 RTL
=============================  ==========================================
bench runs passed              12 of 12 (17 of 17 items)
line coverage                  98.875% (1,230 of 1,244 lines)
branch coverage                97.386% (447 of 459 branches)
mutants caught, full draw      29 of 30, 2 more proved equivalent
mutants caught, control draw   19 of 20
survivors                      12 of the full draw, 91 of the control draw
=============================  ==========================================

Four mutants of the draw lie on the port gates or their enables. Three
were caught: 9 (write clock of inbound slice 1's low SRAM stuck at 0,
by credits), 18 (a term of outbound slice 0's read enable stuck at 0,
by lanes) and 94 (a term of inbound slice 2's drain stuck at 1, by
workload). Mutant 12 survived. It inverts the test pin of the read gate
of inbound slice 3, which holds that gate open in the functional mode.
The SRAM model then sees read clock edges with ``ren_in`` low and does
nothing on them, so no output of the SRAMs or of the block changes.
The bench checks the block at its ports and may not reach inside it,
so no bench run can catch the mutant. Its test is the port power
check, whose bad input port_read_open_ib3.sv makes the same change and
fails on that pair's read pins. Sign-off still counts the mutant as a
survivor, because it counts only the bench runs. Mutant 91 is the
survivor of earlier draws (section 10.6). The whole runs of release 3.0
(make signoff in a clean checkout of ac90d76) and release 3.1 (the same
in a clean checkout of 4d794fa) gave the same mutant figures: 29 of 30
caught with 2 proved equivalent, 19 of 20 control mutants caught, and
survivors 12 and 91 with the same changes. Line and branch coverage
were 98.875% and 97.386% in release 3.0, and 98.869% (1,224 of 1,238
lines) and 97.386% (447 of 459 branches) in release 3.1.

11.14 Port gates: weaknesses and what is not checked
----------------------------------------------------

The points below stand.

- The fault copies change every gate of a kind at once. A fault in one
  slice's gate alone is covered by runs that use that slice's buffer
  (errors uses all eight outbound slices, credits the inbound slices
  that it stalls).
- Each fault run is judged by its first error alone.
- The power figures cover the workload run only, which reads no hold
  buffer and writes no inbound one. The read ports and the inbound
  write ports are checked for edges only in a run where they stay
  idle, and the bound rests on that property of the run.
- The figures cover the whole run, power-up, training and drain
  included, not the steady window alone.
- The probe reads each enable at the clock edge in the same time step,
  before the registers behind the edge load. A simulator that ordered
  these otherwise would show rising edges in idle cycles.
- The runs are on the RTL without delays. The gate's timing (the
  enable's setup and hold at its latch) and the clock tree below it
  are matters of the layout and are not checked here. So is any run
  on the netlist.
- The gates with scan_en high, which must be open in the shift mode,
  are not simulated by these checks.
- The proof holds the gates open.

11.15 Hold delay cells kept by need
-----------------------------------

The route stages repair hold with both corners loaded, where port hold
at FF reads about 28 ps too good, so they leave more hold delay cells
than any check needs. The ECO stage therefore keeps a hold delay cell
only where a hold check of some mode and corner needs it. Its sessions
after the FF hold repairs run one scene (mode and corner) each, as
sign-off times them, in the order of the table.

===========  ============  ====================================================
Session      Scenes        Action
===========  ============  ====================================================
delays       all six       writes each hold delay cell's delay at each load and
                           the hold slack of every end in its fan-out
trim         FF shift      removes or downsizes the cells one at a time on the
                           bound below, then its own timer reads all changes,
                           and the changed nets are routed and extracted
recheck      all six       reads the slack of the changed cells' ends on the
                           new routes, and lists SS setup paths under 5 ps
restore      FF shift      undoes each change with an end under 2 ps in any
                           scene, and routes again the listed setup nets
mend         SS func       repairs slew and capacitance, then resizes the data
                           cells of func paths under 5 ps of setup (sizing
                           alone, no buffers, moves or SLVT), and routes them,
                           in up to four rounds until func SS setup is at least
                           2 ps
setup, hold  SS, FF        the setup give-back and FF hold repair of func, then
                           of shift, as before the trim
check        all six       setup and hold slack of both modes
===========  ============  ====================================================

The trim takes the cells in order of their FF delay, smallest first. A
cell is removed, or else replaced by the smallest delay cell that fits,
only if every end in its fan-out keeps 5 ps of hold slack in all six
scenes after that end's slack is lowered by the delay given back. An
accepted change lowers its ends' slack in every scene, so the cells of
one chain share the chain's slack and are never judged all at once
(design review, item R3-3). The delay given back is the cell's delay
over the arrival at its driver, an upper bound, because the new wire
has a delay of its own. The 5 ps margin covers the driver's changed
load and the new wire, which the bound leaves out. The 2 ps floor of
the put-back stays above zero because sign-off's extraction reads
within a few ps of the stage's. The shift mode's hold checks at the
functional inputs and D pins stand for capture, which no mode times, so
they count like every other check.

The faults below were found on the first layouts of revisions 3 and
3.1 and are handled by the sessions.

1. After the trim's routing of 5,426 changed nets, func SS setup read
   -205.5 ps. The put-back
   routes the nets of every SS setup path under 5 ps again, which left
   one port path (fab_out_data[520]) at -37.6 ps on a longer port wire.
   The mend session was added for it. Sizing alone, one flop given an
   LVT cell, brought SS setup to +2.0 ps.
2. Sign-off's electrical check then failed at SS: 34 pins over the
   320 ps slew limit and the output of rebuffer6472 at 29.58 fF against
   23.04 fF, from drivers that had taken over the wire and loads behind
   removed delay cells. The mend session now repairs slew and
   capacitance before it resizes. Its larger cells shorten paths, and
   func FF hold fell from 2.6 to 0.2 ps, so the setup and FF hold
   sessions of both modes run once more after it.
3. On the first layout of revision 3.1 one mend left -77.2 ps on a
   reset path whose net the incremental router had taken round the
   congestion while it routed the mend's changes (57 um for a distance
   of 12 um), with neither of its cells changed. The mend therefore
   repeats until func SS setup reaches 2 ps, at most four times, and
   sizes every path under 5 ps (run record "Layout route-15",
   section 2).

The table gives the stage's figures on route-15 (``make eco`` in the
release 3.1 build, a clean checkout of 4d794fa, stage log). The trim
refused removals in every scene, most in the shift mode at FF (5,441
refusals) and least in func at SS (514). A cell can be refused by
several scenes.

=====================================  ===================================
Figure                                 Route-15
=====================================  ===================================
hold delay cells before the trim       9,849, with 9,901 ends in their
                                       fan-out
changes of the trim                    3,083 removed, 581 made smaller,
                                       1 undone by its own timer
nets routed after the trim             3,595, 0 router violations
least hold slack after routing         2.0 ps (func FF), 2.5 (shift TT),
                                       4.4 (shift FF), no end under 2 ps.
                                       func SS setup -82.9 ps
put-back                               no cell put back or given its size
                                       back, 20 SS setup nets routed
                                       again, func SS setup -26.7 ps
mend                                   round 1 at 3 ends under 5 ps, 65
                                       cells resized or added, -53.6 ps;
                                       round 2, 5 cells, +4.9 ps
hold repair after the mend             func FF hold -3.3 ps at 14 ends
                                       under 4 ps, 14 delay cells added,
                                       4.0 ps
hold delay cells at the end            6,780 (cell census)
=====================================  ===================================

The cell census of the ECO stage counts the hold delay cells by class,
by the port that a chain stands on and the ends in its fan-out. The
table gives route-15's classes before and after the trim from the
stage log, and at the end of the stage from the census.

==========================  ==========  ==========  ==========
Class                       Before      After trim  End
==========================  ==========  ==========  ==========
Fabric inputs               2,072       2,058       2,064
Scan inputs                 678         155         155
lnk_rx capture registers    2,316       2,046       2,046
SRAM inputs                 2,396       1,751       1,759
Other                       2,387       756         756
Total                       9,849       6,766       6,780
==========================  ==========  ==========  ==========

The check sessions at the end of the stage read the least slack below,
in ps. The figures before the trim are those of the trim's own scene
sessions.

===============  =============  =============  =============
Scene            SS             TT             FF
===============  =============  =============  =============
func, before     5.3 / 12.6     92.5 / 8.5     139.6 / 4.0
func, end        4.9 / 12.6     92.6 / 8.5     139.7 / 4.0
shift, before    226.1 / 12.6   294.3 / 4.6    317.2 / 4.0
shift, end       226.0 / 12.6   294.3 / 2.5    317.0 / 4.0
===============  =============  =============  =============

Each figure is setup / hold. Sign-off's slack check of route-15 is
given in section 11.17.

``make eco-hold-bad`` is the bad input. It copies the database before
the trim and runs the trim with each cell judged on its own slack
(HOLD_TRIM_ALONE=1), so that every cell of a chain can go, then the
rechecks and the stage's later sessions. It fails unless the first
recheck finds hold misses, the put-back changes cells and the second
recheck finds none.

On route-14 (``make eco-hold-bad`` at commit ac90d76) the trim judged
alone removed 6,411 cells and made 2,337 smaller. The first recheck
read -59.8 ps of hold at func SS, -40.1 ps at func FF and -49.6 ps at
shift SS, with 1,807 ends under 2 ps, 7,560 misses counted over the
six scenes.
The put-back undid 5,173 changes (3,784 cells put back and 1,389 given
their size back) and left shift FF hold at 1.5 ps. The FF hold repairs
after the mend added 27 delay cells in func and 267 in shift, and the
second recheck found no end under 2 ps, so the target passed. The
put-back alone therefore did not clear this input's misses. On a copy
of route-13, before the later sessions were added, the same input left
one end at 1.98 ps and the target failed.

The points below stand.

- The bound decides which cells stay. A kept cell is one whose removal
  the bound refused in some scene, which need not mean that the removal
  would have failed that scene after routing.
- The put-back runs once. It does not see a driver's load that a
  removal on a sibling net changed.
- The cells added by the hold repair after the mend are not trimmed
  again.
- The stage's figures come from its own timer and extraction. Sign-off's
  slack and electrical checks read the result separately (section
  11.17).

11.16 Clock report of route-15
------------------------------

``make check-clocks THREADS=2`` in the release 3.1 build (``make
signoff`` in a clean checkout of 4d794fa) read the routed database of
route-15's ECO stage with its SPEF and the final netlist, and passed
with every target met. The table gives its figures.

=================================  ======================  ======================  ==============
Figure                             SS                      FF                      Limit
=================================  ======================  ======================  ==============
core_clk insertion, mean           325.5 ps                223.3 ps
core_clk insertion, latest pin     346.9 ps                235.8 ps                380 ps at SS
core_clk skew, all pins            43.9 ps                 28.1 ps                 60 ps
core_clk skew, worst region        39.2 ps (ungated)       23.3 ps (rx_lane 2)     60 ps
falling-edge registers, range      328.5 to 337.4 ps       222.1 to 231.0 ps       in all pins
falling-edge registers, skew       8.9 ps                  8.8 ps                  in all pins
SRAM clock pins, range             322.3 to 338.9 ps       218.3 to 230.9 ps       in all pins
SRAM clock pins, skew              16.6 ps                 12.5 ps                 in all pins
rx_clk insertion at capture        175.4 ps, mean 173.1    114.8 ps, mean 112.8    185 ps at SS
rx_clk skew at capture             5.8 ps                  5.8 ps                  60 ps
regional gate enable setup slack   58.7 ps                 313.0 ps                0 ps
regional gate enable hold slack    112.3 ps                55.7 ps                 0 ps
port gate enable setup slack       48.7 ps                 332.5 ps                0 ps
port gate enable hold slack        175.5 ps                85.2 ps                 0 ps
lnk_tx change after tx_clk rise    210.1 to 314.5 ps       250.3 to 318.2 ps       200 to 340 ps
regional gates with copies         32 regions, 437 gates                           at least 16
gated share                        87.7%                                           at least 85%
enable logic depth                 0 cells                                         at most 2
=================================  ======================  ======================  ==============

The gated share is 12,328 of 14,065 core_clk flops. The 32 port gates
are not counted among the 437 gates. The 14,129 core_clk pins are the
14,065 flops and the 64 SRAM clock pins, which the report counts in the
region of the regional gate above their port gate. The least port gate
setup slack at SS is at the read gate of outbound slice 2.

The lnk_tx window is judged from the report's own lnk_tx slack, 5.5 ps
(setup) and 2.1 ps (hold) at SS and 1.8 and 42.3 ps at FF. Before the
ECO stage's last sessions moved 97 lnk_tx port buffers from SLVT to LVT
(irlc Integration Notes, section 4.1), the same check on that database
failed at SS with a change from 207.0 ps and -1.0 ps of hold slack,
while sign-off's slack check read +9.5 ps there (run record "Layout
route-15", section 3).

In the clock stage of route-14 a lone lockup latch of receive lane 7,
235 um from its group, had joined that group and drawn its tree out,
and the slowest unpadded branch was 443.5 ps at SS. A small group that
far from every larger group now keeps a gate copy of its own (irlc
Integration Notes, section 4.1). On route-15 the slowest unpadded
branch was 425.6 ps (ungated_band_6), and the padded branch means 371.9
to 388.2 ps at SS (clock stage log of the release 3.1 build), against
370.0 to 386.8 ps in route-14.

``make check-clocks-bad`` passed on route-14's reports, each fault
named. CI runs it in its clock-check step, after its own route and ECO
steps.

11.17 Sign-off goals and faults of revision 3
---------------------------------------------

The sign-off configuration holds the targets of revision 3 as goals,
beside the bench's throughput, latency and change figures. The table
lists them.

===========================  ==========================================  =============
Figure                       Value                                       Limit
===========================  ==========================================  =============
power_mw                     power at TT on the workload run             at most 320
standard_cell_power_mw       power_mw less macro_power_mw                at most 130.8
cell_area_um2                standard cell area                          at most 14,742
===========================  ==========================================  =============

The limits are route-13's standard cell power (130.8 mW) and cell area
(14,742 um2). The faults check applies two patches to copies of the
project, the read gates and the write gates of the SRAM ports held
closed, and each copy must fail the bench.

The whole run of release 3.1 (``make signoff`` in a clean checkout of
4d794fa, route-15) passed all 10 goals and both faults among its 29
checks. The table gives the results of the checks that bear on the
goals, with route-14's figures from the whole run of release 3.0 in
brackets where they differ.

===========  ==================  ==================================================
Check        Result              Figures
===========  ==================  ==================================================
placement    passed, 4 of 4      105,051 placed cells (102,501), utilization
                                 68.9% (68.7%)
electrical   passed, 13 of 13    worst slew 304.9 ps (309.4) against 320 ps,
                                 worst capacitance 15.39 fF (16.41) against
                                 23.04 fF
slack        passed, 42 of 42    least setup 5.7 ps (6.3), lnk_tx at FF. Least
                                 hold 1.3 ps at shift FF from lnk_rx_data[378]
                                 (1.6 ps at func FF from fab_in_data[556]), and
                                 3.0 ps at func FF. The shift mode has 209.7 ps
                                 setup at SS (220.0)
power        passed, 5 of 5      225.4 mW at TT (225.6), standard cells 128.8 mW
                                 (129.1)
goals        passed, 10 of 10    power_mw 225.399 (225.635),
                                 standard_cell_power_mw 128.839 (129.075),
                                 cell_area_um2 14,531.9 (14,463.4) and
                                 die_area_um2 35,432 met, and the six bench
                                 figures of section 5
faults       passed, 2 of 2      read and write port gates held closed each
                                 failed the bench's changes run (35 errors)
===========  ==================  ==================================================

The bench figures are measured only in a whole run. A run with
``--only`` that names goals without bench fails the goals check on
them, as ``signoff run signoff/irlc.toml --only
slack,electrical,power,placement,goals,faults`` on route-14 at commit
ac90d76 did, with the four layout goals met. The least hold slack of
sign-off on route-15, 1.3 ps at shift FF and 3.0 ps at func FF, lies
under the ECO stage's own 4.0 ps, since sign-off extracts the wires
itself.

11.18 Policy under a replay and bus interface in reset
------------------------------------------------------

The runs policy_replay, bus_late_clock, bus_late_reset and bus_stopped
and the cases that end the runs policy and resets (section 4) were seen
to fail on the RTL of commit 6e9008a, which has two faults. Its policy
starts no change while any open channel has a flit waiting behind a
replay, a condition that specification section 8 does not give, and
its core side takes an access from the bus interface's request while
the bus interface is still in reset. The same bench passed on the RTL
of commit 9a7f9f8. The table gives sign-off's bench check, ``signoff
run signoff/irlc.toml --only design,bench``, on both, with the bench of
commit ae237a2 copied beside the older RTL. The lock check had no
shared lock to compare with in the working copy and gave N/A. Its
locked files (model/, macros/ and signoff/irlc.limits.toml) were
compared with the lock by hand and are equal.

==========  =======================  ==============================================
Run         RTL of 6e9008a           RTL of 9a7f9f8
==========  =======================  ==============================================
policy      BENCH FAIL, 2 errors:    BENCH PASS. 24 flits of channel 2 waiting,
            ``FORCE_CLOSE of         ``fab_in_open[5]`` fell 56 cycles after the
            channel 5 started no     FORCE_CLOSE write began and 46 before it
            change within 1000       ended, CLOSE reached the mirror 31 cycles
            cycles, with 24 flits    after the fall (bound 60), and the alarm's
            of channel 2 waiting``,  move 53 cycles after the alarm rose (bound
            and the same for         99)
            alarm 0
resets      BENCH FAIL, 3 errors:    BENCH PASS
            WINDOW reads 0 after
            each of the three cases
            from a request left
            high
other ten   BENCH PASS               BENCH PASS
==========  =======================  ==============================================

In the event-driven simulator, at seed 1, policy_replay failed the same
two checks on the RTL of 6e9008a, no change in 1,000 cycles with 32
flits waiting, and passed on the RTL of 9a7f9f8, where the channel
closed 71 cycles after the write began and the alarm's move reached
the mirror 51 cycles after the alarm rose. bus_late_clock,
bus_late_reset and bus_stopped each failed on the RTL of 6e9008a on
their case from a request left high and passed on the RTL of 9a7f9f8.
The power-up cases from a random start are given in section 11.10.

Sign-off's bench starts the block from zeros, so it reaches the fault
of the bus interface only through the cases from a request left high.
From an all-ones start (``--two-state=1 --two-state-module irlc``),
which sign-off's netlist simulation also uses, the power-up cases of
bus_late_clock and bus_stopped failed on the RTL of 6e9008a and that of
bus_late_reset passed. In that case apb_clk first rises before
apb_rst_n falls, and the cause was not traced further.

12 Equivalence checking
=======================

Equivalence checking proves each netlist equal to the RTL. The SRAMs
are black boxes in both designs and are compared at their pins. Only a
proof passes. No answer within the budget, a time-out or a refused
input fails the target. The targets and their scripts are listed in
Tools, section 2.

The synthesized netlist and the placed netlist (the placement stage's
database, before the clock stage) are proved against the RTL one way.
Every power-up state of the netlist must act as some power-up state of
the RTL, for every input sequence, and registers need not pair one to
one. No reset is named, so the proof also covers a netlist that starts
without one. The reference holds 33 case selections whose value for no
matching case is unknown, and the netlist must agree whatever that
value is.

The routed and final netlists are proved in two steps. The first is
the proof of the placed netlist against the RTL above. The second
proves the routed or final netlist against the placed netlist register
by register: every flop, lockup latch and clock gate pairs with its
namesake, and each copy of a regional gate that the clock stage makes
pairs with the gate whose clock, enable and test enable it takes
through buffers. The two proofs together take the routed or final
netlist to the RTL. The second step takes each copy to power up like
its gate. An ICG's latch is open while its clock is low, so a copy and
its gate hold the same enable from the first low phase of core_clk, and
rst_n lasts at least 8 core_clk cycles with the clock running
(specification, section 4.2). ``equiv-route`` proves the netlist of
the routed database, the last one that CI builds, and runs both steps.

The table lists the proofs.

===================  =============================  ==========================================
Target               Netlist and golden             Held or removed before the proof
===================  =============================  ==========================================
``equiv-synth``      synthesized netlist, RTL       nothing
``equiv-place``      written from the placed        scan_en held at 0, scan_out removed from
                     database, RTL                  both designs, fill and tap cells removed
``equiv-route``      ``equiv-place``, then the      as ``equiv-place``, in both steps
                     routed database's netlist
                     against the placed netlist
``equiv-final``      ``equiv-place``, then the      as ``equiv-place``, in both steps
                     final netlist against the
                     placed netlist
===================  =============================  ==========================================

Fill and tap cells are removed by name, and the copy is refused if any
removed instance has a connection. The synthesis run also writes its
inner stages, which guide the search and are not trusted by it. The
netlist of a run with the stages was identical, byte for byte, to the
netlist of the same RTL without them. The layout proofs take no
guidance. Each proof runs on four threads with a budget of 600 s.

12.1 Results
------------

A proof of the routed netlist against the RTL in one step gives no
answer once the regional gates are copied by place, because each copy
holds a latch of its own that the search cannot relate to the golden's
gate (run record "Regional gates copied by place, and the layout
route-10", section 6), so the layout is proved in two steps. CI runs
``equiv-route`` on every landing and ``make signoff`` runs
``equiv-final``. The table gives the proofs of route-15 in the release
3.1 build (``make signoff`` in a clean checkout of 4d794fa).

=================  ==========================================  ======================  ======================
Target             Netlist and golden                          Result                  Proof time
=================  ==========================================  ======================  ======================
``equiv-synth``    synthesized netlist against rtl/            not run                 not run
``equiv-place``    placed database against rtl/                proved, in equiv-final  88 s
``equiv-route``    routed netlist against the placed netlist   not run in the release  not run
                                                               build, CI runs it
``equiv-final``    final netlist against the placed netlist    proved                  3 s
=================  ==========================================  ======================  ======================

On route-13, ``make equiv-route`` ran in CI on a fresh clone of
3e5f121 and proved the placed netlist against rtl/ in 55 s and the
routed netlist against the placed one in 3 s. ``equiv-synth`` was run
on neither layout.

Each pass states what it lets off. The synthesized netlist's pass lets
off glitches on clocks and resets and names 32 boxes compared at their
pins. The layout passes add scan_en held at 0, and the second step adds
that copies of a clock gate power up alike.

12.2 Failing runs on bad inputs
-------------------------------

Each proof was seen to fail on the bad inputs below. A changed gate is
made by the ``-bad`` targets, which change the first two-input AND
cell of the regular Vt (AND2x2) in the netlist into an OR and pass only
when the proof finds a difference. A stale netlist is one built from
the RTL before the monitor's counts moved onto the slice gates, checked
against the RTL after it, which moves 512 monitor flops onto the slice
gates. In the second step of the layout proofs, where copies pair by
their inputs rather than by name, a difference ends as no answer whose
reason names the register that differs and whether its data or its
clock differs; the ``-bad`` targets of that step pass only on that
reason, for the data or the clock as each expects.

=========================  ===========================================  ============================================
Target                     Bad input                                    Result
=========================  ===========================================  ============================================
``equiv-synth-bad``        synthesized netlist, one AND made an OR      difference found, the changed gate named as
                                                                        the suspect
``equiv-synth``            stale synthesized netlist                    no answer, failed
``equiv-route``            stale routed netlist                         no answer, failed
``equiv-final``            stale final netlist                          no answer, failed
``equiv-place-bad``        placed netlist, one AND made an OR           difference found
``equiv-route-bad``        routed netlist, one AND made an OR, against  no answer, the data of the changed register
(two steps)                its placed netlist                           named as different
``equiv-final-bad``        final netlist, the same change               the same
(two steps)
``equiv-route-copy-bad``   routed netlist with the copy                 no answer, the clock of a register below the
                           g_ch_0__u_cg_ib_u_icg_copy_1 on the enable   copy named as different
                           of channel 1's inbound gate
=========================  ===========================================  ============================================

A real difference can therefore end without an answer rather than
with a trace. CI runs ``equiv-route-bad`` and ``equiv-route-copy-bad``
on every landing.

12.3 Weaknesses and what is not checked
---------------------------------------

The points below stand.

- Glitches on clocks and resets and the crossings between core_clk,
  rx_clk and apb_clk are not checked, because a proof with several
  clocks has to leave that rule off. The clock muxes and gates are
  compared as cells.
- The layout proofs hold scan_en at 0. The shift path, the chain order
  and scan_out are not proved.
- The SRAMs are compared at their pins only.
- No proof was run on a netlist with a rising-edge flop in place of a
  falling-edge lnk_tx output register, so whether the proofs tell the
  two edges apart has not been seen. The clock stage sets every lnk_tx
  output register to the falling-edge cell it is given, and no check
  of the project fails a rising-edge cell there (irlc Design Review,
  item TX-8).
- A proof that finds no answer gives no trace, so a real difference
  can take the whole budget to show, and the stale netlists named no
  suspect or a wrong one.
- The changed gate of the ``-bad`` targets is the first AND2x2 in the
  netlist's order, which differs between netlists. A netlist whose
  first such gate were redundant would fail that target.

12.4 Sign-off's equivalence checks
----------------------------------

Sign-off's own checks prove the final netlist equal to a synthesis of
rtl/ that serves only as their reference (check equiv), and match the
final netlist with rtl/ by proof, and over random cycles where the
proof is incomplete (check rtl). Both compare with scan_en at 0 and
without scan_out. An undecided proof is a failure. The receive lanes'
syndrome registers (I2) are wide XOR trees, and their next states have
been left undecided by the equiv check against a synthesis that built
those trees apart from the layout's netlist (run record "Logic ECO of
the quiet time and the count edge, logic-01", section 3), and rested on
random cycles in the rtl check. The table gives both checks in the
whole run of route-15 (release 3.1).

=========  ===========================================================
Check      Result in the whole run of route-15
=========  ===========================================================
equiv      passed, 6 of 6 items, 552 s. 2,188 of 2,188 outputs and
           19,805 of 19,805 registers' next states proved, none
           undecided
rtl        passed, 7 of 7 items, 3,453 s. 19,540 of 19,782 registers'
           next states proved, compare points on random cycles 242 of
           65,754 (g_ch[0].u_rx_lane.i2_syndrome[0] and 241 more), with
           0 differences in 64 random runs of 20,000 cycles
=========  ===========================================================

13 Scan chains and shift simulation
===================================

Placement stitches every scan flop onto one of 16 chains after global
placement and writes the chain file that the shift simulation reads
(``scan_chains.txt`` in the flow's build folder). A chain is ordered by
clock region, the net that clocks a flop at stitching: the gated net of
one of the 32 regional gates, the ungated core_clk tree, the rx_clk tree
or the apb_clk tree, 35 regions in all. Chain k takes scan_in[k] through
a port buffer and drives scan_out[k] through the port buffer that held
the tie, with the chains taken from west to east by the mean x of their
flops. Every link runs from a QN to the next SI, so each link inverts.

The rx_clk flops form chains of their own, five of the 16 by their share
of the flops. Each fills a vertical strip of the rx_clk flops, climbing
the west half of the strip and coming down the east half in bands of
1.62 um that it crosses in alternate directions. The other 11 chains
take the gated regions and the 42 apb_clk flops whole. A search over the
region sizes finds the fewest groups that each fit one chain, ten here.
Each group, from the south, opens with the southernmost free region of
its largest size and takes for every other place the free region of
that size nearest to its centre. Ungated flops fill every chain up to an
equal length, and the eleventh chain holds ungated flops alone. A chain
opens with its ungated flops of the band, passes its regions from south
to north and closes with its ungated flops above the band. Each run is
walked from the flop nearest to where the last one ended and ends on its
flop nearest to the next run.

Every chain ends on an ungated core_clk flop of the south band, the
free one nearest to its scan_out pin, and starts on the free one
nearest to its scan_in pin or on a run of falling-edge flops ahead of
it. The band flops are taken out before the chains are drawn. scan_in and scan_out are timed from the
mean core_clk arrival in both modes, and the band's branch of the tree
is padded to that mean. A flop behind a regional gate, or an rx_clk flop
on its test mux, can sit tens of picoseconds off the mean in one mode
and not in the other, and hold repair in the shift mode then put more
delay on its scan_in path than the functional budget holds. End flops
exclude the gates' enable flops, which the clock stage moves, the link
port registers and the flops of a synchronizer (an instance of
irlc_sync, whose flops are named ``*sync.stage_q*``), and must lie 2 um
or more below the band's top edge.

Since every chain ends in the ungated region, each run of another region
costs two region changes, one in and one out, and consecutive runs share
one. The least count is then the runs of other regions plus the chains
that hold one. With 33 such regions, the rx_clk flops split over at
least five chains by the 10% length rule, and at most one chain of
ungated flops alone, that is 38 runs on 15 chains, or 53 changes.

The 1,104 lnk_tx port registers are falling-edge flops (SDFL), and form
one run a clock region, nine in all. Each run stands at the head of its
own chain, taken by the longest runs first from the shortest chains
left, so that it takes its bits from the scan_in port buffer and stands
ahead of every rising-edge flop. A falling-edge flop behind a
rising-edge one would take the bit that the rising edge had just
launched, and the chain would be one bit short. Each run ends on the
rising-edge flop of its own region nearest to it, over a link that is
timed over half a cycle in the functional mode, and the chain goes on
to its ungated flop of the band. The runs add the changes of region
that bring the count to 61 lockup latches in run swap-01.

Each link that passes from one region to another gets a lockup latch
(``scan_lockup_<chain>_<position>``, DLLx1) beside the capturing flop.
Its D takes the launching flop's QN, its Q drives the capturing SI, and
its clock pin joins the launching flop's clock net at stitching, so the
clock stage builds the launching region's tree over it. The latch is
open while that clock is low, so the capturing flop takes the bit half
a shift period after it was launched, whatever the arrivals of the two
trees. The chain's length in flops, and so its shift, is unchanged.
The latches at the heads of the rx_clk chains start the only paths from
core_clk to rx_clk, which the functional constraints bound by one core
period, as they bound the other direction.

The placement stage stops with an error when fewer than 32 flops may
end a chain, when a flop is on no chain or on two, when a chain holds a
link from rx_clk to apb_clk or back, when the regions fit no 11 chains,
or when a chain strays more than 10% from the mean length.

scan_en reaches the SE pins of every scan flop and the test pins of the
32 regional gates. Placement first removes the buffers that
timing-driven placement put on the net, then builds a tree from the
pins up. Each buffer drives a compact group of loads, split at the
median of the longer side, and stands at the group's centre. The
tree's cells and nets are kept from repair, which would otherwise take
the buffers out and rebuild the net as long chains of buffers.

The tree groups the test pin of each regional gate and the SE pin of
its enable flop at the median of the gate's sinks, where placement
expects the clock stage to put them. Any wire of the tree from a buffer
to a load farther than 40 um gets BUFx12f repeaters at equal steps,
because the upper levels span most of the die's height. The clock stage
then splits each region by place over copies of its gate (specification
section 9) and moves each gate with its enable flop to the median of
its largest group. The test pins of the gates and their copies, and the
SE pins of the enable flops, move to the last net of the tree nearest
to them, since the gate's own net would reach across its region.

13.1 Shift simulation
---------------------

``make scan-shift`` writes the placed netlist and runs
``scripts/scan_shift.py`` on it, and ``make scan-shift-final`` does the
same on the netlist of the routed database, from which the final views
are written. The script builds the cell models from the slow Liberty
files of the three Vts, wraps each clock gate of the netlist round a
latch model of its own, since Liberty gives the gates no function, and
takes the SRAM model of the testbench. Verilator runs the netlist two-state
from a random start, with core_clk at 100 MHz, scan_mode high, rx_clk
and apb_clk low and both resets released.

The lockup latches are DLLx1 cells, whose model comes from the latch
group of their Liberty like that of every other cell. The clock gate
model delays its gated clock by a set skew, and every other regional
gate, in the order of the gates' names, is made 100 ps late
(``SCAN_GATE_SKEW``), with all of its copies by place. A flop behind a late gate then samples its SI
100 ps after a flop of an early region has launched. Without a lockup
latch such a link would take the new bit, and the chain would lose one
flop. With the latch, the bit waits for the low phase of the launching
clock. The cell models have no delay, so every link within one region,
and every link between two regions that are both late or both early,
shifts as at zero skew. Links between two copies of one gate are
therefore simulated at zero skew, and only the shift mode's hold
checks in sign-off cover the skew between copies.

Before the simulation the script reads the netlist and follows every SI
back through buffers and inverters, with an even count of inversions,
to the QN that the chain file puts ahead of it, and scan_out back to the
last flop. Where the chain file lists a lockup latch, the SI must come
from that latch, the latch must be a DLL cell (open while its clock is
low), its D must come from the launching QN, and its clock must come
through the tree's buffers from the same regional gate (or a copy of it), test mux or
port as the launching flop's. The chain file must list a latch at each
change of region and nowhere else, and the netlist must hold no latch
that the file does not list. The script also fails a falling-edge flop
that follows a rising-edge one in a chain, and was seen to fail on a
chain file with a rising-edge flop moved ahead of a run. No make target
runs that bad input. A chain that fails these checks fails the run,
even when it shifts.

Each chain gets its own pseudo-random stream. The bench changes
scan_in a quarter period after the falling edge of core_clk, so that a
falling-edge flop at a chain's head takes it at the next falling edge.
Every bit must come out
of scan_out after as many edges as the chain has flops, inverted when
the chain's length is odd. After the chains are loaded, one edge is
given with scan_en low, and the bits that stood in the chain at that
edge are not compared. At least a tenth of them must differ from a
shift, which shows that a flop takes D and not SI while scan_en is low.
Shifting then resumes and must match again. The script fails when a
chain fails or is not reported, and on a missing file, an unparsed line
of the chain file or of the simulation's report, or a failed build.

The hand-off views carry a scan chain description, irlc.scan, named by
``SCAN_DESCRIPTION`` (by default in the views folder of the flow's
build). It gives the scan enable and mode ports and, for each chain,
its scan_in and scan_out bits, its length and its elements from scan_in
to scan_out, each a flop or a lockup latch with its clock domain. With
``--description`` the script traces every chain in the netlist itself,
from scan_out back through QN, SI and the lockup latches' D to a
scan_in bit, and compares the order, kind and clock domain of every
element, the head, the length and the two ports with the description.
A flop's clock domain is that of the chain file, and a latch's that of
the flop that launches into it. A difference, a chain missing from the
description or one that the netlist lacks, an unparsed line and a
missing file each fail the run. ``make scan-shift-final`` always gives
the description, so the routed shift fails while it is missing. ``make
scan-shift`` reads one only when ``SCAN_PLACE_DESCRIPTION`` names it.

The simulation is two-state. A broken link or an unknown value at
scan_out shows as a wrong bit against the pseudo-random stream, not as
an X, and a link that happens to carry the right bit passes.

Two bad copies must each fail on one chain alone. ``make
scan-shift-broken`` connects the SI of the flop in the middle of chain 5
to the QN of the flop two places before it, so that one flop drops out
of the chain. ``make scan-shift-lockup-bad`` puts a buffer in place of
the first lockup latch of chain 0 that leads from an early region to a
late one. ``make scan-shift-description-bad`` swaps the middle element
of the chain at scan_out[5] in a copy of the description with the one
after it, and must fail on that chain's description alone. It compares
the links and the description and runs no simulation.

13.2 Results
------------

The table gives the chains of route-15 from its chain file and the
scan description of its views in the release 3.1 build (a clean
checkout of 4d794fa). Nine of them open on a falling-edge run ahead of
the regions that the table gives, and the changes count the one after
that run.

=====================  ========  ======================  ======================================
Chains                 Count     Flops a chain           Regions and changes
=====================  ========  ======================  ======================================
core_clk and apb_clk   10        1,180 to 1,318          three or four gated regions, in one
                                                         chain with the apb_clk run, and 4 to
                                                         6 changes
core_clk, ungated      1         1,180                   no change
rx_clk                 5         1,244 or 1,245          a band flop of core_clk at each end,
                                                         3 changes
all                    16        19,627 in all           61 changes, each
                                                         with a lockup latch
=====================  ========  ======================  ======================================

The table gives the scan_en tree of route-15 and the shift runs on its
netlists, each with 16 of the 32 regional gates 100 ps late. The late
set is every other clock gate by name, so it also holds the 16 read
port gates, which clock no scan flop, and the log counts all 32 late
gates as regional gates.

===================================  ======================================================
Figure or run                        route-15
===================================  ======================================================
scan_en tree, buffers and depth      1,206 buffers, depth 14, on the ECO stage's database
scan_en worst slew at SS, extracted  not measured. The shift netlist step reads 94.8 ps on
                                     estimated wires
``make scan-shift`` (placed)         16 of 16 chains pass, links of 16 of 16 chains match
                                     with 61 lockup latches (working build of route-15,
                                     same inputs as the release build)
``make scan-shift-final`` (routed)   16 of 16 chains pass, 559 to 702 captured bits a
                                     chain differ from a shift, links of 16 of 16 chains
                                     match with 61 lockup latches, 16 of 16 chains match
                                     the description (release 3.1 build)
===================================  ======================================================

The bad copies were seen to fail as the table gives, each on its chain
alone, so that each target passed.

======================================  ==============================  ==============================================
Run                                     Netlist                         Result
======================================  ==============================  ==============================================
``make scan-shift-broken``              placed, chain 5 link moved      chain 5 fails with wrong bits and in the link
                                                                        check, the other 15 pass
``make scan-shift-lockup-bad``          placed, the first lockup latch  chain 0 fails with wrong bits and in the link
                                        of chain 0 from an early to a   check, the other 15 pass
                                        late region made a buffer
``make scan-shift-description-bad``     placed and routed               the chain at scan_out[5] fails at the two
                                                                        swapped positions, the other 15 match
``make scan-shift-final`` without       routed                          failed, no scan chain description
a description
======================================  ==============================  ==============================================

13.3 Lockup latches and shift hold
----------------------------------

The shift hold stage repairs hold with both modes loaded, to 20 ps at
every end. The core_clk trees have the same arrivals in both modes, so
a link between two core_clk regions needs the same hold in both. The
run record "Scan chains by clock region, with lockup latches" gives
the cells of the stage by the pins that they feed.

13.4 Scan ports in the functional mode
--------------------------------------

The functional constraints time scan_in and scan_out over 8 core
periods with hold at the launch edge, since scan_en is low in that
mode. Over 7 periods the chain heads' FF hold delay did not fit their
SS setup (run record "One-corner ECO sessions and the closure layouts
route-08 and route-09"). The testbench fails any run in which scan_en
is not low at a rising core_clk edge, and the shift simulation shows
that SI is not taken while scan_en is low. On a copy of the testbench
with scan_en driven high, the workload run ended with ``BENCH FAIL``,
one error for each core_clk edge.

The early sign-off run on the placed DEF, in CI, checks the scan port
constraints with the others (exceptions, constrained and sdc), and
judges no slack. The table gives the worst scan port slacks of route-15
from the whole sign-off run of release 3.1, in ps, read from the
timer's table of endpoint slacks at each mode and corner of that run.

==========  ======  ======================  ======================  ======================  ======================
Mode        Corner  scan_in setup           scan_in hold            scan_out setup          scan_out hold
==========  ======  ======================  ======================  ======================  ======================
functional  SS      318.3                   92.9                    715.7                   129.8
functional  FF      423.0                   22.6                    819.8                   62.9
shift       SS      209.7                   101.5                   5,284.3                 121.1
shift       FF      316.8                   28.2                    5,386.0                 57.3
==========  ======  ======================  ======================  ======================  ======================

The setup paths of scan_in end at the SI pin of
g_ch[7].u_tx_lane.lnk_word[1] from scan_in[2], and the hold paths at
u_apb.group_data_q[189] from scan_in[5]. The least scan_out hold is at
scan_out[15] in every mode and corner. Route-14's figures were not
read.

The shift mode's hold repair runs on both corners at once, so it can
put more delay on a scan_in path than that mode needs, and the
functional setup of scan_in at SS then takes the excess.

13.5 Weaknesses and what is not checked
---------------------------------------

The points below stand.

- The shift mode's hold repair, run on both corners at once, can put
  more delay on the scan_in paths than that mode needs, at the cost of
  functional setup at SS. Keeping that repair off the scan_in paths and
  inserting only the delay measured at each corner in a session of its
  own was not tried.
- The simulation is two-state, and its only delay is the skew of the
  late gates. Unknown values and hold in the shift mode rest on timing
  analysis. A broken link shows as wrong bits, not as an X at
  scan_out. A four-state start of the chain contents was not tried.
- The check that no falling-edge flop follows a rising-edge one in a
  chain was seen to fail once on a bad chain file, and no make target
  runs that bad input.
- The description check compares the netlist's chains with the
  description of the views. Its clock domain of a flop is the chain
  file's, not one traced through the clock tree.
- Half of the regional gates are late in the simulation, and the rx_clk
  and apb_clk trees get no skew. The lockup latches between two early or
  two late regions, and those at the rx_clk and apb_clk trees, shift as
  at zero skew, so their hold rests on timing analysis alone.
- The capture check is judged over a chain as a whole. A tenth of
  differing bits shows that scan_en reaches the chain, not that every
  flop takes its D.
- The clock gate model is the project's own latch, not a kit model.
- A lockup latch stands beside the capturing flop, so a link between
  regions draws the launching region's tree to it, which lengthens
  that region's branch.
- The region order makes the scan links longer than strips of flops
  by place would.

14 Hand-off views
=================

``make views`` writes the views that chain integration receives, all
from the last routed stage (5_3_eco) and its SPEF, into the folder
``views`` of the flow's build folder. The table lists them.

=====================  ==========================================================
File                   Content
=====================  ==========================================================
irlc.gds               the final GDS of ``make final``, copied
irlc.lef               abstract: size, signal pins with layers and places, VDD
                       and VSS on M8 and M9, obstructions over every layer in use
irlc_MODE_KIT.lib      timing model at SS, TT and FF, in the functional (func)
                       and scan shift (shift) modes, with the mode's derates
                       and the asynchronous inputs' bound
irlc.v, irlc_logic.v   final netlist, with and without fill, decap and taps
irlc_KIT.spef          parasitics for each corner
irlc_func.sdc,         constraints of both modes, copied
irlc_shift.sdc
irlc.scan              scan chains traced through the routed database
=====================  ==========================================================

Each timing model is written in a session of its own with one corner
loaded, since the generated tx_clk takes the latency of every corner in
the session and a fast model would get the slow clock-to-output. The
model is written from a copy of the mode's constraints without
set_driving_cell, which the build makes in its own folder, because the
model counts the driver of a clock port into every arc. The kit's
extraction rules hold one corner, so the three SPEF files are copies of
the one extraction of the routed stage.

The router's model writer leaves the mode's derates out of the
clock-to-output and forwarded clock arcs, while its setup and hold arcs
hold them. Its file stays in the build's work folder, and
scripts/derate_views.py writes the hand-off model from it, with a
comment that says so. The generator reads the mode's set_timing_derate
lines and multiplies the delay tables of every late group by the late
derate (1.05) and those of every early group, the one with sdf_cond
"1'b1", by the early derate (0.95). A clock-to-output arc sums cell and
net delays, so where the two derates differed the generator would take
the more pessimistic one; in both modes they are equal. It then moves
every delay table and every setup and hold table 2 ps to the
pessimistic side, for the difference between the router's timer and
sign-off's (14.2), and rounds late values up and early values down to
0.01 ps. Transitions, pulse widths and clock tree paths are copied as
written. The SRAM's own derate (1.10 and 0.90) names a cell inside the
block and is not applied. A line of set_timing_derate that the generator
does not understand, a negative delay or a file without early or late
delay arcs ends it with an error.

The model writer also drops the bound of 680 ps that both modes set
with set_max_delay -ignore_clock_latency from rst_n, apb_rst_n and
droop_alarm[3:0] (irlc Integration Notes, section 1.2, X-5 and X-12), so its
setup arcs for these inputs are those of their first registers with
the clock latency counted. The session that writes the model therefore
records every set_max_delay from input ports alone as the constraints
are read, and after writing the model sets each such port to zero
input delay against one clock at a time, with the other clocks
asynchronous, and reads the worst setup slack of a rising and of a
falling input with the bound in force. In the timer the bound's
required time is the launch edge plus 680 ps less the register's setup
or recovery time, with no clock latency and no clock uncertainty, as
the path report of rst_n at func SS shows. An input delay d, a path
delay D and a setup time Su therefore meet it when d + D + Su <= 680
ps. A setup arc S against a clock of period T checks d + S <= T, which
is the same condition for every d when S = T - 680 + D + Su, that is T
less the bound's slack at d = 0. The generator sets
the first value of each such table (zero clock and data slew, as in the
session) to that figure plus the 2 ps margin. Along the data slew the
table keeps the writer's differences from the first value, and every
row of the clock slew takes the first row, because the bound leaves the
clock latency out and the rows vary only that. No value is lowered. A
setup table of a bounded input without a figure, a figure without a
table, a setup_falling arc on such an input, a table that is not indexed
by clock and data slew from 0, or a bound from ports that also has -to
or -through ends the generator with an error. The table gives the
arcs of the SS views as written by the generator, at zero slews.

=================  =====  ==========  =================  ===========  =========  ===========
Input              Edge   Clock       Before (360b8b4)   Bound slack  func SS    shift SS
=================  =====  ==========  =================  ===========  =========  ===========
rst_n              rise   core_clk    -193.57            597.14       84.87      9,404.87
rst_n              rise   rx_clk      -94.73             601.00       81.01      none
apb_rst_n          rise   apb_clk     -68.51             655.01       9,347.00   9,347.00
droop_alarm[0]     rise   core_clk    -156.65            557.30       124.70     9,444.70
droop_alarm[0]     fall   core_clk    -182.13            582.77       99.23      9,419.23
droop_alarm[3:1]   both   core_clk    -220.27 to         600.39 to    58.59 to   9,378.59 to
                                      -197.12            623.41       81.61      9,401.61
=================  =====  ==========  =================  ===========  =========  ===========

The column before is the func SS view that the generator of 360b8b4
writes from the same model (the writer's arc and the 2 ps margin), and
the bound slack is that of the func SS session, in ps. In the shift mode core_clk clocks every first
register, so rst_n has one arc, whose bound slack is that of the
core_clk synchronizer, and apb_rst_n is timed against core_clk, with the
period of 10,000 ps in both modes.

The scan file has a header that names the database, scan_en and
scan_mode, then one block a chain. A block opens with ``chain N head
scan_in[N] tail scan_out[N] length L`` and lists each element from
scan_in on, with its position, instance name (without the Verilog
escape), kind (flop or lockup) and the clock port that it belongs to in
the functional mode. A chain is followed from scan_in through buffers and
inverters to the next SI pin of a scan flop or D pin of a latch, and on
from that element's QN or Q. An element behind a test mux reaches both
core_clk and its own clock, and belongs to the latter.

14.1 Read-back checks
---------------------

``make views-check`` reads every view back in a fresh session of another
tool and compares it with facts that a session of the router takes from
the database (die, ports, directions, pin boxes, instance counts, scan
flops). Every difference is a miss, and a missing file or a tool that
fails ends the check with a failure. The table lists what is compared.

================  ==========  ========================================================
View              Read by     Compared with the database
================  ==========  ========================================================
LEF               KLayout     size, ports, pin layers and boxes to 1 nm, supply pins,
                              an obstruction on each of M1 to M9; directions are read
                              from the LEF text
GDS               KLayout     die area, a label for each port lying on a pin shape of
                              the port's layer and box
Liberty           OpenSTA     ports and directions, every port arc against the
                              database's with the mode's derates (below), none more
                              optimistic by over 0.01 ps, and the setup arcs of the
                              asynchronous inputs against their bound, none looser
                              by over 0.01 ps
netlists          Yosys       ports and directions, instance count, fill, decap and
                              taps only in irlc.v
scan file         Yosys       format, every scan flop once, and each chain element by
                              element against a second trace through irlc_logic.v
SPEF, SDC         checksum    each file equal to the stage's SPEF or the project's SDC
================  ==========  ========================================================

The timing check compares every port arc of each model with the routed
database at the model's corner and mode. The database side runs in
openroad, the timer that sign-off runs, on the final DEF with the kit's
LEFs, the SRAM's LEF and Liberty, the kit's Liberty at the corner and
the SPEF that the views ship. The model side runs in OpenSTA on the
model as it is, with no derate. Both sides read the mode's constraints
without set_driving_cell, port delays, path exceptions other than the
false paths, and the generated tx_clk, whose port is then timed as data
from core_clk. The database side keeps the mode's derates. Paths between
clocks are left out on both sides (set_clock_groups -asynchronous),
since each arc of a model is related to one clock.

For one clock at a time every data port is set to zero input or output
delay against it, and the worst setup (max) and hold (min) slack
through the port is read for a rising and for a falling transition at
the port. At an input these are the setup and hold arcs, at an output
the late clock-to-output arc (setup slack) and the early one (hold
slack). The margin of an arc is the database's slack less the model's,
which is the model's delay or check less the database's, so a negative
margin is an optimistic arc. An arc fails below -0.01 ps, which allows
for the Liberty values' rounding to 0.01 ps and for the single-precision
slacks that the timer reports, and for nothing else. A database arc
that the model lacks and a model arc without a database path are
misses too. Ports without a load (apb_penable and apb_pwdata[12] to
[15], whose bits the design does not use) are left out, since the timer
reads them as a slack of 0 with no path.

The setup arcs of the asynchronous inputs are compared with their bound
as well. Both sessions record each set_max_delay from input ports alone
as they read the constraints, set the clock uncertainty to 0, and read
the worst setup slack of each bounded input at zero input delay against
one clock at a time, for a rising and a falling input. The database
side first puts the bounds back, so that its slack is what the bound
leaves after the launch edge. The model holds no bound, so its slack
is the period less the setup arc. A model slack above the bound's by
over 0.01 ps is a setup arc looser than the constraints, and a miss,
as is an arc on one side only. Missing figures, or a different number
of bounded inputs on the two sides, fail the check. The comparison of
these arcs with the database without exceptions applies as before.

The database side reads a copy of the sequential cells' Liberty that
the check makes in its work folder, without the condition on the test
enable (``(ENA) + (!ENA * SE)``) of the clock gates' clock arcs. Under
that condition OpenSTA drops the rising clock through every clock gate
once scan_en is held high, so no output of the shift mode had a path.
Sign-off's timer reads the clock gates without it as well.

``make views-check-bad`` writes a copy of the views with the faults
below and fails unless the check fails and names each of them.

=====================================  =========================================
Fault in the copy                      Miss that must be named
=====================================  =========================================
LEF width 1 um more                    lef: size
LEF pin fab_in_data[5] 1 um north      lef: pin fab_in_data[5] moved
LEF without apb_pready                 lef: port apb_pready missing
GDS pin and label of fab_in_data[5]    gds: pin fab_in_data[5] moved
1 um north
GDS without the apb_pready label       gds: port apb_pready missing
SS model without apb_pready            liberty irlc_func_SS.lib: port apb_pready
                                       missing
SS model, lnk_tx_data[7] 30 ps later   liberty irlc_func_SS.lib: output
in its late and early arcs             lnk_tx_data[7] against core_clk min
FF model, early arc of                 liberty irlc_func_FF.lib: output
fab_out_valid[3] 20 ps later           fab_out_valid[3] against core_clk min
FF model, late arc of apb_prdata[5]    liberty irlc_func_FF.lib: output
20 ps earlier                          apb_prdata[5] against apb_clk max
SS model, setup arc of rst_n against   liberty irlc_func_SS.lib: input rst_n
core_clk 30 ps lower                   against core_clk bound
logic netlist without apb_pready       netlist irlc_logic.v: port apb_pready
                                       missing
elements 10 and 11 of chain 3 swapped  scan: chain 3 differs from the netlist at
                                       position 10
SS SPEF cut after 1 MB                 spef: irlc_SS.spef differs from the
                                       database's extraction
=====================================  =========================================

14.2 Results
------------

The views of route-13 were written again from a copy of its routed
database (5_3_eco), final DEF and SPEF, and the layout was not rebuilt.
``make views`` ran with the views folders emptied at commit 028f425 of
the views branch, ``make views-check`` at 1c83a16, which changed the
check alone, and ``make views-check-bad`` at 1eb7263, which wrote the
six models again after a change to the generator's description. A
second ``make views-check`` at 1eb7263, with the database figures kept,
gave the same result. Each ran alone with THREADS=2. The table gives
the figures of these runs.

==================================  ======================================================
Figure                              route-13
==================================  ======================================================
views check                         passed, every view matches the database
port arcs compared                  17,635 in each func model and 17,634 in each shift
                                    model, none more optimistic than the database's
bad copy, faults named              each of the 12 faults named, 19 misses
instances, of them fill, decap      407,724, of them 300,747, and 106,977 in irlc_logic.v
and taps
chains, flops and lockup latches    16 chains, 19,642 flops and 61 lockup latches
in the scan description
run time, views                     78 s (abstract, netlists, scan file, six models)
run time, views check               494 s, of which 63 to 80 s each of the six database
                                    sessions, and 60 s with the database figures kept
run time, bad copy                  74 s
==================================  ======================================================

The next table gives the worst margin of each kind of arc over the
ports and clocks of each model, in ps, as the model's delay or check
less the database's, so that 0 or more is safe. The first figure of a
pair is that of the model as the writer leaves it, which is byte for
byte the view that release 2.0 shipped (func SS and shift FF were
compared), and the second that of the hand-off view.

=============  ===============  ===============  =================  =================
Model          Setup            Hold             Late clock-to-     Early clock-to-
                                                 output             output
=============  ===============  ===============  =================  =================
func SS        -0.14 / 1.86     -1.28 / 0.72     -29.29 / 1.44      -28.67 / 1.90
func TT        -0.10 / 1.90     -0.56 / 1.44     -21.51 / 1.62      -21.01 / 1.82
func FF        -0.05 / 1.95     -0.52 / 1.48     -17.10 / 1.85      -16.93 / 1.89
shift SS       -0.17 / 1.83     -1.17 / 0.83     -32.36 / 1.48      -31.75 / 1.86
shift TT       -0.11 / 1.89     -0.49 / 1.51     -23.94 / 1.63      -23.34 / 1.81
shift FF       -0.06 / 1.94     -0.45 / 1.55     -19.10 / 1.84      -18.65 / 1.88
=============  ===============  ===============  =================  =================

The clock-to-output figures of the writer's models are the 5% that it
leaves out (fab_out_valid[0] at func SS: 569.23 ps late and 524.49 ps
early in the model, 597.08 and 498.53 ps in the database). With the
derates alone, in the same run's models and database, the worst arcs
were the hold of the rx_clk inputs (-1.28 ps at func SS, at
lnk_rx_data[758]) and the late clock-to-output of the fabric outputs
(-0.56 ps at func SS). The router's timer gives the rx_clk test mux a
faster output slew than sign-off's, which reads the hold 1.28 ps longer.
The 2 ps margin covers both, and the least margin left is 0.72 ps, at
the same hold arc.

For release 2.1, ``make signoff`` in a clean checkout of 360fede wrote
the views again from the rebuilt route-13, and its views check passed
with every view matching the database and no port arc more optimistic
than it; the least margin was again 0.72 ps, at the hold of
lnk_rx_data[758] against rx_clk in the func SS model.

The bound on the asynchronous inputs was added to the views at commit
81a5e7d of the views3 branch and to the check at db16f84. At db16f84,
on a copy of route-13's database, final DEF and SPEF and without
rebuilding the layout, ``make views`` wrote the six models again (98
s), ``make views-check`` passed with every view matching the database
(522 s, the six database sessions run again), and ``make
views-check-bad`` named each of the 13 faults with 20 misses (60 s),
among them::

    MISS liberty irlc_func_SS.lib: input rst_n against core_clk bound rise: setup looser than
    the constraints' bound by 28.0137 ps, slack model 625.1300 ps, bound 597.1163 ps

Each ran alone with THREADS=2. The six models differ only in the 63
setup tables of the asynchronous inputs from the views that the
generator of 360b8b4 writes from the same models, which the build
folder held, byte for byte, before the run. The port arcs gave the
margins of the table above again, with the least margin 0.72 ps. The
views of 360b8b4 were also read by ``check_views.py check --only
liberty`` against the same run's database figures, outside make, and
failed at all 63 arcs. On route-14, the layout of revision 3, the views
check of the release 3.0 build (``make signoff`` in a clean checkout of
ac90d76) passed with every view matching the database; the least margin
of the port arcs fell to 0.37 ps, at the hold of lnk_rx_data[779]
against rx_clk in the func SS model (0.49 ps in shift SS, 1.26 ps or
more at TT and FF), and the least margin against the bound was 2.00 ps.
On route-15, the layout of revision 3.1, the views check of the release
3.1 build (``make signoff`` in a clean checkout of 4d794fa) passed with
every view matching the database; the least margin of the port arcs
fell to 0.28 ps, at the hold of lnk_rx_data[863] against rx_clk in the
func SS model (0.40 ps in shift SS, 1.20 ps or more at TT and FF), and
the least margin against the bound was 1.98 ps, at apb_rst_n in the
func and shift SS models. The table gives the least margin against the
bound in each model, in ps, as the bound's slack less the model's at
zero uncertainty, so that 0 or more is safe. The views of 360b8b4 and
db16f84 are those of route-13.

=============  ====  ========================  ================================  ================================
Model          Arcs  Views of 360b8b4          Views of db16f84                  Views of route-15, release 3.1
=============  ====  ========================  ================================  ================================
func SS        11    -9,413.51 at apb_rst_n    1.96 at rst_n against rx_clk      1.98 at apb_rst_n
func TT        11    -9,387.58 at apb_rst_n    2.00 at apb_rst_n                 2.00 at apb_rst_n
func FF        11    -9,373.94 at apb_rst_n    2.00 at droop_alarm[0] rise       2.00 at droop_alarm[1] rise
shift SS       10    -9,699.02 at apb_rst_n    1.99 at rst_n                     1.98 at apb_rst_n
shift TT       10    -9,616.02 at apb_rst_n    2.00 at apb_rst_n                 2.00 at droop_alarm[1] rise
shift FF       10    -9,573.00 at apb_rst_n    2.00 at droop_alarm[0] rise       2.00 at droop_alarm[1] rise
=============  ====  ========================  ================================  ================================

In the func views of 360b8b4 the worst arc against core_clk was looser
than the bound by 279.4 ps at SS, 223.8 ps at TT and 195.1 ps at FF, and
the worst against rx_clk by 173.8, 135.9 and 116.5 ps. The margins of
the new arcs are the 2 ps margin less the difference between the two
timers' bound slacks, which was at most 0.06 ps over the 63 arcs
(597.1357 ps for rst_n against core_clk at func SS in the model's
session, 597.1163 ps in the database's).

14.3 Weaknesses and what is not checked
---------------------------------------

- The 2 ps margin is the difference between the router's timer and
  sign-off's as measured on route-13, with 0.72 ps to spare there,
  0.37 ps on route-14 and 0.28 ps on route-15. It is no bound, and
  another layout may differ by more, which the check then fails.
- The check reads each arc at one point of its tables, at the clock
  port's slew of 0 and the mode's loads. The other points, which a top
  with other slews and loads reads, are not compared.
- The model writer drops exceptions given with -to or -through (the
  multicycle paths to scan_out and the bounds between clocks), so the
  models are tighter there than the constraints.
- The setup arcs of the asynchronous inputs hold the bound at the one
  point that the session times, zero slew at the data and clock ports.
  Along the data slew they keep the writer's differences, and every
  clock-slew row takes the first row's values. In a probe at func SS,
  outside the check, the bound's slack of rst_n, apb_rst_n and
  droop_alarm[0] did not change by 0.0001 ps with the clock port's slew
  set to 0, 80 and 319.3 ps, while the latency of a fabric input's
  register changed by 23 ps. The other corners and inputs were not
  probed, and the check compares the first point alone.
- These arcs carry no clock uncertainty, as the bound carries none, so
  a top that applies its own reads them more pessimistic by that much.
  A model checks them only where the top gives the input an arrival
  against the arc's clock. An asynchronous input that the top leaves
  without an input delay is not timed against the bound.
- The generator and the check take as a bound every set_max_delay whose
  -from names input ports alone. One given another way (-rise_from,
  or from a register to the port's first stage) is not carried into the
  views or compared, and the generator stops at a bound from ports that
  also has -to or -through.
- The port budgets of the constraints are set against the mean register
  arrival (at_mean_arrival with a reference pin). A model has no
  registers, so the same file read against a model sets them against
  the ideal clock edge. The check times the arcs and not the budgets.
- The check is no sign-off run. It reads the SPEF that the views ship,
  not sign-off's own extraction, and the kit's Liberty with the clock
  gates' test-enable condition left out. No sign-off run of this
  database was compared.
- The clock tree path tables of the models are neither derated nor
  compared, and the derate of the SRAM's cells is not applied. With the
  derates alone no clock-to-output arc was more than 0.56 ps short, so
  no port arc's worst path takes a large delay through the SRAM.
- KLayout reads the abstract's geometry only. Its pin directions are
  read from the LEF text, and the GDS carries none.
- Both traces of the chains pass only buffers, inverters and HB cells
  between elements, and take only SI of an SDF flop or D of a DLL latch
  as the next element. A chain through any other cell fails both.
- The SPEF and SDC copies are compared by checksum, not read by a timer.
- ``make views-check-bad`` mutates the routed views, so continuous
  integration runs it after ``make views-check`` and not beside
  ``make check-route-bad`` ahead of the flow.
