Mended RTL: grant updates beside a close, revocation records, the open's window
================================================================================

Three function faults of the base RTL were found in traffic that the
interface allows, so every revision carried them. We mended each at its
cause, added a bench run that fails on the RTL before the mend, and laid
every revision out again. This record covers the mends, the bench runs and
the layout trials that set the number of revocation records. The release
run is in *Release 1.5 run*.

The faults and their runs
-------------------------

*Grant update beside a close.* A header that hits the list entry of its
message rebuilds the entry from its own operation, and that operation took
the grant update's offset only through the memory write's condition, which
a close or reopen seen by the update clears. So a header two or one edges
before the pick left the entry with the offset from before the grant: a
resend got a second grant of the same offset, and a raising header got a
legal grant whose byte increment was counted from the old offset. The
header's operation now matches the update by slot and generation alone, as
the list's in-place update does, at the header's apply edge and one edge
after the update. The candidate path had the same condition and was changed
with it. Bench run ``grant_close`` (twelve sub-cases: close or reopen,
resend or raising header, two edges of each) covers it.

*Revocation that never ends.* Only a header whose sender field named the
revoked sender lifted it, so a sender whose silent message was closed by the
host, or completed by another sender's header, stayed revoked with every
other message waiting for good. The scheduler now keeps a record of each
revocation (the silent message's slot and sender), and a close of that slot
or a header to it lifts the sender a few edges later. Bench run
``revoke_leave`` covers the two cases of the close and the completion by
sender 6, and a case with one silent sender more than there are records.

*``WINDOW`` written under an open message.* A fresh granted field read
``min(length, WINDOW)`` with the window in force at the read, so a raised
window left a 1,500-byte message with no grant and a lowered one granted
below the bytes that the open had given. The bank now stores the open's
value in the spare bits of the length and sender words (8 and 16 bits).
Bench run ``window_open`` covers both.

On the RTL before the mends (commit ``76d97ce``) with the new bench and
vectors:

.. code-block:: text

   grant_close  FAIL BENCH FAIL cycle 347: register access 2 (read of 0x021): field reg_rdata expected 00000514, seen 000008fc
   revoke_leave FAIL BENCH FAIL cycle 831: field grant_valid expected 1, seen 0
   window_open  FAIL BENCH FAIL cycle 291: field grant_valid expected 1, seen 0
   revoke       FAIL BENCH FAIL cycle 2885: field grant_valid expected 1, seen 0
   regs         FAIL BENCH FAIL cycle 12034: field grant_valid expected 1, seen 0

``revoke`` and ``regs`` changed with the model: a silent message of sender
30 is closed in ``revoke``, and ``regs`` raises ``WINDOW`` over an open
message. On the mended RTL all 15 runs pass, and the silence-timer copy
passes its 18.

Number of records
-----------------

The first form held eight records and cleared the revoked set through a
second write port. The grade's scheduler, laid out from synthesis, then
came out 1.8 points fuller than before, and its spare revision adds about
0.9 points, which would pass the own check's bound of 52%. One clear port
driven by the lift, which gives the same state, saved 50 um2. Four records
brought the grade back to within the bound with its spares. Trial layouts
of the grade's scheduler, flow timing at SS:

.. list-table::
   :header-rows: 1

   * - scheduler RTL
     - area after synthesis
     - grade: utilization, final setup
     - spare revision: utilization, setup
   * - before the mends (``76d97ce``)
     - 4,963 um2
     - 50.0%, +3.0 ps
     - 50.9% (release 1.4)
   * - eight records, two clear ports
     - 5,163 um2
     - 52.0%, -1.7 ps
     - stage stopped: setup fails at SS
   * - eight records, one clear port
     - 5,113 um2
     - 51.8%, +0.2 ps
     - not run (about 52.7%)
   * - four records, one clear port
     - 5,040 um2
     - 50.9%, +3.3 ps
     - 51.8%, +2.2 ps
   * - two records, one clear port
     - 5,015 um2
     - 50.5%, +8.9 ps
     - 51.4%, +9.5 ps

The worst grade path is the same in every trial, from
``bank0_head_remaining[1]`` (320 ps budget) through the slot limit to
``u_slots.slot_limit[23]``, and it lies between the bank's pins and the
pick in the middle of the column. With eight records and two ports we also
tried the scheduler's placement density at 0.62 and 0.55 and its repair
margin at 40 ps: -7.4, -16.1 and -8.7 ps, all worse than the settings as
they stand. We took four records, so at most four senders are revoked at
once and a fifth due message waits a few edges while record 0 is let go.
Two records would have left more margin but lift silent senders early as
soon as three fall due.

Grant registers at the top
--------------------------

With the mended partitions the top's placer pulled the ``grant_valid``
register into the south strip, beside the grant counter that it enables.
The base met its north pin (+37.2 ps in the flow), but the pin-move
revision missed by 91.3 ps at the moved east pins, before and after its
port drivers were sized:

.. code-block:: text

   == pins moved, before repair
   func_slow  setup   -161.3  hold     50.2
   ...
   occ_top_eco: die_um 322.160 x 201.600 cells 5255 ... setup_ps_func_slow -91.3

The grant port's 65 output registers are now held beside their pins while
the top is placed. The base top then ends at +60.7 ps in the flow and the
pin-move revision at +60.7 ps, with 39.0 ps before its repair.

Top routing with the four-record scheduler
------------------------------------------

The first release run with four records stopped at the base top's
extraction: its detailed route had left two shorts after three calls, on M3
and M4 at (194.5, 9.6) um, where the scheduler's south-east status pins
meet the east channel and the south strip (global route's tightest area
there, 105%). Cutting the markers' nets out and routing them again from
fresh guides made it worse (15 faults, with opens on register port nets).
Two trials on the same partitions:

.. list-table::
   :header-rows: 1

   * - top setting
     - detailed route
     - setup at SS (flow)
   * - padding 2 sites (from 1)
     - 8 faults at extraction
     - not timed
   * - layer adjustment 0.30 (from 0.25)
     - 0 violations
     - +131.8 ps, pin-move revision +87.6 ps

The top now routes with a layer adjustment of 0.30, and the trial gave the
same layout on seven and on eight threads.
