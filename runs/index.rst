Runs
====

One row per run that reached a stage worth recording. Times are at the SS
corner with 5% OCV and 36 ps setup uncertainty unless the row says
otherwise. The record of each run that decided something is beside this
table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
     - record
