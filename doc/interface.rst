.. ======================================================================
.. interface.rst   irlc ports, registers and access rules
.. ======================================================================

=====================
irlc Interface
=====================

1 Ports
=======

The block has the ports below, listed by edge, with N = 8. Channel c
uses bits ``c*128 +: 128`` of the flit buses and ``c*137 +: 137`` of the
lane buses. Every output is driven by a flip-flop, except ``tx_clk``
and the scan outputs.

1.1 West edge
-------------

The west edge joins the abutting fabric router, on core_clk.

======================  =====  ========  ==================================
Port                    Dir    Width     Function
======================  =====  ========  ==================================
fab_in_valid            in     N         flit on channel c this cycle
fab_in_data             in     N*128     outbound flits
fab_in_credit           out    N         one credit returned for channel c
fab_in_open             out    N         channel c open
fab_out_valid           out    N         flit delivered on channel c
fab_out_data            out    N*128     inbound flits
fab_out_credit          in     N         one fabric buffer freed for c
fab_out_ready           out    1         credit counters out of reset
======================  =====  ========  ==================================

1.2 East edge
-------------

The east edge joins the boundary wires to the mirror.

======================  =====  ========  ==================================
Port                    Dir    Width     Function
======================  =====  ========  ==================================
lnk_tx_data             out    N*137     outbound lane words
lnk_tx_sb               out    8         outbound sideband
tx_clk                  out    1         forwarded clock, core_clk not inverted
lnk_rx_data             in     N*137     inbound lane words
lnk_rx_sb               in     8         inbound sideband
rx_clk                  in     1         mirror's forwarded clock
======================  =====  ========  ==================================

lnk_tx_data and lnk_tx_sb are driven by falling-edge flip-flops, which
take the word and the sideband byte half a core_clk cycle after the
rising-edge registers that form them. They change 200 to 340 ps after
each tx_clk rise at the pins (specification, section 14). The
specification, section 4.2, gives the edges at which they take the idle
word and all ones in a reset.

1.3 South edge
--------------

The south edge carries the clock, resets, alarms, the register bus and
scan.

======================  =====  ========  ==================================
Port                    Dir    Width     Function
======================  =====  ========  ==================================
core_clk                in     1         core clock, 680 ps
rst_n                   in     1         core and link reset, active low
droop_alarm             in     4         droop alarms, asynchronous
apb_clk                 in     1         register bus clock, 10 ns
apb_rst_n               in     1         register bus reset, active low
apb_psel                in     1         APB select
apb_penable             in     1         APB enable
apb_pwrite              in     1         APB write
apb_paddr               in     12        APB byte address
apb_pwdata              in     32        APB write data
apb_prdata              out    32        APB read data
apb_pready              out    1         APB ready
apb_pslverr             out    1         APB error
scan_en                 in     1         scan shift enable
scan_mode               in     1         test clock select
scan_in                 in     16        scan chain inputs
scan_out                out    16        scan chain outputs
======================  =====  ========  ==================================

2 Register bus
==============

The registers follow the APB protocol on apb_clk. Each access crosses
to core_clk by a request and acknowledge handshake and completes with
``apb_pready`` high within 10 apb_clk cycles of its access phase. The
registers themselves are on core_clk and are reset by rst_n.

An access ends with ``apb_pslverr`` high and has no effect in each of
these cases.

- The address is not in the map, or bits 1 to 0 are not zero.
- A write goes to a read-only register.
- The core domain is in reset when the access phase begins, as the bus
  interface sees it. The bus interface learns the core's reset state
  through a two-flop synchronizer, so it also refuses an access whose
  access phase begins up to three apb_clk cycles after the core domain
  leaves reset. A refused access ends within three apb_clk cycles.

An access that has started its handshake when rst_n falls waits for
the core domain to leave reset and then completes. It takes effect
either before the reset, which then clears it, or after it on the
reset values. ``apb_rst_n`` alone abandons an access in progress, whose
write may or may not have taken effect. While the bus interface is in
reset the core side takes no access (specification, section 4.2).

The bus interface leaves reset four apb_clk edges after apb_rst_n
rises. An access whose setup phase comes earlier is taken then, and is
judged as an access that begins at that point. After the bus interface
leaves reset it completes no access until the acknowledge of an
abandoned access has fallen.

3 Register map
==============

The table lists the registers. Addresses are byte addresses, c is a
channel and l a lane, both from 0 to N-1. Fields not listed read zero
and ignore writes. Counters are 16 bits wide and saturate.

=============  ================  ====  ============  =========================================
Address        Name              Type  Reset         Fields
=============  ================  ====  ============  =========================================
0x000          ID                RO    0x49524C43    identifier
0x004          PARAM             RO    N             3:0 N
0x008          CTRL              RW    0x00000001    0 POLICY_EN
0x00C          ALARM_FILTER      RW    0x04000008    7:0 ASSERT, 31:16 RELEASE (cycles, zero
                                                     acts as one)
