Silence-timer ECO of the scheduler
==================================

.. note::

   Superseded. This record is release 1.1's form of the silence-timer
   revision, in which the scheduler alone carried the fix and was laid anew.
   It missed the ECO rules (40,940 cells added or moved against 714, a new
   clock tree) and the scheduler's utilization (55.6% against 50% +/- 2),
   and it was withdrawn from ``make signoff`` and CI. The revision is now an
   ECO of all three levels on the banks' raise flag (*Basella-OCC
   specification*, section *Silence-timer revision*). Release 1.1's commit
   ``f502bfe`` still builds this form.

The silence-timer revision changes the scheduler's RTL (the patch in
``eco/timer``): the table keeps each entry's received bytes, the slots
register the heads' received bytes for the entry's start, and the timer
restarts only on an arrival that raises them. The revision is meant to reach
the next stepping as an ECO on the routed scheduler of release 1.0, with the
clock tree frozen and at most 2% of the scheduler's instances added or
moved.

``make timer-sched`` builds it into ``build/flow/occ_sched_timer`` from the
base's ``final.odb`` and ``final.def`` and leaves the base's folder alone.
Synthesis reads the patched copy that ``make timer-src`` writes.
``flow/eco_cones.py`` then simulates the new netlist and the routed design
on the same random patterns, with registers, ports and memories cut open,
and gives every end whose function changed the new logic. Where the old
logic first meets the change, a routed net takes the new function (a patch
point) and the logic behind it stays. Otherwise the end's cone is copied,
reusing the routed nets that already carry a function. Gates left without a
load are swept. New flops become scan flops on the nearest clock leaf and
join the chain behind a flop of that leaf. ``flow/eco_sched.tcl`` applies
the edits in the router, legalizes the new cells with every base cell
locked, repairs with the base untouchable, routes incrementally and checks
the wiring. ``flow/final.tcl`` and the views would follow as for the base.

Result
------

The stage does not close, and the fix does not fit the ECO rules. No final
database, DEF, netlist, GDS, LEF or timing view of the new scheduler
exists, so the top of this revision has nothing to read from this stage
yet. Two sets of patches were run:

* the scheduler patch alone (``10-rtl.patch``, commit ``16a9a84``), which
  went through the repair to the detailed route, where the router stopped
  with 196,006 violations;
* that patch with the lift rule (``15-rtl-lift.patch``, commit
  ``8c9dfd1``), the revision as it stands, whose first incremental global
  route already stopped on congestion (``GRT-0232``): 67% of the die asked
  for more tracks than detailed routing can fill, up to 1002% near
  (2.3, 116.3) um.

.. list-table::
   :header-rows: 1

   * - figure
     - base (release 1.0)
     - scheduler patch alone
     - with the lift rule
   * - register ends changed
     -
     - 1,505
     - 1,883
   * - registers added
     -
     - 576
     - 608
   * - patch points, ends they set right
     -
     - 63, 511
     - 275, 105
   * - gates copied, gates swept
     -
     - 3,763, 2,665
     - 6,927, 4,771
   * - cells added (limit 714), moved
     - 35,737 cells
     - 8,718 with the repair, 0 moved
     - 7,535 before any repair
   * - setup, slow corner
     - +19.8 ps (sign-off)
     - -1,050.3 ps on global routes after repair
     - not reached
   * - hold, fast corner
     - +10.4 ps (sign-off)
     - +6.3 ps on global routes after repair
     - not reached
   * - router
     - 0 violations
     - 196,006 violations after three calls
     - global route stops (``GRT-0232``)
   * - scan chains (flops)
     - 933, 933, 933, 934
     - 1,038, 1,077, 1,070, 1,124
     - 997, 1,141, 1,088, 1,115
   * - clock leaves that take new flops
     -
     - 89, at most 19 new flops on one
     - 93, at most 19 on one

Cause and fix
-------------

The scheduler patch adds 576 registers: ``u_slots.slot_received``
(16 x 24 bits) and ``u_table.entry_received`` (8 x 24 bits), and the lift
rule 32 more (``u_table.due_entry`` and ``u_table.entry_held``). These
flops alone are 85% of the 714 cells that the 2% rule allows, and their
logic has to come with them, so the rule cannot hold for this fix whatever
the flow does. What limits it is the new state, not the size of the logic
around it.

The figures below are those of the scheduler patch alone, the last run
that reached the repair and the detailed route. The comparison found 1,505
register ends whose function changed, among them all 512 bits of
``u_table.revoked``, because the revoke decision now waits for a raising
arrival, and the 192 timer bits of the table:

.. code-block:: text

   ends changed 1505
   registers added 576
   patch points 63
   ends set right by patch points 511
   cells copied 3763
   cells swept 2665

