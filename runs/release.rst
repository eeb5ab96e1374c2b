Release run
===========

Release 1.0 was checked from a clean checkout of commit ``7035426`` in an
empty build folder:

.. code-block:: text

   make signoff TOOL_THREADS=8     # 84 minutes, at most 10.6 GB resident
   make handoff TOOL_THREADS=4
   make pin-orders                 # tables equal to the committed ones

``make signoff`` rebuilt every level to GDS, built the pin-move revision on
the routed base, and ran the four whole sign-offs, the project's own checks
on both revisions, the equivalence jobs and the ECO's change count. It
ended ``make signoff: PASS``:

.. code-block:: text

   occ_bank: SIGNOFF PASS occ_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   occ_sched: SIGNOFF PASS occ_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   occ_top: SIGNOFF PASS occ_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   occ_top_eco: SIGNOFF PASS occ_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   own-checks: 7 passed, 0 failed          (base)
   own-checks: 7 passed, 0 failed          (pin-move revision)
   equiv: 3 passed, 0 failed               (base levels)
   equiv-occ_top: PASS                     (pin-move netlist against the RTL)
   occ_top: added 0, removed 0, moved 0, resized 35
   occ_top: added and moved 0, at most 101 (2%)
   occ_top: nets routed again 66, clock nets among them 0 of 132
   occ_sched: added 0, removed 0, moved 0, resized 0
   occ_bank: occ_bank.lef 2de6ac06a73bc4df base, 2de6ac06a73bc4df in the ECO
   occ_bank: final.gds ba3b92ed5ff43bf6 base, ba3b92ed5ff43bf6 in the ECO
   occ_bank: final.v f8e39a2dc267d85e base, f8e39a2dc267d85e in the ECO
   make signoff: PASS

Every level's figures equal those of the closing runs at ``ae40fcc``
(run record *Closing runs of the base*) and the recorded sign-off figures, so sign-off's
``record`` check passed at each level.

.. list-table::
   :header-rows: 1

   * - figure
     - ``occ_top``
     - ``occ_top_eco``
   * - setup / hold, sign-off
     - +100.9 / +10.5 ps
     - +96.1 / +10.5 ps
   * - flat setup at SS / hold at FF, own check
     - +49.4 / +10.3 ps
     - +49.4 / +10.4 ps
   * - IR drop VDD / VSS (estimate)
     - 1.67% / 1.57%
     - 1.67% / 1.57%
   * - frozen against the base
     - not applicable
     - ports, logic, clock tree, placement and outline: 0 changes
   * - mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20

``make handoff`` wrote 11 files and a manifest for each revision into
``build/handoff/base`` and ``build/handoff/eco``. The three SPEF files of a
revision are equal, since one set of extraction rules serves every corner.
The own flat timing of the pin-move revision reads its own constraints
(grant outputs at 600 ps, parser inputs at 576 ps).

Not part of this run: CI, which runs on every landing; the protocol models
(``make model``), last run before the RTL was written; and any check of the
views in the NIC's own tools.
