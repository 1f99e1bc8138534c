.. ======================================================================
.. design_review.rst   review findings of the irlc plan and their fixes
.. ======================================================================

=========================
irlc Design Review
=========================

1 Findings
==========

The plan was reviewed before design work by working concrete cases
through it. The table lists each fault that a case showed, its
severity, the fix that the specification now carries and the test or
run that covers it. Runs are the testbench runs of the verification
plan (specification section 15) and the layout runs recorded in
runs/. A row whose cover has not yet run says so.

======  ============================================  ========  ==============================================  ===============================================
Item    Failing case                                  Severity  Fix                                             Covered by
======  ============================================  ========  ==============================================  ===============================================
DR-1    Two data-bit errors on an idle word whose     high      The receiver compares every word with idle      Unit test of the receive lane over every single
        columns add up to a third data column give              and markers first. A word with a non-zero       and double error on the idle word. Bench run
        a syndrome that corrects into a flit that               syndrome and at most two ones in data bits      errors, with double errors on idle lanes.
        was never sent, and the delivered count                 127 to 16 is uncorrectable (specification
        runs ahead.                                             6.2).
DR-2    One flipped parity bit drops a GRANT that is  high      16-bit symbols under a (16,11) SEC-DED code,    Message model. Bench run errors, with single
        never sent again, a dropped NAK freezes a               requests repeated every request frame until     and double sideband errors and dropped GRANT
        channel, and two flipped bits turn an ack               answered, idempotent messages, NAK with the     and NAK symbols during a change and a replay.
        of 20 into 23.                                          receiver's expected count (6.3, 7.3, 7.4).
DR-3    A channel reopened after a stall received     high      One credit count per channel across close and   Bench run credits, reopen with a stalled far
        128 fresh credits with its hold buffer full,            reopen. No credits while closed. Parked flits   fabric and a full hold buffer.
        and about 115 flits were lost.                          go first, then credits for free entries only
                                                                (5.1).
DR-4    Credits returned by the fabric while an       high      The fab_out_credit inputs and their counters    Bench run credits, credits returned while an
        inbound slice is gated were lost, and the               run on the ungated clock (5.2, 9).              inbound slice is gated, then reopen.
        channel never delivered again.
DR-5    The rx_clk and APB flops could not shift on   medium    Test clock muxes at the rx_clk and apb_clk      Shift-mode sign-off run and the scan shift
        core_clk, so scan needed the mirror's clock.            roots select core_clk under scan_mode (4.1).    simulation (not yet run: scan is stitched after
                                                                                                                placement).
DR-6    A break-then-make move parked 12 to 26        high      Moves are made before they break: the mirror    Bench run changes, moves under full load with
        flits, and at full load the backlog never               takes the channel from both lanes, the sender   the latency of every flit after the move.
        drained, so every later flit took 18 to 32              switches between two flits (7.5, 7.6).          Pipeline model.
        cycles against 6.
DR-7    With tx_clk from one leaf and the output      high      tx_clk and the transmit-lane output registers   Sign-off timing of the lnk_tx budgets at SS and
        registers on others, a late register missed             share one east branch, and tx_clk is delayed    FF, and the clock report's spread of the output
        the 340 ps edge of the window at FF.                    to centre the window (14).                      registers (after clock tree synthesis).
DR-8    Four upright macros filled a 35 um stripe     high      The plan's fix turned the macros by 90          First placement's pin access and global route,
        and made a wall 280 um tall that blocked                degrees. That rotation is not allowed in a      and the floorplan check in CI (orientation,
        M1 to M4.                                               FinFET process (case R-4 below), so the macros  keep-outs).
                                                                stand upright in columns with channels
                                                                between them (13).
DR-9    The tree builder left gated and ungated       medium    SRAM clock pins hang on their region's tree,    Clock report over all flops and SRAM clock pins
        branches and a separate macro tree about 80             ungated leaves are balanced against gated       at SS and FF (not yet run: clock tree after
        ps apart, against 60 ps of allowed skew.                ones, every branch is padded to the slowest.    placement).
DR-10   The plan's grid would drop 5.6 to 6.6% at     medium    The supply is fed under the pads of an assumed  Sign-off power and ir checks on the first
        3.5 W/mm2 against 3%.                                   bump array and the upper straps are sized for   routed layout (not yet run).
                                                                about 2%.
