Closing the first sign-off run's misses
=======================================

The fixes listed at the end of the first sign-off run's record went into the clock tree and routing stages
(commit 6998461). All runs below start from the same placement, run place-d41-e's, rebuilt at commit 6998461
with the same result (the scan stage's output was unchanged, so placement was not redone).

Clock tree stage (10 threads)
-----------------------------

The stage put a buffer at 35 macro outputs, delayed 60 early branches of the core tree, and put 42 buffers in
front of the lane and ring muxes' scan inputs. The log of the scan clock's balancing, in slow-corner mean
arrivals on placement estimates:

.. code-block:: text

   Scan clock round 1: lane_clk2  1.107 ns before the core's mean 3.184 ns, ...
   Scan clock round 5: lane_clk0  0.047 ns before the core's mean 3.178 ns, 0 buffers
   Scan clock round 5: lane_clk3  0.119 ns before the core's mean 3.178 ns, 1 buffers
   Scan clock round 5: ring_clk   0.058 ns before the core's mean 3.178 ns, 0 buffers

A first try timed the reset ports through the reset synchronizers' test bypass once test_mode was free, and read
-4.61 ns of setup against the functional 5 ns reset budget; the flow now times the reset ports only into their
synchronizers (``time_scan_clock``). After repair the stage read setup -0.10 ns and hold +0.10 ns on placement
estimates.

Run route-d41-f: repair after routing
-------------------------------------

Global routing had no overflow (Metal2 51.5%, Metal3 48.0%), 108 balancing buffers went into the core tree on
global-route parasitics, and detailed routing and antenna repair converged to no violations. The routed design,
extracted in the same session, read setup -0.08 ns and hold -0.11 ns. ``repair_timing`` then stopped:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

A separate session on route-d41-e's routed database had already shown that the detailed router can't route an
ECO there: reading the routed database back it stops with ``[ERROR DRT-1010] Unsupported non-orthogonal wire``
on its own off-grid pin jogs (SRAM pins and ports). The stage wrote no database.

Run route-d41-g: hold ECO by delay cells
----------------------------------------

The routing stage now writes the routed design as a checkpoint, times it with extracted parasitics in a session
of its own (``flow/hold_endpoints.tcl``: 6 endpoints under 0.05 ns at the slow corner, 61 at the fast one, 34
pins in all) and puts delay cells in front of those pins. The first delay cell stopped the stage with EST-0104
again, as the resizer's global-route estimates are gone after detailed routing; the ECO now switches it to
placement estimates first. The checkpoint (routed, fill removed) went through the final stage and the GDS as
run route-d41-g, so that it could be signed off while the next run went on. The flow's own report (nominal
extraction, functional mode):

.. code-block:: text

   worst setup slack -0.077 ns
   worst hold slack  -0.114 ns     bank_unit[3].accumulator.sum_q[27] to its SRAM's A_DIN[27], slow corner
   setup TNS         -0.252 ns

The hold miss is new: the SRAM's clock pin sits on a leaf that the balancing on global routes delayed. The
clock trees and the Gray buses (``flow/reports/clock_tree.tcl`` and ``gray_bus.tcl`` on its SPEF):

.. code-block:: text

   clock      registers srams early_ns  late_ns srams_ns insertion_ns  limit  skew_ns  limit  result
   core_clk        5142    17    2.005    2.787 2.39-2.75        2.787   2.70    0.496   0.60  FAIL insertion  (slow)
   core_clk        5142    17    0.902    1.358 1.11-1.36        1.358   2.70    0.318   0.60  pass            (fast)
   ring_clk         328     0    0.900    1.281        -        1.281   2.70    0.241   0.50  pass            (slow)

   bus                  launch     capture    bits  delay_ns  limit  spread_ns  limit  result
   lane0 write pointer  lane_clk0  core_clk      7     2.201   5.00      1.134   1.00  FAIL spread     (slow)
   lane2 write pointer  lane_clk2  core_clk      7     1.787   5.00      0.115   1.00  pass            (slow)

The core tree's skew now meets its limit (0.640 to 0.496 ns), but its insertion grew from 2.675 to 2.787 ns:
the latest sinks are the ones the balancing didn't touch, and the balancing buffers' load on the upper levels
slowed them. The Gray spread miss comes from hold repair, now that the flow times scan_clk: the delay cell for
the scan path out of lane 0's write pointer bit 1 sat right behind the flop, in front of its synchronizer too.
The routing stage now joins every pointer synchronizer back to the net in front of such delay cells
(``keep_gray_direct``), before detailed routing.

Run route-d41-h: the routed hold ECO
------------------------------------

