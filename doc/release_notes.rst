Release notes
=============

Revocation records for every sender (not released)
---------------------------------------------------

This work, at commit ``f179a1b`` and after, mends the last function defect
of the base RTL, and lays out every revision on it, the 900 MHz grade and
its spare revision from ``b4c3a40``. It is not a release: ``make signoff``
from a clean checkout ended ``FAIL``, as the README says.

What changed
~~~~~~~~~~~~

- The scheduler keeps a revocation record for each of the 512 senders,
  each slot behind a clock gate of its own. A due message is revoked at
  once, and a revocation ends only by a header from its sender, a header to
  its silent message, or a close or reopen of that message. Before, a fifth
  silent sender lifted one that was still silent, and at degree 1 no
  message was granted again. Bench runs ``silent_five`` and ``revoke_many``
  cover it, and ``revoke`` now revokes and lifts every sender once.
- The scheduler is 118.6 x 181.6 um and the die 373.96 x 233.725 um. The
  monitor keep-out now falls on the west channel and the scheduler's west
  edge, which carries it as a blockage. The pin-move revision's grant pins
  lie at y = 208.8 to 232.5 um on the east edge.
- The schedulers' repairs run at high effort from the clock tree on, with
  setup repair on the routed wires, and the grade's scheduler keeps its
  revoked set in a placement region.
- In the grade's scheduler the slots' near and far counts (112 flops) take
  their clock through one more buffer on each leaf and capture 10 to 20 ps
  after the mean arrival, within sign-off's 30 ps for registers on port
  paths. The arrival's lookup in the revoked set ends there.
- No clock's run of top flops in a scan segment ends on a synchronizer's
  first stage, so the grade top's chain passes through both stages of the
  ``reg_clk`` reset synchronizer in order.
- The spare top covers its cells within 16 um (61 modules), counts the
  tap wire on a leaf against its hold slack at SS as well as at FF, and
  puts a module that no leaf can take on a neighbouring module's clock.
- The schedulers' sign-off configurations give the tools twice their
  time-out, so that the SDC audit (one thread, about an hour) finishes,
  and ``make signoff-runs`` runs at most two scheduler runs at a time.
- The hand-off's scan tracer takes ``CKINVDC`` clock cells for inverters.

What passed and what did not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a clean clone of ``a0cf0a3``, all thirteen levels ended ``SIGNOFF
PASS`` in single whole runs, nine in ``make signoff`` and four in runs of
their own after it: the grade's scheduler at +16.8 ps setup at SS and the
grade top at +43.8 ps.
``make signoff`` itself ended ``FAIL``, and was not run again: the out-of-memory killer ended
``occ_sched_timer``'s run, two tops had no recorded power, and the
hand-off's scan tracer stopped on the grade top's clock inverters. The
spare top's own clock-tree check misses clk skew at SS (125.5 ps against
100), and the spare scheduler fills 52.16% of its core, over the own
check's 52%; both are listed in ``signoff/pending``. CI passed 15 of 15.

Release 1.7
-----------

Release 1.7 of Basella-OCC lays every revision out again with the flow
changes that close the layout misses of release 1.6. Its RTL is release
1.6's.

What changed
~~~~~~~~~~~~

- The grade's scheduler holds its input ports' buffers through the tree's
  setup repair with remap, which had put an OAI22 of the slot limit on
  ``bank0_head_remaining[92]`` ahead of the port's buffer in the grade and
  spare schedulers. The base scheduler keeps release 1.6's repair: holding
  its buffers cost its ``arr_valid`` paths the slack that the
  silence-timer ECO's gates take.
- A scan chain that starts at a top scan input takes a top flop of its
  sink's clock first, so the grade top's chains 2 and 6 no longer run
  from their scan inputs straight into a bank.
- The spare top chooses each module's clock leaf and scan place together,
  with links of at most 160 um and a wire budget on every leaf, and the
  spare plans add modules until every level's fabric meets the coverage
  limit.
- The equivalence copy of a spare level checks its spare cells and gives
  the grade's flops their scan links back; the spare proofs run in the
  grade's job.

