Release 1.2 run
===============

Release 1.2 was checked from a clean checkout of commit ``3d459ed`` in an
empty build folder:

.. code-block:: text

   make signoff TOOL_THREADS=8 SIGNOFF_PARALLEL=3 SIGNOFF_THREADS=5 SIGNOFF_RECORD=1   # 101 minutes

``make signoff`` rebuilt every level to GDS, built the pin-move revision on
the routed base, ran the silence-timer revision's ECOs of the bank, the
scheduler and the top on the routed databases, ran the seven whole
sign-offs (three at a time, a top after its partitions), the project's own
checks on the three revisions, the equivalence jobs, the change counts, the
bench of the patched RTL with the new run on the 1.0 RTL, and packed and
checked the hand-off of every revision. The base's and the pin-move
revision's routed DEFs are equal to release 1.0's by SHA-256 (``occ_bank``
6c91e487, ``occ_sched`` 33fd930a, ``occ_top`` 5fb65a2d, ``occ_top_eco``
f4f5a30c), and the silence-timer revision's DEFs equal those that the
working build made (``occ_bank_timer`` 4a2d19d3, ``occ_sched_timer``
b887e994, ``occ_top_timer`` 0541c089).

.. code-block:: text

   signoff-runs: occ_bank SIGNOFF PASS occ_bank: 28 passed
   signoff-runs: occ_sched SIGNOFF PASS occ_sched: 28 passed
   signoff-runs: occ_top SIGNOFF PASS occ_top: 29 passed
   signoff-runs: occ_top_eco SIGNOFF PASS occ_top_eco: 30 passed
   signoff-runs: occ_bank_timer SIGNOFF PASS occ_bank_timer: 29 passed
   signoff-runs: occ_sched_timer SIGNOFF PASS occ_sched_timer: 29 passed
   signoff-runs: occ_top_timer no verdict
   own-checks: 7 passed, 0 failed                      (each of the three revisions)
   equiv: 3 passed, 0 failed
   timer-bench-base: resend fails on the 1.0 RTL as it must (exit 1)
   handoff-check: PASS, build/handoff/base against build/signoff_runs/occ_top/report.json within 24 ps
   handoff-check: PASS, build/handoff/eco against build/signoff_runs/occ_top_eco/report.json within 24 ps
   handoff-check: can't read sign-off's figures from build/signoff_runs/occ_top_timer/report.json
   make signoff: FAIL

The silence-timer top's run had already failed two groups when it was
stopped to save time:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
           fail macros: 4 of 2441 macro inputs differ from the synthesised netlist:
           u_sched/bank0_arr_raise, u_sched/bank1_arr_raise, u_sched/bank2_arr_raise, u_sched/bank3_arr_raise
   FAIL  gatesim      14 of 24 items passed
           fail synth/test=workload,cases=cases: fails from seed1, seed2, seed3:
           BENCH FAIL cycle 389: field grant_valid expected 1, seen 0

Its configuration named the base top's synthesized netlist, as the
pin-move revision's does, but that netlist lacks the four new nets, so the
scheduler's flag inputs float in it and no arrival reaches the table.
Commit ``c7c5953`` synthesizes the patched top RTL on the revised
partitions' views (``make timer-top`` writes it) and names that netlist. In
the same build folder, the top's sign-off was then run again from
``c7c5953``. A first attempt through make would have run the partitions'
sign-offs again and emptied the bank's run folder before it was stopped, so
the bank's sign-off was run again too, ahead of the top's. The hand-off,
its check and the revision's own checks, equivalence and change counts
followed:

.. code-block:: text

   occ_bank_timer: SIGNOFF PASS occ_bank_timer: 29 passed
   occ_top_timer: SIGNOFF PASS occ_top_timer: 30 passed
   handoff-check: PASS, build/handoff/timer against build/signoff_runs/occ_top_timer/report.json within 24 ps
   own-checks: 7 passed, 0 failed                      (silence-timer revision)
   equiv-occ_bank: PASS, equiv-occ_sched: PASS, equiv-occ_top: PASS   (against the patched RTL)
   occ_bank: added and moved 46, at most 545 (2%)
   occ_sched: added and moved 8, at most 714 (2%)
   occ_top: added and moved 0, at most 101 (2%)

.. list-table::
   :header-rows: 1

   * - figure
     - bank
     - scheduler
     - top
   * - verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
   * - setup at SS, hold at FF
     - +34.7 ps, +10.4 ps
     - +18.6 ps, +10.2 ps
     - +96.1 ps, +10.5 ps
   * - IR drop (estimate)
     - 0.43%
     - 0.44%
     - 1.67%
   * - coverage, lines and branches
     - 100%, 100%
     - 99.4%, 98.2%
     - 99.5% / 98.6%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 16 of 20
     - 26 of 30 / 18 of 20
   * - cells added, moved, resized (against the pin-move revision)
     - 46, 0, 0
     - 8, 0, 36
     - 0, 0, 0
   * - utilization
     - 54.0%
     - 49.7%
     - 80.0%

The project's own checks on the silence-timer revision: flat setup +34.0 ps
at SS and hold +10.4 ps at FF, ``clk`` insertion 376.1 ps with 42.8 ps of
skew at SS, SLVT 10.9% of 150,108 cells, utilization 54.0% and 49.7%,
channels of 11.968 to 12.000 um, the keep-out clear, and all eight scan
chains shifted with the new flops (22,563 flops, chain 0 at 2,311).
