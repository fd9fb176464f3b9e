=============
Design review
=============

The design was reviewed against the requirements before design work began, and a second review worked further
cases through the deskew and merge rules. Each row below is a case that failed the design as it then stood, with
the rule that the specification now has and the test or run that covers it. Bench runs are runs of the
top-level testbench, ``make pointer-test`` tests the pointer code at every depth from 16 to 48, ``make model``
checks the protocol models, and ``make check-targets`` in CI holds the placed design to the floorplan and scan
targets.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Markers were paired by arrival order, so after a long stall or a lost marker one lane's photons were
       expanded with another shot's code from then on.
     - serious
     - Markers are matched by kind and number against the next marker of the merged stream. A lane that
       disagrees, or keeps the others waiting past the wait timeout, leaves the merge, is flagged and rejoins at
       a frame marker.
     - bench runs marker_faults and skew_beyond, ``make model``
   * - R2
     - A stall of ``m_axis_tready`` lost sums that had already been read and cleared from the banks, because a
       two-entry skid buffer had no room for the groups in flight.
     - serious
     - A 16-beat output FIFO, and a group is issued only when the FIFO has room for its beats and every beat in
       flight. ``m_axis_tready`` reaches only the skid buffer behind the FIFO.
     - bench run backpressure
   * - R3
     - At a depth that is not a power of two, the plain Gray count changed several bits at the wrap, and a
       synchronizer could capture a pointer that replays stale words.
     - serious
     - Pointers count through the middle 2 ``LANE_DEPTH`` codes of the next larger Gray sequence, whose ends
       differ in one bit.
     - ``make pointer-test``
   * - R4
     - The 256-cycle clear sweep after a core reset overflowed streaming lanes, which could pair frame markers
       of different frames.
     - serious
     - From the release the merge discards words while the sweep runs and holds each lane at its first frame
       marker. Accumulation starts after the sweep on an agreed frame number, and discarded words set no
       overrun flag.
     - bench runs resets and startup
   * - R5
     - A core reset during a register access left the ring waiting for an acknowledge and the core waiting for
       the request to fall, so no later access succeeded.
     - serious
     - The core reset also resets the ring end of the handshake, packets pass without acknowledge while it is
       held, and after a ring reset the node waits for the acknowledge to be low.
     - bench runs resets and registers
   * - R6
     - A lane reset cleared core-side pointers asynchronously under the merge's feet and made the write pointer
       jump in several bits toward a live synchronizer.
     - serious
     - A four-phase clear handshake per lane. The core masks the lane and clears its side on a core edge, and
       the lane clears its write pointer only after the acknowledge.
     - bench run resets, ``make model``
   * - R7
     - The project's utilization (core less keep-out) read 52.0% where the sign-off tool's figure, over the
       whole core, read 47.4%.
     - medium
     - The figure over the core less the keep-out is the one held to 52% and sizes the outline at freeze. Both
       figures are reported.
     - ``make check-targets`` in CI (utilization)
   * - R8
     - At a depth of 48 a lane's scan chain is longer than the 700 flops first assumed for every chain, since
       chains stay in their domain.
     - low
     - No design change. The specification gives the lane chain length as a function of ``LANE_DEPTH``, 826
       flops at a depth of 48.
     - ``make check-targets`` in CI (scan chains)
   * - 1
     - A lane that runs behind the others and is reset alone could never rejoin, because the others had always
       popped the frame marker it was waiting for.
     - serious
     - After a frame marker the rejoin window stays open until the next word leaves the merge, and a lane that
       shows that marker joins at once. The readout holds the merge long enough for the tolerated skew.
     - bench run resets, ``make model``
   * - 2
     - At start-up two lanes could hold frame markers of different numbers and wait for each other forever,
       losing words without a flag.
     - serious
     - A wait timer starts at the first held marker after the sweep. At the timeout the lanes with the first
       holder's number join, and the others are flagged and rejoin later.
     - bench run startup, ``make model``
   * - 3
     - A restart after the last lane left kept the aborted frame's sums in the banks and its background counts.
     - serious
     - A restart waits for any readout in progress, then runs the clear sweep and zeroes the counts before
       accumulation starts.
     - bench run marker_faults
   * - 4
     - A lost frame marker left the healthy lanes waiting until a buffer filled, which pushed the readout into
       the next frame and made healthy lanes overflow.
     - serious
     - A lane that keeps a marker waiting longer than ``MARKER_WAIT`` core cycles (110 at depth 32, slightly
       more than the tolerated skew) leaves the merge.
     - bench runs marker_faults and skew_beyond
   * - 5
     - With a lost shot marker, shot S+1 on some lanes and the next frame marker on another were both accepted,
       and unlike markers were popped together.
     - serious
     - A shot marker takes precedence. A lane that already shows the next frame marker leaves, keeps the marker
       and rejoins with it.
     - bench run marker_faults, ``make model``
   * - 6
     - The expected number of the first shot after a start-up was undefined, and so was whether shot numbers
       restart at a frame marker.
     - serious
     - Shot numbers continue across frame markers. After a start-up the first shot number is taken from the
       lowest-numbered lane in the merge, and S+1 is checked from then on.
     - bench runs startup and workload
   * - M1
     - The lane model found that after a start-up a lane that lost the frame's first shot marker sent its photons
       down with code 0. It then showed the next shot, and the lowest-lane rule, used while no shot number is
       known, removed the healthy lanes and left the faulty lane's frame unflagged.
     - serious
     - Every frame begins with a shot marker. Until the frame's first shot marker has left the merge, a lane in
       the merge whose head is a photon leaves, flagged, and rejoins at the next frame marker.
     - bench run startup, ``make model``
   * - M2
     - The lane model found that when the only lane in the merge stopped while another lane held next_frame out
       of the merge, no lane started the wait timer. The merge hung and the holding lane overflowed.
     - serious
     - A lane out of the merge that holds next_frame runs the wait timer. At the timeout the lanes in the merge
       without a marker leave, and with no lane left the deskew restarts on the held marker.
     - bench run marker_faults, ``make model``
   * - M3
     - The lane model found that a readout stall longer than the gap and a frame shorter than the buffer flagged
       the drops in the complete frame and not in the frame that lost the words.
     - medium
     - A drop records how many words the lane holds ahead of it, and every frame that starts before those words
       have been popped is flagged as well.
     - bench run backpressure, ``make model``
   * - M4
     - The lane model found that a lane whose reset handshake ends just after the expected frame marker has
       passed, followed by the only lane in the merge stopping, leaves no lane at a marker or holding
       next_frame. The wait timer never starts and the merge waits for good, with no flag raised.
     - medium
     - Release 1.0: no change to the frozen RTL. Firmware finds the stop by FRAME standing still for two frame
       periods while STATUS shows running with one lane in the merge, and disables that lane, which restarts the
       block on the other lanes (integration notes, section Recovering a stopped merge). The frames until
       firmware acts are lost. Release 1.1: the stall timer (specification, section Stall timer) restarts the
       block in hardware, and the freeze was reopened for it (section Release 1.1 below).
     - bench run lane_hang, lane model run lane_reset_stop in ``make model``

