Basella-OCC specification
=========================

Basella-OCC is the receive overcommitment controller of one 800G NIC port.
Parser headers arrive from the west at up to one per cycle. Each one updates
the state of one message in one of four message banks. The banks offer their
shortest grantable messages to one grant scheduler, which sends at most one
64-bit grant per cycle out of the north edge on a credit link. The host queue
manager opens and closes message slots from the south, and a slow register
port on its own clock configures the block. The pins, words and registers
are in the interface document (*Basella-OCC interface*). This document says
how the block is built and gives the exact cycle behaviour that the
reference model, the RTL and the testbench share.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - planned cells
     - memories
   * - ``occ_top``
     - 1
     - 10,000 of its own
     - none
   * - ``occ_bank``
     - ``u_bank0`` to ``u_bank3``
     - 20,000 each
     - 4 x ``fakeregfile_128x64``
   * - ``occ_sched``
     - ``u_sched``
     - 22,000
     - 4 x ``fakeregfile_128x64``

The banks and the scheduler are hardened partitions. Every memory sits
behind ``occ_sram_128x64``, every clock gate behind ``occ_clock_gate``
(``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``) and every two-flop
synchronizer behind ``occ_sync``. The memory is a two-port register file of
128 words of 64 bits with a bit write mask. It reads synchronously: the word
at the address presented before an edge is on ``rdata`` after that edge. A
read of the word being written at the same edge returns the old word.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``clk``
     - 1.200 ns
     - all datapath, the ``clk`` side of the register port
   * - ``reg_clk``
     - 4.000 ns
     - the ``reg_clk`` side of the register port, asynchronous to ``clk``

In mode ``func`` both clocks run as above. In mode ``shift`` both ports
carry a 10.0 ns scan clock with ``scan_en`` and ``test_mode`` at 1. Setup
uncertainty is 36 ps and hold uncertainty 8 ps in both modes, with 5% OCV.
Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF.

Pipeline
--------

The numbers are edges counted from the edge that accepts a header.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - level
   * - 0
     - header accepted into the intake register
     - top
   * - 1
     - bank input register (stage 1); read decision made in this cycle
     - bank
   * - 2
     - macro read data (stage 2)
     - bank
   * - 3
     - updated fields registered (stage 3)
     - bank
   * - 4
     - list update, received bytes written, heads registered (apply)
     - bank
   * - 5
     - heads loaded into the slots and ranked
     - scheduler
   * - 6
     - pick, grant registered
     - scheduler
   * - 7
     - grant registered at the pin
     - top
   * - 8
     - grant sampled by the transmit scheduler
     - outside

The requirement allows 9 cycles from acceptance to the sampling of the grant.
We use 8 and keep one stage in reserve. The pick at edge 6 and the sender
read-modify-write in the scheduler are the two one-cycle loops.

Main sizes
~~~~~~~~~~

A list entry holds a whole message: slot (8 bits), generation (1), sender
(9), length, received and granted bytes and remaining bytes (24 each), and
three flags, 117 flops with a 24-bit comparator and a four-way input mux per
bit. At 20 entries that is about 2,300 flops and 7,100 cells, a third of a
bank. A head is 91 wires (slot 8, generation 1, valid 1, sender 9,
remaining, received and granted 24 each), so a bank drives 364 head wires
and about 60 more for its arrival, close and drop events. The scheduler
takes about 1,700 wires from the banks, 425 across each of the four bank
edges.

Partition ports
---------------

Every partition output comes from a register. Buses of four heads put head
*h* at bits ``[W*h+W-1:W*h]``. The column *at* gives the cycle in which a
value belongs to header *t*, host word *t*, the pick at edge *p* or the table
edge *q*; the receiving partition registers it at the next edge.

