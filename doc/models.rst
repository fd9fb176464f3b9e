Two Murphi models check the parts of the design whose correctness is a protocol rather than a datapath: the
lane buffers with their clear handshake and the deskew merge, and the read-modify-write pipeline of an
accumulator bank. Both are checked exhaustively with rumur (Debian package ``rumur``, version 2025.02.02) at the
smallest size at which the interesting events still collide. ``make model`` builds and runs both, and
``make model-seeded`` shows that each one fails on faults planted in it. Every field that holds nothing (a free
buffer entry, an idle pipeline stage, a timer that is not running) is undefined, so that it adds no states and
any read of it is reported.

Lane messages
-------------

The model (``model/murphi/lane_messages.m``) runs one step per core cycle. Two lanes carry the same endless
word sequence, frame after frame: shot marker, photon, shot marker, photon, frame marker and a gap of idle words.
Each lane delivers source word k somewhere between core cycles 2k and 2k + 2, never faster than one word in two
cycles, so either lane can run up to one word behind the other, and which one leads can change during a run.
Each lane has its own write side on its lane clock (clear_request, the acknowledge and read pointer
synchronizers, the write pointer, the storage, the full check and the dropped pulse) and its own read side on
the core clock (the request, write pointer and dropped synchronizers, the read pointer, clear_acknowledge and
request_seen). The merge holds everything of section Deskew and merge: START with the clear sweep, the first
holder and the wait timer, RUN with round-robin photons, the photon rule, rules 1 to 3, the wait timer run by a
lane that holds next_frame, the rejoin rule with rejoin_open, the restart when no lane is left, the stall timer
of release 1.1 with merge_recovered, the registered number compares (a marker pops at the earliest in the second
cycle after it reached the head), and the per-frame flags with each lane's count of the words queued ahead of its
last drop. The readout is a hold of fixed length after every frame marker.

After power-up, with every reset asserted and released together at some cycle of the first frame, one event
may happen at any cycle: a lane reset, a core reset (each held for any number of cycles), a lost or corrupted
marker on either lane, a lane that stops for good, or back-pressure that stretches the readout by up to 48
cycles. Run lane_reset_stop allows two events instead, one lane reset and one stopped lane in either order, and
no event of another kind. Constants in the model set the number of events and the kinds allowed.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Design
     - Model
   * - lanes
     - 4
     - 2
   * - ``LANE_DEPTH``
     - 32
     - 6
   * - tolerated skew
     - 24 words
     - 1 word
   * - core cycles per lane word
     - 4.27
     - 2
   * - ``MARKER_WAIT``
     - 110 cycles, skew + 2 words
     - 6 cycles, skew + 2 words
   * - ``STALL_WAIT``
     - ``MARKER_WAIT``
     - 6 cycles, ``MARKER_WAIT``
   * - frame gap
     - 10 us, 312 words
     - 10 words
   * - readout hold
     - 1,045 cycles
     - 6 cycles
   * - clear sweep
     - 256 cycles
     - 3 cycles
   * - shot and frame numbers
     - modulo 64 and 16384
     - modulo 4
   * - frame marker ahead of next_frame
     - number less next_frame is 1 to 8191
     - number less next_frame is 1
   * - frame
     - many shots
     - two shots of one photon

Every word carries two checker fields, the source slot it came from and whether it is a corrupted marker or the
first word after a lost one. The hardware never reads them. With these the model checks the following.

.. list-table:: Checks
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Fails when
   * - unexpected message
     - a lane sees clear_acknowledge rise while its clear_request is 0, a side sees more than ``LANE_DEPTH``
       words, the lane overwrites an unread entry, the core reads an entry that holds no word (including one
       written before the last clear), or the core uses a write pointer sampled before the lane cleared it
   * - order
     - a lane's words leave the merge in an order other than the order the lane sent them
   * - unflagged frame
     - at a frame marker, a lane whose frame flags are both clear has not delivered exactly its two photons of
       that frame, each behind its own shot marker, or did not end the frame on its own frame marker
   * - healthy lanes
     - in a run without a marker fault, stopped lane or stall, a lane leaves the merge by rule 1, 2 or 3 or a
       word is dropped in RUN, so a reset never makes another lane leave or drop
   * - rejoin
     - an eligible lane that has not stopped misses more than two frame markers in a row, three after a fault
   * - progress
     - neither START nor RUN pops a frame marker for four source frames while some lane is running, or rumur
       finds a state without any successor
   * - stall timer
     - merge_recovered is set in a run without a lost or corrupted marker and without a stopped lane. Every
       lane is silent for 20 cycles in each gap, and back-pressure can hold the merge in a readout for up to 54
       cycles, both longer than ``STALL_WAIT`` (6 cycles).

