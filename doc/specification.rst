=========================
Merbabu-PCC specification
=========================

Merbabu-PCC is the photon-count code correlator of the lidar SoC. The SoC's four-channel SPAD receiver sends
photon timestamps over four serial lanes, each on its own recovered clock. The block buffers each lane, aligns
the four lanes on the shot markers in their streams and expands every photon into eight lag updates, using the
code of the shot that the photon belongs to. Every update adds a per-channel weight into one of eight histogram
banks. After each frame marker the block streams every channel's histogram and peak over AXI4-Stream and clears
the banks as it reads them. Firmware reaches the registers, the code table and the weight table over a byte
ring on its own clock.

The block is one flat level, ``merbabu_pcc``, in IHP SG13G2. It holds nine SRAM macros and runs its core at
133.3 MHz. The parameter ``LANE_DEPTH`` is the depth of each lane buffer. It is 41, the depth within 16 to 48
at which the first synthesis came nearest the planned 31,000 cells, and the block tolerates a skew of
``LANE_DEPTH`` - 8 = 33 words between any two lanes. The RTL is frozen at commit 482a891, and a later change needs
a reason from a report, a review or a failing test.
The ports, the packet and beat formats and the registers are given in the interface specification.


Function
========

The receiver works in frames. A frame is a sequence of shots, and every shot starts with a shot marker that
carries the shot number and the index of the code that the laser emitted. The photons of the shot follow as time
bins counted from the shot. A frame ends with a frame marker on every lane, followed by a gap of at least 10 us
in which the lanes carry only idle words. Every lane carries the same markers, since the four channels see the
same shots.

A code is eight 4-bit offsets. Pulse k (0 to 7) of code word c is emitted at bin 8 o\ :sub:`k` + k, where
o\ :sub:`k` = c[4k+3:4k], so every pulse falls in its own residue of the bin modulo 8. For channel ch the block
accumulates a histogram H[ch][tau] over lags tau = 0 to 1023. A photon at bin t adds the channel's weight to
H[ch][tau\ :sub:`k`] for every pulse k whose lag tau\ :sub:`k` = t - 8 o\ :sub:`k` - k lies in 0 to 1023. Sums
saturate at 65535. The lag with the highest sum is the channel's range estimate for the frame.

Lane words
----------

A lane word is 16 bits, a 2-bit kind in bits [15:14] and a 14-bit payload. A photon carries its bin t (0 to
16383), a shot marker its shot number modulo 64 and the code index, and a frame marker the frame number modulo
16384. Idle words carry nothing and are never stored. The bit assignments are given in the interface
specification, section Lane words. The channel of a photon is the number of the lane that carried it.

Shot numbers run on modulo 64 across frame markers. The block expects shot S+1 after shot S whether or not a
frame marker lies between them.

Code arithmetic
---------------

The residue tau\ :sub:`k` mod 8 equals (t - k) mod 8, which is different for every k, so a photon updates every
bank at most once. Bank b = tau[2:0] holds lag tau of channel ch in word {ch[1:0], tau[9:4]} (256 words), in the
low half (bits [15:0]) when tau[3] is 0 and in the high half (bits [31:16]) when tau[3] is 1. Before the first
shot marker after a start-up the code is 0, so every offset is 0.

As an example, take a photon of channel 2 at bin t = 100 in a shot whose code word is 0x3A1F0C52. The offsets,
from bits [3:0] upward, are 2, 5, 12, 0, 15, 1, 10 and 3. The photon produces seven updates, and bank 0 gets
nothing because its lag would be negative.

.. list-table::
   :header-rows: 1

   * - k
     - o\ :sub:`k`
     - tau\ :sub:`k`
     - Bank
     - Word
     - Half
   * - 0
     - 2
     - 84
     - 4
     - 0x85
     - low
   * - 1
     - 5
     - 59
     - 3
     - 0x83
     - high
   * - 2
     - 12
     - 2
     - 2
     - 0x80
     - low
   * - 3
     - 0
     - 97
     - 1
     - 0x86
     - low
   * - 4
     - 15
     - -24
     - 0
     - none
     -
   * - 5
     - 1
     - 87
     - 7
     - 0x85
     - low
   * - 6
     - 10
     - 14
     - 6
     - 0x80
     - high
   * - 7
     - 3
     - 69
     - 5
     - 0x84
     - low

The word address starts with the channel (2, so 0x80 and up), and the banks are (100 - k) mod 8, counting down
from 4.


Pipeline
========

The lane side runs on its lane clock and everything after the lane buffers runs on ``core_clk``. The core
pipeline takes at most one merged word a cycle and never stalls. In the table, cycle p is the cycle in which a
word sits in the merge's output register, and every stage is one register.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Cycle
     - What happens
   * - L
     - lane clock
     - Input register at the pins. On the next lane edge a word that is not idle is written into the lane buffer
       and the Gray write pointer steps.
   * - M0
     - p-1
     - The merge decides from the lane heads which lanes pop. For a marker it uses number compares that were
       registered a cycle earlier from the same heads.
   * - M1
     - p
     - The merged word is registered. A shot marker addresses the code table from this register, and the
       table reads on the edge that ends the cycle.
   * - E0
     - p+1
     - Each bank picks its pulse k = (t - b) mod 8, subtracts the offset from t[13:3] and checks the range. A
       photon is counted in its channel's background count. A frame marker captures the weight-table index and
       zeroes the counts.
   * - E1
     - p+2
     - The lag's valid bit and tau[9:3] per bank are registered, and the channel's weight is attached.
   * - D
     - p+3
     - One register per bank holds the operation (valid, kind, word address, half, weight). Read-clears of the
       readout and the clear sweep enter here and take priority.
   * - A0
     - p+4
     - The operation register drives the read port, and the SRAM reads on the edge that ends the cycle.
   * - A1
     - p+5
     - Read data arrives about 5.3 ns after the edge. The word address is compared against the operations in
       A2, A3 and the first write-back register, and the weight is steered onto the addressed half.
   * - A2
     - p+6
     - Read data is registered at the macro's pins. Forward select and two 16-bit saturating adds, one per half.
   * - A3
     - p+7
     - The sum register drives the write port, and the SRAM writes the whole word on the edge that ends the
       cycle. A read-clear's word is registered for the readout.

