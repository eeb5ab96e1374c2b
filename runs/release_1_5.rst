Release 1.5 run
===============

Release 1.5 was checked from a clean checkout of commit ``91e6c2b`` in an
empty build folder, in one run:

.. code-block:: text

   make signoff TOOL_THREADS=8 SIGNOFF_PARALLEL=3 SIGNOFF_THREADS=5 SIGNOFF_RECORD=1   # started 22:32, still in its sign-off runs at this record

``make signoff`` rebuilt the base from synthesis with the mended RTL, the
pin-move revision as an ECO of its top, the 900 MHz grade from synthesis of
the patched RTL and the spare revision on the grade's routed levels, then
ran the silence-timer revision's ECOs, the thirteen whole sign-offs with
``--record`` (three at a time, a top after its partitions), the own checks,
the fabric's coverage, the equivalence jobs, the change counts, the
patched bench and the hand-off of every revision that was laid out.

Three earlier starts at the same work stopped before any sign-off, and each
one's cause was mended before the next: the base top's detailed route left
two shorts (commit ``a2e4bb0``, layer adjustment 0.30), the silence-timer
scheduler's ECO did not close (commit ``1bee8d1``, the timer ECOs became a
counted step), and the spare top's stage stopped on hold (commit
``91e6c2b``, the spare stages became counted steps too). The record of the
mends and of those trials is *Mended RTL*.

Results
-------

.. code-block:: text

   spare-layout: FAIL          (occ_top_spare: spare: hold fails at func_fast, -40.5 ps)
   timer-layout: FAIL          (occ_sched_timer: eco: 34 wiring faults after the detailed route)
   occ_bank: SIGNOFF PASS occ_bank: 28 passed
   occ_sched: SIGNOFF FAIL occ_sched: 27 passed; failed: electrical
     fail slew/func/SS: 11 pins over; worst rebuffer1960/A 0.3302 ns (at most 0.32), rebuffer2054/A 0.3302 ns
   occ_top: SIGNOFF FAIL occ_top: 28 passed; failed: levels
     fail occ_sched: build/signoff_runs/occ_sched/report.json says FAIL
   occ_top_eco: SIGNOFF FAIL occ_top_eco: 29 passed; failed: levels
   occ_bank_timer: SIGNOFF PASS occ_bank_timer: 29 passed
   occ_sched_timer, occ_top_timer: SIGNOFF FAIL (no layout)
   occ_bank_900: SIGNOFF PASS occ_bank_900: 29 passed
   occ_sched_900: SIGNOFF FAIL occ_sched_900: 26 passed; failed: frozen, routing, lvs
     fail rules/Short/M5: 1 ... _01735_ and _22418_ at 21.420 81.503 um
     error run: frozen.start: there is no file build/flow/occ_sched_timer/final.def
   occ_top_900: SIGNOFF FAIL occ_top_900: 28 passed; failed: crossings, levels
     fail unlisted/func: 1 crossings with no [[crossing]] entry: u_reset.u_reg_rst_sync.stage2 (reg_clk) to scan_out[4] (clk)
   occ_bank_900_spare: SIGNOFF PASS occ_bank_900_spare: 29 passed
   occ_sched_900_spare: SIGNOFF PASS occ_sched_900_spare: 29 passed
   occ_top_900_spare: SIGNOFF FAIL (no layout)

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS / hold
     - power, IR drop (estimates)
     - cells, utilization
     - mutants, all / control
   * - ``occ_bank``
     - +44.0 / +5.8 ps
     - 39.6 mW, 0.43%
     - 27,463, 54.2%
     - 27 of 30 / 20 of 20
   * - ``occ_sched``
     - +20.2 / +11.0 ps
     - 42.8 mW, 0.44%
     - 36,802, 51.1%
     - 29 of 30 / 17 of 20
   * - ``occ_top``
     - +140.7 / +16.2 ps
     - 203.2 mW, 1.67%
     - 5,582
     - 27 of 30 / 18 of 20
   * - ``occ_top_eco``
     - +73.1 / +16.2 ps
     - 203.3 mW, 1.67%
     - 5,582
     - as the top
   * - ``occ_bank_timer``
     - +40.9 / +7.1 ps
     - 39.6 mW, 0.43%
     - 27,507, 54.3%
     - 28 of 30 / 19 of 20
   * - ``occ_bank_900``
     - +67.9 / +4.2 ps
     - 42.5 mW, 0.46%
     - 26,808, 53.9%
     - 28 of 30 / 19 of 20
   * - ``occ_sched_900``
     - +6.0 / +12.8 ps
     - 46.2 mW, 0.48%
     - 36,545, 50.9%
     - 30 of 30 / 19 of 20
   * - ``occ_top_900``
     - +64.4 / +16.0 ps
     - 218.7 mW, 1.79%
     - 5,078
     - 27 of 30 / 18 of 20
   * - ``occ_bank_900_spare``
     - +66.3 / +3.2 ps
     - 42.7 mW, 0.46%
     - 27,348, 54.7%
     - 28 of 30 / 19 of 20
   * - ``occ_sched_900_spare``
     - +3.6 / +10.3 ps
     - 46.4 mW, 0.48%
     - 37,277, 51.8%
     - as the grade

The own checks of the base, which run first after the sign-offs, gave
flat setup +44.5 ps at SS and flat hold +11.8 ps at FF, ``clk`` insertion
399.1 ps and skew 59.1 ps at SS, SLVT 9.1% of the
block, utilization 54.2% and 51.1%, channels 11.968 to 12.000 um and a
clear keep-out. The remaining steps (the other revisions' own checks,
equivalence, change counts, patched bench, hand-off) were still running
when this record was written.

The base scheduler's eleven slew misses are the eleven loads of one net,
``net1932``, which the repair left driven by ``rebuffer1932``, an
``INVx1_ASAP7_75t_R``, across the scheduler's column (worst
``rebuffer1960/A`` and ``rebuffer2054/A``, 10 ps over the limit). A larger
inverter in its place would mend them, but no ECO on the routed scheduler
makes that change in this release.

