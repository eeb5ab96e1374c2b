Release 1.7 run
===============

Release 1.7 lays every revision out again with the flow changes that
close the misses of the release 1.6 run. The RTL is that of release 1.6:
no RTL file changed after ``75c6186``.

Changes after the release 1.6 run
---------------------------------

- The partitions' tree stage holds the input ports' buffers through the
  setup repair where that repair may rebuild logic (commits ``19cc668``
  and ``8550539``). This is the cause of the grade and spare schedulers'
  port-buffer miss (``bank0_head_remaining[92]``).
- Scan stitching never leaves a chain's first segment empty: a chain that
  starts at a top scan input takes the nearest top flop of its sink's
  clock first (commit ``49e2334``). Chains 2 and 6 of the grade top had
  run straight from their scan inputs into a bank. The base's chains are
  unchanged.
- The spare top chooses each module's clock leaf and scan place together,
  with links of at most 160 um and a wire budget on every leaf, and counts
  a module's clock tap as 10 um at least (commits ``7b9c6da``,
  ``e59636a``). This is the cause of the spare top's scan-link slew
  (0.616 ns at SS) and clock slew at TT (62.4 ps).
- The spare plans add modules until every level's fabric meets the
  coverage limit, measured as the coverage check measures it (commit
  ``ca0ae66``). The release 1.6 run's coverage miss, an output 20.3 um
  from a module, was in the spare scheduler.
- The equivalence copy of a spare level checks its spare cells and gives
  the grade's scan links back, and the spare proofs run in the grade's job
  (record *Equivalence of the spare revision*).
- ``make signoff`` runs the equivalence jobs, the change counts and the
  patched bench beside the sign-off runs.

Measurements in the working build before the run
------------------------------------------------

These were run on layouts of the working build, not on a clean checkout,
and they decided which pending rows went before the release run:

- ``occ_sched_900`` (layout of ``4e15179``): ``SIGNOFF PASS``, 30 checks
  passed, setup +37.3 ps at SS, hold +10.8 ps at FF, 46.1 mW and IR drop
  0.48% (estimates), 37,143 cells at 51.7%.
- ``occ_top_900`` (``4e15179``): every check passed but levels, which read
  the scheduler's earlier verdict; setup +85.9 ps, hold +15.5 ps, 5,321
  cells.
- ``occ_bank_900_spare`` (``1c43f2b``): ``SIGNOFF PASS``, +60.2 / +9.4 ps.
- ``occ_sched_900_spare`` (``1c43f2b``): ``--only electrical,slack,clocks``
  passed, +36.6 / +9.7 ps. Its full sign-off and the spare top's did not
  end in the working build.
- CI, ``bash .ci/run`` on a clean clone of ``2abbeb7``: 15 of 15 steps
  passed in 918 s, beside the release run's layouts.

Release run
-----------

.. code-block:: text

   git clone main r17 && cd r17 && ln -s BUILD_FOLDER build      # commit 2abbeb7
   make signoff TOOL_THREADS=8 SIGNOFF_PARALLEL=3 SIGNOFF_THREADS=5 SIGNOFF_RECORD=1   # started 20:10

The run laid out every level but the silence-timer scheduler, whose ECO
stopped on its own setup check:

.. code-block:: text

   occ_sched_timer: edits, new cells, incremental route
   Error: eco_sched.tcl, 319 eco: setup fails at the slow corner after the edits

Its timing at SS, in the flow: -35.0 ps with the edits placed, -20.1 ps
after the new cells' repair, -5.6 ps routed and -5.9 ps after the SLVT
swap. The worst path runs from ``bank3_arr_valid`` through its port buffer
(``input1287``, BUFx12f) and the new AND gate (``timer_gate_4``, 27.9 ps) to
``u_slots.slot_ahead_far[26]``, whose clock arrives 30 ps before the mean
arrival that the port budgets count from. Every cell on it was SLVT
already.

