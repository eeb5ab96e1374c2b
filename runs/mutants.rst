Mutant runs
===========

The mutant check draws 30 mutants over all modules and 20 more in control
logic. Its first run (commit 79b9c4d, `signoff run --only mutants -j 6`,
15.4 minutes) caught 18 of 30 and 13 of 20, against bars of 85% and 70%.
Each survivor was traced from its RTL line to the behaviour at the pins
that it would change, and the generator gained directed scenarios in the
runs where they fit. The draw did not move between the first two runs.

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
   * - with the reset bypass
     - 9e55cc5
     - 24 of 30 (80%)
     - 18 of 20 (90%)
   * - after the third round
     - f81c04a
     - 25 of 30 (83%)
     - 18 of 20 (90%)
   * - with ``reg_clk`` at 125 MHz
     - e6999b8
     - 26 of 30 (87%)
     - 18 of 20 (90%)
   * - closing sign-off
     - ae40fcc
     - 26 of 30 (87%)
     - 18 of 20 (90%)

The new scenarios: a first header with no bytes (no grant may follow until
bytes arrive); a header and a reopen of its slot one cycle apart; revoked
senders' messages brought back by the refill after the lift, with the
pending slots at the ends of the refill's search order and a single
pending slot; a lift that reaches a revoked entry deep in a list; an
eviction at an edge with nothing else to do; eight messages outstanding at
degree 8 with one revoked on time and a ninth granted at once.

The reset bypass of commit be26072 added ``occ_reset_bypass``, which
renumbered the draw and brought in one new mutant (16, the bypass's
``test_mode`` term). Apart from that the draw is the same, so a survivor
below carries its new number. The last two rows come from ``signoff run
signoff/occ_top.toml --only mutants -j 4`` (13.5 and 14.0 minutes). At
9e55cc5 every scenario below but the ``test_mode`` one was in. They
caught the revoke compare, and the new mutant 16 survived in its place.

The third round added these scenarios:

- Revoke run: three table entries are due at one edge. Two pairs of timers
  restart together (an arrival beside each of two first grants, which held
  credits let through at consecutive edges), so one entry is still due
  from the edge before when the second pair expires. An arrival meets the
  first due entry and a close the second, and the revocation falls to the
  third, in table place 5, whose sender 0x1A6 has bit 6 clear. A wrong
  compare of that candidate's sender leaves the entry in the table, which
  is revoked again one edge later, so ``REVOKE_COUNT`` reads 0x28 instead
  of 0x27.
- Reset_clk run: a ``CTRL`` write of 0 raised one to three edges before a
  16-cycle ``rst_n`` pulse, at ten phases of ``reg_clk`` against ``clk``
  0.4 ns apart, and a read of ``ID`` raised as the reset ends. The vectors
  can now lengthen one low phase of ``reg_clk`` (bits 155 to 149, in
  0.1 ns), so the clock is never faster than 250 MHz. ``CTRL`` must read
  back 1.
- Reset_clk run: two resets under full-rate traffic with ``test_mode``
  high. The vectors carry ``test_mode`` (bit 156). The model has no test
  mode, so the generator gives the model ``rst_n`` two edges before the
  pins, and while ``test_mode`` is high the bench takes the pin at edge
  *j* + 2 as ``rst_n`` at edge *j* of functional use. Survivor 16, a
  bypass that still waits for the synchronizer, keeps ``hdr_ready`` high
  at the two edges after the reset is sampled and is caught there.
- Regs run: ``WINDOW`` raised between an open and its first header to just
  above the message's length (0x10040, bit 5 clear), which reaches the
  changed value of survivor 19 but shows nothing, as traced below.
- The two worst-case tests of the next section.

Survivors
---------

After the third round, 25 of 30 was one short of the bar. Survivor 3 needs
a register clock slower than 250 MHz, as traced below. The interface allows
any ``reg_clk`` up to 250 MHz, so the reset_clk run repeats its phase sweep
with ``reg_clk`` at 125 MHz (commit e6999b8), which catches it, and the draw
passes at 26 of 30. The four survivors of the full draw and the two in
control logic that remain are traced below, and none can be reached from
the pins; the review table lists them as logic that no pin observes (W4).

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - why no test reaches it
   * - 3 (caught at e6999b8)
     - the register file's stale flag never set
     - at 250 MHz a request is never still seen high when a clk reset of
       16 cycles ends; the 125 MHz sweep reaches it
   * - 19
     - a length bit stuck in the fresh granted bytes' window compare
     - both values of the granted bytes are at least the length, so no
       grant changes
   * - 20
     - reset of one list entry's closed flag
     - the flag is read only while the entry is in use
   * - 22
     - reset of bank 2's fresh received bits
     - every open sets the bit before anything reads it
   * - 30
     - bank 3's list clock enable stuck on
     - adds clock pulses that reload the same values
   * - 104
     - forwarding from a refill read at stage 3
     - a refill's values already equal the slot's state there
   * - 105
     - timer bit 20 of one table entry stuck at 0
     - needs 2^20 silent cycles