The code word that a shot marker reads is registered at the macro's output at the end of cycle p+1, which is the
edge that moves the next word into E0, so a photon right behind the marker already uses the new code. A
read-clear issued into D leaves its word at the bank's output five cycles later.


Lane buffers
============

Each lane has an input register at its pins and a buffer of ``LANE_DEPTH`` 16-bit entries, clocked by the lane
clock. The entries are clock-gated flops without reset. A word that is not idle is written on the lane edge
after it was registered, and the Gray write pointer steps on the same edge. A word that arrives when the buffer
is full, that is when (write - read) mod 2 ``LANE_DEPTH`` = ``LANE_DEPTH``, is dropped and raises
``word_dropped`` for one lane cycle. The core turns a run of such pulses into one pulse. For an enabled lane in RUN
it sets the lane's sticky overrun flag and the overrun flag of the frame in progress. In RUN and in START it also
counts the words queued ahead of it for the frame flags (section Flags).

On the core side the write pointer passes a two-flop synchronizer and is decoded into a register. The core reads
an entry through a multiplexer only when that pointer shows it written, and moves it into a two-entry queue
(head and second). The merge therefore decides from flops and can pop every lane on every cycle. The read
pointer goes back to the lane side as a Gray code in the same way and sets the full condition there.

Pointer code
------------

Both pointers count modulo 2 ``LANE_DEPTH`` and cross to the other clock as Gray codes held in a register, with
no logic between that register and the first synchronizer stage. A plain Gray count modulo 2 ``LANE_DEPTH``
changes several bits at the wrap unless the depth is a power of two. We therefore use the middle 2
``LANE_DEPTH`` codes of the next larger reflected Gray sequence. With n = clog2(2 ``LANE_DEPTH``) and
offset = (2\ :sup:`n` - 2 ``LANE_DEPTH``)/2, count i is sent as gray(offset + i), where gray(x) = x xor (x >> 1).
The reflected sequence is symmetric, so gray(offset) and gray(2\ :sup:`n` - 1 - offset) differ only in the top
bit, and every step, the wrap included, changes exactly one bit.

For a depth of 24, n is 6 and the offset is 8, so the pointer runs through codes 8 to 55 of the 6-bit sequence.
Count 0 is sent as 001100 and count 47 as 101100, which differ in bit 5 alone. A plain Gray count modulo 48 would
go from 111000 to 000000 at the wrap, and a synchronizer sampling during that step could capture 011000, which
decodes to 16. A depth of 32 uses the plain 6-bit sequence (offset 0), and a depth of 48 uses codes 16 to 111 of
the 7-bit sequence. The receiver decodes the Gray code to binary and subtracts the offset.


Deskew and merge
================

The merge aligns the lanes on their markers and passes at most one word a cycle down the pipeline. A lane is
*eligible* when it is enabled (``CONTROL.lane_enable``) and not held by the clear handshake of its buffer
(section Resets). The words of a lane that is not eligible are popped and discarded. An eligible lane is either
in the merge or out of it. The merge has two phases, START after a core reset or a restart, and RUN.

Marker decisions compare each lane's head against the expected numbers one cycle ahead and use the registered
result, so a marker is popped no earlier than the second cycle after it reached the head and only if the heads
and the set of lanes did not change in between. Photons need no compare and pop in the cycle they reach the head,
and so does a photon that makes its lane leave the merge.

START
-----

On entry to START the clear sweep begins, the background counts are zeroed and the code returns to 0. The sweep
clears words 0 to 255 of all eight banks, one word a cycle. Meanwhile every eligible lane pops and discards words
up to its first frame marker and holds that marker at its head. Discarded words set no overrun flag. A drop in a
lane buffer during START sets no ``overrun`` flag in STATUS but is counted for the frame flags as in RUN
(section Flags), since the words behind a held marker belong to the first frame.

When the sweep is done and every eligible lane holds a frame marker of one number, those lanes pop it together
and join the merge. Otherwise the wait timer starts at the first hold after the sweep is done. When it reaches
``MARKER_WAIT``, the lanes that hold the same number as the first lane to hold (the lowest lane number on a tie)
pop their marker and join. The other eligible lanes stay out of the merge, have their ``left_merge`` flag set and
join later by the rejoin rule. If the first lane to hold is reset or disabled before the timeout, the lowest lane
that still holds becomes the first holder and the wait timer starts again from 0, or the lanes join at once if
every eligible lane holds one number. With no eligible lane, START waits.

The frame marker that ends START produces no readout, does not update the weights and does not go down the
pipeline. The merge sets next_frame to its number + 1 and last_frame to its number, forgets the last shot number,
opens the rejoin window and enters RUN. The frame that begins here is marked as the first frame in its peak
beats, because photons at its start may have been discarded.

The first frame follows the rules of RUN like any other, so words at its start are discarded only on lanes that
carry the left flag in it. These are the lanes that did not join at START and a lane that lost the frame's first
shot marker, which leaves on its first photon (section RUN). Every other lane delivers the whole first frame.

RUN
---

Among the lanes in the merge whose head is a photon, one is popped each cycle in round-robin order. A lane whose
head is a marker waits. The wait timer runs while at least one lane in the merge waits at a marker or a lane out
of the merge holds next_frame (section Rejoin and restart), and it restarts from zero whenever a marker is popped.
The markers are popped together once every lane in the merge shows a marker, and the merge then chooses the
marker by the rules below.

Every frame begins with a shot marker (section Function). From the frame marker, or the end of START, until
the frame's first shot marker has left the merge, a lane in the merge whose head is a photon has therefore lost
that shot marker. It leaves the merge at once, its photon is discarded, and it rejoins at the next frame marker
like any lane that leaves. No photon can leave the merge in that part of the frame, so the merged stream of
every frame starts with a shot marker.

1. If any lane in the merge shows a shot marker, the marker is a shot. The expected number is last_shot + 1 if
   the merge knows the last shot number and some lane shows it. Otherwise it is the number shown by the
   lowest-numbered lane that shows a shot marker. The lanes that show this shot pop it together, and one word
   goes down the pipeline. A lane that shows another shot number leaves the merge and discards. A lane that shows
   frame marker next_frame leaves the merge but keeps the marker, so it can rejoin with it. A lane that shows any
   other frame number leaves and discards. The merge now knows the last shot number.
