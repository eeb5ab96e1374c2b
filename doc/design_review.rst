Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it. A second review of the
plan added cases S1 to S5, and the protocol models add their own
counterexamples (P rows). The silence-timer revision's change was reviewed
the same way, from the requirements, the specification and the proposed
change alone, before its patch (T rows). The 900 MHz grade's locked limits
were corrected in three places before its layout (G rows), and its closure
plan was reviewed from the requirements, the grade's limits, its
constraints and the plan alone, by working seven cases through them (V
rows). Each row gives the failing case, what the
specification now says, and the test or run that covers it. A row is closed
only when that test or run exists and passes; the *status* column says
where each one stands and which run showed it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 12 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - Slot 37 held a message with 1,500,000 granted bytes and is reopened
       for a 200,000-byte message. Its second header reads the old granted
       bytes, so the new message is never grantable; a grant update still
       in flight writes the old offset into the new message.
     - high
     - Valid bit per slot in flops, one fresh bit per field cleared only by
       that field's writer (an open wins over a same-edge write), and a
       generation bit carried by headers and grant updates
       (specification, *Message bank*).
     - bench ``slots``, ``collide``
     - closed: the bench runs pass at commit 79b9c4d
   * - R2
     - Three back-to-back headers to one message: masking holds the second
       until the bank shows the first grant, so its grant comes at edge 11
       or later and off the fixed latency.
     - high
     - The in-flight table (picks at the two edges before a load) and the
       forwarded previous pick give every slot its granted bytes at once
       (specification, *Slots and ranking*, *Pick*).
     - bench ``latency``
     - closed: the bench runs pass at commit 79b9c4d
   * - R3
     - With degree 1 an outstanding message completes or is closed, but only
       revocation freed its place, so no grant leaves until a timeout.
     - high
     - The outstanding table releases a message on completion, close and
       revocation; the silence timer runs only while it is outstanding
       (specification, *Outstanding table*).
     - bench ``slots``
     - closed: the bench runs pass at commit 79b9c4d
   * - R4
     - Degree falls from 8 to 2 with eight messages outstanding, and all
       eight keep getting grants.
     - high
     - A grant needs a position below the degree and must leave at most
       ``degree`` messages outstanding, so after the degree falls no grant
       leaves until enough messages have finished (specification, *Pick*).
     - bench ``degree`` and its assertion on every grant
     - closed: the bench passes at commit d292231, whose assertion fails on
       an RTL copy that grants outstanding messages at any degree
   * - R5
     - Headers at one per cycle to one bank use its read port in every
       cycle, so pending messages are never read back.
     - medium
     - Headers to slots that are closed or need no grant leave the read
       port free, and the refill examines every pending message within 256
       free read cycles, by rotation. Headers to grant-needing messages
       still read; see S5.
     - bench ``refill``, with the worst case below
     - open by argument: no bound in cycles exists without breaking the
       intake requirement (see S5); the bound in free read cycles is
       tested by the ``refill`` run's worst case at commit a108d33
   * - R6
     - A revoked sender holds a bank's four shortest messages, so the bank
       never offers another head.
     - high
     - Revoke and lift reach the banks, which mark those entries dead, evict
       them to pending and skip revoked senders on refill (specification,
       *Apply*).
     - bench ``revoke``
     - closed: the bench runs pass at commit 79b9c4d
   * - R7
     - After reset the memories hold random values, so a header to an
       unopened slot reads stale bytes and ``grant_valid`` goes unknown.
     - high
     - The valid and fresh bits decide what is read; no memory needs
       clearing.
     - bench ``slots``, ``reset_both`` (random start); four-state run
     - closed: the bench runs pass at commit 79b9c4d
   * - R8
     - ``rst_n`` falls while a register read is acknowledged, and the
       ``reg_clk`` side captures data that reset has just cleared.
     - medium
     - Read data sits in a register that no reset clears; a synchronized
       reset level ends a waiting access with the error response, and the
       ``clk`` side waits for the request to drop after its reset
       (interface, *Resets*).
     - bench ``reset_clk``, ``reset_both``
     - closed: the bench runs pass at commit 79b9c4d
   * - R9
     - Banks in two rows around a 40 um spine break the 12 um channel rule,
       and a 12 um channel cannot carry the heads past the keep-out.
     - high
     - Scheduler in a centre column with two banks on each side, pins facing
       it across one channel each; top wiring in channels and strips; a
       blockage in each bank's corner where the keep-out reaches in.
     - first top global route; floorplan check
     - closed: the top's signals route in its channels and strips with no
       router violation and no global-route overflow, and every channel
       measures at most 12.000 um in the closing runs at commit ae40fcc
       (see C2)
   * - R10
     - The macros alone draw 80 mW over about 0.055 mm2, which reads 2.6%
       at the top against a 2.0% share when fed at points on a 50 um grid.
     - high
     - Shares of 2.4% at the top and 0.6% per partition; the top fed at
       pad-sized areas on wide M9 straps.
     - first IR run at every level
     - closed: bank 0.43% and scheduler 0.44% pass their 0.6% share, and the top reads VDD 1.67% and VSS 1.57% against 2.4% in its sixth run (runs/occ_top_signoff.rst)
   * - R11
     - Partition sizes from synthesis miss the placed cell count, since hold
       buffers, scan and repair add 10 to 30%.
     - medium
     - Areas from placed-area factors, corrected from the first placed run;
       ``SORT_DEPTH`` set against the expected placed count.
     - first placed run per level
     - closed: the first placed and routed runs corrected the outlines to 54.0% and 49.7% (runs/partition_route.rst)
   * - R12
     - About 355 ps of separate clock path on each side gives about 35 ps of
       OCV skew, and views balanced before routing were 25 to 40 ps off.
     - medium
     - 40 ps of the skew budget kept for OCV and view error; top balanced
       against the routed partitions' flat timing; one view per corner.
     - flat timing and skew scripts
     - closed: flat skew 42.7 ps and insertion 336 ps at SS by the own clock-tree check, on views written one corner a session
   * - S1
     - Arrivals sent straight to the scheduler pass before a new outstanding
       entry exists and are never counted, so a healthy sender times out;
       without a slot the table cannot tell two messages of one sender
       apart.
     - high
     - Arrival events carry the slot and leave the bank at the apply edge,
       with the heads that include them; a new entry starts from the head's
       received bytes (specification, *Events and heads*,
       *Outstanding table*).
     - bench ``slots``, ``revoke``
     - closed: the bench runs pass at commit 79b9c4d
   * - S2
     - A revoked sender's messages fill a bank's list, so a longer live
       message stays pending and the bank offers nothing.
     - high
     - Dead entries are evicted, those dead by revocation to pending, and
       refill skips revoked senders until the lift.
     - bench ``revoke``
     - closed: the bench runs pass at commit 79b9c4d
   * - S3
     - An in-flight offset of a closed message outlives the close, and the
       reopened slot is never granted.
     - high
     - In-flight entries carry the generation and live exactly the two
       edges that a pick needs to reach the heads.
     - bench ``slots``
     - closed: the bench runs pass at commit 79b9c4d
   * - S4
     - Four opened messages that never receive data take all four heads, so
       a fifth message is never offered.
     - high
     - A message joins the list only after its first header.
     - bench ``revoke``
     - closed: the bench runs pass at commit 79b9c4d
   * - S5
     - Refill may leave a short message pending while longer ones are
       listed, and headers to window-sized messages at one per cycle leave
       no read cycle, so the wait has no bound.
     - medium
     - Refill scans in rotation and each candidate may displace a longer
       last entry; no-grant messages skip the read. The wait is bounded in
       free read cycles only. Every header to a grant-needing message must
       read its slot for the received bytes' read-modify-write, and the
       bank's memories have one read port, so at one header per cycle to
       one bank a refill read reserved once in *N* cycles would cut the
       intake to (*N* - 1) / *N* headers per cycle against the requirement
       of one (specification, *Stage 1 and the read port*). No RTL change.
     - bench ``refill``: a short pending message stays unlisted through
       160 headers at one per cycle to its bank and is read in the 7th
       free read cycle (bound 256), then granted
     - open by argument, listed: the bound in free read cycles passes at
       commit a108d33 and in the closing runs
   * - W1
     - Under the strict degree rule a stalled message that stays
       outstanding holds every new grant back, and a sender that keeps
       resending bytes already received restarts its timer each time, so it
       is never revoked (found while the reference model was brought up to
       the strict rule).
     - medium
     - The silence-timer revision restarts the timer, and lifts a revoked
       sender, only on headers that raise the received bytes, which each
       bank flags on its arrival event (*Basella-OCC interface*, section
       *Silence-timer revision*; rows T1 to T18). The base and the pin-move
       revision ship without the fix, since the next stepping leaves the
       banks untouched; their workload run closes stalled messages after
       1,500 cycles instead.
     - bench ``resend`` (fails on the base RTL at cycle 522), ``revoke``
     - open for the base and the pin-move revision; closed for the
       silence-timer revision by its bench runs on the patched RTL
       (``make timer-check`` and sign-off's bench of the revision), but for
       a sender lifted by raising another message (row T16)
   * - W2
     - The generation is one bit, so two opens of one slot within the four
       edges of a header's pipeline bring the old generation back, and a
       header of the first message can apply to the third.
     - low
     - The interface now requires six cycles between two host words to one
       slot. The pipeline model passes its reopen run with that gap and
       fails below it (see M3).
     - protocol model ``pipeline_reopen``
     - closed by the interface rule; no bench run breaks it
   * - W3
     - Register reads of ``SENDER_RECEIVED`` and ``SENDER_LAST`` can be
       held off for as long as full-rate headers from distinct senders keep
       both merge buffer entries busy.
     - low
     - None. Each header from a sender outside the merge buffer needs the
       received pair's read port, so at one header per cycle from distinct
       senders there is no free cycle, and a read served within *N* cycles
       would stall the intake one cycle in *N* or need a second read port,
       which the requirements' two-port macros lack (specification, *Per-sender
       state*). No RTL change.
     - bench ``regs``: ``SENDER_RECEIVED`` and ``SENDER_LAST`` read under
       headers at one per cycle from distinct senders are held, then
       answered 12 and 13 edges after the headers stop, with exact values
     - open by argument, listed: the stated bound passes at commit 3103d2c
       and in the closing runs
   * - P1
     - A message's first header applies while its sender is revoked in the
       bank. Read literally, the candidate then needed no grants, so it was
       neither listed nor pending, and after the lift nothing read it again
       (pipeline model, finding "revoked sender's first header is lost").
     - high
     - The specification now marks such a candidate pending whatever its
       sender's state. The reference model and the RTL already did.
     - bench ``revoke`` (lift brings pending messages back);
       ``pipeline_revoke``
     - closed: the model passes, and the bench passes at commit d292231
   * - P2
     - A refill read already in flight finds its message inserted by the
       read before it, and marking it pending again lets a later refill
       insert it twice; the second entry misses the grant update and offers
       the same offset again.
     - high
     - A refill candidate whose pending bit is clear is dropped (written
       into the specification); the reference model and the RTL already did.
     - ``pipeline_list``; bench ``refill``
     - closed: the model passes, and the bench passes at commit d292231
   * - P3
     - Three opens of one slot within a few cycles bring the one-bit
       generation back, so a header or a grant of the first message reaches
       the third.
     - medium
     - The host leaves six cycles between host words to one slot (interface,
       *Messages*).
     - ``pipeline_reopen`` with the six-cycle gap
     - closed by the interface rule
   * - P4
     - A grant update dropped at a close while the entry stays live lets
       the head offer the same offset again (also seen in the refill vectors).
     - high
     - The entry takes every update of its own generation (specification,
       *Apply*).
     - ``pipeline_reopen``; bench ``refill``, ``collide``
     - closed: the bench passes at commit d292231
   * - C1
     - The top's sign-off crossing check (sixth whole run, layout of
       32309b3) finds ``rst_n`` reaching the six reset fan-out and two
       ready registers with ``test_mode`` at 0: synthesis had folded
       ``test_mode ? !rst_n : !rst_n_sync`` into an OA222 with the
       consensus term ``!rst_n | stage2``.
     - medium
     - Each bypass is one instantiated AOI22 behind ``occ_reset_bypass``,
       kept by the synthesis script (commits be26072, 5c5ec15; specification,
       *Resets* and *RTL freeze*). Every level is proved equal to the RTL
       again.
     - top sign-off ``crossings`` and ``equiv``; bench ``reset_clk`` with
       ``test_mode`` high (b1dc7d4)
     - closed: crossings pass in the closing run at commit ae40fcc
   * - C2
     - The channels between bank 0 and bank 2 and between bank 1 and bank 3
       measure 12.024 um against at most 12 um, because the south banks
       snapped down to the M4 track pitch.
     - low
     - South partitions snap up and north ones down (commit 20d762d), so
       both channels are 11.976 um with the outlines unchanged (54.0% and
       49.7%).
     - own utilization check on the routed top
     - closed: passes in the closing run at commit ae40fcc
   * - C3
     - The top's mutant draw caught 24 of 30 against 85%.
     - medium
     - Directed scenarios from the pins (run record *Mutant runs*): three revoke
       candidates due at one edge, a ``CTRL`` write before a short clk reset
       at ten ``reg_clk`` phases, the same sweep with ``reg_clk`` at 125 MHz,
       resets with ``test_mode`` high, and ``WINDOW`` raised before a first
       header. The design and the draw are unchanged.
     - top sign-off ``mutants``
     - closed: 26 of 30 and 18 of 20 in the closing run at commit ae40fcc;
       the four survivors are listed in W4
   * - C4
     - The scheduler's slot-to-pick path (``u_slots.older_offset`` to
       ``u_pick.increment``) left flat setup at +22.6 ps after the rebuild
       for C1 and C2, below the +31.6 ps that the layout of 32309b3 had.
     - low
     - The scheduler's repair keeps 25 ps of setup (b5c39fc), and before
       fill the cells of its paths under 40 ps take their SLVT flavour,
       169 cells (7b5a8fc).
     - own flat timing check
     - closed: flat setup +49.4 ps at SS in the closing run at commit
       ae40fcc. Flat hold at FF is +10.3 ps there, on the output
       ``grant_data[62]`` and the input ``reg_wdata[16]``, whose budgets
       flat timing counts from a bank register's arrival; inside the levels
       the worst hold is +10.95 ps, and sign-off's top hold +10.5 ps
   * - W4
     - Logic that no pin can observe within the interface: a length bit in
       the fresh granted bytes' window compare (both results are at least
       the length), the reset of a list entry's closed flag (read only
       while the entry is used), the reset of a bank's fresh received bits
       (set by every open before a read), a list clock enable stuck on
       (reloads equal values), forwarding from a refill read at stage 3
       (equal values) and bit 20 of a silence timer (2^20 silent cycles).
     - low
     - None; these are the surviving mutants 19, 20, 22 and 30 of the
       top's full draw and 104 and 105 of its control draw, traced from
       their RTL lines to the pins in the run record *Mutant runs*. In the
       silence-timer revision, the scheduler table's revoked bits are read
       only to send a lift event, which every consumer ignores for a sender
       that is not revoked, so a bit left set after its lift (survivors 2
       of the top's draw and 12 of the scheduler's) changes nothing at the
       pins; argued, not proved.
     - none
     - open, listed
   * - T1
     - Degree 1, ``TIMEOUT`` 100. Sender 5's message A has its received
       bytes raised by header 1000 and is granted one window at edge 1006;
       from header 1001 sender 5 resends bytes of A in every cycle. A is
       revoked at edge 1106, but header 1102, a resend, lifts sender 5 at
       edge 1107. A is again the first candidate, without headroom and not
       outstanding, so it has no timer; message B of sender 9 gets one
       window and then waits behind A for as long as the resends last.
     - high
     - Only a header that raises a message's received bytes lifts a revoked
       sender, so resends never lift it (*Basella-OCC interface*, section
       *Silence-timer revision*). Release 1.1 kept the sender's messages as
       revoked entries for the same end, which rows T7 and T16 follow up.
     - bench ``resend``: B, a 90,000-byte message, is granted 43 times to
       its end while A's sender resends, and A's first raising header lifts
       it
     - closed for the silence-timer revision: ``resend`` passes on the
       patched RTL and fails on the 1.0 RTL
   * - T2
     - The requirements ask that the ECO result be proved equal to the base
       RTL, and the fix changes what the pins show (the T1 sequence revokes
       sender 5 only with the fix), so a pin-move revision that took the fix
       could not be.
     - high
     - The fix is a third revision with its own sign-off configurations,
       proved equal to its own patched RTL. The pin-move revision stays
       equal to the base RTL, and the base and the pin-move revision keep
       the old rule.
     - sign-off ``equiv`` of each revision, ``make eco-equiv`` and
       ``make timer-equiv``
     - closed: the pin-move revision's netlist is proved equal to the base
       RTL, the silence-timer revision's scheduler to its patched RTL
   * - T3
     - The exact form needs the received bytes of every outstanding message
       (8 x 24 bits) and of every slot that the pick can take (16 x 24
       bits): about 576 flops and 1,000 gates, against 2% of the
       scheduler's instances (714).
     - high
     - The banks flag a raising arrival, and the scheduler takes only
       flagged arrivals (*Basella-OCC specification*, section
       *Silence-timer revision*). Release 1.1 laid its scheduler anew
       instead (run record *Silence-timer ECO of the scheduler*, superseded).
     - own ECO count (``make timer-eco-count``)
     - closed: 46 cells added in each bank's master, 8 in the scheduler and
       none at the top, the clock trees unchanged (run records
       *Silence-timer ECO of the bank* and *Silence-timer ECO of the
       scheduler on the raise flag*)
   * - T4
     - Header 994 raises the received bytes and reaches the table at edge
       999; the pick at edge 1000 enters the message. The table revokes at
       edge 1101, while the first statement of the revision gave 1100.
     - medium
     - One rule: the revoking edge is max(*t* + 5, *E*) + ``TIMEOUT`` + 1.
     - bench ``resend``, against that formula
     - closed in the specification at commit 12cfd49
   * - T5
     - The saving edge was given in the table's edges, while the interface
       numbers headers by their acceptance edge, so a header accepted at
       the revoking edge would be read as saving the message, five edges
       too late.
     - medium
     - The interface states it by acceptance edge: a header or close
       accepted at edge *h* reaches the table at *h* + 5 and saves the
       message if that is at or before the revoking edge.
     - bench ``resend``
     - closed in the specification at commit 12cfd49
   * - T6
     - Message A at table position 0 and message B of another sender at
       position 1 are both due at edge 1101. A's sender is revoked at 1101
       and B's only at 1102, which the interface did not say.
     - low
     - A row in *Requests that meet*: one sender per edge, lowest table
       position first, and how a message gets its position.
     - bench ``revoke`` (three candidates due at one edge)
     - closed in the specification at commit 12cfd49
   * - T7
     - Degree 8, seven messages outstanding and sender 5's message A revoked
       and held at position 0. The pick one edge later finds no free
       position without a revoked message and takes A's, and sender 5's
       next resend lifts it by the base rule two edges after its
       revocation. At degree 1 the same happens once the other messages
       have been revoked in turn.
     - medium
     - A sender is lifted only by a header with the raise flag. The
       scheduler now takes only raising arrivals at all, and release 1.1's
       revoked entries are dropped (*Basella-OCC specification*, section
       *Silence-timer revision*).
     - bench ``revoke`` and ``resend`` (resends after a revocation lift
       nothing)
     - closed
   * - T8
     - The interface's example had sender 5 resend in every cycle while the
       other messages were granted to their ends, which one header an edge
       does not allow.
     - low
     - The example interleaves the other senders' headers.
     - bench ``resend``
     - closed in the specification
   * - T9
     - A revoked message whose timer stands at ``TIMEOUT``, or that another
       sender's header brings to its granted bytes, would expire or
       complete if steps 4 and 5 of the table applied to it, revoking its
       sender at every edge or letting a resend lift it.
     - medium
     - No longer applies: revoked messages leave the table, as in the base.
     - bench ``revoke``
     - closed
   * - T10
     - Header 1096 to outstanding A raises its bytes and A's slot is
       reopened at 1097. The bank suppresses the header's memory write, so
       the stage-2 values that form its flag were never checked in the
       base, and now they decide whether A is saved at edge 1101.
     - low
     - None in the design. The flag is formed before the write's
       suppression and belongs to the old message.
     - bench ``revoke`` (a reopen or close one or two edges after a raising
       header), and the bench's check of each bank's flag at every arrival
     - closed
   * - T11
     - The specification only argued that the revision stays within the
       requirements' ECO rules, which are written for the next stepping
       and leave the banks untouched.
     - medium
     - The revision is the stepping after the next, holds the banks to the
       scheduler's rules and keeps a sign-off of its own beside the two
       required revisions (*Basella-OCC specification*, section
       *Silence-timer revision*).
     - sign-off of the revision's three levels
     - closed in the specification
   * - T12
     - A sender that resends at full header rate keeps its revoked message
       as a dead entry in its bank's list, because every hit is the edge's
       one structural change and the eviction never gets an edge. The bank
       then offers three heads instead of four, and its refills wait.
     - low
     - None. The loss lasts only while one sender takes every header, so no
       other message gets bytes to be granted against.
     - none
     - open, listed
   * - T13
     - A ``TIMEOUT`` written below a running timer expires the message only
       after the 24-bit timer wraps, and a write of 0 while senders are
       revoked was not specified.
     - low
     - The register is written while no traffic flows, as in the base. A
       write of 0 stops new revocations, and revoked senders stay revoked
       until lifted. The metal-only revision of the 900 MHz grade applies a
       write to running timers (*Basella-OCC interface*, section *Writing
       TIMEOUT*).
     - bench ``revoke`` (``TIMEOUT`` written to 0 while a sender is
       revoked); for the metal-only revision, bench ``timeout_write`` and
       the sign-off of ``occ_sched_900_metal`` and ``occ_top_900_metal``
     - closed for a write of 0; for a value below a running timer, fixed in
       the T13 RTL (``make t13-check``), open in the layouts: the
       metal-only scheduler is proved equal to that RTL but misses setup
       by 496 ps (run record *Metal-only ECO of the scheduler*)
   * - T14
     - The outstanding table was described with received bytes, while the
       RTL stores none and completes a message on an arrival's end.
     - low
     - The table's description states completion by the arrival's end.
     - bench ``slots``, ``revoke``
     - closed in the specification
   * - T15
     - The bank's patch joins the top's four nets to scheduler ports that
       only the scheduler's patch adds, so it does not elaborate alone.
     - low
     - None. The patches are one set, and ``make timer-src`` applies all of
       them before anything reads the copy.
     - ``make timer-src`` and every run on the copy
     - closed

   * - T16
     - Degree 1. Sender 5's message A is revoked while sender 5 resends its
       bytes, and sender 5 then raises its other message C. The raising
       header lifts sender 5, A is a candidate again with no headroom and
       no timer, and at degree 1 it holds the grants back until sender 5
       raises A.
     - medium
     - None in this revision. Release 1.1 held A as a revoked entry so that
       only a header raising A could lift the sender, but that form changes
       1,283 register ends of the scheduler, and three attempts at an ECO
       of it stayed far above the 2% rule (cone copy with net patch points,
       simulated net substitution, load-pin patch points: 1,900 to 4,500
       gates copied). Ranking only slots with headroom, or entering such a
       message into the table with a timer, would each change the
       scheduler's ranking or table logic at a similar scale. The base has
       the same hold-back after any lift, and so has a lift through a
       revocation record (a close of the silent message, or another
       sender's header to it, while another message of the sender waits
       without headroom).
     - bench ``revoke`` (lift by a raising header to another message)
     - open, listed: W1 stays open for this case in the silence-timer
       revision
   * - T17
     - A header with sender field 5 raises sender 7's message. The
       interface said both that only raising one of the sender's own
       messages lifts it and that the sender field decides whom a header
       lifts.
     - medium
     - The sender field decides, whoever's message the header raises, as
       the RTL does. An exact rule would need a second, lift-only flag from
       the banks.
     - bench ``revoke`` (sender groups: headers from another sender field)
     - closed in the specification
   * - T18
     - A raising header from a sender reaches the table at the edge that
       revokes the sender. The interface did not say whether it lifts.
     - low
     - A row in *Requests that meet*: the revocation stands, and a raising
       header accepted one edge later lifts.
     - none
     - closed in the specification, not covered by a directed test
   * - G1
     - A faster grade sizes cells up, but the top's outline and its 12 um
       channels leave the partitions no room to grow, so a grade whose
       partitions need more area cannot drop into the same top.
     - high
     - The grade keeps each partition's released outline, and sizing for
       speed stays within 2 points of 54% in the banks and 50% in the
       scheduler (the grade's limits, *900 MHz grade: closure plan*).
     - the floorplan check on the grade (``make grade-check-floorplan``),
       the own utilization check, sign-off's ``frozen`` outline on each
       partition
     - closed: ``make grade-check-floorplan`` passes on the three placed levels (52.8% and 48.4% placed), the own check gives 53.9% and 50.0%, and ``frozen`` passes on both grade partitions (release 1.3 run)
   * - G2
     - Each memory counted 4 mW in the partitions' IR drop, its power at
       833 MHz, which understates a grade that clocks it faster.
     - medium
     - The grade's partition limits count 4.32 mW a memory (4.0 x 1.200 /
       1.111).
     - sign-off's ``ir`` on each grade partition
     - closed: ``ir`` passes on both grade partitions at 4.32 mW a memory, 0.46% and 0.48% (release 1.3 run)
   * - G3
     - The resets' ``set_max_delay`` stayed at 1.2 ns, longer than one
       period of the grade's ``clk``.
     - medium
     - The grade's top bounds the resets and the register port's
       crossings at 1111 ps, its ``max_delay_ns`` (*Basella-OCC
       constraints*, *900 MHz grade*).
     - sign-off's ``sdc`` on the grade's top, with the early run
     - closed: ``sdc`` passes on the grade's top in the early run (longest bound 1.111 ns) and in the release 1.3 run
   * - V1
     - The SLVT swap runs after the last hold repair and speeds up short
       paths too. Release 1.2 kept about 10 ps of hold at FF in each level
       and 4 to 6 ps less flat, and the plan first argued that the hold
       margins could stay because SLVT is fast at FF too.
     - high
     - The final stage stops when hold fails at either corner after the
       swap (``flow/final.tcl``), each run's record reads FF hold per level
       and flat, and a level under 6 ps gets a smaller swap margin. The
       plan's reasoning is corrected.
     - sign-off's ``slack`` (hold at FF) on every grade level, the own
       flat timing at FF
     - closed: hold at FF in sign-off +8.7 ps (bank), +7.1 ps (scheduler), +13.1 ps (top), flat +11.0 ps after the top's hold ECO (release 1.3 run)
   * - V2
     - The plan said nothing of ``reg_clk`` or scan. In shift both clocks
       come from one scan clock and the register port's paths keep their
       hold checks, so a ``reg_clk`` tree built to its own short insertion
       would miss hold by the difference of the two insertions, and the new
       stitching might change clock or partition without a lockup latch.
     - high
     - The top's tree balances ``reg_clk``'s sinks to ``clk``'s mean, the
       stitching keeps a lockup latch at every change of partition or
       clock, and no chain ends on a synchronizer's first stage (plan,
       *Clocks and useful skew*).
     - sign-off's ``slack`` (hold in shift at FF), ``structure`` and
       ``crossings`` on the grade's top, the own scan shift check
     - closed: ``slack`` (hold in shift at FF +13.1 ps), ``structure`` and ``crossings`` pass on the grade's top, ``reg_clk``'s mean 323.8 ps against ``clk``'s 322.3 ps at SS, and all eight chains shift (release 1.3 run)
   * - V3
     - The link budgets hold only while the mean clock arrivals of two
       levels differ by at most 60 ps, and release 1.2 measured 57 ps on
       the worst head path, so a rebuilt top tree could break them without
       any partition failing its own sign-off.
     - medium
     - The top's tree aims each partition's clock pin at the latency of the
       partition's view, so that every level's registers meet one target,
       and flat timing judges the real paths (plan, *Budgets at 1,111 ps*).
     - the own clock-tree check (flat insertion and skew) and the own flat
       timing on the grade
     - closed: flat insertion 378.2 ps and skew 69.3 ps at SS, flat setup +45.9 ps and hold +11.0 ps (own checks, release 1.3 run)
   * - V4
     - The plan's last resort for the bank's memory read (-55.0 ps in the
       gap) moved the memory's clock earlier by what its address path had
       in hand, and that path has -0.1 ps at the grade, so the resort gave
       nothing.
     - medium
     - The resort is dropped. The read path must close by synthesis and
       SLVT, and the plan names the RTL change that would close it
       otherwise (a register after the memory's read data), which the grade
       does not make.
     - sign-off's ``slack`` (setup at SS) on the grade's bank
     - closed: the bank signs off at +63.1 ps, with the memory read over +100 ps (run record *900 MHz grade: layout from synthesis*)
   * - V5
     - The gap record gave the scheduler -78.3 ps at 1111 ps, but a layout
       that signed off at +18.6 ps at 1200 ps cannot lose more than 89 ps,
       and the plan's 170 ps of caution in the near budget did not add up
       from its own parts.
     - medium
     - The gap run was repeated at release 1.2's own SDCs: it gives the top
       and flat figures of sign-off back, but reads the partitions' port
       budgets 8 to 13 ps worse, because it counts them from another
       reference register than sign-off does. The record says so, and the
       caution is 113 ps (plan and run record corrected).
     - ``make grade-gap`` with the 833 MHz SDCs (run record *900 MHz grade:
       the gap from release 1.2*)
     - closed in the run record and the plan
   * - V6
     - The plan named no sign-off configurations of the grade, and the
       833 MHz ones cannot be copied: their output entry of 0.964 ns, their
       frozen placement and trees, and the top's entry for a chain that
       ended on the reset synchronizer do not fit a layout from synthesis.
     - medium
     - ``signoff/occ_*_900.toml`` include the grade's limits, carry the
       0.875 ns output entry, freeze only the partitions' outlines and the
       top's ports, pins, pin order and outline, and drop the chain-end
       entry, since the grade's chain 4 ends on a register-port flop.
     - the grade's whole sign-off runs
     - closed: the three grade configurations sign off (release 1.3 run)
   * - V7
     - The outlines are fixed and the die-area goals allow 1% over release
       1.2, yet the plan added faster adders and upsizing with no area
       budget.
     - low
     - The plan holds each level to its utilization tolerance and puts the
       footprint-keeping SLVT swap ahead of upsizing.
     - the own utilization check, sign-off's ``goals`` (``die_area_um2``)
     - closed: utilization 53.9% and 50.0%, ``goals`` passes on every grade level (release 1.3 run)
   * - V8
     - Stale or wrong figures: the plan's SLVT table (29.5% for 29.4%), the
       constraints document derived only at 1200 ps, and its bump straps
       (1.6 um, VDD at 8.2 um) against the top's grid (2 um, 8.6 um).
     - low
     - Corrected in the plan and in *Basella-OCC constraints* (*900 MHz
       grade*, *Supply bumps*).
     - none, a text change
     - closed in the documents

Spare cells and the metal-only ECO
----------------------------------

The plan of the spare cells and the metal-only ECO was reviewed from the
requirements, that plan, the grade's limits, the scheduler's timer RTL and
the earlier ECO records, before any fabric was placed (M rows). The T13 fix
itself was then reviewed from the requirements, the specification's change
(*Basella-OCC interface*, *Writing TIMEOUT*) and the patch, by working the
cases of the specification through both, before its layout (R13 rows).

.. list-table::
   :header-rows: 1

   * - row
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - M1
     - At 1% of the scheduler's cells with one flop a module, the fabric
       held about 36 modules and 180 two-input gates, while a fix that
       restarts every running timer at a ``TIMEOUT`` change needs a change
       detector and a gate on each of the 192 timer bits, at least 239
       gates.
     - high
     - The partitions' fabric is about 2% of their cells with two flops a
       module (61 modules in the scheduler), and the fix keeps every timer
       bit as it is: a shared down-count and a stale bit per table entry.
       If it still does not fit, the count and the attempts stand in the
       run record and T13 stays open.
     - run record *Metal-only ECO of the scheduler*: the cone count against
       the fabric, and sign-off's ``frozen`` check with ``base_layers`` on
       ``occ_sched_900_metal``
     - the fix fits (401 of 671 free spares), keeps every timer bit and
       passes ``frozen`` 6 of 6 with ``base_layers``; open for its timing
   * - M2
     - "No later than the new ``TIMEOUT`` after the write" cannot be met
       for eight messages due at one edge, gives no lower bound, and can't
       be seen for a write of 0 or of the value already held.
     - medium
     - Both bounds count from the timer's start and from the edge *W* at
       which the scheduler's copy takes a new nonzero value, one edge more
       for each revocation due ahead, 0 stays off and a same-value write
       changes nothing (*Writing TIMEOUT*).
     - bench ``timeout_write`` with the crossing's one edge either way
     - closed in the specification; the bench passes on the T13 RTL and
       fails on the silence-timer RTL
   * - M3
     - At 1% of the top's 5,182 cells the top gets five modules, while
       20 um coverage of its two 310 um strips alone needs about 18, and
       top cells in the channels lie 87 um from either strip.
     - medium
     - The top's fabric is sized by a 16 um cover of its own cells in the
       strips and channels (40 modules), and may use the channels' free
       sites.
     - ``flow/spare_coverage.py`` on each spare level, and the top's
       floorplan check
     - closed: 16.1 um at the top (bank 16.2 um, scheduler 19.2 um), and
       the spare revision's own utilization, channel and keep-out checks
       pass (release 1.4 run)
   * - M4
     - Stitching a spare flop between chain neighbours rewires their scan
       nets and the scan enable, and base nets that run over a new cell's
       pins must be routed again, which a freeze on every wire but the
       ties and clocks forbids.
     - medium
     - The spares' scan connections and the base nets over a new cell's
       pins may change too, and the stage counts them.
     - the scan-shift check on the spare revision, and the count of
       rerouted nets in ``spare_cells.rpt``
     - closed: scan shift passes through all eight chains (23,149 flops,
       586 of them spares), and 256, 328 and 201 base nets were routed
       again in the bank, the scheduler and the top (release 1.4 run)
   * - M5
     - The top's clock leaves and ``scan_en`` nets are long nets with few
       sinks in its strips and channels. Joined directly, up to seven
       modules' flops on one leaf took the clock slew to 72.6 ps at TT
       (at most 60 ps) and up to six on one ``scan_en`` net took that to
       0.47 ns at SS (at most 0.32 ns): the first release run's top was
       ``SIGNOFF OPEN``.
     - medium
     - At the top each module's ``BUFx2`` repeats the nearest leaf and its
       ``BUFx4`` the nearest ``scan_en`` source for the module's two flops,
       the ``scan_en`` joins are made closest pair first with a module
       feeding two at most, and a module may stitch in behind another
       (flow notes, *Spare cells of the 900 MHz grade*).
     - sign-off of ``occ_top_900_spare``, items ``clocks`` and
       ``electrical``
     - closed: clock slew 53.9 ps at TT, worst slew 0.26 ns at SS,
       ``SIGNOFF PASS`` (release 1.4 run)
   * - M6
     - The top's spare flops sit one ``BUFx2`` (about 30 ps at SS) behind
       their leaf, and five channel modules east of the scheduler take the
       same short leaf, ``clknet_leaf_25_clk``, which grows from 33 um to
       about 100 um and arrives about 25 ps later at its far end. The flat
       ``clk`` skew at SS is 100.2 ps (at most 100 ps), from
       ``scan_lockup_8/CLK`` at 315.2 ps to ``spare_010_flop_b/CLK`` at
       415.3 ps.
     - low
     - none yet: those modules' ``BUFx2`` beside the leaf's own buffer, a
       limit of modules a leaf, or a cost for each module on a leaf each
       failed hold in the flow (run record *Spare revision of the 900 MHz
       grade*). One leaf buffer from a hub module's ``BUFx4`` for all the
       modules of a crowded leaf took the latest spare edge from 432.0 to
       421.3 ps in the flow but left hold +0.5 ps at a chain link between
       two modules; with the stitch order kept to the hubs' edges it is
       the next form to try.
     - own check ``clock_tree`` on the spare revision
       (``make spare-own-checks``)
     - open: in release 1.5 the spare top is not laid out (row
       ``spare-top-layout`` of ``signoff/pending``), so the check does not
       run
   * - R13-1
     - A raising write of 3000 taken at *W* = *S* + 1001, the edge of the
       message's revocation under the old value: the sender is revoked at
       *W*, below *S* + 3001, and one edge earlier it would have been
       revoked at *S* + 3001.
     - low
     - The revocation at *W* was decided in the cycle before on the old
       value. The specification now states the bounds for messages still
       outstanding after *W*, and masking the revocation at *W* would put
       the 480 ps ``cfg_timeout`` input onto the revoked set's decode.
     - bench ``timeout_write`` (a raising write at a due revocation, all
       three edges of *W*)
     - closed in the specification
   * - R13-2
     - Eight entries, a write of 25 and 30 edges later a raising write of
       1500: three entries caught stale wait with timers near 925 and are
       revoked at *W* + 581, while the specification gave
       *W* + *T* − *T*\ :sub:`0` + 1. A timer that lags one edge after a
       write of 0 is revoked one edge after the stated *S* + *T* + 1.
     - low
     - The specification gives the edge from the timer's value at *W*,
       which covers running, held and lagging timers alike.
     - bench ``timeout_write`` and ``timeout_write_900``: eight stale
       entries under a write of 25 and 30 edges later 1500 (27 and 32 edges
       at 1.111 ns, the nearest that the register port reaches), and a write
       of 0 while place 5 lags one edge, then 400. Every revocation is
       checked at the edge that its timer at *W* gives, in each timing.
     - closed; both runs pass on the T13 RTL and fail on the silence-timer
       RTL
   * - R13-3
     - Row T13 named only bench ``revoke`` and stayed open for a value
       below a running timer.
     - low
     - Row T13 points at the metal-only revision, ``timeout_write`` and
       its sign-off.
     - none, a text change
     - closed in the documents

Revocation records for every sender
-----------------------------------

The change from four revocation records to one for every sender, with the
wider scheduler and die that take them, was reviewed from the requirements,
the specification, the interface, the RTL change and the floorplan change
alone, by working concrete cases through them before the layouts (A rows).
The cases that showed no fault are listed after the table.

.. list-table::
   :header-rows: 1

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - A1
     - Senders 7 and 3 are revoked at edges 100 and 101 with silent slots
       A and B, and at table edge 110 a close of A and an arrival at B
       meet. The four-record text lifts 7 at 111 and 3 at 112, the new
       RTL 3 at 111 and 7 at 112. With four senders revoked, a fifth due
       message waits in the old text and is revoked at once in the RTL.
     - high
     - The specification's *Outstanding table* and the interface's
       *Revocation* describe a record for every sender, revoked at once and
       lifted lowest sender number first, and the reference model follows
       them.
     - bench ``silent_five``, ``revoke_many``, ``revoke_leave``, ``revoke``
     - closed: the bench passes 19 of 19 at ``9ed457a``, and ``silent_five`` and ``revoke_many`` fail on the four-record RTL
   * - A2
     - ``TIMEOUT`` 50: senders 0 to 299 are revoked and send one header
       each from edge *c* - 5, one a cycle, while the host closes the silent
       message of sender 300 at edge *c*. Each header lifts its sender, so
       sender 300 is lifted at about *c* + 300, not *c* + 6. At
       ``TIMEOUT`` of 7 or less revocations can come every edge and the
       wait has no fixed bound.
     - medium
     - None in the RTL: the scheduler sends one lift an edge, and with four
       records the same order held. The interface now states it (a lift by a
       close or a header to the silent message comes one edge later for each
       lift ahead of it). A second lift event or a rotating order would need
       new pins at every bank.
     - none: no bench run measures the wait
     - open, stated in *Basella-OCC interface*, *Revocation*
   * - A3
     - At 118.0 um the scheduler's routed cells and memories fill more than
       52% of its core at the routed growth of about 1.25.
     - medium
     - The record slots sit behind clock gates without hold multiplexers and
       the redundant decoders go (8,874 um2 synthesized), and the outline is
       118.6 um wide, under the 21,600 um2 goal.
     - own utilization check
     - closed in the flow: 51.2% for the base and the grade (record *Revocation records for every sender*); the own check was not run on these layouts
   * - A4
     - The outlines change after the RTL freeze, which had joined them to
       the limits.
     - high
     - The locked limits carry the new die goals of the scheduler and the
       tops, and the specification's outline table gives the new outlines
       with their reason.
     - sign-off's lock item
     - closed: sign-off's lock item passed in the runs of ``f179a1b``
   * - A5
     - The pin-move revision's grant pins were given at y = 192.6 to
       200.6 um on the east edge, which at the new die borders the
       north-east bank instead of the north strip.
     - high
     - The pins follow the north strip at the new die, and the interface and
       the integration notes take their places from the routed pin-move
       top.
     - pin order tables (``make pin-orders``)
     - closed: pin order tables of ``f179a1b``
   * - A6
     - The die keeps 1.6 to 1 with strips of 26.1 um, which hold little
       logic; taller banks would give a smaller die.
     - low
     - None: the banks' layouts stay as they are, and the die stays under
       its 87,800 um2 goal.
     - die area in sign-off
     - closed by reason
   * - A7
     - With banks of 115.2 um the die's width rule gives channels of
       12.48 um before the partitions snap to the track pitch.
     - low
     - None needed: the floorplan snaps each partition toward the
       scheduler, and the own channel check measures every channel.
     - own utilization check (channels)
     - open: the floorplan check passed in CI at ``f179a1b``, and the own channel check was not run on these layouts

Cases worked without a fault: two revocations at successive edges with an
arrival or close at the first one's slot between them; an arrival or close
at the silent slot at the revocation's own edge; a revocation of a sender
already revoked, which the table's order rules out (the bench asserts it
never happens); a lift and a revocation of one sender at one edge; a close
and an arrival releasing two records at one edge; a revoked sender's header
to its own silent slot; released marks only while revoked; the order of the
lowest-released tree; reset and four-state behaviour of the unreset slot
flops; scan shift through the 512 clock gates; hold into the gated flops;
the lift loop at SS; the clock tree's insertion with the new gates; the
keep-out's place against the scheduler's pins; routing room in the west
channel at mid-height; the top's outline arithmetic.

