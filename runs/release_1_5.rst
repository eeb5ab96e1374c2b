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


After the release: grade top chain 4 and the spare top's hold
--------------------------------------------------------------

Both failures were taken up on the grade from commit ``a2732a6``, whose
scheduler RTL differs slightly from release 1.5's. The grade partitions,
the grade top and the spare partitions were laid out again in one build
folder, at four threads and two runs at a time:

.. code-block:: text

   make grade-bank grade-sched GRADE_THREADS=4 TOOL_THREADS=4 -j2
   make grade-top GRADE_THREADS=4 GRADE_TOP_THREADS=4 TOOL_THREADS=4 -o build/flow_900/occ_bank/5_placed.odb
   signoff run signoff/occ_top_900.toml --only crossings --out ...
   make spare-occ_bank spare-occ_sched SPARE_THREADS=4

The bank was placed before the stitching change, whose partition path is
unchanged, so its placed stage was kept with ``-o``.

Grade top, chain 4
~~~~~~~~~~~~~~~~~~

At the top each flop joins the nearest segment, and within a segment the
flops of the source's clock came first and the others last. In the grade's
placement three ``reg_clk`` flops of the register port landed nearer
chain 4's segment into the scheduler than its last segment, so that segment
ended on ``u_reg_port.access_wdata[9]`` and entered ``u_sched`` through a
``reg_clk`` lockup. The last segment put its 72 other ``reg_clk`` flops
behind 94 ``clk`` flops, and the avoid-last rule moved
``u_reset.u_reg_rst_sync.stage2`` behind its first stage, so the chain
ended on a ``reg_clk`` flop at ``scan_out[4]``, which both SDCs time with
``clk``. The base top has the same ending, which its sign-off lists.

The stitching (commit ``2226804``) now puts every flop of a clock that no
segment ends on into the segment that took most of them, and ends each
segment on its sink's clock. For a scan output that is ``[scan]
port_clock``, which only the grade sets (``clk``), so the base's order is
unchanged. The two grade entries for scan paths out of ``reg_clk`` matched
nothing afterwards and were removed, with the pending row (commit
``a0e2cb3``).

.. list-table::
   :header-rows: 1

   * - grade top
     - chain 4
     - last flop
     - crossings
   * - release 1.5
     - 311 flops, 7 lockups, 2,820 um
     - ``u_reset.u_reg_rst_sync.stage2`` (``reg_clk``)
     - FAIL, 1 unlisted crossing
   * - new stitching, release 1.5 placement replayed
     - 311 flops, 6 lockups, 2,803 um
     - ``u_reg_file.drop_count[15]`` (``clk``)
     - not run
   * - new layout, old entries
     - 313 flops, 7 lockups, 2,834 um
     - ``u_reg_file.window[21]`` (``clk``)
     - OPEN, 9 of 11 (two entries match no crossing)
   * - new layout, entries removed
     - as above
     - as above
     - PASS, 9 of 9

``flow/scan_chains.py`` traces all eight chains on the routed netlists
(22,743 flops). Chain 4 passes the 75 ``reg_clk`` flops between two lockups
(``scan_lockup_17`` of ``clk`` and ``scan_lockup_18`` of ``reg_clk``).

Over the new scheduler the top's detailed route at layer adjustment 0.25
left a V4 cut-spacing fault and an M3 short among the register-read gates
at (195.2, 8.7) um, by the scheduler's south-east corner, and the hold ECO
then left two opens on ``hqm_data[34]`` and ``hqm_data[35]``. The base top
had met the same corner and routes clean at 0.30, and so does the grade
(commit ``ba0c147``). The flow's final timing is +112.0 ps setup at SS and
+14.9 ps hold at FF, with 5,291 cells, and ``signoff run --only
slack,electrical`` passes with +122.3 ps setup and +14.5 ps hold. Its
structure, placement, macros, grid, routing, clocks, SDC, constrained and
exceptions checks pass too, and ``make grade-equiv-occ_top`` proves the
routed netlist equal to the patched RTL with ``scan_en`` held low.