2. If every lane in the merge shows a frame marker, the lanes that show next_frame pop it. If none shows it, the
   number of the lowest-numbered lane is taken. Lanes with another number pop and discard their marker in the
   same cycle and leave, so they never hold it as the new next_frame. The merge sets next_frame to
   the number + 1 and last_frame to the number, and opens the rejoin window (rejoin_open). The
   frame marker goes down the pipeline and starts the readout, and the merge pops nothing more from lanes in the
   merge until the readout has finished.
3. When the wait timer reaches ``MARKER_WAIT``, the lanes in the merge that do not show a marker leave, and the
   choice above is made among the rest. The same happens earlier when the buffer of a lane that waits at a marker
   is full and every lane in the merge without a marker has an empty head (section Full buffer). If no lane is
   left in the merge, the deskew restarts (section Rejoin and restart).

Every lane that leaves under these rules has its ``left_merge`` flag set. Shot numbers continue across frame
markers, so the first shot after a frame marker is expected to be last_shot + 1. Rule 1 gives a shot precedence
over a frame marker, so a lane whose shot marker was lost cannot pull the other lanes' frame markers forward.

The photon rule matters most after a start-up, when the merge does not yet know a shot number. Suppose lane 0
loses shot marker 1, the first of the frame, while lanes 1 to 3 show it. Without the rule lane 0's photon would
go down the pipeline with code 0, lane 0 would then show shot 2, and rule 1, which takes the lowest lane's number
while no shot number is known, would take shot 2 and remove the three healthy lanes. With the rule, lane 0
leaves on its photon and shot 1 pops on the others. A lane that loses the first shot marker of a frame and has
no photon in that shot shows the next shot marker instead. Later in a run rule 1 removes it, because its number
is not last_shot + 1. Right after a start-up the lowest lane's number decides, which can remove the healthy lanes
with their flags set, but every photon still leaves the merge behind its own shot marker.

Wait timeout
------------

``MARKER_WAIT`` = ((``LANE_DEPTH`` - 6) x 128) / 30 core cycles, rounded down, which is 149 cycles (1,118 ns) at
the frozen depth of 41 (110 cycles at 32). A lane word takes 32 ns, or 128/30 core cycles, so the timeout is ``LANE_DEPTH`` - 6 word times.
A lane within the tolerated skew shows its marker at most ``LANE_DEPTH`` - 8 word times (1,056 ns, 140.8 cycles
at a depth of 41) after the first lane, and the two words of margin cover the synchronizer steps and the cycle of
the number compare. A lane out of the merge that holds next_frame has discarded everything ahead of its marker,
so it starts the timer as a leading lane of the merge with an empty queue would, and the same margin applies. A
lane that starts its wait with an empty buffer needs ``LANE_DEPTH`` + 2 word times to fill its buffer and head
queue, so the timeout removes a lane that stops or loses a marker in time. When shots are shorter than the skew,
however, the leading lane reaches its next marker with up to ``LANE_DEPTH`` - 8 words already queued, and its
buffer would fill long before the timeout.

Full buffer
-----------

The read side of each lane raises ``buffer_full`` when it holds ``LANE_DEPTH`` - 3 words or more, counting the
entries between the synchronized write pointer and the read pointer and the head and second entries. When a lane in
the merge waits at a marker with ``buffer_full`` set and every lane in the merge that shows no marker has an empty
head, those lanes leave as at the timeout. The waiting lane then holds its marker and at least ``LANE_DEPTH`` - 4
words that came after it, so the marker arrived at least ``LANE_DEPTH`` - 4 word times ago. A lane within the
tolerated skew received the same marker at least 4 word times ago, which is more than its write pointer needs to
cross, and shows it or still has words queued ahead of it. A lane with an empty head and no marker has therefore
stopped or runs beyond the skew. A lane with words queued keeps its place, which matters after a long wait, when
the lanes catch up on their backlog while the leading lane is still full.

For example, at a depth of 32 lane 0 may lead lane 1 by 24 words in shots of about 6 words. Lane 0 then reaches
every marker with words already queued and holds about 26 words when the last lane's marker pops. If lane 3
stops, lane 0 reaches 29 words a few word times later, lane 3 leaves, and the marker pops before lane 0 drops a
word. The level is derived in section Sizes and margins.

Rejoin and restart
------------------

An eligible lane out of the merge discards its head every cycle, with two exceptions. A frame marker equal to
next_frame is held, and the lane joins when the merge pops next_frame, popping its own at the same time. While
the rejoin window is open, a frame marker equal to last_frame is popped at once and the lane joins the merge
immediately. The window closes when the next word leaves the merge after the frame marker, which is always the
frame's first shot marker (section RUN). The readout holds the merge for about 7.8 us after a frame marker, so a
lane that runs up to the tolerated skew behind the others still finds the window open. A lane that joins in the
window and then shows a photon has lost the first shot marker as well and leaves again by the photon rule. Lanes
that are enabled, or whose reset ends, join by the same rule.

A lane that holds next_frame runs the wait timer as a lane in the merge waiting at a marker does. The hold counts
from the registered number compare, that is from the second cycle after the marker reached the lane's head.
Without this, a merge whose only lanes stop would wait for ever, because no lane in the merge would ever show a
marker, and the holding lane would overflow. When the timer reaches ``MARKER_WAIT``, the lanes in the merge that
show no marker leave by rule 3. If none is left, the deskew restarts, and the holding lanes join at the end of
START with the marker they hold. We chose the restart over popping the held marker alone because it needs no
extra path and because the frame in progress has no lane left that delivered it whole. A held marker that is
not genuine, a corrupted number equal to next_frame, can remove the lanes in the merge in the same way when a
shot runs longer than ``MARKER_WAIT``, just as a false marker inside the merge removes the lanes it waits for.

If no lane is left in the merge during RUN, because every lane left, was disabled or was reset, the deskew
restarts. It waits for any readout in progress to finish and then enters START, with the clear sweep and zeroed
background counts, so the next frame starts from empty banks.

