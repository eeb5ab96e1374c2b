Equivalence of the spare revision
=================================

In the release 1.6 run ``make spare-equiv`` proved the spare bank and the
spare top equal to the patched RTL, but the spare scheduler ended without an
answer (exit 2) after 92 s. The grade scheduler, which is the same layout
without its 63 spare modules, proved in the same job in 33 s. We ran the
scheduler's job again on four threads at ``cfcf0da`` and it ended the same
way after 90 s.

Cause
-----

The candidate has no real difference. Against the grade's routed netlist,
every cell of the grade keeps every pin on the same net except the ``SI``
of the 63 flops that stand behind a spare module, which now take the
module's ``flop_b`` ``QN``. All 3,943 ``SE`` pins reach the ``scan_en`` port
through buffers alone. No spare output reaches any other pin of the grade's
cells, so with ``scan_en`` held at 0 the spares are out of the function.

The equivalence checker pairs registers by name or behaviour. It found no
partner for the 126 spare flops, which is right, but it then left the 63
compare points behind them undecided, because the ``SI`` of a paired flop
rests on an unpaired register even though ``SE`` holds it off. Without those
points it could not relate the two designs' registers at all, and its other
3,042 differing points are the consequence. The bank (46 modules) and the
top (43) passed with the same structure, and so did release 1.5's spare
scheduler with 61 modules, so this is a limit of the checker's search, not
of the layout. The excerpts of its log are in ``tools/README.rst``
(*Checks and equivalence*).

The checker's own setting for registers that nothing reads asks for a
reset and for its check of pulses on clocks to be dropped or handed to the
timer. That would prove the spare levels only after a reset and without the
guard that the grade's proof keeps, so we did not use it.

Fix
---

The job stays the grade's, with no key added. The netlist copy of each
spare level is checked first and fails unless every spare output reaches
only open pins, other spares, or the ``SI`` of a scan flop whose next state
ignores ``SI`` at ``SE`` = 0 and whose ``SE`` comes from ``scan_en`` through
buffers and an even count of inverters. Each such ``SI`` then takes the net
that feeds the first spare flop of its chain. The spares stay in the copy,
so the checker still sees them and their loads on the clock leaves and
``scan_en`` nets (3,943 registers in the candidate against 3,817 in the
golden). The copies of the scheduler and the bank match the grade's netlists
on every pin of the grade's cells (162,626 and 121,092 pins).

A copy with the spare modules taken out altogether also proved (24 s), as
did the copy that keeps them (20 s), so the 63 scan links alone had stopped
the proof.

The check was seen to fail on small cases (``make spare-equiv-selftest``)
and on two changed copies of the routed scheduler:

.. code-block:: text

   spare_010_nand2.Y on _12895_ has another driver, _38149_.Y
   spare_010_nand2.Y on _12895_ reaches \u_slots.slot_limit[100]$_DFF_P_.D of the level's own SDFHx1_ASAP7_75t_L
   spare_000_flop_b.QN on spare_000_chain_b reaches the scan input of \u_slots.slot_limit[101]$_DFF_P_, whose SE is not held at 0 by scan_en

Results
-------

The release 1.6 run's layouts, ``TOOL_THREADS=4``. The checker's time is
its own, and the target's includes the patched sources, the reference and
the copy.

.. list-table::
   :header-rows: 1

   * - level
     - spare modules, links given back
     - release 1.6 run
     - after the fix
     - checker, target
   * - ``occ_sched_900_spare``
     - 63, 63
     - no answer (exit 2), 92 s
     - proved (exit 0)
     - 29.6 s, 47.4 s
   * - ``occ_bank_900_spare``
     - 46, 46
     - proved, 24.2 s
     - proved (exit 0)
     - 18.0 s, 32.7 s
   * - ``occ_top_900_spare``
     - 43, 27
     - proved, 3.5 s
     - proved (exit 0)
     - 3.6 s, 14.4 s

The top gives back 27 links, since 16 of its modules are stitched behind
another module of the same leaf.

Left open
---------

No release run has gone through this change. ``make metal-equiv-cut`` does
not use the check, because there the fix's spares drive functional nets on
purpose, and its job proves them. The copy leans on the Liberty views'
next-state functions for what ``SI`` does at ``SE`` = 0.