``occ_bank``

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - at
     - meaning
   * - ``clk``, ``rst``
     - in
     - 1
     -
     - clock; synchronous reset, active high
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     -
     - scan; ``scan_out`` is tied low in the RTL and stitched in layout
   * - ``cfg_window``
     - in
     - 24
     - static
     - ``WINDOW``
   * - ``hdr_valid``, ``hdr_slot``, ``hdr_sender``, ``hdr_end``
     - in
     - 1, 8, 9, 24
     - after *t*
     - header *t* for this bank
   * - ``hqm_valid``, ``hqm_open``, ``hqm_slot``, ``hqm_sender``, ``hqm_length``
     - in
     - 1, 1, 8, 9, 24
     - after *t*
     - host word *t* for this bank
   * - ``gu_valid``, ``gu_slot``, ``gu_gen``, ``gu_offset``
     - in
     - 1, 8, 1, 24
     - after *p*
     - grant update for this bank
   * - ``rv_valid``, ``rv_sender``, ``lift_valid``, ``lift_sender``
     - in
     - 1, 9, 1, 9
     - after *q*
     - revoke and lift events
   * - ``head_valid``, ``head_slot``, ``head_gen``, ``head_sender``
     - out
     - 4, 32, 4, 36
     - after *t* + 4
     - heads
   * - ``head_remaining``, ``head_received``, ``head_granted``
     - out
     - 96 each
     - after *t* + 4
     - heads
   * - ``arr_valid``, ``arr_slot``, ``arr_sender``, ``arr_end``
     - out
     - 1, 8, 9, 24
     - after *t* + 4
     - arrival event
   * - ``cls_valid``, ``cls_slot``
     - out
     - 1, 8
     - after *t* + 4
     - close event
   * - ``drop_valid``
     - out
     - 1
     - after *t* + 4
     - header dropped at a closed slot

``occ_sched``: the head and event ports of bank *k* are named
``bank<k>_head_valid`` and so on, with the widths above.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - at
     - meaning
   * - ``clk``, ``rst``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, in, out
     - 1, 1, 1, 4, 4
     -
     - as for the bank
   * - ``cfg_window``, ``cfg_timeout``, ``cfg_grant_en``
     - in
     - 24, 24, 1
     - static
     - ``WINDOW``, ``TIMEOUT``, ``CTRL[0]``
   * - ``degree``
     - in
     - 4
     - after *t* + 4
     - degree after header *t*, 1 to 8
   * - ``bank<k>_head_*``, ``bank<k>_arr_*``, ``bank<k>_cls_*``
     - in
     - as above
     - after *t* + 4
     - heads and events of bank *k*
   * - ``in_valid``, ``in_sender``, ``in_count``
     - in
     - 1, 9, 14
     - after *t*
     - header *t* for the per-sender received totals
   * - ``credit_in``
     - in
     - 1
     - after *c*
     - credit sampled at the pin at edge *c*
   * - ``grant_valid``, ``grant_data``
     - out
     - 1, 64
     - after *p*
     - grant, registered again at the pins by the top
   * - ``gu_valid``, ``gu_slot``, ``gu_gen``, ``gu_offset``
     - out
     - 4, 8, 1, 24
     - after *p*
     - grant update, ``gu_valid[k]`` for bank *k*
   * - ``rv_valid``, ``rv_sender``, ``lift_valid``, ``lift_sender``
     - out
     - 1, 9, 1, 9
     - after *q*
     - revoke and lift events to all banks
   * - ``sr_req``, ``sr_sel``, ``sr_sender``
     - in
     - 1, 2, 9
     - pulse
     - register read of sender state (0 granted, 1 received, 2 last)
   * - ``sr_ack``, ``sr_data``
     - out
     - 1, 32
     - pulse
     - its answer
   * - ``st_outstanding``, ``st_credits``, ``st_revoke``
     - out
     - 4, 8, 1
     -
     - status, and a pulse per revocation

Message bank
------------

Each bank holds 256 slots. Its four memories hold one field each (length,
received bytes, granted bytes and sender), two slots to a word. Slot *s*
lives in word ``s[7:1]`` at half ``s[0]`` (bits ``[31:0]`` for even slots,
``[63:32]`` for odd ones), and the write mask selects the half. Each writer
owns one write port: the host queue manager writes length and sender,
headers write received bytes, and grant updates write granted bytes. The
four memories share one read address.

A message keeps the unscheduled window of its open. At the open the bank
stores ``min(WINDOW, length)``, with ``WINDOW`` as it stands at the open,
beside the length and the sender: its upper 8 bits in the spare bits of the
length memory and its lower 16 bits in those of the sender memory. A later
write of ``WINDOW`` changes only the limit of later grants,
``received + min(WINDOW, remaining)``.