What passed and what did not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean checkout of ``ae6edee`` (records of the
project, *Release 1.7 run*) laid out every revision and closed every
stage. All thirteen levels are ``SIGNOFF PASS``: the base, the pin-move
revision, the silence-timer revision, the 900 MHz grade and its spare
revision. The own checks passed 7 of 7 for each of the five, the spare
scheduler's utilization waived as its pending row lists; the fabric's
coverage, every equivalence proof, the change counts and the patched bench
passed.

What stays open
~~~~~~~~~~~~~~~

- The spare scheduler at 52.57% of its core, over the own check's 52%.
- T13 in the layouts, rows T12, T16, W1 (base and pin-move revision), W3,
  S5, W4 and M6, the mutant survivors without a test, the NIC's bump map
  and the memories' typical-only views.

Release 1.6
-----------

Release 1.6 of Basella-OCC mends the pick after a lift through a
revocation record, closes the layout misses of release 1.5, and lays every
revision out again on the mended RTL.

What changed
~~~~~~~~~~~~

- The slots take the table's lift of the edge in their check of the
  revokes of the last two edges, so a lift through a record two edges
  after its revocation makes the silent message's slot a candidate at the
  lift's own edge. Before, its grant came four edges later. Bench run
  ``record_lift`` covers it.
- The tree's setup repair in both schedulers may rebuild logic, since the
  lift's path through the revoked set's lookup did not close by sizing.
- Every partition repairs slew with 10% of each limit in hand, and again
  after each setup repair with the ``scan_en`` case analysis lifted, whose
  buffer tree the functional timing did not see.
- The partitions' route stage calls the router again while markers remain,
  routes the nets near any that are left once more, and fails on a marker
  of the router or of a check of the whole block.
- The grade's scan stitching keeps the ``reg_clk`` flops in one segment
  and ends every chain on ``clk``, and the spare top stitches and clocks
  its modules within the hold slack of the grade's links and leaves.
- The silence-timer scheduler's gates sit beside their ports' repeaters,
  and its ECO routes the signal nets again from a fresh global route when
  the incremental calls leave faults.
- A failing bench run stands in ``signoff/pending`` as ``bench:NAME``, and
  ``make bench`` counts it as a listed miss.
- The interface says that the outstanding count of ``STATUS`` is one edge
  behind its credits.

What passed and what did not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean checkout of ``75c6186`` (records of the
project, *Release 1.6 run*) laid out every revision and closed every stage.
The base, the pin-move revision and the silence-timer revision are
``SIGNOFF PASS`` at all three levels. The grade and its spare revision are
not signed off: their schedulers have one input port without a buffer,
the grade top two scan inputs that reach a bank with no crossing entry,
and the spare top stale crossing entries, slew misses on spare scan links
and a clock slew miss at TT. The run ends as FAIL.

What stays open
~~~~~~~~~~~~~~~

- The 900 MHz grade and its spare revision (``signoff/pending``). The flow
  change that holds the ports' buffers came after the release run.
- The spare scheduler at 52.3% of its core, over the own check's 52%.
- T13 in the layouts, rows T12, T16, W1 (base and pin-move revision), W3,
  S5, W4 and M6, the mutant survivors without a test, the NIC's bump map
  and the memories' typical-only views.

Release 1.5
-----------

Release 1.5 of Basella-OCC is commit ``91e6c2b``. It mends three function
faults of the base RTL, which every revision carried, and lays the
revisions out again on the mended RTL.

What changed
~~~~~~~~~~~~

- A header's operation takes a grant update of its message by slot and
  generation, at its apply edge or one edge after the update, also when a
  close or reopen keeps the update out of the memory. Before, a resend two
  or one edges before the pick was granted the same bytes again, and a
  raising header's byte increment was counted from the old offset.
- The scheduler keeps four revocation records with the slot of each silent
  message, so a close of it or a header to it lifts the sender a few edges
  later (*Basella-OCC interface*, *Revocation*). Before, a sender whose silent message was closed, or completed by
  another sender's header, stayed revoked for good.
- A message keeps the unscheduled window of its open, stored in the spare
  bits of the length and sender words. Before, a ``WINDOW`` write under an
  open message changed its granted bytes.
- Three bench runs (``grant_close``, ``revoke_leave``, ``window_open``)
  fail on the RTL before the mends and pass now. They stand as an extra
  bench in every sign-off configuration, since sign-off takes twelve runs
  at most.
