Basella-OCC interface
=====================

Basella-OCC sits between the receive parser, the transmit scheduler and the
host queue manager of one 800G port. Everything below is seen at the pins of
``occ_top``. Times are in cycles of ``clk`` (1.200 ns) unless a ``reg_clk``
cycle (4.000 ns) is named. An edge means a rising edge of ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge of die
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - main clock, 833 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - reset of the ``clk`` domain, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - register port clock, at most 250 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - south
     - reset of the ``reg_clk`` domain, active low
   * - ``hdr_valid``
     - in
     - 1
     - ``clk``
     - west
     - parser header offered
   * - ``hdr_ready``
     - out
     - 1
     - ``clk``
     - west
     - header accepted when both are high at an edge
   * - ``hdr_data``
     - in
     - 96
     - ``clk``
     - west
     - header word, see below
   * - ``grant_valid``
     - out
     - 1
     - ``clk``
     - north
     - one grant in this cycle
   * - ``grant_data``
     - out
     - 64
     - ``clk``
     - north
     - grant word, see below
   * - ``grant_credit``
     - in
     - 1
     - ``clk``
     - north
     - one credit returned for each edge at which it is high
   * - ``hqm_valid``
     - in
     - 1
     - ``clk``
     - south
     - host queue manager word offered
   * - ``hqm_ready``
     - out
     - 1
     - ``clk``
     - south
     - word accepted when both are high at an edge
   * - ``hqm_data``
     - in
     - 48
     - ``clk``
     - south
     - open or close, see below
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - south
     - register request, four-phase
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - south
     - register acknowledge
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - south
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 10
     - ``reg_clk``
     - south
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - south
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - south
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - bypasses the reset synchronizers for the tester
   * - ``scan_in``
     - in
     - 8
     - both
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - south
     - scan chain outputs

In functional use ``scan_en`` and ``test_mode`` are tied low. Every output
comes straight from a register.

Header word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[9:0]``
     - slot
     - message slot; ``[9:8]`` selects the bank, ``[7:0]`` the slot in it
   * - ``[18:10]``
     - sender
     - sender number, 0 to 511
   * - ``[42:19]``
     - offset
     - byte offset of this packet in its message
   * - ``[56:43]``
     - count
     - bytes in this packet
   * - ``[80:57]``
     - length
     - message length in bytes, as the sender states it
   * - ``[92:81]``
     - depth
     - downlink queue depth stamped by the switch
   * - ``[95:93]``
     - reserved
     - ignored

The end of a packet is ``offset + count``, saturated at ``24'hFFFFFF``. The
block takes the message length and sender from the host queue manager's open.
The header's own length field is not used, and its sender field is used only
for the per-sender counters and for lifting a revocation.

Grant word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[9:0]``
     - slot
     - message slot
   * - ``[18:10]``
     - sender
     - the message's sender, as given at its open
   * - ``[42:19]``
     - offset
     - new granted offset; the sender may send every byte below it
   * - ``[63:43]``
     - reserved
     - always 0

Host queue manager word
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[0]``
     - open
     - 1 opens the slot, 0 closes it
   * - ``[10:1]``
     - slot
     - message slot
   * - ``[19:11]``
     - sender
     - sender of the new message (open only)
   * - ``[43:20]``
     - length
     - message length in bytes, at least 1 (open only)
   * - ``[47:44]``
     - reserved
     - ignored

Transfers
---------

``hdr_ready`` and ``hqm_ready`` are low only while the ``clk`` domain is in
reset (see `Resets`_), so in functional use the block takes a header and a
host word in every cycle. ``grant_valid`` is high for exactly one cycle per
grant, and ``grant_data`` is 0 in every cycle without one. After reset the
block holds 16 credits, so the transmit scheduler must be able to take 16
grants. It returns one credit on ``grant_credit`` for each grant that it has
consumed. The transmit scheduler may return credits beyond the grants it
took, to offer room for more than 16 grants. The count saturates at 255.

