Mutant runs
===========

The mutant check draws 30 mutants over all modules and 20 more in control
logic. Its first run (commit 79b9c4d, `signoff run --only mutants -j 6`,
15.4 minutes) caught 18 of 30 and 13 of 20, against bars of 85% and 70%.
Each survivor was traced from its RTL line to the behaviour at the pins
that it would change, and the generator gained directed scenarios in the
runs where they fit. The draw did not move between the runs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - all modules
     - control logic
   * - first
     - 79b9c4d
     - 18 of 30 (60%)
     - 13 of 20 (65%)
   * - after the directed scenarios
     - 2e94dde
     - 24 of 30 (80%)
     - 18 of 20 (90%)

The new scenarios: a first header with no bytes (no grant may follow until
bytes arrive); a header and a reopen of its slot one cycle apart; revoked
senders' messages brought back by the refill after the lift, with the
pending slots at the ends of the refill's search order and a single
pending slot; a lift that reaches a revoked entry deep in a list; an
eviction at an edge with nothing else to do; eight messages outstanding at
degree 8 with one revoked on time and a ninth granted at once.

Eight survivors remain, and no test from the pins reaches them within the
bench's time:

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - why no test reaches it
   * - 4
     - the register file's stale flag never set
     - shows only if the request is still seen high when a clk reset of at
       least 16 cycles ends; the ``reg_clk`` side has dropped it by then
   * - 18
     - a length bit stuck in the window compare at the open
     - changes only the granted bytes of a message that needs no grant
   * - 19
     - reset of one list entry's closed flag
     - the flag is read only while the entry is in use
   * - 21
     - reset of one bank's fresh bits
     - every open sets the bit before anything reads it
   * - 22
     - one compare of the third revoke candidate
     - three messages can never be due at one edge
   * - 29
     - one list's clock enable stuck on
     - adds clock pulses that reload the same values
   * - 104
     - forwarding from a refill read at stage 3
     - a refill's values already equal the slot's state there
   * - 105
     - timer bit 20 of one table entry stuck at 0
     - needs 2^20 silent cycles