- The grant port's output registers are held beside their pins while the
  top is placed, and the top's global route keeps a layer adjustment of
  0.30, after the mended partitions left the pin-move revision 91.3 ps
  short and the top with two shorts.
- A waiver in ``signoff/pending`` of an own check names one item and its
  figure. The scheduler's sign-off names the reserved grant bits 43 to 63
  one by one as constant outputs.
- The T13 patches and the metal-only rules leave the build and CI. They
  run at commit ``76d97ce``.

What passed and what did not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean checkout of ``91e6c2b`` (records of the
project, *Release 1.5 run*) laid out the base, the pin-move revision, the
grade and the spare revision's bank and scheduler. Two stages did not
close, so the run ends as FAIL: the silence-timer scheduler's ECO (34 opens
after its route, and 1.8 to 12.3 ps short of setup where it routes) and
the spare top's stage (-40.5 ps hold at FF at a scan link between two
spare modules). The base scheduler's sign-off fails on slew at SS, with 11
pins at 0.330 ns against 0.32 ns. The base bank and the silence-timer bank
are ``SIGNOFF PASS``. The run's other sign-offs are in its record.

What stays open
~~~~~~~~~~~~~~~

- The silence-timer revision's scheduler and top, and the spare
  revision's top, are not laid out (``signoff/pending``), so no hand-off
  carries them.
- The base scheduler's slew at SS (``occ_sched:electrical``).
- T13 in the layouts: its patches and the metal-only rules run at
  ``76d97ce``.
- Rows T12, T16, W1 (base and pin-move revision), W3, S5, W4 and M6, the
  mutant survivors without a test, the NIC's bump map and the memories'
  typical-only views.

Release 1.4
-----------

Release 1.4 of Basella-OCC is commit ``b314e4a``. It keeps release 1.3's
four revisions exactly as they were (their routed DEFs are equal to release
1.3's by checksum) and adds a spare revision of the 900 MHz grade, whose
fabric of spare cells lets a later fix be made in the metal masks alone.
The T13 fix of a ``TIMEOUT`` written below a running silence timer comes as
RTL, model and bench, and as a metal-only revision of the spare scheduler
that is built but not released.

What changed
~~~~~~~~~~~~

- The spare revision places 293 modules of twelve LVT cells (two
  inverters, two buffers, ``NAND2``, ``NOR2``, ``AOI22``, ``OAI22``,
  ``XOR2``, two ``SDFHx1`` and a tie cell) into the fill of the grade's
  routed levels: 46 in each bank and 61 in the scheduler (about 2% of their
  cells) and 48 at the top, sized by a cover of its strips and channels.
  Every standard cell has a module within 19.2 um. Inputs are tied low and
  outputs left open, the spare flops are clocked from the nearest ungated
  ``clk`` leaf and stitched into the scan chains, and no cell of the grade
  moves or changes. At the top, each module's ``BUFx2`` and ``BUFx4``
  repeat the leaf and the scan enable for its two flops, since its leaves
  and ``scan_en`` nets are long; a first release run at ``df6b6d8``, with
  the flops joined directly, left the top ``SIGNOFF OPEN`` on clock and
  ``scan_en`` slew. The hand-off carries a spare table for each level.
- The specification states what a ``TIMEOUT`` write does to running timers
  (*Basella-OCC interface*, *Writing TIMEOUT*): a message is revoked no
  earlier than *S* + *T* + 1 and no later than max(*S*, *W*) + *T* + 1,
  one edge later for each revocation due ahead of it, a write of 0 still
  turns revocation off, and a same-value write changes nothing. The model,
  two bench runs (``timeout_write`` and ``timeout_write_900``) and the RTL
  patch follow it, and the new runs fail on the silence-timer RTL. A
  reviewer's three faults are rows R13-1 to R13-3.
- The grade's mutant survivors got two more bench runs (``parked``,
  ``pick_heads``), which catch scheduler mutants 102 and 107, and review
  rows U1 to U10 for those that no pin observes or no run reaches. Mutant
  102 survived only in the grade's draw because the ``regs`` run's first
  read lands three edges later at 1.111 ns.