======  ============================================  ========  ==============================================  ===============================================

2 Cases from the second review
==============================

A second reading of the plan and the requirements found the cases
below. The table gives the outcome of each on the design as it
stands.

======  ============================================  ========  ==============================================  ==============================================
Item    Failing case                                  Severity  Fix                                             Covered by
======  ============================================  ========  ==============================================  ==============================================
R-1     Acks counted modulo 64 alias when a MOVE      high      Acks and NAKs carry 8-bit counts, modulo 256,   Bench run lanes, 49 moves on each side at full
        displaces three acks in a row, and 64                   which covers 128 outstanding flits (6.5,        load, with acks displaced by requests.
        hold-buffer entries are never freed.                    7.2).
R-2     After a NAK the receiver cannot tell the      high      Every replay and reopen starts with a marker    Bench run errors, repeated NAKs and a marker
        first replayed flit from later ones, so it              word carrying the count of the next flit. The   lost to an error. Message model.
        takes flit 30 as 10 or delivers 10 to 25                receiver numbers the following flits from it
        twice.                                                  and discards duplicates (6.1, 7.3).
R-3     Both sides close channel 7 at once. Each      high      Each side answers the mirror's request while    Bench run changes, simultaneous changes on the
        side's repeated request fills its own slot              its own is pending. GRANT goes first in a       same and on different channels. Message model.
        7, no GRANT is sent and both changes hang.              slot, then requests and answers alternate by
                                                                frame (7.4).
R-4     The plan turned all 32 SRAMs by 90 degrees,   high      Macros stand upright (R0 or MY) in columns      Floorplan check in CI, which fails on a macro
        which a FinFET process does not allow.                  with standard-cell channels between them, and   turned by 90 or 270 degrees.
                                                                are crossed on M6 (13).
R-5     Credits that the fabric returns while irlc    high      A registered output fab_out_ready stays low     Bench run credits and run resets, credits
        is still in reset are lost, and a reset of              until the credit counters leave reset. After    offered before and after fab_out_ready rises
        irlc alone leaves the fabric with no reason             each rise the fabric returns one credit per     and a reset of the block alone in mid-traffic.
        to return its credits again.                            free buffer (5.2).
======  ============================================  ========  ==============================================  ==============================================

3 Protocol model findings
=========================

The protocol models found the cases below in earlier texts of the
specification. Each is fixed there and in the RTL.

======  ============================================  ========  ==============================================  ==============================================
Item    Failing case                                  Severity  Fix                                             Covered by
======  ============================================  ========  ==============================================  ==============================================
M-1     The mirror opened its outbound channels       high      Inbound channels are taken at activation,       Message model open_race. Bench runs resets and
        before this side took its inbound ones, so              outbound ones open two frames later (7.1).      restart_odd.
        a marker arrived unseen and a later flit
        was taken as the first.
M-2     A side in reset sent zero, which decodes as   medium    The sideband sends all ones in reset (4.2).     Message model zero_reset. Bench run resets.
        ACK 0, so an active mirror freed entries
        early.
M-3     A NAK repeated before its marker arrived      low       The sender moves its sent count up to an ACK    Slice pipeline model stale_nak. Bench run
        left the sent count behind a later ACK.                 that passes it, after a marker (7.3).           errors.
M-4     DONE taken before the last word on the old    high      DONE is sent after the switch and the drain,    Slice pipeline model early_done. Bench runs
        lane disarms it too early.                              and lanes and sideband have equal latency       changes and lanes.
                                                                (7.5).
======  ============================================  ========  ==============================================  ==============================================

4 Layout findings
=================

The layout runs found the case below against the plan. It is fixed in
the specification and the RTL.

