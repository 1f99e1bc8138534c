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
severity, the fix that the specification carries and what covers it.
Each row names what covers it: the bench runs of sign-off
(specification section 15), the unit tests under tests/unit, the
protocol models under model/, the checks of the whole sign-off run of
route-13, the release layout, and the project's checks of route-13
(irlc Verification), and the run records under runs/ where a row rests
on a trial. Figures of route-13 are given with its run. A row that
rests on a run of the falling-edge output stage before route-13 names
run swap-01 (run record "Falling-edge lnk_tx registers and balance,
swap-01"). A row that no run covers says so.

======  ============================================  ========  ==============================================  ===============================================
Item    Failing case                                  Severity  Fix                                             Covered by
======  ============================================  ========  ==============================================  ===============================================
DR-1    Two data-bit errors on an idle word whose     high      The receiver compares every word with idle      Unit test irlc_rx_decode_tb over every single
        columns add up to a third data column give              and markers first. A word with a non-zero       and double error on the idle word and every
        a syndrome that corrects into a flit that               syndrome and at most two ones in data bits      marker. Bench run errors, with double errors on
        was never sent, and the delivered count                 127 to 16 is uncorrectable (specification       idle lanes.
        runs ahead.                                             6.2).
DR-2    One flipped parity bit drops a GRANT that is  high      16-bit symbols under a (16,11) SEC-DED code,    Message model configurations messages_errors
        never sent again, a dropped NAK freezes a               requests repeated every request frame until     and messages_collide. Bench run errors, with
        channel, and two flipped bits turn an ack               answered, idempotent messages, NAK with the     single and double sideband errors and dropped
        of 20 into 23.                                          receiver's expected count (6.3, 7.3, 7.4).      GRANT and NAK symbols during a change and a
                                                                                                                replay.
DR-3    A channel reopened after a stall received     high      One credit count per channel across close and   Bench run credits, reopen with a stalled far
        128 fresh credits with its hold buffer full,            reopen. No credits while closed. Parked flits   fabric and a full hold buffer, and the credit
        and about 115 flits were lost.                          go first, then credits for free entries only    bound check of every bench run.
                                                                (5.1).
DR-4    Credits returned by the fabric while an       high      The fab_out_credit inputs and their counters    Bench run credits, credits returned while an
        inbound slice is gated were lost, and the               run on the ungated clock (5.2, 9).              inbound slice is gated, then reopen.
        channel never delivered again.
DR-5    The rx_clk and APB flops could not shift on   medium    Test clock muxes at the rx_clk and apb_clk      Sign-off slack of the shift mode in the whole
        core_clk, so scan needed the mirror's clock.            roots select core_clk under scan_mode (4.1).    sign-off run of route-13, and the scan shift
                                                                                                                simulation of route-13's routed netlist. make
                                                                                                                scan-shift-final passed 16 of 16 chains on
                                                                                                                swap-01's routed netlist.
DR-6    A break-then-make move parked 12 to 26        high      Moves are made before they break: the mirror    Bench runs changes and lanes, moves under full
        flits, and at full load the backlog never               takes the channel from both lanes, the sender   load with the latency of every flit. Pipeline
        drained, so every later flit took 18 to 32              switches between two flits (7.5, 7.6).          model configuration pipeline_move.
        cycles against 6.
DR-7    With tx_clk from one leaf and the output      high      tx_clk and the transmit-lane output registers   Sign-off slack of the lnk_tx outputs at SS, TT
        registers on others, a late register missed             share one east branch, and tx_clk is delayed    and FF and the clock report with the spread of
        the 340 ps edge of the window at FF.                    to centre the window (14).                      the output registers, in the whole sign-off run
                                                                                                                of route-13 (passed, with lnk_tx setup slack of
                                                                                                                12.4, 8.0 and 6.1 ps and hold slack of 11.6,
                                                                                                                37.0 and 49.6 ps at SS, TT and FF, and a spread
                                                                                                                of 8.5 ps at SS and 7.1 ps at FF in the clock
                                                                                                                report). Run record "Falling-edge lnk_tx
                                                                                                                registers and balance, swap-01", in which
                                                                                                                sign-off's slack meets the window at every
                                                                                                                corner.
DR-8    Four upright macros filled a 35 um stripe     high      The plan's fix turned the macros by 90          Floorplan check in CI (orientation, keep-outs),
        and made a wall 280 um tall that blocked                degrees. That rotation is not allowed in a      and sign-off's placement, macros and routing
        M1 to M4.                                               FinFET process (case R-4 below), so the macros  checks in the whole run of route-13. Run record
                                                                stand upright in columns with channels          Routing for the M5 blockage over each SRAM pin
                                                                between them (13).                              edge.
DR-9    The tree builder left gated and ungated       medium    SRAM clock pins hang on their region's tree,    Clock report of route-13 over all flops and
        branches and a separate macro tree about 80             ungated leaves are balanced against gated       SRAM clock pins at SS and FF, and sign-off's
        ps apart, against 60 ps of allowed skew.                ones, every branch is padded to the slowest.    clocks check in the whole run of route-13.
DR-10   The plan's grid would drop 5.6 to 6.6% at     medium    The supply is fed under the pads of an assumed  Sign-off's power and ir checks in the whole run
        3.5 W/mm2 against 3%.                                   bump array and the upper straps are sized for   of route-13, with the supply fed at the M9 pin
                                                                about 2%.                                       shapes. A supply at an assumed bump array is
                                                                                                                not covered by any run.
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
        first replayed flit from later ones, so it              word carrying the count of the next flit. The   lost to an error, and bench run window_edge, a
        takes flit 30 as 10 or delivers 10 to 25                receiver numbers the following flits from it    repeated NAK. Message model configuration
        twice.                                                  and discards duplicates (6.1, 7.3).             messages_errors.
R-3     Both sides close channel 7 at once. Each      high      Each side answers the mirror's request while    Bench run changes, simultaneous changes on the
        side's repeated request fills its own slot              its own is pending. GRANT goes first in a       same and on different channels. Message model
        7, no GRANT is sent and both changes hang.              slot, then requests and answers alternate by    configuration messages_collide.
                                                                frame (7.4).
R-4     The plan turned all 32 SRAMs by 90 degrees,   high      Macros stand upright (R0 or MY) in columns      Floorplan check in CI on the placed database,
        which a FinFET process does not allow.                  with standard-cell channels between them, and   which fails on a macro turned by 90 or 270
                                                                are crossed on M6 (13).                         degrees (bad input
                                                                                                                tests/cases/floorplan_rotated_macro.def, run
                                                                                                                record Floorplan check), and sign-off's macros
                                                                                                                check in the whole run of route-13.
R-5     Credits that the fabric returns while irlc    high      A registered output fab_out_ready stays low     Bench runs credits and resets, credits offered
        is still in reset are lost, and a reset of              until the credit counters leave reset. After    before and after fab_out_ready rises and a
        irlc alone leaves the fabric with no reason             each rise the fabric returns one credit per     reset of the block alone in mid-traffic.
        to return its credits again.                            free buffer (5.2).
======  ============================================  ========  ==============================================  ==============================================

3 Protocol model findings
=========================

The protocol models found the cases below in earlier texts of the
specification. Each is fixed there and in the RTL.

======  ============================================  ========  ==============================================  ==============================================
Item    Failing case                                  Severity  Fix                                             Covered by
======  ============================================  ========  ==============================================  ==============================================
M-1     The mirror opened its outbound channels       high      Inbound channels are taken at activation,       Message model counterexample open_race and the
        before this side took its inbound ones, so              outbound ones open two frames later (7.1).      configurations that must pass. Bench runs
        a marker arrived unseen and a later flit                                                                resets and restart_odd.
        was taken as the first.
M-2     A side in reset sent zero, which decodes as   medium    The sideband sends all ones in reset (4.2).     Message model counterexample zero_reset. Bench
        ACK 0, so an active mirror freed entries                                                                run resets, with the sideband checked for all
        early.                                                                                                  ones in reset.
M-3     A NAK repeated before its marker arrived      low       The sender moves its sent count up to an ACK    Slice pipeline model counterexample stale_nak
        left the sent count behind a later ACK.                 that passes it, after a marker (7.3).           and message model counterexample
                                                                                                                stale_nak_messages. Bench runs errors and
                                                                                                                window_edge, with repeated NAKs.
M-4     DONE taken before the last word on the old    high      DONE is sent after the switch and the drain,    Slice pipeline model counterexample early_done
        lane disarms it too early.                              and lanes and sideband have equal latency       and configuration pipeline_move. Bench runs
                                                                (7.5).                                          changes and lanes.
======  ============================================  ========  ==============================================  ==============================================

4 Layout findings
=================

The layout runs found the case below against the plan. It is fixed in
the specification and the RTL.

======  ============================================  ========  ==============================================  ==============================================
Item    Failing case                                  Severity  Fix                                             Covered by
======  ============================================  ========  ==============================================  ==============================================
L-1     The clock report of the placed trees (run     medium    The monitor's counts and OB_OCC and IB_OCC of   Unit test irlc_monitor_tb with gated regions,
        cts-03) gives a gated share of 82.7% against            each channel run on its slice gates. A          window ends forced and missed, restarts and
        85%. The monitor's 512 count flip-flops run             registered monitor term opens the slice gates   resets while gated, at N = 5, 8 and 10. Every
        on the ungated clock.                                   for window ends and after restarts, and each    bench run with assertions on, the slice gate
                                                                region keeps copies of the clearing and         assertion among them. The bench never gates a
                                                                publishing counts that cover a missed edge      region across a restart. Clock report of
                                                                (9).                                            route-13 for the gated share in the final
                                                                                                                netlist.
======  ============================================  ========  ==============================================  ==============================================

5 Review of the transmit clock branch
=====================================

The transmit clock branch of the plan's timing budgets (section 14)
changed the clocking plan, and its review found the cases below. Each
was timed on a model of one lane and one tap with the kit's Liberty.

======  ============================================  ========  ==============================================  ==============================================
Item    Failing case                                  Severity  Fix                                             Covered by
======  ============================================  ========  ==============================================  ==============================================
T-1     The budget leaves out the early and late pin  high      S shortened by an SLVT output register, now     make tx-budget. The clock report and sign-off
        capacitances and the uncredited part of the             the falling-edge SDFLx4 (section 9), an SLVT    slack of the lnk_tx outputs in the whole
        common path's early-late difference. The sum            gate and BUFx12f SLVT port buffers. Not met:    sign-off run of route-13 (passed, with lnk_tx
        of setup and hold slack at SS is 4.3 ps in              copies of the lane gates that kept the output   setup and hold slack of 12.4 and 11.6 ps at
        the model, and no whole chain length passes             registers on the short branch reached an SS     SS, a sum of 24.0 ps, and 6.1 and 49.6 ps at
        SS and FF.                                              sum of 3.0 ps but fail the equivalence check,   FF). Run records "Transmit clock branch
                                                                and were removed.                               against the lnk_tx window" and "Falling-edge
                                                                                                                lnk_tx registers and balance, swap-01".