The unflagged-frame check does not apply when a marker fault hits the only lane in the merge, because no
rule can see it there. A lost shot marker on a lone lane sends the photons behind it out with the previous
shot's code, and the frame carries no flag. This is a limit of the word format.

We had to settle the following where the specification leaves a choice.

* The wait timer does not run while the readout holds the merge, and restarts from zero after it.
* The first lane to hold in START is the lowest lane holding when the timer starts after the sweep. If that lane
  is reset, the choice starts again from the lanes then holding.
* A lane clears its write pointer on every lane edge with clear_request and the synchronized acknowledge at 1,
  and drops the request on a later edge once the pointer is 0 and neither reset is asserted. Its synchronizers
  are held by either reset, as the RTL does it.
* A lane out of the merge is tested against next_frame, last_frame and rejoin_open as they were before the edge
  on which the merge changes them.
* A corrupted marker keeps its kind and gets another number. Photons are never lost or corrupted.
* The core reads a lane's storage directly through the two-stage write pointer synchronizer. The decode
  register and the two-entry head queue of section Lane buffers are left out, which is the same for every lane.
* The stall timer is set to 1 in the cycle in which the frame marker is discarded, which follows the registered
  number compare as every discard of a frame marker does. The lanes in the merge leave in the cycle after the
  timer has reached ``STALL_WAIT``, as they do at the wait timeout.
* A frame marker discarded while the readout holds the merge does not start the stall timer, then or later.

Results
~~~~~~~

Times are wall-clock with four threads on the project machine. The count at which a failing run stops depends on
thread timing. ``make model`` checks the rules as specified in runs lane_messages and lane_reset_stop, and
``MODEL_RULES`` selects the other rule sets of the table. The runs marked by hand were made from edited copies of
the model and are not in the makefile. The runs by hand other than those with two resets, stops or stalls predate
the stall timer. They and the runs of ``original``, ``no_photon_rule``, ``no_held_timer`` and ``no_drop_count``
were made with frame and shot numbers modulo 3, and the first three traces below come from them and keep their
numbers.

.. list-table::
   :header-rows: 1
   :widths: 38 15 17 12 18

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - lane_messages, rules as specified
     - 4,738,482
     - 8,329,185
     - 78 to 88 s
     - passes
   * - the same, ``MARKER_WAIT`` = skew (by hand)
     - 3,133,562
     - 5,565,775
     - 53 s
     - passes
   * - the same, without request_seen (by hand)
     - 3,228,032
     - 5,693,844
     - 56 s
     - passes
   * - the same, two events a run (by hand)
     - 5,626,314
     - 10,172,210
     - 80 s
     - stopped at 300 traces
   * - the same, two resets, stops or stalls, stall timer on any marker but next_frame and last_frame, modulo 3
       (by hand)
     - 23,469,982
     - 42,789,952
     - 334 s
     - fails, two readout stalls
   * - the same, rules as specified (by hand)
     - 70,870,000 explored
     - not reported
     - 1,200 s
     - stopped at the time limit, no error
   * - the same, stall timer on any marker but next_frame and last_frame (by hand)
     - 33,270,000 explored
     - not reported
     - 540 s
     - stopped at the time limit, no error
   * - lane_reset_stop, rules as specified, one lane reset and one stopped lane
     - 34,319,465
     - 67,985,229
     - 613 s
     - passes
   * - ``original``, the rules before the four changes below
     - 562,790
     - 997,708
     - 7 s
     - fails, lost first shot marker
   * - ``no_photon_rule``, specified without the photon rule
     - 88,244
     - 147,458
     - 1 s
     - fails, lost first shot marker
   * - ``no_held_timer``, specified without the held-marker timer
     - 552,025
     - 865,897
     - 8 s
     - fails, no frame marker leaves
   * - ``no_drop_count``, specified without the drop count
     - 242,083
     - 391,920
     - 4 s
     - fails, drop in the wrong frame
   * - ``no_stall_timer``, specified without the stall timer (lane_reset_stop)
     - 2,819,940
     - 5,337,867
     - 46 s
     - fails, no frame marker leaves

