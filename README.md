# Merbabu-PCC

Merbabu-PCC is the photon-count code correlator of a coded-emission SPAD lidar SoC. Four receiver lanes
deliver photon timestamps on their own recovered clocks. The block buffers and deskews the lanes, expands every
photon into eight lag updates with its shot's code, accumulates weighted histograms in eight SRAM banks, and
after each frame streams every channel's histogram and peak over a 64-bit AXI4-Stream port. It is one flat
level, `merbabu_pcc`, in IHP SG13G2, with nine SRAM macros, a 133.3 MHz core clock, four lane clocks and a
register ring clock.

![Routed design: banks 0 to 3 north and 4 to 7 south, the PLL keep-out on the west edge, the code table in the spine](doc/images/routed.png)

The picture is the routed block of run clean-n (`make gds`, then `make picture-routed`); the placed design is in
`doc/images/placement.png`.

**Release 1.0 is signed off; release 1.1 is not yet.** `make signoff SIGNOFF_FLAGS=--record` ran from a clean
checkout of commit 4a9c829 (run clean-n) and ended in `SIGNOFF PASS merbabu_pcc: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record`, with every project check, report and simulation passing
(`runs/signoff_clean_n.rst`). Release 1.1, an ECO on release 1.0's routed database, is described below with the
state of its sign-off.

| release | commit | what it is | sign-off |
|---|---|---|---|
| 1.0 | 4a9c829 | the frozen RTL (LANE_DEPTH 41) from synthesis to GDS | run clean-n: SIGNOFF PASS, 29 passed; run release-n (`--release`): SIGNOFF PASS, 30 passed |
| 1.1 | not released | the stall timer and the core reset buffer, as an ECO on 1.0's routed database (`eco/`, commit 09f1bac, patch scripts of 29315fb) | not signed off: run clean-p (clean checkout) ends in SIGNOFF OPEN, 25 passed, with bench run lane_hang's listed miss open and coverage and mutants unjudged behind it (below); release 1.0 in the same run: SIGNOFF PASS, 28 passed; run release-eco-q (`--release`): SIGNOFF FAIL, 27 passed, on the same miss |

The tag `v1.0` is not in the repository; releases are named by commit.

## Release 1.1

Release 1.0 shipped with two defects, and the freeze was reopened for them alone (design review, section
Release 1.1).

- The merge hang of case M4: a lane whose reset ends just after the expected frame marker has passed, followed by
  the only lane in the merge stopping, left the merge waiting for good. Release 1.1 adds a stall timer
  (specification, section Stall timer). It starts only when a lane out of the merge discards a frame marker ahead
  of next_frame while no lane in the merge has a word, and after 149 cycles the lanes in the merge leave and the
  block starts up again on the lanes that still send. STATUS bit 15, merge_recovered, records it (interface
  specification, section Registers). A silence of every lane and a readout stall of any length never start it.
- `core_rst_n` loaded the chip's driver with 0.26 pF at the slow corner. A `sg13g2_buf_4` now sits at the pin
  and drives the reset's long wire.

Release 1.0's RTL, bench, constraints and stage scripts are unchanged, so `make gds` still builds release 1.0's
database. `make eco` applies `eco/merge_recovery.patch` (RTL, bench and reference model) to a copy of the
sources, synthesizes it with the flow's script, routes a trial on the start database (`eco/trial_route.tcl`, run
eco-trial-a in `runs/eco_trial.rst`: the router reads the released database back and routes with no violation),
lists the changed registers by comparing the two syntheses and stops if one is in a lane unit (`eco/cone.py`),
and takes their cones into the released database (`eco/patch.tcl`). The outline, pins, macros, power grid, clock
trees and the place of every start cell are kept; `signoff/merbabu_pcc_eco.toml` judges the result with the same
locked limits and a `[frozen]` table. `runs/eco_route.rst` records the ECO's runs.