T-2     The sideband's registers on one buffer below  high      The sideband hangs on the lowest tap through a  The clock report's spread of the 1,104 output
        a tap are clocked 69 ps before the lanes'               buffer and a leaf, padded to the lanes' output  registers, which holds the sideband's eight,
        output registers: SS hold -47.2 ps.                     registers (plan, section 14).                   and sign-off slack of lnk_tx_sb in the whole
                                                                                                                sign-off run of route-13 (passed, with
                                                                                                                lnk_tx_sb setup slack of 21.3, 17.8 and 16.7
                                                                                                                ps and hold slack of 15.6, 38.3 and 49.6 ps at
                                                                                                                SS, TT and FF, and a spread of 8.5 ps at SS in
                                                                                                                the clock report). In swap-01 the sideband's
                                                                                                                branch buffer is sized to the lanes' median
                                                                                                                falling arrival.
T-3     The falling edge at the root, which becomes   medium    Pads that pass both edges alike halved the      Run record "Transmit clock branch against the
        tx_clk, lags the rising edge by 11.6 ps at              offset (cts-10), but their uncredited           lnk_tx window" for the offset at the root. No
        SS and 0.4 ps at FF, and a duty-cycle error             early-late difference lowered the SS sum by 8   run covers a duty-cycle error of core_clk,
        of core_clk moves the window one for one.               ps, so they were not kept. The SDC models no    which the constraints do not model. Since
                                                                duty-cycle error.                               swap-01 the falling edge launches the outputs
                                                                                                                and the offset lies in S. The error is an
                                                                                                                integration requirement (irlc Integration
                                                                                                                Notes, section 4.4, and row TX-1).
