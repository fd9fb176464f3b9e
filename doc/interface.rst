=======================
Interface specification
=======================

Merbabu-PCC takes four lanes of receiver words, each on its own recovered clock, and delivers histograms and
peaks as an AXI4-Stream on ``core_clk``. Firmware reaches its registers, the code table and the weight table over
a byte ring on ``ring_clk``. This document gives what is seen at the ports and in the registers. How the block
works inside is described in the specification.

``LANE_DEPTH`` is the only parameter that changes what is seen at the ports, through the ID register and the
skew that the block tolerates (``LANE_DEPTH`` - 8 words). It is 41, so the ID register reads 0x50430029 and
the block tolerates 33 words of skew.


Ports
=====

Input delays are given after a rising edge of the named clock, and output delays before the next rising edge,
in the form of the SDC constraints. For the lane data inputs the edge is the rising edge of the lane's clock at
its pin, because the PHY sends the data with that clock. For every other port it is the mean arrival of the clock
at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 14 44

   * - Name
     - Dir
     - Width
     - Clock
     - Timing
   * - ``lane_clk0`` to ``lane_clk3``
     - in
     - 1
     - own
     - 31.25 MHz +/-300 ppm, recovered by each lane's deserializer, asynchronous to every other clock
   * - ``lane0_data`` to ``lane3_data``
     - in
     - 16
     - ``lane_clkN``
     - valid 1.0 to 12.0 ns after the edge, one word per rising edge
   * - ``lane_rst_n0`` to ``lane_rst_n3``
     - in
     - 1
     - none
     - asynchronous, active low
   * - ``core_clk``
     - in
     - 1
     - own
     - 133.3 MHz (7.5 ns)
   * - ``core_rst_n``
     - in
     - 1
     - none
     - asynchronous, active low
   * - ``m_axis_tdata``
     - out
     - 64
     - ``core_clk``
     - output delay 3.4 ns, driven from a flop
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - output delay 3.4 ns, driven from a flop
   * - ``m_axis_tuser``
     - out
     - 2
     - ``core_clk``
     - output delay 3.4 ns, driven from a flop
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - input delay 3.0 ns
   * - ``ring_clk``
     - in
     - 1
     - own
     - 25 MHz (40 ns)
   * - ``ring_rst_n``
     - in
     - 1
     - none
     - asynchronous, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - input delay 18 ns
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - input delay 18 ns
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - output delay 18 ns, driven from a flop
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - output delay 18 ns, driven from a flop
   * - ``scan_clk``
     - in
     - 1
     - own
     - 20 MHz (50 ns), shift mode only
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode, 1 in shift mode
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 0 in functional mode, input delay 10 ns in shift mode
   * - ``scan_in``
     - in
     - 13
     - ``scan_clk``
     - input delay 10 ns in shift mode, bit i feeds chain i
   * - ``scan_out``
     - out
     - 13
     - ``scan_clk``
     - output delay 10 ns in shift mode, bit i ends chain i

In the RTL ``scan_in`` is unused and ``scan_out`` is tied to 0. The chains are stitched after placement, chains 0
to 7 in the core domain, 8 to 11 in lanes 0 to 3 and 12 in the ring domain.


Lane words
==========

Every rising edge of ``lane_clkN`` carries one 16-bit word on ``laneN_data``. The channel of a photon is the lane
number.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - [15:14]
     - Kind
     - Payload [13:0]
   * - 00
     - idle
     - ignored and never stored
   * - 01
     - photon
     - bin t, 0 to 16383
   * - 10
     - shot marker
     - [13:8] shot number modulo 64, [7:0] code index
   * - 11
     - frame marker
     - frame number modulo 16384

Every lane carries the same sequence of markers. Shot numbers run on modulo 64 across frame markers, and frame
numbers run on modulo 16384. A frame marker ends a frame and is followed by at least 10 us of idle words on every
lane. The lanes may be skewed against each other by up to ``LANE_DEPTH`` - 8 words. The skew is the delay of
one lane's copy of a word behind another lane's copy at the pins, at most ``LANE_DEPTH`` - 8 word times of 32 ns,
drift included.


Histogram stream
================

After each frame marker the block sends one record per channel, in the order 0, 1, 2, 3. A record is 256
histogram beats followed by one peak beat, so a frame gives 1,028 beats. ``m_axis_tuser`` carries the channel on
every beat, and ``m_axis_tlast`` is 1 on each peak beat and 0 otherwise. A beat is transferred on a rising edge
of ``core_clk`` with ``m_axis_tvalid`` and ``m_axis_tready`` both 1. Once ``m_axis_tvalid`` is 1 it stays 1, and
the beat stays unchanged, until the beat is transferred. With ``m_axis_tready`` held at 1 a frame's beats take
1,032 cycles, one beat a cycle with one idle cycle before each peak beat.

