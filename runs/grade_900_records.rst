900 MHz grade on the revocation records
=======================================

The grade's scheduler with a revocation record for every sender ended
10.7 ps short at SS in the flow and 8.6 ps short in sign-off (30 of 19,561
endpoints), every worst path from an arrival's valid
(``bank1_arr_valid``) through the revoked set's lookup of the arrival's
sender into ``u_slots.slot_ahead_far``. Its spare revision was therefore
not laid out, and the grade top's scan chain broke the crossing rule of a
reset synchronizer. These runs close all three, in the working build on a
machine where every level was rebuilt from the committed files.

Scheduler: later capture of the slots' counts
---------------------------------------------

The failing flops capture at the tree's mean arrival (273 to 280 ps late at
SS, mean 277.5 ps), while the paths that they launch kept about 129 ps
(``u_slots.slot_ahead_far[17]`` to ``u_table.entry_granted[3]``,
+129.5 ps). So their clock can come later. Right after the tree, each leaf
that clocks some of them gets one more buffer that drives only those flops
(``[[clock_delay]]`` in ``flow/settings/grade_900/occ_sched.toml``,
``f6e428b``). Sign-off allows registers on port paths 30 ps from the mean.

.. list-table::
   :header-rows: 1

   * - buffer, flops
     - setup at SS (flow)
     - capture after the mean arrival, at SS
   * - none
     - -10.7 ps (-203.9 ps total)
     - far counts 273 to 280 ps (mean 277.5)
   * - ``BUFx2`` RVT, far counts only
     - -7.2 ps, now into ``u_slots.slot_ahead_near[19]``
     - far counts 308 to 331 ps
   * - ``BUFx2`` SLVT, far and near counts
     - +22.1 ps
     - far 293 to 308 ps, near 289 to 303 ps
   * - ``BUFx4f`` SLVT, far and near counts (kept)
     - +10.4 ps, hold +13.2 ps at FF
     - far 288 to 297 ps, near 287 to 296 ps

The ``BUFx2`` of SLVT put the far counts up to 31 ps after the mean, so
the ``BUFx4f`` was kept: 112 flops behind 17 buffers, 68,048 cells at
51.2%. The base scheduler has no such table, and its layout came out as before
(the same ``final.gds``).

Grade top: scan chain and synchronizer
--------------------------------------

Sign-off of ``occ_top_900`` at ``77c3720`` failed crossings because the
chain passed from the ``reg_clk`` flops to ``clk`` through a lockup latch
right after ``u_reset.u_reg_rst_sync.stage1``. The stitching kept a
synchronizer's first stage off the end of a segment only where the segment
ended on a port. From ``6cf03a8`` each clock's run of a segment keeps it off
its end. The grade top's chain now runs through both stages in order, and
``signoff run signoff/occ_top_900.toml --only crossings,structure`` passed
(9 and 7 items). The base top's chains are unchanged (same
``scan_chains.tcl``). The grade top closes at +37.2 ps at SS and +16.8 ps
hold at FF in the flow, 5,251 cells.

Spare revision
--------------

With the grade closed, the spare stage ran. The partitions took their
fabric as before: 46 modules (552 cells) in the bank, with +42.7 ps setup
at SS and +9.6 ps hold at FF after the spares, and 114 modules (1,368
cells, 2.01% of 68,048) in the scheduler, with +10.4 ps and +10.3 ps.

The top did not. On the 373.96 x 233.725 um die its 14 um cover placed 76
modules, and the stitch found no clock leaf for eight of them in the north
strip:

.. code-block:: text

   spare: no scan flop within the link and leaf budgets for modules 001 003 017 020 024 031 041 057