A header is *accepted* at an edge where ``hdr_valid`` and ``hdr_ready`` are
both high. We number accepted headers by that edge: header *t* is the one
accepted at edge *t*. The host word accepted at the same edge is applied
before the header.

Messages
--------

A slot is *open* from its open until its close. An open gives the slot a new
generation, sets the message's received bytes to 0 and its granted bytes to
the unscheduled window, ``min(WINDOW, length)``. A message whose length is
at most ``WINDOW`` at its open needs no grant, and the block never grants
it. A header to a closed slot is dropped and counted in ``DROP_COUNT``. An
open of an open slot starts a new message in it. A close of a closed slot
does nothing but remove any state left in the scheduler. Two host words to
one slot must be at least six edges apart (host words at edges *t* and *t* +
6 are allowed), because the slot's generation is one bit and a header or
grant still in flight must not meet a generation that has come round again.
It must also not reopen a slot while packets of the old message can still
arrive, since a late header would count as the new message's bytes.

Each accepted header to an open slot raises the message's received bytes to
``min(max(received, end), length)``, so repeated or reordered packets never
lower it. A message is *complete* when its received bytes reach its length.

A grant sets the message's granted bytes to the new offset. Every grant
obeys these rules:

1. The offset is ``min(received + WINDOW, length)`` and exceeds the granted
   bytes. So no message has more than one window granted beyond the bytes
   received.
2. No grant goes to a sender that is revoked at the pick.
3. A grant is sent only with a credit in hand.
4. A message is *outstanding* from its first grant until its received bytes
   reach its granted bytes, its slot is closed, or its sender is revoked. A
   grant goes only to a message ranked among the first ``degree`` candidates,
   and after it at most ``degree`` messages are outstanding. So when the
   degree falls below the number of outstanding messages, no grant is sent
   until enough of them have left.

Ranking and the exact cycle of every grant are in the specification
(*Basella-OCC specification*, section *Grant scheduler*). Without contention, the grant for header *t* is on the pins in
the cycle after edge *t* + 7, so the transmit scheduler samples it at edge
*t* + 8.

Revocation
~~~~~~~~~~

Each outstanding message has a silence timer, which restarts at every header
to it and otherwise counts cycles. When it reaches ``TIMEOUT`` the message's
sender is revoked. A revoked sender gets no grants, its outstanding messages
stop being outstanding, and the shortest messages of other senders take their
places. ``TIMEOUT`` of 0 turns revocation off.

This is the rule of the base and of the pin-move revision: every header to
the message restarts its timer, including one that only repeats bytes
already received. The silence-timer revision narrows it (see
`Silence-timer revision`_), and the metal-only revision of its 900 MHz grade
also applies a ``TIMEOUT`` write to the timers that are running (see
`Writing TIMEOUT`_).

A revocation ends at the first of these events:

- a header from the revoked sender to any slot that is open, accepted at
  edge *h*, lifts it at edge *h* + 5;
- a header to the slot of the message whose silence caused the revocation,
  whatever its sender field, or a close or reopen of that message, accepted
  at edge *c*, lifts it a few edges later, at edge *c* + 6 at the earliest
  (one edge after it reaches the scheduler).

So a revocation ends at the latest a few edges after the silent message is
closed or completes. In the silence-timer revision only a header that
raises received bytes counts for either event (see `Lifting a
revocation`_).

Any number of senders can be revoked at once, up to all 512, each until
one of its own events above. The scheduler lifts one sender an edge. A
header from a revoked sender goes first, and the lifts that wait for a
close or a header to a silent message follow, the lowest sender number
first, so such a lift comes one edge later for each lift ahead of it.

