# Merbabu-PCC

Merbabu-PCC is the photon-count code correlator of a coded-emission SPAD lidar SoC. Four receiver lanes
deliver photon timestamps on their own recovered clocks. The block buffers and deskews the lanes, expands every
photon into eight lag updates with its shot's code, accumulates weighted histograms in eight SRAM banks, and
after each frame streams every channel's histogram and peak over a 64-bit AXI4-Stream port. It is one flat
level, `merbabu_pcc`, in IHP SG13G2, with nine SRAM macros, a 133.3 MHz core clock, four lane clocks and a
register ring clock.

![Routed design: banks 0 to 3 north and 4 to 7 south, the PLL keep-out on the west edge, the code table in the spine](doc/images/routed.png)

The picture is the routed block of run r12-a (`make gds`, then `make picture-routed`); the placed design is in
`doc/images/placement.png`.

**Release 1.2** is release 1.0's RTL with four mends, laid out afresh from synthesis to GDS. It is signed
off: `make signoff SIGNOFF_FLAGS=--record` on the layout of run r12-a ended in `SIGNOFF PASS merbabu_pcc: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record`, in both modes at every corner, with every project check, report and simulation passing (run so-r12-a,
`runs/release_1_2.rst`).

| release | commit | what it is | sign-off |
|---|---|---|---|
| 1.0 | 4a9c829 | the frozen RTL (LANE_DEPTH 41) from synthesis to GDS | run clean-n: SIGNOFF PASS, 29 passed; run release-n (`--release`): SIGNOFF PASS, 30 passed |
| 1.1 | not released | the stall timer and the core reset buffer, as an ECO on 1.0's routed database; `eco/` runs at commit 647acb8 and is outside the build and CI | not signed off: run clean-p ended in SIGNOFF OPEN and run release-eco-q (`--release`) in SIGNOFF FAIL, on bench run lane_hang's listed miss (section Release 1.1) |
| 1.2 | a0c07c7 (sources) | 1.0's RTL with the mends below, `make gds` at the default eight threads | run so-r12-a: SIGNOFF PASS, 29 passed; run release-r12 (`--release`): SIGNOFF PASS, 30 passed; run clean-r (`make signoff` from a clean checkout): the same layout byte for byte, SIGNOFF PASS, 28 passed (lock N/A), figures equal |

The tag `v1.0` is not in the repository; releases are named by commit.

## Release 1.2

| fault in release 1.0 | mend | test that failed before it (run records in `runs/release_1_2.rst`) |
|---|---|---|
| A lane that held its start-up marker through START with a full buffer delivered words of an earlier frame in the first frame, with bit 48 clear | the lane's drop count runs through START, drops in START count for the frame flags, and the START join loads the first frame's overrun flags (specification, sections START and Flags) | bench run overflow: 9 errors before, pass after |
| Rule 2 left the lanes with another frame number without popping, so a marker equal to the new next_frame was held and the lanes in the merge were removed | the leaving lanes pop and discard their marker (specification, section RUN) | bench run marker_faults, both forms: 1,843 errors before, pass after |
| A core or ring reset in the capture window of a ring edge could send a read header with bit 6 and its filler bytes, or apply a write with a mixed top byte | the header's bit 6 is the only register that samples the acknowledge, the payload loads under a reset-free position register set a cycle ahead, and the core keeps its read data through a core reset (specification, section Register handshake under reset) | `make ring-resets`: 18 of 54 runs failed before, 23 pass after |
| The lane data inputs were timed from the lane tree's mean arrival, so their hold was checked about 1.47 ns optimistic | every lane data bit is timed from its `lane_clkN` pin (locked limits, `against = "pin"`), and the flow repairs hold there | sign-off timing: worst lane input hold +0.187 ns at the slow corner (`lane0_data[10]`, from the pin), every bit met at both corners |

The lane buffer word crossing in `signoff/merbabu_pcc.toml` now gives the reason of the functional constraints,
and the reset rows describe the ring node's handling. The sign-off command does not judge reset-domain crossings
(`signoff help logic`), so `make ring-resets` stands in for them, in CI and in `make signoff`.

Release 1.1's stall timer and core reset buffer are not part of release 1.2. The merge hang of case M4 and the
unbuffered `core_rst_n` pin are therefore as in release 1.0 (section Status).

## Release 1.1

Release 1.1 is an ECO on release 1.0's routed database for two defects of release 1.0: the merge hang of case
M4, which a stall timer ends (specification, section Stall timer), and the 0.26 pF that `core_rst_n` puts on
the chip's driver, which a `sg13g2_buf_4` at the pin removes (design review, section Release 1.1). Its patch of
the RTL, bench and reference model, its scripts and its two sign-off configurations (`eco/`,
`signoff/merbabu_pcc_eco.toml`, `signoff/merbabu_pcc_eco_merge.toml`) stay in the tree, outside the build and
CI. They run at commit 647acb8, where the RTL is release 1.0's, with `make signoff THREADS=10` there, since
the configuration's `[frozen]` exceptions name cells of release 1.0 built at ten threads. Release 1.2's
mends are not in its patch.