======  ============================================  ========  ==============================================  ==============================================
Item    Failing case                                  Severity  Fix                                             Covered by
======  ============================================  ========  ==============================================  ==============================================
L-1     The clock report of the placed trees (run     medium    The monitor's counts and OB_OCC and IB_OCC of   Monitor unit test with gated regions, window
        cts-03) gives a gated share of 82.7% against            each channel run on its slice gates. A          ends forced and missed, restarts and resets
        85%. The monitor's 512 count flip-flops run             registered monitor term opens the slice gates   while gated, at N = 5, 8 and 10. Bench runs
        on the ungated clock.                                   for window ends and after restarts, and each    with unchanged figures, and with assertions
                                                                region keeps copies of the clearing and         on, where the gate assertion holds. The bench
                                                                publishing counts that cover a missed edge      never gates a region across a restart. 86.6%
                                                                (9).                                            in synthesis. The clock report of the placed
                                                                                                                trees is not yet rerun.
======  ============================================  ========  ==============================================  ==============================================

5 Covers run on the routed layout
=================================

The layout covers that the tables above mark as not yet run have run on
the routed layout of route-05 (flow 89c193f, RTL 27a25ad). The table
gives each result, from the whole sign-off run of route-05 and the
project's checks on the same database (runs/13_routing.rst).

======  ==============================================================================
Item    Result on route-05
======  ==============================================================================
DR-5    Shift-mode sign-off timing passes at SS, TT and FF, and the scan shift
        simulation of the routed netlist passes on all 16 chains.
DR-7    Not met. The lnk_tx output setup misses by 48.3, 37.4 and 27.9 ps at SS,
        TT and FF, and output hold by 37.9 ps at SS. The output registers stay
        within 19.8 ps of each other at SS (clock report); the window is taken
        by derates on the unshared register branch and tx_clk chain (listed in
        signoff/pending).
DR-8    The macros stand upright; the floorplan check passes in CI, and detailed
        routing ends with no violation once M5 is blocked over each SRAM pin
        edge (run record Routing, section 2).
DR-9    Not met at the latest pins. core_clk skew is 112.7 ps at SS and 83.5 ps
        at FF over all flops and SRAM clock pins, against 60 ps, most regions
        holding 11 to 33 ps; sign-off's clocks check passes (listed in
        signoff/pending).
DR-10   Met. Static drop 1.93% on VDD and 2.34% on VSS against 3%, from sign-off's
        ir check with the supply fed at the M9 pin shapes.
L-1     Met. 11,240 of 12,973 core_clk flops (86.6%) behind the 32 regional gates,
        counted in the final netlist by the clock report.
======  ==============================================================================

6 Review of the transmit clock branch
=====================================

The transmit clock branch of the plan's timing budgets (section 14)
changed the clocking plan, and its review found the cases below. Each
was timed on a model of one lane and one tap with the kit's Liberty.

