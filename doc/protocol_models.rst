Protocol models
===============

The grant protocol of Basella-OCC and the pipeline that reads and writes its
state are checked with two Murphi models before the RTL of the bank and the
scheduler is trusted. Both follow the *Basella-OCC specification* and the
*Basella-OCC interface*, at the smallest sizes at which requests collide. We
check them with rumur, an explicit-state checker that turns a model into a
C program, and ``make model`` builds and runs every configuration outside
CI. Each fault that they found is written below as a directed test
scenario.

Message model
-------------

``model/murphi/messages.m`` has four parties. The host queue manager opens a
slot for a sender with a length and closes it once the message is complete.
The sender sends packets below the offset it was granted, through a network
that may reorder them, and may repeat its last packet, which is how a
revoked sender lifts itself. The block takes headers, keeps one bank's
sorted list with its closed and revoked flags and the pending bits, evicts
dead entries and refills pending messages between headers, picks grants,
and keeps the outstanding table and the revoked set. Grants travel in order
over the credit link to the transmit scheduler, which hands each one to its
sender and returns one credit.

The block is untimed. Each header is applied in one step, in the order the
pipeline gives: the bank's list update first, then the scheduler's arrival
event (timer restart, completion and lift). A lift therefore reaches the
bank after the header that caused it, as in the RTL. Time is abstract. A
"time passes" step ages every outstanding message by one tick, a header
restarts its message's timer, and a message aged ``TIMEOUT`` ticks may
revoke its sender. The degree changes at any time between its limits.

A message that its receiver does not expect in its state is an error. The
sender rejects a grant for a message it does not hold (allowed only after
an abort), a grant that names another sender, does not advance its offset
or passes the length. The block rejects a credit beyond its count. Headers
to a closed slot are expected and dropped. The host does not reopen a slot
while packets or grants of the old message are still in flight, because
the interface has no way to tell them from the new message's.

.. list-table:: Message model runs
   :header-rows: 1

   * - run
     - slots, senders
     - list depth, heads
     - lengths (window 1)
     - degree, credits
     - other
   * - ``messages_three``
     - 3, 2
     - 2, 2
     - 2 or 3
     - 1 to 2, 1
     - network holds 1 packet
   * - ``messages_five``
     - 5, 2
     - 3, 2
     - first two 3, then three of 2
     - 2, 1
     - each slot opens once, and the short messages open only after the
       long ones are outstanding together, no revocation
   * - ``messages_abort``
     - 3, 2
     - 2, 2
     - 2 or 3
     - 2, 1
     - host may close unfinished messages, no revocation

Slots and senders are scalarsets, so symmetric states are stored once. The
five-message run is the case of the design review in which outstanding
messages lose their head positions, and its covers confirm that an
outstanding message is pushed below the heads and out of the list.

The message model leaves out cycle timing (the pipeline model has it), the
refill's rotation order (any pending message may be refilled), more than
one bank, the per-sender counters and the register port.

Pipeline model
--------------

``model/murphi/pipeline.m`` fires one rule per rising edge of ``clk``. The
rule takes the inputs accepted at that edge and moves every register as the
specification's pipeline does.

.. list-table:: Registers of the pipeline model
   :header-rows: 1

   * - edge after acceptance
     - registers
   * - 0
     - intake header and host word
   * - 1
     - bank stage 1: header and host word, read decision, refill rotation
       pointer
   * - 2
     - stage 2: header with the generation it saw, refill read; slot flops
       (valid, generation, no-grant, pending) and memory fields take the host
       word
   * - 3
     - stage 3
   * - 4
     - apply: grant update, lift then revoke, host word, header, one
       structural change; sorted list with closed and revoked flags; arrival
       and close events
   * - 5
     - slots loaded from the heads with the in-flight picks of the two edges
       before, candidate flags, positions and limits
   * - 6
     - pick with the previous pick forwarded; outstanding table; revoked set;
       revoke and lift events, which the bank applies two edges later
   * - credit
     - returned credit sampled at the pin, then at the scheduler, counted at
       the edge after

The grant register at the pin is a fixed delay and is not modelled. The only
forwarding is what the specification states: the host word of the same
edge to the header's stage-1 decision, and headers in flight and grant
updates to reads, so a read returns the slot's state at its apply edge.