Stall timer
-----------

The wait timer runs only while some lane waits at a marker. One sequence of lane faults leaves no lane doing so:
a lane whose reset or clear handshake ends just after the expected frame marker has passed on that lane waits for
a marker that it will never see again and discards every word, and the only lane left in the merge then stops
before its own copy of that marker. Releases 1.0 and 1.2 wait for good in that case, and firmware recovers
(integration notes, section Recovering a stopped merge). Release 1.1 adds a stall timer
that ends it.

Silence never starts the stall timer, since a receiver may pause for any time between frames or scans. A
readout stall starts it only when the stall has made the lanes in the merge drop a frame marker, and the frame
that such a restart does not read out would have been flagged on every channel. The timer starts only on evidence that the
stream goes on without the merge: an eligible lane out of the merge discards a frame marker ahead of next_frame
(its number less next_frame, modulo 2\ :sup:`14`, is 1 to 8191) while no lane in the merge has a word at its head.
A marker behind next_frame is no such evidence, because a lane that dropped words under back-pressure and left
the merge still discards the older markers in its buffer. Once started it counts one a cycle
for as long as no lane in the merge has a word. It is cleared, and must be started again by new evidence, when a
lane in the merge shows a word, while the readout holds the merge, in START and when no lane is left in the merge.

When the stall timer reaches ``STALL_WAIT`` (equal to ``MARKER_WAIT``, 149 cycles at depth 41), every lane in the
merge leaves without popping a word and has its ``left_merge`` flag set, and STATUS.merge_recovered is set. No
lane is then left, so the deskew restarts in the next cycle by the rule above: the clear sweep runs, the
background counts are zeroed, and the eligible lanes discard up to their first frame marker and join at the end
of START. The expiry changes no pop and no register of the lane units. The lanes that still send join on the
first frame marker that they hold after the sweep, at once if every eligible lane holds one and otherwise after
``MARKER_WAIT`` (a stopped lane that stays enabled never holds). The frame after that marker is read out and
marked as the first frame. The frames from the stop until then are lost. The bound is derived in section Sizes
and margins.

A healthy lane out of the merge within the tolerated skew holds next_frame before it could show a later marker,
so only a lane that missed next_frame (reset, disabled or dropping while it passed) gives the evidence. A lane
in the merge within the tolerated skew then shows the discarded marker, or a word ahead of it, before the timer
expires, unless a readout stall has made it drop that marker. A corrupted frame number ahead of next_frame
on a lane out of the merge, during a pause of the lanes in the merge longer than ``STALL_WAIT``, restarts the
block as a corrupted held marker can (section Rejoin and restart).

Flags
-----

Each lane has two sticky flags in STATUS. ``overrun`` is set by a word dropped at a full buffer while the merge
is in RUN and the lane is enabled. ``left_merge`` is set when the lane leaves for a marker mismatch, a photon
ahead of the frame's first shot marker, a timeout, a full buffer or the stall timer, or does not join at the end
of START. A lane that is reset or disabled leaves without setting ``left_merge``. A third sticky flag,
``merge_recovered``, is set when the stall timer expires.

For the peak beats, the merge also records for each frame and lane whether a word was dropped and whether the
lane was out of the merge at any time, for whatever reason. A lane that joins on the frame's opening marker
inside the rejoin window has missed no word of the frame and is not marked. These flags are captured when the
frame marker pops and stay stable until the frame's readout is done.

A drop reaches the merge while the buffer may still hold words of frames before the one the dropped word belonged
to. The drop sets the overrun flag of the frame in progress at the merge, and the lane's read side also records
how many words it holds at that moment. Those words all came before the dropped one, because the write pointer
that arrives with the drop is where the dropped word would have been written. The count goes down with every
word popped from the lane, and every frame that starts on a frame marker popped while it is not zero gets the
overrun flag as well. A frame can therefore be flagged although it lost nothing, but a frame that lost a word is
always flagged. The count is cleared only by the lane's clear handshake, so it runs through START, and it is exact
whenever the lane pops a frame marker. The marker that ends START therefore flags the first frame in the same way.

For example, at a depth of 32 the readout of frame N may stall past the gap and past a frame N+1 of 19 words.
When words start to drop, the 34 words that a lane holds are frame N+1, its marker and 14 words of frame N+2.
The drops arrive while frame N+1 is in progress, so frame N+1 is flagged although it is complete, and frame N+2,
which lost the words, is flagged through the count when the marker of frame N+1 pops.


Code expansion and weighting
============================

A shot marker reads its code word from the code table in M1, and every photon behind it uses that word until the
next shot marker. Expansion forms the eight lags with their range checks in E0, and E1 attaches the channel's
weight, so every bank's operation reaches its D register in cycle p+3.

Firmware reads and writes the code table through ``CODE_DATA``. The table has a single port, so a firmware access
uses a cycle in which no shot marker is in M1. A shot marker has priority, so a firmware write in the cycle of a
shot marker's read is applied in the next free cycle, and that marker reads the old word. A shot marker whose
read comes after the write's cycle reads the new word.

Each channel has a background count (20 bits, saturating) of its photons since the frame started. Every photon
that leaves the merge counts, whatever its lags. Words that a lane discards do not. At a frame marker that starts a readout, each channel's weight register
becomes table[min(63, count >> bg_shift)] and the count is zeroed. The index is captured when the marker is in E0
and the table is read in the following cycle, so the new weights are in place two cycles after the marker,
long before the merge releases the next frame's photons. The new weight applies to the channel's photons of the
next frame.

The weight table has 64 entries of 8 bits in clock-gated core registers. Every entry and every weight register
resets to 1. A firmware write to the table in the cycle in which a frame marker's lookup reads it leaves the
lookup with the old entry.


Accumulator banks
=================

Each of the eight banks is a two-port 256 x 32 SRAM with a read-modify-write pipeline around it. Port B reads
and port A writes. A bank takes one operation a cycle and never stalls. An operation is an update, which adds
the weight to the addressed half and saturates at 65535, or a read-clear, which delivers the word to the readout
and writes 0. Every operation writes a whole word.

Forwarding
----------

