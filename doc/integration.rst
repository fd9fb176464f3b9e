=================
Integration notes
=================

Merbabu-PCC is delivered as one hard block, ``merbabu_pcc``, for the SoC's IHP SG13G2 floorplan. It takes four
receiver lanes on their own recovered clocks, accumulates weighted histograms in eight SRAM banks and streams
them over a 64-bit AXI4-Stream port on ``core_clk``. Firmware reaches it over the register ring. Ports, timing
and registers are given in the interface specification, and the block's own floorplan in the specification,
section Floorplan and clocking.

The block is release 1.2, and it is signed off. The figures below are from run so-r12-a, ``make signoff`` on
the layout of run r12-a, which the flow built from synthesis to GDS from the sources of commit a0c07c7. It
ended in SIGNOFF PASS, and every project check passed.


Figures
=======

Timing is sign-off's, on the flat layout with parasitics extracted afresh, one corner to a session, with the
5% derates and the clock uncertainties of the constraints. Worst slack in ns, run so-r12-a (setup includes
recovery):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Output hold
     - Removal
   * - functional
     - slow (1.08 V, 125 C, maximum RC)
     - 0.280
     - 0.187
     - 0.420
     - 0.800
   * - functional
     - typical (1.20 V, 25 C)
     - 2.166
     - 0.146
     - 0.247
     - 0.461
   * - functional
     - fast (1.32 V, -40 C, minimum RC)
     - 3.050
     - 0.079
     - 0.142
     - 0.288
   * - shift
     - slow
     - 31.16
     - 0.238
     - 0.391
     - 0.352
   * - shift
     - typical
     - 34.41
     - 0.149
     - 0.238
     - 0.232
   * - shift
     - fast
     - 36.25
     - 0.089
     - 0.147
     - 0.142