Take ``WINDOW`` of 1000, ``TIMEOUT`` of 50 and degree 1. Sender 5 opens A
(8,000 bytes) and B (20,000 bytes), sends 500 bytes of A and the whole
unscheduled window of B, and then nothing. A is granted and revoked at
about edge 60, and B waits behind it. When the host closes A at edge 100,
sender 5 is lifted once the close reaches the scheduler, and B is granted.
If A is 1,500 bytes long instead and its last 1,000 bytes arrive at edge
100 in a header whose sender field is 6, A completes, and sender 5 is again
lifted and B granted.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - header, grant and open or close to one message in one cycle
     - The host word is applied first, then the header. A close therefore
       drops the header (counted), and an open makes the header the first
       one of the new message. A grant picked in that cycle was decided on
       the state before both, and is sent.
   * - close or reopen while a grant is in flight
     - Grants picked before the close reaches the slots are still sent, at
       most five cycles of them, the picks at edges *t* + 1 to *t* + 5 after a
       close accepted at edge *t* (specification, *Grant scheduler*). Their update of the
       message's granted bytes carries the old generation and is dropped, so
       the new message starts from its own unscheduled window.
   * - revocation while a grant to that sender is in the pipeline
     - A grant already picked is sent. No grant is picked after the edge at
       which the revocation is made.
   * - in the silence-timer revision, a raising header from a sender that
       is revoked by the edge at which the header reaches the table
     - The revocation at that edge stands and the header lifts nothing. A
       raising header accepted one edge later lifts the sender five edges
       after it.
   * - two or more outstanding messages due at one edge
     - One sender is revoked per edge, the one whose message has the lowest
       table position. A message enters the table at the lowest free
       position at its pick. The others keep their timers
       at ``TIMEOUT`` and are revoked at the following edges, one an edge,
       unless a header or a close that saves them reaches the table first.
   * - credit return in the cycle of a grant
     - Both count: the grant spends one credit, the return adds one. A credit
       returned at edge *c* can be spent by a pick at edge *c* + 3.
   * - register read of sender state during its read-modify-write
     - The read returns the sender's totals with every update made before
       the read is taken, the update waiting in the merge buffer included.
       It never returns a half-updated value.
   * - ``rst_n`` during a register access
     - The access ends with the error response (``reg_rdata[31]`` = 1, all
       else 0) unless its acknowledge had already reached ``reg_clk``, in
       which case it completes with the value read before the reset. A
       write may or may not have been applied, and a reset restores every
       register anyway.
   * - ``reg_rst_n`` during a register access
     - The access is abandoned. ``reg_ack`` is low while ``reg_clk`` is in
       reset. A write whose request had reached ``clk`` is applied once.
   * - two register accesses
     - They cannot meet: the port takes one access at a time.

Register port
-------------