T-4     A root halfway up the block is not halfway    low       The root stands at the middle of the stripe     Clock stage of route-13, where flow/clock.tcl
        up the stripes, so its taps are unequal.                stack.                                          places the root tx_tree_0_8, and the clock
                                                                                                                report of route-13.
======  ============================================  ========  ==============================================  ==============================================

6 Sign-off findings
===================

The sign-off runs and a reading of the routed design found the cases
below. The table gives each fix and the run that covers it.

======  ============================================  ========  ==============================================  ==============================================
Item    Failing case                                  Severity  Fix                                             Covered by
======  ============================================  ========  ==============================================  ==============================================
S-1     The APB address, write data and direction     medium    The locked limits now allow 5.18 ns, so the     Sign-off's crossings check in the whole run of
        are bounded as asynchronous inputs, so the              inputs carry the bus's 4.5 ns input delay on    route-13, with the held inputs qualified by
        crossing check finds no qualifier for them              apb_clk and a bound of one core period after    the synchronized request. The bench's check
        and they stand under the scheme other, not              it to the three registers that load them        that they hold, in every bench run, seen to
        verified (whole run route-05).                          (specification section 14). The testbench       fail on the probes held_data, held_glitch and
                                                                still checks in every access that they hold     held_psel.
                                                                from the setup phase until pready.
C-1     lnk_tx window against tx_clk: the sum of      high      Transmit tree of its own with tx_clk at its     Sign-off slack of the lnk_tx outputs at SS, TT
        setup and hold slack at SS was about -30 ps             root and one uniform output stage (SDFLx4 on    and FF and the clock report in the whole
        (whole run route-05: SS -48.3 and -37.9 ps).            the falling edge since swap-01, INVx2,          sign-off run of route-13 (passed, with least
                                                                BUFx12f), the sideband padded to the lanes      lnk_tx setup slack 6.1 ps at FF and hold slack
                                                                (rows T-1 to T-4, section 9). Two more          11.6 ps at SS, and changes 209.0 to 317.9 ps
                                                                attempts, cts-09 and cts-10.                    after the tx_clk rise over SS and FF in the
                                                                                                                clock report). Run records "tx_clk chain
                                                                                                                against the lnk_tx window", "Transmit clock
                                                                                                                branch against the lnk_tx window" and
                                                                                                                "Falling-edge lnk_tx registers and balance,
                                                                                                                swap-01".
C-2     SRAM clock pins 30 to 80 ps early once        high      SRAM buffers at leaf depth and padded in the    Clock report of route-13, core_clk skew over
        routed, core_clk skew 112.7 and 83.5 ps at              clock stage; the ECO stage pads early branches  all flops and SRAM clock pins at SS and FF.
        SS and FF (route-05).                                   and SRAMs on the routed database.               The ECO stage of route-13, which fails on a
                                                                                                                padded SRAM pin more than 10 ps late.
C-3     core_clk insertion 411.6 ps at the latest     high      Each region's registers grouped by place on     Clock report of route-13, core_clk insertion
        pin at SS against 380 ps (route-05), 434.8              copies of its gate, ungated registers on        at the latest pin at SS. Run record "Regional
        ps in route-09: every gate drove 32 to 36               buffers by place, SLVT gates and a third        gates copied by place, and the layout
        registers in the band, 200 um away and more.            trunk tree (section 8). Region bounds and       route-10".
                                                                trees by place alone were tried first and not
                                                                kept.
C-4     rx_clk insertion 209.7 ps at the capture      medium    Capture registers on six leaves per stripe and  Clock report of route-13, rx_clk insertion at
        registers against 185 ps, with delay on the             an AO22x2 SLVT test mux.                        the capture registers, and sign-off slack of
        lnk_rx data (route-05).                                                                                 the lnk_rx inputs in the whole run of
                                                                                                                route-13.
C-5     APB address, data and direction bounded as    medium    Trial on apb_clk (row S-1): the crossing check  The fix of row S-1 replaced this one once the
        asynchronous inputs, not timed on apb_clk.              qualifies them, but the locked 0.68 ns limit    locked limits allowed 5.18 ns: sign-off's
                                                                on maximum delays fails their bound.            crossings check in the whole run of route-13,
                                                                                                                and the bench's check of the held inputs with
                                                                                                                the probes held_data, held_glitch and
                                                                                                                held_psel.
C-6     106,153 placed cells against about 85,000     medium    Chains ordered by clock region with 53 lockup   Cell census of route-13 (make cell-census:
        (route-05).                                             latches (61 since the falling-edge runs of      116,126 cells with taps, 78,259 of synthesis,
                                                                swap-01), no lnk_rx delay in the functional     9,935 hold cells) and sign-off's size check in
                                                                mode, and 8 ps of shift hold in hand on global  the whole run of route-13 (passed).
                                                                routes.
C-7     Port paths' hold at FF read 28 ps too good    high      ECO stage one corner and one mode a session,    Sign-off slack in both modes at SS, TT and FF
        with both corners loaded (eco-02: -13.9 ps              SS setup recovered from delay cells, scan       in the whole sign-off run of route-13 (passed,
        at FF alone).                                           ports over 8 core periods in the functional     42 of 42 items, least setup 6.1 ps and least
                                                                mode.                                           hold 3.8 ps, both at FF, and FF hold 3.8 ps in
                                                                                                                the shift mode). The ECO stage of route-13,
                                                                                                                which fails on negative FF hold in either
                                                                                                                mode.