Setup TNS is 0 in every mode and corner, and functional recovery passes with at least 1.25 ns. The worst setup
path at the slow corner is a lane 2 buffer entry into the lane's read head register (the lane buffer's read
crossing). The worst functional hold at the slow corner is a lane data input at its pin (``lane0_data[10]``,
0.187 ns, counted from the ``lane_clk0`` pin), and at the fast corner an accumulator's write data into its SRAM
(0.079 ns). The worst shift hold, 0.089 ns at the fast corner, is a read pointer bit into lane 2's synchronizer.
The worst output hold is ``m_axis_tuser[0]`` from the output skid buffer.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Figure
     - Value
     - Run
   * - power
     - 73.3 mW at the typical corner (clock trees 25.4 mW, SRAMs 23.9 mW), with the activity of the bench's
       workload run on the final netlist (four lanes, a long frame without idle words, 125.7 us)
     - so-r12-a
   * - static IR drop
     - VDD 0.159% (1.91 mV) and VSS 0.123% (1.47 mV) of the supply, fed over the block's TopMetal2 pins
       (limit 3% per rail)
     - so-r12-a
   * - outline
     - 2070 x 1656 um (3.428 mm\ :sup:`2`), keep-out 552 x 552 um
     - so-r12-a
   * - standard cell area
     - 898,511 um\ :sup:`2` without fill, and 819,622 um\ :sup:`2` of SRAM macros
     - so-r12-a
   * - utilization, project's definition (cells and macros over the core less the keep-out)
     - 51.7% at placement, 55.4% after routing (1,718,133 over 3,101,157 um\ :sup:`2`)
     - so-r12-a (``make check-targets`` and sign-off's areas)
   * - utilization, sign-off's definition (cells and macros over the whole core)
     - 50.5%
     - so-r12-a

The clock trees, the timing repair and the hold ECO add cells between placement and the routed layout, which
is why the two figures of the project's definition differ.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Clock
     - Frequency
     - Source and pin edge
   * - ``core_clk``
     - 133.3 MHz
     - SoC clock generator, south edge
   * - ``lane_clk0`` to ``lane_clk3``
     - 31.25 MHz +/-300 ppm
     - recovered clock of each lane's deserializer, west edge beside its lane's data
   * - ``ring_clk``
     - 25 MHz
     - register ring, north edge
   * - ``scan_clk``
     - 20 MHz
     - tester, south edge, shift mode only

All clocks are asynchronous to each other, and the block synchronizes every crossing itself. Each clock enters a
clock multiplexer at the root of its domain, and the tree behind it is built inside the block with a skew target
of 0.6 ns for the core and 0.5 ns for the lanes and the ring, and an insertion delay of at most 2.7 ns.

The port budgets of the AXI4-Stream and ring ports are measured from the mean arrival of their clock at the
block's registers, not from the clock pin. The chip must therefore balance the core and ring clock trees with the
block's insertion delay counted in, so that the registers outside and inside the block see the same edge. The
lane data inputs are the exception. The PHY sends each lane's data with its recovered clock, so their budget of
1.0 to 12.0 ns counts from the ``lane_clkN`` pin, and the block's hold repair covers its own lane tree's insertion
delay. The chip does not balance the lane clocks, but it must route each lane's clock and data from the PHY with
equal delays, or count their difference into the PHY's clock-to-output. For balancing we give
the early, mean and late arrival at the registers' clock pins from the block's clock pin. The table below holds
the figures of the clock tree report on run r12-a's routed layout (release 1.2) with each corner's SPEF
(``make report-clock-tree``, run by ``make signoff`` in run so-r12-a), and the chip part of each mode's SDC repeats the mean at both
corners. The clock tree summary, which ``make doc-reports`` generates, also walks the core clock's latest and
earliest sink at the slow corner from the pin, stage by stage with each cell's place, and counts by unit the
core sinks within 0.1 ns of the latest, which shows where the core tree's insertion and skew come from.

.. list-table:: Arrival at the registers' clock pins from the block's pin, ns
   :header-rows: 1

   * - Clock
     - Slow, early
     - Slow, mean
     - Slow, late
     - Fast, early
     - Fast, mean
     - Fast, late
     - Skew, slow
   * - ``core_clk``
     - 1.676
     - 1.955
     - 2.260
     - 0.723
     - 0.850
     - 1.008
     - 0.354
   * - ``lane_clk0``
     - 1.396
     - 1.540
     - 1.704
     - 0.581
     - 0.656
     - 0.740
     - 0.121
   * - ``lane_clk1``
     - 1.326
     - 1.459
     - 1.666
     - 0.562
     - 0.618
     - 0.705
     - 0.149
   * - ``lane_clk2``
     - 1.326
     - 1.458
     - 1.647
     - 0.562
     - 0.619
     - 0.699
     - 0.126
   * - ``lane_clk3``
     - 1.355
     - 1.486
     - 1.660
     - 0.573
     - 0.630
     - 0.710
     - 0.107
   * - ``ring_clk``
     - 0.938
     - 1.146
     - 1.297
     - 0.408
     - 0.499
     - 0.585
     - 0.220

The SRAM clock pins of the core arrive between 2.08 and 2.22 ns at the slow corner and between 0.92 and 1.00 ns
at the fast corner. Every tree meets its skew and insertion limits at both corners, and every clock pin meets the
150 ps slew limit (worst 109.52 ps at the typical corner, sign-off run so-r12-a).

For example, if the chip's tree brings ``core_clk`` to the block's pin at 1.0 ns and the block's mean core
arrival is 2.0 ns at that corner, the block's core registers switch at about 3.0 ns, and the chip's registers
that talk to the AXI4-Stream port should be clocked at 3.0 ns too. The lane clocks need no such balance, since
their data budgets count from the pin.

The input ports are constrained with an ``sg13g2_buf_4`` driver and the outputs with a 10 fF load. The flow
puts an ``sg13g2_buf_4`` at the pin of every port that switches, but the timing repair and the hold ECO can
replace it with a fanout buffer or a delay cell. The capacitance of each input pin in the Liberty views holds the
net inside the block and is the load that the chip's driver sees. In run handoff-r12 (release 1.2's layout)
every input is at most 23 fF except ``core_rst_n`` at 0.20 pF (slow view; 0.16 pF fast) and the static
``test_mode`` at 0.20 pF (0.16 pF fast). Each of these pins drives a long net with no buffer at the pin, so the
chip must drive it with a cell that meets its own slew limit into that load.


Resets
======

The six resets (``core_rst_n``, ``lane_rst_n0`` to ``lane_rst_n3``, ``ring_rst_n``) are asynchronous and active
low. Each acts on its assertion and is released inside the block on its own domain's clock, so they can be driven
in any order and need no sequence. The chip needs no timing on them. Inside the block each reset pin is bounded
at 5.0 ns to its synchronizers, and the release is timed as recovery and removal.