Each message carries a ghost identity, which the hardware does not have.
Headers, list entries, loaded slots and picks carry it, and the checks
compare the block's one-bit generation against it.

The environment at each edge may send one header, one host word, a credit
return while a grant is downstream, the degree, and the expiry of silent
messages. A header is the next unit of a message below its granted bytes,
as sent by a sender that learns each grant at the pick. While its sender is
revoked a message may instead repeat its last unit, once none of its
headers is in flight. The host opens a closed slot and closes a complete
message. In the reopen run it may also open an open slot and close an
unfinished message. The silence timer is abstract: a message that has
counted one edge since its last restart may expire at any edge, which
covers every ``TIMEOUT`` from 1 up.

.. list-table:: Pipeline model runs (2 heads; list depth 2 and table of 2 where not noted)
   :header-rows: 1

   * - run
     - slots, senders
     - window, lengths
     - degree, credits
     - other
   * - ``pipeline_window``
     - 1, 1
     - 2, 3 or 4
     - 1 to 2, 2
     - two opens, one revocation; back-to-back grants to one message
   * - ``pipeline_degree``
     - 2, 2
     - 2, 3 or 4
     - 1 to 2, 2 returned at once
     - one open each, no revocation; the degree falls while both messages
       are outstanding and can still take grants
   * - ``pipeline_grants``
     - 2, 2
     - 1, 2 or 3
     - 1 to 2, 2 returned at once
     - one open each, one revocation, no liveness check
   * - ``pipeline_list``
     - 3, 2
     - 1, slot 0 of 3, others 2
     - 2, 2 returned at once
     - one open each, no revocation; displacement and refill
   * - ``pipeline_deep``
     - 3, 2
     - 1, slot 0 of 3, others 2
     - 2, 2 returned at once
     - list depth 3, one open each, no revocation, no liveness check;
       entries below the heads
   * - ``pipeline_revoke``
     - 2, 1
     - 1, 2 or 3
     - 2, 2 returned at once
     - one open each, one revocation of the sender of both slots
   * - ``pipeline_reopen``
     - 2, 2
     - 1, slot 0 of 3, slot 1 of 2
     - 1, 1 returned at once
     - table of 1, opens of open slots and aborts, three opens each, host
       words to one slot at least 6 edges apart, no revocation

The runs were cut so that each model stays within five minutes. Three slots
with a revocation had passed 7 million states after four minutes without
finishing, so revocation is checked with two slots only (``pipeline_revoke``
shares one sender between them). Four slots with a list of three (5 million
states in four minutes) and three slots with free lengths did not finish
either, so where a run has three slots each slot keeps one length, and only
``pipeline_deep`` has a list of three, which its three slots never fill. The
liveness check takes most of the time of a small run, so ``pipeline_grants``
and ``pipeline_deep`` leave it out (``PROGRESS``). ``pipeline_revoke``,
``pipeline_degree`` and ``pipeline_list`` check progress after a revocation,
after the degree falls and after a displacement. "Returned at once" means
the transmit scheduler returns every credit at the first edge it can, and
only ``pipeline_window`` lets it hold credits back. The reopen run keeps the
interface's six cycles between host words to one slot (see the generation
finding below).

Checks
------

.. list-table::
   :header-rows: 1

   * - rule
     - message model
     - pipeline model
   * - no grant above the degree (position below it, outstanding count after
       the grant at most the degree)
     - at the pick
     - at the pick
   * - no grant to a revoked sender, none without a credit
     - at the pick
     - at the pick
   * - offset at most one window beyond the received bytes and within the
       length
     - invariant and at the sender
     - at the pick, against the ghost's received bytes
   * - offset exceeds the granted bytes
     - at the pick and at the sender
     - at the pick, against every grant made
   * - list entries and loaded slots hold their message's state (granted
       bytes with the in-flight picks)
     - invariant on remaining bytes
     - invariant
   * - no message in two list entries, no pending bit for a listed message
     - invariant
     - invariant
   * - a started, unfinished message that needs grants is listed or pending
     - invariant
     - invariant
   * - header bytes, grant updates and candidates reach only their own
       message
     - (untimed)
     - at the apply edge, by ghost identity
   * - every open message can complete
     - liveness, with no deadlock
     - liveness (not in the grants, deep and reopen runs)