======  ============================================  ========  ==============================================  ==============================================
Item    Failing case                                  Severity  Fix                                             Covered by
======  ============================================  ========  ==============================================  ==============================================
T-1     The budget leaves out the early and late pin  high      S shortened by an SDFHx4 SLVT output register,  make tx-budget and the clock report on
        capacitances and the uncredited part of the             an SLVT gate and BUFx12f SLVT port buffers.     placement wires (run record on the transmit
        common path's early-late difference. The sum            Not met: copies of the lane gates that kept     clock branch, cts-08 to cts-10), and sign-off
        of setup and hold slack at SS is 4.3 ps in              the output registers on the short branch        slack on the final layout. Listed in
        the model, and no whole chain length passes             reached an SS sum of 3.0 ps but fail the        signoff/pending.
        SS and FF.                                              equivalence check, and were removed.
T-2     The sideband's registers on one buffer below  high      The sideband hangs on the lowest tap through a  The clock report's spread of the 1,104 output
        a tap are clocked 69 ps before the lanes'               buffer and a leaf, padded to the lanes' output  registers (10.0 ps at SS on cts-09), which
        output registers: SS hold -47.2 ps.                     registers (plan, section 14).                   holds the sideband's eight.
T-3     The falling edge at the root, which becomes   medium    Pads that pass both edges alike halved the      Run record on the transmit clock branch,
        tx_clk, lags the rising edge by 11.6 ps at              offset (cts-10), but their uncredited early-    cts-10. The duty cycle is an integration
        SS and 0.4 ps at FF, and a duty-cycle error             late difference lowered the SS sum by 8 ps, so  requirement (integration notes, section 4.4,
        of core_clk moves the window one for one.               they were not kept. The SDC models no duty-     and the README).
                                                                cycle error.
T-4     A root halfway up the block is not halfway    low       The root stands at the middle of the stripe     Placement of tx_tree_0_8 by flow/clock.tcl.
        up the stripes, so its taps are unequal.                stack.
======  ============================================  ========  ==============================================  ==============================================

7 Sign-off findings
===================

The sign-off runs and a reading of the routed design found the cases
below. The table gives each fix and the run that covers it. Figures of
route-10 come from its clock report and its whole sign-off run.

======  ============================================  ========  ==============================================  ==============================================
Item    Failing case                                  Severity  Fix                                             Covered by
======  ============================================  ========  ==============================================  ==============================================
S-1     The APB address, write data and direction     medium    The locked limits now allow 5.18 ns, so the     Crossing check of route-11 and logic-01: 10 of
        are bounded as asynchronous inputs, so the              inputs carry the bus's 4.5 ns input delay on    10 items, the 41 held-input crossings
        crossing check finds no qualifier for them              apb_clk and a bound of one core period after    qualified by the synchronized request (run
        and they stand under the scheme other, not              it to the three registers that load them        record route-11). The bench's check that they
        verified (whole run route-05).                          (specification section 14). The testbench       hold passes in every run and fails on the
                                                                still checks in every access that they hold     probes held_data, held_glitch and held_psel.
                                                                from the setup phase until pready.
C-1     lnk_tx window against tx_clk: the sum of      high      Transmit tree of its own with tx_clk at its     Whole run route-10: SS setup -3.1 ps at one
        setup and hold slack at SS was about -30 ps             root and one uniform output stage (SDFHx4,      end, SS hold -10.8 ps, TT setup -11.7 ps, FF
        (whole run route-05: SS -48.3 and -37.9 ps).            INVx2, BUFx12f), the sideband padded to the     setup -17.6 ps. Listed miss after the redesign
                                                                lanes (rows T-1 to T-4). Two more attempts,     and two more attempts.
                                                                cts-09 and cts-10.
C-2     SRAM clock pins 30 to 80 ps early once        high      SRAM buffers at leaf depth and padded in the    Clock report of route-10: 47.4 ps at SS and
        routed, core_clk skew 112.7 and 83.5 ps at              clock stage; the ECO stage pads early branches  30.8 ps at FF over 13,037 flops and SRAM clock
        SS and FF (route-05).                                   and SRAMs on the routed database.               pins. Met.
C-3     core_clk insertion 411.6 ps at the latest     high      Each region's registers grouped by place on     Clock report of route-10: 351.8 ps at SS, mean
        pin at SS against 380 ps (route-05), 434.8              copies of its gate, ungated registers on        323.6 ps. Met.
        ps in route-09: every gate drove 32 to 36               buffers by place, SLVT gates and a third
        registers in the band, 200 um away and more.            trunk tree (section 8). Region bounds and
                                                                trees by place alone were tried first and not
                                                                kept.
C-4     rx_clk insertion 209.7 ps at the capture      medium    Capture registers on six leaves per stripe and  Clock report of route-10: 175.3 ps at SS, skew
        registers against 185 ps, with delay on the             an AO22x2 SLVT test mux.                        6.4 ps. Met, and the functional mode needs no
        lnk_rx data (route-05).                                                                                 lnk_rx delay.
C-5     APB address, data and direction bounded as    medium    Trial on apb_clk (row S-1): the crossing check  Testbench check of the held inputs with the
        asynchronous inputs, not timed on apb_clk.              qualifies them, but the locked 0.68 ns limit    probes held_data, held_glitch and held_psel.
                                                                on maximum delays fails their bound.            Listed in signoff/pending as a limit conflict.
C-6     106,153 placed cells against about 85,000     medium    Chains ordered by clock region with 53 lockup   Cell census of route-10 (run record on the
        (route-05).                                             latches, no lnk_rx delay in the functional      regional gate copies): 106,432 placed cells,
                                                                mode, and 8 ps of shift hold in hand on global  10,341 of them hold delay. Not met.
                                                                routes.
C-7     Port paths' hold at FF read 28 ps too good    high      ECO stage one corner and one mode a session,    Whole run route-10: least hold +6.9 ps at FF
        with both corners loaded (eco-02: -13.9 ps              SS setup recovered from delay cells, scan       in both modes, least setup +10.4 ps at SS
        at FF alone).                                           ports over 8 core periods in the functional     outside the lnk_tx ends.
                                                                mode.
C-8     The capture registers arrived 37.9 ps before  medium    The ECO stage pads each stripe's capture        Whole run route-10: 21.0 ps at SS, 17.7 ps at
        the mean rx_clk arrival at SS, against sign-            buffer on routed wires, keeping the latest      TT, 16.2 ps at FF. Met.
        off's 34 ps for port registers (whole run               capture register 5 ps under 185 ps.
        route-08).
