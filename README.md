# Merbabu-PCC

Merbabu-PCC is the photon-count code correlator of a coded-emission SPAD lidar SoC. Four receiver lanes
deliver photon timestamps on their own recovered clocks. The block buffers and deskews the lanes, expands every
photon into eight lag updates with its shot's code, accumulates weighted histograms in eight SRAM banks, and
after each frame streams every channel's histogram and peak over a 64-bit AXI4-Stream port. It is one flat
level, `merbabu_pcc`, in IHP SG13G2, with nine SRAM macros, a 133.3 MHz core clock, four lane clocks and a
register ring clock.

![Routed design: banks 0 to 3 north and 4 to 7 south, the PLL keep-out on the west edge, the code table in the spine](doc/images/routed.png)

The picture is the routed block of run route-d41-j (`make gds`, then `make picture-routed`); the placed design
is in `doc/images/placement.png`.

**The design is not signed off.** The RTL is frozen and routed to GDS at the frozen outline. `make signoff` has
run to a verdict from a clean checkout (run clean-h, commit 2a3ec70) and on the current flow (run signoff-j,
commit 6a88e57). One endpoint misses hold in the scan shift mode, and the core clock tree's insertion delay
misses its 2.7 ns limit; `signoff/pending` lists both with their figures.

## Targets

Figures are from the runs named, on the commit given; `runs/` has the records. Setup figures at placement
use placement parasitics and ideal clocks, so they are not sign-off figures.

| target (specification) | measured | run, commit |
|---|---|---|
| core_clk 7.5 ns, setup at the slow corner (1.08 V, 125 C, 5% OCV, 0.2 ns uncertainty, max RC) | +0.299 ns, TNS 0 (typical +2.31 ns, fast +3.05 ns); was -0.496 ns on signoff-h and clean-h | signoff-j on route-d41-j, 6a88e57 |
| hold at the slow, typical and fast corners, both modes | functional mode passes at all three corners (worst +0.084 ns, fast); shift misses on 1 of 16,886 endpoints: -0.078 ns fast, -0.054 ns typical, -0.001 ns slow; removal passes | signoff-j on route-d41-j, 6a88e57 |
| crossings bounded at 5.0 ns | met: the lane read data crossing, -0.56 ns at placement, meets its bound after the clock tree stage | signoff-e; signoff-j |
| throughput: 125.0 words/us (FIGURE words_per_us) | 125.04 | bench run workload in signoff-j |
| no lost or reordered words at +/-300 ppm and LANE_DEPTH-8 words of skew | passes | bench run ppm_skew in signoff-j |
| about 31,000 cells, LANE_DEPTH 16 to 48 | 31,183 logic cells (46,280 with buffers and ties) at LANE_DEPTH 41 | synthesis of place-d41-e |
| utilization 52% (cells and macros over the core less the keep-out) | 51.7% at placement (sign-off tool's figure over the whole core after routing: 50.9%) | place-d41-e, 482a891; signoff-j |
| outline 1.25:1, fixed at RTL freeze | 2070 x 1656 um (3.428 mm2), keep-out 552 x 552 um | place-d41-e, 482a891 |
| 13 scan chains, none crossing a domain | 13 chains, 8,326 flops, core chains 642 to 643, lanes 714, ring 328 | place-d41-e, `make check-targets` |
| clock skew 0.6 ns core, 0.5 ns lanes and ring | slow corner (max RC): core 0.449 ns, lanes at most 0.136 ns, ring 0.271 ns; fast: core 0.288 ns | route-d41-j, `make report-clock-tree` in signoff-j |
| clock insertion delay at most 2.7 ns | core 2.768 ns at the slow corner (misses), 1.298 ns fast; lanes at most 1.645 ns, ring 1.315 ns | route-d41-j, `make report-clock-tree` in signoff-j |
| Gray buses: launch to first synchronizer at most 5.0 ns, spread at most 1.0 ns | all eight pass: worst 1.843 ns and 0.761 ns (slow), 0.688 ns and 0.242 ns (fast) | route-d41-j, `make report-gray-bus` in signoff-j |
| static IR drop 3% per rail | 0.149%, static, over the block's TopMetal2 supply pins; power 75.8 mW | signoff-j |
| DRC and LVS clean, GDS inside the outline | GDS written with 0 errors; the kit's DRC deck: 0 violations (SRAMs are the kit's black boxes, density not checked); LVS clean | signoff-j |
| global route overflow, router and antenna violations | 0 overflow (Metal2 51.5%, Metal3 47.2%), 0 router violations, antenna passes at sign-off | route-d41-j, signoff-j |
| bench, coverage (90% lines and branches) and mutants | pass: 20 of 20 bench items, coverage (lines 99.0%, branches 97.5%) and mutants pass | signoff-j |
| Murphi models | both pass; each seeded fault is caught | `make model`, e4341cf |
| no control output unknown after reset (four-state, Icarus) | passes, 1,268 samples | `make signoff`, signoff-j and clean-h |
| scan shift through every chain | passes: all 13 chains deliver the pattern at their reported lengths | `make signoff` on route-d41-j's final netlist (signoff-j) and on clean-h's |