Take an operation X whose A0 register is loaded at edge n. The SRAM reads X's word at edge n+1, the read data
is registered at edge n+2, the sum is registered at edge n+3 and the SRAM writes it at edge n+4. An older
operation Y issued d cycles earlier writes at edge n+4-d.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - d
     - Y writes at
     - Effect on X's read at edge n+1
   * - 1
     - n+3
     - read misses Y, forwarded from the sum register
   * - 2
     - n+2
     - read misses Y, forwarded from the first write-back register
   * - 3
     - n+1
     - write on the read's edge, the macro returns undefined data, forwarded from the second write-back register
   * - 4 or more
     - n or earlier
     - read returns Y's result

In X's add cycle the operations at distances 1, 2 and 3 are exactly in the sum register and the two write-back
registers, which hold whole words with their word addresses. During A1 the bank compares X's 8-bit word address
(not the half) against the operations then in A2, A3 and the first write-back register, and registers the
result, so the newest match selects the forwarded word and the read data is used only when nothing matches. If
the newest match is a read-clear, the forwarded word is the 0 it wrote. The compares are made a stage ahead and
the weight is steered onto its half (the other half adds 0) in A1 as well. The loop that must close in one cycle
is therefore only the 4:1 forward select, the 16-bit add and the saturation select into the sum register.

The net effect is that every word behaves as if its operations were applied one at a time in issue order. A
read-clear returns the sum of every update issued before it since the word was last cleared, and the updates
issued after it start from 0. The write data to port A goes through hold delay cells placed by the flow on the
branch to the macro pins, never inside the loop.


Readout
=======

The readout starts when the frame marker reaches the D stage, which is behind every update of the frame. It
handles the channels in the order 0, 1, 2, 3. For each channel it issues 64 groups, k = 0 to 63, one every four
cycles, and a group is one read-clear of word {ch, k} in all eight banks at once. The eight words of group k
hold lags 16k to 16k+15 of the channel and become four beats.

.. list-table::
   :header-rows: 1

   * - Beat
     - Lags
     - Source
   * - 4k
     - 16k to 16k+3
     - banks 0 to 3, low halves
   * - 4k+1
     - 16k+4 to 16k+7
     - banks 4 to 7, low halves
   * - 4k+2
     - 16k+8 to 16k+11
     - banks 0 to 3, high halves
   * - 4k+3
     - 16k+12 to 16k+15
     - banks 4 to 7, high halves

After a channel's 256 histogram beats comes its peak beat, with the highest sum of the channel, its lag (the
lowest lag on a tie), the number of the frame marker that ended the frame and the channel's frame flags. The
peak is kept as the beats pass, so it costs no extra read. A channel's record is therefore 257 beats and a frame
is 1,028 beats. The beat formats are given in the interface specification.

A group takes 12 cycles from its issue to the FIFO write of its last beat: one to register the request, one into
D, five through the bank, one to capture the eight words and four to write the beats. The last group of a
channel waits two extra cycles before the next channel's first group, which leaves a free FIFO write for the
peak beat. With ``m_axis_tready`` held at 1, a frame marker that is in M1 in cycle p puts the first beat on the
pins in cycle p+14 and the last one in cycle p+1045, so the 1,028 beats take 1,032 cycles.

Output FIFO
-----------

A read-clear destroys the word it reads, so every beat that has been issued must have a place to go. The
readout feeds a 16-beat output FIFO in order and issues a group only when the beats it has reserved, which are
those in flight and those still in the FIFO, leave room for the group's four beats (five for a channel's last
group, with its peak beat). A credit counter adds the beats of each issued group and subtracts one for each beat
that leaves the FIFO. At full rate, when a group is due, the two groups before it (8 beats) are still in flight
and one beat waits in the FIFO, so with the new group 13 of the 16 entries are reserved and the readout never
waits. Under back-pressure it stops issuing, and no issued beat ever lacks an entry.

``m_axis_tready`` reaches only a two-entry skid buffer behind the FIFO, whose registers drive the ``m_axis_*``
pins. The readout is done when the last peak beat has been written into the FIFO, one cycle before it reaches
the pins, and the merge may then resume.

Clear sweep
-----------

The clear sweep of START uses the same read-clear path with the results discarded, one word address a cycle in
all eight banks. It issues for 256 cycles and is done when the last result returns, 263 cycles after it started.
A sweep that is requested while a readout is running starts when the readout is done.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 40 8 34

   * - Instance
     - Macro and size
     - Count
     - Use
   * - code table
     - RM_IHPSG13_1P_256x32_c2_bm_bist, 416.6 x 118.8 um
     - 1
     - 256 codes, read by shot markers, read and written by firmware
   * - bank 0 to 7
     - RM_IHPSG13_2P_256x32_c2_bm_bist, 702.8 x 137.0 um
     - 8
     - port B reads, port A writes whole words

Every macro sits behind a wrapper. The BIST inputs are tied off, ``A_DLY`` and ``B_DLY`` are tied to 1, the bit
masks are all ones and the memory enables are held off while ``scan_en`` is high. A read's data appears about
5.3 ns after the clock edge at the slow corner, so it is registered at the macro's pins. All macro pins are on
the bottom edge on Metal2, so macros are placed in orientation R0 or MX only. Macro contents have no reset. The
banks are cleared by the sweep, and the code table keeps its contents across a core reset.


Register ring
=============

Firmware reaches the block over a daisy-chained byte ring on ``ring_clk``. A packet is six bytes: a header with
the node id and the read or write bit, a register address and four data bytes. Every byte passes the node with a
fixed latency of 16 ring cycles. For a packet addressed to this node (id 0x2A), the node starts a register access
in the core over a four-phase request and acknowledge handshake. If the access completes before the header
leaves, the node sets the header's acknowledge bit and, for a read, replaces the four data bytes with the read
data. The packet format, the latency and the register map are in the interface specification.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Source
   * - ``core_clk``
     - 7.5 ns (133.3 MHz)
     - 0.2 ns
     - SoC clock generator
   * - ``lane_clk0`` to ``lane_clk3``
     - 31.99 ns (31.25 MHz + 300 ppm)
     - 0.8 ns
     - each lane's deserializer
   * - ``ring_clk``
     - 40 ns
     - 1.0 ns
     - register ring
   * - ``scan_clk``
     - 50 ns (20 MHz)
     - 1.0 ns
     - tester, shift mode only

