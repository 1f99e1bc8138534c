.. ======================================================================
.. plan.rst   irlc specification, floorplan and clocking
.. ======================================================================

=====================================================
irlc Inter-Reticle Link Throttling Controller
=====================================================

1 Description
=============

irlc joins the on-wafer fabric of one reticle to the fabric of its
neighbour across a reticle boundary. One copy sits on each side of the
boundary and talks to its mirror copy. Each copy carries N logical
channels of 128-bit flits in each direction, one flit per channel per
core cycle, protects every flit with a SEC-DED code on the boundary
wires, keeps every flit until the far side has delivered it to its
fabric, and can close channels and gate physical lanes under supply
droop without losing, duplicating or reordering a flit.

The block is one flat level named ``irlc`` in ASAP7 at 1.47 GHz
(680 ps). N is 8 in this implementation and may be set from 5 to 10.

The table below gives the main figures at N = 8.

================================  ===============================
Figure                            Value
================================  ===============================
Channels per direction            8 logical, 8 physical lanes
Flit                              128 bits
Lane word                         137 bits (128 data, 9 check)
Throughput per direction          1,505 Gb/s at 680 ps
Outbound latency                  4 core cycles, 4.5 to the pins
Inbound latency                   8 or 9 core cycles, fixed after training
Hold buffer                       128 flits per channel and direction
Sideband                          8 bits per cycle each way
Change of a channel               at most 400 core cycles
Regional clock gates              4N = 32
SRAM port clock gates             4N = 32, a read and a write gate
                                  for each slice
SRAM macros                       4N = 32 fakeregfile_128x64
Cells of synthesis                78,952 standard cells, 32 SRAMs
Placed cells                      105,051 standard cells, 32 SRAMs
Hold delay cells                  6,780 of the placed cells
Clock tree cells                  3,089 buffers and 405 copies of
                                  the regional gates
Fill and taps                     299,170 fill and 9,149 taps
================================  ===============================

The cell counts are those of route-15, the layout of revision 3.1, and
are the block's planned size. The statement of work estimated about
85,000 placed instances before the first synthesis; the block has
105,051 placed standard cells besides its 32 SRAMs. N is not changed to
come nearer that estimate, because N = 8 is the only value that meets
the throughput target with the SRAM count: N lanes of 128 bits at
1.47 GHz carry 1,505 Gb/s at N = 8 and 1,317 Gb/s at N = 7, under
1.5 Tb/s, and N = 9 or 10 would give 36 or 40 SRAMs and more cells
still. Most of the size follows from the 19,639 registers of
synthesis at N = 8, of which 19,627 are scan flops and 12 the stages
of the reset synchronizers, and from the flit-wide paths between them.

The counts were taken once, from these sources of route-15: the cells
of synthesis from the synthesized netlist (78,984 instances, the
32 SRAMs among them, with the 32 port gates); the placed, hold and
clock tree cells from the cell census of the ECO stage (make
cell-census, 114,232 cells with taps); the fill and taps from the
components of the final DEF (413,402 instances in all, 105,051 of them
standard cells). Of the placed standard cells, 77,944 are cells of
synthesis that remain after repair, 11,196 repair buffers, 4,321
port buffers, 1,206 scan-enable buffers, 61 lockup latches and
49 link-stage cells, besides the hold and clock tree cells above.
Route-13, the layout of release 2.0, had 106,945 placed standard cells,
9,935 of them hold delay cells, so the hold repair by need of the ECO
stage (irlc Verification, section 11.15) accounts for most of the
difference. Sign-off's size check passed on route-15 in the whole run
of release 3.1, where the design has 78,818 of the 170,000 cells
planned in the sign-off limits. It counts synthesized logic cells,
buffers and ties aside, and bounds them at 255,000. On route-14 it
counted 78,943.

2 Terms
=======

A logical channel (channel) is a fabric port. A physical lane (lane)
is one set of 137 boundary wires in one direction. The remap crossbar
of each direction maps every open channel to a distinct lane. A closed
channel has no lane and its fabric port takes no new flits. A free
lane carries no channel and is gated. Outbound means from the local
fabric to the link, inbound from the link to the local fabric. The
mirror is the irlc copy on the other side of the boundary. Counts are
taken modulo 256 and compared within a window of 128.

3 Data flow
===========

3.1 Outbound
------------

The outbound path of channel c is four registers long.

======  ====================  ==========================================
Stage   Unit                  Content
======  ====================  ==========================================
O1      irlc_ob_slice c       fabric input register at the west edge
O2      irlc_ob_slice c       slice output register (bypass, replay or marker)
O3      irlc_tx_lane l        crossbar register at the row of lane l
O4      irlc_tx_lane l        encoded output register at the east edge
======  ====================  ==========================================

O1 writes each accepted flit into the channel's hold buffer at the
address given by its sequence number. O2 takes the flit of O1 directly
when nothing is waiting to be sent, and otherwise reads the hold
buffer, so a flit waits only behind a replay or a reopen. Flits
accepted while others wait queue behind them, and the queue shrinks
only in cycles in which the fabric sends no flit on that channel. At a
sustained full rate the wait therefore lasts. The hold buffer keeps a
flit until the mirror acknowledges its delivery.

3.2 Inbound
-----------

The inbound path of lane l and channel c is the following.

=========  ====================  =======================================
Stage      Unit                  Content
=========  ====================  =======================================
capture    irlc_rx_lane l        capture register on rx_clk
elastic    irlc_rx_lane l        4-entry elastic buffer, written on rx_clk
I1         irlc_rx_lane l        elastic read register on core_clk
I2         irlc_rx_lane l        syndrome and idle-distance register
I3         irlc_rx_lane l        class and corrected word register
I4         irlc_ib_slice c       crossbar register at the row of channel c
I5         irlc_ib_slice c       fabric output register at the west edge
=========  ====================  =======================================

I4 decides whether a word of channel c is taken, and sends a taken
flit to I5 when the hold buffer is empty and the fabric holds a
buffer for it. Otherwise the flit is written into the inbound hold
buffer, which drains into I5 in order as fabric credits arrive.

3.3 Control
-----------

irlc_throttle holds the channel maps of both directions, runs the
changes of its own outbound channels, answers the mirror's requests
for its inbound channels, applies the throttle policy and drives the
enable of every regional clock gate. irlc_sideband frames, encodes and
decodes the sideband. irlc_elastic_ctrl holds the shared elastic-buffer
pointers. irlc_monitor synchronizes and filters the droop alarms and
measures the occupancy of every channel. irlc_apb_regs holds the
register file and its bus interface.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The table lists the clocks.

