Release 1.1: the patch on release 1.0's routed database
=======================================================

``make eco`` applies ``eco/merge_recovery.patch`` to a copy of the sources, synthesizes the copy with the flow's
synthesis script, lists the changed registers by comparing the two syntheses (``eco/cone.py``), and takes their
cones into release 1.0's final database (``eco/patch.tcl``): new gates and registers in free sites with every
start cell locked, the core reset buffer at its pin, clock leaves and scan stitching for the new registers,
incremental routing, the flow's timing ECO on the extracted patch, antennas and fill. The flow's final stage
and GDS script then write the ECO's database. Every run below used 10 threads on the start database rebuilt
from commit 5a06675 (the frozen flow and RTL of 4a9c829).

Register comparison
-------------------

Synthesis maps unchanged logic differently where the timing of the new logic moved, so the structural
comparison found 2,045 register and macro inputs whose cones differ. A proof of each one left 52 that really
changed: the D inputs of ``merge.in_merge[3:0]``, ``merge.left_merge_set[3:0]``, ``merge.context_q`` and
``registers.read_data[15]``, and the inputs of the 14 new registers (``merge.stall_timer[7:0]``,
``merge.frame_ahead[3:0]``, ``merge.stall_recovered``, ``registers.merge_recovered``). No register of a lane unit
is on the list. Thirteen registers that synthesis merged under another name in the new run were matched back to
their old names by their inputs.

The new synthesis's cones of those inputs held 702 gates down to nets of the start database with the same
structure. Random simulation of both netlists, with the same values on every register, macro and port, found
294 nets of the start database that compute what a net of the new cones computes. Those proved equal are reused,
which leaves 443 gates.

Run eco-a: start cells moved
----------------------------

The first full run stopped at its own check: ``[ERROR FLW-0907] ECO: 10 cells of the start database moved``.
The flow's timing ECO names its delay cells ``hold_eco_*``, and the legalization after it unlocked every cell of
that name, release 1.0's too. The stage now locks every cell of the start database except those that the
repair resized.

Run so-eco-a: equivalence on eco-a's routed checkpoint
------------------------------------------------------

``signoff run --only frozen,equiv,structure,crossings`` on eco-a's routed checkpoint:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 144 s
           fail registers: 9 of 8340 registers' next states differ from the synthesised netlist:
           merge.context_q, merge.in_merge[0], ...

The counterexample had ``merge.stall_timer`` at 149, the expiry. The reused nets had been proved by yosys's
``equiv_simple``, which proves each point with the other points taken as equal, so a point can pass only
because an unproven point in its cone was assumed. ``eco/cone.py`` now proves what ``equiv_simple`` passes
again, all together, with one miter and no assumption, and moves every point that a counterexample tells apart
to the changed ones. Four reused nets went, and the patch grew from 437 to 443 gates. The same run showed
``frozen`` failing only on the 14 removed cells and the 14 new clock sinks, which the configuration now names.

Run eco-b: setup missed on the lanes' pop paths
-----------------------------------------------

With the proofs sound, the run completed: 472 cells added, 14 removed, 4 resized, none moved, 747 nets routed
again, no router or antenna violation. The flow's final report read setup -0.775 ns and TNS -124.5 ns at the
slow corner. Every failing path ran from a lane's ``head_valid`` through the merge's pop logic to a lane's read
registers, with a 1.48 ns stage at ``_37058_`` (``sg13g2_nand3b_1``): the patch reuses nets of the start
database, and some of them got up to nine new loads. One buffer now takes the new loads of every reused net with
two or more of them (113 nets).

Run eco-c: isolation buffers placed with the patch
--------------------------------------------------

The flow's final report read setup -0.383 ns, TNS -25.0 ns, hold +0.042 ns; 583 cells added, 14 removed, 2
resized, none moved, 861 nets routed again. The worst paths are the same pop paths, now with 0.82 ns at
``_36979_`` (``sg13g2_nand3b_1``), whose isolation buffer had been placed at the mean of the patch's pins, 45 um
away. The flow's timing ECO sized 2 cells and added 3 buffers in its one round. The next run places each
isolation buffer at its net's driver, isolates a single new load more than 25 um from the driver as well, and
runs the timing ECO up to twice. Run so-eco-c signs off eco-c's database as it is.

Run eco-d: isolation at the driver, two rounds of the timing ECO
----------------------------------------------------------------