C-8     The capture registers arrived 37.9 ps before  medium    The ECO stage pads each stripe's capture        Sign-off's clocks check in the whole run of
        the mean rx_clk arrival at SS, against sign-            buffer on routed wires, keeping the latest      route-13, each port register's arrival against
        off's 34 ps for port registers (whole run               capture register 5 ps under 185 ps.             the mean at 34 ps.
        route-08).
======  ============================================  ========  ==============================================  ==============================================

7 Review of the regional gate copies
====================================

Copying each regional gate by place (specification section 9) changed
the clocking plan. Its review worked the cases below through the
structure before it was routed, and the first routed trial found G-4
and G-6 (run record "Regional gates copied by place, and the layout
route-10").

======  ============================================  ========  ==============================================  ==============================================
Item    Failing case                                  Severity  Fix                                             Covered by
======  ============================================  ========  ==============================================  ==============================================
G-1     A copy that takes its gate's enable a cycle   high      Copies stand on the gate's own enable net, and  Clock report of route-13, enable setup and
        late opens or closes a cycle apart from the             the clock report times the enable at every      hold slack at every gate and copy at SS and
        gate, and a region's registers then see two             gate and copy at SS and FF; the judge fails a   FF, which the judge fails when negative.
        enables. The enable net now spans a region.             negative slack at any of them.
G-2     Paths between registers of one region under   high      Every copy is a branch of its own, measured     Clock report of route-13, core_clk skew over
        two copies see the skew between the copies,             and padded to the slowest at SS, and skew is    all pins and in each region at SS and FF, and
        which one tree below one gate had bounded.              judged over every pin; the ECO stage pads       sign-off slack in both modes in the whole
                                                                early branches on routed wires.                 sign-off run of route-13 (passed, 42 of 42
                                                                                                                items, with core_clk skew 50.9 ps over all
                                                                                                                pins and at most 43.2 ps in a region at SS in
                                                                                                                the clock report).
G-3     Scan chains are stitched at placement,        medium    Shift-mode hold repair in the route stages      Sign-off slack in the shift mode in the whole
        before the copies exist, so a chain that                and the ECO stage. The shift simulation makes   run of route-13. The scan shift simulation of
        walks a region passes between copies with no            every copy as late as its gate and checks each  route-13's routed netlist and its bad input
        lockup latch, and its links see their skew.             lockup latch against the launching region.      make scan-shift-lockup-bad (irlc Verification,
                                                                                                                13.1).
G-4     A copy's test pin on its gate's scan_en net   medium    Each copy's test pin, and those of each gate    Sign-off's electrical check in the whole run
        made that net reach across the region: 553              and its enable flop once moved, join the        of route-13.
        SE pins over the 320 ps slew limit, worst               nearest last net of the scan_en tree.
        748 ps at SS (first routed trial).
G-5     The final netlist clocks registers through    medium    None in the design: copies take their gate's    Sign-off's equiv and rtl checks in the whole
        gate instances that the synthesized netlist             clock, enable and test enable through           run of route-13. make equiv-route in CI and
        lacks, and the project's one-step proof of              buffers. The layout is proved in two steps:     make equiv-final on route-13, with the bad
        the routed netlist against the RTL gave no              the placed netlist against the RTL, then the    inputs equiv-route-bad and equiv-route-copy-
        answer on route-10.                                     routed one against the placed one with each     bad in CI (irlc Verification, section 12).
                                                                copy paired with its gate.
G-6     A lockup latch far from its region's flops    low       A group of fewer than 4 registers joins the     The ECO stage (5_3_eco) of route-13, which
        formed a group, and a copy, of its own; the             nearest group.                                  stops on a branch with no register below it.
        ECO stage stopped on a branch with no
        register below it (first routed trial).
G-7     Counting copies as regional gates would       low       The judge counts the 32 regions against the     Clock report of route-13, whose judge counts
        meet the specification's 16 gates with fewer            specification's 16 and names the gates with     the 32 regions against the specification's 16
        regions.                                                their copies beside them.                       gates and the gates with their copies beside
                                                                                                                them.
======  ============================================  ========  ==============================================  ==============================================

8 Review of the quiet time and the count edge
=============================================

Two rules of the link protocol close the cases below: a quiet time in
which a side decodes no sideband symbol after a core reset or a link
restart, and a count difference of exactly 128 read as ahead
(specification sections 4.2, 7.1, 7.2, 7.3 and 7.8). The protocol
models found the first two cases. The rules were then reviewed with
the requirements and the specification alone, by working cases through
them: a reset of either side and of both in each phase of training,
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
P-1     A side reset alone hears the mirror's last    high      After a core reset a side decodes no sideband   Bench run stale_train. Message model
        TRAINs with ready and symbols of the old                symbol for a quiet time that outlasts the       configuration messages_reset and the
        session, becomes ACTIVE against a mirror                flight of the mirror's last old symbol (4.2,    counterexamples stale_train and short_quiet.
        that is about to restart, and takes a flit              7.8).                                           Unit test throttle_pair_tb, resets of one
        under the wrong number (model stale_train).                                                             side.
P-2     A full hold buffer whose NAK was lost sends   high      A difference of exactly 128 reads as ahead: a   Bench run window_edge. The assertions
        a reopen marker 128 ahead of the expected               marker or flit 128 from the expected count      incoming_not_ahead and flit_edge_unreached of
        count; read as behind, every later flit is              enters DROP and NAKs (7.2, 7.3).                the inbound slice in every bench run, and the
        a duplicate and the channel stalls (model                                                               proof in formal/ (formal/README.rst). Pipeline
        window_edge).                                                                                           model counterexample window_edge and
                                                                                                                configuration pipeline_close_errors.
