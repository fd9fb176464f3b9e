run,commit,lane_depth,stage,core_wns_ns,core_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,util_plan_pct,util_tool_pct,notes
place-d32-a,90ed130,32,place,-0.87,-29.00,,0 (trial groute),,776070,52.0,47.3,first full-size placement; readout peak and lane read paths fail
place-d32-b,fe8cdc7,32,place,-0.07,-0.11,,,,,,,readout beat register and one-hot FIFO read
place-d41-a,0a593da,41,place,-0.31,,,,,828314,53.7,48.9,depth 41 with one tie cell per constant pin
place-d41-b,e2fbe3a,41,place,-0.43,-1.5,,,,778519,52.0,47.4,ties shared; registers.read_data and lane read fail
place-d41-c,09c4677,41,place,-0.065,,,,,782556,52.2,47.5,weight read registered; lane read one-hot; outline 2060 x 1650
place-d41-e,482a891,41,place,-0.064,-2.60 (all groups),-0.51 (ideal clocks),,,782669,51.7,47.1,frozen outline 2070 x 1656; lane read data crossing -0.56 ns against its 5.0 ns bound
route-d41-c,57eaa9b (place-d41-c placement),41,final (GDS),0.189,0.000,0.034,0,0 (router),,52.2,47.5,flow's own report with extracted SPEF; outline 2060 x 1650; no sign-off run yet
route-d41-e,46c1df1 (place-d41-e placement),41,final (GDS),0.072,0.000,-0.003,0,0 (router),,51.7,47.1,frozen outline 2070 x 1656; flow's own report with extracted SPEF; core clock skew 0.640 ns at slow against 0.6; no sign-off run yet
signoff-e,46c1df1 (route-d41-e layout),41,signoff (all groups),-0.218 (func slow),-0.415,-0.819 (shift slow; func 0.015 fast),0,0 (KLayout deck),899046,51.7,50.5 (sign-off utilisation_pct),first whole sign-off run; misses: crossings unlisted; setup func slow; hold and output hold in shift; two pins over capacitance; 166 ports without a buffer; IR drop 0.145% VDD
route-d41-f,6998461 (before the ECO fixes),41,route (stopped),-0.08 (extracted),-0.30,-0.11 (extracted),0,0 (router),,,,clock and scan-clock balancing; repair_timing after read_spef stopped with EST-0104 and no database was written
route-d41-g,6998461 (before the EST-0104 fix),41,final (GDS) from the routed checkpoint,-0.077,-0.252,-0.114,0,0 (router),,,,hold ECO stopped with EST-0104 at its first cell; the checkpoint went to GDS; core skew 0.496 ns and insertion 2.787 ns (slow); lane 0 write pointer spread 1.134 ns
signoff-g,6998461 (route-d41-g layout),41,signoff (stopped in DRC),-0.549 (func slow),-10.03,-0.057 (func slow); -0.252 (shift slow),0,not finished,,,,crossings and capacitance and port buffers pass; misses: setup on sum_clear fanout; SRAM A_DIN hold; shift input hold and reset removal; three BIST pins' slew
route-d41-h,f286370,41,final (GDS),-0.059,-0.272,0.051,0,0 (router),,,,hold ECO: 104 delay cells (144 endpoints under 0.05 ns; 40 left: Gray synchronizer bits and pins without setup room); Gray pointers kept direct; core skew 0.501 ns and insertion 2.844 ns (slow); all Gray buses pass
signoff-h,f286370 (route-d41-h layout),41,signoff (all groups; make signoff halves side by side),-0.496 (func slow),-9.63,0.071 func fast; -0.181 shift slow (removal -0.187),0,0 (KLayout deck),912705,51.7 (placement),50.9 (sign-off utilisation_pct),SIGNOFF FAIL: 27 pass; slack and electrical open; record failed on a stale pending row; IR 0.147%; LVS clean; power 75.7 mW
clean-h,2a3ec70 (clean checkout; THREADS=6),41,signoff (make signoff from a clean checkout),-0.496 (func slow),-9.63,-0.187 (shift slow removal),0,0 (KLayout deck),912705,51.7 (placement),50.9 (sign-off utilisation_pct),SIGNOFF OPEN: 26 pass; slack and electrical open; every figure equal to signoff-h; clock-tree report fails on core insertion 2.844 ns; Gray buses; four-state and scan shift pass
route-d41-i,816b165,41,final (GDS),-0.153 (slow RC),-0.247,0.061,0,0 (router),,,,RC corners in the flow (capacitance x1.12 slow; x0.88 fast); scan_clk port buffer; hold ECO 69 cells for 99 endpoints (30 Gray bits left); core insertion 2.768 ns and skew 0.447 ns (slow)
signoff-i-timing,816b165 (route-d41-i layout),41,signoff (--only timing groups),-0.115 (func slow),-0.115,-0.151 (shift fast),0,,,,,setup 1 endpoint (lane 0 read crossing); shift hold on scan and reset ports and Gray synchronizers; electrical passes
signoff-i,816b165 (route-d41-i layout),41,signoff (all groups; make signoff),-0.115 (func slow),-0.115,-0.151 (shift fast); func 0.084 fast,0,0 (KLayout deck),912070,,50.86 (sign-off utilisation_pct),SIGNOFF OPEN: 28 pass; slack open (setup 1 endpoint; shift hold and removal on tester ports); IR 0.149%; power 75.8 mW; reports run apart: core insertion 2.768 ns fails; Gray buses pass
route-d41-j,6a88e57,41,final (GDS),0.158 (slow RC),0.000,0.061,0,0 (router),,,,ECO per corner and mode: 9 cells sized up and 3 buffers for setup; 114 delay cells (35 on whole Gray pointers); core insertion 2.768 ns and skew 0.449 ns (slow); Gray buses pass (worst 1.843 ns and 0.761 ns slow)
signoff-j-timing,6a88e57 (route-d41-j layout),41,signoff (--only slack electrical antenna),0.299 (func slow),0.000,-0.078 (shift fast),0,,,,,1 endpoint misses hold in shift (scan_in[2] to a pointer synchronizer bit's SCD); electrical and antenna pass
signoff-j,6a88e57 (route-d41-j layout),41,signoff (all groups; make signoff),0.299 (func slow),0.000,-0.078 (shift fast; 1 endpoint); func 0.084 fast,0,0 (KLayout deck),912837,51.7 (placement),50.88 (sign-off utilisation_pct),SIGNOFF OPEN: 28 pass; slack open on 1 endpoint; IR 0.149%; power 75.8 mW; LVS clean; project checks pass but the clock-tree report (core insertion 2.768 ns); four-state and scan shift pass
mutants-a,7e3d084,41,signoff (--only mutants),,,,,,,,,caught 27 of 30 and 17 of 20 (1 equivalent); survivors 11 12 28 92 98 106
bench-a,d31824c,41,signoff (--only lock design bench),,,,,,,,,21 of 21 bench items pass; ppm_skew checked shot by shot; new run lane_hang; words_per_us 125.04
mutants-b,d31824c,41,signoff (--only mutants),,,,,,,,,caught 28 of 30 and 18 of 20 (1 equivalent); survivors 12 28 92 98; 11 and 106 now fail resets_core
bench-c,cb80f75,41,signoff (--only lock design bench),,,,,,,,,21 of 21 bench items pass; resets_core rejoins lanes 2 and 3 on the edge a readout ends; words_per_us 125.04; 5 min 54 s
mutants-c,cb80f75,41,signoff (--only mutants),,,,,,,,,caught 29 of 30 and 18 of 20 (1 equivalent); survivors 12 92 98; 28 now fails resets_core; 8 min 43 s
bench-d,1b8fcc6,41,signoff (--only lock design bench),,,,,,,,,21 of 21 bench items pass; resets_core checks the readout's last beat on the rejoin edge (4454); words_per_us 125.04; 5 min 52 s
gatesim-dev,cf27616 (bench); synthesis netlist sha256 0da82e22 and final database sha256 46d4a789 from an earlier clock tree,41,signoff (--only gatesim),,,,,,,,,started 12:42 UTC; signoff run signoff/merbabu_pcc.toml --only gatesim -j 4 -D build=(a copy of synth.v and final.odb); gatesim 24 of 24 items pass (12 runs on each netlist from three random starts and all ones); ppm_skew checks 4 frames with no error in all 8 simulations; 14 min 4 s
route-d41-k,f4fefe5,41,final (GDS),0.18 (flow's own),0.00,0.05,0,0 (router),,,,repeater every 400 um; clock tree stage latest 2.481 ns; balancing on global routes raised the core's latest from 2.437 to 2.598 ns in four rounds
signoff-k-timing,f4fefe5 (route-d41-k layout),41,signoff (--only slack electrical antenna),0.299 (func slow),0.000,0.071,0,,,,,slack passes (shift hold endpoint of route-d41-j met); fanout fails on 18 clock pins (16 against 8); clock tree report slow: core insertion 2.687 ns and skew 0.794 ns (FAIL skew)
route-d41-l,1b93700,41,route (stopped),,,,,,,,,balancing with a ceiling and sizing; routing stage stopped with EST-0104 after sizing on global routes
route-d41-m,5b6020e,41,route (stopped),,,,,,,,,tree nets split to fanout 8 (36 buffers); early pins beside later subtrees delayed; clock tree stage latest 2.468 ns; routing stage stopped with EST-0104 after sizing on global routes
route-resize-off,ad8e8f9 (route-d41-m clock tree),41,trial (routing stage to repair on global routes),,,,,,,,,balancing without sizing on global routes: latest 2.531 ns (ceiling 2.458 ns); repair_design and repair_timing run through
mutants-d,1b8fcc6,41,signoff (--only mutants),,,,,,,,,caught 29 of 30 and 18 of 20 (1 equivalent); survivors 12 92 98; 28 fails resets_core; 7 min 53 s
dev-rehearsal,f37fd43 (views and reports); final database sha256 46d4a789 of run gatesim-dev,41,handoff (make handoff; check-fails; report-selftest),,,,,,,,,views check 1098 of 1098 pass; port timing views within 1 ps of the flat design after the views stage stopped counting the output load twice (was 13 to 14 ps at slow); Gray buses pass; clock tree report FAIL on the older tree (core skew 0.794 ns slow); 30 files in the hand-off folder; views 5.5 min and reports 6.2 min on 4 threads
ci-k,a7499a1,41,CI (.ci/run on a clean clone; empty HOME; THREADS=4),,,,,,,,,11 passed 0 failed in 1999 s (33 min; bench 19 min) while run clean-k routed with 10 threads on the same 15 cores
clean-k,a7499a1,41,signoff (make signoff SIGNOFF_FLAGS=--record THREADS=10 from a clean checkout; synthesis to GDS rebuilt),0.113 (func slow),0.000,0.064 (shift fast); func 0.075 fast,0,0 (KLayout deck with extra rules),913068,55.9 (routed areas),50.89 (sign-off utilisation_pct),SIGNOFF FAIL: 28 pass; clocks fails on 1 clock pin (150.19 ps at typical against 150); core insertion 2.487 ns and skew 0.504 ns (slow); Gray worst 1.277 and 0.545 ns; IR 0.137%; power 75.6 mW; four-state and scan shift pass; 2 h 27 min
release-k2,813378f (clean-k layout),41,signoff --release on a copy of clean-k's build,0.113 (func slow),0.000,0.064,0,0 (main rules),913068,,50.89,SIGNOFF FAIL: clocks (as clean-k) and record (figures compared with signoff-j's committed record); 39 min
clean-k2,813378f (clean-k layout; copy of its build; no stage rebuilt),41,signoff (make signoff SIGNOFF_FLAGS=--record THREADS=8),0.113 (func slow),0.000,0.064 (shift fast),0,0 (KLayout deck with extra rules),913068,55.9 (routed areas),50.89,SIGNOFF FAIL: clocks only (same item and figures as clean-k); project checks pass
handoff-k2,813378f (clean-k layout),41,make handoff RUN=clean-k2 THREADS=8,,,,,,,,,views check 1098 of 1098 pass; clock tree and Gray-bus reports pass at both corners; port timing: 56 figures within 1 ps; earliest clock-to-output of the views 27 to 78 ps later than flat; 913 s
ci-m,7c4eae0,41,CI (.ci/run on a clean clone; empty HOME; THREADS=4),,,,,,,,,11 passed 0 failed in 2538 s (42 min; bench 24 min) while a 10-thread routing run and the 8-thread hand-off shared the 15 cores
so-dev4,9ff0b54 (working build dev4: clean-k's placement, same stamp; clock tree stage onward rebuilt),41,signoff (--only clocks slack electrical on a working build),0.211 (worst setup),,0.068,,,,,,clocks 26 of 26 items pass apart from the stale pending row: clock slew 146.81 ps at typical (was 150.19); slack and electrical pass; clock tree report slow: core insertion 2.433 ns and skew 0.470 ns; Gray buses pass; working build only (final stage rerun after a stop)
ci-n,4a9c829,41,CI (.ci/run on a clean clone; empty HOME; THREADS=4),,,,,,,,,11 passed 0 failed in 2028 s (34 min; ci-signoff 23 min) while run clean-n routed with 10 threads on the same 15 cores
ci-p,79f1d01,41,CI (.ci/run on a clean clone; empty HOME; THREADS=4: 2 jobs for ci-signoff beside 2 threads for the flow),,,,,,,,,11 passed 0 failed in 1646 s (27 min; ci-signoff 27 min in the background; flow and placed checks 25 min) while run clean-n's sign-off used 10 threads on the same 15 cores
clean-n,4a9c829,41,signoff (make signoff SIGNOFF_FLAGS=--record THREADS=10 from a clean checkout; synthesis to GDS rebuilt),0.211 (func slow),0.000,0.068 (func and shift fast),0,0 (KLayout deck with extra rules),910058,55.8 (routed areas); 51.7 placed,50.80 (sign-off utilisation_pct),SIGNOFF PASS: 29 passed; clock slew 146.81 ps; core insertion 2.433 ns and skew 0.470 ns (slow); Gray worst 1.103 and 0.413 ns; IR 0.137%; power 75.4 mW; four-state and scan shift pass; flow 77 min; sign-off 78 min; make ended after 2 h 35 min
handoff-n,4a9c829 (clean-n layout),41,make handoff RUN=clean-n THREADS=4,,,,,,,,,views check 1098 of 1098 pass; clock tree and Gray-bus reports pass at both corners; port timing: 56 figures within 1 ps; earliest clock-to-output of the views 9 to 85 ps later than flat; core_rst_n 0.26 pF; 869 s beside the release run
release-n,4a9c829 (clean-n build; runs/signoff.csv as recorded by clean-n),41,signoff --release -j 8 on clean-n's build,0.211 (func slow),0.000,0.068,0,0 (main rules; extra rules left out by the release for over 10000 cells),910058,,50.80,SIGNOFF PASS: 30 passed (record 16 of 16); every figure equal to clean-n's; 34 min
ci-q,a068cd0,41,CI (.ci/run on a clean clone; empty HOME; default THREADS=8: 4 jobs for ci-signoff beside 4 threads for the flow),,,,,,,,,11 passed 0 failed in 1465 s (24 min; ci-signoff 24 min; flow and placed checks 18 min) with nothing else running
eco-trial-a,5a06675 (release 1.0 database rebuilt at THREADS=10),41,ECO routing trial (two nets rerouted on the released database in a session of its own),,,,,0,,,,no DRT-1010; detailed route 13 then 0 violations in 4 min 23 s
eco-a,f432aeb,41,ECO patch stage,,,,,,,,,stopped by its own check: FLW-0907 10 start cells moved (release 1.0's hold_eco_* cells unlocked by name)
eco-b,f432aeb + sound proofs,41,ECO to GDS,-0.775 (flow final report),-124.5,0.045,,0,,,,added 472 removed 14 resized 4 moved 0; reused nets overloaded on the lanes' pop paths
eco-c,5a1c18a,41,ECO to GDS,-0.383 (flow final report),-25.0,0.042,,0,915902,56.0 (routed),,added 583 removed 14 resized 2 moved 0 nets rerouted 861; 113 isolation buffers
so-eco-c,5a1c18a (eco-c's database),41,signoff on the ECO configuration,-0.170 (func slow),-3.226,,,,,,,equiv PASS; LVS routing antenna power PASS; fails setup fanout (29 pins) frozen placement (1 resized cell moved) bench lane_hang (1.0 firmware watch)
eco-d,9a66575,41,ECO patch stage,,,,,0,,,,reached its last report (added 711 removed 14 resized 5 moved 0) then stopped: stage script edited during the run; no database
eco-e,4270963,41,ECO to GDS,0.153 (flow final report),0.000,0.048,,0,,56.0 (routed),,added 689 removed 14 resized 0 moved 0 nets rerouted 984; 17 taps at buffered copies; 210 isolation buffers; a dead copy of the core clock mux left on the clock ports
so-eco-e,4270963 (eco-e's database),41,signoff on the ECO configuration (stopped at 55 min),0.198 (func slow),0,-0.035 (shift fast),,,,,,setup frozen fanout equiv LVS routing pass; hold shift fast -0.035 ns from the clock mux copy; DRC bench gatesim coverage mutants IR power not run
handoff-eco-e,29315fb (eco-e's database),41,hand-off views of the ECO,,,,,,,,,views check and reports pass; abstract outline and 194 pins equal to 1.0; core_rst_n 5.00 fF slow (1.0 262.60)
clean-p,09f1bac (clean checkout),41,make signoff SIGNOFF_FLAGS=--record THREADS=10: release 1.0 and release 1.1,0.199 (1.1 func slow),0,0.068 (1.1 func fast),,0,916648,56.0 (routed),51.0,1.0 SIGNOFF PASS (lock N/A); 1.1 SIGNOFF OPEN: bench gatesim coverage mutants on lane_hang's listed miss; frozen equiv slack pass; added 664 removed 14 resized 0 moved 0 rerouted 1212
handoff-eco-p,09f1bac (clean-p's database),41,hand-off views of the ECO,,,,,,,,,views check 1098 results and reports pass; abstract outline and 194 pins equal to 1.0; core_rst_n 5.00 fF slow (1.0 262.60)
eco-q,88d2ac0,41,make gds THREADS=10 then make eco THREADS=10 on a new machine,,,,,,,,,patch report equals clean-p's: added 666 removed 14 resized 0 moved 0 nets routed again 951; swept cells carry the names [frozen] lists
measure-q,88d2ac0 (eco-q's sources),41,make eco-measure ECO_MEASURE_JOBS=4: coverage and mutants with lane_hang's firmware watch left out (no sign-off),,,,,,,,,lines 99.02% branches 97.80%; mutants 29 of 30 and 18 of 20 (survivors 12 92 98); none drawn in the stall timer; 117 minutes
measure-merge-q,58d9fa5,41,make eco-measure-merge ECO_MEASURE_JOBS=4: mutants drawn in the merge alone (no sign-off),,,,,,,,,23 of 30 (bar 26) and 15 of 20; survivors 8 and 11 in the stall timer's evidence compare and ten in release 1.0's merge logic; 13 minutes
measure-merge-r,d258680 (sources patched outside the build folder),41,the merge measure with lane_hang's test-mode part on lanes 2 and 3 (no sign-off),,,,,,,,,24 of 30 and 15 of 20; survivor 8 caught by lane_hang; 12 minutes
release-eco-q,58d9fa5 (eco-q's databases),41,signoff --release -j 10 on the ECO configuration,0.199 (func slow),0.000,0.068 (func fast),,0,,,,SIGNOFF FAIL: 27 passed; bench gatesim coverage mutants fail on lane_hang's listed miss; frozen 7/7 equiv 6/6 slack 42/42 record 16/16 with clean-p's figures; 134 minutes
bench-eco-r,d258680,41,signoff --only lock design bench -j 8 on the ECO configuration,,,,,,,,,lock and design pass; bench OPEN 20 of 21: lane_hang fails only on release 1.0 firmware watch (listed miss); 13 minutes
r12-trial,647acb8 (release 1.0 RTL) with the lane inputs timed at the pin,41,cts; stopped in detailed routing,,,+0.29 (lane0_data[0] slow at cts),,,,,,trial of the pin-referenced lane budgets: hold repair met every lane input at the clock tree stage (fast +0.62); stopped once the mended RTL was ready
so-rtl-a,a0c07c7 (working tree of the same content),41,signoff --only lock design bench coverage mutants -j 4,,,,,,,,,bench 21 of 21; lines 99.45% branches 98.06%; mutants 29 of 30 and 18 of 20 (survivors 12 92 99); 23 minutes beside the layout run
r12-a,a0c07c7 (working tree of the same content),41,gds (make gds THREADS=8 from synthesis),,,,0,0 router,898511,51.7 (placement),,release 1.2 layout in 63 minutes; routing hold ECO 32 delay cells; setup ECO none
so-r12-a,a0c07c7 (r12-a layout),41,signoff (make signoff SIGNOFF_FLAGS=--record; 8 threads),0.280 (func slow),0.000,0.079 (func fast),0,0 (KLayout deck with extra rules),898511,55.4 (routed areas); 51.7 placement,50.46,SIGNOFF PASS merbabu_pcc: 29 passed; lane0_data[10] hold +0.187 at slow from the pin; ring-resets four-state scan-shift check-targets and reports pass; 82 minutes
handoff-r12,a0c07c7 (r12-a layout),41,make handoff RUN=handoff-r12 THREADS=8,,,,,,,,,views check 1098 of 1098 pass; clock tree and Gray-bus reports pass at both corners; port timing: 56 figures within 1 ps; earliest clock-to-output of the views 24 to 72 ps late; core_rst_n 0.20 pF and test_mode 0.20 pF slow
release-r12,a0c07c7 (r12-a build; runs/signoff.csv as recorded by so-r12-a),41,signoff --release -j 4 on r12-a's build,0.280 (func slow),0.000,0.079 (func fast),0,0 (main rules; extra rules left out by the release for over 10000 cells),898511,,50.46,SIGNOFF PASS merbabu_pcc: 30 passed; record 16 of 16 equal to so-r12-a; 85 minutes beside run clean-r
clean-r,d61dd1a,41,signoff (make signoff SIGNOFF_FLAGS=--record from a clean checkout; empty HOME; 8 threads; synthesis to GDS rebuilt),0.280 (func slow),0.000,0.079 (func fast),0,0 (KLayout deck with extra rules),898511,55.4 (routed areas); 51.7 placement,50.46,SIGNOFF PASS merbabu_pcc: 28 passed (lock N/A in the clone); synth.v final.v final.def byte-identical to r12-a; figures equal to so-r12-a; gds 71 minutes
ci-s,a96a3bf,41,CI (.ci/run on a clean clone; empty HOME; default THREADS=8: 10 jobs for ci-signoff on 15 cores beside 4 threads for the flow),,,,,,,,,13 passed 0 failed in 795 s (13 min; ci-signoff bench 542 s, mutants 706 s, coverage 793 s) with nothing else running