======  ============================================  ========  ==============================================  ==============================================

8 Review of the regional gate copies
====================================

Copying each regional gate by place (specification section 9) changed
the clocking plan. Its review worked the cases below through the
structure before it was routed, and the first routed trial found G-4
and G-6. Figures of route-10 come from its clock report and its
sign-off runs (run record on the regional gate copies).

======  ============================================  ========  ==============================================  ==============================================
Item    Failing case                                  Severity  Fix                                             Covered by
======  ============================================  ========  ==============================================  ==============================================
G-1     A copy that takes its gate's enable a cycle   high      Copies stand on the gate's own enable net, and  Clock report of route-10: least enable slack
        late opens or closes a cycle apart from the             the clock report times the enable at every      over the 357 gates 58.2 ps (setup) and 131.2
        gate, and a region's registers then see two             gate and copy at SS and FF; the judge fails a   ps (hold) at SS, 299.0 and 59.2 ps at FF. Met.
        enables. The enable net now spans a region.             negative slack at any of them.
G-2     Paths between registers of one region under   high      Every copy is a branch of its own, measured     Clock report of route-10: core_clk skew 47.4
        two copies see the skew between the copies,             and padded to the slowest at SS, and skew is    ps at SS and 30.8 ps at FF over all 13,037
        which one tree below one gate had bounded.              judged over every pin; the ECO stage pads       pins, 38.0 ps at most within a region. Sign-off
                                                                early branches on routed wires.                 slack in both modes.
G-3     Scan chains are stitched at placement,        medium    Shift-mode hold repair in the route stages      Sign-off slack in the shift mode on route-10;
        before the copies exist, so a chain that                and the ECO stage. The shift simulation makes   the shift simulation of route-10 and its bad
        walks a region passes between copies with no            every copy as late as its gate and checks each  inputs (verification plan, section 13.1).
        lockup latch, and its links see their skew.             lockup latch against the launching region.
G-4     A copy's test pin on its gate's scan_en net   medium    Each copy's test pin, and those of each gate    Sign-off ``electrical`` on route-10 (13 of 13
        made that net reach across the region: 553              and its enable flop once moved, join the        items passed).
        SE pins over the 320 ps slew limit, worst               nearest last net of the scan_en tree.
        748 ps at SS (first routed trial).
G-5     The final netlist clocks registers through    medium    None in the design: copies take their gate's    Sign-off ``equiv`` and ``rtl`` in the whole run
        gate instances that the synthesized netlist             clock, enable and test enable through           on route-10; ``make equiv-route`` and
        lacks, and the project's one-step proof of              buffers. The layout is proved in two steps:     ``make equiv-final`` on route-10, with the bad
        the routed netlist against the RTL gave no              the placed netlist against the RTL, then the    inputs ``equiv-route-bad`` and
        answer on route-10.                                     routed one against the placed one with each     ``equiv-route-copy-bad`` (irlc Verification,
                                                                copy paired with its gate.                      section 12).
G-6     A lockup latch far from its region's flops    low       A group of fewer than 4 registers joins the     The ECO stage of route-10 finds registers
        formed a group, and a copy, of its own; the             nearest group.                                  below every branch.
        ECO stage stopped on a branch with no
        register below it (first routed trial).
G-7     Counting copies as regional gates would       low       The judge counts the 32 regions against the     Clock report of route-10: 32 regions on 357
        meet the specification's 16 gates with fewer            specification's 16 and names the gates with     gates, 86.6% of core_clk flops behind them.
        regions.                                                their copies beside them.