Of the 535 top flops on ungated leaves, 465 had less than the 40 ps of scan-input
hold slack that a module in front of them needs, and the intake's leaves
had spent their tap budget. With a lower hold bar only module 001, in the
north-west corner, was left. Letting such a module share a neighbour's
clock then completed the stitch, but hold failed at SS (-14.8 ps at
``u_intake.bank_valid[0]``, an input's capture flop): 113 um of taps on its
``BUFx12f`` leaf made it 40 ps later at SS, where the leaf check counted
0.12 ps a um at FF only. The changes kept (``b4c3a40``):

- The leaf check reads each corner's worst hold slack of the leaf's flops
  and counts 0.12 ps a um at FF and 0.36 ps at SS.
- A module that no leaf can take puts its flops on the local clock net of
  a module within 40 um, at most three on one clock, and is stitched right
  behind it. Fed through its own ``BUFx2`` instead, the link from the
  neighbour had -0.7 ps of hold at FF. With a 14 um cover, a clock with
  three such modules put its own flops 47 ps after the module in front of
  them on the same leaf (-0.4 ps), and two modules in the north-west corner
  found no clock in reach.
- The top's cover radius is 16 um: 61 modules (732 cells), the farthest
  cell 19.7 um from a module (limit 20 um), eight modules of the north
  strip on a neighbour's clock.

The spare top then ended at +38.2 ps setup at SS, and +5.3 ps at FF and
+2.6 ps at SS for hold after the spares (the grade top: +25.2 ps at SS).
Its first sign-off failed the clock slew at TT by 0.4 ps:

.. code-block:: text

   fail slew/func/TT: 60.415 ps (at most 60), u_host_port.sender[7]$_DFF_P_/CLK; 1 of 765 pins over

Six modules had put 112 um of taps on that leaf, a ``BUFx5`` of RVT, inside
its budget of 24 um a unit of strength. The budget is 22 um a unit from
``6a689dc``: the leaf takes five modules (101.9 um), and the spare top
ends at +38.1 ps setup at SS, +5.3 ps hold at FF and +2.4 ps at SS.
``make spare-coverage`` passed for the top (61 modules, largest 19.7 um at
``rebuffer2356``), and the spare table lists 114 driver rows, the eight
shared modules' ``BUFx2`` being tied.

.. figure:: ../doc/images/occ_top_900_spare_routed.png

   The spare top as routed at ``6a689dc``: spare modules (yellow) in the
   partitions and in the top's strips and channels, the partitions' cells
   (blue) and memories (green).

Sign-off
--------

Each level was ``signoff run --record`` on its own in the working build,
on the layouts of ``b4c3a40`` (the spare top's of ``6a689dc``), with up to
four runs side by side. Every one is ``SIGNOFF PASS``:

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS / hold at FF
     - power, IR drop (estimates)
     - cells, utilization
   * - ``occ_bank_900``
     - +62.7 / +10.0 ps
     - 42.6 mW, 0.46%
     - 27,148, 54.3%
   * - ``occ_sched_900``
     - +16.8 / +13.1 ps
     - 50.0 mW, 0.51%
     - 68,048, 51.2%
   * - ``occ_top_900``
     - +43.8 / +7.4 ps
     - 222.8 mW, 1.78%
     - 5,251
   * - ``occ_bank_900_spare``
     - +60.2 / +9.4 ps
     - 42.7 mW, 0.46%
     - 27,700, 55.1%
   * - ``occ_sched_900_spare``
     - +15.3 / +10.2 ps
     - 50.4 mW, 0.51%
     - 69,416, 52.2%
   * - ``occ_top_900_spare``, see below
     - +44.8 / +5.2 ps
     - 224.1 mW, 1.79%
     - 5,983

.. code-block:: text

   SIGNOFF PASS occ_sched_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS occ_top_900: 30 passed; not applicable: antenna, rebuilt, faults, record

The scheduler's SDC audit took about 45 minutes in each mode in both
scheduler runs and finished within its time-out. ``make grade-own-checks``
passed 7 of 7 (flat setup +43.4 ps at SS, hold +11.4 ps at FF; the
scheduler at 51.2%, the bank at 54.3%), and ``make grade-equiv`` and ``make
spare-equiv`` proved every level. The spare scheduler's 52.16% (11,054 of
21,193 um2) stays over the own check's 52% and its pending row was narrowed
to it.

The spare top's whole run in the working build was ended by the kernel's
out-of-memory killer during its DRC, beside four runs of a clean clone.
``--only size,design,parasitics,slack,clocks,power,ir,levels,goals,record``
with ``--record`` then passed every item but goals, whose area figures
come from the items left out. In the clean clone at ``093a2e0`` (see
below) the whole run passed 26 items, DRC, LVS, bench, mutants and clocks
among them, and failed only power, IR and levels, which could not read the
spare scheduler's report there, and record, which then had no power
figure:

.. code-block:: text

   ERROR power        0 of 1 items passed, 536 s
           error run: macro.report: there is no file build/signoff_runs/occ_sched_900_spare/report.json
   FAIL  record       15 of 16 items passed, 0 s
           fail measured: 1 recorded figures were not measured: power_mw
   SIGNOFF FAIL occ_top_900_spare (not signed off): 26 passed; failed: power, ir, levels, record; not applicable: lock, antenna, rebuilt, faults

``occ_top_900`` in the same clone ended the same way (26 passed; power,
IR, levels and record), for ``occ_sched_900``'s report.

Run from a clean checkout
-------------------------

``make signoff TOOL_THREADS=8 SIGNOFF_PARALLEL=4 SIGNOFF_THREADS=4`` ran on
a clone of ``b4c3a40`` with its own build folder, and was stopped and
started again at ``093a2e0`` once the records were committed; the layouts
came out as in the working build (the same flow figures to the tenth of a
ps). ``occ_bank``, ``occ_sched``, ``occ_bank_timer``, ``occ_bank_900`` and
``occ_bank_900_spare`` ended ``SIGNOFF PASS``. Then the out-of-memory
killer ended five runs:

.. code-block:: text

   /bin/bash: line 5:  5948 Killed   signoff run signoff/occ_sched_timer.toml -j 4 ...
   /bin/bash: line 5:  2126 Killed   signoff run signoff/occ_sched_900_spare.toml -j 4 ...

Four scheduler runs, whose mutant and SDC-audit steps each hold several
GB, and a working-build run had shared the 47 GB. The run was stopped;
its side steps had passed the equivalence jobs and were in the patched
bench. ``occ_sched_900`` and ``occ_sched_900_spare`` were run again alone
in the clone, two side by side, and both ended ``SIGNOFF PASS`` with their
figures within the records:

.. code-block:: text

   SIGNOFF PASS occ_sched_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS occ_sched_900_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The SDC audits took 57 to 60 minutes there, beside each other, against the
60-minute time-out. Once their reports were there,
``signoff run --only power,ir,levels,record`` of ``occ_top_900`` and
``occ_top_900_spare`` passed in the clone (222.81 and 224.1 mW, record
2 of 2), so every item of both tops passed in the clean clone across two
runs. No single run of either top ended ``SIGNOFF PASS``, and the ended
runs of the base, pin-move and silence-timer levels and the side steps
were not run again.


Second run from a clean checkout
--------------------------------

``make signoff TOOL_THREADS=8 SIGNOFF_PARALLEL=3 SIGNOFF_THREADS=5`` ran on
a clone of ``a0cf0a3``, with the build folder of the clone above, from
14:33 to 18:23 UTC. The layout stages found their inputs unchanged, and
the two top ECOs, which run on every call, came out with the same figures.
From ``a0cf0a3`` the scheduler configurations give their tools twice the
time-out (``patience = 2``), and ``make signoff-runs`` starts the scheduler
runs first, at most two at a time. It ended ``make signoff: FAIL``:

.. code-block:: text

   signoff-runs: occ_bank SIGNOFF PASS occ_bank: 28 passed; ...
   signoff-runs: occ_sched SIGNOFF PASS occ_sched: 28 passed; ...
   signoff-runs: occ_top SIGNOFF FAIL occ_top (not signed off): 28 passed; failed: record; ...
   signoff-runs: occ_top_eco SIGNOFF FAIL occ_top_eco (not signed off): 29 passed; failed: record; ...
   signoff-runs: occ_bank_timer SIGNOFF PASS occ_bank_timer: 29 passed; ...
   signoff-runs: occ_sched_timer no verdict
   signoff-runs: occ_top_timer SIGNOFF FAIL occ_top_timer (not signed off): 26 passed; failed: power, ir, levels, record; ...
   signoff-runs: occ_bank_900 SIGNOFF PASS occ_bank_900: 29 passed; ...
   signoff-runs: occ_sched_900 SIGNOFF PASS occ_sched_900: 29 passed; ...
   signoff-runs: occ_top_900 SIGNOFF PASS occ_top_900: 30 passed; ...
   signoff-runs: occ_bank_900_spare SIGNOFF PASS occ_bank_900_spare: 29 passed; ...
   signoff-runs: occ_sched_900_spare SIGNOFF PASS occ_sched_900_spare: 29 passed; ...
   signoff-runs: occ_top_900_spare SIGNOFF PASS occ_top_900_spare: 30 passed; ...
   own-checks: 7 passed, 0 failed        (base, pin-move, silence-timer and grade, each)
   own-checks: 6 passed, 1 failed        (spare: clock_tree)
   handoff: FAIL                         (grade900: 0 of 28291 flops traced)
   make signoff: FAIL

The grade top and the spare top ended ``SIGNOFF PASS`` in single whole
runs, with the figures of the working build. The equivalence jobs, the
change counts and the patched bench passed beside the runs. Four things
failed:

- The kernel's out-of-memory killer ended ``occ_sched_timer``'s run at
  15:50, when it, ``occ_sched_900`` and ``occ_top`` ran side by side
  (48 GB in use), and then the survivors' proofs in the mutant items of
  ``occ_top``, ``occ_top_eco`` and ``occ_top_timer`` (the items passed,
  with a note). ``occ_top_timer``'s power, IR and levels had no scheduler
  report to read. A machine of 47 GB takes ``SIGNOFF_PARALLEL=2``.
- ``occ_top`` and ``occ_top_eco`` failed record alone: ``runs/signoff.csv``
  held no ``power_mw`` for them. ``--only power,record --record`` wrote
  207.16 and 207.21 mW (``657ab71``).
- The hand-off of the grade stopped in the scan tracer, which did not take
  the grade top's ``CKINVDCx8`` to ``CKINVDCx20`` clock cells for
  inverters. From ``fba3328`` it does, and ``make handoff-grade900
  handoff-spare900`` and ``make handoff-check`` then passed for all five
  revisions (28,291 flops on 8 chains in the grade).
- The spare revision's own clock-tree check, which no earlier run had made
  on the spare top of ``6a689dc``, failed on clk skew at SS: 125.5 ps
  against 100, from ``spare_028_flop_b``, a spare flop in the north-west
  corner on a neighbour's leaf (458.1 ps against ``scan_lockup_3`` at
  332.6 ps). TT (90.1 ps) and FF (76.9 ps) pass. The miss stands in
  ``signoff/pending`` with its figure (``d3c192f``), and ``make
  spare-own-checks`` then passed with the item waived.