Cause: the tree stage held the input ports' buffers through the remap
repair in every level that remaps (commit ``8550539``), the base
scheduler too. The base scheduler came out as 37,472 cells instead of
release 1.6's 37,985, and its ``arr_valid`` paths kept about +22 ps, less
than the gate costs. In release 1.6 the base scheduler's repair had left
every port its buffer (its port buffer item passed); only the grade's
scheduler had put logic ahead of one. The hold is now a setting of the
grade's scheduler alone (``hold_port_buffers``, commit ``ae6edee``).

Trials on the run's layouts, in the flow at SS (the ECO's own check):

.. list-table::
   :header-rows: 1

   * - trial
     - base scheduler
     - ECO after the SLVT swap
   * - as the run
     - 37,472 cells, +23.8 ps
     - -5.9 ps
   * - port buffer ahead of the gate sized down (BUFx3 to BUFx6f), timed on the ECO's routed database
     - as the run
     - -1.3 ps (the next port)
   * - setup repair of the new cells may also buffer
     - as the run
     - -5.9 ps (no buffer added)
   * - layout times the four ``arr_valid`` ports 35 ps late
     - 37,513 cells, +1.3 ps against the later arrival
     - -5.2 ps
   * - as above, the gate placed among its loads
     - as above
     - -0.1 ps
   * - the same, 60 ps late
     - 37,217 cells, -47.0 ps against the later arrival
     - -50.6 ps
   * - a gate for each load, at the load
     - as the run
     - -7.4 ps
   * - as above, with the 35 ps reserve
     - 37,513 cells
     - +1.1 ps
   * - ports' buffers held only in the grade's scheduler
     - 37,985 cells, 51.6%, as release 1.6
     - +9.2 ps, hold +15.8 ps at SS and +6.7 ps at FF, 37,994 cells

The last is release 1.6's base scheduler and ECO again, which closed there
at +8.5 ps in sign-off. The run was stopped in its sign-off runs, where
``occ_bank``, ``occ_bank_timer``, ``occ_sched``, ``occ_bank_900`` and
``occ_bank_900_spare`` had passed, and started again on the same build
folder from a clean checkout of ``ae6edee``; the stages whose inputs had
not changed were taken from the first start.

.. code-block:: text

   git pull main                                                  # commit ae6edee
   make signoff TOOL_THREADS=8 SIGNOFF_PARALLEL=3 SIGNOFF_THREADS=5 SIGNOFF_RECORD=1   # started 22:33