Rumur checks liveness as "from every reachable state some path reaches the
goal". That finds a message that can never get a grant, but not one that a
steady stream of other headers starves, such as a pending message whose
refill never finds a free read cycle.

Findings
--------

The models found faults in earlier issues of the specification, and every
one of them has since been settled there. The scenarios stay as regression
tests. Each is for bank 0 with ``WINDOW`` = *W* bytes and 16 credits, with
headers written as (slot, sender, offset, count), and edges are numbered
from the first transfer. Each fault has a constant in the pipeline model
that brings the earlier rule back, so that its trace can be reproduced as
shown in `Running`_.

**Revoked sender's first header is lost** (``PEND_REVOKED = false``). The
specification defines "needs grants" to include "its sender is not revoked
in the bank's copy", and it used to mark a candidate pending only if it was
"in need of grants". A first header that applies while its sender is
revoked in the bank was then neither inserted nor pending, and once the
header's lift arrived nothing read the message again. Its sender has sent
its unscheduled window and waits for a grant forever. Such a candidate is
now marked pending whatever its sender's state.

.. list-table:: Scenario with ``TIMEOUT`` = 3
   :header-rows: 1

   * - edge
     - pins
   * - 1
     - open slot 0, sender 0, length 3\ *W*
   * - 2
     - open slot 1, sender 0, length 2\ *W*; header (1, 0, 0, *W*)
   * - 9
     - header (1, 0, *W*, *W*), after the grant for slot 1 (picked at 8)
   * - 11
     - header (0, 0, 0, *W*)

Sender 0 is revoked at edge 12 and lifted at edge 14. The check: slot 0 gets
a grant with offset 2\ *W* soon after the lift. Broken: "no message lost".

**Refill marks a listed message pending** (``DROP_CLEARED_REFILL =
false``). The refill reads a pending message in every free read cycle. When
one read inserts it, the next read, already in flight, finds its pending
bit clear and is not inserted, and the rule that marks such a candidate
pending set the bit again. A later refill inserted the message a second
time. The second entry misses the grant update, which reaches only one
entry, so its head offers the same offset again. A refill candidate whose
pending bit is clear is now dropped.

.. list-table:: Scenario with a list of two (fill the list first in the RTL)
   :header-rows: 1

   * - edge
     - pins
   * - 1
     - open slot 1, sender 1, length 2\ *W*; header (1, 1, 0, *W*)
   * - 2
     - open slot 2, sender 0, length 2\ *W*; header (2, 0, 0, *W*)
   * - 7
     - open slot 0, sender 0, length 3\ *W*; header (0, 0, 0, *W*)
   * - 8
     - header (1, 1, *W*, *W*)
   * - 9
     - header (2, 0, *W*, *W*)

Slot 0 goes pending at edge 11, is refilled at 14, marked pending again at
15 and inserted a second time at 16. The check: one grant to slot 0 with
offset 2\ *W*. Broken: a second grant with the same offset (picked at edge
21 in the model). In the RTL the list must first be full of messages
shorter than slot 0's, so the scenario opens ``SORT_DEPTH`` such messages
with one header each before slot 0.

**Grant update dropped at a close** (``ENTRY_UPDATE = false``). The grant
update used to be checked against the slot flops alone. The flops already
show host words two edges later than the list does, so after a close or a
reopen the update was dropped while the message's entry stayed live, and
the in-flight table had already let go of the pick. The entry that still
holds the slot and generation now takes the update.

.. list-table:: Scenario
   :header-rows: 1

   * - edge
     - pins
   * - 1
     - open slot 0, sender 0, length 2\ *W*
   * - 2
     - header (0, 0, 0, *W*)
   * - 8
     - close slot 0 (the grant for slot 0 is picked at this edge)

The check: exactly one grant to slot 0. With the earlier rule a second grant
with offset 2\ *W* is picked at edge 12, and "offset exceeds the granted
bytes" fails.

The strict degree rule of the current issue (after a grant at most
``degree`` messages are outstanding, even after the degree falls) is checked
in ``pipeline_degree``, where a window of two units lets an outstanding
message take another grant. With the earlier rule, which let any
outstanding message ranked below the degree be granted, the model breaks
rule 4 of the interface within 2 seconds.