=========  ====================================  ===========  ===========
Clock      Source                                func         shift
=========  ====================================  ===========  ===========
core_clk   south-edge port, middle               680 ps       10 ns
rx_clk     east-edge port, middle                680 ps       core_clk
apb_clk    south-edge port                       10 ns        core_clk
tx_clk     core_clk, east-edge port              680 ps       10 ns
=========  ====================================  ===========  ===========

rx_clk is the mirror's tx_clk. It has the frequency of core_clk and an
unknown, fixed phase, and is crossed as an asynchronous clock. A test
clock mux at the rx_clk root and one at the apb_clk root select
core_clk while ``scan_mode`` is high. tx_clk is taken from the clock
branch that drives the transmit-lane output registers and is delayed
so that the outbound data changes near the middle of the window that
the mirror needs (section 14).

4.2 Resets
----------

``rst_n`` resets the core and link domains (core_clk and rx_clk).
``apb_rst_n`` resets the bus interface (apb_clk). Each reset passes
two synchronizer stages and a registered distribution pipeline of two
stages in every domain that it resets. The reset input sets all four
stages asynchronously, so the reset is asserted at once, and it is
released one stage per edge of the domain's clock. Every flip-flop
outside the reset synchronizers has a synchronous reset or none. It
takes the reset at the first edge of its clock after the reset input
falls, or one edge later behind a regional clock gate, because the
gate's enable flop opens the gate at that first edge. All regional
clock gates are held open during a reset, so the synchronous resets
reach every region.

The core side of the register bus takes no access while the bus
interface is in reset. The bus reset level, which apb_rst_n sets at
once, passes a two-flop synchronizer into core_clk and holds the
capture of a request off. The bus interface's own flip-flops take the
reset only at an apb_clk edge, so this also holds before apb_clk has
run.

The table gives each reset's minimum length and what a reset of that
domain alone does.

===========  =====================================  ============================================
Reset        Minimum low time                       Effect when asserted alone
===========  =====================================  ============================================
rst_n        8 core_clk cycles and 8 rx_clk         All flits in the block are discarded, all
             cycles, both clocks running            channels close, counters and registers
                                                    return to their reset values, and the link
                                                    retrains. The mirror sees the restart and
                                                    restarts its own link state (section 7.8).
                                                    The APB interface stays out of reset.
apb_rst_n    4 apb_clk cycles, apb_clk running      The bus interface returns to idle. An
                                                    access in progress is abandoned. Registers
                                                    and traffic are not affected.
===========  =====================================  ============================================

While rst_n is low and until the core domain has left reset, the
block accepts no transfer. ``fab_in_open`` and ``fab_in_credit`` are
low, ``fab_out_valid`` and ``fab_out_ready`` are low, every lane
carries the idle word and the sideband carries all ones. The sideband
byte register takes all ones at the first edge of the reset, and its
falling-edge output register copies them to the pins from the first
falling edge after it. The lane word registers stand behind the
transmit lanes' regional gates and take the link reset, which is
registered once more from the core reset, so they take the idle word
one edge later. A lane that carries a channel therefore sends one more
word of the old session, the next word of its channel, and every lane
carries idle from the falling edge one cycle after the sideband's first
all-ones byte. The all-ones bytes continue for four cycles after the
release, while the first symbol passes the transmit pipeline. All ones
is the reserved opcode with good check bits, so an ACTIVE mirror drops
four symbols and restarts its link within 17 + w core cycles of the
start of the reset (w is defined in section 7.8). At the shortest
reset this can be up to 5 + w cycles after this side has left reset,
and the quiet time below keeps this side from decoding the symbols
that the mirror sent before its restart. The fabric ports then follow
their rules for a closed channel (section 5). An APB access that
starts while the core domain is in reset ends with PSLVERR and has no
effect.

At the 8-cycle minimum of rst_n, a flip-flop on the ungated core clock
sees 12 edges of reset, and one behind a regional clock gate at least
11. At the 4-cycle minimum of apb_rst_n, a flip-flop on apb_clk sees
eight.

The sideband receiver decodes no symbol during a quiet time that
follows a core reset or a link restart. The quiet time ends at the
third end of an odd transmit frame, counted by the transmit frame
counter. The core reset also resets that counter, so after a reset
the quiet time lasts exactly 12N core cycles from the release (96 at
N = 8). A link restart leaves the counter running. The link reset that
follows a restart (``link_clear``, high for eight cycles from the
restart edge) holds the quiet time, which then ends 8N + 1 to 12N
cycles after link_clear falls, depending on the phase of the transmit
frame. Symbols that the mirror composed before it saw the reset or the
restart arrive within the quiet time and are ignored (section 7.8).

4.3 Modes
---------

In the functional mode ``func``, ``scan_mode`` and ``scan_en`` are low.
In the scan shift mode ``shift``, both are high. Every chain then
shifts on core_clk at 100 MHz through the test muxes, and every
regional clock gate and SRAM port gate is held open through its test
pin. Every flip-flop is on one of the 16 chains, except the stages of
the three reset synchronizers, whose asynchronous set no scan cell of
the kit has.

5 Fabric interface
==================

5.1 Outbound ports
------------------

The fabric sends a flit on channel c by raising ``fab_in_valid[c]`` with
the flit on ``fab_in_data[c*128 +: 128]`` for one cycle. It may send
only while it holds a credit for c, and uses one credit a flit. The
block returns a credit by raising ``fab_in_credit[c]`` for one cycle.

``fab_in_open[c]`` high means that channel c is open. When it falls,
the fabric drops every credit that it holds for c and stops sending.
A flit on c is accepted in the cycle in which ``fab_in_open[c]`` is
first seen low and in the three cycles after it. The fabric sends
none after that. ``fab_in_credit[c]`` is never high while
``fab_in_open[c]`` is low.

The block keeps one credit count for c across a close and a reopen.
When c reopens, the block first sends the flits that it parked, then
raises ``fab_in_open[c]``, and from the next cycle returns one credit
per cycle for every free entry of c's hold buffer. Further credits
follow, one per cycle, as acknowledgements free entries. After a
reset every entry is free, so the fabric receives 128 credits per
channel once the link has trained.

5.2 Inbound ports
-----------------

The block delivers a flit on channel c by raising ``fab_out_valid[c]``
with the flit on ``fab_out_data[c*128 +: 128]`` for one cycle. It does
so only while it holds a credit for c from the fabric, and uses one
credit a flit. The fabric returns a credit by raising
``fab_out_credit[c]`` for one cycle, after each flit that it takes from
a buffer.