Survivor 3 (``rtl/occ_reg_file.sv`` line 94) matters only at the first edge
after ``rst`` falls with ``request_seen`` high. ``request_seen`` is
``u_request_sync`` behind ``occ_reg_port.request``, which falls at the
third ``reg_clk`` edge after ``rst_top`` rises, through
``u_clk_reset_sync``, ``clk_reset_seen`` and ``refuse``. That is at most
12 ns (10 ``clk`` cycles) after ``rst_top`` rises at edge *e* + 2, so
``request_seen`` is low from about *e* + 14, while the first edge out of
reset is *r* + 3, at least *e* + 19. A request raised while
``clk_reset_seen`` is high is refused without raising ``request``. With
``test_mode`` high both ends move two edges earlier and the margin is the
same. So with the interface's clocks and the 16-cycle minimum the flag
never decides anything. It does with a slower ``reg_clk``: the committed
reset_clk vectors with bits 155 to 149 set to 40 (4.0 ns) on lines 3205 to
5149 of the input file, which makes ``reg_clk`` an 8 ns clock through the
phase sweep, pass on the RTL and fail on this mutant
(``BENCH FAIL cycle 3773: register access 17 (read of 0x001): field
reg_rdata expected 00000001, seen 00000000``, the write applied after the
reset). So the flag only matters for a register clock slower than
250 MHz, and the committed sweep at 125 MHz (``stretch_reg_clk`` in the
generator) now catches it in ``signoff run signoff/occ_top.toml --only
mutants -j 4`` (12.6 minutes at e6999b8, 26 of 30).

Survivor 19 (``rtl/occ_bank.sv`` line 426) changes ``granted_window`` only
when ``length < window <= length | 0x20`` at a read whose granted bytes are
still fresh. That needs ``WINDOW`` raised after an open that needed grants.
The stuck bit then gives ``window`` instead of the length through
``granted_now``, ``s3_granted``, ``op_granted`` and the list entry to
``head_granted`` and ``slot_granted`` in the scheduler. Both values are at
least the length, and every use compares them with a limit of at most the
length (``slot_limit`` is ``received + min(window, remaining)``, and
``headroom``, ``newer_wins`` and ``older_wins`` compare with it or with a
picked offset). So no pick, grant, table entry or register changes, and
the next grant update overwrites the entry's granted bytes.

Survivor 20 (the reset write of ``u_bank0.u_list.entry``, bit 91) leaves one
entry with ``used`` = 0 and ``closed`` = 1 after reset. Every read of
``closed`` is gated by ``used``: ``hit``, ``dead`` (and through it
``first_dead``, ``evict_live`` and ``any_dead_before``),
``displace_mark`` and ``head_live_next``. An entry becomes used only by
an insertion, which writes ``closed`` = 0.

Survivor 22 (``rtl/occ_bank.sv`` line 610) keeps bank 2's
``fresh_received`` across a reset. The bit is read only through
``received_fresh`` for a read at stage 2, which needs an open slot (a
header) or a pending bit (the refill). Both are reset, and the open that
makes a slot readable sets its fresh bit at the same edge.

Survivor 30 (``rtl/occ_bank_list.sv`` line 318) runs bank 3's list clock
at every edge. At an edge where the enable would be low there is no
operation, grant, lift, revoke or close and no dead entry, so
``entry_next`` equals ``entry`` and ``head_live_next`` equals
``head_valid``.

Survivor 104 (``rtl/occ_bank.sv`` line 395) forwards a refill's stage-3
values to a read of the same slot at stage 2. The refill formed them one
edge earlier with the same forwarding and writes nothing, so they equal the
written or stored values that the read would take. An open in between is
caught by ``host_opened_read``, or else both read the old message.
Survivor 105 needs a message silent for more than 2^20 cycles, about 30 s
of the bench at its 35,000 cycles a second.

Worst-case tests
----------------

Two directed tests run at full header rate and check a bound of the
specification. The generator checks the bound on the model, and the bench
compares the RTL with the model at every edge.

*Refill* (refill run, ``refill_full_rate``). Seven messages of sender 0x150
in bank 2 are revoked and become pending, 0x2F0 the shortest. A stretch of
160 headers, one per cycle, reads grant-needing messages of bank 2, and its
third header lifts the sender. The rule (specification, *Message bank*,
*Stage 1 and the read port*) is that a pending message waits only for read
cycles that no header takes, and is examined within 256 of them. The
rotation stands just after 0x2F0 when the stretch ends, so the six longer
ones are read first. 0x2F0 stays unlisted through the stretch, is read in
the seventh free read cycle and listed at the apply edge of the ninth, and
its grant is sampled at the pins four edges after that. Each check was seen
to fail on a bad input. A model variant whose refill in bank 2 waits 300
free cycles between reads fails with ``0x2F0 listed within 256 free read
cycles``. A variant whose refill also reads, and inserts, in cycles that a
header takes fails with ``0x2F0 unlisted while every read cycle is taken``.
A hand-edited expected vector that moves the grant to 0x2F0 one edge later
makes the bench fail with ``BENCH FAIL cycle 6395: field grant_valid
expected 0, seen 1``.

*Held sender reads* (regs run, ``held_sender_reads``, once for
``SENDER_RECEIVED`` and once for ``SENDER_LAST``). Headers come at one per
cycle from senders 100 upwards, each sender once. Two reads of sender 40
each park the update of their cycle in the received pair's merge buffer,
and a third then finds both entries busy and no update that joins them. The
rule (specification, *Grant scheduler*, *Per-sender state*) is that such a
read waits for the first cycle in which the pair's read port is free, and
from there completes as any read of sender state does. The interface
document gives that time only as 5 ``reg_clk`` cycles and a few ``clk``
cycles, so the generator allows 25 edges from the first edge without a
header: 17 for the crossings and 8 for the header's way to the totals and
the read. The register vectors now carry that window (bits 151 to 128 and
175 to 152, flag 176), and the bench fails an acknowledge outside it. Both
reads were answered 12 and 13 edges after the headers stopped, with the
exact totals (0x5D3E and 0x0B). A vector edited to end the hold 20 edges
later fails with ``field reg_ack expected 0 until the headers stop at cycle
11247, seen 1``, and one that allows a single edge fails with ``field
reg_ack expected 1 by cycle 11228, seen 1 only now``.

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
Verilator. With the third round's vectors, ``signoff run
signoff/occ_bank.toml --only mutants -j 4`` and the same for the scheduler
at commit b5c39fc (164 s and 179 s) gave the same four figures and the
same survivors. The held reads of the regs run use the received pair, so
they do not reach 95 and 102, which are in the granted pair.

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