The merge rules as first specified failed on three counterexamples, each an unflagged frame or a merge that
stops, and a fourth, a merge that stops after two events, was found later. The specification has a fix for each,
the RTL of release 1.0 for the first three, and the model's rules follow the specification. Each fix left out
with the others kept makes the model fail again on its own counterexample.

Lost first shot marker after a start-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both lanes join at START on frame marker 1, so the merge knows no shot number yet. Lane 0 loses the first shot
marker of the next frame (shot 1). Lane 0 now shows its photon while lane 1 shows shot 1, and the merge pops the
photon, which is expanded with code 0 because no shot has passed since the start. Next lane 0 shows shot 2 and
lane 1 shot 1. With no known shot number, rule 1 takes the lowest lane's number, 2. Lane 0 pops it and lane 1,
the healthy lane, leaves. At frame marker 2 lane 0 is not flagged, though its histogram holds a photon of shot 1
expanded with the wrong code. The frame carries the first-frame bit, but that bit only said that words may be
missing. Later in a run the same loss is caught, because the lane then shows S+2 against S+1 and leaves.

Fix (``RULE_PHOTON_BEFORE_SHOT``). Every frame begins with a shot marker, so until the frame's first shot marker
has left the merge, a lane in the merge whose head is a photon leaves, flagged, and discards the photon. No photon
can leave the merge while rejoin_open is set, and rejoin_open is set from the frame marker until the first shot
marker leaves, so the RTL and the model use rejoin_open as the condition and the rule costs no flop. Bench run
startup covers it: after a core reset one lane loses the first shot marker, and that lane must be flagged in the
first frame while the other lanes are complete and unflagged.

A lane in the merge that stops while another lane holds next_frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only lanes in the merge started the wait timer. After a power-up in which lane 0 missed the start-up frame marker
(its clear handshake ended after the marker had passed), lane 1 is the only lane in the merge. Lane 1 stops in
the middle of the next frame. Lane 0 reaches frame marker 2, which is next_frame, and holds it out of the merge.
Lane 1 shows no word, so no lane in the merge waits at a marker and the timer never starts. Lane 1 never leaves,
lane 0 never joins, no frame marker leaves the merge again, and lane 0's buffer overflows. A four-lane block with
one lane left in the merge hangs the same way when that lane's link fails.

Fix (``RULE_HELD_MARKER_TIMER``). An eligible lane out of the merge that holds next_frame also runs the wait
timer, counted from its registered number compare, and the timer restarts at every marker pop as before. At
``MARKER_WAIT`` the lanes in the merge that show no marker leave by rule 3, and if none is left the deskew
restarts and the holding lane joins at the end of START with its marker. We chose the restart over popping the
held marker alone because it needs no new path. A genuine held marker sits at most the skew ahead of the others,
since a lane that lost shot S+1 has already passed its photons of that shot, so a healthy lane in the merge shows
its own frame marker in time. At four lanes the lanes in the merge may still have to pop the photons that piled
up behind the frame's last shot marker while they waited, up to about 72 words at a depth of 32, which fits in
the 110 cycles but uses most of the margin, as it does when the leading lane is in the merge. Bench run
marker_faults covers it: the only lane in the merge stops while another lane holds the frame marker that the
merge expects, the deskew restarts and readouts go on.

A related trace costs a healthy lane a frame without breaking the flags. One lane's start-up frame marker
arrives corrupted to the next frame's number. The lane holds it as next_frame for a whole frame while its buffer
fills, rejoins a frame late, and then shows its old shot marker while the other lane is in the gap, so the
timeout removes the healthy lane. Bench run startup should cover it.

