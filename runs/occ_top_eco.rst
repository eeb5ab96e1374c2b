Pin-move ECO of the top
=======================

The pin-move revision takes the routed base top as it stands and changes
only what the next stepping asks for. The 66 pins of the grant credit link
(``grant_valid``, ``grant_data[63:0]``, ``grant_credit``) leave the north
edge above the scheduler and go to the east edge, inside the north strip,
from y = 192.6 to 200.6 um on M4 and M6 in turn. The grant outputs are
timed at 600 ps and the header inputs at 576 ps
(``constraints/occ_top_eco.func.sdc``). The grant logic already sits in the
north strip, so that stretch of the east edge keeps every wire of the link
in the strip, where the top's signals run anyway, and no wire has to cross
a partition or the middle channel.

``make eco`` builds the revision into ``build/flow/occ_top_eco`` from the
base's ``final.odb`` and the partitions' views, and leaves the base's
folders as they are. ``flow/eco_pins.py`` finds the ports by name pattern,
the edge from the die box and the strip from the partitions' outlines in
the base's DEF, and writes the new pin places. ``flow/eco_top.tcl`` then
moves the pins, routes the moved nets again, sizes the port buffers and the
cells of any path under the setup margin, routes incrementally and checks
the wiring, and ``finish_top.tcl`` fills, extracts and reports as for the
base.

Cause and fix
-------------

Once the pins have moved, each grant output's port buffer drives 130 to
190 um of wire along the strip to the east edge. On the base layout of
commit 7b5a8fc, 14 of these buffers (``BUFx2``) broke the 320 ps slew limit,
up to 406 ps, and 35 were over the 272 ps that the flow keeps in hand:

.. code-block:: text

   output221/Y                           320.00  406.35  -86.35 (VIOLATED)
   output206/Y                           320.00  391.34  -71.34 (VIOLATED)

Each of those buffers is sized up where it stands (``BUFx3`` served for
all 35), so no cell is added for the longer wires. A cell grows only where
its row leaves room for the larger cell and the one site of padding on each
side, so no cell of the base moves.

The worst path through the moved pins is ``grant_valid``. Its register sits
in the south strip beside its second reader, the grant counter, on a leaf
that the tree brings about 80 ps after the mean, so its path runs up the
west channel and then along the whole north strip. On an earlier base
layout (commit 55444e3) it missed by 91 ps once the pins had moved; a scripted
step that sizes the buffers and inverters of each path under the 10 ps
setup margin, one step at a time and keeping the step that gains most,
brought it to +16.2 ps on the global routes with four repeaters and the
port buffer sized. On the base of commit 7b5a8fc it meets with 85.3 ps
before any repair, and the step has nothing to do.

Runs
----

.. list-table::
   :header-rows: 1

   * - ECO commit
     - base layout
     - result
   * - before f9e4e7e
     - copy of the base of commit 32309b3
     - the stock ``repair_timing`` for the one failing path sized the
       whole top afresh and padded every narrow hold end: 260 and 25
       buffers, over the budget of 99; not kept
   * - f9e4e7e
     - base rebuilt after commit 20d762d
     - the repair's hold step put one buffer beside the register port, and
       the route left ``reg_addr[2]``, ``reg_addr[7]`` and ``reg_write``
       open, and the extraction stopped on them
   * - f2409ea
     - the same
     - own sizing step instead of the repair; 0 added, 4 moved, 44 resized
   * - f73febd
     - base after commit 55444e3
     - the first detailed route left four opens on ``hqm_data`` pins, which
       a second call from its wires closed; 0 added, 6 moved, 37 resized
   * - 0b40ea9
     - base after commit 7b5a8fc
     - sizing in place only; 0 added, 0 moved, 35 resized

Changes against the base
------------------------