The port is a four-phase handshake in ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and
holds all four until it sees ``reg_ack`` high. The block raises ``reg_ack``
with ``reg_rdata`` valid, the host drops ``reg_req``, and the block drops
``reg_ack``. The host may raise the next request once ``reg_ack`` is low.
Let *q* be the first ``clk`` edge after the ``reg_clk`` edge that samples
``reg_req`` high (one edge either way for the synchronizer). An ordinary
access takes 5 or 6 ``reg_clk`` cycles, from the edge after which
``reg_req`` rises to the first edge that samples ``reg_ack`` high, since it
crosses into ``clk`` and back. A read of sender state takes a few ``clk``
cycles more. A read returns the register as it stands after edge *q* + 1. A
write sets the register at edge *q* + 2, and the logic behind it acts on the
value by edge *q* + 6, before ``reg_ack`` rises. A write returns the
register's value before the write in ``reg_rdata``. ``reg_rdata[31]`` is the
error flag, so every register is at most 31 bits wide. Reading an address
that is not listed returns 0; writing one does nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4F434301``
     - ``[30:0]`` block identifier
   * - ``0x001``
     - ``CTRL``
     - RW
     - ``0x1``
     - ``[0]`` grant enable
   * - ``0x002``
     - ``WINDOW``
     - RW
     - ``0x010000``
     - ``[23:0]`` unscheduled window and the most a grant may lead the
       received bytes, in bytes
   * - ``0x003``
     - ``TIMEOUT``
     - RW
     - ``0x004000``
     - ``[23:0]`` silence timeout in cycles; 0 turns revocation off
   * - ``0x004``
     - ``FILTER``
     - RW
     - ``0x3``
     - ``[2:0]`` shift *k* of the queue depth filter
   * - ``0x005``
     - ``DEGREE``
     - RO
     - ``0x8``
     - ``[3:0]`` degree now in force, ``[27:16]`` filtered depth
   * - ``0x006``
     - ``STATUS``
     - RO
     - ``0x1000``
     - ``[3:0]`` outstanding messages, ``[15:8]`` credits in hand
   * - ``0x008`` to ``0x00E``
     - ``THRESH1`` to ``THRESH7``
     - RW
     - 512 times the number
     - ``[11:0]`` degree thresholds on the filtered depth
   * - ``0x010``
     - ``HDR_COUNT``
     - RO
     - 0
     - ``[30:0]`` headers accepted
   * - ``0x011``
     - ``DROP_COUNT``
     - RO
     - 0
     - ``[30:0]`` headers dropped at a closed slot
   * - ``0x012``
     - ``GRANT_COUNT``
     - RO
     - 0
     - ``[30:0]`` grants sent
   * - ``0x013``
     - ``REVOKE_COUNT``
     - RO
     - 0
     - ``[30:0]`` revocations
   * - ``0x020``
     - ``SENDER_SEL``
     - RW
     - 0
     - ``[8:0]`` sender for the three registers below
   * - ``0x021``
     - ``SENDER_GRANTED``
     - RO
     - 0
     - ``[30:0]`` bytes granted to the sender since reset, wrapping
   * - ``0x022``
     - ``SENDER_RECEIVED``
     - RO
     - 0
     - ``[23:0]`` bytes received from the sender since reset, wrapping
   * - ``0x023``
     - ``SENDER_LAST``
     - RO
     - 0
     - ``[7:0]`` bits ``[17:10]`` of the cycle count at its last header

Counters wrap at 2\ :sup:`31`. The cycle count behind ``SENDER_LAST`` is a
free-running count of ``clk`` edges, and a header accepted at edge *x* is
stamped with the count *x* − *r* − 3 (*r* as in `Resets`_). It is 1 at edge
*r* + 4, the first edge that can accept a header.

The degree is 8 less the number of thresholds that the filtered depth has
reached, so it runs from 1 to 8. The filter keeps a value *F* with four
fraction bits. Each accepted header moves it by ``((depth << 4) - F) >>> k``
(arithmetic shift), and the filtered depth is ``F[15:4]``. Under traffic the
degree in ``[3:0]`` follows the filtered depth in ``[27:16]`` three edges
late. In ``STATUS`` the outstanding count in ``[3:0]`` is one edge behind the
credits in ``[15:8]``, so a read made at a pick can show its credit spent
before its message counts as outstanding. Configuration registers are meant
to be written while no traffic flows.

Resets
------

Both resets are asynchronous at the pins and synchronized inside, so each
must be held low long enough for its synchronizer and for the other domain
to notice. ``rst_n`` must stay low for at least 16 ``clk`` cycles and at
least three ``reg_clk`` cycles, and ``reg_rst_n`` for at least 8 ``reg_clk``
cycles. Both may be low together, in any order and overlap.

A reset of ``clk`` alone clears every message, the scheduler, the counters
and the configuration registers to their reset values. Let *e* be the first
edge that samples ``rst_n`` low. ``hdr_ready`` and ``hqm_ready`` are still
high as sampled at edges *e* + 1 and *e* + 2, so headers and host words
offered there are accepted, and the logic is cleared at edge *e* + 3.
``hdr_ready`` and ``hqm_ready`` are low as sampled at edge *e* + 3 and every
later edge until the reset ends, so nothing is accepted from *e* + 3 on. A
grant may still leave in the cycles after *e*, *e* + 1 and *e* + 2, and
``grant_valid`` is low from edge *e* + 3 on. If *r* is the first edge that
samples ``rst_n`` high, both ready signals rise just after edge *r* + 3, so
the first transfer is at edge *r* + 4.