At power-up all resets should be asserted while the clocks start. A lane buffer is cleared by a handshake between
its lane clock and the core clock, so a lane comes out of reset only while both clocks run. A lane whose
recovered clock is missing stays out of the merge without disturbing the others. After ``core_rst_n`` is
released the block clears its banks (263 core cycles) and starts up on a common frame marker of the enabled
lanes, and the ring node accepts packets two ring edges after the release.

The SRAMs have no reset. The banks are cleared by the block after every core reset, but the code table keeps
whatever it held, so firmware must write every code index that the receiver uses before it relies on the
histograms. The weight table resets to 1 in every entry.


Test mode
=========

The block has two modes, functional and scan shift. In functional mode ``test_mode`` and ``scan_en`` must be 0.
In shift mode both are 1. ``test_mode`` switches all six clock domains onto ``scan_clk`` through one clock
multiplexer per domain root (``sg13g2_mux2_2`` in the layout) and makes every reset synchronizer pass its reset
pin straight through, so the tester controls the resets. In front of each lane and ring multiplexer's
``scan_clk`` input the layout has a chain of buffers that brings that domain's mean ``scan_clk`` arrival to
within about 0.1 ns of the core's, so that the paths between domains, which are same-clock paths in shift, meet
hold. The functional clocks do not pass these buffers. ``scan_en`` opens every clock gate (``sg13g2_slgcp_1``,
SCE) and holds the SRAM enables off, so the macros keep their contents during shift.

There are 13 scan chains of ``sg13g2_sdfrbpq_1`` flops, stitched after placement. ``scan_in[i]`` starts chain i
and ``scan_out[i]`` ends it. Chains 0 to 7 are in the core domain, chains 8 to 11 in lanes 0 to 3 and chain 12 in
the ring domain. No chain crosses a clock domain. Shift runs at 20 MHz with every data port, the resets
included, driven and strobed by the tester on ``scan_clk`` at 10 ns input and output delay.


Firmware sequences
==================

Every access is one six-byte ring packet to node 0x2A (interface specification, section Register ring).
Firmware sends headers with the acknowledge bit at 0 and repeats any packet that comes back without it. After a
packet for the node it leaves one idle ring cycle after a read and five after a write, and one more after a
``CODE_DATA`` access.

Code table write
----------------

``CODE_INDEX`` does not step, so every entry takes two writes.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Step
     - Access
     - Notes
   * - 1
     - write ``CODE_INDEX`` (0x04)
     - the entry, 0 to 255
   * - 2
     - write ``CODE_DATA`` (0x05)
     - eight 4-bit offsets, offset k in bits [4k+3:4k]; the entry is written whole
   * - 3
     - read ``CODE_DATA``, optional
     - returns the entry that ``CODE_INDEX`` names

After power-up every entry that the receiver's shot markers name must be written before the histograms are
used. A shot marker and firmware share the table's port, and the marker wins, so a ``CODE_DATA`` access can take
a few core cycles more while markers arrive. The ring is asynchronous to the lanes, so an entry that the receiver
is using takes effect at an unknown shot: change only entries that are not in use.

Weight table write
------------------

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Step
     - Access
     - Notes
   * - 1
     - write ``WEIGHT_INDEX`` (0x06)
     - the entry, 0 to 63
   * - 2
     - write ``WEIGHT_DATA`` (0x07)
     - the weight in bits [7:0]
   * - 3
     - read ``CHANNEL0`` to ``CHANNEL3`` (0x08 to 0x0B), optional
     - the weight each channel uses now, and its background count

The block looks the weights up once per frame, at the frame marker. A weight that has taken effect by the second
core cycle after the marker left the merge is used from that frame on, a later one from the next frame. The
background shift (``CONTROL.bg_shift``) is changed with a write of ``CONTROL`` that keeps ``lane_enable`` as it is.

Lane disable and enable
-----------------------