``fab_out_ready`` is a registered output that is low during rst_n and
rises once the credit counters have left reset. While it is low the
fabric sends no credits, and a credit sent then is ignored. After each
rise the fabric returns one credit for every free buffer that it has
for each channel, and from then on one for each buffer that it frees.
The block counts up to 255 credits per channel. The credit inputs and
their counters run on the ungated core clock, so credits returned
while an inbound slice is gated are kept (DR-4).

6 Link words and symbols
========================

6.1 Lane words
--------------

Each lane carries one 137-bit word per cycle on
``lnk_tx_data[l*137 +: 137]``, with data in bits 127 to 0 and check
bits in bits 136 to 128. The code is a Hsiao SEC-DED code. The column
of data bit i, for i from 0, is the i-th 9-bit vector in the list of
all vectors of weight three in increasing numeric order (84 vectors)
followed by the first 44 vectors of weight five in increasing numeric
order. Check bit j has the unit column with only bit j set. Check bit
j of a flit word is the XOR of the data bits whose column has bit j
set.

Three kinds of word are sent.

==========  =========================================  ==========================
Word        Data bits 127 to 0                         Check bits 136 to 128
==========  =========================================  ==========================
flit        the flit                                   code check bits
idle        zero                                       code check bits XOR 0x1FF
marker      bits 7 to 0 = count, bits 15 to 8 = the    code check bits XOR 0x1FF
            inverted count, bits 127 to 16 zero
==========  =========================================  ==========================

The idle word is therefore data zero with all nine check bits set.
Idle and marker words have the syndrome 0x1FF, which is no column of
the code.

6.2 Word classes
----------------

The receiver computes the syndrome of each word and the number of
ones in data bits 127 to 16, and classifies the word by the first
rule of the table that applies.

====  ================================================  =================
Rule  Condition                                         Class
====  ================================================  =================
1     syndrome zero                                     flit
2     syndrome 0x1FF, data bits 127 to 0 zero           idle
3     syndrome 0x1FF, data bits 127 to 16 zero, bits    marker
      15 to 8 the inverse of bits 7 to 0
4     syndrome not zero, at most two ones in data       uncorrectable
      bits 127 to 16
5     syndrome equal to the column of data bit i        flit, bit i corrected
6     syndrome of weight one                            flit, check bit corrected
7     any other                                         uncorrectable
====  ================================================  =================

Rule 4 places every word within two bits of idle or of a marker in
the uncorrectable class, so that such a word is never corrected into a
flit (DR-1). It also makes a single-bit error uncorrectable in a flit
whose bits 127 to 16 hold fewer than four ones. Such a flit is
replayed instead of corrected, which costs time and not data.

6.3 Sideband symbols
--------------------

The sideband carries one 16-bit symbol every two cycles in each
direction on ``lnk_tx_sb[7:0]``, bits 7 to 0 of the symbol in the first
cycle and bits 15 to 8 in the second. A symbol holds an 11-bit payload
in bits 10 to 0 and five check bits in bits 15 to 11, under a Hsiao
(16,11) code. The column of payload bit i is the i-th entry of the
list 0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15, 0x16, 0x19, 0x1A, 0x1C,
0x1F. Check bit j is the XOR of the payload bits whose column has bit
j set.

A syndrome of zero gives a good symbol. A syndrome equal to a payload
column corrects that bit, and one of weight one corrects a check bit.
Every other syndrome drops the symbol. Corrected and dropped symbols
are counted in SB_CORRECTED and SB_DROPPED. Only symbols at the slots
of the locked receive frame (section 7.1) and outside the quiet time
(section 4.2) are counted, in training as in the ACTIVE state.

6.4 Frame
---------

Symbols form a frame of N slots, 2N cycles long. Slot s takes cycles
2s and 2s+1 of the frame and belongs to channel s. Frames alternate
between request frames (even) and answer frames (odd). The transmit
frame runs freely from the release of the core reset. The receiver
learns the mirror's frame from training symbols (section 7.1).

6.5 Messages
------------

A symbol's payload holds an opcode in bits 10 to 8 and an argument in
bits 7 to 0. The channel is the slot's. The table lists the messages.
Requests concern the sender's outbound channel s, acknowledgements
and NAKs the sender's inbound channel s, and a grant answers a request
about the receiver's outbound channel s.

======  =======  ============================================  ===========
Opcode  Message  Argument                                      Kind
======  =======  ============================================  ===========
0       ACK      count of channel s flits delivered            answer
1       NAK      count of the next channel s flit expected     answer
2       MOVE     bits 3 to 0 lane                              request
3       CLOSE    zero                                          request
4       DONE     bits 3 to 0 lane                              request
5       GRANT    bits 6 to 4 opcode answered, 3 to 0 lane      answer
6       TRAIN    bit 7 ready, bits 6 to 3 slot, bits 2 to 0    training
                 equal to 5
7       none     reserved, dropped and counted
======  =======  ============================================  ===========

A symbol whose opcode is 7 after any correction counts as a dropped
symbol in every rule, including the count of consecutive drops of
section 7.8, even when its syndrome is zero. It never makes a side
ACTIVE and never ends a run of drops.

7 Link protocol
===============

7.1 Training
------------

After the core reset is released and the elastic buffer runs, each
side is in the TRAINING state and sends TRAIN in every slot, with
ready set once it has received a TRAIN. During the quiet time after
its own core reset or link restart (section 4.2), a side decodes no
symbol, so it neither locks its receive frame nor counts a TRAIN as
received. After a restart this holds from the restart edge on. While
not ACTIVE, the receiver
decodes every cycle the byte received in that cycle together with the
one before, and every TRAIN received with a zero syndrome and a slot
below N locks the receive frame: that cycle is the second cycle of the
named slot. A side becomes ACTIVE when it has received a TRAIN and
then receives a TRAIN with ready set, or any good or corrected
non-TRAIN symbol in the locked frame. A symbol with the reserved
opcode is a dropped symbol here (section 6.5).

When a side becomes ACTIVE it takes every inbound channel on the
identity map (channel c on lane c) at once. Two frames (4N cycles)
later it opens every outbound channel on the identity map and starts
its acknowledgements. Until then it keeps sending TRAIN with
ready set, and it leaves requests from the mirror unanswered, which
the mirror repeats. The delay lets the mirror become ACTIVE, and so take
its inbound channels, before the first marker arrives, whatever the
difference between the two sides' activation times.