``rst_n`` resets both ends of the credit link. The transmit scheduler must
be reset with it, drop the grants it holds and return no credit for a grant
taken before the reset. Credits returned at edge *r* + 3 and later count,
and earlier ones are lost.

Register accesses during a ``clk`` reset end with the error response. An
access whose ``reg_req`` rises less than three ``reg_clk`` cycles after edge
*r* + 2 may also end with the error response. A request that was pending
across the reset can still be high when the reset ends. The ``clk`` side
waits for the request to be seen low before it takes one, so such a request
is never applied late.

A reset of ``reg_clk`` alone drops ``reg_ack`` and abandons any access. The
``clk`` domain keeps running and keeps its configuration.

With ``test_mode`` high the synchronizers are bypassed, so each reset acts
two edges earlier than in functional use.

Pin-move revision
-----------------

The next stepping takes a second revision of the layout, made from the
routed base by an ECO. Its RTL, function and cycle rules are those above.
The grant credit link leaves the die on the east edge instead of the north
edge, and two port budgets change:

.. list-table::
   :header-rows: 1

   * - ports
     - edge, base
     - edge, revision
     - budget, base
     - budget, revision
   * - ``grant_valid``, ``grant_data``
     - north
     - east
     - 480 ps out
     - 600 ps out
   * - ``grant_credit``
     - north
     - east
     - 480 ps in
     - 480 ps in
   * - ``hdr_valid``, ``hdr_data``
     - west
     - west
     - 480 ps in
     - 576 ps in

``hdr_ready`` keeps its 480 ps, and every other pin keeps its place and
budget. The 66 pins of the link lie in the north strip at the east edge,
from y = 208.8 to 232.5 um, on M4 and M6 in turn. They keep their order
round the north-east corner: ``grant_credit``, which was nearest the corner,
is the northernmost, and ``grant_valid`` the southernmost. The pin order
of each revision, with each pin's layer and position, is generated from its
routed layout into ``doc/pins/occ_top.pins.csv`` and
``doc/pins/occ_top_eco.pins.csv``.

Silence-timer revision
----------------------

The third revision is the pin-move revision with one functional change,
made by an ECO of all three levels on its routed layout. Its pins, budgets
and every other rule are the pin-move revision's. The base and the pin-move
revision keep the rules of `Revocation`_ and stay equal to the base RTL. The
pin-move revision is the next stepping, and it ships without this change
because its message banks stay untouched. This revision is the stepping
after it, delivered beside them and equal to its own, patched RTL.

Silence timer
~~~~~~~~~~~~~

In this revision an accepted header to an outstanding message restarts the
message's silence timer only if it raises the message's received bytes,
that is, only if its end exceeds the received bytes the message held before
it and those were below the message's length. Any other header to the
message leaves the timer counting. A sender that keeps resending bytes
already received is therefore revoked.

.. list-table::
   :header-rows: 1

   * - header to an outstanding message that holds *R* received bytes
     - timer
   * - end above *R*, also when the packet starts below *R* and repeats some
       received bytes
     - restarts
   * - end at or below *R* (a resend of received bytes)
     - keeps counting
   * - count of 0, end above *R*
     - restarts, since its end raises the received bytes (see `Messages`_)
   * - count of 0, end at or below *R*
     - keeps counting
   * - header to a slot whose message is not outstanding
     - no timer is involved; the header is applied as in the base

The received bytes *R* are those before the header, with every earlier
header applied. Two headers to one message are never accepted at one edge,
so each is judged against the bytes of the one before.

