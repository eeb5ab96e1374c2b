Release 1.3 run
===============

Release 1.3 was checked from a clean checkout of commit ``3f746a0`` in an
empty build folder, in one run:

.. code-block:: text

   make signoff TOOL_THREADS=8 SIGNOFF_PARALLEL=3 SIGNOFF_THREADS=5 SIGNOFF_RECORD=1   # 139 minutes, make signoff: PASS

``make signoff`` rebuilt every level to GDS, built the pin-move revision on
the routed base, ran the silence-timer revision's three ECOs, laid out the
900 MHz grade from synthesis (its partitions side by side at 7 threads
each, its top at 5 with the hold ECO), ran the ten whole sign-offs with
``--record`` (three at a time, a top after its partitions), the project's
own checks on the three revisions and the grade, the equivalence jobs, the
change counts, the patched bench with the new run on the 1.0 RTL, and
packed and checked the hand-off of all four. The routed DEFs are equal by
SHA-256 to release 1.2's (``occ_bank`` 6c91e487, ``occ_sched`` 33fd930a,
``occ_top`` 5fb65a2d, ``occ_top_eco`` f4f5a30c, ``occ_bank_timer``
4a2d19d3, ``occ_sched_timer`` b887e994, ``occ_top_timer`` 0541c089), and
the grade's to those of its layout run in the working build
(``occ_bank_900`` 5e0cf33c, ``occ_sched_900`` 4d045bfc, ``occ_top_900``
d1762060). The figures that ``--record`` wrote are in ``runs/signoff.csv``;
the seven earlier levels' rows did not change.

.. code-block:: text

   signoff-runs: occ_bank SIGNOFF PASS occ_bank: 28 passed
   signoff-runs: occ_sched SIGNOFF PASS occ_sched: 28 passed
   signoff-runs: occ_top SIGNOFF PASS occ_top: 29 passed
   signoff-runs: occ_top_eco SIGNOFF PASS occ_top_eco: 30 passed
   signoff-runs: occ_bank_timer SIGNOFF PASS occ_bank_timer: 29 passed
   signoff-runs: occ_sched_timer SIGNOFF PASS occ_sched_timer: 29 passed
   signoff-runs: occ_top_timer SIGNOFF PASS occ_top_timer: 30 passed
   signoff-runs: occ_bank_900 SIGNOFF PASS occ_bank_900: 29 passed
   signoff-runs: occ_sched_900 SIGNOFF PASS occ_sched_900: 29 passed
   signoff-runs: occ_top_900 SIGNOFF PASS occ_top_900: 30 passed
   own-checks: 7 passed, 0 failed                      (each of the three revisions and the grade)
   equiv-occ_bank: PASS, equiv-occ_sched: PASS, equiv-occ_top: PASS   (each revision and the grade)
   occ_bank: added and moved 46, at most 545 (2%)      (silence-timer revision)
   occ_sched: added and moved 8, at most 714 (2%)
   timer-bench-base: resend fails on the 1.0 RTL as it must (exit 1)
   handoff-check: PASS, build/handoff/base against build/signoff_runs/occ_top/report.json within 24 ps
   handoff-check: PASS, build/handoff/eco against build/signoff_runs/occ_top_eco/report.json within 24 ps
   handoff-check: PASS, build/handoff/timer against build/signoff_runs/occ_top_timer/report.json within 24 ps
   handoff-check: PASS, build/handoff/grade900 against build/signoff_runs/occ_top_900/report.json within 24 ps
   make signoff: PASS

The grade's sign-off, in excerpts of each level's report:

.. code-block:: text

   occ_bank_900    PASS  frozen 1 of 1, slack 36 of 36, clocks 10 of 10, power 3 of 3, ir 2 of 2, drc 3 of 3, mutants 2 of 2
                   period_ns=1.111 setup_slack_ns=0.063053 hold_slack_ns=0.008725 power_mw=42.551 ir_drop_pct=0.464
   occ_sched_900   PASS  frozen 1 of 1, slack 36 of 36, clocks 10 of 10, power 3 of 3, ir 2 of 2, drc 3 of 3, mutants 2 of 2
                   period_ns=1.111 setup_slack_ns=0.008931 hold_slack_ns=0.007121 power_mw=45.938 ir_drop_pct=0.478
   occ_top_900     PASS  frozen 4 of 4, slack 36 of 36, clocks 16 of 16, crossings 11 of 11, ir 2 of 2, drc 3 of 3, levels 2 of 2
                   period_ns=1.111 setup_slack_ns=0.04727 hold_slack_ns=0.013092 power_mw=218.48 ir_drop_pct=1.795 max_delays_ns=1.111

.. list-table::
   :header-rows: 1

   * - figure
     - ``occ_bank_900``
     - ``occ_sched_900``
     - ``occ_top_900``
   * - verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
   * - setup at SS, hold at FF
     - +63.1 ps, +8.7 ps
     - +8.9 ps, +7.1 ps
     - +47.3 ps, +13.1 ps
   * - power, IR drop (estimates)
     - 42.6 mW, 0.46%
     - 45.9 mW, 0.48%
     - 218.5 mW, 1.79%
   * - coverage, lines and branches
     - 100%, 100%
     - 99.4%, 98.2%
     - 99.5%, 98.6%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 17 of 20
     - 26 of 30, 18 of 20
   * - cells placed
     - 27,282
     - 36,387
     - 5,182
   * - utilization
     - 53.9%
     - 50.0%
     - 80.0% (strips and channels)

The project's own checks on the grade: flat setup +45.9 ps at SS and hold
+11.0 ps at FF, ``clk`` insertion 378.2 ps with 69.3 ps of skew at SS,
SLVT 17,673 of 150,697 cells (11.7%), utilization 53.9% and 50.0%, channels
of 11.968 to 12.000 um, the keep-out clear, all eight scan chains shifted
(22,563 flops) and the four-state reset run. The hand-off of every revision
read back within 0.00 ps of its sign-off at every mode, corner and check.
The revisions' own figures are release 1.2's: flat setup +49.4 ps (base and
pin-move) and +34.0 ps (silence-timer) at SS, hold +10.3 to +10.4 ps at FF.

CI (``bash .ci/run``) passed its 13 steps with an empty HOME on a clean
clone of ``540c2b5``, which holds the release's code with later documents,
in 20.9 minutes, and again on ``aac1fcb`` in 20.4 minutes.