Silence-timer revision
----------------------

The revision's scheduler draws from the patched RTL, so its draw differs
from the base's. The first whole run of ``signoff/occ_sched_timer.toml``
(main build, vectors of commit ``4bc02be``) caught 29 of 30 and 13 of 20,
below the control bar of 14. The new survivors were the tree compare of the
arrival's end at single table places (99, 101 and 105: one level of the
compare broken in one place's copy), the late clear of a lifted sender's
revoked bit (110) and an inverted revoked bit of sender 277 on any lift
(4). Directed scenarios in ``revoke`` (commit ``614919e``: headers just
below and just above each place's received bytes at bits 2 to 5, a lift
followed at the next edge by a header from another revoked sender, and
lifts around sender 277) catch all five. In the release 1.1 run the
scheduler caught 30 of 30 and 17 of 20, its survivors being the three of
release 1.0's scheduler draw (the merge buffer and the register read
request), and the revision's top 26 of 30 and 16 of 20.

The top's draw of the revision left three survivors in the same tree
compare: 91 and 104 in the pick's completion compare of one slot each (the
pair of bits 21 and 20), and 8 in the third due entry's save compare. After
the release run, ``resend`` took cases at every head of every bank whose
arrival at the pick's edge ends at the new offset or first differs from it
at each of bits 0 to 23, and cases at an entry's last edge just above and
just below its received bytes at each bit (commit ``e904416``). The runs
repeated from the draw's own command files then fail on 91 (cycle 27505)
and 104 (cycle 19472), and the top's draw run again on commit ``af7322d``
(``--only design,bench,coverage,mutants``, main build) caught 26 of 30 and
18 of 20; the scheduler's stayed at 30 of 30 and 17 of 20. Mutant 8 still
passes: the third due entry's compare only counts when the first two due
entries are both met at the same edge, and one edge brings at most one
arrival and one close, so by that reading no input reaches it (not proved).
It is listed in review row W4.


Raise-flag form
~~~~~~~~~~~~~~~

The raise-flag patches change the draws of both partitions again. The
bank's revision draw caught 28 of 30 (93.3%) and 20 of 20 (100%), and the
scheduler's 28 of 30 (93.3%) and 14 of 20 (70%), each full draw with two
survivors. We ran the scheduler's draw again on commit ``4ba5855``
(``signoff run signoff/occ_sched_timer.toml --only mutants -j 2 -v``, 468
s) to list the control survivors. It gave 28 of 30 with mutant 2 proved
equivalent, and 15 of 20 (75%) with mutant 100 proved equivalent, so it
caught one more control mutant than the draw above. Its survivors are 12
and 18 in the full draw and 91, 92, 97, 101 and 104 in control logic.

.. list-table::
   :header-rows: 1

   * - partition
     - survivor
     - change
     - answer
   * - ``occ_bank``
     - 11
     - ``closed | revoked`` stuck at 1 in ``any_dead_before``
       (``occ_bank_list.sv`` line 318)
     - equivalent, traced below
   * - ``occ_bank``
     - 30
     - ``current[8]`` inverted in ``evict_live`` (line 298)
     - caught by the eviction behind eight live entries
   * - ``occ_sched``
     - 12
     - ``clear_high[6]`` stuck at 0 in the clear of ``revoked``
       (``occ_sched_table.sv`` line 334)
     - equivalent, traced below
   * - ``occ_sched``
     - 18
     - ``clear_high[9]`` stuck at 1 in the same term
     - caught by the sender groups
   * - ``occ_sched``
     - 91 (control)
     - the clear condition of ``revoked[251]`` inverted (line 335)
     - caught by the sender groups
   * - ``occ_sched``
     - 92 (control)
     - the clear condition of ``revoked[400]`` stuck at 1
     - caught by the sender groups
   * - ``occ_sched``
     - 97, 101, 104 (control)
     - the merge buffer's sender load, the register read request and the
       fresh flag on a forward
     - release 1.0's 95, 98 and 102, as above

The draw's netlist gives the bit of 91 and 92, which the report does not.
Their select lines gate ``clear_high[15] & clear_low[11]`` and
``clear_high[25] & clear_low[0]``, so they touch senders 0x0FB and 0x190
only. Both clear the revoked bit at nearly every edge, so the sender's
lift is lost.

Two scenarios were added at the end of the revoke run, so no earlier cycle
moved:

- *Eviction behind live entries.* Sender 0x1F2's message 0x25E is listed
  in bank 2 behind eight shorter live messages of another sender, and its
  silent message in bank 3 revokes the sender. Entry 8 is then the first
  dead entry, and its eviction must mark the slot pending. A
  raising header lifts the sender while the eight messages complete, and
  only the refill can bring 0x25E back for its grant. The same runs in
  bank 1 with fifteen entries ahead.