P-3     A link restart while both sides wait the 4N   high      The quiet time also follows a link restart,     Bench run restart_wait. Message model
        cycles to open: the restarted side hears                from the restart to the third end of an odd     configuration messages_restart and the
        the mirror's old TRAINs with ready and                  frame (7.8). Found by the review.               counterexamples stale_restart and
        becomes ACTIVE again, but has always sent                                                               restart_leak.
        one TRAIN without ready, which restarts the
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
P-7     The reserved opcode could read as a good      low       A symbol with the reserved opcode counts as     Partly. Bench run resets, in which the block
        non-TRAIN symbol that activates a side.                 dropped everywhere (6.5, 7.1).                  receives the mirror's all-ones symbols (opcode
                                                                                                                7 with a zero syndrome) after a reset of the
                                                                                                                mirror alone and must restart and not become
                                                                                                                ACTIVE on them. No run isolates the rule,
                                                                                                                since the bench cannot tell which rule acts
                                                                                                                (irlc Verification, 8).
======  ============================================  ========  ==============================================  ==============================================

The review also checked points that the specification does not show,
in the RTL. The inbound slice enters DROP on a flit that is neither in
step nor behind, so a flit 128 ahead enters DROP. The transmit frame
counter is reset to cycle 0 of an even frame, so the quiet time after
a reset ends at the third end of an odd frame. The quiet time gates the
last stage of the receive path's running flag, which feeds the frame
lock and every decoded symbol, and link_clear gates it too in the
cycle before the quiet flag rises. The outbound slice takes an ACK or
NAK whose count lies from the acked to the written count, both ends
included, so a NAK with the written count of a full hold buffer is
taken.

9 Review of the transmit clock branch budget
============================================

The rows below come from a review of the budget in the run record
"lnk_tx window budget against sign-off timing, logic-01", read with the
requirements and the specification's clocking sections (4 and 14),
before the change was built. Run swap-01 then built the swap with the
balance of the output registers, without the short branch and without
a wire. The Fix column gives what the built change does about each
row, and Covered by the checks of swap-01 that bear on it and the run
that covers it for the release.

======  ============================================  ========  ==============================================  ==============================================
Item    Failing case                                  Severity  Fix                                             Covered by
======  ============================================  ========  ==============================================  ==============================================
TX-1    The duty cycle of core_clk at the block pin   high      Not addressed by the built change. Neither      Open. No run covers a duty-cycle error, and
        enters the lnk_tx window one for one, and no            constraint file carries a duty-cycle term, and  the limit at the block's pin stays an
        constraint or budget line carries it. After             the budget subtracts none. With the swap a      integration requirement (irlc Integration
        the swap a high time of 340 - d ps launches             high phase of 340 + d ps launches every lnk_tx  Notes, section 4.4). In sign-off's slack of
        every one of the 1,104 outputs d ps earlier             output d ps later against the tx_clk rise and   swap-01 the least lnk_tx setup slack is 6.1 ps
        against tx_clk, which now comes from the                takes setup slack, a high phase of 340 - d ps   (FF) and the least hold slack 11.6 ps (SS), so
        rising edge (today the error moves tx_clk               takes hold slack, and the half cycle from       a 48/52 duty cycle (13.6 ps) would not be met
        instead). The planned branch closes with                tx_word and tx_byte into the output registers   in either direction. The margins of the
        14.0 ps at SS hold and FF setup, so a 48/52             changes by d.                                   release come from the whole sign-off run of
        duty cycle (13.6 ps) leaves 0.4 ps. The                                                                 route-13 (6.1 ps of setup at FF and 11.6 ps of
        rise-to-fall path into the new stage loses                                                              hold at SS, as in swap-01).
        the same d from its high phase.
TX-2    The short branch is priced as two stage       medium    The short branch was not built. swap-01 builds  No longer applies to the built branch. The
        delays removed, but its trunk is one wire               the swap with the balance of the output         clock report of swap-01 (make checks) reads a
        along the link column with the eight lane               registers alone, which the budget's             spread of 8.5 ps over the 1,104 output
        gates and the sideband buffer on taps. The              combination table closes without a trunk, so    registers at SS, and sign-off's slack of
        end taps stand at least 118 um (3.5 stripes)            no trunk or taps on it were placed.             swap-01 meets the lnk_tx window at SS, TT and
        from a root at the middle of the stack. On                                                              FF. For the release, the clock report and the
        M4, with the run record's 18.0 ohm/um and                                                               whole sign-off run of route-13 (a spread of
        0.171 fF/um, they see about 16 ps of wire                                                               8.5 ps at SS in the clock report, and
        delay (0.38 RC) that the middle taps do not,                                                            sign-off's slack meeting the window at SS, TT
        and about 5 ps at the lone-wire capacitance.                                                            and FF).
        The wire does not scale with the corner and
        the chain that recentres it does, so about a
        third of it comes off the 14.0 ps least
        slack. Pads that balance the lanes within 3
        ps at SS leave the near lanes about 6 ps
        early at FF. "Within 3 ps of the median of
        its branch" also lets the nine branch
        medians differ.
TX-3    The skew target leaves the output registers   medium    Without the short branch the output registers   The clock report of route-13 at 15b8cac, each
        20.4 ps to move earlier (the latest core_clk            did not move earlier, and no pads were sized    pin at its active edge: core_clk skew 50.9 ps
        pin at 369.7 ps less 60 ps, against the                 against the skew target. The clock report       over all 14,144 flop and SRAM clock pins and
        earliest output register at 330.1 ps, SS,               reads each flop and SRAM clock pin at its       latest insertion 347.0 ps at SS, both met; the
        logic-01), and the plan uses all of it. The             active edge, the 1,104 output registers at the  output registers at 318.4 to 326.7 ps (SS),
        pads above the root must make up at least               falling edge from the falling edge at the       8.3 ps among themselves. Sign-off's lnk_tx
        32.8 ps of the 53.2 ps removed below it, and            core_clk port, and gives them a row of their    slack met at SS, TT and FF in the whole run of
        any shortfall, or a trunk tap that comes                own. The specification defines no separate      route-13. A duty-cycle error is not in the
        early, takes the core_clk skew past 60 ps.              insertion target for a falling-edge pin; they   skew figure.
        The figure is also read on the rising edge,             count in the all-pins figures.
        while the new registers act on the falling
        edge, which reaches the root 18.7 to 20.9 ps
        after the rise at SS. Whether the allowance
        is about 20 or about 40 ps depends on how
        the clock report reads a falling-edge pin,
        and neither the specification nor the budget
        says.