Flops beside the memories hold, per slot, the valid bit (open), the
generation bit, the no-grant bit (length was at most ``WINDOW`` at the
open), two fresh bits (received, granted; set by the open and cleared by the
first write of that field) and the pending bit. A fresh field reads as its
open value: 0 for received bytes and the stored window for granted bytes.
The bank also keeps its own copy of the revoked set, 512 bits.

Sorted list
~~~~~~~~~~~

The list holds 20 entries (``SORT_DEPTH``; the requirements accept 20 to 32)
in order of remaining bytes, ``length - received``, ascending. Among equal
remaining bytes the entry that took its place earlier stays ahead. Entry 0
to 3 are the heads. Each entry carries a closed flag and a revoked flag; an
entry with either set is *dead*. A head is offered (``valid`` = 1) only when
its entry is live.

A message joins the list only after its first header, and only if it needs
grants: it is open, was not a no-grant message at its open, is not complete
and its sender is not revoked in the bank's copy. It leaves when it is
complete, when it is evicted dead, or when a shorter message displaces it
from the last entry. A message that leaves unfinished and still live (or
dead only by revocation) is marked pending, and the refill reads it back.

Stage 1 and the read port
~~~~~~~~~~~~~~~~~~~~~~~~~

Host word *t* updates the valid, generation, no-grant, fresh and pending
bits of its slot at edge *t* + 2. An open of a slot that is already open
ends the old message first, exactly as a close would. Header *t* makes its
decisions in the cycle after edge *t* + 1 and sees every host word up to and
including *t*. It remembers the generation that it saw, and from then on
applies only to that message. In the same cycle the read address is
chosen:

1. Header *t*, if its slot is open and not a no-grant message, reads its
   slot.
2. Otherwise, if any pending bit is set, the refill reads the first pending
   slot at or after the rotation pointer (wrapping at 255), and the pointer
   moves to the slot after it.
3. Otherwise nothing is read.

So every pending message is examined within 256 cycles that leave the read
port free. Headers to no-grant messages and to closed slots leave it free,
and so do cycles without a header to this bank.

No bound in cycles can be given. Every header to an open grant-needing slot
must read it, because its received bytes are a read-modify-write of the
received memory and a miss needs the slot's fields to form a candidate. The
four memories are two-port macros with one read port and share one read
address, so headers at one per cycle to grant-needing messages of one bank
use every read cycle. A read reserved for the refill once in *N* cycles would
have to hold a header back, and the intake would then take at most
(*N* - 1) / *N* headers per cycle (0.996 for *N* = 256) against the
requirement of one per cycle sustained. The refill's read, once made, is
inserted at its apply edge unless an eviction of a dead entry comes first,
because a cycle in which no header reads carries no header operation. Each
dead entry is evicted once, so the wait of a pending message is bounded in
free read cycles and evictions, not in cycles.

Apply
~~~~~

Everything that changes the list happens at one edge, the apply edge. Header
*t* and host word *t* apply at edge *t* + 4, a grant picked at edge *p* at
edge *p* + 2, and a revoke or lift made at edge *q* at edge *q* + 2. At one
apply edge the bank takes them in this order:

1. The grant update. The list entry that holds the slot and the update's
   generation, if it is not closed, takes the grant's offset as its granted
   bytes. A header's operation at this edge or the next one forms its list
   entry or candidate with the update's offset too, whenever its slot and
   generation match the update's. Both hold whether or not a close or
   reopen on its way suppresses the memory write, because the in-flight
   table has already let go of the offset and a stale head would be granted
   the same bytes again. Only the memory write, and the clearing of the
   granted fresh bit, need the slot still open with that generation, as the
   bits stand after host words up to *E* - 2 for apply edge *E*.
2. The lift, then the revoke. The lift clears, and the revoke sets, the
   sender's bit in the bank's copy of the revoked set and the revoked flag
   of each of its entries.
3. The host word. A close, or an open of a slot that was open, marks the
   slot's entry closed (at most one entry per slot is not closed) and sends
   a close event.
4. The header. If the slot was closed at stage 1 it is dropped and a drop
   event is sent. Otherwise an arrival event is sent with the slot, the
   header's sender and its end, and the header's operation is formed:

   - *Hit*: an entry that is not closed holds the slot and the header's
     generation (it may be revoked). Its received bytes
     become ``min(max(received, end), length)``. A complete message is
     removed. Otherwise the entry moves up to the first position whose
     remaining bytes are strictly greater than its own, which may be where
     it is. Every hit is the header's structural change, even one that
     stays in place.
   - *Miss* with read data (the slot was open and needs grants): the message
     is a *candidate* with its fields as they stand after steps 1 to 3 and
     its received bytes updated as for a hit.
   - No-grant messages only have their event sent.