203 reused nets were isolated (113 with two or more new loads, 90 with one new load over 25 um from its driver),
and the timing ECO ran twice. The stage reached its last report (``ECO: added 711, removed 14, resized 5, moved
0``, 965 nets routed again, no router or antenna violation) and then stopped on a garbled command, because the
stage script was edited on disk while the run was in progress and OpenROAD reads the script as it goes. make
deleted the unfinished database, so eco-d has no final database and was not signed off. Its second round kept 21
delay cells on lane Gray synchronizers, because the first round's undo had marked their nets as the patch's; the
stage now judges repairs by the patch's own nets only (commit 10a6c5b). Stage scripts must not be edited while
a run reads them.

Runs so-eco-c and eco-checks-c: eco-c's database
------------------------------------------------

eco-c's outputs were copied aside and judged with ``signoff run signoff/merbabu_pcc_eco.toml -D build=COPY -j 8
--record`` while eco-d ran. equiv passed (6 of 6 items, the patched layout against the patched RTL's synthesis,
1,833 s), as did LVS, routing, antenna, power, crossings, grid, structure, size, placement, corners and
parasitics. It failed setup in the functional mode at the slow corner:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.17033 ns (at least 0), lane_unit[2].read.head_valid$_DFFE_PN0P_/Q to
        lane_unit[0].read.read_count[1]$_SDFFE_PP0P_/D; 41 of 17374 endpoints miss, by 3.226 ns in all
   fail fanout/func/slow_1p08V_125C: 29 pins over; worst eco_isolate_112/X 13 (at most 8), _37036_/Y 9 (at most 8)
   fail placement: 1 changes: rebuffer5381 (was 995.04 347.76 MX, is 995.04 351.54 R0)

The project's checks, run by hand on the same copy: scan shift passes through all 13 chains, the four-state
simulation of the patched RTL passes, the clock tree and Gray bus reports pass at both corners (core insertion
2.499 ns, skew 0.508 ns at the slow corner; the Gray buses as in release 1.0), and the target check passes every
target but utilization, 56.0% on the routed database against the placement's 52% (release 1.0's routed
database: 55.8%).

Run eco-e: taps with slack, the fanout rule, start cells kept in place
----------------------------------------------------------------------

``make eco THREADS=10`` with the patch stage of commit 4270963, on the same start database and patch list as
eco-c and eco-d. Three changes, each from a cause read in the earlier runs:

- Taps. Timing eco-d's second checkpoint against release 1.0's database showed where the pop paths lost their
  slack: the read counter of lane 0 went from +0.431 to -0.074 ns in the flow's own timing, 0.146 ns of it at
  ``_37054_`` (``sg13g2_nor4_2``), whose net grew from 25 to 39 fF when its wiring was laid again for one isolation
  buffer input of 2.5 fF. A reused net whose driver has under 0.5 ns of setup slack on the start database
  (placement estimates) now hands its new loads to the buffered copy of the same signal with the most slack, up
  to three buffers down. 17 nets were tapped so, for example ``_02346_`` (0.208 ns) at ``net7858`` (2.236 ns).
- Fanout. A reused net is isolated wherever its loads would pass eight (antenna diodes not counted, as sign-off
  counts them), each isolation buffer drives at most eight loads, and where the buffers alone would pass the
  limit the existing loads with the most slack go behind them: 127 isolation buffers for two or more loads or
  the limit, 32 existing loads moved behind them, and 83 for a single load over 25 um from its driver.
- Start cells. A start cell that the timing ECO sizes up keeps the larger cell only where it fits in its row as
  placed, else it returns to its own cell, and every start cell is LOCKED while the repair cells are legalized.
  The timing ECO now runs up to three rounds.

The first routed checkpoint already met setup in the flow's timing (worst +0.153 ns, ``head_word[9]`` of lane 1;
lane 0's read counter +0.175 ns), so the timing ECO sized nothing. Round 1 kept 6 delay cells near the patch and
took 38 others out again, round 2 kept none, and the stage stopped. Its report: 689 cells added, 14 removed (the
same 14 as eco-c), none resized, none moved, 984 nets routed again; the flow's final report reads setup +0.153
ns, hold +0.048 ns, TNS 0, and only ``fanout1519`` (12 loads with its antenna diodes, 8 as sign-off counts them,
as in release 1.0) over the fanout limit. The patch stage took 51 minutes, final and GDS 5.

Run so-eco-e: eco-e's database, stopped after the timing checks
-----------------------------------------------------------------