``CONTROL`` (0x01) holds ``lane_enable`` in bits [3:0] and ``bg_shift`` in bits [11:8], reset 0x0000040F. A write
always carries both fields, so firmware keeps a copy of the register or reads it first.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Sequence
     - Accesses
     - What follows
   * - disable lane N
     - write ``CONTROL`` with bit N cleared
     - The lane leaves the merge in the next core cycle and its words are discarded. Its updates made before
       that stay in the histogram, and every frame during which it was out is marked in its peak beat (bit 49).
       ``STATUS.left_merge`` is not set. If it was the last lane in the merge, the block restarts after any
       readout in progress.
   * - enable lane N
     - write ``CONTROL`` with bit N set, then read ``STATUS`` (0x02) until ``in_merge`` bit N is 1
     - The lane discards words until the frame marker that the merge expects next, and joins when the other
       lanes pop it, so it takes part from the start of a frame.
   * - clear flags
     - write ``STATUS`` with 1 in the ``overrun`` and ``left_merge`` bits to clear
     - A flag raised in the cycle of its clear stays set.


Physical
========

The outline is 2070 x 1656 um, long side east to west, fixed at RTL freeze. The lane PHYs' PLL sits in a
keep-out of 552 x 552 um centred on the block's west edge, at x 0 to 552 um and y 552 to 1104 um from the
block's lower left corner. Inside the block the keep-out is a placement blockage and a routing blockage on every
routing layer, Metal1 to TopMetal2, so no cell is placed there and neither the signal routing nor the power grid
enters it. In run dev-rehearsal the routed layout's DEF and the GDS were read for shapes inside the keep-out.
Neither holds a cell, wire, via or grid shape there, and the only GDS shape over it is the block's boundary
(layer 189/4, the whole outline). The chip sees the keep-out as open ground, as the abstract shows (see
Abstract below).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Edge
     - Pins
   * - west, north of the keep-out
     - ``lane_clk0``, ``lane0_data``, ``lane_clk1``, ``lane1_data``
   * - west, south of the keep-out
     - ``lane_clk2``, ``lane2_data``, ``lane_clk3``, ``lane3_data``
   * - east
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``, ``m_axis_tready``
   * - north
     - ``ring_clk``, ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
   * - south
     - ``core_clk``, ``core_rst_n``, ``lane_rst_n0`` to ``lane_rst_n3``, ``ring_rst_n``, ``scan_clk``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Pins on the west and east edges are on Metal3, and pins on the north and south edges on Metal2. Signals inside
the block use Metal1 to Metal5 only. The power grid uses Metal1 rails, Metal5 straps over the SRAMs and a mesh on
TopMetal1 (vertical) and TopMetal2 (horizontal). The horizontal TopMetal2 straps of the mesh (2.2 um wide, 75.6 um
pitch) are the block's VDD and VSS pins, and the chip grid connects to them. The block has no power ring.

The requirements allow a static IR drop of 3% per rail, and the drops of the chip grid and the block grid add.
The block is designed to stay within its share measured from its TopMetal2 pins, so the chip grid must deliver
the supply to those pins with the remaining share of the chip's budget.


Hand-off views
==============

Every view is built from the block's own checkout and the installed tools into ``build/merbabu_pcc/``.
``make handoff RUN=name`` builds them all from the final database, runs the views check and the reports, and
copies the result with a manifest of checksums and step results into ``build/merbabu_pcc/handoff/``. The
target fails if any step fails, but the folder is written whatever the steps found, and a file that a step
could not write is marked missing in the manifest. The views have not yet been delivered from a signed-off run.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - View (hand-off name)
     - Content
     - Rebuilt by
   * - GDS (``merbabu_pcc.gds``)
     - layout with the kit's cell and SRAM layouts
     - ``make gds``
   * - LEF (``merbabu_pcc.lef``)
     - abstract: outline, pins, obstructions, antenna areas
     - ``make views``
   * - netlist (``merbabu_pcc.v``)
     - routed Verilog netlist without fill cells
     - ``make final``
   * - SPEF (``merbabu_pcc_slow.spef``, ``_fast.spef``, and the nominal ``merbabu_pcc.spef``)
     - extracted parasitics
     - ``make final``
   * - Liberty (``merbabu_pcc_func_slow.lib``, ``_func_fast.lib``, ``_shift_slow.lib``, ``_shift_fast.lib``)
     - timing model of the ports in each mode at each corner
     - ``make views``
   * - SDC (``merbabu_pcc_func.sdc``, ``_shift.sdc``, each with a ``_chip`` and a ``_block`` part)
     - constraints of each mode as the block was closed, and their split
     - ``make views``
   * - clock tree and Gray-bus reports, slow and fast
     - skew and insertion per clock, delay and spread of the eight pointer buses
     - ``make reports``
   * - port timing reports
     - the Liberty views beside the flat design at a few ports of each interface
     - ``make report-port-timing``
   * - views check
     - every result of ``make check-views``
     - ``make check-views``

