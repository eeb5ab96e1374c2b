Closing runs of the base
========================

After the last RTL change (the reset bypass cell, commit be26072), every
level was rebuilt from a clean checkout of commit ``ae40fcc`` in an empty
build folder, and each level's whole sign-off ran with ``--record``, the
partitions first:

.. code-block:: text

   make route-occ_bank views-occ_bank route-occ_sched views-occ_sched route-occ_top TOOL_THREADS=8
   signoff run signoff/LEVEL.toml -j 8 --record --out build/signoff_runs/LEVEL
   make own-checks
   make equiv EQUIV_STAGE=final

The flow took 5 minutes and the three sign-off runs 10, 18 and 18
minutes. All three end in ``SIGNOFF PASS`` and ``signoff/pending`` is empty:

.. code-block:: text

   SIGNOFF PASS occ_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS occ_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS occ_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own-checks: 7 passed, 0 failed
   equiv: 3 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - ``occ_bank``
     - ``occ_sched``
     - ``occ_top``
   * - setup at SS, sign-off
     - +50.1 ps
     - +19.8 ps
     - +100.9 ps
   * - hold, worst corner, sign-off
     - +9.7 ps
     - +10.4 ps
     - +10.5 ps
   * - IR drop VDD / VSS
     - 0.42% / 0.43%
     - 0.44% / 0.43%
     - 1.67% / 1.57%
   * - line / branch coverage
     - 100% / 100%
     - 99.4% / 98.2%
     - 99.5% / 98.6%
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 30 of 30 / 17 of 20
     - 26 of 30 / 18 of 20
   * - placed cells, taps aside
     - 27,275 (each of 4)
     - 35,737
     - 5,079
   * - utilization
     - 54.0%
     - 49.7%
     - no target
   * - die area (goal)
     - 9,769 um2 (9,870)
     - 12,131 um2 (12,250)
     - 64,947 um2 (65,600)

Power and IR drop rest on the memories' typical-only view and are
estimates. The project's own checks on the same layouts: flat setup
+49.4 ps at SS and flat hold +10.3 ps at FF; ``clk`` insertion 373.7 ps
with 40.4 ps of skew at SS (41.0 ps at FF); SLVT 10.9% of 149,916 cells;
every channel at most 12.000 um (11.976 um between the north and south
banks); the keep-out clear; all eight scan chains shifted; the four
control outputs known after reset.

What changed since the sixth top run
------------------------------------

The reset crossing passes with the bypass as one kit cell. The middle
channels pass once the south banks snap up to the track pitch. The top's
mutant draw passes at 26 of 30 (run record *Mutant runs*). The rebuild moved the
scheduler's pins by one track toward the south banks, and its slot-to-pick
path then ended at +14.3 ps in its own flow and +22.6 ps in flat timing.
A repair margin of 25 ps and an SLVT swap of the 169 cells on its paths
under 40 ps (commits b5c39fc and 7b5a8fc) took flat setup to +49.4 ps,
against +31.6 ps on the layout of 32309b3:

.. code-block:: text

   before  (22.57, u_sched/u_slots.older_offset[3] -> u_sched/u_pick.increment[23])
   after   worst setup path +49.4 ps, that path no longer among the worst

Flat hold at FF is 0.6 ps below the +10.9 ps of 32309b3. Its worst paths
are the output ``grant_data[62]`` (+10.34 ps) and the input
``reg_wdata[16]`` (+10.38 ps), whose budgets flat timing counts from a
bank register's clock arrival (230 ps) rather than from the top's own; the
worst hold path inside the levels is +10.95 ps, and sign-off's top run,
which counts the budgets from the top's registers, reads +10.5 ps. We left
these two port paths as they are, since delay added to the grant outputs
would come off the pin-move revision's tighter output budget.

Not run here: the pin-move revision (run record *Pin-move ECO of the top*)
and the hand-off views.