Hold uncertainty is 0.05 ns on every clock, and all clocks are asynchronous to each other. The block has two
modes, ``func`` and ``shift``, each with its own SDC. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift`` both are 1, and one clock multiplexer at the root of each of the six domains (core, lane 0 to 3, ring)
switches the domain onto ``scan_clk``.

Resets
------

Each domain has an asynchronous active-low reset pin and a reset synchronizer that asserts asynchronously and
releases on the domain's own clock. In test mode the synchronizer is bypassed and the pin drives the domain's
flops directly, so the tester controls it. Two more synchronizers carry the core reset into other domains. Each
lane has a copy of ``core_rst_n`` released on its lane clock, so that the lane side knows when the core is in
reset, and the ring domain has a copy released on ``ring_clk`` for the ring end of the register handshake.

The six resets do the following when asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Resets the core (merge, expansion, weights, bank pipelines, readout, registers). ``m_axis_tvalid`` is 0.
       All four lane buffers are cleared through their handshakes. The ring end of the register handshake is
       reset, and packets for this node pass without the acknowledge bit. SRAM contents are kept. After the
       release the merge enters START, which clears the banks.
   * - ``lane_rst_nN``
     - Stops lane N's writes at once and clears its buffer through the handshake. The lane leaves the merge and
       its words in the buffer are lost without an overrun flag. After the release it rejoins at a frame marker.
       The other lanes are not affected unless lane N was the last lane in the merge, which restarts the deskew.
   * - ``ring_rst_n``
     - Resets the ring node only (byte counter, delay line valid bits, request). ``ring_out_valid`` is 0 and
       bytes in the node are lost. A register write that the core has already taken is applied whole. After the
       release the node waits until the synchronized acknowledge is low before its next request. The release
       can fall inside a packet, so the node takes no header until it has seen a ring cycle without a byte, and
       the bytes before that cycle pass unchanged.

Lane buffer clear
-----------------

The two ends of a lane buffer's pointers must restart together, and neither pointer may change in several bits
toward a live synchronizer. Each lane therefore clears its buffer with a four-phase handshake, ``clear_request``
from the lane and ``clear_acknowledge`` from the core.

``clear_request`` is a lane-side flop set asynchronously while the lane reset or the lane's copy of the core
reset is asserted. While it is 1 the lane writes nothing, and a word that arrives then is lost without a flag.
``clear_acknowledge`` is a core-side flop that the core reset sets asynchronously. When the core sees the
synchronized request at 1, it empties the lane's head queue and holds its read pointer and decoded write pointer
at 0 from the next core edge on, and raises the acknowledge on that edge. The acknowledge also masks the lane,
which is not eligible while it is 1 and so leaves the merge.

When the lane sees the synchronized acknowledge at 1, it clears its write pointer, binary and Gray, to 0 on a
lane clock edge, and on a later edge, once neither reset is asserted any more, it drops the request. When the
core sees the synchronized request at 0 after having seen it at 1, it drops the acknowledge, and the lane becomes
eligible again and joins by the rejoin rule (or in START). The lane starts writing again once its request is 0
and the synchronized acknowledge has returned to 0. After a core reset the acknowledge is already 1, and it waits
for the request to be seen at 1 first, because the request synchronizer reads 0 until the lane's request has
crossed.

Neither pointer has an asynchronous reset. Both are cleared on their own clock while the other side is held, so a
reset never makes a Gray code change in several bits toward a live synchronizer. Power-up works the same way,
with every reset asserted and the lane clocks running.

We count lane edges from the release of ``lane_rst_nN`` at the pin. The lane's reset synchronizer releases the
lane on edge 2. The core raised the acknowledge within three core cycles of the reset's assertion, so the lane's
acknowledge synchronizer shows it on edge 4, the write pointer is cleared on edge 5 and the request falls on edge
6 (on edge 5 if the pointer was already 0). The core drops the acknowledge on its third edge after the request's
fall reaches its synchronizer, at most 22.5 ns after that arrival for any phase of the core clock. The request
and acknowledge crossings of one lane take at most 2.6 ns together in the layout at the slow corner (lane 0 in
run r12-a, clock-to-output included), and the core tree's skew adds at most 0.5 ns. The acknowledge is then 0
at the lane's synchronizer about 26 ns after edge 6, before edge 7 even at +300 ppm, and the synchronizer shows
0 from edge 8. A word that edge 8 or a
later edge registers from the pins is therefore written on the next edge, and a word registered on edge 6 or
earlier is lost. The word of edge 7 is stored only if the pointer was already 0 at the clear (no word stored
since the previous clear, or a multiple of 2 × ``LANE_DEPTH``): the request then falls on edge 5, the acknowledge
is 0 at the synchronizer before edge 6, and the synchronizer shows 0 from edge 7. After a release of
``core_rst_n`` the lane's copy of the core reset releases the lane on edge 2 in the same way. The core then sees
the request at 1 within five core cycles of its own release, long before edge 5, so the first stored word is again
the one registered on edge 8, or on edge 7 if the pointer was already 0.

Register handshake under reset
------------------------------

The ring node and the core exchange a request (ring to core) and an acknowledge (core to ring). The payload
(write flag, 8-bit address, 32-bit data) sits in ring-domain registers without reset and is stable while the
request is 1. The core captures it on the rising edge of the synchronized request, performs the access, holds the
read data and raises the acknowledge. The acknowledge falls when the synchronized request falls.

A core reset resets the core end at once and the ring end (request and acknowledge synchronizer) through the
ring's copy of the core reset. Neither end can then wait for the other, and packets for this node pass without
the acknowledge bit until the ring copy is released. The core keeps its read data through the reset, and the
outgoing header's bit 6 is the only ring register that samples the acknowledge, so a read whose header leaves as
the reset is asserted carries either bit 6 and the register's value or neither. The insertion of the data bytes
follows the header's bit 6 a cycle later. A ring reset clears the request but not the acknowledge
synchronizer. The payload registers load from the delay line as a position register without reset selects, set
a cycle ahead, so a request that the core still catches as the ring reset is asserted carries the whole packet.
The core sees the request fall, finishes an access that it has already captured and drops the
acknowledge. A write is therefore applied whole or not at all. After the release the node starts no request until
it has seen the acknowledge low, so a stale acknowledge can never complete a new access.