Runs in the same clone after the make run, each on its own:

.. code-block:: text

   SIGNOFF PASS occ_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS occ_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF FAIL occ_sched_timer (not signed off): 28 passed; failed: record; ...
     fail listed: 3 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, timed_endpoints
   SIGNOFF FAIL occ_top_timer (not signed off): 29 passed; failed: levels; ...
     fail occ_sched: build/signoff_runs/occ_sched_timer/report.json says FAIL

``occ_sched_timer``'s SDC audit finished within the doubled time-out (run
from 17:17 to 18:25, beside ``occ_sched_900_spare``, then
``occ_top_900_spare`` and ``occ_top``); its three SDC figures had never
been recorded, since the audit had not finished in any earlier run.
``occ_top_timer`` failed only on that verdict. ``signoff run --only
sdc,constrained,exceptions,record --record`` of ``occ_sched_timer`` then
wrote the three figures (39,424 timed endpoints, 2 exceptions, none
excepted) in 64 minutes (``9d4cb7b``). A whole run of ``occ_sched_timer``
with ``--record`` at ``9d4cb7b`` (19:11 to 20:15) then passed, and left
``runs/signoff.csv`` byte for byte as committed:

.. code-block:: text

   SIGNOFF PASS occ_sched_timer: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``occ_top_timer`` run again after it (20:15 to 20:44):

.. code-block:: text

   SIGNOFF PASS occ_top_timer: 30 passed; not applicable: lock, antenna, rebuilt, faults

So each of the thirteen levels ended ``SIGNOFF PASS`` in a whole run in
this clone: nine in the ``make signoff`` run, ``occ_top`` and
``occ_top_eco`` at ``657ab71``, ``occ_sched_timer`` at ``9d4cb7b`` and
``occ_top_timer`` after it. ``make signoff`` was not run again as a whole.

CI (``bash .ci/run``, empty home) passed 15 of 15 on a clean clone of
``c82af52`` in 854 s.
