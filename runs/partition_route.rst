First routed partitions
=======================

The first run of the new stages took the placed bank and scheduler at
their earlier outlines (120.0 x 88.2 um and 68.3 x 181.6 um) through the
clock tree, the global and the detailed route (flow at commit 389fa1e, four
threads). It decided two things: how the router reaches the memories' pins,
and the partitions' outlines.

Memory pins
-----------

The bank's detailed route stopped after 17 rounds with 1,382 violations,
all of them on M4 and M5 at the pin edges of the memories, in the 8 um gaps
between the facing pairs:

.. code-block:: text

   [WARNING DRT-9910] 1382 violations are left after 17 rounds; this layout does not close.
     743 Metal Spacing M4    180 Lef58SpacingEndOfLine M4    173 Lef58EolKeepOut M4
     133 Short M4             91 Corner Spacing M4             30 Lef58EolKeepOut M5

The routes showed the cause. The router dropped an M4 to M5 via right on
a memory pin, where an M5 track crosses the pin, and the via's M4
enclosure reached 31 nm into the memory. The memory's M4 obstruction starts
100 nm inside its edge and counts as wide metal, which needs 72 nm of
spacing, so every such via was 3 nm short. We put an M5 keep-out over each
memory's pin column, reaching 30 nm into the memory, before the global
route. The router then leaves each pin on M4 and climbs outside the memory.

.. list-table::
   :header-rows: 1

   * - ``occ_bank``
     - violations after detailed route
     - detailed route time
   * - no keep-out
     - 1,382 (17 rounds)
     - 105 s
   * - M5 keep-out over the pin columns
     - 0
     - 8 s

The scheduler, with the same keep-out, routed with no violation as well.

Outlines
--------

The same run measured what each partition grows by after synthesis. The
plan's factor of 1.35 overestimated both, and the routed layouts ended
under their targets:

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cell area
     - routed cell and tap area
     - growth
     - routed utilization
     - target
   * - ``occ_bank``
     - 3,311 um2
     - 4,034 um2
     - 1.22
     - 49.9%
     - 54%
   * - ``occ_sched``
     - 3,828 um2
     - 4,833 um2
     - 1.26
     - 47.4%
     - 50%

``outlines.py`` now takes each level's routed growth, and gave 115.2 x
84.8 um for the bank and 67.1 x 181.6 um for the scheduler. The next runs
ended at 54.1% and 49.7%; the scheduler was then trimmed to 66.8 um and
ended at 49.9%. The die follows at 322.2 x 201.6 um.