Spare top hold
~~~~~~~~~~~~~~

With local drivers a module's flops sit one ``BUFx2`` behind its leaf.
Release 1.5 stitched a module in front of the nearest flop or behind any
module already there, so a link ran between two local clocks of different
leaves (``spare_010_flop_b`` at 207.6 ps to ``spare_028_flop_a`` at
276.0 ps). Keeping the same-leaf preference and filing a joined flop under
the module's leaf (the earlier trial) left ``clknet_leaf_66_clk``, a leaf of
nine flops, with five modules. That made the leaf 20 ps later and took
``u_intake.slot[2]`` to ``slot[3]``, a grade link into the leaf, from
+22.1 to -0.5 ps. ``header_offset[15]`` to ``spare_008_flop_a`` was at
-0.1 ps.

The stage (commits ``914dfbb`` and ``28902c4``) reads the grade's hold
slack before the edits. A module is counted as 4 ps, and 4 ps more for
every 10 um to its leaf. It takes the leaf with the most slack left among
those within 10 um of its nearest leaf. It is stitched only in front of a
grade flop whose scan input has 40 ps of hold slack, or behind a module of
its own leaf. A first version that gave each leaf one module for every
5 ps of slack passed on release 1.5's top, but on the new top it sent
modules to leaves 50 to 170 um away, whose long inputs made the leaves
late.

The spare top stage was run by hand in a scratch folder, on release 1.5's
grade top and spare partitions, and on the new grade top with the new
spare bank and release 1.5's spare scheduler views:

.. list-table::
   :header-rows: 1

   * - stitching
     - grade top
     - hold FF / SS (ps)
     - setup SS (ps)
   * - release 1.5
     - release 1.5
     - -40.5 / -31.3
     - +52.9
   * - same leaf, joined flop under the module's leaf
     - release 1.5
     - -0.5 / +0.6
     - +52.9
   * - module takes the leaf of the flop it follows, two a leaf
     - release 1.5
     - -16.3 / -36.4
     - +29.1
   * - one module for every four flops, launching leaf preferred
     - release 1.5
     - -9.7 / -4.0
     - +36.1
   * - one module for every 5 ps of slack (``914dfbb``)
     - release 1.5
     - +7.5 / +8.6
     - +52.4
   * - one module for every 5 ps of slack (``914dfbb``)
     - new
     - -11.2 / -40.9
     - +74.5
   * - flat 4 ps within reach
     - new
     - +2.0 / -1.8
     - +66.8
   * - counted by distance (``28902c4``)
     - release 1.5
     - +9.2 / +16.3
     - +52.5
   * - counted by distance (``28902c4``)
     - new
     - +6.2 / +9.2
     - +8.6

The grade alone had +14.9 / +46.6 ps hold and +112.0 ps setup on the new
top. With the spares its worst setup path is the half-cycle scan link from
``scan_lockup_21`` to ``spare_040_flop_a`` (+8.6 ps), whose last wire takes
98.8 ps.

What did not run
~~~~~~~~~~~~~~~~

``make spare-occ_top`` stops before the top, in the spare scheduler's
stage, with the stitching of ``914dfbb`` and again with ``28902c4``. At
``a2732a6`` the grade scheduler misses setup in its own flow (-23.1 ps at
SS, TNS -346.1 ps), and its spare stage stops on that miss:

.. code-block:: text

   occ_sched_spare: == with the spares, routed
   slow        setup    -23.8      bank2_head_remaining[60] -> u_slots.slot_limit[261]$_DFF_P_

The spare bank passed its stage (setup +40.4 ps, hold +3.0 ps at FF) and
its views were written. So the spare top was not laid out in the build,
and its own checks, sign-off, equivalence and hand-off did not run. The
grade top's bench, DRC, LVS, power, levels and frozen checks were not run,
nor was the grade scheduler's sign-off. All layouts here ran at four
threads, where the release pins seven for the partitions and five for the
tops, so they need not repeat the release's placement.