Release 1.1 is not signed off. Run clean-p (`runs/eco_route.rst`) cloned commit 09f1bac into an empty folder and
ran `make signoff SIGNOFF_FLAGS=--record THREADS=10`, which rebuilt release 1.0 with the figures of run clean-n
and then the ECO. Its frozen figures, from sign-off: cells_added 664, cells_removed 14 (the old cones of the
changed registers), cells_resized 0, cells_moved 0, nets_rerouted 1,212. The patch stage's own report
(`build/merbabu_pcc_eco/eco_changes.rpt`) counts 666 added, 14 removed, 0 resized, 0 moved and 951 nets routed
again; the two count buffers and nets differently. Release 1.0's sign-off in that run had no lock to compare
(N/A), release 1.1's passed its lock check.

| check | result (run clean-p) |
|---|---|
| frozen: ports, pins, pin order, outline, clock tree, placement | pass, 7 of 7; the clock tree and placement differ only by the 14 exceptions the configuration names |
| equiv (patched layout against the patched RTL's synthesis) | pass, 6 of 6 items |
| setup and hold, both modes, every corner | pass (table below) |
| electrical (fanout, slew, capacitance) | pass, 19 of 19 |
| LVS, DRC with the kit's extra rules, antenna, routing, IR, power, crossings, clocks, goals | pass |
| bench, gatesim | every run passes but lane_hang (listed miss below), which also fails gatesim on both netlists |
| coverage, mutants | not judged: both stop on lane_hang failing with no mutant on. Beside sign-off, `make eco-measure` ran sign-off's two checks with lane_hang's firmware watch left out (run measure-q, no sign-off): lines 99.02%, branches 97.80%, mutants 29 of 30 and 18 of 20, none drawn in the stall timer. `make eco-measure-merge` drew in the merge alone (run measure-merge-q): 23 of 30 (under the bar of 26) and 15 of 20, with two survivors in the stall timer's evidence compare. With lane_hang's test-mode part moved to lanes 2 and 3 (run measure-merge-r) the same draw caught 24 of 30, survivor 8 among them (below) |
| four-state, scan shift (13 chains), clock tree and Gray-bus reports (`make eco-checks`) | pass |
| floorplan and scan targets (`make eco-checks`) | fail on utilization only: 56.0% on the routed database against the placement's 52% target (release 1.0's routed database: 55.8%) |

Worst setup and hold slack (ns) per mode and corner, both from run clean-p:

| mode, corner | setup 1.1 | setup 1.0 | hold 1.1 | hold 1.0 |
|---|---|---|---|---|
| functional, slow | +0.199 | +0.211 | +0.187 | +0.187 |
| functional, typical | +2.133 | +2.110 | +0.119 | +0.119 |
| functional, fast | +3.007 | +3.009 | +0.068 | +0.068 |
| shift, slow | +31.070 | +31.197 | +0.188 | +0.187 |
| shift, typical | +34.364 | +34.435 | +0.119 | +0.119 |
| shift, fast | +36.218 | +36.262 | +0.068 | +0.068 |