A dropped word counted in the wrong frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both lanes are in the merge when frame marker 2 pops, and back-pressure stretches that readout over the gap
and the whole next frame. Both buffers store frame 0 completely, with its frame marker, and then the first word
of frame 1. The next words of frame 1 are dropped. The drops arrive while frame 0 is still the frame in
progress, so frame 0 gets the overrun flag although it is complete, and frame 1, which lost photons, is read out
without one. At full size this needs a stall longer than the gap plus the next frame and a frame that fits into
the buffer, that is fewer than ``LANE_DEPTH`` words.

Fix (``RULE_DROP_COUNT``). When the core sees a counted drop, the lane's read side records how many words it
holds, which all came before the dropped word, and counts them down as they are popped. Every frame that starts
on a frame marker popped while the count is not zero also gets the overrun flag. The count stands in for the drop
mark first proposed here, a stored write pointer, so the RTL needs a 7-bit counter and one flop per lane at a
depth of 41 and no pointer compare. The pops are counted a cycle late, from the registered pop, so the merge's pop
decision does not reach the counter. The count is still exact whenever a lane pops a frame marker, because a
marker pops only from a head that was not popped in the cycle before, and the model, which counts late in the
same way, passes with the same number of states as with an immediate count. Bench run backpressure covers it: a
stall past the gap and a short next frame, and the overrun flag expected on the frame that lost words.

A lane reset and a stop that leave no lane at a marker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both lanes join at START on frame marker 1. Lane 0 is reset at the end of the gap, and its clear handshake ends
just after its frame marker 2, which is next_frame, has gone by. Lane 1, the only lane in the merge, stops just
before its own frame marker 2. Lane 0 discards every later frame marker until next_frame comes round again, 16,384
frames later at full size and four in the model, and lane 1 shows no word, so no lane waits at a marker or holds
next_frame and the wait timer does not start. No frame marker leaves the merge in that time. The stop may also come
first, in a gap, where nothing shows it. Release 1.0 has this hang (design review, case M4), and firmware recovers
by disabling the stopped lane.

Fix (``RULE_STALL_TIMER``). The stall timer of release 1.1 starts when an eligible lane out of the merge discards a
frame marker ahead of next_frame while no lane in the merge has a word at its head. In the trace above it starts on
lane 0's frame marker 3. At ``STALL_WAIT`` lane 1 leaves without a pop, merge_recovered is set, the deskew
restarts, and lane 0 joins at the end of START. Run lane_reset_stop holds the trace and passes with the timer, and
run lane_seeded_no_stall_timer, the same run without it, fails on the progress check. Neither a pause between
frames nor a readout hold starts the timer, since the only evidence is a frame marker that the merge has not yet
reached. The stall timer check confirms this in every run of lane_messages and lane_reset_stop, which hold one
readout stall at most, and seeded fault 4, a timer started by an empty merge alone, fails it in the first gap after
a start-up. Under the rule as first specified, two stalls in a row could end in a stall timeout through the words
they make the lanes drop (section Other results).

The model numbers frames modulo 4, so only next_frame + 1 is ahead, and a marker two frames old is behind, as at
full size. A lane whose reset ends after next_frame and the marker after it have gone by therefore sees only
markers behind next_frame until next_frame comes round, although at full size its next marker would be ahead. It
then holds next_frame and the wait timer restarts the block, which can take close to four source frames from the
end of the reset, so the progress check allows four. With a bound of three, run lane_reset_stop fails on such a
trace. Without the stall timer the lane in the hang above waits a whole source cycle for next_frame, which the
check still reports. Without ``RULE_STALL_MARKER_AHEAD`` the timer starts, as first specified, on any discarded
marker other than next_frame and last_frame.

A single marker fault can end in a stall timeout, which the check allows. When the start-up frame marker is
corrupted on the lane that is the first holder, that lane joins alone with a wrong next_frame, and the other
lane's own frame marker can be ahead of it. The other lane then discards that marker while the lane in the merge
is in the gap, and the block restarts.

Other results
~~~~~~~~~~~~~