Histogram beat b (0 to 255) of a record carries lags 4b to 4b+3 of the channel.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - [15:0]
     - sum of lag 4b
   * - [31:16]
     - sum of lag 4b+1
   * - [47:32]
     - sum of lag 4b+2
   * - [63:48]
     - sum of lag 4b+3

A sum is the total of the channel's weights over the frame's updates of that lag, limited to 65535.

.. list-table::
   :header-rows: 1

   * - Bits
     - Peak beat content
   * - [15:0]
     - highest sum of the channel in the frame
   * - [25:16]
     - its lag, the lowest such lag on a tie (0 when every sum is 0)
   * - [45:32]
     - number of the frame marker that ended the frame
   * - [48]
     - a word of this lane was dropped at a full buffer during the frame
   * - [49]
     - this lane was out of the merge at some time during the frame (a lane that joined on the frame's opening
       marker before any word of the frame left the merge counts as in, and a lane that leaves at the frame
       marker that ends the frame counts as out). Its sums may then be partial and may hold words of the frame
       before.
   * - [50]
     - first frame after a start-up, whose histogram may lack words that arrived before the start-up ended
   * - others
     - 0


Register ring
=============

The ring carries bytes on ``ring_clk``. A packet is six bytes on consecutive cycles with ``ring_in_valid`` at 1.
Any cycle with ``ring_in_valid`` at 0 ends a packet, and packets may follow each other without a gap.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header: [7] write (1) or read (0), [6] acknowledge, [5:0] node id
   * - 1
     - register address
   * - 2
     - data [7:0]
   * - 3
     - data [15:8]
   * - 4
     - data [23:16]
   * - 5
     - data [31:24]

The node id is 0x2A. Every byte, whatever its packet, leaves on ``ring_out_*`` exactly 16 ``ring_clk`` cycles
after it arrived, with ``ring_out_valid`` following ``ring_in_valid``. A packet for another node leaves
unchanged.

A packet with node id 0x2A starts a register access if the node is idle. Firmware sends headers with bit 6 at 0,
because the node neither reads nor clears that bit. In the timing below, ring cycle 0 is the cycle in which the
header is on ``ring_in_data``, so it leaves in cycle 16.

* A read is requested from the core at the end of cycle 2, once the address byte has been registered, and a
  write at the end of cycle 6, once the last data byte has been registered.
* If the core's acknowledge is high before the end of cycle 13, the header leaves with bit 6 set, and a read's
  four data bytes leave replaced by the register's value. This gives the core 440 ns for a read and 280 ns for a
  write. A register access takes at most four core cycles after the request rises. A ``CODE_DATA`` access takes
  three cycles more, and one more for each cycle in which a shot marker reads the code table, so it is late only
  if shot markers hold the table for about 30 cycles in a row.
* An access that completes later is still made, but the packet leaves unchanged.
* The node is idle when no packet for it is being received, its request is low, it has seen the core's acknowledge
  low and, since its last ring reset, it has seen a cycle with ``ring_in_valid`` at 0. A packet for the node that
  arrives while it is not idle leaves unchanged and no access is made. At 133.3 MHz the node is idle again 7 ring
  cycles after the header of a register read and 11 cycles after the header of a register write, so packets for
  the node need one idle ring cycle after a read and five after a write. ``CODE_DATA`` accesses need one cycle
  more.
* A packet that is cut short by a cycle with ``ring_in_valid`` at 0 before its request point starts no access.
  A read needs only its header and address byte.

Accesses are made one at a time, in the order in which the node accepted their packets. A write is applied
whole or not at all. Firmware can tell a made access from a refused one only by bit 6, so it
repeats a packet that returns without it. A repeated write leaves the same register contents, except that a
repeated STATUS write also clears a flag that was raised in between.


Registers
=========