Crossings
=========

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Signal
     - Direction
     - Method
   * - write pointer, Gray (x4)
     - lane to core
     - two-flop synchronizer, launched from a register
   * - read pointer, Gray (x4)
     - core to lane
     - two-flop synchronizer, launched from a register
   * - buffer read data (16 bits, x4)
     - lane to core
     - used only from entries that the synchronized write pointer shows as written
   * - ``word_dropped`` (x4)
     - lane to core
     - one-lane-cycle pulse from a flop, two-flop synchronizer, rising edge detected in the core
   * - ``clear_request`` (x4)
     - lane to core
     - two-flop synchronizer
   * - ``clear_acknowledge`` (x4)
     - core to lane
     - two-flop synchronizer
   * - register request
     - ring to core
     - two-flop synchronizer
   * - register payload (41 bits)
     - ring to core
     - changes only while request and acknowledge are both low
   * - register acknowledge
     - core to ring
     - two-flop synchronizer
   * - register read data (32 bits)
     - core to ring
     - held while the acknowledge is 1, and kept through a core reset
   * - ``core_rst_n``
     - into each lane and the ring
     - reset synchronizer in the receiving domain

Every crossing path has a ``set_max_delay`` of 5.0 ns with ``-ignore_clock_latency`` and no hold check, because
the receiving flops sample it asynchronously and its value is either held or Gray-coded. For a Gray bus, one code
is followed by the next no sooner than 7.5 ns later (the read pointer can step every core cycle). If every bit
arrives within 5.0 ns of its launch, a bit change can never overtake the one before it, so a synchronizer
captures either the old or the new code. The requirements also bound the bit-to-bit spread to 1.0 ns at both
corners, which the flow reports for all eight buses.


Floorplan and clocking
======================

The outline is a 1.25:1 rectangle of 2070 x 1656 um, long side east to west, fixed at RTL freeze from the
measured area (see Sizes and margins). It was 2060 x 1650 um until then, and the figures below that give um
were derived at that size and move by at most 10 um. The core area is the whole outline less a one-row inset,
since the supply enters on the grid's TopMetal2 pins and needs no ring. The lane PHYs' PLL takes a square
keep-out of one third of the height (552 x 552 um) centred on the west edge, at x 0 to 552 um and y 552 to
1104 um. It blocks placement, signal routing and the power grid on every layer, and a row whose Metal1 rail
would reach into it is cut at its east edge.

The eight banks form two pair-rows, banks 0 to 3 along the north edge and banks 4 to 7 along the south edge. In
each pair-row the outer two macros lie on the die edge and the inner two face them, with every pin edge facing
one channel of 150 um that holds those banks' pipelines. All pins are on a macro's bottom edge, so macros whose
channel lies below them (banks 0, 1, 4 and 5) are R0 and the others are MX. A pair-row is
137.0 + 150 + 137.0 = 424 um high. That leaves a spine of 802 um between the pair-rows and clears the keep-out by
126 um above and below.

Each row is two macros with a corridor of about 100 um between them, 1,505.6 um in all. East of the keep-out
there are only 1,510 um, so the rows are centred on the die, with the corridor on the centre line, and reach west
over the keep-out's columns (x 277 to 1783 um at the starting outline). The corridors line up through all four
rows and carry the distribution and readout buses between the channels and the spine, the ring pins at the north
end and the clock, reset and scan pins at the south end.