- *Sender groups.* Four rounds revoke eight senders each, one in every
  group of the upper five sender bits and every value of the lower four
  across the 32. While revoked, each sender gets a resend of its own, a
  header from the sender with the same lower bits in the other half
  (sender ^ 0x100), and a raising header on its waiting message from its
  neighbour in the group (sender ^ 0x001). None of these may lift it. Then
  its own raising header lifts it, a second one finds nothing to lift, and
  its messages are granted and closed. The senders include 0x060 (group 6),
  0x09C (group 9), 0x0FB and 0x190.

Each mutation was applied as a text edit to a scratch copy of the patched
RTL and run in the bench without the arrival event probe, which is how
sign-off builds it. All four pass the revoke vectors of ``4ba5855`` and
fail the new ones:

.. list-table::
   :header-rows: 1

   * - mutant
     - revoke run before
     - revoke run after
   * - bank 30
     - pass
     - ``BENCH FAIL cycle 24566: field grant_valid expected 1, seen 0``
   * - scheduler 18
     - pass
     - ``BENCH FAIL cycle 25857: field grant_valid expected 1, seen 0``
   * - scheduler 91
     - pass
     - ``BENCH FAIL cycle 26955: field grant_valid expected 1, seen 0``
   * - scheduler 92
     - pass
     - ``BENCH FAIL cycle 25969: field grant_valid expected 1, seen 0``

The unmutated patched RTL passes all 13 runs, the vectors match the
generator, and resend still fails on the 1.0 RTL (``BENCH FAIL cycle 522:
field grant_valid expected 1, seen 0``). The draws have not been run again
on the new vectors, because they read the main build's copy.

Bank survivor 11 adds a list clock pulse at every edge where some entry is
used. At an edge where the real enable is low there is no ``op_valid``, so
no hit, candidate or refill insertion, and no grant, lift, revoke or close.
No used entry is closed or revoked either, so ``closed_now`` and
``revoked_now`` equal the stored flags, no entry is dead, ``shift_change``
and ``do_evict`` are 0 and every ``select_keep`` is 1. ``entry_next`` is
then ``entry`` with its granted bytes unchanged, and ``head_live_next`` is
the live bits of entries 0 to 3, which ``head_valid`` already holds from
the last pulse (both are 0 after reset). The extra pulses reload the same
values, as for survivor 30 of the top's draw and 11 of the earlier bank
draw. The 13 runs pass on it.

Scheduler survivor 12 leaves the revoked bit of a sender in 96..111 set
after its lift. The bit is read only in ``lift_now = lift_allowed &
revoked[arrival_sender]`` (line 252), so the mutant can only add a lift of
such a sender S at an edge *t* where the true bit is 0. That is either an
edge before S is revoked again or the edge that revokes it. The extra lift
reaches three places, and none of them changes:

- The table's lift branch, in the release 1.1 form of the scheduler that
  the draw ran on, clears ``entry_held`` of invalid entries of S. Those are
  set only by a revocation of S, or by a pick at the edge that
  revokes S, and every lift clears them, so there are none before the next
  revocation. At the revoking edge itself the revoked entries take the
  insert or valid branch, which the lift branch does not reach.
- The banks apply a lift before a revoke of the same edge
  (``revoked_set_next`` in ``occ_bank.sv``, ``revoked_now`` in the list
  and at stage 3), so a lift beside the revocation of S leaves S revoked.
  At any other edge S has no revoked state in the banks to clear.
- The slots read ``lift_valid`` only against ``revoke_old_sender``, the
  revocation two edges back. A revocation of S there would have set the
  true bit as well.

So no grant, revoke or register changes. The sender groups do revoke,
lift and raise again 0x060 in group 6, and the 13 runs pass on this
mutant.

Control survivors 97, 101 and 104 are on lines that the revision did not
change (``occ_sched_totals.sv`` lines 145 and 217 in ``u_granted``, and the
``sr_req`` load of ``read_sender``). In a scratch copy, stuck-on sender
loads of merge buffer entry 0 in the granted pair fail the regs run already
(cycle 14757, a ``SENDER_GRANTED`` read), while those of entry 1 and the
kept fresh flag of entry 0 pass. So 97 and 104 need two grant updates
parked in the granted pair at once. We tried three reads of a quiet
sender's granted total under grants to eight messages of eight senders, at
one header an edge. The grants came at only 258 of 350 edges, so entry 0
drained between reads 64 edges apart, and no mutant failed. That scenario
was not kept, and 97, 101 and 104 remain.

The top's draw on the revision, with the vectors of ``9965add``, caught 25
of 30 (83.3%) and 18 of 20 (90%) in control logic. Its survivors are 2, 19,
20, 23, 24, 104 and 105. Survivors 19, 20, 104 and 105 and survivor 23
(22 in the earlier draw) are the logic that no pin observes in review row
W4. Survivors 2 and 24 are new:

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - answer
   * - 2
     - the clear condition of every ``revoked`` bit stuck at 0
       (``occ_sched_table.sv`` line 335)
     - equivalent at the pins, as survivor 12, traced below
   * - 24
     - ``entry_sender[51]`` (place 5, bit 6) stuck at 1 in the revoke
       compare of ``g_revoke[5]`` (line 145)
     - caught by a second third-due scenario after the run's last reset

The report names only the compare, but the draw's netlist shows that the
stuck bit feeds one of place 5's three ``$eq`` cells, the one against
``due_sender[2]``. So the mutant only acts when the third due entry is
revoked, which needs the first two due entries to be met by an arrival and
a close at the same edge. A scratch copy with the bit stuck in all three
compares fails the old revoke vectors at cycle 15046, while the copy with
the third compare alone passes them.