The condition that clear_acknowledge falls only after the request has been seen at 1 (section Lane buffer
clear) is needed whenever the lane's acknowledge synchronizer runs during a core reset. An earlier version of
the model, whose lane-side synchronizers were reset by the lane reset alone and which dropped the acknowledge
on any synchronized request of 0, failed at 3,392 states: in the first core cycle after the reset the request
synchronizer still read its reset value, the acknowledge fell, rose again two cycles later when the request
arrived, and the lane, which had meanwhile cleared its pointer and dropped its request, saw an acknowledge it
had not asked for. With the synchronizers held by either reset the glitch falls inside the lane's own reset,
and the present model passes without the condition. Bench runs resets_core and startup should assert that
clear_acknowledge never falls while the lane's clear_request is 1.

The wait timer passes with no margin at all, ``MARKER_WAIT`` equal to the skew, and fails one cycle below it
(seeded fault 3). The model therefore confirms only the skew part of the timeout. The two words of margin cover
latencies that the model does not hold, mainly the round-robin among four lanes that slows a late lane's
catch-up.

With the three changes every lane that joins at START delivers its whole first frame, so the model checks the
first frame like any other.

With two events a run every trace found belongs to one of two groups. In the first, a lost shot marker is not
caught because the only other lane is reset, stops or loses the same marker before the two lanes' markers are
compared, and the photons behind the lost marker stay in the frame without a flag. All 300 traces of the run
with two events are of this kind. No rule short of holding every photon could see this. The second group, found
by the run without marker faults, is the hang after a lane reset and a stop described above, which the held-marker
timer does not cover and the stall timer ends. In both runs rumur also reports a deadlock for a state whose every
successor ends in an error already counted, and those traces, 120 and 30 of them, have the same events as the
others.

With the stall timer as first specified, started by any discarded marker other than next_frame and last_frame,
and with frame numbers modulo 3, the run with two resets, stops or stalls failed on its first trace after 334 s.
Allowed up to 100,000 traces, it was stopped after 1,003 s and about 71 million states with 32 traces, none of them
a hang. Every trace had two readout stalls in a row and no other event, and 12 of them were deadlock reports of the
kind above. In 14, the two stalls lasted 94 to 96 cycles together, longer than that model's source cycle of 90
cycles, so a word stayed in a buffer until the checker's slot numbers repeated and the order check failed. This
was a limit of the checker, which the source cycle of 120 cycles at modulo 4 removes. In the other 6, the stalls
lasted 82 to 85 cycles together. Both lanes dropped words, one lane left the merge, and it then discarded an older
frame marker still in its buffer while the lane in the merge had emptied its buffer in the gap. Modulo 3 that
marker is neither next_frame nor last_frame, so the stall timer expired and merge_recovered was set in a run
without a lane fault.

The specification has since been changed so that only a marker ahead of next_frame starts the timer, which an older
marker never is. With this rule and frame numbers modulo 4, the same run found no error in 1,200 s. It was stopped
at that limit after about 70.9 million states without having covered its state space, so the case is not shown
closed, only not found again within that depth. The same run with the rule as first specified, also modulo 4, found
no error either in 540 s and about 33.3 million states. So far the runs at modulo 4 do not reach the depth of the
old failure and do not tell the two rules apart, and the case stays open until a run covers its state space.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

Lanes 2 and 3, and with them any majority among lanes, the round-robin order among more than two lanes and the
full ``MARKER_WAIT`` and ``STALL_WAIT`` margins. Firmware lane_enable and disable, and the clear of
merge_recovered. The Gray code, its bit-to-bit skew and metastability, since the pointers are binary and the
synchronizers sample exact values (the lane edges fall at any cycle, which varies the latency by a cycle). The
input register at the pins, the decode register and the head queue. The full-buffer rule of section Full buffer.
Photon content, the code table, the weights, the sweep and the readout beyond their timing. Idle words inside a
frame. Kind changes of a marker, lost or corrupted photons. More than one event a run in ``make model``, except
in run lane_reset_stop.

Bank pipeline
-------------