``make eco-count`` compares the routed DEFs of the base and the revision
(``signoff/scripts/eco_count.py``). It counts the top's own cells (taps and
fill aside), fails when more than 2% of them are added or moved, and fails
on any change to a cell on a clock net of the base or to a clock net's
wires, other than a new flop on an existing leaf. The revision reads the
scheduler's and the banks' layouts and views from the base's folders, so
the scheduler's count compares the file with itself, and the banks'
checksums of LEF, GDS and netlist show the files that both revisions read.
On the layout of commit 0b40ea9:

.. code-block:: text

   occ_top: 5079 cells in the base (taps and fill aside)
   occ_top: added 0, removed 0, moved 0, resized 35
   occ_top: added and moved 0, at most 101 (2%)
   occ_top: nets routed again 66, clock nets among them 0 of 132
   occ_top: PASS
   occ_sched: added 0, removed 0, moved 0, resized 0
   occ_sched: PASS
   occ_bank: occ_bank.lef 2de6ac06a73bc4df base, 2de6ac06a73bc4df in the ECO
   occ_bank: final.gds 4d553f69ec61a47f base, 4d553f69ec61a47f in the ECO
   occ_bank: final.v f8e39a2dc267d85e base, f8e39a2dc267d85e in the ECO

The count was seen to fail on a copy of the revision's DEF in which a
short script in the build folder shifted 102 of the base's cells by one
site, one more than the 2% allow:

.. code-block:: text

   occ_top: added 0, removed 0, moved 102, resized 35
   occ_top: added and moved 102, at most 101 (2%)
   occ_top: FAIL, 102 cells added or moved, over 101

Sign-off's ``frozen`` check holds the same layout to the base's
``final.def`` on ports, logic, clock tree, placement and outline (below).

Timing
------

The flow's own figures, at SS with the functional constraints, from
``final_summary.rpt`` of ``make route-occ_top`` (base, its own
constraints) and of ``make eco`` at commit 0b40ea9 (revision, its
constraints), both on extracted wires. The worst path of both is the depth
filter's own update (``u_overcommit.filtered``), away from the moved pins.
In the revision the header inputs come next, at +111.7 ps with their
576 ps budget.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision
   * - setup WNS at SS, ``func``
     - +90.1 ps
     - +90.1 ps
   * - hold WNS at SS / FF, both modes
     - +40.2 / +12.7 ps
     - +40.2 / +12.7 ps
   * - setup WNS at FF, ``func``
     - +350.8 ps
     - +350.8 ps
   * - cells (taps and fill aside)
     - 5,079
     - 5,079
   * - cell area
     - 722.3 um2
     - 722.8 um2

Through the moved pins alone, on the global routes of the stage
(``eco_timing.rpt``), the worst path went from +85.3 ps with the pins moved
to +125.2 ps with the port buffers sized, and the 14 slew violations to
none.

Sign-off
--------

The whole run ``signoff run signoff/occ_top_eco.toml -j 4 --record --out
build/signoff_runs/occ_top_eco`` at commit 3efb8eb, on the layout that
``make eco`` built at commit 0b40ea9 (the stage's scripts are the same at
both), took 34 minutes and ended in ``SIGNOFF PASS``. ``make eco`` at commit
628907f, which takes the wiring check from the router's hook, writes the
same DEF and netlist.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 30 s
   PASS  crossings    10 of 10 items passed, 46 s
   PASS  electrical   13 of 13 items passed, 167 s
   PASS  slack        36 of 36 items passed, 168 s
   PASS  ir           2 of 2 items passed, 366 s
   PASS  drc          3 of 3 items passed, 1608 s
   PASS  mutants      2 of 2 items passed, 1776 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS occ_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - revision
   * - setup WNS, ``func`` at SS / FF
     - +96.1 / +348.7 ps
   * - hold WNS, both modes at SS / FF
     - +35.3 / +10.5 ps
   * - frozen: cells added, removed, moved, resized
     - 0, 0, 0, 35
   * - frozen: nets routed again
     - 66
   * - static drop (limit 2.4%)
     - 1.67% (11.7 mV)
   * - power
     - 203.1 mW
   * - utilization
     - 80.0%