Release 1.1 is not signed off. Run clean-p, a clean checkout of commit 09f1bac, ended in `SIGNOFF OPEN
merbabu_pcc_eco: 25 passed`, and run release-eco-q (`--release`, on a rebuild of the same databases) in
`SIGNOFF FAIL`, 27 passed, with bench, gatesim, coverage and mutants failing on bench run lane_hang. Frozen,
equiv, slack, LVS, DRC and every recorded figure passed (`runs/eco_route.rst`). The miss: firmware that keeps
release 1.0's watch on FRAME disables the lane that still sends after a recovery that leaves one lane, because
the frame of the stop and the frame that the waiting lane discards before its marker are lost before any
evidence exists, so FRAME has not moved for two frame periods when that lane is first alone (design review, case
E3). The integration notes tell firmware to drop the watch or to act only with no flag in STATUS. Silence never
starts the stall timer. A readout stall starts it only when the stall has made the lanes in the merge drop a
frame marker, and the frame that such a restart does not read out would have been flagged on every channel.

## Targets of release 1.2

Figures are from run so-r12-a unless a row says otherwise: `make signoff SIGNOFF_FLAGS=--record` at the default
eight threads on the layout of run r12-a, which `make gds` built from synthesis from the sources of commit
a0c07c7 (later commits change documents and records only), in 63 minutes, and which sign-off took 82 minutes to
judge (`runs/release_1_2.rst`).

| target (specification) | measured | run |
|---|---|---|
| core_clk 7.5 ns, setup at the slow corner (1.08 V, 125 C, 5% OCV, 0.2 ns uncertainty, max RC) | +0.280 ns, TNS 0 (typical +2.166 ns, fast +3.050 ns) | so-r12-a |
| hold at the slow, typical and fast corners, both modes | functional +0.187, +0.146, +0.079 ns; shift +0.238, +0.149, +0.089 ns (slow, typical, fast); removal and recovery pass | so-r12-a |
| lane inputs 1.0 to 12.0 ns after the recovered clock's edge, at the pin | every lane data bit timed from its `lane_clkN` pin: worst hold +0.187 ns at the slow corner (`lane0_data[10]`, the worst functional hold there), +0.59 ns at the fast corner in the flow's own timing of the final database | so-r12-a, r12-a |
| crossings bounded at 5.0 ns | met in both modes at every corner | so-r12-a |
| throughput: 125.0 words/us (FIGURE words_per_us) | 125.04 | bench run workload in so-r12-a |
| no lost or reordered words at +/-300 ppm and LANE_DEPTH-8 words of skew | passes on the RTL and on the synthesized and final netlists | bench run ppm_skew, gatesim in so-r12-a |
| about 31,000 cells, LANE_DEPTH 16 to 48 | 31,183 logic cells (46,299 with buffers and ties) at LANE_DEPTH 41 | so-r12-a |
| utilization 52% (cells and macros over the core less the keep-out) | 51.7% at placement, 55.4% after routing (the clock trees, repair and hold ECO add cells); sign-off's figure over the whole core: 50.5% | `make check-targets` and so-r12-a |
| outline 1.25:1, fixed at RTL freeze | 2070 x 1656 um (3.428 mm2, the locked die_area_um2 goal), keep-out 552 x 552 um | so-r12-a |
| 13 scan chains, none crossing a domain | 13 chains, 8,330 flops; scan shift passes through every chain | `make check-targets`, `make scan-shift` in so-r12-a |
| clock skew 0.6 ns core, 0.5 ns lanes and ring | slow corner (max RC): core 0.354 ns, lanes at most 0.149 ns, ring 0.220 ns | `make report-clock-tree` in so-r12-a |
| clock insertion delay at most 2.7 ns | core 2.260 ns at the slow corner, lanes at most 1.704 ns, ring 1.297 ns | `make report-clock-tree` in so-r12-a |
| clock slew 150 ps at the clock pins | 109.52 ps at the typical corner, the worst of 8,330 pins in both modes | so-r12-a |
| Gray buses: launch to first synchronizer at most 5.0 ns, spread at most 1.0 ns | all eight pass: worst 0.836 ns and 0.321 ns at the slow corner, 0.327 ns and 0.118 ns at the fast corner | `make report-gray-bus` in so-r12-a |
| static IR drop 3% per rail | VDD 0.159% (1.91 mV), VSS 0.123% (1.47 mV), over the block's TopMetal2 supply pins; power 73.3 mW (typical, bench run workload) | so-r12-a |
| DRC and LVS clean, GDS inside the outline | the kit's DRC deck with its extra rules: 0 violations (SRAMs are the kit's black boxes, density not checked); LVS clean | so-r12-a |
| global route overflow, router and antenna violations | 0 overflow, 0 router violations, antenna passes | r12-a, so-r12-a |
| bench, coverage (90% lines and branches) and mutants | 21 of 21 bench items; lines 99.4%, branches 98.1%; mutants 29 of 30 and 18 of 20 caught | so-r12-a |
| register handshake under a lone core or ring reset | `make ring-resets` and its selftest pass | so-r12-a |
| no control output unknown after reset (four-state, Icarus) | passes | `make four-state` in so-r12-a |
| Murphi models | both passed on release 1.0's rules; not run for release 1.2, and the lane model keeps the START drop rule of release 1.0 | `make model`, e4341cf |

