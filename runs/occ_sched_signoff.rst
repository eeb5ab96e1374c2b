Sign-off of the scheduler
=========================

The scheduler's first whole sign-off (flow at commit faaa264,
``signoff run signoff/occ_sched.toml -j 4``) was stopped after LVS, which
found the GDS older than the database:

.. code-block:: text

   FAIL  lvs   fail gds/wires: 308806 wires, vias or pins of the database are missing from the GDS
               fail gds/cells: 2416 cells differ between the GDS and the database

The GDS rule depended on ``final.def``, which has no recipe of its own and
comes with the final database. After the final stage ran again, make did not
take the DEF as changed and kept the GDS of the run before, in both
partitions. The GDS rule now depends on the final database itself (commit
7aa0362).

The run again at commit 7aa0362 (34 minutes) passed every layout, timing
and electrical check:

.. code-block:: text

   FAIL  mutants   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   ERROR record    runs/signoff.csv has no row for occ_sched: run once with --record, and commit it
   figures: setup_slack_ns=0.020996 hold_slack_ns=0.012016 power_mw=42.579 cell_area_um2=4686.4
   SIGNOFF FAIL occ_sched (not signed off): 26 passed; failed: mutants, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization
     - 49.7%
   * - placed cells
     - 35,474
   * - setup slack at SS
     - +21.0 ps
   * - hold slack at SS and FF
     - +32.0 and +12.0 ps
   * - clock arrival at SS, TT and FF
     - 186, 141 and 115 ps
   * - clock skew
     - 7.8 ps
   * - router violations, DRC markers judged
     - 0 and 0
   * - IR drop
     - 0.44%
   * - power
     - 42.6 mW, 34.5 mW of it in the memories

The mutant draw is the bench's concern. The bench gained scenarios in the
meantime, and the same layout, run again with ``--record`` (commit
9c5d5d2, 37 minutes), caught enough mutants and passed whole:

.. code-block:: text

   PASS  mutants   2 of 2 items passed
   N/A   record    14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS occ_sched: 27 passed