The revoke run already reaches that case. In the third-due scenario the
revocation falls to place 5, whose sender 0x1A6 has bit 6 clear. With the
mutant the entry is not revoked with its sender but stays outstanding and
expiring, so it is
due again and revokes 0x1A6 a second time, right after the revocations of
0x1A3 and 0x1A4 that are due with it. The sender is already revoked, so no
grant changes, and only ``REVOKE_COUNT`` is one higher. The reset in flight
later in the run clears that counter before the closing read, which is why
the mutant survived. The run now repeats the third-due scenario at its end
(TIMEOUT 300, after the sender groups), so the closing read of
``REVOKE_COUNT`` shows the extra revocation.

Ahead of it, four rounds give one sender all eight places. Seven of its
messages get a raising header, the eighth is revoked, and all eight must
leave the outstanding table with it. After TIMEOUT more edges one raising header must lift the
sender for good. The senders 0x0A5 and 0x15A, and 0x033 and 0x1CC, are
complementary pairs, and the due place is 2, 5, 7 and 0. So the compare
against the first due entry sees every sender bit at every place as both 0
and 1. The two broader compare mutants we sampled (below) already failed
the old vectors, so these rounds add checks but no catch we have shown.

The mutations were applied as text edits to scratch copies of the patched
RTL, and the bench was built without the arrival event probe, as sign-off
builds it. The revoke run grew from 27,492 to 29,929 edges, and its earlier
edges did not move.

.. list-table::
   :header-rows: 1

   * - mutant
     - revoke run before
     - revoke run after
   * - top 24 (third compare)
     - pass
     - ``BENCH FAIL cycle 29820: register access 25 (read of 0x013): field
       reg_rdata expected 00000035, seen 00000036``
   * - place 5, bit 6 stuck at 1 in all three compares
     - ``BENCH FAIL cycle 15046: field grant_valid expected 0, seen 1``
     - the same
   * - place 7, bit 2 stuck at 0 in the first compare
     - ``BENCH FAIL cycle 7087: field grant_valid expected 0, seen 1``
     - the same
   * - top 2
     - pass
     - pass, and the other 12 runs pass

The unmutated patched RTL passes all 13 runs, both in the project's build
with the probe and without it. The vectors match the generator, and resend
still fails on the 1.0 RTL (``BENCH FAIL cycle 522: field grant_valid
expected 1, seen 0``). We have not run the draws again on the new vectors.

Survivor 2 never clears a revoked bit, for any sender. The argument for
survivor 12 holds for it unchanged, because nothing in it depends on the
sender's group. The set ``revoked`` is read only in ``lift_now`` (line 252), and
since only the clear is removed, the mutant's set always contains the true
set. So the mutant can only add a lift of a sender S that was revoked since
reset, at an edge where the true bit is 0. A lift reaches the slots, the
four banks and, in the release 1.1 table, its revoked entries, and no pin
or register. In the banks,
``sender_revoked`` and ``revoked_now`` mask a stored revoked state with the
lift and then OR in the revoke of the same edge, and ``revoked_set_next``
applies the lift before the revoke. The banks see the table's revokes and
lifts through the same registers, so at an extra lift their state for S is
clear, or S is being revoked at that edge and stays revoked. The list clock
pulse that a lift adds reloads equal values, as for bank survivor 11. The
13 runs pass on this mutant with the new vectors.

Release 1.2 draws
~~~~~~~~~~~~~~~~~

The release run drew both partitions on the revision's final patched RTL
(commit ``3d459ed``), with the bench built as sign-off builds it, without
the arrival event probe.

.. list-table::
   :header-rows: 1

   * - partition
     - all modules
     - control logic
     - survivors
   * - ``occ_bank``
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 11, and 99 in control logic
   * - ``occ_sched``
     - 29 of 30 (96.7%)
     - 16 of 20 (80%)
     - 30, and 95, 98, 102 and 107 in control logic

.. list-table::
   :header-rows: 1

   * - partition
     - survivor
     - change
     - answer
   * - ``occ_bank``
     - 11
     - ``entry[i].closed | entry[i].revoked`` stuck at 1 in
       ``any_dead_before`` (``occ_bank_list.sv`` line 318)
     - equivalent, traced in the raise-flag form above
   * - ``occ_bank``
     - 99 (control)
     - ``arr_valid`` set instead of cleared in reset (``occ_bank.sv``
       line 686)
     - equivalent at the pins, traced below
   * - ``occ_sched``
     - 30
     - ``u_granted.update_hit[1]`` stuck at 1 in ``update_parks &
       update_hit[b]`` (``occ_sched_totals.sv`` line 142)
     - caught by the distinct grants in the regs run
   * - ``occ_sched``
     - 95, 98, 102 (control)
     - lines unchanged since release 1.0
     - release 1.0's 95, 98 and 102, as above
   * - ``occ_sched``
     - 107 (control)
     - ``pick_win[j] & reached[j]`` stuck at 0 in ``pick_reached``
       (``occ_sched_pick.sv`` line 160)
     - caught by the picks of outstanding messages in the resend run