- CI runs the T13 vectors and bench at both periods, both new runs on the
  silence-timer RTL, and the spare scripts on their small cases.

What passed
~~~~~~~~~~~

From a clean checkout of ``b314e4a``, ``make signoff`` ran whole in one
run in 132 minutes and ended ``make signoff: PASS`` (records of the
project, *Release 1.4 run*).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold
     - power, IR drop (estimates)
   * - the ten levels of release 1.3
     - ``SIGNOFF PASS``
     - as release 1.3
     - as release 1.3
   * - ``occ_bank_900_spare``
     - ``SIGNOFF PASS``
     - +59.3 / +6.7 ps
     - 42.7 mW, 0.46%
   * - ``occ_sched_900_spare``
     - ``SIGNOFF PASS``
     - +9.3 / +5.4 ps
     - 46.1 mW, 0.48%
   * - ``occ_top_900_spare``
     - ``SIGNOFF PASS``
     - +47.6 / +4.5 ps
     - 219.5 mW, 1.80%

The project's own checks pass on the first four revisions. On the spare
revision six of seven pass, with flat setup +46.2 ps at SS, flat hold
+4.6 ps at FF and scan shift through all eight chains (23,149 flops).
Every level of the spare revision is proved equal to the patched RTL, the
fabric's coverage passes at each level, and the hand-offs of all five
revisions read back within 24 ps of sign-off.

What stays open
~~~~~~~~~~~~~~~

- The spare revision's flat ``clk`` skew at SS is 100.2 ps against
  100 ps, at a top spare flop one ``BUFx2`` behind a short leaf that five
  channel modules stretch to about 100 um (row M6, in ``signoff/pending``).
  Sign-off's own clock check of the top passes.
- T13 in the layouts. The metal-only scheduler takes the fix from 401 of
  its 671 free spares with new wires on M1 to M4, keeps ``base_layers`` in
  sign-off's ``frozen`` check and is proved equal to the T13 RTL, but it
  misses setup by 496 ps at SS, slew at 237 spare pins, and the sign-off's
  register pairing by name. Its top was not laid out, and no hand-off
  carries the fix. Three attempts are in the run record *Metal-only ECO of
  the scheduler*.
- Rows T12, T16, W1 (base and pin-move revision), W3, S5 and W4, the
  mutant survivors without a test (rows U1 to U17), the NIC's bump map and
  the memories' typical-only views, as in release 1.3.

Release 1.3
-----------

