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

Partition draws
---------------

The sign-off of each partition draws its own 30 and 20 mutants in its own
RTL and runs them through the top's testbench. The first bank run caught
21 of 30 and 17 of 20, and the first scheduler run 24 of 30 and 16 of 20.
As for the top, each survivor was traced to the pins and the revoke and
regs runs gained directed scenarios. The vectors only grew at the end of
those runs, so every mutant that an earlier cycle caught is still caught
there.

.. list-table::
   :header-rows: 1

   * - partition
     - draw
     - first run
     - after the directed scenarios
   * - ``occ_bank``
     - all modules
     - 21 of 30 (70%)
     - 28 of 30 (93%)
   * - ``occ_bank``
     - control logic
     - 17 of 20 (85%)
     - 20 of 20 (100%)
   * - ``occ_sched``
     - all modules
     - 24 of 30 (80%)
     - 30 of 30 (100%)
   * - ``occ_sched``
     - control logic
     - 16 of 20 (80%)
     - 17 of 20 (85%)

The right-hand column comes from ``signoff run --only bench,mutants -j 6``,
at commit 271cf06 for the bank and 4080633 for the scheduler (about 3
minutes for the mutants and 50 s for the bench in each). The draws were
the same as in the first runs. The twelve runs take 4.9 s together in
Verilator.

The new scenarios, all in the revoke run unless noted:

- Sender 0x10A (bit 8 set) is revoked with eight messages listed across
  the four banks, seven of them never granted because the credits were
  held. After the lift each bank's refill search has its own pattern: a
  lone pending slot reached only through the wrap (0x0C8), pairs that
  cross a subtree (0x169 and 0x1A2, 0x223 and 0x27C), and three slots in
  bank 3 with the rotation pointer below them. The shortest messages are
  the ones a wrong search brings back late, so they are granted first.
  0x364 is opened twice, so its generation bit is 0, and it returns with
  1000 bytes to go, below ``WINDOW``. The sender is then revoked once more
  and lifted by a header to 0x364, which must not be granted again.
- Slot 0x2FF is evicted by revocation while bank 2 has nothing to read,
  two edges after the refill search came up empty. The lifting header
  then has to wait for the refill.
- Eight silent messages from eight senders sit in table places 0 to 7 and
  are revoked in turn, each letting in one of eight shorter waiting
  messages. This runs at ``TIMEOUT`` 300 and again at 1100, whose last
  count before expiry (1099) has bit 10 set.
- Sender 0x5B times out while its two waiting messages are bank 0's heads
  1 and 3, behind heads without headroom, with eight messages
  outstanding. No grant may go to them in the edges before the bank drops
  them.
- A sender overruns its grant: the header that ends its message reaches
  the table at the edge that picks the same message again, as bank 2's
  head 3. The message must leave the table there, so its silence revokes
  nobody.
- In the regs run, full-rate traffic from senders 300 to 330 is read
  during and after it, since until now only totals of senders below 256
  were read.
- In the regs run, twelve senders send one header each at consecutive
  edges across a step of the 1024-edge arrival stamp, and their
  ``SENDER_LAST`` is compared exactly. The generator otherwise leaves a
  stamp within 8 edges of a step uncompared, but no reset intervenes in
  that run.

The survivors that remain:

.. list-table::
   :header-rows: 1

   * - partition
     - survivor
     - change
     - why no test reaches it
   * - ``occ_bank``
     - 11
     - one entry's term of the list clock enable stuck on
     - adds list clock pulses at edges where no entry changes, which
       reload the same values
   * - ``occ_bank``
     - 16
     - bit 1 of the rotation pointer stuck at 0 in the compare for slot 120
     - equivalent: the compare changes only for a pointer of 120 or 121
       with bit 1 set, and neither has it
   * - ``occ_sched``
     - 95
     - a merge buffer entry takes the sender of every update
     - shows only when a register read of the sender totals parks an
       update in the merge buffer, and the edge at which a read lands is
       not fixed across the crossing, so the reads under traffic in the
       regs run did not reach it
   * - ``occ_sched``
     - 98
     - the selected sender loads at every edge, not only on a request
     - ``SENDER_SEL`` cannot change while a read waits, because the
       register port serves one access at a time
   * - ``occ_sched``
     - 102
     - the fresh flag of merge buffer entry 0 is kept on a forward
     - as for 95, needs a parked update