TX-4    In a scan chain a rising-edge flop that       medium    Built as proposed. The 1,104 falling-edge       make scan-shift-final on swap-01's routed
        feeds a falling-edge flop directly passes               flops form nine runs, one a clock region, each  netlist, 16 of 16 chains with their links
        each bit through both in one shift cycle, so            at the head of its own chain behind its scan    matching the chain file and 61 lockup latches.
        the chain is one bit shorter than its flop              input port and ahead of every rising-edge       Sign-off's structure check (the 61 latches
        count. The plan puts the falling-edge flops             flop, and followed by the nearest rising-edge   listed) and slack in both modes (42 of 42) on
        at the head of the link column's chains, but            flop of its region. The shift constraints       swap-01. The shift script's check of the chain
        the scan inputs stand on the south edge, and            generate tx_clk without inversion, as the       order was seen to fail on a chain file with a
        a chain that reaches the link column after a            functional ones do.                             rising-edge flop moved ahead of a run, and is
        rising-edge flop makes exactly that link. In                                                            not part of a make target. For the release,
        the shift mode the falling-edge launch gives                                                            the whole sign-off run of route-13.
        the lnk_tx outputs and a head fed from a
        scan input half of the 10 ns cycle against
        4.5 ns of external delay, about 0.2 to 0.3
        ns of slack at SS (estimated here) where
        today leaves about 5 ns. The shift mode
        constraints still generate tx_clk inverted.
TX-5    The specification allows an output register   medium    Built as proposed. The lane and the sideband    Partly. A script on swap-01's routed database
        a feedback term beside its port inverter,               read tx_word and tx_byte, which stay on the     found each of the 1,104 output registers with
        and a lane is gated only while its output               rising edge, and the falling-edge lnk_word and  two loads and each port inverter driving the
        register holds the idle word. If the new                lnk_tx_sb drive only their port inverter and    port buffer alone. That script is not
        falling-edge stage becomes the register that            their scan successor. The nets of each output   committed and was not seen to fail on a bad
        a feedback term or the idle test reads, that            stage are kept from repair.                     netlist, so no project check fails an extra
        term becomes a half-cycle path from the link                                                            load. Sign-off's rtl and equiv checks and make
        column to rising-edge logic in the lane or                                                              equiv-route passed on swap-01. For the
        the south band. The budget times no such                                                                release, the whole sign-off run of route-13.
        path, and from the link column of a north
        stripe to the south band it would cross most
        of the block's height in half a cycle.
TX-6    The plan gives the transmit branch's leaves   medium    lnk_word and lnk_tx_sb are now the              Partly. make checks on swap-01 gives an SLVT
        to the new stage but does not say where the             falling-edge stage on the branch's leaves, and  share of 6.4% against 32% and a utilization of
        1,104 lnk_word and lnk_tx_sb registers are              the rising-edge tx_word and tx_byte carry the   69.5% against 70%. The run record of swap-01
        clocked. Left on the branch, each of the 48             encoder and the sideband byte. Synthesis maps   gives no cell census or floorplan check and
        lane leaves drives twice its flops, which               the stage to DFFLQN, the scan swap takes it to  does not say where tx_word and tx_byte are
        changes every stage delay that the budget               SDFL and the clock stage sets SDFLx4 SLVT.      clocked. For the release, the whole sign-off
        priced. The link column also takes 1,104                                                                run of route-13 (size, placement and structure
        more x4 scan flops in SLVT, and neither its                                                             passed, 106,945 placed cells and a utilization
        width nor the SLVT share of 32% nor the cell                                                            of 69.5%, and an SLVT share of 6.4% in make
        count was checked with them.                                                                            checks). The cell census and the floorplan
                                                                                                                check were not run on route-13.

TX-7    The new stage adds half a cycle to every      medium    Built as proposed. The output registers have    make test on swap-01's RTL, with the bench
        sideband crossing, since the mirror now                 no reset and copy tx_word and tx_byte. tx_byte  runs resets and stale_train and the check of
        takes a byte at the tx_clk rise one whole               takes all ones at the first edge of a reset     idle lanes and an all-ones sideband from the
        cycle after the rising-edge register loads              and tx_word, behind the lane's regional gate,   third cycle of rst_n, and the four-state reset
        it. After a reset the pins carry all ones               the idle word one edge later (specification,    simulation of make checks on swap-01 with
        from edge 0.5 through edge 15.5, the                    section 4.2), and the pins carry each from the  three seeds. For the release, the whole
        mirror's capture in the quiet-time table of             first falling edge after it. The specification  sign-off run of route-13.
        7.8 moves from 8.5 + w to 9 + w, and the                counts w from the tx_clk rise that follows the
        last old symbol is decoded by edge 32, not              falling-edge launch, and its tables and bounds
        31 (27 + 2w becomes 28 + 2w). The margins               of sections 4.2 and 7.8 carry the extra half
        hold (75 of 96 quiet cycles at N = 8), but              cycle (last old symbol decoded by edge 32, 75
        the tables of 4.2 and 7.8 and the definition            of 96 quiet cycles left at N = 8).
        of w, taken beyond the half period of an
        inverted tx_clk, are wrong. A synchronous
        reset on the new stage would add a
        half-cycle path from the rising-edge reset
        pipeline to 1,104 flops along the link
        column. After power-up the pins stay unknown
        until the first falling edge after the first
        reset edge, half a cycle longer than today.
TX-8    Synthesis must map the new stage to a         medium    The stage maps to DFFLQN in synthesis, the      Partly. A script on swap-01's routed database
        falling-edge flop that the don't-use list               scan swap takes it to SDFL and the clock stage  found all 1,104 output registers to be SDFL,
        bars today, and the scan swap must take it              sets every output register to SDFLx4 SLVT. The  and is not committed. Sign-off's equiv and rtl
        to SDFLx4. A netlist in which the swap picks            clock stage stops on an output without a scan   checks and make equiv-route passed on swap-01,
        an SDFH, with or without an inverter on its             flop behind its inverter, but it would also     but no netlist with an SDFH in place of an
        clock pin, keeps the logic, and an                      set an SDFH to SDFLx4, and no project check     SDFL was run through the equivalence check, so
        equivalence check that treats every flop as             fails a netlist with an SDFH in place of an     whether it tells the edges apart is open. For
        one step regardless of its edge passes it.              SDFL.                                           the release, the whole sign-off run of
        The inverter would also break the 3 ps                                                                  route-13.
        balance.