``make final`` writes the database, the netlist and the SPEF, and the views stage after it writes the abstract,
the Liberty views and the SDC in a few minutes. A stage is redone when the content of its inputs
changes. ``make doc-reports RUN=name`` turns the Gray-bus, clock tree and port timing reports of a build into the
committed summaries, each naming the run at its top.

Abstract
--------

The abstract keeps the full outline as its SIZE, but its OVERLAP shape is the outline less the keep-out, a
polygon with a square notch on the west edge. Its obstructions on Metal1 to TopMetal1 cover the same area in
three rectangles, south of, north of and east of the keep-out, and none lies over the keep-out itself. The chip's
placer and router therefore see the keep-out as free on every layer, which is where the chip places the PLL and
routes to it. TopMetal2 carries only the supply pins and is left open between them. The clock pins are marked
``USE CLOCK``. Each signal pin carries the gate and diffusion antenna areas of the cells on its net inside the
block, because the tool's abstract has none and a long chip net into the block would otherwise pass the chip's
antenna check unseen.

Liberty views
-------------

Each Liberty view holds one cell with every port. It is written by OpenROAD's ``write_timing_model`` from the
routed database with that corner's SPEF, in a session that loads only that corner's Liberty, because with both
corners loaded the fast view takes the slow corner's clock-to-output and hides hold misses at the chip level.
The mode's constraints are read as they are, except that the driving cells and the output load are left out.
The tool would count a driving cell into every arc. It also builds an output's arc from the delay into the load
that is set at the time and adds the driver's delay into the chip's load on top, so the 10 fF of the
constraints would count twice and make every clock-to-output 13 ps late at the slow corner. Recovery and
removal are timed, so the reset pins get arcs from those checks. The area attribute is the outline less the
keep-out (3,123,216 um\ :sup:`2`).

Inputs have setup and hold arcs against their clock, and outputs a clock-to-output arc from theirs. Each clock pin
carries the earliest and latest arrival at the block's registers as its minimum and maximum clock tree path.
Like every arc of the view these are taken without derates and from a sharp edge at the pin, so they are lower
than the figures of the clock tree report, which count the 5% derates and the constraints' input driver. In run
dev-rehearsal, on an earlier layout, the latest core arrival at the slow corner was 2.503 ns in the view and
2.687 ns in the report.

``make report-port-timing`` times a few ports of each interface once through the views and once on the flat
design with the same SPEF, and fails if setup, hold or the latest clock-to-output differ by more than 10 ps. In
run handoff-r12, on release 1.2's layout, every compared figure agrees to within 1 ps in both modes and at both
corners.

What the views leave out:

- Derates and clock uncertainty. The block closes with 5% early and late derates on cells and nets, and the
  views carry none, so the chip applies its own. The port timing reports give the flat design with and
  without the derates beside the views.
- Earliest clock-to-output. An arc has one delay table per corner, and ``write_timing_model`` fills it from the
  latest path. The earliest output change at the flat design comes sooner, so a hold check at the chip against
  an output of the block is optimistic by the difference, which the port timing reports show for every
  interface (24 to 72 ps at the 16 outputs compared in run handoff-r12). The chip should keep at least that much hold margin on paths
  from the block's outputs, or time them flat with the netlist and SPEF.
- Paths inside the block, the crossings and their bounds, and the asynchronous ports' bounds. These are closed
  inside the block with the block part of the SDC.
- Signal integrity, power and the outputs' drive limits.

SDC parts
---------

Each mode's SDC is written as the block was closed and then split in two. The chip part holds what the chip
keeps at its own level: the clocks with their uncertainty, the ``test_mode``, ``scan_en`` and unused clock
cases, the drive and load, and every port budget with its ``-max`` and ``-min``. A budget in the block's own SDC
names a register inside the block as reference pin, so that it counts from the clock's mean arrival, except the
lane data budgets, which count from the clock pin. The chip
part leaves the reference pin out and gives the mean arrival of each clock at both corners in its header
instead. The block part holds what stays inside: the crossing bounds with their hold exceptions, the reset and
scan ports' bounds and nominal delays, the derates and the fanout limit. ``make check-views`` holds both parts to
these rules and checks that together they hold every command of the closed SDC.


