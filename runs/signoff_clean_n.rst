Clean-checkout sign-off, release run and hand-off of release 1.0
================================================================

Run clean-n cloned commit 4a9c829 into an empty folder, linked ``build/`` to a new, empty folder
and ran ``make signoff SIGNOFF_FLAGS=--record THREADS=10``. The flow rebuilt the design from synthesis to GDS in
77 minutes (17:33:10 to 18:50:00 UTC), the sign-off command took 78 minutes (its DRC with the kit's extra rules
72 of them), and the project's checks, reports and simulations 4 minutes more (make ended 20:08:27, exit 0).
CI runs ci-n and ci-p shared the machine's 15 cores with it for the first 70 minutes.

Commit 4a9c829 adds to clean-k's commit the clock tree change of 9ff0b54 (a buf_8 for early pins beside later
subtrees, the tree builder's dummy loads left off their net), a final stage that names its database only once its
SPEF and reports are written, and an empty pending list. A working build of 9ff0b54 (run so-dev4, from clean-k's
placement) had shown the clock slew at 146.81 ps before the clean run; clean-n reproduced its figures exactly.

Verdicts
--------

.. code-block:: text

   clean-n, make signoff (commit 4a9c829):
   PASS  clocks       25 of 25 items passed, 1221 s
   PASS  slack        42 of 42 items passed, 693 s
   PASS  drc          3 of 3 items passed, 4342 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS merbabu_pcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS placed design: constraints cover every endpoint, 9 macros legal, supplies connected
   targets: every floorplan and scan target is met (build/merbabu_pcc/targets.rpt)
   clock trees: PASS at the slow and at the fast corner
   Gray pointer buses: PASS at the slow and at the fast corner
   FOUR-STATE PASS: 1268 samples from 400.0 ns to 4400.0 ns, control outputs known, nothing sent
   SCAN-SHIFT PASS: 13 chains
   make exit 0

The release bars then ran on clean-n's build in the same checkout, whose runs/signoff.csv was the one that
``--record`` had just written and that commit 5fddcea committed unchanged: ``signoff run
signoff/merbabu_pcc.toml --release -j 8 --out build/release`` (20:10:03 to 20:44:14 UTC, 34 minutes, beside the
hand-off run):

.. code-block:: text

   release (clean-n's build, --release):
   PASS  drc          3 of 3 items passed, 1712 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS merbabu_pcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of the release run equals clean-n's (101 figures; only the RTL simulation time differs). The release
left out the kit's extra DRC rules, as it does for a design of over 10,000 cells; clean-n's ``make signoff`` ran
them with 0 violations. Release 1.0 is commit 4a9c829, tagged ``v1.0``. The commits after it change records,
documents and the CI target only, no input of any flow stage.

Figures
-------

.. code-block:: text

   setup_slack_func_slow_1p08V_125C_ns   0.211     hold_slack_func_slow_1p08V_125C_ns   0.187
   setup_slack_func_typ_1p20V_25C_ns     2.111     hold_slack_func_typ_1p20V_25C_ns     0.119
   setup_slack_func_fast_1p32V_m40C_ns   3.009     hold_slack_func_fast_1p32V_m40C_ns   0.068
   setup_slack_shift_slow_1p08V_125C_ns 31.197     hold_slack_shift_slow_1p08V_125C_ns  0.187
   setup_slack_shift_typ_1p20V_25C_ns   34.435     hold_slack_shift_typ_1p20V_25C_ns    0.119
   setup_slack_shift_fast_1p32V_m40C_ns 36.262     hold_slack_shift_fast_1p32V_m40C_ns  0.068
   power_mw 75.41 (typical, bench run workload)     ir_drop_pct 0.137 (VDD), 0.130 (VSS)
   cell_area_um2 910058   macro_area_um2 819622   utilisation_pct 50.80   die_area_um2 3427920
   clock_slew_ps 146.81   drc_violations 0   router_violations 0
   lines 98.99%   branches 97.75%   mutants 29/30, control 18/20

   clock tree report, slow corner (maximum RC): core insertion 2.433 ns, skew 0.470 ns; lanes at most 1.683 ns
   and 0.153 ns; ring 1.301 ns and 0.119 ns. Fast corner: core 1.068 ns and 0.221 ns.
   Gray buses: worst delay 1.103 ns and spread 0.413 ns at the slow corner, 0.402 and 0.123 ns at the fast corner.

Against clean-k, setup at the slow corner rose from +0.113 to +0.211 ns and the worst hold moved from +0.064 ns
(shift, fast) to +0.068 ns; the clock slew item, clean-k's only miss, passes.

Hand-off
--------

``make handoff RUN=clean-n THREADS=4`` ran in clean-n's checkout after its sign-off (run handoff-n, 869 s, beside
the release run). Every step passed (``Steps: check-views pass, report-clock-tree pass, report-gray-bus pass,
report-port-timing pass``): the views check 1098 of 1098 results, both reports at both corners, and the port
timing comparison, where the 56 figures of setup, hold and latest clock-to-output agree with the flat design to
within 1 ps. The views' earliest clock-to-output is 9 to 85 ps later than the flat design's at the 16 outputs
compared. Input pin capacitance in the views: at most 22 fF, except core_rst_n at 0.26 pF (slow) and 0.21 pF
(fast). ``make doc-reports RUN=clean-n`` wrote the committed summaries in ``doc/reports/``; their header names
commit 4a9c829-dirty, because the sign-off's ``--record`` had rewritten runs/signoff.csv in that checkout and
``make picture-routed`` the routed picture.

Not run: the Murphi models (``make model``, last run at e4341cf).