The figures went into ``runs/signoff.csv`` under ``occ_top_eco``.

Four earlier whole runs did not pass:

.. list-table::
   :header-rows: 1

   * - commit
     - end
   * - 9b5bb95
     - stopped after 11 minutes: ``crossings`` failed on the base's new
       chains, and ``power`` and ``ir`` could not read the scheduler's
       report, which the scheduler's own run was writing again
   * - e6e19dd
     - stopped after its first groups, once the base's constraints changed
       (commit 55444e3) and the base was routed again
   * - f73febd
     - ``SIGNOFF FAIL``: ``mutants`` (25 of 30, the bench's figure then),
       ``levels`` (the scheduler was rebuilt during the run, and its own
       run had not judged the new GDS yet) and ``crossings``
   * - 0b40ea9
     - ``SIGNOFF FAIL``: ``crossings`` alone

The last of them failed so:

.. code-block:: text

   FAIL  crossings    9 of 11 items passed, 53 s
         fail other/u_reg_port.*: u_reg_port.*: matches no crossing that an earlier entry has not taken
         fail other/scan_lockup_*: scan_lockup_*, u_sched.scan_in*: matches no crossing that an earlier entry has not taken

The scan crossings that the configuration lists are those of the base's
stitching, which has changed with each base layout: chain 4 ended on
``reg_ack`` with a lockup latch into the scheduler on the base of commit
20d762d, and ends on the last stage of the ``reg_clk`` reset synchronizer
on the base of commit 7b5a8fc. Sign-off fails an entry that matches
nothing, so the configuration lists exactly the present one (commit
3efb8eb), and a new base layout may need it changed again.

Equivalence
-----------

``make eco-equiv`` runs the top's own equivalence job (``make
equiv-occ_top``) on the revision's ``final.v`` in a build folder of the
revision, against the RTL with the partitions as black boxes and
``scan_en`` held at 0. At commit 3efb8eb it ended with ``Verdict:
EQUIVALENT (exit 0)``. The scheduler and the banks are not changed, so their
own proofs stand.

A clock buffer shifted by one site in another copy (``clkbuf_leaf_0_clk``)
failed the count too, with ``FAIL, 1 clock tree cells changed``.

Own checks
----------

``make eco-own-checks`` runs the project's own checks on the revision, with
the base's partitions and the revision's sign-off run in place of the
base's top, all seven in one call, at commit 141a7c2 after the sign-off run
above. Every one passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - setup +49.4 ps at SS, hold +23.2 ps at SS and +10.4 ps at FF
   * - clock tree, ``clk`` at SS
     - 373.7 ps insertion, 40.4 ps skew
   * - SLVT
     - 10.9% of all levels' cells
   * - utilization and channels
     - 54.0% and 49.7%, channels 11.968 to 12.000 um
   * - keep-out
     - no cell, wire or pin inside
   * - scan shift
     - all eight chains, 22,555 flops
   * - four-state
     - ``hdr_ready``, ``hqm_ready``, ``grant_valid`` and ``reg_ack`` known
       after reset

Not checked
-----------

* Flat timing reads the top's constraints from the base's own files, so
  it times the grant outputs and the header inputs at the base's 480 ps.
  The revision's 600 ps and 576 ps are held by sign-off's ``slack`` and
  ``sdc`` checks, which time the partitions by their views.
* ``make signoff`` does not build or judge the revision yet; it is built
  and judged by ``make eco``, ``make eco-count``, ``make eco-equiv``,
  ``make eco-own-checks`` and its own sign-off run.
* No cell was added here, so the count's rule for a new flop on an
  existing leaf has not met a real case.
* The base's layout was rebuilt several times while this work went on,
  and the ECO and every figure above are of the base built after commit
  7b5a8fc. A later base needs ``make eco`` and the sign-off run again, and
  the scan crossing that the configuration lists may change with it.
