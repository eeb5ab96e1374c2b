First synthesis and the list depth
==================================

The first synthesis of every level ran with the list depth at the planned
28 (flow at commit db82884, SS libraries, the func constraints of each
level), and the first global placement followed it. The placed counts
exclude tap cells.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - registers
     - placed cells
     - placed utilization
   * - ``occ_bank`` (each of 4)
     - 28,759
     - 5,305
     - 31,687
     - 48.0%
   * - ``occ_sched``
     - 28,658
     - 3,733
     - 33,784
     - 43.1%
   * - ``occ_top`` (own logic)
     - 2,539
     - 610
     - 4,684
     -
   * - all levels
     - 149,233
     -
     - 165,216
     -

The whole block came out at 165,000 placed cells against the 112,000 that
the requirements aim at. The list depth is the only size setting, and the
bank's own synthesis gave 25,050 cells at depth 20, 29,202 at 28 and 30,923
at 32 (about 500 cells an entry). Even at 20 the placed total comes to
about 148,000, 32% above the aim, so no depth in the accepted range comes
within 10%. We set ``SORT_DEPTH`` to 20, the nearest, and neither pad nor
cut the function.

Three things make the difference against the plan's estimates. Every flop
of the kit's scan-capable library has only an inverted output, so each of
the 25,000 registers also costs an inverter once register polarity is kept
for the equivalence check. The scheduler's per-sender totals, with their
forwarding and merge buffers, and its 16-by-16 ranking came to 28,700
cells against 22,000 planned. The top's own logic came to 2,500 cells
against 10,000, which partly offsets the other two.