Both sides train within 300 core cycles of the later reset release and
of a link restart, with at most one symbol dropped each way. Training
ends at most 25 cycles after the later of the two quiet times, as the
table shows.

=====================================================  ======
Step after the later quiet time                        Cycles
=====================================================  ======
Decode a TRAIN within two slots, one of them dropped   4
Set the ready bit                                      1
Compose the next TRAIN within one slot                 2
Cross the link (section 7.7)                           15
Decode one slot later if that TRAIN is dropped         2
Become ACTIVE one cycle after the decode               1
Total                                                  25
=====================================================  ======

The later quiet time ends as follows in each case. A reset of one
side alone is the worst case after a reset, because the mirror then
restarts on the all-ones symbols (section 7.8) and its own quiet time
ends last. A restart at edge R makes the mirror restart at edge R + 18
at the latest (section 7.8).

==================================  ========================  ============  =====  ======
Case                                Later quiet time ends     Training by   N = 8  N = 10
==================================  ========================  ============  =====  ======
Both sides reset, same release      release + 12N             release +     121    145
                                                              12N + 25
One side reset, mirror ACTIVE       release + 12N + 14 + w    release +     137    161
                                                              12N + 41
Link restart of one side            R + 12N + 27              R + 12N + 52  148    172
==================================  ========================  ============  =====  ======

The second row takes w at its bound of two cycles.

7.2 Sequence numbers and acknowledgements
-----------------------------------------

Each outbound channel numbers its accepted flits from zero after the
link opens. It keeps three counts: written (flits accepted), sent
(next flit to send) and acked (flits acknowledged). Hold-buffer entry
n mod 128 holds flit n from its acceptance until the acked count
passes it.

Each inbound channel keeps the expected count (next flit to take), the
incoming count (number of the next word of the channel in the stream)
and the delivered count (flits given to the fabric). It acknowledges
with ACK carrying the delivered count. The acked count of the sender
follows each ACK whose count lies between the acked and the written
counts. Because acknowledgements count delivery to the fabric, the
sender's 128 entries also bound the flits held by the mirror's inbound
hold buffer, which can therefore never overflow. Counts are eight bits
wide, which covers 128 outstanding flits without aliasing.

A count a is ahead of a count b when (a - b) mod 256 lies between 1
and 128, and behind b when it lies between 129 and 255. A difference
of exactly 128, half the count range, is therefore read as ahead. The
receiver's expected count always lies between the sender's acked and
written counts, because the acked count follows the delivered count and
every flit taken has been written. A marker carries the sender's sent
count, and in SYNC the incoming count of a flit equals the sent count
at which the flit left. That sent count lay between the acked and
written counts when the word left, and the expected count at its
arrival is at most the written count at that time, because a lane
keeps its order. The two counts of a comparison
therefore lie within one hold buffer of each other, their true
difference lies between -128 and +128, and only the two ends of that
range give the same 8-bit difference of 128. Section 7.3 shows that
reading both ends as ahead loses and repeats no flit.

7.3 Errors, NAK and replay
--------------------------

Each inbound channel is in the state SYNC or DROP, and starts each
session in SYNC with every count at zero. It handles each word that
arrives on its lanes as follows.

===============  ===========================================================
Word             Action
===============  ===========================================================
idle             none
flit, SYNC       if incoming equals expected, take it and advance both. If
                 incoming is behind expected, discard it as a duplicate and
                 advance incoming. If incoming is ahead, enter DROP.
flit, DROP       discard
marker(n)        if n is not ahead of expected, set incoming to n and enter
                 SYNC. Otherwise enter DROP.
uncorrectable    enter DROP
===============  ===========================================================

While in DROP, the channel sends NAK with its expected count in place
of ACK. When the sender receives a NAK whose count lies between its
acked and written counts, it sets its sent count to that count and
sends a marker word carrying it before the next flit. Every start of
sending on a lane, after a NAK or a reopen, begins with a marker. A
NAK repeated before the marker arrives causes a second rewind, and the
receiver then discards the flits that it has already taken as
duplicates. An ACK that arrives after such a second rewind can pass the
sent count. The sender then moves its sent count up to the acked count
and sends a marker, so that it never resends flits that the mirror has
already delivered. A NAK for a closed channel rewinds its sent count,
and the replay follows the reopen.

A marker or flit whose count is exactly 128 from the expected count is
ahead of it (section 7.2), so the channel enters DROP and sends NAK
with its expected count. No ACK sent before that NAK carries a higher
count, and the expected count lies between the sender's acked and
written counts, so the sender accepts the NAK, sets its sent count to
the expected count and sends a marker with it. The marker then
matches the expected count, and the channel returns to SYNC and takes
the next flits in order. The reading takes no flit out of order and
costs one NAK round trip, whichever end of the range the true
difference lies at.

- A true difference of +128 arises when the hold buffer of the sender
  is full and the marker of a reopen carries the written count, while
  the channel has dropped a word whose NAK has not reached the sender
  and still expects the acked count. Read as behind, that marker
  would set the incoming count 128 above the expected count. Every
  later flit would then be discarded as a duplicate, and the full hold
  buffer would take no new flit, so the channel would stall.
- A true difference of -128 arises when a repeated NAK has rewound the
  sender to its acked count while the channel has already taken every
  written flit. Read as behind, the marker would be followed by 128
  duplicates. Read as ahead, it brings a NAK with the written count,
  and the sender moves its sent count there and stops resending flits
  that the channel has already taken.

7.4 Slot use
------------

In slot s each side sends exactly one symbol, chosen as follows.

1. GRANT, if a request from the mirror for channel s has arrived since
   the last GRANT that was sent in slot s.
2. In a request frame, the side's own request for channel s, if its
   current change concerns channel s.
3. Otherwise NAK if inbound channel s is in DROP, else ACK.

A side answers the mirror's request even while its own change is
pending, because the two directions are independent. A request is
repeated in every request frame until its GRANT arrives. Each message
is idempotent, so a dropped symbol delays a change and never breaks
it, and simultaneous changes on both sides cannot deadlock.

7.5 Changes made by the sender
------------------------------

Only one change of the outbound direction runs at a time. A change
ends when its last GRANT is received. A GRANT counts only if its
opcode and lane match the request in progress.

Move of open channel c from lane p to free lane q, made before the old
lane is broken (DR-6):

1. Ungate transmit lane q and send MOVE(q) until GRANT(MOVE, q).
2. Switch c from lane p to lane q between two flits. Each flit goes
   exactly to one lane, and both lanes have the same latency.