Survivor 107 drops the pick's own completion test, which the table uses
only when the pick updates an entry that is already outstanding
(``update[e] ? pick_reached : reached[e]`` in ``occ_sched_table.sv``). A new
entry takes ``pick_leaves`` instead, which is why the arrivals at the pick's
edge in the resend run did not reach it. Two scenarios now close the resend
run. In the first, message 0x0E0 of sender 0x0E1 is outstanding at degree 1
with its first window (2000 + ``WINDOW`` bytes, and ``WINDOW`` is 2048 in
this run), and message 0x1E2 of sender 0x1E3 waits behind it. A header
raises 0x0E0 to 100 bytes below its granted bytes, which brings its limit to
its length, so the next pick updates the entry to the length. The next
header ends at the length and lands at that pick's edge. The entry must
leave there, so 0x1E2 is granted at the following edge. With the mutant the
entry stays outstanding and holds the single place. The second scenario
repeats this with 0x3E4 in bank 3 and 0x2E6 waiting in bank 2. The resend
run grew from 30,258 to 30,416 edges.

Survivor 30 needs two grant updates parked in the granted pair at once, as
97 and 104 of the raise-flag form did. An update leaves the merge buffer at
the first free edge or at its sender's next update, which is why reads
under rotating traffic never held two. The regs run now ends with a grant
to a different sender at every edge. Eighty messages of senders 0x100 to
0x14F are opened beforehand, four banks in turn, with lengths rising by 64
bytes so that each bank lists them in the order they are raised. Each gets
one raising header of 100 bytes and is closed six edges later, and 100
extra credit returns are stocked before the stretch. Two reads of sender
17's granted total start 64 edges apart within it. Once the traffic stops,
all eighty totals are read, so the check does not depend on the edge at
which a read lands. In a scratch copy with a display in ``u_granted``, the
reads parked the updates of 0x104 and then 0x147 with the first still
held. With the mutant, entry 1 takes the summed delta but keeps its old
sender, so one sender's total misses its grant. The regs run grew from
15,605 to 26,215 edges, and its earlier edges did not move.

Each mutation was applied as a text edit to a scratch copy of the patched
RTL, and the bench was built without the probe:

.. list-table::
   :header-rows: 1

   * - mutant
     - vectors before
     - new vectors
   * - bank 99
     - survived the draw
     - pass, all 13 runs
   * - scheduler 30
     - regs run passes
     - ``BENCH FAIL cycle 24790: register access 330 (read of 0x021):
       field reg_rdata expected 00006399, seen 00006335``
   * - scheduler 107
     - resend run passes
     - ``BENCH FAIL cycle 29917: field grant_valid expected 1, seen 0``

A scratch copy whose entry 1 in ``u_granted`` loads the sender and delta
of every update (line 145), our reading of release 1.0's survivor 95, also
passes the old regs vectors and fails the new ones at the same read. We
have not tried it on the draw's own mutant.

The unmutated patched RTL passes all 13 runs with the probe and without
it, the vectors match the generator, and resend still fails on the 1.0 RTL
(``BENCH FAIL cycle 522: field grant_valid expected 1, seen 0``). We have
not run the draws again on the new vectors.

Bank survivor 99 loads ``arr_valid`` with 1 at every reset edge. The bank
and the scheduler leave reset at the same edge, because ``occ_reset.sv``
loads ``rst_bank`` and ``rst_sched`` from the same ``clk_reset`` (lines 36
and 37), and ``arr_valid`` goes only to the scheduler. While both are in
reset the scheduler clears every register that the arrival could set. At the
first edge out of reset the mutant offers one arrival, with whatever slot,
sender, end and raise flag stage 3 held, and the bank's own ``arr_valid``
returns to ``s3_hdr_valid & s3_hdr_open``, which reset cleared. If the raise
flag is set, the scheduler takes that arrival against a state that reset
has just emptied:

- In the table, an arrival acts only inside ``entry_valid[e]``, and every
  entry is invalid. ``due_met`` matters only where ``due_valid`` is set,
  and it is 0.
- ``lift_now`` needs the sender's ``revoked`` bit, which is 0, and the
  arrival's clear of that bit leaves it 0. So no lift event goes to the
  banks or the slots.
- In the slots, ``lift_after_newer`` and ``lift_after_older`` are read only
  with ``revoke_valid`` and ``revoke_old_valid``, both 0 after reset.
- In the pick, ``reached[j]`` reaches the outputs only through
  ``pick_win[j]``, and no slot is a candidate, because ``slot_candidate``
  is reset and the bank heads are empty.
- ``lift_sender`` and ``pin_lift_sender`` load the arrival's sender at every
  edge in the unmutated RTL too, and each is read only with its valid bit.

So no grant, event or register changes. The 13 runs pass on this mutant.

900 MHz grade
-------------

The grade signs off the silence-timer revision's RTL with the locked bench
and vectors at 1.111 ns, so its draws are those of that RTL. In the release
1.3 run:

.. list-table::
   :header-rows: 1

   * - level
     - all
     - control
     - survivors
   * - ``occ_bank_900``
     - 29 of 30
     - 19 of 20
     - 11 (``occ_bank_list.sv`` line 318, ``entry[i].closed | entry[i].revoked`` stuck at 1 in ``any_dead_before``), 99 (``arr_valid`` at reset, traced above as unobservable)
   * - ``occ_sched_900``
     - 30 of 30
     - 17 of 20
     - 98 (``sr_req`` stuck at 1 in ``read_sender``), 102 (``u_granted.entry_forward[0]`` stuck at 0), 107 (``pick_win[j] & reached[j]`` stuck at 0)
   * - ``occ_top_900``
     - 26 of 30
     - 18 of 20
     - 19, 20, 22, 30, 104 and 105, the top's survivors traced above