Registers are 32 bits wide. Unlisted bits read 0 and ignore writes. Reset values apply after ``core_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 50 16

   * - Addr
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - ID
     - RO
     - 0x50430000 + ``LANE_DEPTH``
     - 0x50430029 at depth 41
   * - 0x01
     - CONTROL
     - RW
     - [3:0] lane_enable, [11:8] bg_shift
     - 0x0000040F
   * - 0x02
     - STATUS
     - RO, W1C
     - [3:0] overrun (W1C), [7:4] left_merge (W1C), [11:8] in_merge, [12] running, [13] readout_busy,
       [14] sweep_busy, [15] merge_recovered (W1C, release 1.1)
     - 0x00000000
   * - 0x03
     - FRAME
     - RO
     - [13:0] number of the last frame read out, [31:16] count of frames read out
     - 0x00000000
   * - 0x04
     - CODE_INDEX
     - RW
     - [7:0] code table entry for CODE_DATA
     - 0x00000000
   * - 0x05
     - CODE_DATA
     - RW
     - code table entry CODE_INDEX, eight 4-bit offsets, offset k in [4k+3:4k]
     - none
   * - 0x06
     - WEIGHT_INDEX
     - RW
     - [5:0] weight table entry for WEIGHT_DATA
     - 0x00000000
   * - 0x07
     - WEIGHT_DATA
     - RW
     - [7:0] weight table entry WEIGHT_INDEX
     - 0x00000001, every entry
   * - 0x08 to 0x0B
     - CHANNEL0 to CHANNEL3
     - RO
     - [7:0] weight in use for the channel, [27:8] background count of the frame in progress
     - 0x00000001

Any other address reads 0 and ignores writes, and the access is acknowledged.

A register write takes effect in the core cycle after the access, and a read returns the value in the cycle of
the access. The fields behave as follows.

* CONTROL.lane_enable bit N enables lane N. CONTROL.bg_shift is the right shift applied to a channel's background
  count before the weight-table lookup.
* STATUS.overrun bit N is set when a word of lane N is dropped at a full buffer while the merge is in RUN and the
  lane is enabled. STATUS.left_merge bit N is set when lane N leaves the merge for a marker mismatch, a wait
  timeout or a full buffer of another lane that waits for it at a marker, or does not join at the end of a
  start-up, or when the stall timer removes it. STATUS.merge_recovered is set when the stall timer expires and
  the block restarts on the lanes that still send (specification, section Stall timer). Releases 1.0 and 1.2
  read bit 15 as 0. Writing 1 clears a bit. A flag raised in the cycle of its clear stays set. in_merge, running (the merge
  is in RUN), readout_busy and sweep_busy show the present state.
* FRAME is updated in the cycle in which the frame's last beat can first appear on the pins, two cycles after it
  was written into the output FIFO. The count includes every frame read out since the core reset, modulo
  65536.
* CODE_DATA reads and writes code table entry CODE_INDEX, and CODE_INDEX does not step. The code table has no
  reset, so its contents are undefined after power-up and kept across a core reset.
* WEIGHT_DATA reads and writes weight table entry WEIGHT_INDEX, and WEIGHT_INDEX does not step.
* CHANNELn shows the weight that channel n's photons receive now and the channel's background count of the frame
  in progress, which saturates at 0xFFFFF.


Where requests meet
===================

Bank words
----------

Up to four operations on one histogram word can be in a bank's pipeline at once, for example when back-to-back
photons of one channel hit the same lag. Every word behaves as if its operations were applied one at a time in
the order in which the merge passed the photons and the readout issued its read-clears, and each update adds its
weight to the sum and saturates at 65535. Weights are never negative, so the order of the photons within a frame
does not change any sum, and that order is free. A frame's histogram beats hold exactly the updates of the
photons that left the merge before the frame marker.

Code table
----------

A shot marker and a firmware access to ``CODE_DATA`` share the table's single port, and the shot marker wins. A
firmware write in the cycle of a shot marker's read is applied in the next cycle without a marker, and that
marker uses the old word. Every marker whose read comes after the write's cycle uses the new word. The photons of
a shot always use the word that their marker read, and an entry is written whole. The ring is asynchronous to the
lanes, so firmware cannot choose the shot at which a new entry takes effect, and it must change only entries that
the receiver is not using or accept that the shots around the write use either word.

Weight table
------------

At a frame marker the block reads the weight table once, in the second cycle after the marker left the merge.
A write to ``WEIGHT_DATA`` that has taken effect by that cycle is used at this marker, and a later one from the
next frame marker on. A write to CONTROL.bg_shift is used at a frame marker if it has taken effect by the first
cycle after the marker left the merge. A lookup sees either the old or the new value, never a mix.

Readout and the next frame
--------------------------

After a frame marker the merge passes no word of the next frame until the readout has written the frame's last
beat into the output FIFO. With ``m_axis_tready`` held at 1 that is about 1,045 core cycles (7.8 us) after the
marker left the merge, and longer under back-pressure. Words of the next frame wait in the lane buffers
meanwhile, and a buffer that fills drops words, sets STATUS.overrun and marks the next frame's peak beats. The
updates of the next frame are ordered after every read-clear of the readout, so no sum of one frame appears in
the other's beats, and the next frame's photons already receive the new weights.