Release 1.3 of Basella-OCC is commit ``3f746a0``. It keeps release 1.2's
three revisions exactly as they were (their routed DEFs are equal to
release 1.2's by checksum) and adds a 900 MHz grade of the silence-timer
revision: the same patched RTL and bench, the pin-move revision's outline,
ports, pins and pin order, and ``clk`` at 1.111 ns in place of 1.2 ns. The
neighbours keep their share of the period (parser input 48%, ``hdr_ready``
40%, grant outputs 50%, ``grant_credit`` 40%, host queue manager 45%), the
register port keeps its 1.8 ns on ``reg_clk``, and the resets and the
register port's crossings are bounded at 1.111 ns.

What the grade changed
~~~~~~~~~~~~~~~~~~~~~~

- Its own SDCs (``constraints/occ_*_900.func.sdc``), settings
  (``flow/settings/grade_900/``), design descriptions at the grade's period
  (``make grade-designs``), build folder (``build/flow_900``) and sign-off
  configurations (``signoff/occ_*_900.toml``), so that releases 1.0 and
  1.2 rebuild as they were. The top's pins come from a committed table read
  off the pin-move revision's routed top, and the top's sign-off freezes its
  ports, pins, pin order and outline against that top; each partition's is
  frozen against its released outline.
- The partition budgets keep their sender, link and skew shares in ps, so a
  partition's output delay falls from 964 to 875 ps and the receiver's
  share from 844 to 755 ps after a near link (*Basella-OCC constraints*,
  *900 MHz grade*).
- Synthesis at the grade's period and at high effort, which gave the
  scheduler's limit sum a faster adder. The layouts met setup and hold in
  each level's own sign-off on the first pass, with 11.7% SLVT.
- A hold ECO on the routed top puts a buffer in front of each of the 65
  grant outputs, since the flat hold at the grant pins had missed by
  0.1 ps at FF: the top's grant registers are clocked 65 ps before the
  block's mean, which the partitions' registers set. Two attempts that
  moved the top's clocks instead left a route fault below the scheduler's
  south-east corner.
- The hand-off SDCs count an output's ``-max`` budget from the reference
  register's late arrival and read the constraints back in OpenROAD, as
  sign-off does. With the early arrival, the grade's hand-off read the
  typical setup at ``grant_valid`` 27.7 ps under sign-off, over the check's
  24 ps. All four hand-offs now give sign-off's worst slacks back.
- Reviews: the grade's limits were corrected in three places before the
  layout (rows G1 to G3: the partitions cannot grow, the memories' power
  scales with the clock, the reset bound falls to 1.111 ns), and a review
  of the closure plan added rows V1 to V8.

What passed
~~~~~~~~~~~

From a clean checkout of ``3f746a0``, ``make signoff`` ran whole in one run
in 139 minutes and ended ``make signoff: PASS`` (records of the
project, *Release 1.3 run*).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold
     - power, IR drop (estimates)
   * - ``occ_bank``, ``occ_sched``, ``occ_top``, ``occ_top_eco``
     - ``SIGNOFF PASS``
     - as release 1.2
     - as release 1.2
   * - ``occ_bank_timer``, ``occ_sched_timer``, ``occ_top_timer``
     - ``SIGNOFF PASS``
     - as release 1.2
     - as release 1.2
   * - ``occ_bank_900``
     - ``SIGNOFF PASS``
     - +63.1 / +8.7 ps
     - 42.6 mW, 0.46%
   * - ``occ_sched_900``
     - ``SIGNOFF PASS``
     - +8.9 / +7.1 ps
     - 45.9 mW, 0.48%
   * - ``occ_top_900``
     - ``SIGNOFF PASS``
     - +47.3 / +13.1 ps
     - 218.5 mW, 1.79%

The project's own checks pass on all three revisions and on the grade
(flat setup +45.9 ps at SS and hold +11.0 ps at FF, insertion
378.2 ps and skew 69.3 ps at SS, SLVT 11.7%, utilization
53.9% and 50.0%), every netlist is proved equal to its RTL, the change counts
and the patched bench pass, and every revision's hand-off reads back within
0.00 ps of sign-off. CI passed its 13 steps on a clean clone of
``540c2b5``.

What stays open
~~~~~~~~~~~~~~~

- The mutant survivors of the grade's draws (records of the project, *Mutant
  runs*, *900 MHz grade*). The bench and vectors were locked for this
  release, so no test was added for them.
- Review rows T16, T12 and T13, W1 for the base and the pin-move revision,
  and W3, S5 and W4, the bump map and the memories' typical-only views, as
  in release 1.2.

Release 1.2
-----------

Release 1.2 of Basella-OCC is commit ``c7c5953``. It keeps release
1.0's two revisions exactly as they were (their routed DEFs are equal to
release 1.0's by checksum) and replaces release 1.1's silence-timer
revision with a new form of it:

- the silence-timer revision, for the stepping after the pin-move
  revision: each bank flags on its arrival event whether the header raised
  the message's received bytes, and the scheduler takes only flagged
  arrivals, so a header that only resends received bytes neither restarts
  a silence timer nor lifts a revoked sender (*Basella-OCC interface*,
  section *Silence-timer revision*). It is an ECO of all three levels on
  the routed databases that the pin-move revision takes.
- The pin-move revision, the next stepping, still ships without the fix,
  because its banks stay untouched, and W1 stays open for it and for the
  base.

What changed against 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- Release 1.1's form is withdrawn from ``make signoff`` and CI. Its
  scheduler carried the fix alone with copies of the received bytes, 608
  registers, and had to be laid anew: it missed the ECO rules (40,940
  cells added or moved against 714, its clock tree rebuilt) and the
  scheduler's utilization (55.6% against 50% +/- 2). Commit ``f502bfe``
  still builds it, its run records stay, marked as superseded, and its
  rows have left ``signoff/pending``.