## Status

The RTL is frozen at commit 482a891 (LANE_DEPTH 41); a later RTL change needs a reason from a report, a
review or a failing test. The flow takes it to GDS at the frozen outline: clock trees balanced from each clock
mux, scan_clk balanced in front of the lane and ring muxes, global and detailed routing, antenna repair, a timing
ECO on the extracted routed design, fill, the hand-off views and the GDS. The flow times the slow corner with
maximum and the fast corner with minimum RC, as sign-off does (capacitance 1.12 and 0.88 times the nominal
extraction).

`make signoff SIGNOFF_FLAGS=--record` ran from a clean checkout of commit 2a3ec70 (run clean-h, THREADS=6): it
rebuilt the design from synthesis to GDS and gave SIGNOFF OPEN, with slack and electrical open, every figure
equal to the working checkout's run signoff-h, and the clock-tree report failing on the core's insertion delay.
The flow has changed since, and the current flow's runs were made in the working checkout, every stage rebuilt
from the changed one onward: route-d41-i (commit 816b165) and route-d41-j (commit 6a88e57), signed off as runs
signoff-i and signoff-j (see `runs/route_closure.rst`).

Open, in the order they block sign-off:

- Hold in shift on one endpoint (run signoff-j): scan_in[2] into the scan input of lane 2's write
  pointer synchronizer bit 5, -0.078 ns at the fast corner. The routed ECO took that pin for the pointer's D
  input and gave it no delay cell; `flow/hold_eco.tcl` now matches only D inputs as pointer bits, which has not
  been run yet.
- The core clock tree's insertion delay is above 2.7 ns at the slow corner (2.768 ns on route-d41-i, with
  maximum RC); its skew meets 0.6 ns.
- The Murphi lane model leaves one hang open: a lane whose reset handshake ends just after the expected frame
  marker passed, followed by the only lane in the merge stopping. Firmware recovers by disabling the lane.
- Six mutation survivors have no consequence at the ports that the specification pins down (in the merge's
  timer and round-robin, one reset-less register in the expansion, the core reset synchronizer's test-mode
  bypass); they are listed in `doc/design_review.rst`.

`signoff/pending` lists every item that the sign-off command finds open, with its figure, and the project's own
clock-tree miss.


## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage through `signoff`, the pointer test, the four-state reset simulation, the flow through placement with its checks, the scan shift simulation, and `signoff --early` on the placed database |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/merbabu_pcc/` |
| `make cts route final gds` | clock trees, routing with the hold ECO, fill, views and the GDS |
| `make signoff` | the design to GDS, then `signoff run` on every group and both modes, and the project's checks, reports, four-state and scan shift simulations (about 70 minutes after the GDS) |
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
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the pointer code test and the inputs that the checks are seen to fail on |