TX-9    The specification gives 4 cycles of outbound  low       The specification (sections 1 and 10) gives 4   make test on swap-01's RTL, the runs workload
        latency, launched by the rising edge that               cycles, counted to the cycle t + 4 in which     and changes with an outbound latency of 4
        ends cycle t + 3 (sections 1 and 10). With              the word leaves, and 4.5 cycles to the pins.    cycles as the bench counts it. No mutant puts
        the new stage the word is launched by the               The word is launched at the falling edge in     the output stage on the rising edge, so a
        falling edge in cycle t + 4 and the mirror              that cycle and taken by the mirror at the       rising-edge stage has not been seen to fail
        takes it half a cycle later than today. That            tx_clk rise that ends it. The bench's latency   the bench. For the release, the whole sign-off
        is within the 6 cycles of the requirements,             monitor reads the cycle count taken at that     run of route-13.
        but a testbench that expects the word at                falling edge and expects 4 for every flit.
        today's tx_clk edge fails in the workload
        and changes runs, and one that checks only
        order and loss misses a rising-edge stage.
TX-10   The wire's lengths come from the fitted       low       The built branch uses no wire, as the plan      No longer applies. The chain of swap-01 holds
        0.171 fF/um, while the same record finds                chose.                                          13 buffers and 4 pads and no wire. A wire
        about a third of that on lone 40 um chain                                                               would first need a routed and extracted trial
        wires. Delay goes with the square of the                                                                at every corner.
        length, so at 0.05 fF/um the 44 ps wire is
        about 360 um long, not 194 um, and a length
        10% off gives a delay 20% off. The slew
        stays near 104 ps, since a distributed
        wire's slew (0.9 RC) follows its delay (0.38
        RC), and the driver's resistance, which
        scales with the corner, is left out of both.
======  ============================================  ========  ==============================================  ==============================================

Other cases worked out. A gated transmit lane still sends idle,
because the last pulse that the lane gate passes ends in a falling
edge, so the falling-edge lnk_word takes the idle word from tx_word
before the gate closes and holds it. The output delays need no change,
since a falling-edge launch and the next rise of tx_clk keep the 340 ps
relation that the rising launch and the inverted tx_clk of route-12
had, and the rise-to-fall offset at the root moves from C to S. The
path from tx_word into lnk_word has the high phase for setup and half
a cycle for hold. The budget's tables were recomputed from its own
figures. The costs of the window budget add up to its sums of setup
and hold slack within rounding, the combination table follows from the
candidates' setup and hold by the stated corner factors (0.747 and
0.618) and derates to within 0.2 ps, and the wire table follows from
its resistance and capacitance per um with 0.38 RC for delay and
0.9 RC for slew.

10 Review of the hand-off for release 2.1
=========================================

The rows below come from reading release 2.0 as a hand-off to chip
integration, against the requirements. The Covered by column names the
run that covers each row.

======  ============================================  ========  ==============================================  ==============================================
Item    Failing case                                  Severity  Fix                                             Covered by
======  ============================================  ========  ==============================================  ==============================================
RS-1    The reset runs started from the simulator's   high      The four reset runs are made from a random      make random-start in CI, 4 runs at seeds 1 to
        initial values only, and the specification's            start of every register, latch and SRAM word    8, and seeds 9 to 40 once (160 runs passed at
        list of runs had dropped the random start               of the block, with their checks unchanged       seeds 1 to 40, commit db5eaf3); make random-
        state that the requirements ask for. A                  (specification section 15). The first runs      start-final in make signoff, the four runs on
        register that needs its reset but reads a               showed that the bench's resets had no falling   the ECO stage's netlist of route-13 at seeds 1
        safe value at the start, or an assertion                edge in a block started in two states, so the   and 2 (8 runs passed); make random-start-bad,
        that judges state before the reset acts,                synchronized resets kept a random low value     both bad inputs failed (irlc Verification,
        stays unseen.                                           until the first edge and the assertions fired   11.10).
                                                                at 340 ps. The bench now drives the resets
                                                                high at the start and low 1 ps later.
CR-1    The clock report read every clock pin at its  medium    Each flop and SRAM clock pin is read at its     Clock report of route-13 at 15b8cac: latest
        rising arrival, the 1,104 falling-edge                  active edge, taken from its cell's Liberty      347.0 ps at SS, skew 50.9/30.3 ps over all
        lnk_tx port registers too, so their                     arcs, as latency from the same edge at the      14,144 pins, the falling-edge registers 318.4
        insertion and skew were those of an edge at             core_clk port, with rows for the rising and     to 326.7 ps at SS, all targets met. make
        which they do not act.                                  the falling-edge pins beside the all-pins       check-clocks-bad names a falling-edge skew
                                                                figures. The targets are unchanged.             miss and fails a report without the edge rows
                                                                                                                (irlc Verification, 11.5).
SZ-1    The specification gave no cell count, and     low       N stays 8, the only value that meets 1.5 Tb/s   Sign-off's synthesis count and size check in
        the statement of work's estimate of about               with 32 SRAMs. The specification's main table   the whole run of route-13, the cell census of
        85,000 placed instances stood nowhere                   gives route-13's cells of synthesis, placed,    its ECO stage (116,126 cells with taps) and
        against route-13's 106,945 placed standard              hold delay and clock tree cells, fill and       the components of its final DEF (407,724).
        cells.                                                  taps, taken once, with the reason
                                                                (specification section 1).
======  ============================================  ========  ==============================================  ==============================================

11 Review of revision 3
=======================