``signoff run signoff/merbabu_pcc_eco.toml -j 8 --record`` on eco-e's database. Before it was stopped, at 55
minutes, it had passed size, structure, antenna, placement, routing, equiv (6 of 6 items), LVS (11 of 11),
crossings, grid, parasitics and corners. Frozen placement and the fanout limit passed, and setup passed in every
mode and corner (functional slow +0.198 ns, release 1.0 +0.211 ns); those checks failed only on their pending
rows, which no longer matched anything and were removed. One new failure:

.. code-block:: text

   fail hold/shift/fast_1p32V_m40C: -0.035269 ns (at least 0), lane_unit[1].receive.write_gray[5]$_SDFFE_PP0P_/Q to
        lane_unit[1].read.write_pointer_sync.sync_stage1[5]$_DFF_PN0_/D; 10 of 16914 endpoints miss, by 0.1848 ns in all

The data path was unchanged from release 1.0, but the capture clock arrived 0.155 ns later in shift mode: the
mux ``core_clock_mux.root_mux`` took 0.505 ns against 0.361 ns. The scan clock's pin buffer net had a new load,
``eco_isolate_208``, and twelve antenna diodes on its new wiring. The cause was in the patch list: the clock pin of
every new register is tied to the copy of the clock mux that synthesis of the patched RTL gives, so
``eco/cone.py`` took that mux into the patch, with its inputs on the ``core_clk``, ``scan_clk`` and ``test_mode``
pin buffers' nets. The patch stage then ties each new register to an existing clock leaf, which left the copy
driving nothing but still hanging on both clock ports' nets. The stage now leaves out every patch gate that
reaches only the new registers' clock pins (commit 29315fb). The run was stopped so that eco-f could write
its database in the same folder; its DRC, bench, gatesim, coverage, mutants, IR and power did not run.
Worst slack per mode and corner in its reports (ns): functional setup +0.198 / +2.110 / +3.004 and hold
+0.192 / +0.119 / +0.068 at slow / typical / fast; shift setup +31.332 / +34.509 / +36.302 and hold +0.120 /
+0.003 / -0.035.

Run handoff-eco-e: views of eco-e's database
--------------------------------------------

``make eco-handoff THREADS=3 RUN=handoff-eco-e``: views check (1,098 results), clock tree, Gray bus and port
timing reports all pass, and ``eco/compare_abstract.py`` finds the abstract's outline (2070 x 1656 um, origin 0
0), its 194 pins and their 236 port shapes equal to release 1.0's. Only core_rst_n's antenna gate area changes
(0.3939 to 0.3146 um2, and no diffusion area). ``core_rst_n`` now shows 5.00 fF at the slow corner and 5.30 fF at
the fast corner, against the largest other input, ``scan_clk``, at 19.70 and 22.00 fF (release 1.0: 262.60 and
209.40 fF). The comparison's own check failed first on release 1.0's views, as it must.

Run clean-p: clean-checkout sign-off of releases 1.0 and 1.1
------------------------------------------------------------

Commit 09f1bac (scripts of 29315fb) cloned into an empty folder, with ``build/`` linked to a new, empty folder,
then ``make signoff SIGNOFF_FLAGS=--record THREADS=10`` (started 09:40 UTC, make ended 13:28 UTC). Release 1.0
was built to GDS in 56 minutes and release 1.1's ECO to GDS by 11:25. The clone's parent folder had no lock to
compare when release 1.0's sign-off started, so that run's lock check is N/A; the lock was linked in before
release 1.1's sign-off, whose lock check passes.