The silence-timer revision's scheduler draw in the same run draws the same
mutants and let 98 and 107 pass (18 of 20), and its bank draw 11 and 99, as
the grade's. The grade's scheduler draw also lets 102 pass, which the
revision's catches. The two differ only in the bench's ``clk`` period
(``+period_ns=1.111``), while ``reg_clk`` stays at 4 ns, so the register
port's accesses fall on other ``clk`` edges; we have not traced what
catches 102 at 1.2 ns, or whether the edges matter. The bench and vectors were locked for this release,
so none of the grade's survivors got a new test, and none was traced
further than the earlier draws' survivors above. They stay listed.

900 MHz grade survivors traced
------------------------------

With the bench unlocked, we traced every survivor of the grade's release
1.3 draws in the patched RTL of the copy that ``make timer-src`` builds.
Two of them can be reached from the pins, and two new runs of the
generator catch them. The others change nothing at any pin, or need far
more cycles than a bench run can hold, and they stay listed.

.. list-table::
   :header-rows: 1

   * - survivor
     - what a test must do
     - answer
   * - scheduler 102
     - park, in entry 0 of the granted pair's merge buffer, the update of a
       sender whose totals word was never written, and write that word
       through the other sender of the word before the entry drains
     - caught by the ``parked`` run
   * - scheduler 107
     - pick an outstanding message at bank 2's head 3 up to its length, at
       the edge where a header that ends at the length lands
     - caught by the ``pick_heads`` run
   * - scheduler 98
     - none, ``read_sel`` and ``read_sender`` already hold the loaded
       values wherever they are read
     - review row U3
   * - bank 11
     - none, the extra list clock pulses reload equal values
     - review row U1
   * - bank 99
     - none, traced above
     - review row U2
   * - top 19, 20, 22, 30, 104
     - none, traced above
     - review rows U4 to U8
   * - top 105
     - a message silent for more than 2^20 cycles at table place 4, with
       ``TIMEOUT`` above 2^20
     - review row U9, no test
   * - bank 16 (our runs only)
     - none, equivalent, traced below
     - review row U10

Survivor 102 keeps ``entry_fresh[0]`` of ``u_granted`` set when the word of
its parked sender is written (``occ_sched_totals.sv`` line 217). A register
read of a sender total parks the grant update of its edge. If neither
sender of that update's word has been granted since reset, the entry takes
its fresh flag set, and the flag must clear when the word's other sender is
granted while the entry waits. With the mutant the drain that follows the
traffic reads the word as zero, so the other sender's total is lost.

That explains why only the grade's draw let it pass. The regs run ends with
a grant to a new sender at every edge (``distinct_grants``), senders 0x100
to 0x14F in turn, and two reads of sender 17's total raised after edges
15484 and 15548. A probe in a scratch copy shows where they land. At 1.2 ns
the first read parks 0x104, whose partner 0x105 is granted one edge later,
and the mutant fails the read of 0x105's total (``BENCH FAIL cycle 16347:
register access 198 (read of 0x021): field reg_rdata expected 00000064,
seen 00000000``). At 1.111 ns a ``reg_clk`` cycle spans 3.6 ``clk`` cycles
instead of 3.3, so the same read crosses into the ``clk`` domain three
edges later in the stretch and parks 0x107. Its partner 0x106 was updated
one edge before, so the park takes the forward of that write and the fresh
flag starts clear, which the mutant never touches. The second read parks 0x147 at 1.2 ns and 0x144 at 1.111 ns, both
in words written before, so the regs run passes on the mutant at the
grade's period.

The ``parked`` run does not depend on the edge at which a read lands. It
opens 240 messages of senders 0x100 to 0x1EF and grants one at every edge,
the even sender of every word first and its partner 120 edges later. Two
reads of sender 17's granted total start at the second edge of the
stretch and 64 edges later, so both land in the first half, where every
parked sender is even and its word is still fresh. After the traffic the
120 partners' totals are read. The probe shows the reads parking 0x104 and
0x18A at 1.2 ns and 0x10A and 0x186 at 1.111 ns, each with its fresh flag
set, so entry 1 is exercised in the same way.

Survivor 107 drops one term of the pick's own completion test
(``occ_sched_pick.sv`` line 160). The report names the expression in the
loop, but the draw's netlist shows the stuck gate on the twelfth term of the
OR chain into ``pick_reached``, which is ``pick_win[11]``, bank 2's head 3.
The resend run's ``pick_update_end`` picks at head 0 of banks 0 and 3
(terms 0 and 12), which is why it caught our earlier copy with every term
stuck but not the draw's mutant. The ``pick_heads`` run repeats that
scenario at every head of every bank. Up to three messages are listed
ahead of the picked one in its bank, each raised to 800 bytes below its
length and granted to its length, so they stay outstanding without
headroom. The degree is set one above them through the depth, and
``TIMEOUT`` is 0, so they are never revoked. The picked message's last
header ends at its length at the edge of its last pick, and the waiting
message in the next bank must be granted at the following edge.

We checked each catch twice: with a text edit in a scratch copy of the
patched RTL, built with the copy's bench, and with the release 1.3 draw's
own mutated bench (``+signoff_mutant``), which has no arrival event probe.
Both give the same lines:

.. list-table::
   :header-rows: 1

   * - mutant
     - period
     - runs that existed
     - new run
   * - scheduler 102
     - 1.2 ns
     - regs: ``BENCH FAIL cycle 16347: register access 198 (read of
       0x021): field reg_rdata expected 00000064, seen 00000000``
     - parked: ``BENCH FAIL cycle 1167: register access 9 (read of 0x021):
       field reg_rdata expected 00000064, seen 00000000``
   * - scheduler 102
     - 1.111 ns
     - all pass
     - parked: ``BENCH FAIL cycle 1554: register access 15 (read of
       0x021): field reg_rdata expected 00000064, seen 00000000``
   * - scheduler 107
     - 1.2 ns and 1.111 ns
     - all pass
     - pick_heads: ``BENCH FAIL cycle 1569: field grant_valid expected 1,
       seen 0``

Bank 11 and 99, scheduler 98 and top 19, 20, 22, 30, 104 and 105 pass both
new runs with the draw's own benches. The unmutated copy passes all 15 runs
at 1.2 ns (``make timer-bench`` with the two runs added to
``TIMER_TESTS``) and at 1.111 ns, and the new runs pass on the release 1.3
draws' benches with no mutant on, for every grade and revision level. The
13 earlier vectors are unchanged, and ``make timer-vectors`` finds the
copy's vectors equal to the generator's.

The runs join the six configurations of the revision and the grade as an
``[[extra_bench]]`` each, beside ``resend``. We ran the draws of the
grade's scheduler and bank and the revision's scheduler again on the new
vectors (commit ``d7efedb``, ``signoff run --only mutants -j 4`` with a
scratch copy of each configuration that reads a separate build of the
copy):

.. list-table::
   :header-rows: 1

   * - level
     - run
     - all
     - control
     - survivors
   * - ``occ_sched_900``
     - release 1.3
     - 30 of 30
     - 17 of 20 (85%)
     - 98, 102, 107
   * - ``occ_sched_900``
     - ``d7efedb``, 210 s
     - 30 of 30
     - 19 of 20 (95%)
     - 98
   * - ``occ_sched_timer``
     - release 1.3
     - 30 of 30
     - 18 of 20 (90%)
     - 98, 107
   * - ``occ_sched_timer``
     - ``d7efedb``, 217 s
     - 30 of 30
     - 19 of 20 (95%)
     - 98
   * - ``occ_bank_900``
     - release 1.3
     - 29 of 30
     - 19 of 20 (95%)
     - 11, 99
   * - ``occ_bank_900``
     - ``d7efedb``, 200 s and 225 s
     - 28 of 30
     - 19 of 20 (95%)
     - 11, 16, 99

Bank 16 is bit 1 of the refill's rotation pointer stuck at 0 in the
compare for slot 120, which the partition draws above list as equivalent. Release 1.3 proved
it in 5.0 s, but in both of our runs of the draw (200 s and 225 s) its
proof ended without a verdict, so it counts as a survivor there. The bank's draw is otherwise as before, since neither
new run was meant for its survivors.

Sign-off counts an extra bench only outside a release, and it notes that
the design's own twelve runs alone give 85% in the grade scheduler's
control draw (90% in the revision's), which is the figure that binds at a
release. So a release run will still show 107 as a survivor, and the
grade's also 102, until these scenarios move into one of the twelve runs,
which would change that run's vectors. We have not run
the top's draws or the revision's bank draw again, nor gatesim and coverage
with the new runs, and ``make timer-bench`` and CI still run only
``resend`` beside the twelve.

T13 revision draw
-----------------

The metal-only revision signs off the T13 copy's RTL with its bench and
vectors at 1.111 ns, and ``timeout_write_900`` runs on the first extra
bench beside ``resend``. We ran the function checks of both levels at
commit ``4ae1fe2`` (``signoff run --only lock,design,bench,coverage,mutants
-j 4``, each with its own ``--out``). Neither layout exists yet, so no other
check ran. Lock, design, bench and coverage passed at both levels, with all
15 runs of the scheduler's benches and all 16 of the top's passing.

.. list-table::
   :header-rows: 1

   * - level
     - time
     - all
     - control
     - survivors
   * - ``occ_sched_900_metal``
     - 166 s
     - 30 of 30 (100%)
     - 19 of 20 (95%)
     - 98
   * - ``occ_top_900_metal``
     - 792 s
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)
     - 19, 20, 22, 30, 104, 105

One more mutant in each draw was proved equivalent and replaced (scheduler
2 and 99, top 7 and 97). With the design's own twelve runs alone, which is
what binds at a release, the scheduler's draw gives 100% and 85% and the
top's 86.7% and 90%.

These are the survivors of the grade's draws, under the same numbers. The
T13 patch moved two of them to new lines of the scheduler: 98 is
``sr_req`` stuck at 1 at ``occ_sched.sv`` line 444, and 105 is bit 20 of
table place 4's timer stuck at 0 at ``occ_sched_table.sv`` line 245. The
bank's survivors stand at the lines traced above. No pin can observe 98,
19, 20, 22, 30 or 104, for the reasons traced for the grade. A pin can see
105 once ``TIMEOUT`` is above 2^20, but only after more than 2^20 silent
cycles, which is twice what a bench run can hold, and a ``TIMEOUT`` write
does not shorten that. So no test was changed and the draw was not run
again. The survivors are review rows U11 to U17.

The T13 RTL was then restated for the metal-only fix (commit ``7d7f7f2``,
run record *Metal-only ECO of the scheduler*), and both draws were made
again on it: the scheduler's inside its whole sign-off run at ``9768d2e``,
the top's as a function run at ``fd29714``. They gave the same figures and
the same survivors, 98 now at ``occ_sched.sv`` line 456 and 105 at
``occ_sched_table.sv`` line 247 (scheduler 30 of 30 and 19 of 20, top 26
of 30 and 18 of 20, 832 s).