- The specification gives the bank's new output ``arr_raise``, formed at
  stage 2 from the compare that keeps the received bytes, registered at
  stage 3 and sent with the arrival event at the apply edge, and the
  scheduler's new inputs ``bank<k>_arr_raise``. Two reviews worked cases
  through it before the patches were written, rows T7 to T18.
- The lift needs a raising header, so release 1.1's revoked entries and
  table-position rule are dropped: they would have changed 1,283 register
  ends of the scheduler, which three ECO methods left far over 2%. What
  they also covered stays listed as row T16: a sender that is lifted by
  raising another message while one of its messages waits for resent bytes
  can hold the grants back at degree 1, as in the base.
- The patches in ``eco/timer/`` change the bank (two registers and a port),
  the top (four nets) and the scheduler (four ANDs at its inputs), and the
  model, the bench and the vectors. The bench checks every bank's flag at
  every arrival in the project's own runs, and sign-off's bench sees the
  pins alone.
- The layout is an ECO at every level: 46 cells added in the bank's master,
  8 in the scheduler and none at the top, nothing moved, the clock trees
  unchanged, the new flops on existing leaves and in chain 0 of each bank.
  The cone stage takes named gates, and the router stage holds the clock
  wires, routes base wires over new pins again and reads the constraints
  once the new pins exist. The top is read back from DEF on the new LEFs
  and routes the four nets with nothing to repair.
- Each level of the revision has its own sign-off configuration with a
  frozen table against the pin-move revision's databases, and the change
  count covers the bank too.

What passed
~~~~~~~~~~~

From a clean checkout of ``3d459ed``, ``make signoff`` ran to its end in
101 minutes (records of the project, *Release 1.2 run*). Every level but the
silence-timer top passed. That top's configuration named the base top's
synthesized netlist, which lacks the four new nets, so it failed ``equiv``
and ``gatesim``. Commit ``c7c5953`` names the patched top RTL's own
netlist, and the top's sign-off, the bank's, the hand-off and the
revision's own checks were run again in the same build folder.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold
     - IR drop (estimate)
   * - ``occ_bank``
     - ``SIGNOFF PASS``
     - +50.1 / +9.7 ps
     - 0.43%
   * - ``occ_sched``
     - ``SIGNOFF PASS``
     - +19.8 / +10.4 ps
     - 0.44%
   * - ``occ_top``
     - ``SIGNOFF PASS``
     - +100.9 / +10.5 ps
     - 1.67%
   * - ``occ_top_eco``
     - ``SIGNOFF PASS``
     - +96.1 / +10.5 ps
     - 1.67%
   * - ``occ_bank_timer``
     - ``SIGNOFF PASS``
     - +34.7 / +10.4 ps
     - 0.43%
   * - ``occ_sched_timer``
     - ``SIGNOFF PASS``
     - +18.6 / +10.2 ps
     - 0.44%
   * - ``occ_top_timer``
     - ``SIGNOFF PASS`` (rerun at ``c7c5953``)
     - +96.1 / +10.5 ps
     - 1.67%

The project's own checks pass on all three revisions, on the silence-timer
revision with flat setup +34.0 ps at SS and hold +10.4 ps at FF and all
eight scan chains shifted with the new flops. Every ECO netlist is proved
equal to its patched RTL, and the change count passes every level: 46 cells
added in the bank's master, 8 in the scheduler, none at the top, nothing
moved and no clock tree cell changed. The bench passes all 13 runs on the
patched RTL and ``resend`` still fails on the 1.0 RTL. CI passed its 13
steps on clean clones of ``d4c59bf`` and ``3d459ed``.

What stays open
~~~~~~~~~~~~~~~

- Review row T16: a sender lifted by raising another of its messages while
  one message still waits for resent bytes can hold the grants back at
  degree 1, as any lifted sender can in the base. Release 1.1's revoked
  entries covered it, at 1,283 changed scheduler ends that three ECO
  methods left far over the 2% rule.
- T12 (a dead list entry that full-rate resends keep hitting) and T13 for a
  ``TIMEOUT`` written below a running timer.
- W1 for the base and the pin-move revision, which ship without the fix,
  and W3, S5 and W4, the bump map and the memories' typical-only views as
  in release 1.0.

Release 1.1
-----------