3. Two cycles later lane p carries idle, and it is gated.
4. Send DONE(q) until GRANT(DONE, q).

Close of open channel c on lane p:

1. Lower ``fab_in_open[c]`` and stop sending c. Flits of the window and
   unsent flits are parked in the hold buffer.
2. Two cycles after the last word of c, unmap c from lane p. Two cycles
   later lane p carries idle, and it is gated.
3. Send CLOSE until GRANT(CLOSE).

Open of closed channel c on free lane q:

1. Ungate the outbound slice c and transmit lane q, and send MOVE(q)
   until GRANT(MOVE, q).
2. Map c to lane q and send a marker, then the parked flits.
3. When every parked flit has been sent, raise ``fab_in_open[c]`` and
   return the credits of the free entries (section 5.1).

A change takes at most 400 core cycles from its first request symbol
to its last GRANT, with any one symbol dropped each way (section
7.7). Nothing in a change waits for delivery to a fabric.

7.6 Changes answered by the receiver
------------------------------------

The receiver keeps, for each inbound channel, its lane and, during a
move, a second lane. It answers each request in slot s by GRANT with
the request's opcode and bits 3 to 0 of its argument, so GRANT(CLOSE)
carries lane 0.

=======  ==================  ==============================================
Request  Inbound channel s   Action before the GRANT
=======  ==================  ==============================================
MOVE q   open on lane p      ungate receive lane q, and four cycles later
                             take channel s from lane p or lane q,
                             whichever carries a word other than idle
MOVE q   closed              ungate inbound slice s and receive lane q,
                             and four cycles later take s from lane q
MOVE q   already on q        none
DONE q   on lanes p and q    take s from lane q only, gate receive lane p
DONE q   on lane q only      none
CLOSE    open on lane p      stop taking s, gate receive lane p
CLOSE    closed              none
=======  ==================  ==============================================

While a channel is taken from two lanes and both carry a non-idle
word in one cycle, the word is uncorrectable. An inbound slice is
gated once its channel is closed, its hold buffer is empty and no
word of it is in the pipeline. A receive lane that carries no channel
is gated, and its words are ignored.

7.7 Timing of a change
----------------------

A request waits up to two frames (4N cycles) for a request frame's
slot, and longer while that slot carries GRANTs for the mirror's change
of the same channel (section 7.4, rule 1). The 400 cycles of section
7.5 count from the first request symbol in this case too. A symbol
crosses the link in at most 15 cycles from the composition of its
payload (output register, boundary, capture, elastic buffer, decode,
section 7.8). The mirror answers in its next slot s, within one frame
plus one symbol. One handshake therefore takes at most about 4N + 15 +
2N + 2 + 15, or 80 cycles at N = 8. A move has two handshakes and a
short drain, about 165 cycles, and one dropped symbol adds two frames.
A change thus ends well within the 400-cycle limit.

7.8 Link restart
----------------

A side that is ACTIVE restarts its link in any of the following
cases.

- It receives a TRAIN without ready in the locked frame.
- It receives two consecutive error-free TRAINs without ready at the
  other byte phase. A mirror that was reset alone may resume with its
  frame moved by an odd number of cycles, and its TRAIN bytes then
  pair up across slots and decode mostly as corrected symbols.
- It drops four consecutive symbols in the locked frame.

A restart does the following on the restarting side.

- Every channel closes at once in both directions, and every lane
  returns to idle.
- All flits in the hold buffers of both directions are discarded, and
  all counts return to zero. Flits that the fabric sends in the window
  after ``fab_in_open`` falls are discarded.
- Any change in progress is abandoned. A software command pending or
  running is dropped, with neither DONE nor REJECTED set.
- The fabric credit counters, ``fab_out_ready``, the registers and the
  error counters keep their values. LINK_RESTARTS counts the restart.
- The side returns to TRAINING and opens its channels after training,
  as after a reset.

A reset of one side thus loses the flits that cross the link at that
moment in both directions, and both sides resume on the identity map.

A side that was reset alone can leave reset while the mirror is still
ACTIVE, because the mirror restarts only when it has dropped four
all-ones symbols. Until then the mirror composes symbols of the old
session, and a side in training that decoded them could become ACTIVE
against a mirror that is about to restart, and then take flits under
the wrong numbers. The quiet time of section 4.2 therefore lasts until
the last symbol that the mirror composed before its restart has passed
this side's decoder. Symbols of the new session that arrive within the
quiet time are ignored as well. They are all TRAINs, because the
mirror cannot become ACTIVE while this side has received no TRAIN, so
ignoring them only delays training (section 7.1).

The table gives the worst case in core cycles from edge 0, the first
core_clk edge after rst_n falls. The sideband runs on the ungated core
clock and the reset synchronizer sets its stages asynchronously, so the
byte register loads all ones at that edge, with no synchronizer or
pipeline edge in the assertion path, and the output register copies
them at the falling edge half a cycle later. A byte therefore crosses
the link one cycle and w after its byte register loads it. w is the
delay of the forwarded clock, the boundary wires and the capture spine
beyond the tx_clk rise that follows the falling-edge launch, and the
elastic read register takes a byte at most four cycles after it was
written (two to three and a fraction by design,
section 10).

========================================================  ==============
Event                                                     Edge
========================================================  ==============
Sideband byte register loads all ones                     0
Output register launches them                             0.5
Second byte of the fourth whole all-ones symbol loaded    8
Output register launches it                               8.5
Mirror's capture register takes it                        9 + w
Mirror's elastic entry is written                         10 + w
Mirror's read register takes it                           14 + w
Mirror's symbol register (syndrome)                       15 + w
Mirror's event register, fourth dropped symbol            16 + w
Mirror restarts, last payload of the old session          17 + w
Mirror launches the second byte of that symbol            20.5 + w
This side's capture register takes it                     21 + 2w
Elastic entry is written                                  22 + 2w
Read register takes it                                    26 + 2w
Symbol register                                           27 + 2w
Event register, gated by the quiet time                   28 + 2w
========================================================  ==============

The fourth whole symbol ends at edge 8 rather than 7 when edge 0 would
have loaded the second byte of a symbol. That symbol then leaves half
old and may decode as a good or corrected symbol, which does not count
as dropped. The payload composed at the restart edge still belongs to
the old session, since the link state changes at that edge.

