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

Silence-timer scheduler on the four-record base
-----------------------------------------------

The silence-timer revision changes the scheduler by an ECO on its routed
base: a new ``arr_raise`` pin for each bank, a port buffer behind it, and an
AND gate ahead of all loads of that bank's ``arr_valid``. On the
eight-record base it closed at +1.7 ps in the flow. On the four-record base
the gated arrival runs through the merge of the arrival fields and the
compare of its end with the entry's granted bytes into
``u_table.entry_valid``, and no form of the ECO that we tried both routed
and met setup at SS in the flow:

.. list-table::
   :header-rows: 1

   * - new cells placed in squares filled to at most
     - route
     - setup at SS, before the route and after it
   * - 0.60 (the setting)
     - 34 opens after the nets over the new pins are routed again (5 when
       the markers' own nets are routed again as well, 414 and 584 when
       the nets over their pins are cut too)
     - -10.2 ps, not timed
   * - 0.58
     - clean
     - -9.3 ps, -3.2 ps
   * - 0.55
     - clean
     - -11.3 ps, -1.8 ps
   * - 0.50
     - clean
     - -21.0 ps, -12.3 ps
   * - 0.50, 0.55 and 0.60, the new pin straight into the gate
     - 972, 1,618 and 261 faults
     - -10.4, -7.6 and -8.1 ps, not timed

At 0.55 the worst path is:

.. code-block:: text

   bank2_arr_raise (in)                 320.0 input delay
   timer_input_3/Y (BUFx3_ASAP7_75t_SL)  19.9
   timer_gate_3/Y (AND2x4_ASAP7_75t_SL)  23.8
   ... 27 cells of the arrival merge and the end compare ...
   u_table.entry_valid[0]$_SDFFE_PP0P_/D                  slack -1.8

The ECO's own check stops a layout below 0 ps, so the release run keeps the
setting of 0.60 and the silence-timer revision is not laid out in release
1.5. Its RTL, model and bench are mended with the base and pass (``make
timer-check``), and the grade and its spare revision are laid out from the
same patched RTL.

Spare top on the mended grade
-----------------------------

The spare revision's top is the grade's routed top with its own fabric of
spare modules, each with a local ``BUFx2`` for the clock of its two flops.
With local drivers a module stitches in front of the nearest free scan flop
or behind a module that has already joined there, whatever the leaves. On
the mended grade top that put a module behind another module whose local
clock arrives 68 ps earlier, and the stage stopped on hold:

.. code-block:: text

   == with the spares, routed
   func_fast   hold     -40.5      spare_010_flop_b/QN -> spare_028_flop_a/SI
                                   launch clock 207.6 ps, capture clock 276.0 ps

A trial that lets a module join only in front of a flop or a module on its
own leaf, where there is one, took the stage to -0.5 ps at FF and +0.6 ps
at SS, with two links left from a base flop straight on the leaf into a
module's first flop one ``BUFx2`` later (u_intake.slot[2], clocks 190.3
and 233.1 ps). It is not in release 1.5, so the spare top is open there.

Grade scheduler: route check and the lift of the edge
-----------------------------------------------------

Release 1.5's grade scheduler failed sign-off's routing and LVS checks on
one M5 short between ``_01735_`` and ``_22418_`` at (21.420, 81.503) um.
The detailed router had left it after its last round as a knot of more
nets than tracks and warned of it (the log lines are in ``tools/README.rst``),
and ``route_drc.rpt`` named the same short, but the make rule only printed
the warning and the stage went on to the fill and the GDS. The router's checker finds that short and nothing else in
release 1.5's ``8_route.odb`` and ``final.odb``. Sign-off's wire length and
via count (324,979 um and 444,170) equal the router's, and its GDS checks
find no wire, via or cell that differs from the database, so the short is
the router's own and not a fill, grid, stream or ECO shape. The spare
scheduler passed because its stage routes the grade's wires again and
stops on any marker. The release RTL (``91e6c2b``) laid out again here on
four threads gave the release run's figures exactly (placement -6.8 ps,
global route -1.5 ps, final +3.3 ps) and the same short, which the old
stage passed.