Release 1.1 of Basella-OCC is commit ``f502bfe``. It keeps the two
revisions of release 1.0 exactly as they were (their routed DEFs are equal
to release 1.0's by checksum) and adds a third:

- the silence-timer revision, for the next stepping: the pin-move revision
  with the fix for review row W1. A header restarts an outstanding
  message's silence timer only if it raises the message's received bytes,
  and a revoked sender's messages stay in the outstanding table, so that
  only a header raising one of them lifts the sender. A sender that keeps
  resending what was received is revoked and stays revoked, and the other
  messages are granted to their ends (*Basella-OCC interface*, section
  *Silence-timer revision*).

What changed against 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- The specification and interface give the revision's rules, with the
  revoking edge max(*t* + 5, *E*) + ``TIMEOUT`` + 1 and the boundaries of
  saving, lifting and table positions. The change was reviewed before its
  patch; rows T1 to T6 of the review table hold the six faults found and
  their fixes.
- The RTL, model, bench and vector changes are patches in ``eco/timer/``
  that make applies to a copy (``make timer-src``), so the frozen RTL and
  scripts rebuild release 1.0. Only the scheduler's RTL changes: 608
  registers for the received bytes of the slots and table entries, the
  revoked entries and the due entries' positions, and tree compares against
  the arrival's end. The banks and the top are unchanged.
- The new bench run ``resend`` (a sender resending received bytes at one
  header per cycle, at degree 1) fails on the 1.0 RTL at cycle 522 and
  passes on the patched RTL; ``revoke`` gains the lift scenarios.
- The ECO tried on the routed scheduler did not close: the fix's cells
  could not be routed in the routed block (run record *Silence-timer ECO of
  the scheduler*). The revision's scheduler is laid anew from the patched
  RTL in release 1.0's outline and pins, and the pin-move top takes its
  views with no repair needed.
- The hand-off SDC of each mode and corner is plain SDC with the mean clock
  arrival written into the port delays as numbers, and ``make
  handoff-check`` times each revision from its hand-off files alone against
  its sign-off report. The hand-off also holds the scan chains (STIL and a
  table) and the partitions' netlists, SPEF and views for flat timing.
- ``make signoff`` builds and signs off all three revisions, runs the
  partitions' sign-offs side by side, and packs and checks the hand-off.

What passed
~~~~~~~~~~~

From a clean checkout of ``f502bfe``, ``make signoff`` ran to its end
in 83 minutes (records of the project, *Release 1.1 run*):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold
     - IR drop (estimate)
   * - ``occ_bank``
     - ``SIGNOFF PASS``
     - +50.1 / +9.7 ps
     - 0.43%
   * - ``occ_sched``
     - ``SIGNOFF PASS``
     - +19.8 / +10.4 ps
     - 0.44%
   * - ``occ_top``
     - ``SIGNOFF PASS``
     - +100.9 / +10.5 ps
     - 1.67%
   * - ``occ_top_eco``
     - ``SIGNOFF PASS``
     - +96.1 / +10.5 ps
     - 1.67%
   * - ``occ_sched_timer``
     - ``SIGNOFF OPEN`` (frozen)
     - +12.8 / +7.3 ps
     - 0.44%
   * - ``occ_top_timer``
     - ``SIGNOFF OPEN`` (frozen, levels)
     - +96.1 / +10.5 ps
     - 1.67%

The project's own checks pass on the base and the pin-move revision, and on
the silence-timer revision but for the scheduler's utilization (flat setup
+49.4 ps at SS, flat hold +10.4 ps at FF, eight scan chains shifted with the
new flops, SLVT 12.3%). Every netlist is proved equal to its RTL, the
silence-timer scheduler to the patched RTL. The bench passes all 13 runs
on the patched RTL. The revision's scheduler draws 30 of 30 and 17 of 20
mutants, its top 26 of 30 and 16 of 20.

What stays open
~~~~~~~~~~~~~~~

- The silence-timer revision is not signed off. Its scheduler was laid
  anew, so it breaks the ECO rules of the next stepping: 40,940 cells added
  or moved against 714, clock tree rebuilt (rows ``occ_sched_timer:frozen``
  and ``timer-eco-count`` of ``signoff/pending``, review row T3). No exact
  form of the fix fits in 2%: its registers alone take 608 places.