The shortest reset holds the sideband in reset for edges 0 to 11, which
are the eight edges of rst_n low, two synchronizer edges and two
pipeline edges. The byte register then holds all ones through edge
15, because the first symbol after the release reaches it four cycles
after the release, and the pins carry them from edge 0.5 through edge
15.5. These 16 bytes hold at least seven whole symbols in either
byte phase, so the four drops of the table never rest on a half
symbol. The quiet time gates the event register at edges 12 to
11 + 12N, so it covers the window while 28 + 2w is at most 11 + 12N,
that is for w up to 6N - 8.5 cycles (39.5 at N = 8). The specification
assumes that w is at most two cycles. The last old symbol is then
decoded by edge 32, in the 21st cycle after the release, which leaves
75 of the 96 quiet cycles at N = 8 as margin, and 39 of 60 at N = 5.
The same assumption bounds a crossing from a composed payload to its
decode at 11 + w cycles, within the 15 cycles of section 7.7.

A link restart needs a quiet time for the same reason. A side that
restarts while the mirror is ACTIVE and still in its two-frame wait
keeps receiving the mirror's TRAINs with ready until the mirror has
restarted in turn. Without a quiet time the restarted side would set
its ready bit and become ACTIVE on these symbols of the old session,
while the TRAIN without ready that it composes first makes the mirror
restart against it. Each side would then stay ACTIVE for fewer cycles
than the wait, so the channels would never open and the two sides
would restart each other indefinitely. With the quiet time, a
restarted side sends TRAIN without ready until its quiet time has
ended and it has received a TRAIN, and the mirror restarts on the
first of these that it decodes.

The restart edge R is the edge at which the link state returns to
TRAINING. The table gives the worst case after a restart, with the
crossing of 15 cycles of section 7.7.

========================================================  ==============
Event                                                     Edge
========================================================  ==============
Payload composed at the restart edge, old session         R
First TRAIN without ready composed                        R + 2
``link_clear`` falls                                      R + 8
Mirror's event register, that TRAIN                       R + 17
Mirror restarts, last payload of the old session          R + 18
This side's event register, that payload                  R + 33
Last event register gated by the quiet time, earliest     R + 9 + 8N
========================================================  ==============

The quiet time gates the event register from edge R + 1, so it covers
the mirror's last symbol of the old session with 16 cycles to spare at
N = 5 and 40 at N = 8. Each dropped TRAIN without ready delays the
mirror's restart by one slot, and four dropped in a row make the
mirror restart on the drops by edge R + 24, so the last old symbol is
decoded by edge R + 39 at worst, still 10 cycles inside the quiet time
at N = 5.

8 Throttle policy
=================

The monitor synchronizes each ``droop_alarm[k]`` with two flip-flops.
An alarm becomes active after it has been high for ASSERT consecutive
cycles and inactive after it has been low for RELEASE consecutive
cycles (register ALARM_FILTER). Each active alarm k marks the lanes of
ALARM_LANES[k] for gating. By default alarm k covers the lanes whose
stripes lie in the k-th quarter of the block's height.

While the policy is enabled (CTRL.POLICY_EN), the link is ACTIVE and
no change or software command is pending, the throttle starts at most
one change, by the first rule that applies. Ties go to the lowest
channel and the lowest lane.

1. An open channel with its FORCE_CLOSE bit set is closed.
2. An open channel on a marked lane is moved to the lowest free
   unmarked lane. If there is no such lane, the open channel with the
   lowest outbound occupancy (OB_OCC) is closed.
3. A closed channel without its FORCE_CLOSE bit is opened on the lowest
   free unmarked lane.

After each change the throttle starts no other, of the policy or of a
software command, for 4N + 8 cycles, so that the occupancy and lane
state that the policy reads are current. The wait counts from the end
of the change, its last GRANT, and starts again at a link restart. The
opening of every outbound channel after training (section 7.1) counts
as a change, so the first policy change comes no sooner than 4N + 8
cycles after it. A software command written to CMD is executed before
any policy change. A move or open is rejected unless the lane is free,
and a close is rejected unless the channel is open. The policy may
undo a software change, so directed tests clear POLICY_EN.

9 Clock gating
==============

There are 4N regional gates: one for each outbound slice, inbound
slice, transmit lane and receive lane. Each is an ICG cell behind a
wrapper, driven by its own enable flip-flop beside it, with no logic
between. The enable flip-flop of a lane gate takes the throttle's
registered term for its region. That of a slice gate takes the OR of
the throttle's term and the monitor's registered gate term, so every
enable is one gate from its controller flip-flops. The enable rules
are the following.

==================  ====================================================
Region              Enabled while
==================  ====================================================
transmit lane l     l carries a channel, or a change is preparing or
                    draining it
receive lane l      l is taken for a channel, or a MOVE is preparing it
outbound slice c    c is open, or not every sent flit of c is acked,
                    or fewer than 8 cycles have passed since c closed,
                    or a change concerns c, or the monitor's gate term
                    is high
inbound slice c     c is open, or its hold buffer or pipeline holds a
                    flit of c, or the monitor's gate term is high
==================  ====================================================

Every gate is open during a reset, a link restart and training, and
in the shift mode. The fabric credit counters of the inbound slices,
the monitor's alarm filters and window timer, the sideband, the
throttle and the registers are not gated. A lane is gated only while
its output register holds the idle word, so a gated transmit lane
sends idle.

The monitor's counts of channel c stand in the slice regions of c.
The outbound count and OB_OCC of c run on the outbound slice's gated
clock, and the inbound count and IB_OCC on the inbound slice's. A
gated slice has no events, so its counts need only the edges that
publish or clear them. The monitor's gate term is high two cycles
before every edge that ends a window, and in the cycle after a change
of WINDOW or a reset. It thus opens every slice gate for the edge
that ends a window and for the second edge after a restart.

The first window end after WINDOW changes to zero comes one edge
after the change, too early to be announced. Each region therefore
keeps, as of its last edge, the monitor's count of clearing edges
(modulo 4) and its parity of publishing edges. A region that has
missed a clearing edge reads its count as zero, and one that has
missed a publishing edge or the first edge of a reset reads its
occupancy as zero. These are the values that an ungated count holds
there, because the gated slice had no events. A region misses at most
two clearing edges and one publishing edge before its next edge, so
the copies cannot wrap.

In the layout each regional gate is copied by place. The placer
spreads a region over several stripes and puts the monitor's counts of
every slice region in the south band, so one gate at a region's median
would drive a tree across most of the block. The clock stage groups
each region's flip-flops by place, those in the band apart, so that
each flip-flop lies within 40 um of its group's median and a group
holds 4 to 50 of them. The largest group keeps the gate and its enable
flip-flop; every other group gets a copy of the gate: the same cell,
on the same enable net and the same test pin, at the group's median.
A region therefore still has one enable and one enable flip-flop, and
every copy opens and closes with its gate. A group of fewer than 4
joins the nearest larger group within 40 um, and one farther out keeps
a copy of its own, because a lone register or lockup latch far from its
group's gate draws that group's tree out to it. Ungated flip-flops are
grouped the same way, on a buffer a group.