**One generation bit wraps** (``HOST_GAP`` below 6). Three opens of one slot
within a few edges bring the generation back to the first message's value
while its header or grant update is still in flight, and the slot-bit checks
then pass for the wrong message. With two opens on consecutive edges after
a header, the header's bytes and a candidate with the new message's fields
reach the third message. With the opens five edges apart, a grant picked for
the first message after the reopen (the interface allows it) writes its
offset into the third message's granted bytes, so that message never gets a
grant. The interface now requires six cycles between host words to one
slot, and with that gap the reopen run passes.

.. list-table:: Scenario for the grant update
   :header-rows: 1

   * - edge
     - pins
   * - 1
     - open slot 0, sender 0, length 3\ *W*; header (0, 0, 0, *W*)
   * - 9
     - header (0, 0, *W*, *W*)
   * - 10
     - open slot 0, sender 0, length 3\ *W*
   * - 15
     - open slot 0, sender 1, length 3\ *W*
   * - 17
     - header (0, 1, 0, *W*)

The check: a grant to slot 0 for sender 1 with offset 2\ *W*, picked at
edge 23. Broken: none ever comes, because the grant picked at edge 15 for
the first message sets the new message's granted bytes to 3\ *W*.

.. list-table:: Scenario for the header
   :header-rows: 1

   * - edge
     - pins
   * - 1
     - open slot 0, sender 0, length 3\ *W*; header (0, 0, 0, *W*)
   * - 2
     - open slot 0, sender 0, length 3\ *W*
   * - 3
     - open slot 0, sender 1, length 3\ *W*

The check: no grant for sender 1 before its first header, and received
bytes of the third message stay 0. Broken: the first header's bytes are
written into the third message at edge 5, and a grant to slot 0 with
offset 2\ *W* is picked at edge 7 for a message that has received nothing.

Decisions
---------

The specification left these open, and the models take the reading given.

* The received bytes of a header are written to the memory whatever the
  sender's revocation state, although the specification says "needs
  grants" there. Otherwise a revoked sender's last bytes would be lost and
  its message would never complete in the bank.
* The in-flight table and the forwarded pick match a slot by bank, message
  slot and generation, not by the slot's position among the 16.
* The outstanding table matches arrival and close events by message slot
  alone, as specified.
* The refill chooses from the pending flops as they stand and records the
  generation that the slot has with the same edge's host word forwarded.
* A close of a closed slot still sends a close event.
* The table takes the bank's arrival and close events at the edge after the
  bank registers them, and that edge is the table update itself.
* A sender that learns its grant at the pick, and a credit returned one edge
  after the grant, are earlier than the pins allow. Both only add
  behaviour.

Running
-------

``make model`` builds every run in ``build/murphi`` and prints the state
counts. A run fails with the verifier's trace at the end of its log
(``build/murphi/RUN.log.tmp``). Two threads are used (``MURPHI_THREADS``),
and each run is stopped after ``MURPHI_TIMEOUT`` seconds (300). One run with
changed constants, for example the grant-update finding::

   make model MURPHI_RUNS=pipeline_reopen \
     pipeline_reopen_SET="SLOTS=2 REOPEN=true OPENS=3 TIMEOUT=0 GREEDY_CREDITS=true \
       DEGREE_MAX=1 TABLE=1 CREDITS=1 HOST_GAP=6 FIXED_LENGTHS=true ENTRY_UPDATE=false"

``CHECK_INTERNAL=false`` keeps only the checks that the pins can show, which
gives the traces above.

.. list-table:: Results (2 threads, no violation, every cover reached)
   :header-rows: 1

   * - run
     - states
     - time
   * - ``messages_three``
     - 984,892
     - 60 s
   * - ``messages_five``
     - 286,700
     - 31 s
   * - ``messages_abort``
     - 1,109,536
     - 42 s
   * - ``pipeline_window``
     - 58,815
     - 8 s
   * - ``pipeline_degree``
     - 133,275
     - 29 s
   * - ``pipeline_grants``
     - 210,253
     - 16 s
   * - ``pipeline_list``
     - 192,479
     - 52 s
   * - ``pipeline_deep``
     - 155,282
     - 10 s
   * - ``pipeline_revoke``
     - 285,852
     - 33 s
   * - ``pipeline_reopen``
     - 1,064,162
     - 41 s

With compiling, which runs two at a time, the message model takes about
2.5 minutes and the pipeline model about 4 minutes, 6.5 minutes in all.
Times vary by some tens of percent with the load on the machine.