The stage now calls the router twice more while markers remain. If any are
left, every signal net with a wire within 1 um of a marker loses its wire
and is routed again from new guides. The stage then checks the whole block
with ``drt::check_drc`` and fails on any marker in either report, and the
final stage runs the check again after the SLVT swap and the fill. Both
reports are needed because the checker does not see opens. On release
1.5's ``8_route.odb``:

.. list-table::
   :header-rows: 1

   * - run
     - router's report
     - check of the block
     - stage
   * - release 1.5
     - 1 Short on M5
     - not run
     - passed
   * - two further calls
     - 1 Short on M5, both times
     - not reached
     - not reached
   * - the two marker nets routed again
     - 2 Open (``_01735_``, ``_22418_``)
     - 0
     - fails
   * - the 148 nets within 1 um routed again
     - 0 (258 after the first call, 0 after the second)
     - 0
     - passes, with 77 um more wire and 247 more vias

We then rebuilt the grade scheduler from ``a2732a6``, whose slots take the
table's lift of the edge in their recent-revoke check, and ran its
sign-off:

.. code-block:: text

   make grade-sched TOOL_THREADS=4 GRADE_THREADS=4
   make grade-designs
   signoff run signoff/occ_sched_900.toml -j 4 --out build/so_sched_900_b

``grade-sched`` hands ``GRADE_THREADS`` (7 by default) to the stages, so it
was set to 4 as well. The release RTL's run above shows that the thread
count does not change the layout. A first sign-off run
(``build/so_sched_900``) was stopped after its LVS check, which failed only
because the pending rows of the short had nothing left under them. The
rows were removed and the run started again.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (``91e6c2b``)
     - ``a2732a6``
   * - detailed route
     - 1 Short on M5
     - 0 markers after the first call, 0 in both checks of the block
   * - setup at SS in the flow (placed, global route, final)
     - -6.8, -1.5, +3.3 ps
     - -39.6, -31.1, -23.1 ps
   * - sign-off setup at SS, TT, FF
     - +6.0, +95.5, +108.6 ps
     - -20.0, +75.2, +98.7 ps (23 of 7,953 endpoints miss at SS, -121 ps in all)
   * - sign-off hold at SS, TT, FF
     - +26.0, +18.1, +12.8 ps
     - +17.5, +15.8, +9.6 ps
   * - cells after synthesis, placed cells, utilization (flow)
     - 29,033, 36,545, 50.9%
     - 29,222, 36,909, 51.0%
   * - sign-off routing, LVS
     - fail (the short)
     - pass
   * - sign-off frozen
     - error, no ``build/flow/occ_sched_timer/final.def``
     - not run, for the same reason
   * - other checks
     - pass
     - 21 passed as far as the run had gone (among them equiv, rtl, bench,
       gatesim, mutants, drc, electrical, power and ir); clocks, sdc,
       constrained and exceptions still running
   * - verdict
     - FAIL
     - FAIL on setup at SS

The lift fix leaves setup at SS 20 ps short. The worst paths run from the
banks' ``head_remaining`` inputs (320 ps budget) through the window and
length compare into ``u_slots.slot_limit``, the same paths that closed at
+3.3 ps in release 1.5's flow, and every cell on them except the capture
flop is already SLVT:

.. code-block:: text

   bank2_head_remaining[60] (in)                      0.5414
   input1137/Y (BUFx3_ASAP7_75t_SL)                   0.5677
   ... 27 cells of the compare and the length sum ...
   u_slots.slot_limit[261]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)   1.2519
   slack (VIOLATED)                                  -0.0200

The fix does not change that logic. Synthesis gives 189 more cells and a
netlist that places 33 ps worse, which the repair and the
SLVT swap do not take back. The grade scheduler is therefore not signed
off on ``a2732a6``, and the frozen check stays unrun until the
silence-timer scheduler is laid out. The clock, constraint and exception
audits at SS were still running when this record was written, so the
sign-off's power figure and its last checks are not in it.

Scheduler on the lift of the edge
---------------------------------