A slice event reaches the counts two edges late, through the slice's
status register and the monitor's input register. A slice may
therefore have an event only in a cycle in which its gate's enable is
high. An assertion at each slice gate checks this in simulation.

At least 85% of the core_clk flip-flops must stand behind regional
gates, counted by the net at each flip-flop's clock pin. In route-15
the share is 87.7% (12,328 of 14,065 flip-flops, clock report of make
checks).

Below its slice's regional gate, each hold buffer has two port gates
(irlc_port_gate), one for the read clock pins and one for the write
clock pins of its SRAM pair. A port gate is the kit's ICG cell with no
logic around it. Its enable is the port enable of the same cycle, which
also drives the SRAMs' ``ren_in`` or ``wen_in``, and its test pin is
``scan_en``. The table gives the enables.

==============  ============================  ===============================
Port gate       Clocks                        Enabled while
==============  ============================  ===============================
u_port_read     rclk of both SRAMs            ``read_enable`` is high
u_port_write    wclk of both SRAMs            ``write_enable`` is high
==============  ============================  ===============================

The ICG's latch takes the enable while the slice clock is low, so the
SRAM port sees the rising edge at which it reads or writes and no
other. An idle port takes no clock edge. The port gates do not use the
regional gates' wrapper, whose enable flip-flop would open the gate one
cycle after the enable. The first flit written after an idle cycle
would then be lost, and a drain of one cycle would read nothing, so I5
would load the previous flit again. The read data of an idle read port holds
its last value, as with an ungated clock.

The port gates are not regional gates. They are not counted among the
4N gates, and the rules above on enables and on the gated share apply
to the regional gates alone.

In the layout the two port gates of each SRAM pair are placed beside
the pair's clock pins. They take the slice clock from a copy of their
region's gate placed there, which hangs on the stripe's tap like every
other copy, so the port gate's own delay falls within the depth of the
region's tree. Each port gate drives one BUFx16f buffer at the two SRAM
clock pins of its port. The copy is padded with the other branches of
its tap, and pad cells ahead of a port gate bring its pins to the mean
of its region's flip-flops. The 16 copies at the SRAM pairs are counted
among the copies of section 1. A port gate fed through one more buffer
from its regional gate's output, at the leaves of the region's tree,
put the SRAM pins 31.3 to 55.5 ps after their region's mean at SS in
the clock stage. Pad cells only add delay, so the region's other pins
would have had to be delayed by as much, against the 380 ps insertion
target.

10 Latency
==========

A flit that the fabric presents in cycle t on an open channel with
nothing waiting leaves on ``lnk_tx_data`` in cycle t + 4. The word
register behind the encoder loads it at the core_clk edge that ends
cycle t + 3, the output register launches it at the falling edge in
cycle t + 4, and the mirror takes it at the tx_clk rise that ends cycle
t + 4. The latency is 4 cycles, counted to the cycle in which the word
leaves, and 4.5 cycles to the pins, within the 6 cycles of the
requirements.

The elastic buffer starts reading two entries behind its writer at
training and then runs freely, since rx_clk and core_clk have the
same frequency. The inbound latency, from the rx_clk edge that
captures a word at the pins to the core_clk edge that presents its
flit on ``fab_out_data``, is therefore 8 or 9 core cycles, fixed once
the link trains, when the fabric holds a credit and the hold buffer is
empty.

11 Memories
===========

Each slice holds 128 flits in two fakeregfile_128x64 macros, one for
data bits 63 to 0 and one for bits 127 to 64, so the block has 4N = 32
macros. Each macro has a write port and a read port, each on the
slice's gated clock through a port gate of its own (section 9). Write
masks are tied high. A read returns the entry as it was before a write
to the same address in the same cycle, and the
slices never rely on that case. The kit's model of this macro has
other ports, so the project uses its own model. The macro's Liberty
view is typical only (218 ps read) and is derated by 10%, so figures
that rest on it are estimates.

12 Monitor and counters
=======================

The monitor counts, for every channel, the flits accepted from the
fabric (outbound) and delivered to the fabric (inbound) over a window
of 2^WINDOW cycles, and keeps the counts of the last complete window
in OB_OCC and IB_OCC. Error and event counters are 16 bits wide and
saturate. They are cleared only by rst_n.

13 Floorplan
============

The outline is a rectangle about 2.5 times as tall as it is wide.
A south band holds the registers, throttle, monitor, sideband,
elastic-buffer pointers, synchronizers and the core_clk entry. Above
it, N channel stripes of equal height stack from south to north, with
channel c in stripe c. A stripe holds slices c on its west side and
lanes c on its east side, with the pins of channel c at the stripe's
height on both edges.

The SRAMs stand upright (R0 or MY), never turned by 90 degrees,
because the gates of a FinFET process run in one direction across the
die. An upright macro is 33.6 um tall, so the stripe height is set by
one macro height plus rows for taps. Each stripe's four macros stand
in columns with standard-cell channels between them, with their pins
facing the slice logic. Horizontal wiring crosses them on M6. The two
crossbars run vertically on M5 and M7 over the whole width. M8 and M9
carry only power. The outline, stripe height and pin pitches are
derived in the flow's floorplan script, and the placed figures are
recorded in runs/.

14 Timing budgets
=================

The setup uncertainty is 20 ps and the hold uncertainty 8 ps, with 5%
derates on cells and nets and 10% on the SRAMs. The table gives the
port budgets (minimum and maximum external delay).

==============================  ========  ==============  ==============  ==============
Ports                           Clock     Input (ps)      Output (ps)     Against
==============================  ========  ==============  ==============  ==============
``lnk_rx_*``                    rx_clk    200 to 340                      rx_clk pin
``lnk_tx_*``                    tx_clk                    -200 to 340     tx_clk pin
``fab_*``                       core_clk  0 to 300        0 to 300        mean arrival
``apb_*``, ``scan_*``, shift    own       0 to 4,500      0 to 4,500      mean arrival
==============================  ========  ==============  ==============  ==============

Input ports are driven by BUFx4_ASAP7_75t_R. Loads are 4 fF on the
west edge, 15 fF on the east edge and 5 fF on the south edge.

