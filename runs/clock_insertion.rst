Core clock insertion delay
==========================

The core clock tree of route-d41-j met its skew limit (0.449 ns against 0.6) but not its insertion delay: its
latest sink arrived 2.768 ns after the core_clk port at the slow corner with maximum RC, against 2.7 ns. We
traced that sink's clock path stage by stage before changing the tree.

Where the delay went
--------------------

The latest sink of route-d41-j was ``bank_unit[4].accumulator.add_address[0]`` at (640, 255) um, in the
channel south of bank 4. Its clock path, read from the routed database with the slow SPEF (late arrivals):

.. code-block:: text

   stage                                     arrival_ns
   core_clk port buffer output                    0.160
   root clock mux, input A0                       0.203
   root clock mux, output X                       0.447
   root buffer (buf_16)                           0.603
   tree root buffer (buf_8)                       0.716
   first trunk buffer                             0.857
   11 more trunk buffers, y 287 to 424 um         2.457
   leaf buffer (buf_16)                           2.765
   clock pin                                      2.768

The earliest sink, ``lane_unit[1].read.read_select[26]``, arrived at 2.319 ns through one balancing buffer.
About 400 core sinks of the readout arrived after 2.55 ns, and about 200 each of bank units 4, 6 and 7 and of
the weight unit.

The trunk that the tree builder draws is an H-tree over the whole core. Its branch points fall on the macro
rows of the banks (y 0 to 137, 287 to 424, 1232 to 1369 and 1519 to 1656 um), so the branches zig-zag around
the SRAMs, and with a repeater every 200 um the path to the south-west banks crossed twelve of them. Each
repeater cost 0.12 to 0.14 ns at the slow corner, more than the wire between two of them. The balancing
buffers that hold the skew then raised every other branch towards that latest one.

Trials at the clock tree stage
------------------------------

Each trial rebuilt only the clock tree on the same placement (place-d41-e's) and read the core's latest sink at
the slow corner on placement estimates, first after the tree builder and then after the flow's own balancing.
Lanes (about 1.7 ns) and the ring (about 1.5 ns) did not change in any of them.

.. code-block:: text

   run              trunk                                              latest_ns (tree)   latest_ns (balanced)
   cts-200          builder's H-tree, repeater every 200 um (before)   2.774              -
   cts-noroot       as cts-200 without the buf_16 in front of it       2.763              -
   cts-400          builder's H-tree, repeater every 400 um            2.466              2.481
   cts-trunk-200    own buf_16 trunk along the spine with a tap per    2.638              -
                    region, builder's trees below, 200 um
   cts-trunk-400    the same trunk, 400 um below it                    2.579              -

Removing the extra root buffer gained only 11 ps. The designed trunk along the spine shortened the bank
branches, but its own buf_16 stages and the readout's output FIFO, which hangs under a clock gate (gate clock
pin at 1.796 ns, then 0.84 ns of gated subtree), left it behind the plain tree with longer repeater spacing.
Spacing the builder's repeaters 400 um apart took three trunk stages out of the latest path:

.. code-block:: text

   stage (cts-400)                               arrival_ns
   root clock mux, output X                       0.580
   root buffer                                    0.743
   tree root buffer                               0.962
   first trunk buffer                             1.130
   3 more trunk buffers                           1.969
   balancing buffer (buf_4)                       2.260
   leaf buffer                                    2.481

The latest sink was then ``bank_unit[1].accumulator.result_word[29]`` and the earliest arrived at 1.990 ns, so
the spread stays inside the 0.6 ns skew limit. The flow now uses 400 um (``flow/cts.tcl``). We kept the
builder's trunk instead of the designed one because it was both simpler and faster in these trials.

Route-d41-k: the flow's balancing
---------------------------------

Run route-d41-k took commit f4fefe5 from place-d41-e's placement to GDS. Its clock tree stage reproduced the
trial (latest 2.481 ns), but the flow's second balancing, on global-route parasitics, raised the latest sink
in every round:

.. code-block:: text

   Balancing round 1: core_clk   latest 2.437 ns, 197 branches delayed
   Balancing round 2: core_clk   latest 2.565 ns, 197 branches delayed
   Balancing round 3: core_clk   latest 2.583 ns, 91 branches delayed
   Balancing round 4: core_clk   latest 2.598 ns, 73 branches delayed
   Balancing round 5: core_clk   latest 2.598 ns, 1 branches delayed

A buf_4 behind the driver of a long branch delayed it by more than the 0.36 ns window, so that branch became
the new latest, and the window, which followed the latest, then took in more branches. Sign-off's timing
(``signoff run --only slack,electrical,antenna``, run signoff-k-timing) and the clock tree report on the
slow SPEF then read:

.. code-block:: text

   slack: setup +0.299 ns, hold +0.071 ns (the shift hold endpoint of route-d41-j now meets)
   fail fanout/func/slow_1p08V_125C: 18 pins over; worst clkbuf_0_lane_clock[1]_regs/X 16 (at most 8)
   core_clk  5142  17  1.663  2.687  2.13-2.61  2.687  2.70  0.794  0.60  FAIL skew

Three faults showed, each with its own cause:

- Insertion 2.687 ns, inside the limit but with 13 ps to spare, from the rounds feeding on each other.
- Skew 0.794 ns. The earliest sink, ``lane_unit[2].read.read_select[15]`` at 1.893 ns, hangs straight on a
  trunk net beside later subtrees, so the balancing, which delayed only nets whose sinks were all early, could
  not reach it, while the latest rose to 2.687 ns.
- Fanout 16 on the top buffer of the lane 1 and lane 2 trees and of each readout FIFO entry's gated tree. With
  400 um between repeaters the builder left out the level between that buffer and the next.

Fixes
-----

The clock tree stage now splits every tree net over the fanout limit by position into groups of at most 8,
each behind a buf_8 of its own (36 buffers on 18 nets). The balancing keeps the latest arrival of its first
round as a ceiling for the window, delays the early clock pins of a net that also drives later subtrees with a
buffer in front of those pins alone, placed at their centre, and on placement estimates sizes up a buffer whose
branch ends above the ceiling. Two runs stopped on the way:

- route-d41-l (ceiling and sizing) and route-d41-m (with the split and the early pins as well) stopped in the
  routing stage with ``[ERROR EST-0104] inconsistent parasitics state``: a cell sized up on global-route
  parasitics falls out of the incremental global route, and the next buffer or repair stops on it. Ending and
  restarting the incremental route after each sizing round crashed OpenROAD (signal 11 in a timing thread).
  The routing stage therefore balances without sizing. Its trial on route-d41-m's clock tree database went
  through repair on global routes with the latest sink at 2.531 ns (ceiling 2.458 ns). The 0.07 ns overshoot
  came from the buffers in front of early pins, which were then placed at the driver and drove the long wire
  to their pins; they are now placed at the pins.

On route-d41-m's clock tree stage (placement estimates) the split and the balancing gave:

.. code-block:: text

   Split clock nets over the fanout limit with 36 buffers.
   Balancing round 1: core_clk   latest 2.466 ns, ceiling 2.466 ns, 90 branches delayed
   Balancing round 2: core_clk   latest 2.481 ns, ceiling 2.466 ns, 1 buffers sized up
   Balancing round 3: core_clk   latest 2.468 ns, ceiling 2.466 ns, 13 branches delayed

Results after routing
---------------------

Run clean-k built the flow of commit a7499a1 from a clean checkout (THREADS=10), and run clean-k2 signed it off
(see the record of the clean-checkout sign-off). The balancing on global routes
now stayed below its first-round latest plus the overshoot of its first buffers:

.. code-block:: text

   Balancing round 1: core_clk   latest 2.421 ns, ceiling 2.421 ns, 227 branches delayed
   Balancing round 2: core_clk   latest 2.473 ns, ceiling 2.421 ns, 23 branches delayed
   Balancing round 3: core_clk   latest 2.474 ns, ceiling 2.421 ns, 2 branches delayed
   Balancing round 4: core_clk   latest 2.474 ns, ceiling 2.421 ns, 0 branches delayed

The clock tree report on the routed design with the slow SPEF (maximum RC), and its latest core sink:

.. code-block:: text

   clock      registers srams early_ns  mean_ns  late_ns srams_ns insertion_ns  limit  skew_ns  limit  result
   core_clk        5142    17    1.733    2.041    2.487 2.08-2.31        2.487   2.70    0.504   0.60  pass
   lane_clk1        714     0    1.312    1.446    1.671        -        1.671   2.70    0.164   0.50  pass
   ring_clk         328     0    1.014    1.144    1.298        -        1.298   2.70    0.127   0.50  pass

   core_clock_mux.root_mux/X                                        -            0.472
   clkbuf_root_core_clk5667/X                                       -            0.630
   clkbuf_0_bank_unit[0].accumulator.clk_regs/X                     -            1.021
   4 trunk buffers (x 1392 to 1715 um, y 801 to 438 um)                          1.820
   clkbuf_balance_groute_207723/X                                   -            2.162
   clkbuf_leaf_408_bank_unit[0].accumulator.clk_regs/X              -            2.485
   bank_unit[7].accumulator.writeback2_q[20]$_DFF_P_/CLK             (1578, 174)  2.487

.. list-table:: Before and after, slow corner, maximum RC
   :header-rows: 1

   * - figure
     - route-d41-j (before)
     - clean-k (after)
     - limit
   * - core_clk insertion delay
     - 2.768 ns
     - 2.487 ns
     - 2.7 ns
   * - core_clk skew
     - 0.449 ns
     - 0.504 ns
     - 0.6 ns
   * - trunk buffers on the latest path
     - 12
     - 4, and one balancing buffer
     -
   * - latest lane and ring insertion
     - 1.645 and 1.315 ns
     - 1.671 and 1.298 ns
     - 2.7 ns
   * - worst Gray bus delay and spread
     - 1.843 and 0.761 ns
     - 1.277 and 0.545 ns
     - 5.0 and 1.0 ns
   * - clock pins over the fanout limit of 8
     - 0
     - 0 (18 on route-d41-k before the split)
     - 8

At the fast corner (minimum RC) the core's insertion delay is 1.093 ns and its skew 0.241 ns, the lanes reach at
most 0.706 ns and the ring 0.613 ns, and the worst Gray bus has 0.475 ns of delay and 0.174 ns of spread.

The latest sink is now 0.213 ns inside the limit, and the skew keeps 0.096 ns of its limit. The latest core
sinks sit in bank 7's pipeline (47 within 0.1 ns of the latest) and the readout (22). The shift hold endpoint
of route-d41-j (scan_in[2] into lane 2's write pointer synchronizer) meets, and the Gray bus spread keeps 0.455
ns of room under 1.0 ns.

The balancing buffer on the latest path (0.342 ns) is one of the early branches delayed on global routes, which
came out later than the estimate once extracted. A tighter window on global routes would trade skew for
insertion; with 0.213 ns of margin we left it as it is.

Signed off: run clean-n
-----------------------

Run clean-n built commit 4a9c829 from a clean checkout (THREADS=10). Its tree adds commit 9ff0b54 to clean-k's:
early pins beside later subtrees get a buf_8, and the tree builder's dummy loads stay off their net. The slow
corner's clock tree report (``make report-clock-tree`` in the run) and the sign-off's clock slew:

.. code-block:: text

   clock      registers srams early_ns  mean_ns  late_ns srams_ns insertion_ns  limit  skew_ns  limit  result
   core_clk        5142    17    1.714    2.006    2.433 2.10-2.34        2.433   2.70    0.470   0.60  pass
   lane_clk1        714     0    1.326    1.465    1.683        -        1.683   2.70    0.153   0.50  pass
   ring_clk         328     0    1.017    1.158    1.301        -        1.301   2.70    0.119   0.50  pass

   slew/func/typ_1p20V_25C: 146.81 ps (at most 150), bank_unit[0].accumulator.result_word[19]$_DFFE_PP_/CLK; 0 of 8326 pins over

At the fast corner the core's insertion delay is 1.068 ns and its skew 0.221 ns. The worst Gray bus has 1.103
ns of delay and 0.413 ns of spread at the slow corner. Against route-d41-j, the core's insertion delay fell by
0.335 ns, to 0.267 ns under the limit.