Mutants without a test
----------------------

These survivors of the grade's draws (release 1.3, and U10 in our runs at
d7efedb) are left without a test, because no pin can observe them or, for
U9, because no run within the bench's limits reaches them. Each was traced
from its RTL line in the patched copy (run record *Mutant runs*, *900 MHz
grade survivors traced*). Only U10 has been proved equivalent, and each
passes all 15 bench runs with the draw's own mutated bench.

U11 to U17 are the same mutants in the T13 revision's draws
(``occ_sched_900_metal`` and ``occ_top_900_metal`` at 4ae1fe2). The T13
patch leaves the bank and the sender read as they were, and the only lines
that moved are in the scheduler. Like U9, U17 is seen at a pin but is
reached by no run within the bench's limits.

.. list-table::
   :header-rows: 1
   :widths: 5 30 45 20

   * - id
     - mutant
     - why no pin sees it
     - run
   * - U1
     - bank 11: ``entry[i].closed | entry[i].revoked`` stuck at 1 in
       ``any_dead_before`` (``occ_bank_list.sv`` line 318)
     - ``any_dead_before`` only enables the list clock. The mutant adds
       pulses at edges with no operation, grant, lift, revoke or close and
       no dead entry, where ``entry_next`` equals ``entry`` and
       ``head_live_next`` equals ``head_valid``, so every pulse reloads
       the same values.
     - survives the grade's bank draw (release 1.3, and again at d7efedb)
   * - U2
     - bank 99: ``arr_valid`` set instead of cleared in reset
       (``occ_bank.sv`` line 685)
     - The scheduler leaves reset at the same edge as the bank, and the
       one arrival that the mutant offers meets a table with no valid
       entry, no revoked sender and no candidate slot.
     - survives the grade's bank draw (release 1.3, and again at d7efedb)
   * - U3
     - scheduler 98: ``sr_req`` stuck at 1 in the load of ``read_sel`` and
       ``read_sender`` (``occ_sched.sv`` line 422)
     - The two registers are read only while a sender read is pending and
       at its answer. From ``sr_req`` to the answer the register file takes
       no access, because ``sender_wait`` is set, so ``sr_sel`` and
       ``sr_sender`` hold the values that the request loaded. A clk reset
       clears both sides at one edge.
     - survives the grade's scheduler draw (release 1.3, and again at
       d7efedb)
   * - U4
     - top 19: ``message_length[5]`` stuck at 1 in ``message_length <
       window`` (``occ_bank.sv`` line 429)
     - Both values of the fresh granted bytes are at least the length, and
       every use compares them with a limit of at most the length (W4).
     - survives the grade's top draw (release 1.3)
   * - U5
     - top 20: reset write of bank 0's list entry with ``closed`` set
     - ``closed`` is read only while the entry is used, and an entry
       becomes used only by an insertion, which clears it (W4).
     - survives the grade's top draw (release 1.3)
   * - U6
     - top 22: bank 2's ``fresh_received`` not reset (``occ_bank.sv`` line
       620)
     - The bit is read only for an open slot or a pending one, and the
       open that makes a slot readable sets it (W4).
     - survives the grade's top draw (release 1.3)
   * - U7
     - top 30: bank 3's ``any_dead_before`` stuck at 1
       (``occ_bank_list.sv`` line 318)
     - As U1, with the list clock running at every edge.
     - survives the grade's top draw (release 1.3)
   * - U8
     - top 104: ``~s3_refill`` stuck at 1 in ``header_ahead``
       (``occ_bank.sv`` line 398)
     - A refill at stage 3 formed its values one edge earlier with the same
       forwarding and writes nothing, so they equal what the read at stage 2
       takes otherwise (W4).
     - survives the grade's top draw (release 1.3)
   * - U9
     - top 105: bit 20 of table place 4's timer stuck at 0
       (``occ_sched_table.sv`` line 222)
     - Observable: with ``TIMEOUT`` above 2^20 the place never expires.
       The case needs more than 2^20 silent cycles, while the bench holds
       at most 2^19 edges a run (the generator writes at most 32,768) and
       sign-off allows 40 seconds for all runs together.
     - survives the grade's top draw (release 1.3)
   * - U10
     - bank 16: bit 1 of ``last_taken`` stuck at 0 in ``LSLOT_W'(i) >
       last_taken`` for slot 120 (``occ_bank_refill.sv`` line 27)
     - Equivalent. Clearing bit 1 lowers the pointer by 2 when the bit is
       set, which changes the compare only for a pointer of 120 or 121, and
       neither has bit 1 set.
     - proved by sign-off in release 1.3; our two runs at d7efedb left its
       proof without a verdict, so it survived there
   * - U11
     - scheduler 98: ``sr_req`` stuck at 1 in the load of ``read_sel`` and
       ``read_sender`` (``occ_sched.sv`` line 456 of the T13 copy)
     - As U3.
     - survives the T13 revision's scheduler draw
   * - U12
     - top 19: ``message_length[5]`` stuck at 1 in ``message_length <
       window`` (``occ_bank.sv`` line 429)
     - As U4.
     - survives the T13 revision's top draw
   * - U13
     - top 20: reset write of bank 0's list entry with ``closed`` set
     - As U5.
     - survives the T13 revision's top draw
   * - U14
     - top 22: bank 2's ``fresh_received`` not reset (``occ_bank.sv`` line
       620)
     - As U6.
     - survives the T13 revision's top draw
   * - U15
     - top 30: bank 3's ``any_dead_before`` stuck at 1
       (``occ_bank_list.sv`` line 318)
     - As U7.
     - survives the T13 revision's top draw
   * - U16
     - top 104: ``~s3_refill`` stuck at 1 in ``header_ahead``
       (``occ_bank.sv`` line 398)
     - As U8.
     - survives the T13 revision's top draw
   * - U17
     - top 105: bit 20 of table place 4's timer stuck at 0
       (``occ_sched_table.sv`` line 247 of the T13 copy)
     - As U9. A TIMEOUT write does not help, because a timer still only
       counts up from 0 one edge at a time, and a write of 0 lets it run
       on but not skip ahead.
     - survives the T13 revision's top draw