Inbound data changes 200 to 340 ps after rx_clk rises at the pins, so
the capture registers stand in a column at the east edge on their own
rx_clk spine, with an insertion delay below about 185 ps at SS, test
mux included. tx_clk is core_clk, not inverted, and its branch is
described below (DR-7, C-1).

The lnk_tx outputs must change 208 to 320 ps after each tx_clk rise at
the pins, the window less the uncertainty. Let S be the delay from the
point where tx_clk leaves the output registers' clock to an output pin,
and C that from the same point to the tx_clk pin. Setup then needs
0.95 C - 1.05 S of at least 20 ps and hold needs 1.05 C - 0.95 S of at
most 132 ps, so the sum of setup and hold slack is 112 ps less a tenth
of C + S and less the spread of S over the 1,104 outputs. The output
registers launch on the falling edge, half a period after the edge that
tx_clk forwards, which gives 340 ps of the offset at every corner, and
only C - S is left to the branch.

S and C are therefore kept short and alike. A transmit tree of its own
(tx tree) leaves the core_clk trunk at the middle of the stripe stack
and runs along the link column to one tap for each pair of stripes.
All delay that balances the transmit lanes against the rest of the
block stands above the tree's root, on the path that both share. Each
transmit-lane gate stands beside its tap, and below it one driver and
six leaf buffers clock the lane's 137 output registers, which stand in
the link column. The rest of the lane is grouped by place like a
region, on copies of the lane's gate fed from the core_clk taps (9
Clock gating). The sideband's eight output registers hang on the lowest tap
through a buffer in place of a gate, padded to the lanes' arrival.
Every output register is a falling-edge SDFLx4 SLVT cell, which takes
the word half a cycle after the rising-edge word register behind the
encoder. It drives one INVx2 SLVT inverter and its scan successor, and
the inverter drives a BUFx12f SLVT port buffer alone. No logic reads
the output register, since the lane and the sideband read their
rising-edge registers. The nets of each output stage are kept from
repair, and the sideband's branch buffer is sized to the lanes' median
falling arrival. tx_clk leaves the tree's root through a chain of
clock buffers and pads and the same port buffer as the outputs, with no
inverter. The chain is counted so that the least slack over SS and FF
is largest.

The table gives the budget at SS and FF from the kit's Liberty tables at
the planned loads, with the mean of rise and fall. It was drawn up for
rising-edge output registers and a forwarding inverter in the chain,
before the swap. The run record "lnk_tx window budget against sign-off
timing, logic-01" prices the swap, and the built branch's figures are
those of the layout.

========================================  ==========  ==========
Part of the path (ps)                     SS          FF
========================================  ==========  ==========
tx tree, two levels below the root        50          32
Transmit-lane gate                        30          16
Driver and leaf buffer                    35          23
Output register, clock to QN              75          37
Inverter and port buffer, to the pin      50          28
S                                         240         136
C (chain, inverter and port buffer)       316         202
Sum of setup and hold slack, no spread    56          78
========================================  ==========  ==========

The budget leaves out the kit's early and late pin capacitances and the
part of the common path's early-late difference that pessimism removal
does not credit, and C - S shrinks from SS to FF because S carries
wire delay that does not scale with the corner. The sum on the built
branch is a figure of the layout. In route-13's whole sign-off run the
worst lnk_tx setup and hold slacks at SS are 12.4 and 11.6 ps, a sum of
24.0 ps.

A duty-cycle error of core_clk moves the falling edge that launches
the outputs against the tx_clk rise. A high phase longer than half the
period moves the change later and takes setup slack, and a shorter one
moves it earlier and takes hold slack. The constraints model no duty
cycle, so the limit at the block's pin is an integration requirement
(irlc Integration Notes, section 4.4).

Every crossing between asynchronous clocks has a maximum delay of one
core period and no hold check. The crossings are the elastic buffer
(data held behind synchronized Gray pointers), the reset
synchronizers, the APB request and acknowledge handshake, the bus
reset level from apb_clk to core_clk (a 2-flop synchronizer) and the
droop-alarm synchronizers.

The APB address, write data and direction pass no apb_clk register.
They go straight into core_clk registers, which load them once the
synchronized request is seen, and the bus holds them from the setup
phase until pready. The functional SDC gives them the bus's input delay
of 4.5 ns on apb_clk and a maximum delay of 4.5 ns plus one core period
to those registers, with no hold check. The testbench checks in every
access that the inputs are held.

15 Verification plan
====================

The self-checking testbench drives the fabric ports of the block and
a behavioural mirror on the link ports. The table lists its runs.

============  ===========================================================
Run           Content
============  ===========================================================
workload      all channels at full rate both ways, throughput and latency
              figures, activity for power
changes       moves, closes and reopens under full load, order and loss
              checks, 400-cycle limit, simultaneous changes on both sides
errors        single and double errors on lanes and sideband, during
              changes and replays, double errors on idle lanes (DR-1),
              dropped NAK and GRANT (DR-2)
credits       reopen with a stalled far fabric (DR-3), credits returned
              while an inbound slice is gated (DR-4)
resets        each reset alone in mid-traffic, at minimum length, alone
              and together, from a random start state, in each cycle of
              an APB transfer, and an access in the first cycle after
              each reset
policy        droop alarms driving closes and moves, and register access
restart_odd   a reset of the mirror that moves its frame by an odd number
              of cycles, and a moved frame without a reset (7.8)
restart_wait  link restarts while both sides wait to open (7.8)
commands      software commands dropped by a link restart (7.8)
lanes         every channel moved over every lane both ways, and every
              channel closed and reopened
stale_train   resets of one side alone while the mirror's old symbols
              are in flight, against the quiet time (4.2, 7.8)
window_edge   markers and flits exactly 128 from the expected count, and
              a repeated NAK (7.2, 7.3)
============  ===========================================================

The reset runs (resets, stale_train, restart_odd and restart_wait) are
also made from a random start state, with their checks unchanged:
every register, latch and SRAM word of the block starts from random
two-state values drawn from the run's seed, while the mirror and the
fabric models start as in every other run. On the RTL each of the four
runs is made at 8 seeds or more, and on the final netlist of the ECO
stage each at 2 seeds or more.

The port gates are also checked outside these runs. Copies of the RTL
with the read or the write gates held closed, or with the enable
registered as in the regional gates' wrapper, must fail the errors and
credits runs, and the workload run must show two edges at every SRAM
clock pin in each cycle that enables its port and none in any other.

Each review finding and each counterexample of the protocol models has
a directed test, listed in the design review table.