======  ============================================  ========  ==============================================  ==============================================

The logic ECO changes the link protocol with two rules: a quiet time
in which a side decodes no sideband symbol, and a count difference of
exactly 128 read as ahead (specification sections 4.2, 7.1, 7.2, 7.3
and 7.8, eco/irlc.patch). The protocol models found the first two
cases below. The change was then reviewed with the requirements, the
specification and the patch alone, by working cases through the new
rules: a reset of either side and of both in each phase of training,
with a dropped or corrected symbol and a shifted frame; link restarts
by four dropped symbols, a TRAIN without ready and a shifted frame;
and markers and flits at count differences of 126 to 130 on both sides
of the expected count, in SYNC and DROP, with a repeated, dropped or
closed-channel NAK, an ACK past the sent count, a close and a move.
Every other case worked out. The review's own cycle model of training
and restarts is not part of the project.

======  ============================================  ========  ==============================================  ==============================================
Item    Failing case                                  Severity  Fix                                             Covered by
======  ============================================  ========  ==============================================  ==============================================
P-1     A side reset alone hears the mirror's last    high      After a core reset a side decodes no sideband   Bench run stale_train: fails on the frozen
        TRAINs with ready and symbols of the old                symbol for a quiet time that outlasts the       RTL, passes on the ECO level. Message model
        session, becomes ACTIVE against a mirror                flight of the mirror's last old symbol (4.2,    configuration stale_train and the
        that is about to restart, and takes a flit              7.8).                                           counterexample short_quiet.
        under the wrong number (model stale_train).
P-2     A full hold buffer whose NAK was lost sends   high      A difference of exactly 128 reads as ahead: a   Bench run window_edge: fails on the frozen
        a reopen marker 128 ahead of the expected               marker or flit 128 from the expected count      RTL, passes on the ECO level. Pipeline model
        count; read as behind, every later flit is              enters DROP and NAKs (7.2, 7.3).                configurations window_edge and
        a duplicate and the channel stalls (model                                                               pipeline_close_errors.
        window_edge).
P-3     A link restart while both sides wait the 4N   high      The quiet time also follows a link restart,     Bench run restart_wait: on the frozen RTL the
        cycles to open: the restarted side hears                from the restart to the third end of an odd     block restarts twice in every trial inside
        the mirror's old TRAINs with ready and                  frame (7.8). Found by the review.               both waits, and against a mirror copy without
        becomes ACTIVE again, but has always sent                                                               the rule the channels stay closed after 18 to
        one TRAIN without ready, which restarts the                                                             19 restarts; passes on the ECO level.
        mirror; the link restarts every 30 cycles
        and no channel opens.
P-4     The training bound's terms add up to 8N +     low       Sum corrected (7.1).                            Text.
        25 cycles, not 8N + 24.
P-5     The reset section said the mirror restarts    low       Text states the mirror's restart time and       Text.
        while this side is still in reset; at the               refers to the quiet time (4.2).
        shortest reset it restarts after.
P-6     The quiet-time table started at the reset's   low       The table starts at the sideband register's     Text.
        first edge, but the reset reaches the                   first edge of reset, and notes that a half
        sideband register through the synchronizer              all-ones symbol can give the fourth drop at
        and pipeline.                                           the shortest reset (7.8).
P-7     The reserved opcode could read as a good      low       A symbol with the reserved opcode counts as     The decode's dropped rule, which already
        non-TRAIN symbol that activates a side.                 dropped everywhere (6.5, 7.1).                  counts opcode 7 as dropped (RTL review of the
                                                                                                                sideband decode).
======  ============================================  ========  ==============================================  ==============================================

The review also asked for points that the specification and the patch
do not show. In the RTL, the inbound slice enters DROP on a flit that
is neither in step nor behind, so a flit 128 ahead enters DROP; the
transmit frame counter is reset to cycle 0 of an even frame, so the
quiet time after a reset ends at the third odd frame end; the
patch gates the last stage of the receive path's running flag, which
feeds the frame lock and every decoded symbol; and the outbound slice
takes an ACK or NAK whose count lies from the acked to the written
count, both ends included, so a NAK with the written count of a full
hold buffer is taken.