The spine holds, from west to east, the core sides of the lane buffers and the merge at the keep-out's
mid-height, the code table (east of the corridor, just north of the spine's centre line), expansion and
weighting, the registers, and the readout with the skid buffer at the east edge beside the AXI pins. Lanes 0 and
1 sit in the north-west corner above the keep-out and lanes 2 and 3 in the south-west corner below it. Each lane
region holds the input register, the buffer storage, the write side and the read multiplexer, so only the
pointers and 16 data bits cross to the spine. With the merge at the keep-out's mid-height, the north and south
Gray buses have about the same length.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Pins
   * - west, north of keep-out
     - ``lane_clk0``, ``lane0_data``, ``lane_clk1``, ``lane1_data``
   * - west, south of keep-out
     - ``lane_clk2``, ``lane2_data``, ``lane_clk3``, ``lane3_data``
   * - east, beside the spine
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``, ``m_axis_tready``
   * - north, at the corridor
     - ``ring_clk``, ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
   * - south, at the corridor
     - ``core_clk``, ``core_rst_n``, ``lane_rst_n0`` to ``lane_rst_n3``, ``ring_rst_n``, ``scan_clk``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Pins on the west and east edges are on Metal3 and pins on the north and south edges on Metal2. Signals are routed
on Metal1 to Metal5. Metal1 rails follow the rows, TopMetal1 (vertical) and TopMetal2 (horizontal) form the main
mesh, and the supply pins are on TopMetal2. Metal5 straps cross every SRAM's Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``), because the macros block Metal1 to Metal4. The static drop limit is 3% per rail.

Each clock tree starts at its domain's clock multiplexer. The core tree's root is at the south end of the
corridor near the middle of the spine, and the SRAM clock pins join the register tree, so the read data
registers are not clocked earlier than the macros. The trees target a skew of 0.6 ns (core) and 0.5 ns (lanes
and ring), and an insertion delay of at most 2.7 ns each.


Scan
====

Scan flops are ``sg13g2_sdfrbpq_1`` and clock gates are ``sg13g2_slgcp_1`` with SCE driven by ``scan_en``. The
chains are stitched after placement, so in the RTL ``scan_in`` is unused and ``scan_out`` is tied to 0. No chain
crosses a clock domain or ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Length
   * - 0 to 7
     - core
     - the core's flops, balanced over eight chains
   * - 8 to 11
     - lane 0 to lane 3
     - every flop of its lane domain
   * - 12
     - ring
     - every flop of the ring domain

A lane domain holds 16 ``LANE_DEPTH`` flops of storage, the 16-bit input register, the write pointer in binary,
buffer address and Gray form, the read-pointer and acknowledge synchronizers, the request and drop flops and two
reset synchronizers. With w = clog2(2 ``LANE_DEPTH``) bits per pointer that is 16 ``LANE_DEPTH`` + 5w + 23 flops,
565 at a depth of 32 and 826 at 48. ``make check-targets`` reports the length and domain of every chain.


Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Derivation
   * - utilization
     - The outline has 3,399,000 um\ :sup:`2`, and 3,096,500 um\ :sup:`2` without the keep-out. The nine macros
       take 8 x 702.8 x 137.0 + 416.6 x 118.8 = 819,761 um\ :sup:`2`. The project's utilization is standard
       cells (no fill, decap or taps) plus macros over the area without the keep-out, because nothing can be
       placed there. At the 52% target that allows 790,419 um\ :sup:`2` of standard cells. The sign-off tool's
       ``utilisation_pct`` divides by the whole core and reads 47.4% for the same design. The outline at freeze
       is sized from the first figure, and ``make check-targets`` reports both.
   * - outline at freeze
     - The frozen RTL placed 782,556 um\ :sup:`2` of cells, so cells and macros take 1,602,178 um\ :sup:`2`
       and need 3,081,000 um\ :sup:`2` at 52%. For a die of height H and width 1.25 H, the area less the core
       inset and the keep-out is (1.25 H - 3.84)(H - 7.56) - (H/3)\ :sup:`2`, which gives 3,081,000 um\ :sup:`2`
       at H = 1651 um. We took H = 1656 um (2070 x 1656 um), 3,101,000 um\ :sup:`2` and 51.7%, which leaves
       about 10,000 um\ :sup:`2` for the spread between placement runs. The sign-off tool's figure is 47.1%.
   * - SRAM read
     - 7.5 - 0.2 - 1.05 x 5.34 = 1.69 ns remain after the uncertainty and the derated clock-to-output of the
       macro, and 1.36 ns after the scan flop's setup, for wire and skew, so the read data registers sit at the
       macro's pins.
   * - SRAM write hold
     - ``A_DIN`` needs 1.03 ns of hold at the slow corner and 0.40 ns at the fast one, so delay cells go on the
       branch to the macro pins, outside the bank loop.
   * - throughput
     - Four lanes at 31.25 MHz + 300 ppm deliver 4 x 31.26 = 125.04 M words/s. The merge passes one word a cycle,
       133.3 M/s, and pops the markers of all lanes in one cycle, so it is busy at most 94% of the time. The
       bench run workload must show at least 125.0 words per microsecond.
   * - readout
     - 1,028 beats at one a cycle take 7.71 us. With the two extra cycles per channel and the pipeline, the last
       beat leaves 1,045 cycles (7.84 us) after the frame marker leaves the merge. The first lane's copy of the
       frame marker reaches the head of its buffer within 0.15 us of being on the pins (two lane edges, the
       write pointer's synchronizer and the head queue), and the merge pops it at most ``MARKER_WAIT`` (1.12 us
       at depth 41) later. With ``m_axis_tready`` held at 1, the last beat therefore leaves at most 9.11 us
       after the first lane's copy of the frame marker is on the pins, inside the 10 us frame gap.
   * - wait timeout
     - ((41 - 6) x 128) / 30 = 149 cycles = 1,118 ns, against 33 words x 32 ns = 1,056 ns of tolerated skew and
       43 words x 32 ns = 1,376 ns until a buffer and head queue that start empty fill (at depth 32: 110 cycles,
       768 ns and 1,088 ns).
   * - stall timer
     - The evidence is a frame marker at the head of a lane out of the merge, compared a cycle later, so that lane
       received it at least 3 core cycles earlier. A lane in the merge within the tolerated skew receives the
       same marker at most ``LANE_DEPTH`` - 8 word times (1,056 ns) after it, and its head shows a word no later
       than the marker after the same synchronizer steps. ``STALL_WAIT`` = ``MARKER_WAIT`` = 149 cycles
       (1,118 ns) leaves the same two words of margin as the wait timeout, so a healthy lane clears the timer
       first. From the discarded marker the block takes 149 cycles to expire, 2 cycles to leave and enter
       START and 256 cycles of clear sweep, and then 2 cycles of compare after the lanes that still send hold
       their next frame marker, plus ``MARKER_WAIT`` while a stopped lane stays enabled: about 560 cycles
       (4.2 us) when that marker is already held at the end of the sweep. Accumulation resumes with the frame
       after that marker.
   * - full buffer level
     - A lane holds up to 34 words (32 entries, head and second) before it drops one. Between the write that
       reaches the level and the first entry freed at the lane side there are up to 4 core cycles for the write
       pointer to cross and be decoded, 1 for ``buffer_full``, 3 for the merge to remove the stopped lane and pop
       the marker, and 3 lane cycles for the read pointer to cross and be used, about 156 ns in all. Four more
       words arrive meanwhile, so the level must be at most 30 words, and ``LANE_DEPTH`` - 3 = 29 keeps one word
       in hand. A lane within the tolerated skew holds at most 24 words of skew, its marker and the 2 words that
       arrive while the last lane's marker crosses and is compared, 27 words in all.
   * - Gray buses
     - Launch to first synchronizer at most 5.0 ns, bit-to-bit spread at most 1.0 ns, at the slow and fast
       corners. The merge at the keep-out's mid-height keeps the north and south buses at about 900 um each.
   * - AXI
     - 7.5 - 3.4 - 0.2 = 3.9 ns from the clock to the output pins, and 7.5 - 3.0 - 0.2 = 4.3 ns from
       ``m_axis_tready`` to its register, with both registers at the east edge.
   * - ring
     - 40 - 18 - 1.0 = 21 ns inside the block on each side.
   * - lane inputs
     - 31.99 - 12.0 - 0.8 = 19.2 ns from the pin to the input register.
   * - scan chains
     - 16 ``LANE_DEPTH`` + 5w + 23 flops for a lane chain (section Scan). A lane chain at a depth of 48
       takes 826 x 50 ns = 41.3 us to load.


Protocol models
===============

.. include:: models.rst