- Its scheduler stands at 55.6% utilization in release 1.0's outline,
  against 50% (``timer-own-checks``).
- Sign-off's frozen check of its top stops because the top is the pin-move
  revision's byte for byte (a ``tool:`` row; the change count stands in),
  and the top's levels check stays open while the scheduler's run is open.
- W1 stays open for the base and the pin-move revision, which ship without
  the fix. W3, S5 and W4, the bump map and the memories' typical-only views
  stay open as in release 1.0.

Release 1.0
-----------

Release 1.0 of Basella-OCC is commit ``7035426``. It delivers two routed
revisions of the block, both signed off:

- the base, with the grant credit link on the north edge and the
  requirements' port budgets;
- the pin-move revision of the next stepping, built from the base's routed
  database by the scripted ECO stage (``make eco``): the grant link on the
  east edge, its outputs timed at 600 ps and the parser inputs at 576 ps.

What is delivered
~~~~~~~~~~~~~~~~~

- The RTL (``rtl/``), frozen at commit ``79b9c4d`` with one change after
  the freeze (the reset bypass cell, commit ``be26072``), its testbench,
  reference model, vectors and protocol models.
- The constraints of each mode, and the synthesis, scan, floorplan, power
  grid, placement, clock tree, routing and ECO scripts, under make.
- The sign-off configurations of ``occ_bank``, ``occ_sched``, ``occ_top``
  and ``occ_top_eco``, and the project's own checks.
- ``make handoff``: GDS, LEF, Liberty at the slow, typical and fast
  corners, the routed netlist, SPEF at each corner and the SDC of each mode
  for both revisions, with a manifest of names, sizes and SHA-256
  checksums. The integration notes (*Basella-OCC integration notes*) and
  the pin order tables of both revisions go with them.

What passed
~~~~~~~~~~~

From a clean checkout of commit ``7035426``, ``make signoff`` ran to its
end in 84 minutes and passed (records of the project, *Release run*):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold
     - IR drop (estimate)
   * - ``occ_bank``
     - ``SIGNOFF PASS``
     - +50.1 / +9.7 ps
     - 0.43%
   * - ``occ_sched``
     - ``SIGNOFF PASS``
     - +19.8 / +10.4 ps
     - 0.44%
   * - ``occ_top``
     - ``SIGNOFF PASS``
     - +100.9 / +10.5 ps
     - 1.67%
   * - ``occ_top_eco``
     - ``SIGNOFF PASS``
     - +96.1 / +10.5 ps
     - 1.67%

The project's own checks passed on both revisions (flat setup +49.4 ps at
SS, flat hold +10.3 and +10.4 ps at FF, ``clk`` insertion 373.7 ps with
40.4 ps of skew, SLVT 10.9%, channels at most 12.000 um, keep-out clear,
eight scan chains shifted, control outputs known after reset). Every
level's netlist is proved equal to the RTL, the pin-move netlist included.
The ECO added, removed and moved no cell, resized 35 port buffers of the
top (at most 101 may change), left the scheduler and the clock tree as
they were, and the banks' LEF, GDS and netlist are the base's by checksum.
The top's mutant draw catches 26 of 30 and 18 of 20.

What stays open
~~~~~~~~~~~~~~~

``signoff/pending`` is empty. The review table lists what stays open, with
its reason:

- W1: a stalled sender that keeps resending bytes already received restarts
  its silence timer and is never revoked. Restarting the timer only on
  headers that raise the received bytes would bound it; not changed after
  the freeze.
- W3 and S5: register reads of sender state and the refill of a pending
  message are bounded only in free cycles. At one header per cycle no bound
  in cycles exists without stalling the intake or adding a memory read
  port (specification, *Stage 1 and the read port* and *Per-sender
  state*).
- W4: logic that no pin observes, the top's six surviving mutants.
- The memories have a typical-only timing and power view and no layout, so
  paths through them, power and IR drop are estimates.
- The NIC's bump map is not given; the IR drop rests on bumps assumed on a
  50 um pitch for each rail.
- The cell count, 149,916 placed and routed, is above the requirements'
  estimate of about 112,000 (run record *First synthesis and the list depth*).