Back-pressure never loses or reorders a beat. While ``m_axis_tready`` is 0 the beat on the pins is held, and
the readout stops issuing when the FIFO has no room for another group.

Register ring and resets
------------------------

A core reset clears the core end of the register handshake at once, and the ring end through a copy of the reset
released on ``ring_clk``. A packet for the node whose access has not completed when the core reset is asserted
leaves without bit 6. If the core reset is asserted as a read's header leaves, the header leaves either with bit
6 and the register's value in its four data bytes, or without bit 6 and with its own data bytes. A register write that the core had already taken is lost with the rest of the registers,
and a ``CODE_DATA`` write is either in the table whole or not at all. While either copy of the core reset is
asserted, packets for the node pass unchanged and make no access. A packet makes an access only if the ring's copy
of the core reset is released from cycle 1, when its header is decoded, to its request point.

A ring reset clears the node's byte count, the valid bits of its delay line and its request, so the bytes inside
the node are lost and ``ring_out_valid`` is 0. A request that the core still sees when the ring reset is asserted
carries its whole packet and completes in the core, so a write is applied whole or not at all and a read is never
taken as a write. After the release the node makes no request until it has seen the core's
acknowledge low, so an access of an earlier packet can never complete a new one.

The release of a ring reset can fall inside a packet, so the node counts bytes only from the first cycle with
``ring_in_valid`` at 0 after it. The bytes before that cycle leave unchanged with the usual latency, and a packet
for the node among them makes no access. For example, if the release falls on the third byte of another node's
packet and packets follow back to back, the node makes no access until the ring carries no byte for a cycle, and
the first packet after that cycle can make one. A core reset alone leaves the byte count running, so packets for
the node are taken again as soon as the ring's copy of the core reset is released.

A packet for the node that arrives while the node is still busy with the previous access leaves unchanged and
makes no access (section Register ring).

Lane reset and words in flight
------------------------------

A lane reset stops the lane's writes at once. Every word of the lane that is still in its buffer or in the
core's head queue when the core sees the reset is discarded, and words that arrive during the reset and the
clear handshake are not stored. None of them sets STATUS.overrun. A word that the merge popped before that point
is processed normally. The lane leaves the merge without setting STATUS.left_merge, the frame in progress is
marked in the lane's peak beat (bit 49), and the lane joins again at a frame marker (see Lane enable below for the
rule). If it was the last lane in the merge, the block starts up again once any readout in progress has finished.
The banks are cleared and the background counts zeroed as after a core reset, but the registers and the weights
are kept.

Lane enable
-----------

A lane that is disabled leaves the merge in the core cycle after the CONTROL write. Its words are discarded from
then on, one per cycle, so its buffer never fills and no overrun is flagged. Its updates made before that cycle
stay in the histogram. It does not set STATUS.left_merge, and every frame during which it was out of the merge is
marked in its peak beat. If no lane is left in the merge, the block restarts after any readout in progress,
unless a lane rejoins on the popped frame marker before that readout has finished. Bench run resets_core
checks this in test mode with a rejoin on the edge on which the readout ends.

A lane that is enabled, or whose reset or clear handshake has ended, discards its words until it shows the frame
marker that the merged stream expects next, and joins the merge when the other lanes pop that marker. If it shows
the frame marker that the merge has just popped while no word has yet left the merge after it, it joins at once.
In both cases the lane takes part from the start of a frame and that frame is not marked. During a start-up every
eligible lane takes part in the start-up rule instead.


Resets at the ports
===================

Each reset acts on its assertion and is released on its own domain's clock, two edges after the pin. No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While asserted
     - After the release
   * - ``core_rst_n``
     - ``m_axis_tvalid`` is 0 and ``m_axis_tready`` is ignored. No lane word is stored. Packets for the node pass
       unchanged and make no access, and other packets pass as usual. The registers take their reset values.
     - The block starts up: the banks are cleared (263 core cycles), each lane discards words up to its first
       frame marker, and the lanes join on a common frame marker. That marker gives no readout, so the first
       histogram follows the next frame marker and is marked as the first frame. Each lane stores words again
       from the eighth edge of its clock after the release, as after a lane reset, and from the seventh where
       its write pointer was already 0. Packets for the node are
       accepted once the ring's copy of the reset has been released, two ring edges after the pin.
   * - ``lane_rst_nN``
     - Lane N's words are not stored, and the lane is out of the merge. The other lanes, the AXI4-Stream and the
       ring carry on.
     - Lane N stores every word that the eighth lane edge after the release, or a later one, registers from the
       pins, once its clear handshake has finished (specification, section Lane buffer clear). The seventh
       edge's word is stored too when the lane's write pointer was already 0 at the clear. Words of earlier
       edges are lost. The lane joins at a frame marker.
   * - ``ring_rst_n``
     - ``ring_out_valid`` is 0, and bytes on ``ring_in_*`` are dropped. The core carries on.
     - Bytes pass again with the 16-cycle latency. Bytes in the first two ring cycles after the pin's release
       are dropped. The node makes no access until it has seen a cycle with ``ring_in_valid`` at 0, so
       ``ring_rst_n`` can be released in the middle of traffic.