5. One structural change, the first that applies:

   a. the header's operation if it removes, moves or inserts;
   b. the eviction of the first dead entry; an entry dead by revocation alone
      is marked pending;
   c. the refill's candidate, if its read was made three edges earlier.

A candidate (from a header in 5a, from the refill in 5c) is inserted if its
slot is open with the candidate's generation (as the bits stand after host
words up to *E* - 2, as for the grant update), it is not complete, its
sender is not revoked in the bank's copy and, for the refill, its pending
bit is still set. It goes in at its sorted
position if an entry is free, or in place of the last entry if its remaining
bytes are strictly fewer than that entry's; the displaced entry is marked
pending if it is live or dead by revocation alone. A pending bit is set only
while the message's slot is open with its generation. A candidate that is not
inserted but open, unfinished and not a no-grant message is marked pending
(it may already be), also when its sender is revoked, and a complete one
has its pending bit cleared. A refill candidate whose pending bit is
already clear (an earlier read has inserted it) is dropped and never marked
again. An
inserted candidate's pending bit is cleared. A
refill candidate that loses step 5 to a header or an eviction stays pending.

Received bytes are written to the memory for every header that applies to
an open slot that is not a no-grant message, whether its message is listed
or not and whatever its sender's revocation state, as long as the slot
still holds the header's generation. When an open and a
write of a fresh field meet at one edge, the open wins and the field stays
fresh.
Headers in flight and grant updates are forwarded to later reads of the
same slot, so a read always returns the state at its apply edge.

Events and heads
~~~~~~~~~~~~~~~~

The heads, the arrival event, the close event and the drop event are all
registered at the apply edge. So a header's arrival event reaches the
scheduler at the same edge as the head values that include it.

Grant scheduler
---------------

Slots and ranking
~~~~~~~~~~~~~~~~~

At every edge the 16 slots load the 16 heads, bank 0's heads in slots 0 to
3, bank 1's in 4 to 7, and so on. Each slot's granted bytes are the larger
of the head's and the offsets of the picks made at the two edges before the
load for the same slot and generation (the in-flight table; it needs no
more, because a pick's update reaches the heads two edges after it is
made). A slot is a *candidate* if its head is valid and its sender is not
revoked in the scheduler's set as it stands after that edge. Candidates are
ranked by remaining bytes, ties going to the lower slot number. The load
registers each slot's position among the candidates and its limit,
``received + min(WINDOW, remaining)``.

Pick
~~~~

The pick registered at edge *P* uses the slots loaded at edge *P* - 1 and
the scheduler's state after edge *P* - 1. The pick at edge *P* - 1 is
forwarded, so slot *j* has headroom if its limit exceeds both its granted
bytes and the offset of that pick when it was for the same slot and
generation. Slot *j* is eligible if

- grants are enabled (``CTRL[0]``),
- it is a candidate with headroom,
- its position is below the degree,
- after the grant no more than ``degree`` messages would be outstanding:
  its message is outstanding and at most ``degree`` messages are, or fewer
  than ``degree`` are,
- and a credit is in hand.

The eligible slot with the lowest position is granted. Its offset is its
limit, and its byte increment is the limit less the larger of its granted
bytes and the forwarded offset.

Outstanding table
~~~~~~~~~~~~~~~~~

The table holds up to eight messages, each with its slot, sender, granted
bytes and silence timer. It keeps no received bytes, because a message stays
only while they are below its granted bytes, so completion is an arrival
whose end reaches the granted bytes. At each edge it applies, in order:

1. the pick: a new message enters at the lowest free position with the
   grant's offset and a timer of 0, or leaves at once if an arrival at the
   same edge reaches that offset; an outstanding message takes the new
   offset; positions do not close up when messages leave;
2. arrival events: the timer restarts, and a header from a revoked sender
   lifts it (the lift event is sent); otherwise a released revocation
   record may lift its sender (see below);
3. close events: the message leaves;
4. completion: a message that an arrival's end brings to its granted bytes
   leaves;