A header or host word accepted at edge *h* reaches the outstanding table at
edge *h* + 5, and a message becomes outstanding at the edge *E* of the pick
that grants it. Let *t* be the last header that raised the message's
received bytes. The timer then starts at edge max(*t* + 5, *E*), and if no
later header raises the bytes and no close comes, the sender is revoked at
edge max(*t* + 5, *E*) + ``TIMEOUT`` + 1. That is *t* + ``TIMEOUT`` + 6
whenever the raising header came after the pick, and *E* + ``TIMEOUT`` + 1,
as in the base, when none did. A raising header accepted at edge *h* saves
the message if *h* + 5 is at or before the revoking edge; one that raises
nothing never saves it. A close accepted at *h* saves it under the same
condition, as in the base.

When several messages are due at one edge, one sender is revoked per edge:
the message at the lowest table position first (see `Requests that meet`_).
A message that waits keeps its timer at ``TIMEOUT`` and is revoked at a
later edge unless a raising header or a close reaches it first.

Lifting a revocation
~~~~~~~~~~~~~~~~~~~~

A revocation takes the sender's messages out of the outstanding table and
out of the grants, as in the base. In this revision only a header that
raises the received bytes of the message in its slot lifts the sender in
its sender field. Every other header from the sender is applied as usual
but lifts nothing, so a sender that goes on resending stays revoked and the
grants go to the other senders' messages, until the silent message is
closed or raised. Its first raising header, accepted at edge *h*, lifts it
at edge *h* + 5, as any header does in the base.

A raising header lifts the sender in its sender field, as in the base,
whoever's message it raises. A raising header to the slot of the silent message also
ends that revocation, whatever its sender field, and a close or reopen of
that message ends it as in the base (see `Revocation`_). The timer and the
received bytes of a message follow every header to its slot, whatever its
sender field. So when another sender's header raises a message's bytes, the
owner must go above those bytes to be lifted by a header to it. A message
whose received bytes have reached its length can no longer be raised. A
header to a message that needs no grant never counts as raising, so it never
lifts a sender in this revision.

A host word and a header accepted at one edge reach the table together, and
the host word counts first, as everywhere in the block. A header to a slot
that is reopened at its own edge belongs to the new message and is judged
against its 0 bytes. A header to the slot that is closed at its own edge is
dropped and lifts nothing.

A lifted sender's messages are candidates again. A message that was
granted bytes it has not yet received has no headroom, and it is not
outstanding, so it has no timer. At degree 1 it can then hold the grants
back, as in the base, if its sender was lifted by a header or a close at
another message while this one still waits for resent bytes (review row
T16).

Example, at degree 1 with ``TIMEOUT`` of 100: message A of sender 5 is
outstanding and header 1000 raised its received bytes. From header 1001 on,
every header of sender 5 resends bytes of A, and the other senders' headers
come in between. Sender 5 is revoked at edge 1106, and the shortest message
of another sender is picked at edge 1107, with its grant on the pins in the
cycle after edge 1108. Sender 5 stays revoked while it resends, and the
other messages are granted as their bytes arrive. Its first header that
raises A's received bytes, accepted at edge *h*, lifts it at edge *h* + 5.

A write of ``TIMEOUT`` of 0 stops new revocations. Senders that are already
revoked stay revoked until they are lifted as above.

Writing TIMEOUT
~~~~~~~~~~~~~~~

The metal-only revision of the 900 MHz grade (levels ``occ_sched_900_metal``
and ``occ_top_900_metal``) applies a new ``TIMEOUT`` to the messages that
are already outstanding, so the register may be written while traffic
flows. Its other rules are those of this revision. Every other revision
keeps the old behaviour, in which a value written below a running timer
revokes that message only after its 24-bit timer wraps (review row T13).
There ``TIMEOUT`` must be written while no traffic flows.

The scheduler keeps its own copy of ``TIMEOUT``, and a write takes effect
at the ``clk`` edge *W* at which that copy takes the new value. With *q* as
in `Register port`_, the register takes the value at edge *q* + 2 and the
copy at *W* = *q* + 3. Since *q* can fall one edge either way, a testbench
must accept the outcome for each of the three edges that *W* can fall on.