With commit ``a2732a6`` the slots' recent-revoke check takes the table's
lift of the edge (``lift_now``, ``lift_now_sender``) in place of the
arrival, so the base scheduler was laid out again, and with it the
silence-timer revision's ECO. Three things had to change in the flow.

*Slew at sign-off.* Release 1.5's base scheduler failed only sign-off's
slew check at SS, on the eleven loads of ``net1932``:

.. code-block:: text

   slew/func/SS  11 pins over; worst rebuffer1960/A 0.3302 ns (at most 0.32)

That net belongs to the ``scan_en`` buffer tree. The tree was built with
``rebuffer1932`` as an ``INVx4``, and the setup repair after the clock tree
sized it down to an ``INVx1``. The functional constraints hold ``scan_en``
at 0 by case analysis, so the flow's timer gave the whole tree no slews,
and the flow's final report read 0.210 ns as the worst slew of the
database. The same database read with the case analysis lifted shows the
fault (0.337 ns at ``rebuffer1960/A``). A slew margin alone did not help
(0.331 ns on the rebuilt scheduler). Every partition stage now repairs
slew with 10% of the limit in hand, and after each setup repair it repairs
slew once more with the case analysis on ``scan_en`` lifted for the call
(``repair_slew`` in ``flow/open_corners.tcl``). The rebuilt scheduler then
reads 0.250 ns at worst with the case analysis lifted.

*Setup of the base.* The new path runs from ``bank3_arr_valid`` through the
arrival merge and the record match to ``u_slots.slot_ahead_far``, about 40
cells. Setup repair by sizes and buffers alone stopped at -54.7 ps after the
tree, because the tool does not close a miss of more than 4% of the period
at higher prices, and the routed scheduler ended at -14.7 ps in the flow.
We tried two changes on the same placement, each in the tree's setup
repair:

.. list-table::
   :header-rows: 1

   * - tree stage setup repair
     - setup at SS after the repair
   * - as before (``-skip_remap``)
     - -54.7 ps
   * - ``set_opt_config -area_per_period 10``
     - -46.7 ps
   * - logic rebuilt (no ``-skip_remap``)
     - +14.1 ps

The scheduler's settings now have ``remap = true``. The bank keeps
``-skip_remap``, whose area had moved by a point between equal runs.

*Silence-timer ECO.* On the rebuilt base ``bank1_arr_valid`` drives an
``INVx4`` pair that remap left in place of its input buffer, so that bank's
gate went between the pin and the inverter, with a ``BUFx2`` on the new pin
as before. The worst path read -24.9 ps at SS on global routes:

.. code-block:: text

   bank1_arr_raise (in)                  320.0 input delay
   timer_input_1/Y (BUFx2_ASAP7_75t_R)    33.7
   timer_gate_2/Y (AND2x4_ASAP7_75t_SL)   21.2
   rebuffer23392/Y (INVx4_ASAP7_75t_SL)   17.1
   ... arrival merge and end compare ...
   u_table.entry_valid[4]$_SDFFE_PP0P_/D                 slack -24.9

The new pin's ``BUFx2`` is gone: each gate reads its ``arr_raise`` pin
straight and starts beside its port's repeater. The incremental route then
left every net of the four gates open (12 of 12), wherever they stood (at
the repeaters, 3 um further in, and with the clocks held or not). The
existing fallback, which routes the base nets over the new pins again, made
it worse (220 opens on port nets along the south edge). The fallback now
routes every signal net again from a fresh global route while the clocks
keep their wires. That took 34 s and left 0 faults.

A first form put each gate in its repeater's place and net, as an ``AND2x4``
for a buffer and a ``NAND2x2`` for an inverter, which gave +21.8 ps at SS.
Sign-off's frozen check failed on it, because the four repeaters were
removed from the base:

.. code-block:: text

   FAIL  frozen  5 of 6 items passed
         fail placement: 4 changes: input1287 (removed), input42 (removed),
         input872 (removed), rebuffer23392 (removed)

With the gates beside the repeaters the worst path runs from
``bank3_arr_valid`` through its ``BUFx6f`` and gate, and the frozen count
reads:

.. code-block:: text

   occ_sched: added 5, removed 0, moved 0, resized 108
   occ_sched: added and moved 5, at most 759 (2%)
   occ_sched: clock tree cells 143, changed 0; flops added on 0 existing clock nets

Results in the flow at SS (hold at SS and FF), from the final extracted
timing:

.. list-table::
   :header-rows: 1

   * - layout
     - setup
     - hold
     - cell area
     - route
   * - release 1.5 base scheduler (``91e6c2b``)
     - +11.8 ps
     - +20.1, +11.0 ps
     - 4,929 um2
     - clean, slew 0.330 ns at sign-off
   * - base at ``a2732a6``, slew margin only
     - -14.7 ps
     - +22.3, +7.4 ps
     - 4,932 um2
     - clean, slew 0.331 ns (case lifted)
   * - base with remap and ``repair_slew``
     - +22.9 ps
     - +20.6, +8.3 ps
     - 4,994 um2
     - clean, slew 0.250 ns (case lifted)
   * - silence-timer ECO, new pin through a ``BUFx2``
     - -24.9 ps on global routes
     - not timed
     - not recorded
     - 13 opens
   * - silence-timer ECO, gates in the repeaters' places
     - +21.8 ps
     - +17.7, +7.9 ps
     - 4,994 um2
     - clean after all signal nets were routed again, frozen check fails
   * - silence-timer ECO, gates beside the repeaters, new pins unbuffered
     - +12.3 ps
     - +13.9, +6.4 ps
     - 4,995 um2
     - clean after all signal nets were routed again, port buffer rule fails
   * - silence-timer ECO, gates beside the repeaters, new pins buffered
     - +9.2 ps
     - +15.8, +6.7 ps
     - 4,995 um2
     - clean after all signal nets were routed again

The base scheduler's whole sign-off (``signoff run signoff/occ_sched.toml
-j 4``) passed 27 checks. Its only failure was the pending row of the old
slew fault, which no longer fails, so the row is gone:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row occ_sched:electrical: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack
     - +28.8 ps
     - +93.6 ps
     - +113.2 ps
   * - hold slack
     - +22.5 ps
     - +16.0 ps
     - +11.4 ps

The worst slew is 0.247 ns at ``rebuffer1937/A`` (limit 0.32 ns). Power is
42.77 mW at TT on the workload, static drop 0.44%, 37,985 placed cells and
4,913 um2 of cells at 51.6% utilization.

The silence-timer scheduler beside the repeaters was checked with
``--only frozen,slack,electrical,routing,parasitics``, because a whole run
would not have ended in the time we had. Frozen, routing, parasitics and
slack pass (setup +11.3, +92.6 and +111.8 ps and hold +18.9, +13.1 and
+9.4 ps at SS, TT and FF, worst slew 0.252 ns), and electrical fails on
sign-off's port buffer rule:

.. code-block:: text

   fail port_buffers: 5 ports meet logic with no buffer or pad between:
        bank0_arr_raise, bank1_arr_raise, bank1_arr_valid, bank2_arr_raise, bank3_arr_raise

Every new pin must keep a buffer of its own, so the gate cannot read the
pin straight, and on ``bank1_arr_valid`` the gate now goes behind the
inverter pair as it would behind a buffer. That form routes the same way
and ends at +9.2 ps setup at SS in the flow (hold +15.8 and +6.7 ps).
The same partial sign-off passes all five checks on it (``SIGNOFF
PARTIAL``): setup +8.5, +94.6 and +114.2 ps and hold +19.1, +13.4 and
+9.2 ps at SS, TT and FF, worst slew 0.246 ns, frozen and routing clean.
Its whole sign-off has not been run.

Not run here: the bank's, the top's and the silence-timer top's sign-offs
on these partitions, and the 900 MHz grade and its spare revision, which
take the new slew repair with their settings but were not laid out again.
The grade's scheduler keeps ``-skip_remap`` and will need the same look at
the lift path at 900 MHz. Whether remap keeps the scheduler's area steady
between equal runs was not checked.