.. code-block:: text

   SIGNOFF PASS merbabu_pcc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN merbabu_pcc_eco (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
       not applicable: lock, rebuilt, levels, faults, record
   eco-checks: four-state=pass scan-shift=pass check-targets=FAIL reports=pass
   check-targets: FAIL utilization: plan 56.0% (at most 52%)

Release 1.0's figures in ``runs/signoff.csv`` are unchanged from run clean-n, so the start database was rebuilt
exactly. Release 1.1 passes frozen (7 of 7: ports, pins, pin order, outline, clock tree and placement, with the
14 named exceptions), equiv (6 of 6), slack (42 of 42), electrical (19 of 19), LVS, DRC, antenna, IR, power,
routing, crossings, clocks and its three goals. Sign-off's frozen figures: cells_added 664, cells_removed 14,
cells_resized 0, cells_moved 0, nets_rerouted 1,212 (the patch stage's own report: 666 added, 14 removed, 0
resized, 0 moved, 951 nets routed again). Clock slew 146.813 ps, clock skew 0.680 ns, port skew 0.435 ns, IR drop
1.64 mV (0.14%), 0 DRC and 0 router violations.

What is open is the listed miss and what it blocks: bench run lane_hang fails on release 1.0's firmware watch
(``firmware watch 3: FRAME 00011389 has not moved for two frame periods and STATUS reads 00009120, so firmware
clears the enable of lane 0, which still sends``), the same run fails gatesim on both netlists from every start,
and coverage and mutants stop on that run with no mutant on. Every other bench and gatesim run passes.

Worst slack per mode and corner (ns), clean-p's two sign-off runs:

.. code-block:: text

   mode, corner        setup 1.1   setup 1.0   hold 1.1   hold 1.0
   func  slow          +0.199      +0.211      +0.187     +0.187
   func  typical       +2.133      +2.110      +0.119     +0.119
   func  fast          +3.007      +3.009      +0.068     +0.068
   shift slow         +31.070     +31.197      +0.188     +0.187
   shift typical      +34.364     +34.435      +0.119     +0.119
   shift fast         +36.218     +36.262      +0.068     +0.068

Run handoff-eco-p: views of clean-p's ECO database
--------------------------------------------------

``make eco-handoff THREADS=4 RUN=handoff-eco-p`` on run clean-p's databases (exit 0): views check (1,098 results)
and reports pass, port timing agrees with the flat design, and ``eco/compare_abstract.py`` passes: outline 2070 x
1656 um at origin 0 0, 194 pins and 236 shapes equal to release 1.0's; core_rst_n 5.00 fF slow and 5.30 fF fast
against scan_clk's 19.70 and 22.00 fF (release 1.0: 262.60 and 209.40 fF).

Run release-eco-p, ``signoff run signoff/merbabu_pcc_eco.toml -j 6 --release`` on clean-p's checkout and
database, started at 14:14 UTC and was ended by the session's stop before it gave a verdict. Run release-eco-q
below takes its place.

Run eco-q: release 1.0 and the ECO rebuilt on a new machine
-----------------------------------------------------------

``make gds THREADS=10`` (16:46 to 17:51 UTC) and then ``make eco THREADS=10`` (17:51 to 18:40 UTC) in the working
copy at commit 88d2ac0, whose RTL, stage scripts and ECO scripts are those of run clean-p; the bench patch differs
only by the +no_firmware_watch plusarg below, which no sign-off run passes. The swept cells carry the names that
``[frozen]`` lists (``_37128_`` and the others), and the patch stage's report equals clean-p's: 666 added, 14
removed, 0 resized, 0 moved, 951 nets routed again.

Run measure-q: coverage and mutants of release 1.1 beside sign-off
------------------------------------------------------------------

``make eco-measure ECO_MEASURE_JOBS=4`` (16:58 to 18:55 UTC, commit 88d2ac0's files). Sign-off's coverage and
mutant checks ran on ``eco/design.json`` with one change: the lane_hang run passes ``+no_firmware_watch``, which
leaves out release 1.0's firmware watch, the listed miss, and nothing else. It is no sign-off and the pending rows
stay. ``eco/measure.py`` counts every item but the stale pending rows, and failed on a report without the
coverage check (``eco-measure: FAIL: coverage was not run``) before it was used.

.. code-block:: text

   coverage: pass  lines: 99.022 % (at least 90), 911 of 920 covered
   coverage: pass  branches: 97.796 % (at least 90), 355 of 363 covered
   mutants: pass  all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   mutants: pass  control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   eco-measure: PASS (coverage, mutants; no sign-off)

The uncovered lines and branches are all in release 1.0's code: in the merge, START's new choice when the first
holder is reset and rule 2's arm for no lane showing next_frame (``verilator_coverage --annotate`` on the run's
data), and the wait timer's count at its end, a bank's saturation, the weight table's clamp and the ring node's
default branch. None is in the stall timer. The survivors are
release 1.0's (12, 92 and 98, argued in the design review). No mutant of this draw fell in the stall timer.

Run measure-merge-q: mutants drawn in the merge alone
-----------------------------------------------------

``make eco-measure-merge ECO_MEASURE_JOBS=4`` (19:27 to 19:40 UTC): the same bench against
``signoff/merbabu_pcc_eco_merge.toml``, which keeps every module below the top but ``pcc_merge`` as written, so
that the draw falls in the merge. No sign-off. Eight keep rows name modules that the design holds only inside
kept modules or not at all, which sign-off fails as unmatched; they change no draw.

.. code-block:: text

   fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   pass control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

Two of the twelve survivors are in the stall timer's evidence compare (``frame_is_ahead``):

- Survivor 8, next_frame bit 13 stuck at 1 in lane 2's compare (``_0651_`` is lane 2's head word in the mutated
  netlist), which hides every marker ahead of next_frame on lane 2. The bench gives the evidence only on lane 0:
  lane_hang stops lane 1 with lane 0 waiting, at the ports and in test mode, and no run stops the merge with lane
  2 or 3 waiting. This is a weakness of the bench, open.