Release 1.1
===========

Release 1.0 (commit 4a9c829) was signed off with two defects in what it ships, and the freeze was reopened for
them alone.

* The merge hang of case M4. A lane whose reset or clear handshake ends just after the expected frame marker
  has passed, followed by the only lane in the merge stopping, leaves the merge waiting for good with no flag
  raised. Firmware can only find it by watching FRAME, and the frames until it acts are lost.
* ``core_rst_n`` loads the chip's driver with 0.26 pF at the slow corner (0.21 pF fast, run handoff-n), a long
  net from the pin to two fanout buffers, where every other input is at most 22 fF.

Both are fixed as an ECO on release 1.0's routed database (README, section Release 1.1), not by a new
implementation. The specification gives the stall timer (section Stall timer) and the interface specification
the new STATUS bit. The plan for the ECO was reviewed before the RTL was changed, and the cases below were
found. Each row gives the rule or the step that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A timer that ran on silence alone would restart the block and drop a frame after every pause of the
       receiver longer than its bound, and after every long back-pressure stall.
     - serious
     - The stall timer starts only when a lane out of the merge discards a frame marker ahead of next_frame while
       no lane in the merge has a word. It is cleared while the readout holds the merge and whenever a lane in
       the merge shows a word.
     - bench run backpressure (a silence on every lane and a readout stall, both longer than ``STALL_WAIT``),
       lane model seeded fault 4
   * - E2
     - The lane model found that two readout stalls in a row made a lane that had dropped words leave the merge
       and then discard an older frame marker from its buffer while the lane in the merge was quiet in a gap.
       A timer started by any marker other than next_frame and last_frame expired there with no lane fault.
     - serious
     - Only a marker ahead of next_frame (1 to 8191 frames, modulo 2\ :sup:`14`) is evidence. A marker behind
       it is a backlog after drops.
     - the lane model's run with two stalls, by hand: no failure in 70.9 million states, stopped at its
       20-minute limit before it ended, so the case is not closed (protocol models notes)
   * - E3
     - Firmware written for release 1.0 disables the lane in the merge when FRAME stands still. Against a
       hardware recovery that also acts, it could disable the lane that still sends.
     - medium
     - Not fixed, and no recovery fixes it. The block restarts about 1.1 us after the evidence, but three
       frames are not read out, so FRAME stands still for three frame periods and the watch acts when one lane
       is left. Two of those frames are lost before any evidence exists: the frame of the stop, and the frame
       that the waiting lane discards before its next marker shows the case. Whenever the lane that still
       sends is first alone in the merge, FRAME therefore has not moved for two frame periods, and the watch
       clears that lane's enable. Holding the evidence marker (which would change ``pop`` and the lane units'
       registers) would only move the failure one watch earlier. Only a stall timer longer than firmware's
       reaction, which would leave the stopped lane alone in the merge for the watch to find, avoids it, and
       that conflicts with the recovery bound of section Stall timer. The integration notes tell firmware to
       drop the watch or to act only with no flag in STATUS (section Known weaknesses).
     - bench run lane_hang (1.0's sequence run against 1.1), which fails on it
   * - E4
     - The detailed router had stopped with DRT-1010 when it read a routed database back in a session of its
       own (run route-d41-e's trial), which would leave no way to route the patch.
     - serious
     - ``make eco`` first routes a trial on the start database: two nets are laid again incrementally in a
       session of its own, and the stage fails unless the router ends with no violation.
     - run eco-trial-a
   * - E5
     - A functional patch that changed a register of a lane unit would change the lane side, which runs on the
       lane clocks and was signed off with its Gray pointers and synchronizers as they are.
     - serious
     - ``eco/cone.py`` lists the changed registers by comparing the two syntheses (structurally, then by proof)
       and stops if one of them is in a lane unit.
     - ``make eco`` (registers report)
   * - E6
     - CI ran release 1.0's mutants and coverage, which can no longer change, and would not see a weak test of
       the new logic.
     - medium
     - Open. CI runs release 1.1's lock, design and bench on the patched sources, but its coverage and mutants
       can't be judged while bench run lane_hang fails (case E3): sign-off's coverage build and its mutant runs
       stop on a run that fails with no mutant in. CI therefore keeps release 1.0's coverage and mutants.
       ``make eco-measure`` runs sign-off's coverage and mutants with lane_hang's firmware watch left out, as a
       measure and no sign-off: lines 99.02%, branches 97.80%, mutants 29 of 30 and 18 of 20 (run measure-q),
       with no mutant drawn in the stall timer. Drawn in the merge alone (``make eco-measure-merge``, run
       measure-merge-q) the bench caught 23 of 30, under the bar of 26, and 15 of 20, and 24 of 30 once
       lane_hang's test-mode part moved to lanes 2 and 3 (run measure-merge-r). One survivor is in the stall
       timer's evidence compare (below, Known weaknesses).
       The coverage build takes about 110 minutes, too long for CI.
     - ``make ci`` (ci-signoff); ``signoff/pending`` rows coverage and mutants; runs measure-q,
       measure-merge-q and measure-merge-r

Release 1.2
===========

Release 1.2 is release 1.0's RTL with the mends below, laid out afresh by the flow from synthesis to GDS. The
changes reach the lane read sides and the ring node as well as the merge, and the lane inputs needed hold
repair against the clock pin, so a new run replaced an ECO. Release 1.1's stall timer and core reset buffer,
an ECO on release 1.0's database, are not part of it (README, section Release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lane that held its start-up marker through START with a full buffer delivered words of an earlier
       frame in the first frame after the restart, with bit 48 clear, because drops in START were not
       recorded and the START join cleared the frame's overrun flags.
     - high
     - The lane's drop count runs through START and is cleared only by the clear handshake. Drops in START
       are counted for the frame flags, and the START join loads the first frame's overrun flags from them
       (specification, sections START and Flags). STATUS.overrun stays a RUN flag.
     - bench run overflow
   * - R2
     - Under rule 2 the lanes with another frame number left without popping. Their marker could equal the
       new next_frame, so they held it, ran the wait timer and removed the lanes in the merge.
     - high
     - The leaving lanes pop and discard their marker in the cycle of the choice (specification, section RUN).
     - bench run marker_faults (both forms)
   * - R3
     - A core or ring reset asserted in the capture window of a ring edge could split a registered decision:
       a read header with bit 6 but its filler bytes, or a runt write request with a mixed top byte.
     - medium
     - Bit 6 of the outgoing header is the only register that samples the acknowledge, and the insertion
       follows it. The payload loads under a reset-free position register set a cycle ahead, and the core
       keeps its read data through a core reset (specification, section Register handshake under reset).
     - ``make ring-resets``; the sign-off command does not judge reset-domain crossings
   * - R4
     - The lane data inputs were timed from the lane tree's mean arrival, so hold at the pins was checked
       about 1.5 ns optimistic, while the PHY sends data with its own clock.
     - high
     - The functional constraints time every lane data bit from its ``lane_clkN`` pin, and the flow repairs
       hold there (interface specification, section Ports).
     - sign-off timing, both corners

Known weaknesses
================

These were found by the protocol models, the mutation run, the placed timing and the sign-off runs. The last
column says where each stands; the rows marked fixed keep the run that showed the fault and the run that
showed the fix.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Weakness
     - Found by
     - Status
   * - A lane whose reset handshake ends just after the expected frame marker has passed, followed by the only
       lane in the merge stopping, leaves no lane holding next_frame, so the wait timer never starts and the
       merge hangs. Firmware recovers by disabling the stopped lane.
     - lane model, two events a run (run lane_reset_stop in ``make model``)
     - fixed in release 1.1 by the stall timer, shown by bench run lane_hang on the patched RTL and by lane
       model run lane_reset_stop (lane_seeded_no_stall_timer fails without it)
   * - Firmware that keeps release 1.0's watch on FRAME disables the lane that still sends after a recovery of
       release 1.1 that leaves one lane, because three frames are not read out (the frame of the stop, the
       frame whose marker starts the stall timer, and the frame whose marker ends the start-up).
     - bench run lane_hang on release 1.1
     - open; a consequence of the restart with pop unchanged. The integration notes tell firmware to drop the
       watch or to act only with no flag in STATUS
   * - The bench gave the stall timer's evidence only on lane 0, the waiting lane of lane_hang at the ports and
       in test mode. A mutant that hid every marker ahead of next_frame in lane 2's compare survived
       (survivor 8). Bit 12 of one lane's distance stuck at 1 (survivor 11) survives; it takes a marker
       equal to next_frame as ahead; a lane holds such a marker and does not discard it, so it is expected to
       change nothing, but that is not proved. Drawn in the merge alone, ten more survivors lie in release 1.0's
       merge logic, which the draw over all modules had not reached: 9, 14, 20, 25, 30, 104, 105 and 110
       (next_frame and last_shot bits, the shot compare, the word select, frame_first without its reset) and
       the two argued below (92 and 98, numbered 90 and 91 in that draw).
     - ``make eco-measure-merge``, run measure-merge-q (23 of 30 and 15 of 20; no sign-off)
     - survivor 8 caught: lane_hang's test-mode part now stops lane 3 while lane 2 waits, and run
       measure-merge-r, the same draw, caught 24 of 30. Lanes 1 and 3 are never the waiting lane. Survivor 11
       and the ten in release 1.0's logic are open, with no better test in release 1.1
   * - A lost shot marker goes unflagged when the only other lane is reset, stops or loses the same marker
       before the two are compared. The word format gives the merge nothing else to compare.
     - lane model, two events a run
     - open, a limit of the word format
   * - Mutants that survive the bench. Three of the six survivors of the earlier bench are now caught in test
       mode, where every domain runs on ``scan_clk`` and the interface specification gives the timing to the
       edge (section Resets at the ports): the core reset synchronizer's bypass stuck off (survivor 11, bench
       run resets_core reads STATUS on the first edge after the sweep) and the wait timer cleared to 2 instead
       of 0 (survivor 106, resets_core puts lane 3's frame marker exactly 149 edges behind lane 0's, and lane 3
       must stay). Three have no consequence at the ports. ``e1_lag`` without its reset (survivor 12) reaches a
       bank only with a reset valid bit. The round-robin pointer moved at a timeout (survivor 92) changes only
       the order of photons inside a frame, which changes no sum. ``last_frame`` taken before the frame
       markers have settled (survivor 98) is read only by the late-join rule while rejoin_open is set, and the
       lanes in the merge reach a frame marker with rejoin_open set only in a frame without a shot marker,
       which the word format rules out. Survivor 28 (the wait timer's bit 2 inverted while no lane is in the
       merge during a readout) is cleared again unless a lane joins in the very cycle in which the readout
       ends. Bench run resets_core now has lanes 2 and 3 rejoin on that edge in test mode, after lanes 0 and 1
       were reset during the readout, and puts lane 3's next shot marker 148 edges behind lane 2's. Lane 3
       stays with the timer started from 0 (up to 150 edges) and leaves with the mutant's start at 4 (from 147
       edges on), which STATUS.in_merge shows. The reference model restarted the block in this case, because
       it kept the restart once no lane was left, while the RTL lets a lane that rejoins during the readout
       cancel it. The model now follows the RTL. The run also checks that the readout's last beat leaves on
       the edge that puts its end on the rejoin (8 edges after frame marker A is on the lane pins), so a
       change in the readout's length fails the run instead of missing the case.
     - ``signoff --only mutants``: run mutants-a (commit 7e3d084) caught 27 of 30 and 17 of 20, run mutants-b
       (commit d31824c) 28 of 30 and 18 of 20, run mutants-c (commit cb80f75) and mutants-d (commit 1b8fcc6)
       29 of 30 and 18 of 20; all bars pass in every run
     - survivors 11, 106 and 28 caught (28 by resets_core in runs mutants-c and mutants-d, and in a local build with the
       mutation written into the RTL); 12, 92 and 98 argued
   * - The lane read data crossing misses its 5.0 ns bound by 0.56 ns at placement, because the 41-entry select
       tree and the head register are placed apart.
     - placed timing, run place-d41-e
     - met after the clock tree stage; the sign-off run signoff-e passes it
   * - Timing is repaired after routing only by the routing stage's own ECO (delay cells for hold, a stronger
       cell or a buffer at a weak driver for setup): the resizer stops with EST-0104 when it is given extracted
       parasitics in the routing session, and the detailed router stops with DRT-1010 on its own off-grid pin
       jogs when a routed database is read back in a session of its own. repair_timing's own moves are not
       available after routing.
     - runs route-d41-f (EST-0104) and a trial ECO on route-d41-e's database (DRT-1010); route-d41-j
     - worked round: the ECO's setup fixes took setup at the slow corner from -0.115 to +0.299 ns at sign-off
       (runs signoff-i and signoff-j-timing)
   * - The flow timed both corners on the nominal extraction, while sign-off times the slow corner with 12% more
       and the fast corner with 12% less capacitance; the flow read -0.06 ns where sign-off read -0.50 ns.
     - sign-off runs signoff-h and clean-h (slack), and the SPEF headers of both
     - fixed: ``flow/parasitics.tcl`` scales the flow's estimates and extractions per corner; setup at sign-off
       went to -0.115 ns (run signoff-i)
   * - The hold ECO put a ``sg13g2_dlygate4sd*_1`` straight in front of SRAM data inputs; its output slew
       (1.43 ns at the slow corner) broke the macro pins' 0.595 ns limit, and SRAM BIST inputs shared ties with
       far cells.
     - sign-off run signoff-h (electrical)
     - fixed: a ``buf_4`` drives the macro pin behind the delay cell, and macro pins share ties only with
       neighbouring pins of the same macro; electrical passes in runs signoff-i and signoff-j-timing
   * - Hold in shift on the tester's ports and the Gray pointer synchronizers: the ECO's session loaded both
       corners and read the functional SDC, whose hold exceptions on the scan and reset ports hid the tester's
       budgets, and it left the pointer bits alone to keep their spread.
     - sign-off runs signoff-h and signoff-i (slack)
     - fixed in the ECO (a session per corner and mode; one delay cell kind on every bit of a pointer); one
       endpoint is left in run signoff-j-timing, the scan input of a pointer synchronizer bit, which the ECO
       took for the pointer's D input (-0.078 ns at the fast corner); open
   * - A drop in the last two or three core cycles of START reaches the merge after the join. It then counts as
       a drop in RUN and also sets STATUS.overrun.
     - reading the release 1.2 mend of case R1
     - open; the frame is flagged either way
   * - At the START join every lane with a pending drop count gets bit 48 in the first frame, a lane that does
       not join included, which then carries bits 48 and 49.
     - bench run overflow on release 1.2
     - open; a flag without a lost word, which the specification allows (section Flags)
   * - The payload's position register has no reset. A ring reset in its capture window can load one payload
       byte a ring cycle late. The core has then taken a runt request's payload already, because it samples
       within three core cycles (22.5 ns) of the request, well inside the 40 ns ring cycle, so the margin rests
       on that ratio of the clocks.
     - reading the release 1.2 mend of case R3
     - open; holds at the rated clocks
   * - The lane model (``lane_messages.m``) still clears the drop count in START and flags no drop there, the
       rule before case R1. It models rule 2 as the specification gives it.
     - reading the models for release 1.2
     - open; the model was not changed or run for release 1.2