Clock slew is 146.813 ps (limit 150), clock skew 0.680 ns and port skew 0.435 ns, IR drop 1.64 mV, with 0 DRC and
0 router violations. The hand-off of the ECO database (run handoff-eco-p, on run clean-p's database)
found the abstract's outline and its 194 pins equal to release 1.0's, and core_rst_n at 5.00 fF at the slow
corner (release 1.0: 262.60 fF) against at most 19.70 fF for the other inputs. Run release-eco-q, `signoff run
signoff/merbabu_pcc_eco.toml --release -j 10` on a rebuild of the same databases on a new machine (run eco-q, with
the patch stage's figures of clean-p), ended in `SIGNOFF FAIL merbabu_pcc_eco (not signed off): 27 passed;
failed: bench, coverage, mutants, gatesim`: the release bars admit no pending row, and all four fail on
lane_hang's listed miss. Frozen, equiv, slack, LVS, DRC and the rest passed, and every recorded figure equalled
clean-p's (record 16 of 16).

Known misses of release 1.1:

- Firmware that keeps release 1.0's watch on FRAME disables the lane that still sends after a recovery that
  leaves one lane: three frames are not read out, so FRAME stands still for three frame periods. Bench run
  lane_hang, which runs that watch against release 1.1 as the ECO asks, fails on it and stands in
  `signoff/pending`. No recovery can pass that watch: the frame of the stop and the frame that the waiting lane
  discards before its marker shows the case are lost before any evidence exists, so when the lane that still
  sends is first alone in the merge, FRAME has not moved for two frame periods and the watch clears that lane's
  enable (design review, case E3). Only a timer longer than firmware's reaction would leave the stopped lane for
  the watch to find, against the recovery bound that the ECO sets. The integration notes tell firmware to drop
  the watch or to act only with no flag in STATUS. While the run fails, sign-off judges neither coverage nor
  mutants of release 1.1; the measures beside it are in the table above and in `runs/eco_route.rst`.
- Run measure-merge-q found that the bench gave the stall timer's evidence only on lane 0: a mutant that hid
  every marker ahead of next_frame on lane 2 survived (survivor 8). Bench run lane_hang's test-mode part now
  stops lane 3 while lane 2 waits, in place of lanes 1 and 0, which the part at the ports keeps; it is the only
  check of release 1.1's bench that changed, and run measure-merge-r catches survivor 8 with it. Lanes 1 and 3
  are still never the waiting lane. Survivor 11, which takes a marker equal to next_frame as ahead in one lane's
  compare, survives, and ten more survivors of that draw lie in release 1.0's merge logic (design review,
  section Known weaknesses); no better test was written for them.
- The patch is 1.5% of the start database's 43,648 cells in run clean-p (664 added), above the 1% at which the
  ECO was to stop and record why: 443 gates of new logic (the four 14-bit compares of
  frame numbers ahead of next_frame take about half), 14 registers, and the buffers that isolate reused nets,
  without which the lanes' pop paths missed setup by 0.775 ns (run eco-b). No unchanged start cell moved.
- The lane model's run with two readout stalls, which found the start rule's first form wrong, stopped at its
  20-minute limit with no failure and is not complete (`doc/models.rst`).

## Targets of release 1.0

Figures are from run clean-n unless a row says otherwise: `make signoff SIGNOFF_FLAGS=--record THREADS=10` in a
clean checkout of commit 4a9c829 with `build/` linked to an empty folder, which rebuilt the design from synthesis
to GDS (77 minutes) and signed it off (78 minutes more).

| target (specification) | measured | run |
|---|---|---|
| core_clk 7.5 ns, setup at the slow corner (1.08 V, 125 C, 5% OCV, 0.2 ns uncertainty, max RC) | +0.211 ns, TNS 0 (typical +2.111 ns, fast +3.009 ns) | clean-n |
| hold at the slow, typical and fast corners, both modes | functional +0.187, +0.119, +0.068 ns; shift +0.187, +0.119, +0.068 ns (slow, typical, fast); removal passes | clean-n |
| crossings bounded at 5.0 ns | met in both modes at every corner | clean-n |
| throughput: 125.0 words/us (FIGURE words_per_us) | 125.04 | bench run workload in clean-n |
| no lost or reordered words at +/-300 ppm and LANE_DEPTH-8 words of skew | passes on the RTL and on the synthesized and final netlists | bench run ppm_skew, gatesim in clean-n |
| about 31,000 cells, LANE_DEPTH 16 to 48 | 31,183 logic cells (46,280 with buffers and ties) at LANE_DEPTH 41 | clean-n |
| utilization 52% (cells and macros over the core less the keep-out) | 51.7% at placement, 55.8% after routing (the clock trees, repair and ECO add cells); sign-off's figure over the whole core: 50.8% | clean-n |
| outline 1.25:1, fixed at RTL freeze | 2070 x 1656 um (3.428 mm2, the locked die_area_um2 goal), keep-out 552 x 552 um | clean-n |
| 13 scan chains, none crossing a domain | 13 chains, 8,326 flops; scan shift passes through every chain | `make check-targets`, `make scan-shift` in clean-n |
| clock skew 0.6 ns core, 0.5 ns lanes and ring | slow corner (max RC): core 0.470 ns, lanes at most 0.153 ns, ring 0.119 ns | `make report-clock-tree` in clean-n |
| clock insertion delay at most 2.7 ns | core 2.433 ns at the slow corner (2.768 ns before the tree's rework); lanes at most 1.683 ns, ring 1.301 ns | `make report-clock-tree` in clean-n |
| clock slew 150 ps at the clock pins | 146.81 ps at the typical corner, the worst of 8,326 pins in both modes | clean-n |
| Gray buses: launch to first synchronizer at most 5.0 ns, spread at most 1.0 ns | all eight pass: worst 1.103 ns and 0.413 ns at the slow corner, 0.402 ns and 0.123 ns at the fast corner | `make report-gray-bus` in clean-n |
| static IR drop 3% per rail | VDD 0.137% (1.64 mV), VSS 0.130% (1.56 mV), over the block's TopMetal2 supply pins; power 75.4 mW (typical, bench run workload) | clean-n |
| DRC and LVS clean, GDS inside the outline | the kit's DRC deck with its extra rules: 0 violations (SRAMs are the kit's black boxes, density not checked); LVS clean | clean-n |
| global route overflow, router and antenna violations | 0 overflow, 0 router violations, antenna passes | clean-n |
| bench, coverage (90% lines and branches) and mutants | 21 of 21 bench items; lines 99.0%, branches 97.8%; mutants 29 of 30 and 18 of 20 caught | clean-n |
| Murphi models | both pass; each seeded fault is caught | `make model`, e4341cf |
| no control output unknown after reset (four-state, Icarus) | passes | `make four-state` in clean-n |


## Status

The RTL is frozen at commit 482a891 (LANE_DEPTH 41); a later RTL change needs a reason from a report, a
review or a failing test. The flow takes it to GDS at the frozen outline: clock trees with a repeater every 400
um, split to the fanout limit and balanced from each clock mux, scan_clk balanced in front of the lane and ring
muxes, global and detailed routing, antenna repair, a timing ECO on the extracted routed design, fill, and the
GDS. The hand-off views (`make handoff`) are built from the final database. The flow times the slow corner with
maximum and the fast corner with minimum RC, as sign-off does (capacitance 1.12 and 0.88 times the nominal
extraction).

Closed in run clean-n (records in `runs/clock_insertion.rst` and `runs/signoff_clean_n.rst`):

- The core clock tree's insertion delay, 2.768 ns on route-d41-j, is 2.433 ns at the slow corner, with a
  core skew of 0.470 ns.
- The clock slew miss of run clean-k (150.19 ps on one lane read register) is gone: early pins beside later
  subtrees get a buf_8, and the worst clock pin is at 146.81 ps.
- The shift hold miss on lane 2's write pointer synchronizer meets (worst shift hold +0.068 ns).
- Three of the six mutation survivors, each seen at a port in test mode, are caught by bench run
  resets_core. The three with no consequence at the ports keep their written argument in
  `doc/design_review.rst`.
- The lane model's open hang is shown at the ports by bench run lane_hang, with the firmware recovery in the
  integration notes.

Open in release 1.0, each fixed in release 1.1's RTL or layout but not yet signed off there:

- The lane model's hang stays open in release 1.0's RTL; firmware recovers by disabling the stopped lane.
- The core_rst_n pin carries 0.26 pF at the slow corner (no buffer at the pin; 0.2626 pF in release 1.0's
  slow Liberty view); the chip's driver sees that load.

Open in both:

- The Liberty views take each output's earliest clock-to-output from its latest path, so a chip-level hold check
  on the block's outputs is optimistic by 9 to 85 ps (run handoff-n on release 1.0's layout); the integration
  notes give the margin to keep.
- CI ran in 24 minutes at the default THREADS=8 on an otherwise idle machine (run ci-q, release 1.0's RTL
  groups). It now also runs release 1.1's lock, design and bench (`make ci-signoff`), which end in SIGNOFF
  OPEN on bench run lane_hang's listed miss. Release 1.1's coverage and mutants can't be judged while
  lane_hang fails on the RTL (runs so-eco-c and clean-p), so CI keeps release 1.0's, against the ECO's request to replace
  them. The CI of commit eb2bedc, the first with this form, passed in 1,857 s (31 minutes) on the CI machine.
  `make eco-measure` gives the figures beside sign-off, but its coverage build alone took about 110 minutes
  (run measure-q), too long for CI.

`signoff/pending` lists release 1.1's misses that runs so-eco-c and clean-p showed, each with its figure.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage through `signoff` (in the background, with half of THREADS), then release 1.1's bench, and beside them the pointer test, the four-state reset simulation, the flow through placement with its checks, the scan shift simulation, and `signoff --early` on the placed database |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/merbabu_pcc/` |
| `make cts route final gds` | clock trees, routing with the hold ECO, fill, the netlist and SPEF, and the GDS |
| `make handoff RUN=name` | the views (LEF, Liberty per mode and corner, SDC parts), their check, the clock tree, Gray-bus and port timing reports, in `build/merbabu_pcc/handoff/` with a manifest |
| `make doc-reports RUN=name` | the committed summaries in `doc/reports/` from a build's reports |
| `make signoff` | release 1.0 to GDS and release 1.1's ECO, then `signoff run` on both configurations, every group and both modes, and the project's checks, reports, four-state and scan shift simulations (about 70 minutes after the GDS) |
| `make eco` | release 1.1: the patched sources, their synthesis, the routing trial, the register comparison, the patch on release 1.0's database, the final database and GDS, in `build/merbabu_pcc_eco/` |
| `make eco-checks` | four-state, scan shift, floorplan and scan targets, clock tree and Gray-bus reports on release 1.1 |
| `make eco-measure`, `make eco-measure-merge` | release 1.1's coverage and mutants, and mutants drawn in the merge alone, through `signoff` on a copy of the design file whose lane_hang run leaves out release 1.0's firmware watch; no sign-off (about two hours for the first and 13 minutes for the second at ECO_MEASURE_JOBS=4, runs measure-q and measure-merge-q) |
| `make eco-handoff RUN=name` | release 1.1's views and their check and reports in `build/merbabu_pcc_eco/handoff/`, and `eco/compare_abstract.py`: the abstract's outline and pins against release 1.0's, and core_rst_n's capacitance against the other inputs' |
| `make report-clock-tree report-gray-bus` | skew and insertion per domain, and the eight Gray buses, at both corners |
| `make model` | the Murphi models (not in CI; installs `rumur` with `make model-tools`) |
| `make pointer-test` | the pointer code at every depth from 16 to 48 |
| `make four-state` | the RTL in Icarus after reset, with no control output unknown |
| `make check-targets` | the placed design against the floorplan and scan targets |
| `make picture`, `make picture-routed` | the pictures from the placed and the routed database's images |

Tools: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, and the machine's `signoff` command, which is the project's sign-off. `.ci/run` installs the Debian
packages it needs. `build/` holds every output and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `merbabu_pcc.sv` is the top |
| `tb/`, `model/` | the self-checking testbench, the reference model and the Murphi models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one Tcl script per stage, the checks and the reports |
| `signoff/` | the sign-off configurations of release 1.0 and of the ECO, the specification's locked limits and the pending list |
| `eco/` | release 1.1: the patch of the RTL, bench and reference model, and the ECO's scripts |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the pointer code test and the inputs that the checks are seen to fail on |