Recovering a stopped merge
==========================

Release 1.1 recovers a stopped merge in hardware, and the firmware watch described below for release 1.0 is no
longer needed. When a lane out of the merge shows a frame marker ahead of the one that the merge waits for while
the lanes in the merge have nothing to send, the stall timer starts, and after ``STALL_WAIT`` cycles (1.12 us at
depth 41) the lanes in the merge leave and the block starts up again on the lanes that still send
(specification, section Stall timer). STATUS.merge_recovered (bit 15) is then set, with the left_merge bits of
the lanes that were removed. Firmware should treat the bit like left_merge: log it and clear it by writing 1. A
pause of the receiver never sets it. A back-pressure stall sets it only when the stall has made the lanes in the
merge drop a frame marker, and the frame that such a restart does not read out would have been flagged on every
channel.

Firmware written for release 1.0 must not keep the watch below unchanged. After a recovery that leaves one lane,
FRAME stands still for three frame periods, because three frames are not read out: the frame in progress at the
stop, the frame whose marker started the stall timer, and the frame whose marker ends the start-up. The watch
then finds running at 1, readout_busy at 0 and one bit of in_merge, and disables the lane that still sends. On
release 1.1 firmware should drop the watch, or act only when STATUS shows no flag (release 1.0 read 0x00001200
in that case, and release 1.1 reads 0x00009120 after its recovery, with merge_recovered and the stopped lane's
left_merge bit set). Bench run lane_hang runs the watch of release 1.0 against release 1.1 and fails on it. This
is a known miss of release 1.1 (README, section Release 1.1).

The rest of this section describes releases 1.0 and 1.2. One sequence of lane faults stops the merge without any flag. A lane whose reset, or whose clear handshake, ends
just after the frame marker that the merge expects next has passed on that lane waits for a marker that it will
never see again, so it discards every word. If the only lane left in the merge then stops delivering words before
its own copy of that marker, no lane shows a marker and the wait timer never starts. The merge then waits for the
stopped lane for good. No histogram is sent, the waiting lane never rejoins, and STATUS raises no overrun or
left_merge flag. The lane model found this case (see the design review, section Known weaknesses), and bench run
lane_hang reproduces it at the ports with lanes 0 and 1 enabled.

Firmware can only see the merge stop as a frame count that stands still. FRAME keeps the last frame read out,
while STATUS shows running (bit 12) with a single lane in in_merge, readout_busy at 0 and no flag. A healthy
block has read a frame out about 7.8 us after its frame marker, and later only under back-pressure. In bench run
lane_hang FRAME still shows the frame before the lost marker 9.2 us after that marker and again one frame later,
and STATUS reads 0x00001200 (lane 1 alone in the merge, running) both times. The same readings appear when the
receiver sends no frames at all, so firmware must judge them against the frame period that it has set up in the
receiver.

Firmware recovers as follows.

#. Read FRAME once per frame period. If the count has not moved for two frame periods while the receiver is
   sending frames, read STATUS. Running at 1, readout_busy at 0 and exactly one bit of in_merge set mean that the
   merge has stopped on that lane.
#. Clear that lane's bit in CONTROL.lane_enable, keeping bg_shift. With no lane left in the merge the block starts
   up again, as after a lane reset of the last lane: the banks are cleared, the background counts are zeroed, and
   the other enabled lanes join on the next frame marker that they all show. That marker gives no readout, and the
   frame after it is read out and marked as the first frame. The frame in progress is lost.
#. Check that STATUS.in_merge shows the other lanes after that marker and that FRAME counts again one frame later.
   In bench run lane_hang STATUS reads 0x00001100 (lane 0 alone, running) after the first frame marker that follows
   the write, and the next frame is read out.
#. Set the lane's enable bit again once its receiver delivers words. It joins at a frame marker by the usual rule,
   and in bench run lane_hang it is back in the merge (STATUS 0x00001300) two frames after it was enabled.

The registers, the code table and the weight table are kept throughout, so no other set-up is needed.