Same placement and clock tree stage, routing stage of commit f286370 on 10 threads. Global routing again had
no overflow, and ``keep_gray_direct`` joined 56 pointer synchronizer inputs back in front of hold delay cells.
The hold ECO's own timing of the routed checkpoint, with the shift mode's tester budgets:

.. code-block:: text

   worst slack min -0.40
   slow corner: 67 endpoints under 0.05 ns
   fast corner: 171 endpoints under 0.05 ns
   Hold endpoints under 0.05 ns: 144
   [WARNING FLW-0804] Hold ECO: Gray pointer bit lane_unit[0].read.write_pointer_sync.sync_stage1[4]$_DFF_PN0_/D left as it is (hold -0.2663 ns).
   Hold ECO: 104 delay cells added, 40 endpoints left without one.

The detailed route of the ECO converged to no violations and antenna repair to none. By the flow's own report
(nominal extraction, functional mode):

.. code-block:: text

   worst setup slack -0.059 ns
   worst hold slack  0.051 ns
   setup TNS         -0.272 ns

Clock trees and Gray buses (``make reports``):

.. code-block:: text

   clock      registers srams early_ns  late_ns srams_ns insertion_ns  limit  skew_ns  limit  result
   core_clk        5142    17    2.052    2.844 2.44-2.80        2.844   2.70    0.501   0.60  FAIL insertion  (slow)
   core_clk        5142    17    0.939    1.397 1.15-1.40        1.397   2.70    0.316   0.60  pass            (fast)
   lane_clk0        714     0    1.292    1.594        -        1.594   2.70    0.117   0.50  pass            (slow)
   ring_clk         328     0    0.910    1.294        -        1.294   2.70    0.244   0.50  pass            (slow)

   bus                  launch     capture    bits  delay_ns  limit  spread_ns  limit  result
   lane0 write pointer  lane_clk0  core_clk      7     1.304   5.00      0.895   1.00  pass            (slow)
   lane3 write pointer  lane_clk3  core_clk      7     0.781   5.00      0.375   1.00  pass            (slow)
   lane0 write pointer  lane_clk0  core_clk      7     0.509   5.00      0.327   1.00  pass            (fast)

All eight Gray buses pass at both corners again. The Gray synchronizers' own hold in shift, which the ECO
leaves to the scan clock's balancing, still misses by up to 0.27 ns (the ECO's timing); lane 0's and lane 2's
trees sit furthest from the core's mean scan_clk arrival once routed.

Sign-off run signoff-h
----------------------

``signoff run signoff/merbabu_pcc.toml -j 8 --record`` on route-d41-h (commit f286370), beside
``make -k check reports four-state scan-shift`` on the same build: the two halves of ``make signoff``, run side
by side in the working checkout, whose stages were all up to date by content. The verdict:

.. code-block:: text

   SIGNOFF FAIL merbabu_pcc (not signed off): 27 passed; failed: record; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults
   FAIL  record   fail pending/*: nothing fails under the pending row merbabu_pcc:record: remove the row
   PASS  drc      3 of 3 items passed (drc_violations 0)       PASS  lvs   11 of 11 items passed
   PASS  ir       drop 0.147% (VDD)                           PASS  power 75.7 mW
   PASS  crossings, electrical capacitance of the SRAM outputs and the port buffers (fixed since signoff-e)

Worst slack by mode and corner (ns):

.. code-block:: text

   mode   corner            setup     hold   output hold  removal
   func   slow_1p08V_125C  -0.496    0.127    0.465        0.731
   func   typ_1p20V_25C     2.135    0.121    0.262        0.431
   func   fast_1p32V_m40C   2.970    0.071    0.143        0.270
   shift  slow_1p08V_125C  29.80    -0.181    0.176       -0.187
   shift  typ_1p20V_25C    33.65    -0.123    0.117       -0.138
   shift  fast_1p32V_m40C  35.82    -0.101    0.080       -0.108

Against signoff-e, functional hold now passes everywhere, output hold in shift passes, shift hold went from
-0.819 to -0.181 ns, and crossings, capacitance on SRAM outputs and port buffers pass. Setup at the slow corner
went from -0.218 to -0.496 ns (the sum_clear fanout, which the balancing's later leaves hurt), and the hold
ECO's delay cells in front of SRAM data inputs broke their slew limit (A_DIN[26] 1.427 ns against 0.595).
The record row was stale: the run itself wrote ``runs/signoff.csv``.

Run clean-h: ``make signoff`` from a clean checkout
---------------------------------------------------

``git clone`` of commit 2a3ec70 into an empty folder, then ``make signoff SIGNOFF_FLAGS=--record THREADS=6``:
synthesis, floorplan, scan, power grid, placement, clock trees, routing with the hold ECO, fill, views and the
GDS (04:07 to 05:55), then the sign-off command and the project's checks, reports and simulations (to 07:23).
Every figure repeated run signoff-h's, which had run on 10 threads in the working checkout, to the last digit:

.. code-block:: text

   SIGNOFF OPEN merbabu_pcc (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 4842 s
   figures: setup_slack_ns=-0.495801 hold_slack_ns=-0.187111 ir_drop_pct=0.147 power_mw=75.73 drc_violations=0

``lock`` had nothing to compare in a folder outside the project's own, and ``record`` nothing to judge with
``--record``. The project's half: ``check-placed`` and ``check-targets`` pass, the Gray-bus report passes at
both corners, four-state passes (1,268 samples) and the scan shift passes on the final netlist (13 chains);
the clock-tree report fails on the core's insertion delay, 2.844 ns at the slow corner against 2.7, so
``make signoff`` ended with an error, as it must while an item is open.

Parasitic corners: why the flow read -0.06 ns where sign-off read -0.50 ns
-------------------------------------------------------------------------

The worst setup path of signoff-h (sum_clear of bank 3 to ``result_word[15]``) read -0.06 ns in a session of
the flow's own on the same database and -0.46 ns at sign-off. The two extractions are the same rules and give
the same total capacitance for the path's nets; timing the flow's session with sign-off's SPEF gave -0.55 ns.
The difference is one line of the SPEF header:

.. code-block:: text

   final.spef (flow)                     *C_UNIT 1 PF
   parasitics/slow_1p08V_125C.spef       *C_UNIT 1.12 PF
   parasitics/fast_1p32V_m40C.spef       *C_UNIT 0.88 PF

Sign-off times the slow corner with maximum RC and the fast corner with minimum RC, capacitance 12% above and
below the nominal extraction. On that path the weak drivers (a ``sdfrbpq_1`` driving 219 fF, ``buf_1`` fanout
buffers driving 200 fF) lost 0.1 ns each under the extra load. The flow had repaired against nominal values at
both corners, so every stage repaired too little at the slow corner.

Fix (commit 816b165): ``flow/parasitics.tcl`` sets the estimates per corner with the capacitance scaled by 1.12
and 0.88, and writes a scaled copy of every extracted SPEF for each corner (hold ECO, final report, views,
clock-tree and Gray-bus reports); ``check-fails`` holds the copy to a SPEF in another unit. The same commit
buffers the scan_clk port (1.19 ns of slew there at sign-off), times recovery and removal in the flow, puts a
buffer between a hold-ECO delay cell and a macro pin, and shares ties on macro pins only among neighbouring
pins of the same macro.

Run route-d41-i
---------------

Commit 816b165 from synthesis (8 threads). The clock tree stage now read setup -1.10 ns before repair and
-0.34 ns after it (-0.10 ns on nominal values in route-d41-h), on lane 0's read data crossing against its 5.0 ns
bound; on global routes, after repair, -0.47 ns on the same crossing, and 0 overflow (Metal2 51.5%, Metal3
47.2%). Detailed routing and antenna repair converged to no violations; the hold ECO put in 69 delay cells for
99 endpoints and left 30 Gray pointer bits. The flow's own report, now at the slow corner's capacitance:

.. code-block:: text

   worst setup slack -0.153 ns     lane_unit[0].receive.buffer_entry[10].entry_word[11] to read.head_word[11]
   worst hold slack  0.061 ns
   setup TNS         -0.247 ns

A sign-off run of the timing groups alone on it (``signoff run ... --only slack,electrical,clocks,crossings,
antenna,routing,parasitics``, run signoff-i-timing):

.. code-block:: text

   OPEN  slack        35 of 42 items passed
     setup/func/slow     -0.115 ns  lane 0's read data crossing, 1 of 17,346 endpoints
     removal/shift/slow  -0.057 ns  lane_rst_n2 into lane 2's reset synchronizer, 2 endpoints
     hold/shift/slow     -0.066 ns  scan_in[10], 3 endpoints; typical -0.113 ns (9); fast -0.151 ns (21)
   FAIL  electrical   19 of 20 items passed: every slew, capacitance and fanout item passes; the failing item
                      is the pending row, under which nothing fails any more
   PASS  clocks, crossings, antenna, routing, parasitics

Setup went from -0.496 ns (37 endpoints) to -0.115 ns (1), and every electrical limit is met. The shift hold
misses are the tester's ports: the flow's ECO session read the functional SDC, whose hold exceptions on the
scan and reset ports hid the tester's budgets, and loaded both corners at once. The first path:

.. code-block:: text

   scan_in[1] -> bank_unit[4].accumulator.read_q[10]/SCD   shift, fast corner
     input external delay at the reference register's clock   1.246 (readout.output_fifo ... word[24]/CLK)
     data arrival                                              1.344
     capture clock at read_q[10]/CLK                           1.552 (a late leaf of the core tree)
     slack                                                    -0.151

Sign-off run signoff-i
----------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on route-d41-i in the working checkout (commit 816b165, every
stage up to date by content). The sign-off command's verdict:

.. code-block:: text

   SIGNOFF OPEN merbabu_pcc (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc 3 of 3 (0 violations)   PASS  lvs 11 of 11   PASS  electrical   PASS  crossings   PASS  clocks
   figures: ir_drop_pct=0.149 power_mw=75.78 utilisation_pct=50.86 cell_area_um2=912070 wire_length_um=3.173e6

   mode   corner            setup     hold   output hold  removal
   func   slow_1p08V_125C  -0.115    0.168    0.469        0.742
   func   typ_1p20V_25C     2.067    0.160    0.283        0.443
   func   fast_1p32V_m40C   3.045    0.084    0.158        0.279
   shift  slow_1p08V_125C  30.92    -0.066    0.212       -0.057
   shift  typ_1p20V_25C    34.28    -0.113    0.135       -0.043
   shift  fast_1p32V_m40C  36.18    -0.151    0.089       -0.037

The project's half of ``make signoff`` did not complete in that session: the flow's ECO scripts had been changed
in the working tree while the sign-off command ran, so the make that followed it started to rebuild the routing
stage, and it was stopped. The reports were run by their own commands on route-d41-i's database (the
commands of ``flow/backend.mk``, now on the scaled SPEF copies):

.. code-block:: text

   clock      registers srams early_ns  late_ns srams_ns insertion_ns  limit  skew_ns  limit  result
   core_clk        5142    17    2.038    2.768 2.45-2.75        2.768   2.70    0.447   0.60  FAIL insertion  (slow)
   core_clk        5142    17    0.877    1.298 1.09-1.30        1.298   2.70    0.287   0.60  pass            (fast)
   lane_clk2        714     0    1.341    1.645        -        1.645   2.70    0.107   0.50  pass            (slow)
   ring_clk         328     0    0.905    1.316        -        1.316   2.70    0.271   0.50  pass            (slow)

   bus                  launch     capture    bits  delay_ns  limit  spread_ns  limit  result
   lane3 write pointer  lane_clk3  core_clk      7     0.833   5.00      0.433   1.00  pass  (slow, worst of eight)
   lane3 write pointer  lane_clk3  core_clk      7     0.303   5.00      0.138   1.00  pass  (fast, worst of eight)

The core tree's insertion delay came down from 2.844 to 2.768 ns at the slow corner (now read with maximum
RC), and still misses 2.7. The four-state and scan shift simulations were not run on route-d41-i's final
netlist; run clean-h passed both on the same RTL.

Run route-d41-j: the routed ECO per corner and mode, with setup fixes
---------------------------------------------------------------------

Fixes (commit 6a88e57), all in the routing stage's ECO:

- ``flow/hold_endpoints.tcl`` runs once to extract, then six sessions side by side, one for each corner and mode,
  each with one corner's Liberty, the SPEF read before and after the mode's own SDC, and on-chip variation, as
  sign-off times them. On route-d41-i's checkpoint the lists now held the scan input holds (7 SCD pins at the
  fast corner) and lane_rst_n2's removal at every corner, which the earlier session had not seen.
- Paths under 0.1 ns of setup at the slow corner get their stages with more than 0.4 ns of output slew fixed:
  a stronger cell of the same kind where the kit has one, else a ``buf_4`` at the driver's output.
- A Gray pointer whose synchronizer needs hold in shift gets one delay cell of the same kind in front of every
  bit, so that its spread holds.

Same placement and clock trees as route-d41-i, routing stage on 8 threads. The ECO's own lines:

.. code-block:: text

   Hold endpoints under 0.05 ns, func at slow: 0     typ: 0     fast: 1
   Hold endpoints under 0.05 ns, shift at slow: 50   typ: 44    fast: 91
   Setup ECO: 9 cells sized up, 3 buffers added.
       size lane_unit[0].receive.buffer_entry[10].entry_word[11]$_DFF_P_ sg13g2_sdfrbpq_2
       buffer _11427_, _11447_, _11468_ (nand3_1, nor4_2 and nand4_1 outputs on the same crossing)
   Hold ECO: sg13g2_dlygate4sd3_1 in front of every bit of lane_unit[3].read.write_pointer_sync.sync_stage1 (worst need 0.184 ns).
   Hold ECO: 114 delay cells added (35 on Gray pointer synchronizers), 0 endpoints left without one.

The ECO's detailed route and three rounds of antenna repair converged; the flow's own report (slow corner's
capacitance) went from route-d41-i's -0.153 ns to:

.. code-block:: text

   worst setup slack 0.158 ns
   worst hold slack  0.061 ns
   setup TNS         0.000 ns

The timing groups at sign-off (``--only slack,electrical,antenna``, run signoff-j-timing):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   OPEN  slack        39 of 42 items passed
     hold/shift/slow  -0.001 ns   scan_in[2] to lane_unit[2].read.write_pointer_sync.sync_stage1[5]/SCD, 1 endpoint
     hold/shift/typ   -0.054 ns   the same endpoint
     hold/shift/fast  -0.078 ns   the same endpoint
   figures: setup_slack_ns=0.299 hold_slack_ns=-0.078

Setup now passes at every corner (+0.299 ns at the slow corner), and of the shift misses one endpoint is left.
It is the head of core chain 2, the scan input of a Gray pointer synchronizer bit: the ECO matched every pin of
a ``pointer_sync.sync_stage1`` register as a pointer bit, so the delay cells went on the pointer's D inputs and
this SCD pin got none.

Sign-off run signoff-j
----------------------

``make signoff BUILD_DIR=build/merbabu_pcc_j SIGNOFF_FLAGS="--record -D build=build/merbabu_pcc_j" THREADS=12``
on route-d41-j in the working checkout (commit 6a88e57; every stage up to date by content, the flow scripts
unchanged during the run):

.. code-block:: text

   SIGNOFF OPEN merbabu_pcc (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc 3 of 3 (0 violations)   PASS  lvs 11 of 11   PASS  electrical 19 of 19   PASS  antenna   PASS  ir   PASS  power
   figures: setup_slack_ns=0.29897 hold_slack_ns=-0.078366 power_mw=75.778 cell_area_um2=912837 wire_length_um=3.1733e6
            ir_drop_pct=0.149 utilisation_pct=50.88

   mode   corner            setup     hold   output hold  removal
   func   slow_1p08V_125C   0.299    0.168    0.469        0.742
   func   typ_1p20V_25C     2.310    0.162    0.284        0.443
   func   fast_1p32V_m40C   3.046    0.084    0.158        0.279
   shift  slow_1p08V_125C  30.93    -0.001    0.214        0.283
   shift  typ_1p20V_25C    34.28    -0.054    0.136        0.228
   shift  fast_1p32V_m40C  36.18    -0.078    0.090        0.129

Setup TNS is 0 in every mode and corner; the hold misses are the one endpoint above (1 of 16,886). The
project's half, in the same make:

.. code-block:: text

   PASS placed design: constraints cover every endpoint, 9 macros legal, supplies connected
   targets: every floorplan and scan target is met
   clock      registers srams early_ns  late_ns srams_ns insertion_ns  limit  skew_ns  limit  result
   core_clk        5142    17    2.037    2.768 2.45-2.75        2.768   2.70    0.449   0.60  FAIL insertion  (slow)
   lane_clk2        714     0    1.341    1.645        -        1.645   2.70    0.107   0.50  pass            (slow)
   ring_clk         328     0    0.904    1.315        -        1.315   2.70    0.271   0.50  pass            (slow)
   core_clk        5142    17    0.877    1.298 1.09-1.30        1.298   2.70    0.288   0.60  pass            (fast)
   bus                  launch     capture    bits  delay_ns  limit  spread_ns  limit  result
   lane3 write pointer  lane_clk3  core_clk      7     1.843   5.00      0.761   1.00  pass  (slow, worst of eight)
   lane3 write pointer  lane_clk3  core_clk      7     0.688   5.00      0.242   1.00  pass  (fast, worst of eight)
   FOUR-STATE PASS: 1268 samples from 400.0 ns to 4400.0 ns, control outputs known, nothing sent
   SCAN-SHIFT PASS: 13 chains

The delay cells on whole pointers raised lane 3's write pointer from 0.833 to 1.843 ns of delay and its spread
from 0.433 to 0.761 ns at the slow corner: within both limits, with less room on the spread than before. The
ECO now matches only a synchronizer bit's D input as a pointer bit (the last hold miss); that change has not
been run yet. The core tree's insertion delay (2.768 ns against 2.7) is still open: the balancing that keeps
its skew at 0.449 ns delays its early branches, and on signoff-h's latest path the sinks sat twelve buffers
below the root mux.