The 63 patch points replace the old revoke and due decision, and so set the
revoked bits right with no copy of their per-sender logic. The other ends,
the timers, the due registers, the slots' candidacy and order and the new
registers, take copied cones of 3,763 gates, which the sweep offsets by
2,665 gates of old logic. Before any repair the ECO had thus already added
4,339 cells.

Timing then fails by far. The new compare of the arrival's end with the
entry's received bytes, and the load of a new entry from the pick's
received bytes, sit in series behind the pick in one cycle. Synthesis
leaves fan-out to the layout's repair, so the copied cones first hung on
nets of up to 595 loads, which gave -5.8 ns. Buffers of the new netlist are
copied as they stand, and a new load takes the nearest net of a base
fan-out tree that carries its function, but that still left -2.7 ns:

.. code-block:: text

   == cones copied and placed
   slow  setup  -2671.7  hold    -61.8
   == fan-out and slew repaired
   slow  setup  -2005.0  hold    -62.1
   == setup repaired
   slow  setup  -1054.7  hold     19.5
   fast  setup   -312.2  hold      2.9
   == hold repaired
   slow  setup  -1050.3  hold     19.5
   fast  setup   -305.7  hold      6.3

Sizing alone cannot mend a miss of this size, so the stage also lets the
repair buffer the new nets. The repair added 4,379 cells, 1,266 of them
hold buffers. The new cells are spread over squares of 4.32 um whose cells
fill at most 60%, because a trial patch of the table alone, placed where its
connections pulled it, asked for 182% of the tracks in the middle of the
table. The global route of the real patch still asks for 285% of the tracks
near the east edge of the table, and the detailed route does not
converge.

With the lift rule the table also moves its entries' slots, senders and
granted bytes on new conditions, so 344 more ends change, the patch points
set only 105 ends right, and the copies grow to 6,927 gates. Placed at the
same density, the new cells ask for ten times the tracks near the west
edge, where the heads of banks 0 and 1 enter, and the global route stops
before any repair. A run with the squares filled to at most 45%
(``SCHED_TIMER_DENSITY=0.45``) spread the wires further and stopped the
same way, with 95% of the die over capacity and 1014% at the same place.

Closing this revision needs either a new layout of the scheduler from the
patched RTL, with its own clock tree, or an ECO rule that allows far more
than 2% of new cells. The revision takes the first (next section), and the
ECO stays as ``make timer-sched-eco``.

Checks of the edits
-------------------

Random patterns can miss a change that shows only on a rare value, such as
one sender of 512, so ``flow/eco_cones.py`` counts every end whose new cone
reads a new register as changed, and checks the edited design against the
new netlist on patterns of a second seed. Where that check finds an end
wrong, the end is copied in the next round and the reused nets that
differed are banned. Runs of both sets of patches needed two rounds and
then found no difference.

That check is not a proof. Simulating the netlist that the router wrote
after the edits of the scheduler patch alone (``eco_edited.v``) with
patterns of another seed still found two revoked bits wrong
(``u_table.revoked[66]`` and ``[281]``), whose patch points are only
exercised by one sender of 512. The equivalence checker found the same
edited netlist not equal to the patched RTL:

.. code-block:: text

   $ make equiv-occ_sched BUILD=build/timer_layout/edited EQUIV_STAGE=eco_edited \
       EQUIV_FILELIST_occ_sched=build/timer/src/filelists/occ_sched.f
   Verdict: NOT-EQUIVALENT (exit 1)
   the designs differ at st_outstanding[0] in frame 103; suspect cell _38893_ (XNOR2x1_ASAP7_75t_SL)

The synthesized netlist of that patched RTL is equal to it (the same job on
``build/flow/occ_sched_timer/synth.v``, verdict EQUIVALENT), so the fault
lies in the edits. With the lift rule the result is the same: the edited
netlist differs at ``st_outstanding[0]`` in frame 12 (suspect cell
``_28949_``, an ``OR2x2_ASAP7_75t_R`` of the base), while the synthesized
netlist is equal to the patched RTL. Edits made with no patch points
(``--patch-points 0``, 7,039 gates copied) fail at the same point, so the
fault does not lie in the patch points. It was not found.

A proof of every end that the edits reach, by the SMT solver with 5 s an
end, was tried next. Telling the 929 changed ends of the base apart took
135 s, but on the edited design the 1,505 changed ends and those behind the
patch points had not finished after 25 minutes, and the run was stopped.
That proof is not in the committed script.

ECO count
---------

``signoff/scripts/eco_count.py`` now judges the clock tree by the buffers
and gates that drive the base's clock nets, so that a new flop on an
existing leaf passes while a new clock net, a clock pin that changes leaf or
a new cell clocked off the base's nets fails. On the base's own DEF it
passes (35,741 cells with the four memories, limit 714), and the top's
pin-move count still passes. It was seen to fail on the base's DEF with 715
buffers added, and to pass with 714:

.. code-block:: text

   $ python3 signoff/scripts/eco_count.py --level occ_sched \
       --base build/flow/occ_sched/final.def \
       --eco build/timer_layout/bad/occ_sched_added_715.def
   occ_sched: 35741 cells in the base (taps and fill aside)
   occ_sched: added 715, removed 0, moved 0, resized 0
   occ_sched: added and moved 715, at most 714 (2%)
   occ_sched: nets routed again 0, clock nets among them 0 of 157 without a flop added or removed
   occ_sched: clock tree cells 156, changed 0; flops added on 0 existing clock nets
   occ_sched: FAIL, 715 cells added or moved, over 714

The two DEFs were written from the base's ``final.def`` by adding 714 and
715 ``BUFx2_ASAP7_75t_R`` components named ``probe_N`` to its component
section. They are not kept in the repository.

The stage writes the layout that failed as ``eco_failed.def``, and the
count on it gives the ECO's own figures. No cell of the base moved or
changed size and no clock tree cell changed, but the router took four
trunk nets of the clock tree up again while it tried to make room, which
the frozen tree does not allow:

.. code-block:: text

   occ_sched: added 8718, removed 2665, moved 0, resized 0
   occ_sched: added and moved 8718, at most 714 (2%)
   occ_sched: nets routed again 4672, clock nets among them 4 of 157 without a flop added or removed
   occ_sched: clock tree cells 156, changed 0; flops added on 89 existing clock nets
   occ_sched: FAIL, 8718 cells added or moved, over 714
   occ_sched: FAIL, clock nets routed again: clknet_0_clk clknet_1_0_0_clk clknet_2_0_0_clk clknet_2_1_0_clk

Not checked
-----------

With no routed layout, these were not run on the revision: the ECO count
on a final DEF, ``make timer-equiv`` on a final netlist, the scan shift
check with the new chain lengths, timing from the final extraction at both
corners, the GDS and the views. The counts above come from the DEF of the
route that failed (scheduler patch alone). For the revision with the lift
rule there is no DEF at all, since its run stopped at the global route.

The layout that the revision takes
----------------------------------

.. image:: ../doc/images/occ_sched_timer_routed.png

``make timer-sched`` lays the scheduler anew from the patched RTL with the
flow's own stages, in the same outline and with the same pins as release
1.0, so the top's view of it keeps its shape. With the base's repair margins
the first full layout missed setup by 13.7 ps at the slow corner, on the new
compare of the arrival's end with an entry's received bytes, which synthesis
had built as a ripple of 17 gates. The compares against the arrival's end
were then written as trees (``exceeds`` in the patched package), which left
-1.3 ps on a path of release 1.0 (``head_remaining`` to
``u_slots.slot_limit``, a ripple adder). The revision's settings
(``flow/settings/occ_sched_timer.toml``) keep 45 ps of setup in repair and
swap cells on paths under 65 ps to SLVT.

.. list-table::
   :header-rows: 1

   * - layout
     - setup, slow (flow)
     - hold, fast (flow)
     - cells placed
     - utilization
   * - base margins, ripple compares
     - -13.7 ps
     - +12.0 ps
     - 39,684
     - 54.7%
   * - base margins, tree compares
     - -1.3 ps
     - +8.0 ps
     - 40,155
     - 55.2%
   * - 35 ps and 50 ps
     - +3.8 ps
     - +9.3 ps
     - 40,636
     - 55.5%
   * - 45 ps and 65 ps (taken)
     - +7.1 ps
     - +8.8 ps
     - 40,999
     - 55.6%

The whole sign-off run of that layout (``signoff/occ_sched_timer.toml``,
main build at the layout of commit ``4bc02be``'s vectors) passed 27 groups:
setup +12.8 ps at SS (``bank0_head_remaining[74]`` to
``u_slots.slot_limit[95]``), hold +7.3 ps at FF, IR drop 0.44% (VDD) and
0.43% (VSS) against 0.6% (estimates), no router violation, DRC and LVS
clean, line and branch coverage 99.5% and 98.3%. It failed three groups:

.. code-block:: text

   FAIL  frozen       3 of 5 items passed
           fail clock_tree: 4543 changes
           fail placement: 35678 changes
   FAIL  mutants      1 of 2 items passed
           fail control: 65 % (at least 70), 13 of 20 caught
   ERROR record       runs/signoff.csv has no row for occ_sched_timer

The frozen table fails as it must for a new layout, and stands in
``signoff/pending`` with the change count (``make timer-eco-count``: 40,940
cells added or moved against 714, 341 clock tree cells changed; the top and
the banks pass). The control draw's survivors were the tree compare at
single table places and the lift's late clear; directed scenarios in
``revoke`` (commit ``614919e``) catch them, and the draw then caught 17 of
20, the three survivors being those of release 1.0. The record row comes
from the release run. The netlist is proved equal to the patched RTL
(``make timer-equiv``, verdict EQUIVALENT).