Take a message whose timer starts at edge *S* (see `Silence timer`_) and
that no raising header or close reaches, and a new value *T* other than 0.
Its sender is revoked no earlier than *S* + *T* + 1 and no later than
max(*S*, *W*) + *T* + 1, one edge later for each revocation due ahead of it. The
bounds hold for every message that is still outstanding after edge *W*. The
revocation at edge *W* itself, if any, was decided in the cycle before and
follows the old value, and no sender is revoked at edge *W* + 1.

Within the bounds the edge follows from *v*, the value of the message's
timer at *W*. The sender is revoked at *W* + *T* − *v* + 1 if *v* is below
*T*, and at *W* + *T* + 1 otherwise. For a timer that is running, *v* is
*W* − *S*, which gives *S* + *T* + 1. A timer that starts at *W* itself, at
an insert or at a raising header, has *v* = 0. A message that is due and
waiting at *W* starts waiting again under the new value, and its timer
holds the value at which it fell due. That is the old value *T*\ :sub:`0`
when its own timer reached it, so such a message is revoked at
*W* + *T* − *T*\ :sub:`0` + 1 if *T* is above *T*\ :sub:`0`, and at
*W* + *T* + 1 if it is below. A timer that fell due by an earlier write's
count, or that stood still while it was waiting, holds a lower value, and
the same rule gives its edge.

Messages that fall due together are revoked one per edge, the lowest table
position first, as in `Requests that meet`_. A write of 0 turns revocation
off from *W* on. No sender is revoked after edge *W*, including those whose
messages were due and waiting, and a sender that is already revoked stays
revoked until it is lifted (see `Lifting a revocation`_). A write of the
value that the register already holds changes nothing at all. While
``TIMEOUT`` is 0 the timers keep counting and wrap after 2\ :sup:`24`
cycles, so after a later nonzero write a message that has been outstanding
that long is revoked at the edge that its wrapped value gives.

The table gives the cases that a testbench should cover. Each starts from
``TIMEOUT`` of 1000, and the messages belong to different senders.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - lowering write of 200 with messages A, B and C at table positions 0,
       1 and 2, whose timers started at *W* − 700, *W* − 500 and *W* − 50
     - A and B are past the new value and fall due together, so A is
       revoked at *W* + 201 and B at *W* + 202. C expires on its own at
       *S* + 201 = *W* + 151.
   * - raising write of 3000 with a message whose timer started at
       *W* − 600
     - revoked at *S* + 3001 = *W* + 2401 instead of *W* + 401
   * - raising write of 3000 at the edge *W* = *S* + 1001, when the
       message is due and waiting behind another revocation
     - The other revocation is made at *W*. The waiting message is not
       revoked at *W* + 1 but at *W* + 3000 − 1000 + 1 = *W* + 2001.
   * - write of 1000, the value already held
     - nothing changes, and every message is revoked at *S* + 1001
   * - write of 0 while sender 5 is revoked and message D is due and
       waiting
     - Sender 5 stays revoked until it is lifted, at the latest at *h* + 5
       by its first raising header accepted at edge *h*. D's sender is not
       revoked, nor is any other sender after *W*.
   * - lowering write of 200 whose *W* meets a raising header to the
       message, accepted at *h* = *W* − 5
     - The header restarts the timer, so *S* = *h* + 5 and the sender is
       revoked at *h* + 206. That edge holds for each of the three edges
       that *W* can fall on.
   * - lowering write of 200 at *W* = *S* + 1000, the edge at which the
       message falls due under the old value
     - The message is not revoked at *W* + 1. Its timer passed 200 long
       before *W*, so it is revoked at *W* + 201.
   * - lowering write of 200 at *W* = *S* + 1001, the edge of the
       message's revocation under the old value
     - The revocation at *W* stands, since it follows the old value.