The model (``model/murphi/bank_pipeline.m``) is one bank, cycle by cycle, as section Forwarding describes it.
Every cycle D presents no operation, an update of one half of one word, or a read-clear of one word, in any
order. A0 drives the read port. In A1 the word address is compared against the operations in A2, A3 and the
first write-back register, and the weight is steered onto its half. A2 registers the read data at the macro's
pins, selects the newest match among sum_q, writeback1_q and writeback2_q (the read data when nothing matches),
adds and saturates each half, and for a read-clear delivers the word and writes 0. A3 writes sum_q through port
A, and the result register takes a read-clear's word on the same edge as sum_q. The SRAM returns undefined data
when port A writes the word that port B reads on the same edge, and its output is undefined between reads.

The memory has 2 words of two halves from 0 to 3, and every update adds 1, so sums saturate after three updates.
A word is updated only after its first read-clear, as after the clear sweep, and until then its contents are
undefined. A reference memory takes every operation in issue order. Each operation carries, as a checker field,
the word the reference held when it was issued. The checks are that the word reaching the adders equals that
word (which makes every read-clear return exactly the saturated sum of the updates issued since the previous
read-clear of its word), that the result register delivers it, that the memory equals the reference whenever A0
to A3 are empty, and that no undefined read data is ever used, which rumur reports by itself.

The model passes with 10,054,261 states and 70,259,547 rules fired in 73 to 96 s. It confirms the forwarding
table of section Forwarding. Distances 1, 2 and 3 need their paths from sum_q, writeback1_q and writeback2_q. At
distance 3 the read collides with the write and returns undefined data, so the path from writeback2_q is needed,
not only a timing convenience. Distance 4 needs no path, and the newest match must win.

The model leaves out the other seven banks, the 256 words, 16-bit halves and weights up to 255, the D stage and
its read-clear priority, the readout's group timing, the enables gated by ``scan_en`` and the hold delay cells.
Its only decision is the timing of the result register, taken on the edge that loads sum_q.

Seeded faults
-------------

``make model-seeded`` builds each fault into a copy of its model, the lane faults on the specified rules so that
only the fault can fail, and requires an error trace. Every seeded run fails within 46 s, and the count at
which it stops varies from run to run.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Run
     - Fault
     - First error
   * - lane_seeded_1
     - a lane out of the merge rejoins only on next_frame, not on last_frame
     - an eligible lane stays out of the merge (215,693 states)
   * - lane_seeded_2
     - a lane rejoins on last_frame whether or not rejoin_open is set
     - unflagged lane did not end the frame with the merge (45,081 states)
   * - lane_seeded_3
     - the wait timer is one cycle shorter than the skew
     - a lane leaves the merge in a run without faults (189,614 states)
   * - lane_seeded_4
     - the stall timer starts whenever no lane in the merge has a word, without a discarded frame marker
     - stall timer expires in a run without a marker fault or stopped lane (55,171 states)
   * - lane_seeded_no_stall_timer
     - run lane_reset_stop without the stall timer
     - no frame marker leaves the merge (2,819,940 states)
   * - bank_seeded_1
     - distance 3 forwarded from writeback1_q
     - add stage takes an undefined word (22,744 states)
   * - bank_seeded_2
     - the oldest match wins the forward select
     - add stage sees a word that differs from the reference (1,069 states)
   * - bank_seeded_3
     - no forwarding at distance 3
     - add stage takes an undefined word (3,204 states)

Running the models
------------------

``make model`` generates C with rumur (four threads, deadlock check for states without successor), compiles it
with ``cc -O2 -mcx16 ... -lpthread`` and runs it, all in ``build/model/``. The runs are lane_messages,
lane_reset_stop and bank_pipeline. A run fails on an error trace, on a crash or a missing summary, and when it
takes longer than 900 s, a limit set by lane_reset_stop. Each run's log, with any counterexample trace, is
``build/model/NAME.log``. ``MODEL_RULES`` selects the rules of both lane runs: ``specified`` (the default, as the
specification of release 1.1 has them), ``original`` (before the four changes above) or one of
``no_photon_rule``, ``no_held_timer``, ``no_drop_count`` and ``no_stall_timer``, and every set but the first
fails. ``MODEL_THREADS`` and ``MODEL_TIME_LIMIT`` set the thread count and the limit. The models are not part of
CI.
