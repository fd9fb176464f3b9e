Release 1.2: the mends on release 1.0's RTL and a new run
==========================================================

Release 1.2 takes release 1.0's RTL and flow, mends the merge's START drop flags and rule 2, the ring node's
reset decisions and the lane input constraints, and lays the block out afresh with ``make gds`` at the default
eight threads. Release 1.1's ECO is not part of it.

Tests before and after the mends
--------------------------------

Each new test was run on the RTL of commit 647acb8 (before) and on the mended RTL (after), with Verilator
(``--binary --timing``) for the bench and Icarus for the ring node check.

.. list-table::
   :header-rows: 1

   * - Test
     - Before
     - After
   * - bench run overflow (a lane that holds its start-up marker through START with a full buffer)
     - ``BENCH FAIL 9 error(s)``: frame 1242 channel 1 read out with first 1, left 0, overrun 0 where overrun 1
       is expected, and frame 1235 channel 0 without its overrun flag
     - ``BENCH PASS``
   * - bench run marker_faults (rule 2 with a corrupted number on lanes 2 and 3, both forms)
     - ``BENCH FAIL 1843 error(s)``: frame 3111 (N+1) read out as a first frame with bit 49 on channels 0 and 1
     - ``BENCH PASS``
   * - ``make ring-resets`` (each value that a reset in the capture window can leave)
     - ``RING-RESETS FAIL: 18 of 54 runs failed``, among them "header left with bit 6 but the data bytes read
       44332211" and "the core applied a write of a53cf0e1 to 05, the packet carried 5a3cf0e1"
     - ``RING-RESETS PASS: 23 runs``

The ring node check forces fewer combinations on the mended RTL, because fewer flops sample the reset there.
``make ring-resets-selftest`` restores the old logic from ``tests/ring_resets/split_decision.patch`` and passes
only when the check fails on it with both messages.

Trial of the lane input constraints (run r12-trial)
---------------------------------------------------

Before the RTL mends were ready, ``make route`` ran on release 1.0's RTL with the lane data budgets counted from
the ``lane_clkN`` pin. The clock tree stage's hold repair took every lane input to a delay cell in front of its
input buffer. On the clock tree database, with placement parasitics, ``lane0_data[0]`` held +0.29 ns at the slow
corner and +0.62 ns at the fast one::

    1.00    1.00 v input external delay
    0.24    1.24 v hold6812/X (sg13g2_dlygate4sd3_1)
    0.05    1.29 v input5414/X (sg13g2_buf_4)
    0.72    lane_unit[0].receive.data_q[0]$_DFF_PN0_/CLK   (fast corner, clock from the pin)
    0.62    slack (MET)

The run was stopped in detailed routing once the mended RTL was ready, since the question it asked was answered.

Layout (run r12-a) and sign-off (run so-r12-a)
----------------------------------------------

``make gds`` at the default eight threads, from synthesis, took 63 minutes: 31,183 logic cells (46,299 with
buffers and ties), 0 global route overflow, 0 router and antenna violations. The routing stage's hold ECO added
32 delay cells (21 on Gray pointer synchronizers), and its setup ECO found nothing to do. ``make signoff
SIGNOFF_FLAGS=--record`` then ran the sign-off command beside the project's checks::

    PASS  slack        42 of 42 items passed
    PASS  clocks       25 of 25 items passed
    PASS  crossings    9 of 9 items passed
    PASS  sdc          28 of 28 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS merbabu_pcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Worst slack in ns, release 1.0 (run clean-n) against release 1.2 (run so-r12-a)
   :header-rows: 1

   * - Mode, corner
     - Setup 1.0
     - Setup 1.2
     - Hold 1.0
     - Hold 1.2
   * - functional, slow
     - +0.211
     - +0.280
     - +0.187
     - +0.187
   * - functional, typical
     - +2.111
     - +2.166
     - +0.119
     - +0.146
   * - functional, fast
     - +3.009
     - +3.050
     - +0.068
     - +0.079
   * - shift, slow
     - +31.197
     - +31.163
     - +0.187
     - +0.238
   * - shift, typical
     - +34.435
     - +34.407
     - +0.119
     - +0.149
   * - shift, fast
     - +36.262
     - +36.251
     - +0.068
     - +0.089

The worst functional hold at the slow corner is now a lane data input timed from its pin, ``lane0_data[10]`` at
+0.187 ns through an ``sg13g2_dlygate4sd3_1``. At the fast corner the lane inputs keep +0.59 ns in the flow's
timing of the final database, and the worst hold there is an accumulator's write data into its SRAM. Coverage
reached 99.4% of lines and 98.1% of branches, and the mutants 29 of 30 and 18 of 20, with survivors 12, 92
and 99 (the last is release 1.0's survivor 98 under a new number, ``last_frame`` taken before the markers have
settled). The worst clock slew is 109.52 ps, against 146.81 ps in release 1.0; the cause was not traced.

The same RTL groups ran earlier in run so-rtl-a (``--only lock,design,bench,coverage,mutants -j 4`` beside the
layout run): the same figures. Not run for release 1.2: the Murphi models.

Release bars and a clean checkout (runs release-r12 and clean-r)
----------------------------------------------------------------

``signoff run signoff/merbabu_pcc.toml --release -j 4`` on run r12-a's build ended in ``SIGNOFF PASS
merbabu_pcc: 30 passed``, with record 16 of 16 equal to the figures that so-r12-a wrote. As at release 1.0,
the release leaves the kit's extra DRC rules out for a design of over 10,000 cells; so-r12-a ran them with 0
violations.

Run clean-r cloned commit d61dd1a into an empty folder, linked ``build/`` to an empty folder, and ran ``make
signoff SIGNOFF_FLAGS=--record`` with an empty HOME. Its ``make gds`` took 71 minutes beside the release run,
and its ``synth.v``, ``final.v`` and ``final.def`` are byte for byte those of run r12-a. Its sign-off ended in
``SIGNOFF PASS merbabu_pcc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record`` (the
clone has no locked copy beside it, so lock has nothing to compare), every project check passed, and the 14
figures it wrote to runs/signoff.csv equal so-r12-a's.