5. timers: a message whose timer restarted at this edge keeps 0. Any other
   message whose timer equals ``TIMEOUT`` (not 0) is expired, and the rest
   count up by one. The expired message at the lowest table position
   revokes its sender: the sender joins the revoked set, all its messages
   leave, and the revoke event is sent. Other expired messages wait for a
   later edge, so one sender is revoked per edge. A message that gets no
   header is thus revoked at edge *E* + ``TIMEOUT`` + 1 if it entered at
   edge *E*.

Each sender has a revocation record, so that a revocation ends when its
silent message is closed or completes, even if the sender never sends
again. A record is held while its sender is revoked and holds the slot of
the message whose silence caused the revocation and a released mark. Since
every sender has its own, a due message never waits for a record, and any
number of senders can be revoked at once. At each edge, with the records as
they stand before it, the scheduler applies:

a. an arrival whose sender is revoked lifts it (step 2);
b. if no arrival lifts a sender at this edge, the released record of the
   lowest sender number lifts its sender, with the same lift event;
c. a lift of a sender frees its record;
d. a record still held whose slot is that of this edge's arrival or close
   gets the released mark;
e. a revocation at this edge takes its sender's record, with the slot of
   the expired message and no mark.

So a close or an arrival at the silent message's slot at table edge *q*
lifts its sender at *q* + 1 at the earliest, and later only while other
released records of lower sender numbers, or arrivals that lift, go first.

The record's slot is 10 flops behind a clock gate of its own, which opens
only at its sender's revocation, so the flops need no hold multiplexer. The
512 records take 5,120 flops and two 10-bit comparators each, for the
arrival and the close of the edge.

In the silence-timer revision (*Basella-OCC interface*, section
*Silence-timer revision*) the scheduler takes an arrival event only if its
raise flag is set (see `Silence-timer revision`_). Each bank's
``arr_valid`` is ANDed with its ``arr_raise`` at the scheduler's inputs, and
everything behind them is the base's. So step 2 restarts the timer and
lifts a revoked sender only on a raising arrival, step d marks a record
only on a close or a raising arrival, and a due message is saved at its
last edge only by a close or a raising arrival. Step 4 and the
pick's own completion test see only raising arrivals too, with the same
result, because an arrival that raises nothing ends at or below the
message's received bytes, and those are below the granted bytes of an
outstanding message and below the limit of a slot with headroom.

The base and the pin-move revision restart the timer at every arrival, and
their table holds no received bytes, since completion needs only the end of
the arrival.

Credits and degree
~~~~~~~~~~~~~~~~~~

The credit counter starts at 16, loses one per grant and gains one per
return. A return sampled at edge *c* is counted at edge *c* + 2, so the pick
at edge *c* + 3 can spend it. The degree comes from the top. The pick for
header *t*, at edge *t* + 6, uses the degree after header *t* has moved the
filter.

Per-sender state
~~~~~~~~~~~~~~~~

Four memories hold per-sender totals, two senders to a word: granted bytes
for senders 0 to 255 and 256 to 511, and received bytes with the last arrival
stamp for the same two halves. Every grant adds its increment to its sender's
granted total, and every accepted header adds its count to its sender's
received total, each by a read-modify-write in which back-to-back updates of
one sender are forwarded. A 512-bit fresh vector makes a never-written
sender read as 0.

A register read of ``SENDER_GRANTED``, ``SENDER_RECEIVED`` or
``SENDER_LAST`` takes the read port of its pair in the next cycle. If an
update needed that port, it waits in a two-entry merge buffer keyed by
sender; later updates of the same sender add into it, and it drains in the
next cycle in which its pair's read port is free and no register read waits,
or its sender is updated again. A register read waits at most one cycle
while a buffer entry is free. With both entries in use it waits for the
first cycle in which its pair's read port is free or an update merges into
the buffer. Full-rate headers from distinct senders, with no idle cycle, can
hold it off for as long as they last; the design review lists that case.

That hold-off cannot be bounded without breaking a requirement. Each header
from a sender that is not in the buffer needs the read port of the received
pair for its own read-modify-write, and a read-modify-write that does not
take place in its cycle has to wait in the buffer, which only drains in a
free cycle. At one header per cycle from distinct senders there is no free
cycle, so a register read served within *N* cycles would have to stall the
intake for one cycle in *N* (at most (*N* - 1) / *N* headers per cycle),
or the pair would need a second read port, which the two-port macros fixed
by the requirements do not have. A host driver's read of sender state is
therefore taken in the first cycle in which the pair's read port is free or
an update joins the buffer, and from that cycle on it completes as any read
of sender state does (interface document, *Register port*).