Revision 3 adds the SRAM port gates for power. Its review read the
plan against the requirements, the RTL, the constraints and the
stand-in SRAM's Liberty view. The rows below are those of the port
gates, of their place in the clock tree, of hold cell removal and of
the clock check that classifies the gates. Rows R3-2 and R3-3 and the
clock check of R3-4 rest on route-14, the revision 3 layout. The
Covered by column names the run that covers each row.

======  ============================================  ========  ==============================================  ==============================================
Item    Failing case                                  Severity  Fix                                             Covered by
======  ============================================  ========  ==============================================  ==============================================
R3-1    A port gate behind the regional gates'        high      Each port has a gate of its own                 make port-gate-faults in CI. Copies with the
        wrapper, whose enable flip-flop opens the               (irlc_port_gate), the kit's ICG with no         read or the write gates held closed, or with
        gate one cycle after its enable, clocks an              register in front, enabled by the read or       the enable through a flip-flop as in the
        SRAM port a cycle late. The first flit                  write enable of the same cycle and held open    wrapper, fail errors and credits on a
        written after an idle cycle is lost, and an             by scan_en (specification section 9).           scoreboard error, and rtl/ passes both. The
        inbound drain of one cycle reads nothing, so                                                            registered enable repeats one flit and loses
        I5 loads the previous flit again. One flit                                                              the next in credits. make port-gate-power in
        is repeated and one lost.                                                                               CI, two edges at every SRAM clock pin in each
                                                                                                                enabled cycle and none in an idle one, which
                                                                                                                the registered enable fails. Sign-off's bench,
                                                                                                                coverage and mutants checks on the RTL of
                                                                                                                360b8b4 (12 of 12 runs, mutants 29 of 30 and
                                                                                                                19 of 20) and make random-start (32 runs
                                                                                                                passed). Runs on commit 9603b73 (irlc
                                                                                                                Verification, 11.11 to 11.13).
R3-2    An ICG that drives two 25 fF SRAM clock pins  high      Each SRAM pair's port gates are placed at the   Clock report of route-14 (make check-clocks at
        takes 65 to 200 ps at SS. With the SRAM pins            pair's clock pins and take the clock from a     ac90d76): latest pin 332.5 ps at SS, skew 43.2
        10 to 14 ps ahead of their region's mean, a             copy of their region's gate placed there, on    ps at SS and 28.6 ps at FF over 14,144 flop
        port gate at the leaves of the tree takes               the stripe's tap, so the gate's delay falls     and SRAM pins, SRAM pins 304.3 to 321.1 ps at
        core_clk skew from 50.9 to about 75 ps, and             within the depth of the region's tree. Each     SS, port gate enable slack at least 68.6 ps
        padding the flops to match takes insertion              port gate drives one BUFx16f at its two pins,   (setup, SS) and 92.9 ps (hold, FF), every
        to about 412 ps against 380.                            and pad cells ahead of it bring them to the     target met. Sign-off's whole run of release
                                                                region's mean (specification section 9). A      3.0 (make signoff in a clean checkout of
                                                                first tree, with the port gates fed through     ac90d76) passed its slack check, 42 of 42
                                                                one more buffer below the regional gate, put    items in both modes at SS, TT and FF, least
                                                                the pins 31.3 to 55.5 ps after their region's   setup 6.3 ps and least hold 1.6 ps, both at
                                                                mean at SS in the clock stage and was not       FF, and its clocks check, 16 of 16 items (irlc
                                                                kept.                                           Verification, 11.15 to 11.17).
R3-3    A fabric input with four delay cells of       high      The ECO stage removes or downsizes the cells    make eco on route-14 (ac90d76): 10,194 hold
        about 36 ps and 57.6 ps of FF hold slack                one at a time, and each accepted change lowers  delay cells before the trim and 4,981 after
        passes a test of each cell alone, and                   the slack of its ends in all six scenes by the  (cell census), least hold slack 12.8, 8.3 and
        removing all four leaves about -88 ps.                  delay given back, with a 5 ps margin. The       4.0 ps in func and 12.8, 7.2 and 4.0 ps in
                                                                changed nets are routed and extracted, every    shift at SS, TT and FF. Sign-off's whole run
                                                                scene reads them again, and changes with an     of release 3.0 passed its slack check, 42 of
                                                                end under 2 ps are put back. A mend session     42 items, in both modes at SS, TT and FF,
                                                                then repairs slew, capacitance and setup that   least setup 6.3 ps and least hold 1.6 ps, both
                                                                the new routes broke, and FF hold is repaired   at FF. make eco-hold-bad, the trim with each
                                                                once more (irlc Verification, 11.15).           cell judged alone: 1,807 ends under 2 ps
                                                                                                                (7,560 misses over the six scenes), 5,173
                                                                                                                changes undone, none left after the later
                                                                                                                sessions, so the target passed (irlc
                                                                                                                Verification, 11.15).
R3-4    The project's clock check names every ICG     medium    Port gates are not regional gates and are not   make check-clocks on route-14 at ac90d76
        with a live enable as a regional gate. It               counted among the 4N, and the enable rule and   passed: 32 regions on 445 gates with the 32
        stops on a name outside the 32 regional                 the gated share apply to the regional gates     port gates left out, port gate enable slack at
        gates, would hold the port gates' enables to            alone (specification section 9). The clock      least 68.6 ps (setup, SS) and 92.9 ps (hold,
        the regional gates' enable rule, and would              check classifies ICGs by instance path, counts  FF), the 64 SRAM pins in the regions above.
        file the SRAM clock pins under their port               the SRAM pins under the regional gate above     make check-clocks-bad names a port gate moved
        gate.                                                   and gives the port gates' enable slack rows of  into the regional gate table and one renamed
                                                                their own (irlc Verification, 11.1).            as a regional gate copy (made from the placed
                                                                                                                trees of the first layout with port gates). It
                                                                                                                runs in CI, and passed on route-14's reports,
                                                                                                                each fault named. In simulation, make
                                                                                                                port-gate-power names each of the 32 SRAMs by
                                                                                                                its slice's path, counts its pins' edges under
                                                                                                                its port gates and reads the slice clock of
                                                                                                                the regional gate above (commit 9603b73).
======  ============================================  ========  ==============================================  ==============================================