0x010+4k       ALARM_LANES[k]    RW    see 3.1       N-1:0 lanes marked by alarm k, k = 0 to 3
0x020          FORCE_CLOSE       RW    0             N-1:0 channels kept closed by the policy
0x024          WINDOW            RW    8             3:0 log2 of the occupancy window
0x030          STATUS            RO    0             0 LINK_ACTIVE, 1 CHANGE_BUSY (a change of
                                                     this side's outbound channels runs, from
                                                     its start to its last GRANT),
                                                     2 ELASTIC_RUNNING, 3 FAB_OUT_READY
0x034          CMD               RW    0             write: 1:0 OP, 7:4 CHANNEL, 11:8 LANE.
                                                     read: 0 PENDING, 1 DONE, 2 REJECTED
0x040+4c       TX_CHANNEL[c]     RO    see 3.2       3:0 LANE, 4 OPEN, 5 REGION_ON
0x080+4c       RX_CHANNEL[c]     RO    see 3.2       3:0 LANE, 4 OPEN, 11:8 SECOND_LANE,
                                                     12 SECOND_VALID, 13 DROP, 14 REGION_ON
0x0C0          LANE_GATES        RO    see 3.2       N-1:0 transmit lanes on,
                                                     N+15:16 receive lanes on
0x0C4          ALARMS            RO    0             3:0 active, 7:4 synchronized
0x100+4c       OB_OCC[c]         RO    0             15:0 flits accepted in the last window
0x140+4c       IB_OCC[c]         RO    0             15:0 flits delivered in the last window
0x180+4l       LANE_CORRECTED    RO    0             15:0 corrected words of lane l
0x1C0+4l       LANE_UNCORR       RO    0             15:0 uncorrectable words of lane l
0x200          SB_CORRECTED      RO    0             15:0 corrected sideband symbols
0x204          SB_DROPPED        RO    0             15:0 dropped sideband symbols
0x208          NAK_SENT          RO    0             15:0 NAK symbols sent
0x20C          NAK_RECEIVED      RO    0             15:0 NAK symbols received
0x210          CHANGES           RO    0             15:0 changes of this side's outbound
                                                     channels that ended with their last GRANT
0x214          LINK_RESTARTS     RO    0             15:0 link restarts
=============  ================  ====  ============  =========================================

3.1 Alarm lanes
---------------

ALARM_LANES[k] resets to the lanes l for which 4l/N, rounded down,
equals k. At N = 8 the reset values are 0x03, 0x0C, 0x30 and 0xC0.

3.2 Channel status
------------------

After a reset or a link restart, and until the link is ACTIVE, every
channel reads closed with LANE equal to its own number, and every
region and lane reads on. Once channels open, TX_CHANNEL[c] and
RX_CHANNEL[c] read OPEN with LANE c. A channel closed after that reads
the lane that it last used. A closed channel keeps its DROP bit until
it takes a word again, which is normally the marker of its reopen.

3.3 Commands
------------

A write to CMD with OP 1 moves an open channel to LANE, or opens a
closed one there. OP 2 closes the channel. A write with OP 0 or 3
starts nothing. It clears DONE and REJECTED and leaves PENDING clear.

A command is taken when no change is running and the wait after the
last change has passed (section 8 of the specification), before any
policy change. A command written while the link is not ACTIVE stays
PENDING and is taken once the channels have opened and that wait has
passed. A write while a command is pending replaces it. PENDING is set
by the write and cleared when the command is taken. DONE is set when
it completes and REJECTED when it is refused, by the rules of section 8
of the specification or because its CHANNEL, or the LANE of a move or
open, is N or more. Both are cleared by the next write. A write while
a command runs clears that command's record. The command runs to its
end with neither DONE nor REJECTED set, so DONE and REJECTED report the
command written last.

4 Requests that meet
====================

The table gives the outcome wherever two requests can meet on one
address or resource.

==========================================  =====================================================
Requests                                    Outcome
==========================================  =====================================================
APB write to CMD while a change runs        held as PENDING and taken after the change
                                            (section 3.3)
APB write to CMD while PENDING              the new command replaces the pending one
Software command and policy change          the software command is taken first
Mirror's request and own change in one      GRANT goes first, then requests and ACK or NAK
slot                                        alternate by frame (specification section 7.4)
ACK and NAK for one channel                 only one is sent per slot. NAK while in DROP
Fabric flit and acknowledgement on one      both take effect in the cycle. A freed entry is
channel in one cycle                        free for the next flit
NAK and new flit in one cycle               the flit is written. The rewind applies to sending
Close and NAK on one channel                the rewind is kept and replayed after the reopen
fab_out_credit and delivery in one cycle    both take effect. The count is unchanged
Link restart and a change                   the change is abandoned
Droop alarm during a change                 the policy waits for the change to end
APB read of a counter while it counts       the value before or after the count, order free
==========================================  =====================================================