Top
---

The intake registers the header at the west edge, sends it to its bank by
``slot[9:8]`` with the end already computed, and sends its sender and count
to the scheduler's per-sender counters. Overcommit control filters the
queue depth of every accepted header and maps it to the degree. The grant
port registers the grant at the north pins and the credit input at its pin.
The host port passes host words to the bank by ``slot[9:8]``.

The register port keeps its handshake in ``reg_clk`` and the register file
in ``clk``. The request crosses as a level through ``occ_sync``; address,
direction and data are held stable by the ``reg_clk`` side while it is high.
The ``clk`` side answers with an acknowledge level through ``occ_sync``,
with the read data held stable in a register that no reset clears. The
``clk`` domain's reset reaches the ``reg_clk`` side as a synchronized level
too, which ends a waiting access with the error response.

Resets
~~~~~~

``rst_n`` passes ``occ_sync`` and is registered once more near each
partition and for the top's own logic, so every register is reset
synchronously through one ordinary one-cycle path. ``reg_rst_n`` passes its
own ``occ_sync``. In ``test_mode`` both synchronizers are bypassed. Each
bypass is one instantiated AOI22 cell behind ``occ_reset_bypass``, which
synthesis keeps, so that with ``test_mode`` low the reset pin reaches only a
gate input that ``test_mode`` blocks. The timing seen at the pins and the
least reset lengths are in the interface document (*Basella-OCC
interface*, section *Resets*).

The ``reg_clk`` side learns of a ``clk`` reset from the fan-out stage's
level. The two synchronizer stages and the fan-out stage delay that level,
but it stays high as long as ``rst_n`` was low, give or take one ``clk``
edge. The ``reg_clk`` side's synchronizer must sample it high at two
``reg_clk`` edges, since the first sample may go metastable, and three
``reg_clk`` cycles hold two edges with margin at any ``reg_clk``. The
``clk`` bound adds the three ``clk`` stages to three ``reg_clk`` cycles at
250 MHz (10 ``clk`` cycles), which gives 13 and, with margin, 16. At a
slower ``reg_clk`` the three ``reg_clk`` cycles are the longer bound. A
reset of 16 ``clk`` cycles with ``reg_clk`` at 25 MHz can fall between two
``reg_clk`` edges, and a waiting access then hangs until a ``reg_rst_n``.

No memory needs clearing, since the valid and fresh bits decide what is
read.

Floorplan
---------

The die is about 310 x 194 um, 1.6 to 1, with its long edges north and south.
Partition areas come from the placed area: about 0.14 um2 a cell from
synthesis, times 1.35 for scan, hold buffers at the macros, the clock tree
and repair. That gives a bank of about 9,100 um2 at 54% and a scheduler of
about 10,600 um2 at 50%, corrected from the first placed run.

The first routed partitions grew by 1.22 (bank) and 1.26 (scheduler) from
their synthesized cell area, not 1.35, so the outlines were corrected to
reach the utilization targets on the routed layout:

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - routed utilization
   * - ``occ_bank``
     - 115.2 x 84.8 um
     - 54.0%
   * - ``occ_sched``
     - 118.6 x 181.6 um
     - 50% target
   * - ``occ_top`` (die)
     - 374.0 x 233.7 um, 1.60 to 1
     -