The layouts of the second start took about 35 minutes (the banks and the
grade's levels were taken unchanged from the first start). The base
scheduler came out as release 1.6's (37,985 cells, +22.9 ps in the flow),
the base top as release 1.6's (4,923 cells, +111.8 ps), and the
silence-timer scheduler's ECO closed at +9.2 ps setup at SS and +6.7 ps
hold at FF in the flow, 37,994 cells. The sign-off runs started about
23:10 and ended about 02:25.

Sign-off (``signoff run`` of each level, five threads, three side by side):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS / hold at FF
     - power, IR drop (estimates)
     - cells
   * - ``occ_bank``
     - PASS
     - +50.9 / +4.1 ps
     - 39.6 mW, 0.43%
     - 27,472
   * - ``occ_sched``
     - PASS
     - +28.8 / +11.4 ps
     - 42.8 mW, 0.44%
     - 37,985
   * - ``occ_bank_timer``
     - PASS
     - +47.4 / +4.8 ps
     - 39.6 mW, 0.43%
     - 27,516
   * - ``occ_sched_timer``
     - PASS
     - +8.5 / +9.2 ps
     - 42.8 mW, 0.44%
     - 37,994
   * - ``occ_bank_900``
     - PASS
     - +62.7 / +10.0 ps
     - 42.6 mW, 0.46%
     - 27,148
   * - ``occ_sched_900``
     - PASS
     - +37.3 / +10.8 ps
     - 46.1 mW, 0.48%
     - 37,143
   * - ``occ_bank_900_spare``
     - PASS
     - +60.2 / +9.4 ps
     - 42.7 mW, 0.46%
     - 27,700
   * - ``occ_sched_900_spare``
     - PASS
     - +36.6 / +9.7 ps
     - 46.3 mW, 0.48%
     - 37,887
   * - ``occ_top``
     - PASS
     - +122.7 / +11.3 ps
     - 203.0 mW, 1.67%
     - 4,923
   * - ``occ_top_eco``
     - PASS
     - +93.2 / +11.3 ps
     - 203.0 mW, 1.67%
     - 4,923
   * - ``occ_top_timer``
     - PASS
     - +93.2 / +11.3 ps
     - 203.1 mW, 1.67%
     - 4,923
   * - ``occ_top_900``
     - PASS
     - +85.9 / +15.5 ps
     - 218.7 mW, 1.80%
     - 5,321
   * - ``occ_top_900_spare``
     - PASS
     - +85.9 / +13.3 ps
     - 219.7 mW, 1.80%
     - 5,885

Own checks, 7 of 7 passed in each of the five steps:

.. list-table::
   :header-rows: 1

   * - revision
     - flat setup at SS / hold at FF
     - ``clk`` insertion / skew at SS
     - SLVT share
     - utilization bank / scheduler
   * - base
     - +47.1 / +6.6 ps
     - 425.0 / 66.1 ps
     - 8.7%
     - 54.2% / 51.6%
   * - pin-move
     - +47.1 / +10.9 ps
     - 425.0 / 65.3 ps
     - 8.7%
     - 54.2% / 51.6%
   * - silence-timer
     - +40.1 / +9.9 ps
     - 451.8 / 92.2 ps
     - 8.9%
     - 54.2% / 51.6%
   * - 900 MHz grade
     - +63.8 / +11.4 ps
     - 380.8 / 42.5 ps
     - 12.0%
     - 54.3% / 51.7%
   * - spare revision
     - +59.8 / +9.4 ps
     - 436.0 / 86.7 ps
     - 11.7%
     - 55.1% / 52.6%, waived as its pending row lists (52.57%)

The silence-timer revision's ``clk`` skew at SS, 92.2 ps against the limit
of 100 ps, runs to the write clock of a scheduler memory. The spare
fabric's coverage passed at all three levels (largest distance 17.1 um in
the bank, 14.8 um in the scheduler, 17.2 um at the top, against 20 um).

Beside the sign-off runs: equivalence passed for every level of the base,
pin-move, silence-timer, grade and spare revisions (the spare copies with
552, 744 and 564 spare cells checked and 46, 62 and 26 scan links given
back); the change counts passed (pin-move top 0 cells added or moved;
silence-timer bank 44, scheduler 9, top 0, against 2% of each base); the
patched bench passed 20 runs with ``silent_five`` as its listed miss, and
the resend run fails on the base RTL as it must.

After them the hand-off of all five revisions was written and timed from
its own files alone: every mode and corner within 0.01 ps of the sign-off
report, against 24 ps allowed. The run ended at 03:02:

.. code-block:: text

   handoff-check: PASS, build/handoff/grade900 against build/signoff_runs/occ_top_900/report.json within 24 ps
   handoff-check: PASS, build/handoff/spare900 against build/signoff_runs/occ_top_900_spare/report.json within 24 ps
   make signoff: PASS

CI, ``bash .ci/run`` on a clean clone of ``f5ec542`` (the release commit
with records and pictures after it): 15 of 15 steps passed in 1,070 s, with
nothing else running.

Report excerpts
---------------

The verdict lines of the release run's sign-off runs (``make signoff-runs``
at ``ae6edee``), as printed:

.. code-block:: text

   signoff-runs: occ_sched_900 SIGNOFF PASS occ_sched_900: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   signoff-runs: occ_top_900 SIGNOFF PASS occ_top_900: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   signoff-runs: occ_sched_900_spare SIGNOFF PASS occ_sched_900_spare: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   signoff-runs: occ_top_900_spare SIGNOFF PASS occ_top_900_spare: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   WAIVED  utilization: occ_sched utilization  (52.6% = 6,231 / 11,853 um2, target 50% +/- 2 points; listed in signoff/pending ...)

The release checkout stood outside the project's working folder, where
sign-off finds no locked limits, so its lock item was not applicable in
every run. The lock item was run on its own afterwards in the working
checkout (``signoff run CONFIG --only lock`` for each of the thirteen
configurations at ``2d78a1f``): it passed for all thirteen. No locked
limit was found to misstate the requirements.