- Survivor 11, bit 12 of the distance stuck at 1 in one lane's compare, takes a marker equal to next_frame as
  ahead. A lane out of the merge holds such a marker and does not discard it, so the evidence needs the same
  lane to discard it, which it does not. Not proved; open as a survivor.

The other ten are in release 1.0's merge logic, which release 1.0's draw over all modules did not reach: survivors
92 and 98 of the design review (90 and 91 here), and 9, 14, 20, 25, 30, 104, 105 and 110 (next_frame, last_shot,
the shot compare, the word select and frame_first without its reset). Release 1.0's bench can't change, and
release 1.1's bench has no new run for them; they are listed in the design review as open.

Run measure-merge-r: lane_hang's test-mode part on lanes 2 and 3
----------------------------------------------------------------

Bench run lane_hang's test-mode part (``hang_test_mode`` in the patched bench) now releases lanes 2 and 3 and
gives them the roles that lanes 0 and 1 had, with the same edges counted from each lane's own words and the
STATUS values moved to those lanes' bits (0x00001800, 0x0000C080 and 0x00009480). The part at the ports keeps
lanes 0 and 1. On a copy of the sources patched with that bench, ``signoff run signoff/merbabu_pcc_eco.toml
--only bench -j 4`` with the measure's design file passed every run (lane_hang with its firmware watch left out;
the stale pending row of lane_hang failed as expected), and ``signoff run signoff/merbabu_pcc_eco_merge.toml
--only mutants -j 4`` on it (20:33 to 20:45 UTC; the eight unmatched keep rows removed, which moved no draw):

.. code-block:: text

   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   pass control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
   8,all,caught,"test=lane_hang,no_firmware_watch", ... merge.next_frame[13] stuck at 1 in 'number - expected'

Survivor 11 and the ten in release 1.0's logic survive as before.

Run bench-eco-r, ``signoff run signoff/merbabu_pcc_eco.toml --only lock,design,bench -j 8`` on commit
d258680's patched sources (the group that ``make ci`` runs for release 1.1), 20:56 to 21:09 UTC: lock and design
pass, bench is OPEN with 20 of 21 items passed, and lane_hang fails only on release 1.0's firmware watch
(``firmware watch 3: FRAME 00011389 has not moved for two frame periods and STATUS reads 00009120``), as before
the change. No gate-level run and no sign-off of every group has been made with this bench.

Run release-eco-q: the release bars on the ECO
----------------------------------------------

``signoff run signoff/merbabu_pcc_eco.toml --release -j 10`` on run eco-q's databases, with commit 58d9fa5's
bench (lane_hang's test-mode part still on lanes 0 and 1), 18:41 to 20:55 UTC. The release bars allow no open
item, so lane_hang's listed miss and the two checks behind it fail:

.. code-block:: text

   SIGNOFF FAIL merbabu_pcc_eco (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim;
       not applicable: rebuilt, levels, faults
   PASS  lock, design, size, structure, antenna, grid, parasitics, electrical (19 of 19), slack (42 of 42),
         corners, equiv (6 of 6), frozen (7 of 7), crossings, lvs, placement, routing, macros, drc, constrained,
         clocks, exceptions, sdc, power, rtl, ir, goals (3 of 3), record (16 of 16)
   FAIL  bench, gatesim (lane_hang on both netlists); ERROR coverage and mutants (lane_hang fails on the RTL)

Every recorded figure equals run clean-p's (record 16 of 16): frozen cells_added 664, cells_removed 14,
cells_resized 0, cells_moved 0, nets_rerouted 1,212; worst setup +0.199 ns and hold +0.068 ns, IR drop 1.64 mV.
The DRC at release runs the main rules only (the kit's extra rules are left out above 10,000 cells) and passed.

