Revocation records for every sender
===================================

The scheduler kept four revocation records. Bench run ``silent_five``
(degree 1, ``TIMEOUT`` 50, five silent senders and a sixth that sends all
it is granted) showed the fault: the fifth due message found the records
held, record 0 was let go, and sender 20 was lifted although it had not
sent and its silent message was still open. Its message then had the
fewest remaining bytes and no headroom, so it held the only grant position,
and 0x2F0 got one grant where it should have been granted to its end.

The mend keeps a record for every sender (commits ``5777f7f``, ``8f3e1af``,
``6e03270``), so a due message is revoked at once and a revocation ends only
by the interface's events. The reference model and the bench follow it
(``4dd04e2`` to ``7f3c972``). ``silent_five`` fails on the four-record RTL
at cycle 999 and passes on the new one, and the new run ``revoke_many``
(seven senders revoked at once, each lifted only by its own event) fails on
the four-record RTL at cycle 322. ``make bench`` passed 19 of 19 on the
merged tree at ``9ed457a``.

Area of the records
-------------------

.. list-table::
   :header-rows: 1

   * - form of the records
     - synthesized area, memories included
     - routed utilization
   * - four records (release 1.7)
     - 5,121 um2
     - 51.6% of 66.8 x 181.6 um
   * - 512 records, hold multiplexer on each slot flop
     - 9,362 um2
     - not laid out
   * - slot flops behind a clock gate each, written one edge late
       (``8f3e1af``)
     - 9,105 um2
     - 52.4% of 118.0 x 181.6 um, setup +14.0 ps
   * - written at the revocation, decoders shared (``6e03270``)
     - 8,874 um2
     - 50.5% of 118.6 x 181.6 um

Each bit of a record costs its flop, an inverter and two AO32 cells for the
two comparators, so the 5,120 slot flops with their comparators take about
2,900 um2 before scan. The clock gates removed the hold multiplexers (an
AO32 on every slot flop). 118.6 um stays under the die goal of 21,600 um2
(21,538 um2).

Timing of the wider scheduler
-----------------------------

At 118.6 um the heads and the arrival of the far banks cross more of the
scheduler to the slots. The first routed run at normal effort:

.. code-block:: text

   Startpoint: bank3_head_remaining[50] (input port clocked by clk)
   Endpoint: u_slots.slot_limit[359]$_DFF_P_
     clock network delay (propagated)   289.2 (launch reference)   242.5 (capture)
                                         -26.2   slack (VIOLATED)

Runs on that placement, each from the routed or tree stage:

.. list-table::
   :header-rows: 1

   * - change
     - setup at SS after route
     - utilization
   * - none (normal effort)
     - -26.2 ps
     - 50.5%
   * - placement density 0.65, 0.72
     - route did not close (744 and 1,359 markers)
     - 
   * - setup repair on the routed wires, 10 ps margin
     - -12.9 ps
     - 50.6%
   * - the same, with timing priced higher (area per period 10)
     - -11.1 ps
     - 51.2%
   * - routed repair with its narrow-miss steps (``-all_gains``)
     - -8.7 ps
     - 50.6%
   * - repairs at high effort from the tree on, and the routed repair
       (``de0ec59``)
     - +40.1 ps, hold +13.5 ps at FF
     - 51.2%

The base scheduler took the last row. The silence-timer ECO on it ended at
+23.7 ps at SS and +7.1 ps hold at FF, 51.2%.

900 MHz grade
-------------

The grade's scheduler, with the same settings, ended 32.0 ps short at SS,
with every worst path from an arrival's valid (``bank0_arr_valid``) through
the revoked set's lookup of the arrival's sender and the slots' check of the
edge's lift into ``u_slots.slot_ahead_far``. The 512 revoked flops had
spread over the records in the north half (x 15 to 105 um, y 95 to 159
um). Trials:

.. list-table::
   :header-rows: 1

   * - change
     - setup at SS after route
     - utilization
   * - high effort and routed repair
     - -32.0 ps
     - 51.1%
   * - top effort
     - -38.4 ps
     - 50.8%
   * - routed repair at a 25 ps margin, or with more rounds
     - -32.0 ps
     - 51.1%
   * - each bank's sender looked up before the merge (RTL, not kept)
     - -24.4 ps after global route
     - 52.6%, over the bound
   * - revoked flops in a region, x 50 to 68, y 62 to 82 um (``10b957a``)
     - -10.7 ps
     - 51.2%
   * - the region at the scheduler's middle (y 81 to 101 um)
     - -22.0 ps
     - 51.2%
   * - the same, with the slots' registers in a box around it
     - -122.4 ps
     - 50.9%
   * - the region, and the record flops held in the north half
     - -70.2 ps after the tree
     - 
   * - the region centred on the slots' ranking flops after a first
       placement
     - -25.0 ps
     - 51.1%

In the kept run the placer put the slots in the north half (y 135 to 145
um) and the records in the south, so the region sat about 60 um from the
slots. The grade's scheduler is left at -10.7 ps: it does not close in this
work, and so neither does the spare revision, whose spare stage refuses a
grade that misses setup at SS (``spare: setup fails at slow``).