## Status

The RTL of release 1.2 is release 1.0's (frozen at commit 482a891, LANE_DEPTH 41) with the mends of section
Release 1.2; a later RTL change needs a reason from a report, a review or a failing test. The flow takes it to
GDS at the frozen outline: clock trees with a repeater every 400 um, split to the fanout limit and balanced
from each clock mux, scan_clk balanced in front of the lane and ring muxes, global and detailed routing,
antenna repair, a timing ECO on the extracted routed design, fill, and the GDS. The hand-off views (`make
handoff`) are built from the final database. The flow times the slow corner with maximum and the fast corner
with minimum RC, as sign-off does (capacitance 1.12 and 0.88 times the nominal extraction).

Open in release 1.2:

- The merge hang of case M4: a lane whose reset ends just after the expected frame marker has passed, followed
  by the only lane in the merge stopping, leaves the merge waiting. Firmware recovers by disabling the stopped
  lane (integration notes, section Recovering a stopped merge), as in release 1.0. Release 1.1's stall timer,
  which ends it in hardware, is not part of release 1.2.
- `core_rst_n` drives a long net inside the block with no buffer at its pin, so the chip's driver sees 0.20 pF
  in release 1.2's slow Liberty view (run handoff-r12; 0.26 pF in release 1.0's). The static `test_mode` pin
  also reads 0.20 pF.
- The sign-off command does not judge reset-domain crossings. `make ring-resets` covers the ring node's,
  which release 1.2 mends; no such check covers the lane units or the core.
- The Liberty views take each output's earliest clock-to-output from its latest path, so a chip-level hold check
  on the block's outputs is optimistic by 24 to 72 ps (run handoff-r12 on release 1.2's layout); the integration notes give the margin to keep.
- Four weaknesses found while reading release 1.2's mends are listed in the design review (section Known
  weaknesses), among them a drop in the last cycles of START that also sets STATUS.overrun.

- CI now runs the sign-off command's lock, design, bench, coverage and mutants on release 1.2's RTL, beside
  the flow through placement and the project's checks. Run ci-s (`.ci/run` on a clean clone of commit a96a3bf,
  empty HOME, 15 cores, nothing else running) passed 13 of 13 steps in 795 s, with the five groups at 10 jobs
  beside the flow at 4 threads.

`signoff/pending` is empty: run so-r12-a ended in SIGNOFF PASS.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff` (in the background, on the cores that the flow's half of THREADS leaves, less one), and beside them the pointer test, the four-state reset simulation, the ring node reset check, the flow through placement with its checks, the scan shift simulation, and `signoff --early` on the placed database |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/merbabu_pcc/` |
| `make cts route final gds` | clock trees, routing with the hold ECO, fill, the netlist and SPEF, and the GDS |
| `make handoff RUN=name` | the views (LEF, Liberty per mode and corner, SDC parts), their check, the clock tree, Gray-bus and port timing reports, in `build/merbabu_pcc/handoff/` with a manifest |
| `make doc-reports RUN=name` | the committed summaries in `doc/reports/` from a build's reports |
| `make signoff` | the design to GDS, then `signoff run` on every group and both modes, beside the project's checks, reports, four-state, ring node and scan shift simulations |
| `make report-clock-tree report-gray-bus` | skew and insertion per domain, and the eight Gray buses, at both corners |
| `make model` | the Murphi models (not in CI; installs `rumur` with `make model-tools`) |
| `make pointer-test` | the pointer code at every depth from 16 to 48 |
| `make four-state` | the RTL in Icarus after reset, with no control output unknown |
| `make ring-resets` | the ring node and register file in Icarus, with each value that a core or ring reset in a capture window can leave forced in turn |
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
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list; release 1.1's two configurations, which run at commit 647acb8 |
| `eco/` | release 1.1: the patch of the RTL, bench and reference model, and the ECO's scripts, outside the build and CI (they run at commit 647acb8) |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the pointer code test, the four-state, ring node and scan shift simulations, and the inputs that the checks are seen to fail on |