The scheduler's revocation record for every sender (see `Outstanding
table`_) added about 4,000 um2 of synthesized cells (9,105 um2 in all with
its memories, from 5,121). It keeps its height, two banks and the channel
between them, and grows by 51.8 um in width, which sets 118.6 um. The die
grows by the same width and keeps its shape with north and south strips of
26.1 um.

The scheduler is a column of about 118 x 181 um in the middle, with two banks
of about 112 x 81 um on each side. Each bank has its pins on the edge that
faces the scheduler, so the heads cross one channel of at most 12 um at right
angles. The east banks are mirrored. The top has no signal routing over a
partition; its wiring runs in the channels and in a north strip (intake in
the north-west corner, grant port) and a south strip (host port, register
port, clock entry, scan).

The process monitor's keep-out, 18 x 18 um for placement and M1 to M4, is
centred on the horizontal mid-line at 35% of the width (x = 130.9 um). It
covers the east half of the west channel and about 12 um of the scheduler's west
edge at its mid-height, so the scheduler carries that part as a placement
and M1 to M4 blockage, which the floorplan takes from the top's plan. Each
bank carries a 13 x 3.5 um placement and M1 to M4 blockage in its pin-edge
corner next to the middle channel (the same corner in all four after
mirroring) and no pin there. At the narrower die of the RTL freeze the
keep-out reached 3 um into bank 0 and bank 2 there, and the banks keep the
blockage, so their pins stay clear of the scheduler's.

Each bank's four macros sit against its outer edge in facing pairs, pins
towards the logic. The scheduler's macros sit at its north and south ends
with pins facing the slots. About 2,900 macro input pins need about 50 ps of
hold fixing each, so room is left at every macro's pin edge.

Clock, power and scan
---------------------

``clk`` enters at the south edge below the scheduler. Each partition builds
its own tree to about 280 ps, and the top balances against the routed
partitions' latency. Insertion delay must stay within 595 ps and skew within
100 ps, measured flat; 40 ps of that skew is kept for OCV and view error,
and each partition keeps 6 ps of hold margin. Memory clock pins hang on the
register tree.

The partitions route M1 to M6 with supply pins on M6 straps. The top routes
signals to M7 and carries power on an M8 and M9 mesh, fed at pad-sized areas
on the M9 straps at an assumed 50 um bump pitch. The 3% IR-drop limit is
shared as 2.4% at the top and 0.6% in each partition, with 4 mW in each
macro.

Flops are replaced by scan flops after the floorplan and stitched by place
after the first global placement: four chains per partition and one set of
top chains, joined into eight at the top with lockup latches where a chain
changes level or clock. No chain ends on a synchronizer's first stage. SLVT
is at most 32% of cells.

RTL freeze
----------

The RTL was frozen at commit ``79b9c4d``, once the bench, coverage and the
first whole sign-off runs asked for no more changes. The outline above joins
the limits from then on. An RTL change after the freeze needs a reason from
a report, a review or a failing test.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ``be26072``
     - both reset bypasses become one instantiated AOI22 cell behind
       ``occ_reset_bypass`` (``occ_reset``), kept by the synthesis script
     - the top's sign-off crossing report (sixth whole run, layout of
       ``32309b3``) found a structural path from ``rst_n`` to the six fan-out
       and two ready registers with ``test_mode`` at 0, because synthesis had
       folded ``test_mode ? !rst_n : !rst_n_sync`` into an OA222 with the
       consensus term ``!rst_n | stage2``
   * - ``6c3ef6e``
     - the bank's header operation takes a grant update of its message by
       slot and generation alone, and a message keeps the window of its open
       in the spare bits of the length and sender words (see `Message bank`_)
     - bench runs ``grant_close`` and ``window_open``: a close or reopen
       beside a grant update left the list entry with stale granted bytes, and
       a ``WINDOW`` write under an open message changed its unscheduled window
   * - ``1fdb543``
     - the scheduler keeps four revocation records (see `Outstanding table`_)
     - bench run ``revoke_leave``: a sender whose silent message was closed,
       or completed by another sender's header, stayed revoked for good
   * - ``a2732a6``
     - the slots take the table's lift of the edge, by a header or by a
       record, in their check of the revokes of the last two edges (see
       `Slots and ranking`_)
     - bench run ``record_lift``: a lift through a record two edges after
       its revocation reached the pick four edges late
   * - ``5777f7f``, ``8f3e1af``
     - the scheduler keeps a revocation record for every sender, so that a
       due message never waits for a record and no sender is lifted early;
       each record's slot sits behind a clock gate of its own (see
       `Outstanding table`_), and the scheduler's outline grows to take them
     - bench run ``silent_five``: a fifth silent sender released record 0
       and lifted sender 20 while its silent message was still open, and at
       degree 1 no message was granted again

Silence-timer revision
----------------------

The fix for review row W1 is the stepping after the pin-move revision. The
pin-move revision keeps the requirement that the message banks stay
untouched, so it ships without the fix. The base RTL carries no part of it.
The change is a set of patches in ``eco/timer/`` that make applies to a copy
of the sources (``make timer-src``), and it is laid out as an ECO of all
three levels on the pin-move revision's routed databases.

Release 1.1 carried the fix in the scheduler alone. The exact rule then
needs a copy of the received bytes of every table entry and of every slot
that the pick can take, 608 registers against the 714 instances that 2% of
the scheduler allows, and that revision's scheduler had to be laid anew. The
bank already decides in its read-modify-write whether a header's end is
above the message's received bytes (the compare that keeps the received
bytes, forwarding included). So in this revision the bank sends that
decision with the arrival event, and the scheduler keeps no copy.

Raise flag
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - at
     - meaning
   * - ``arr_raise`` (bank)
     - out
     - 1
     - after *t* + 4
     - header *t* raised its message's received bytes
   * - ``bank<k>_arr_raise`` (scheduler)
     - in
     - 1
     - after *t* + 4
     - ``arr_raise`` of bank *k*

The flag is 1 when the header reads the memory (its slot is open and its
message needs grants), its end is above the message's received bytes before
it, and those bytes are below the message's length. In every other case it
is 0: a header that repeats received bytes, a header to a complete message,
a header to a no-grant message. The received bytes before the header are
those that stage 2 forms for the received-bytes update, so a header that
follows another to the same message one edge later is judged against the
bytes that the first one left (forwarded from stage 3), and a header to a
slot that the host word of its own edge opens is judged against 0. The
flag is only meaningful with ``arr_valid``. A dropped header sends no
arrival event and so no flag.

The flag is formed at stage 2 from the same compare as the received-bytes
update, registered at stage 3 (``s3_raise``) and then at the apply edge
*t* + 4 with the rest of the arrival event (``arr_raise``). So it reaches
the scheduler at the same edge as ``arr_valid`` and the head values that
include the header, and the scheduler's edges are those of the
base. The flag does not depend on whether the memory write is later
suppressed, because a host word after the header reopened the slot. The
scheduler sees that host word's close event one or two edges after the
arrival, as in the base, and a raising header keeps the same effect on the
timer as it has in the interface's edge rule.

Two registers are added in each bank and none in the scheduler or the
top. The top's RTL only joins each bank's ``arr_raise`` to the scheduler's
``bank<k>_arr_raise``. The scheduler ANDs each bank's arrival valid with
its flag where the four arrival events are merged, so its table, slots and
pick are the base's.

Release 1.1 kept a revoked sender's messages in the table as revoked
entries, so that only a header raising one of them could lift the sender
(review row T1), with rules for the positions of new messages. With the
flag, a header lifts a sender only if it raises, so a resend never lifts a
sender and the revoked entries are not needed for that case. They would
also change the logic of 1,283 of the scheduler's register ends (its
revoked set, timers and table positions, as the cone stage counted them on
the patch of commit ``143bc61``), which no ECO within 714 cells was found
for. What they still covered is listed as review row T16.

.. list-table::
   :header-rows: 1

   * - patch
     - change
   * - ``10-rtl-bank.patch``
     - the bank's raise flag and port, and the top's four nets
   * - ``15-rtl-sched.patch``
     - the scheduler's four flag inputs, each ANDed with its bank's arrival
       valid before the arrival events are merged
   * - ``20-model.patch``, ``30-tb.patch``, ``40-vectors.patch``
     - the reference model, the bench's own checks and the vectors, with the
       run ``resend`` and the lift scenarios of ``revoke``

Layout
~~~~~~

Each level is changed by an ECO on the pin-move revision's routed database.
The requirements' ECO rules are written for the next stepping, which leaves
the banks untouched and limits the changes in the scheduler and the top.
This revision changes the banks as well, so it holds them to the same rules:
the clock tree stays frozen and new flops go on existing leaf nets, the
outline, macros and the top's ports stay as they are, at most 2% of each
level's instances are added or moved, and new flops go into existing scan
chains. Its sign-off runs beside those of the base and the pin-move
revision and never replaces them. The bank's new pin stands beside its
other arrival pins on the edge that faces the scheduler, and one bank
master serves all four instances. Each of the scheduler's four new pins
stands beside the arrival pins of its bank. The top routes the four new
nets incrementally and repairs in place only where it must.

Release 1.1's form, with the scheduler laid anew (run record
*Silence-timer ECO of the scheduler*), is withdrawn. Release 1.1's commit
still builds it.