Tops
----

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS / hold at FF (flow)
     - cells
   * - ``occ_top``
     - +99.9 / +8.1 ps
     - 5,492
   * - ``occ_top_eco``, grant pins on the east edge at y = 208.8 to
       232.5 um
     - +66.5 / +8.1 ps
     - 5,492
   * - ``occ_top_timer``
     - +66.5 / +8.1 ps
     - 5,492
   * - ``occ_top_900``, on the grade scheduler of -10.7 ps
     - +108.6 / +15.3 ps
     - 5,329

Sign-off
--------

Each was ``signoff run`` in the working build at the layouts of ``f179a1b``
(``build/signoff_runs``), not a release run from a clean checkout:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS / hold at FF
     - note
   * - ``occ_bank``
     - ``SIGNOFF PASS``, 28 passed
     - +50.9 / +4.1 ps
     - a second start that was stopped emptied its report; a third run
       at ``2c6f251`` passed again (29 passed), 39.6 mW and IR drop 0.43%
   * - ``occ_sched``
     - ``SIGNOFF FAIL``, 27 passed, mutants failed
     - +44.1 / +12.5 ps
     - 25 of 30 caught, 26 needed; survivors in sender 121's record clock,
       sender 340's released mark in the tree, the tree's choice between
       senders 422 and 423, sender 488's slot bit 2 and sender 184's
       close compare
   * - ``occ_bank_timer``
     - ``SIGNOFF PASS``, 29 passed
     - +47.4 / +4.8 ps
     -
   * - ``occ_sched_timer``
     - ``SIGNOFF FAIL``, 24 passed
     - +18.6 / +11.1 ps
     - mutants 25 of 30 caught, as ``occ_sched``; sdc, exceptions, clocks and
       constrained ended in errors: the SDC audit had not finished after
       60 minutes while five other runs shared the machine
   * - ``occ_top``, ``occ_top_eco``
     - ``SIGNOFF FAIL``, 25 and 26 passed
     - +109.4 / +8.8 ps, +94.3 / +8.8 ps
     - crossings: ``u_reg_port.reg_rdata[28]`` (``reg_clk``) to
       ``scan_out[4]`` with no entry; power, IR and levels could not read
       ``occ_bank``'s report, which its stopped second start had emptied

Chain 4 of the new top ends on ``u_reg_port.reg_rdata[28]``, a
``reg_clk`` flop, where release 1.7's ended on the ``reg_clk`` reset
synchronizer's last stage. The crossing entry of the scan output names the
new flop from ``2c6f251``, and ``signoff run --only crossings`` then passed
for ``occ_top`` and ``occ_top_eco``.

After the first runs, ``revoke`` was extended to lift every sender through
its own record, with each slot bit seen both ways on the close and the
header paths and pairs released at one edge (``ff45054``). It fails on
survivors 7, 12, 22 and 23 put in by hand, and on seven more of their kinds.
Survivor 5 (sender 121's record gate on the inverted clock) still passes:
the flops then take the slot at the falling edge, when it is already
stable, and the record is read only from the next rising edge on. The
design's twelve runs take 13.3 s together. ``signoff run
signoff/occ_sched.toml --only mutants`` at ``9219805``, and the whole
sign-off at ``2c6f251`` then ended ``SIGNOFF PASS``, 28 passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 349 s
         note: all: 96.7% by the design's own bench alone, which is what binds at a release

``occ_top_timer``'s whole run failed on IR (4.9% at bank 1, VDD 34.5 mV)
because the assumed bump map still covered only the old die, and on
levels, which read ``occ_sched_timer``'s failed verdict. With the bump map
spread over the new die (``0ff7525``), ``--only power,ir`` passed for
``occ_top_timer`` (1.66%) and ``--only power,ir,levels`` for ``occ_top`` and
``occ_top_eco`` (1.66%, 207.2 mW), after ``occ_bank`` and ``occ_sched``
were ``SIGNOFF PASS``. The tops' whole runs were not repeated.

The verdict lines of the whole runs (``build/signoff_runs``):

.. code-block:: text

   SIGNOFF PASS occ_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS occ_bank_timer: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS occ_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL occ_sched_timer (not signed off): 24 passed; failed: mutants, clocks, sdc, constrained, exceptions
   SIGNOFF FAIL occ_top (not signed off): 25 passed; failed: crossings, power, ir, levels
   SIGNOFF FAIL occ_top_eco (not signed off): 26 passed; failed: crossings, power, ir, levels
   SIGNOFF FAIL occ_top_timer (not signed off): 28 passed; failed: ir, levels

``occ_sched_timer``'s clocks, sdc, constrained and exceptions items were run
again alone with three threads, and the SDC audit again had not finished
after 60 minutes:

.. code-block:: text

   ERROR constrained  0 of 1 items passed, 7593 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The base scheduler's audit, on the same netlist but for the four gates of
the silence-timer ECO, finished inside the whole run. Why the ECO's audit
does not was not found.

What was not run or did not pass is listed in the README.