The scan ports and ``test_mode`` are not affected by any reset. In test mode every reset synchronizer passes its
pin straight through, so the tester drives each domain's reset directly. A domain then leaves reset with its pin
and acts on the first ``scan_clk`` edge after the release, two edges earlier than in functional mode. After a
release of ``core_rst_n`` in test mode with ``scan_en`` at 0, for example, the start-up begins on that first edge, and STATUS.sweep_busy
reads 1 up to the 264th ``scan_clk`` edge after the release and 0 from the 265th on.

The merge's wait timeout counts ``scan_clk`` edges in test mode with ``scan_en`` at 0. Every lane then runs on the core's clock, so the
timeout holds to the edge. A lane whose marker is on its data pins (``LANE_DEPTH`` - 6) x 128 / 30 edges, rounded
down (149 at depth 41), after the first lane's marker is on its own stays in the merge. A lane whose marker comes
one edge later leaves and sets its STATUS.left_merge bit.


Lane skew and frequency offset
==============================

Bench run ppm_skew holds the block to the lane rules at the limits of both the clock tolerance and the skew. Lanes
0 and 2 run at 31.990 ns and lanes 1 and 3 at 32.010 ns throughout the run, slightly beyond +300 and -300 ppm, so
a fast and a slow lane drift apart by 0.02 ns a word. After the start-up frame marker the run sends four dense
frames, with no idle word between the first shot marker and the frame marker. Each lane starts each frame the
number of words below after the frame's start (33 words is ``LANE_DEPTH`` - 8 at depth 41).

.. list-table::
   :header-rows: 1

   * - Frame
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - 1 and 3
     - 0
     - 11
     - 22
     - 33
   * - 2
     - 0
     - 11
     - 22
     - 32
   * - 4
     - 33
     - 11
     - 22
     - 0

The fast lane 0 thus leads the slow lane 3 by the whole tolerated skew in frames 1 and 3, by a word less in
frame 2, and trails it by the whole skew in frame 4.

A frame has seven shots, and every lane sends the same number of photons in a shot (20 to 34, drawn for each
shot). Shot s (0 to 6) has a code table entry of its own whose eight offsets are all 2s + 2, and its photons fall
on bins that put all eight updates of each photon into lags 128s + 16 to 128s + 31 of the lane's channel. Under
any other shot's code, or under code 0, a photon's lags move by at least 16 and leave that window. Each window
therefore counts exactly the words that its lane sent in that shot of that frame. A lost or repeated photon, a
photon expanded with another shot's code, or one counted in the wrong frame changes at least one window.
Shot 2 of a frame, for example, uses offsets of 6 and photons at bins 327 to 335, whose updates fall on lags
272 to 287.

Before the first frame, every fourth weight table entry (0, 4, ... 60) is written with a random weight from 1 to
255, and CONTROL.bg_shift keeps its reset value of 4. The run asserts the following, in addition to the checks
against the reference model that every bench run makes.

* Exactly four frames are read out.
* In each frame and channel, each shot's window holds 8 x (the lane's photons in that shot) x (the channel's
  weight), and every lag outside the seven windows holds 0. The weight is 1 in the first frame after the
  start-up, and in each later frame the entry that the lane's photon count of the frame before, shifted right by
  4, selects.
* Each peak beat carries the frame's number, with bits 48 and 49 at 0 and bit 50 set in the first frame only.
* STATUS reads 0x00001F00 in bits [14:0] after the last readout, with every lane in the merge, running, and no
  flag raised.

Sign-off runs every bench run on the synthesized netlist and on the final netlist as well (its gate simulation
check), from three random starts and from all ones, so each full sign-off run includes ppm_skew on both netlists.
The netlists are simulated with the cells' logic and no delays, so these runs check the mapping and the inserted
cells and not the timing. In run gatesim-dev ppm_skew passed in all eight simulations, with four frames checked
and no error in each. That run used the synthesized netlist of the frozen RTL and the final database of an
earlier clock tree. The final netlist of the current clock tree has not been simulated yet.
