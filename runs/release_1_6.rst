Release 1.6 run
===============

Release 1.6 mends the scheduler's pick after a lift through a revocation
record, closes the layout misses that release 1.5 left, and lays every
revision out again. A fifth silent sender still lifts a silent one early,
and that fault stays open in this release.

Lift through a record at the pick
---------------------------------

The slots took back a revoke of the last two edges only on this edge's
arrival and on the lift registered at the edge before. A lift through a
record two edges after the revocation was therefore not seen, and the
slot of the silent message stayed out of the candidates for two more
edges. Bench run ``record_lift`` has sender 5 revoked at edge 40 and a
header from sender 6 to its message at edge 36, so the record lifts sender
5 at edge 42. On the RTL before the mend (``d0899b3``) the grant is sampled
at edge 49:

.. code-block:: text

   record_lift  FAIL BENCH FAIL cycle 280: field grant_valid expected 1, seen 0

The table now hands its lift of the edge to the slots (commit ``a2732a6``),
and the run passes. Six more seeds each of ``workload``, ``revoke``,
``refill`` and ``collide`` passed on both RTLs, so the randomized runs do
not reach this case.

The lift of the edge comes through the revoked set's lookup by the
arrival's sender, about 40 cells from ``bank3_arr_valid`` to
``u_slots.slot_ahead_far``. Sizing and buffering left the base scheduler
at -54.7 ps after the tree, and the grade scheduler ended its flow at
-23.1 ps. With logic rebuilt in the tree's setup repair (``remap``) both
close. We also tried forming the older revoke's candidates and counts both
ways in the RTL and choosing by the lift, which took the lookup off the
counts but cost 42 um2 after synthesis and placed worse:

.. list-table::
   :header-rows: 1

   * - grade scheduler (seven threads)
     - setup at SS (flow)
     - hold at FF (flow)
     - cell area, utilization
   * - lift of the edge, no remap (``a2732a6``)
     - -23.1 ps
     - +9.6 ps
     - 51.0%
   * - counts formed both ways, no remap
     - -40.7 ps
     - +4.5 ps
     - 4,968.9 um2, 51.4%
   * - remap, setup margin 25 ps (taken)
     - +30.0 ps
     - +10.3 ps
     - 4,972.6 um2, 51.4%
   * - remap, setup margin 20 ps
     - +31.4 ps
     - +7.2 ps
     - 5,019.7 um2, 51.8%
   * - remap, setup margin 15 ps
     - stopped on 40 route markers
     - not reached
     - 4,941.5 um2 at global route

The spare revision's scheduler on the taken grade ends its stage at
+15.3 ps and +7.4 ps at FF, but at 52.3% of its core, above the own
check's bound of 52%. The grade's repair grew by about 59 um2 over release
1.5, and the spares add 0.9 points as before.

Silent senders beyond the records
---------------------------------

Bench run ``silent_five`` has five senders fall silent at degree 1 while a
sixth sends every byte it is granted. The fifth due message finds the four
records held, record 0 is let go, and sender 20 is lifted although it has
not sent and its silent message is still open. Its message then has the
fewest remaining bytes and no headroom, so it holds the only grant position
until the host closes it, and the sixth sender's message gets 2 grants
where 59 are expected. With four silent senders (``silent_four``) the message is granted
to its end. The run fails on the RTL before and after this release's mend,
and stands in ``signoff/pending`` as a listed miss of the bench.

The mend that the interface's rule asks for keeps a record for every
revoked sender, however many there are. A close names only a slot, so the
scheduler must find the revoked sender by its silent message's slot: 512
records of 10 bits, with two comparators each for the close and the
arrival of the edge. That is 5,120 scan flops of 0.3645 um2, or 1,866 um2
before the comparators, against a scheduler core of 11,853 um2 that is
already at 51.1 to 51.6% with the own check's bound at 52%. Eight records
already brought the grade's scheduler to 52.0% (*Mended RTL*, *Number of
records*). A bank that passed the message's sender with its close would
spare the comparators but not the per-sender slots, and needs new partition
pins. A memory for them would be a 21st macro. Each form needs a larger
scheduler outline than the die goal of 12,250 um2 allows, or a change to
the plan's memories, so it is a change of the architecture with its own
review. It was not made in this release.

Release run
-----------

.. code-block:: text

   git clone main r16 && cd r16 && ln -s BUILD_FOLDER build      # commit 75c6186
   make signoff TOOL_THREADS=8 SIGNOFF_PARALLEL=3 SIGNOFF_THREADS=5 SIGNOFF_RECORD=1   # started 05:53

The layouts took 47 minutes, every stage of every revision closed, and the
sign-off runs started at 06:41. Flow figures (setup at SS and hold at FF in
the flow's own timing):

.. list-table::
   :header-rows: 1

   * - level
     - setup / hold
     - utilization
   * - ``occ_bank``
     - +27.0 / +2.4 ps
     - 54.2%
   * - ``occ_sched``
     - +22.9 / +8.3 ps
     - 51.6%
   * - ``occ_top``, ``occ_top_eco``
     - +111.8 / +11.8 ps, +71.2 / +11.8 ps
     - 80.0% of the strips
   * - ``occ_bank_timer``, ``occ_sched_timer`` (9 cells added, 149 resized)
     - +26.9 / +2.5 ps, +9.2 / +6.7 ps
     - 54.2%, 51.6%
   * - ``occ_top_timer``
     - +71.1 / +11.8 ps
     - 80.0%
   * - ``occ_bank_900``, ``occ_sched_900``
     - +46.7 / +10.3 ps, +30.0 / +10.3 ps
     - 54.3%, 51.4%
   * - ``occ_top_900``
     - +53.0 / +17.3 ps
     - 80.1%
   * - spare bank, scheduler, top
     - +42.7 / +9.6 ps, +15.3 / +7.4 ps, top hold +13.7 ps (shift, FF)
     - 55.1%, 52.3%

Sign-off:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS / hold at FF
     - power, IR drop (estimates)
   * - ``occ_bank``
     - PASS
     - +50.9 / +4.1 ps
     - 39.6 mW, 0.43%
   * - ``occ_sched``
     - PASS
     - +28.8 / +11.4 ps
     - 42.8 mW, 0.44%
   * - ``occ_top``
     - PASS
     - +122.7 / +11.3 ps
     - 203.0 mW, 1.67%
   * - ``occ_top_eco``
     - PASS
     - +93.2 / +11.3 ps
     - 203.0 mW, 1.67%
   * - ``occ_bank_timer``
     - PASS
     - +47.4 / +4.8 ps
     - 39.6 mW, 0.43%
   * - ``occ_sched_timer``
     - PASS
     - +8.5 / +9.2 ps
     - 42.8 mW, 0.44%
   * - ``occ_top_timer``
     - PASS
     - +93.2 / +11.3 ps
     - 203.1 mW, 1.67%
   * - ``occ_bank_900``
     - PASS
     - +62.7 / +10.0 ps
     - 42.6 mW, 0.46%
   * - ``occ_sched_900``
     - FAIL, electrical
     - +32.0 / +11.0 ps
     - 46.1 mW, 0.48%
   * - ``occ_bank_900_spare``
     - PASS
     - +60.2 / +9.4 ps
     - 42.7 mW, 0.46%
   * - ``occ_sched_900_spare``
     - FAIL, electrical
     - +30.2 / +9.9 ps
     - 46.3 mW, 0.48%
   * - ``occ_top_900``
     - FAIL, crossings and levels
     - +65.2 / +16.2 ps
     - 218.7 mW, 1.80%
   * - ``occ_top_900_spare``
     - FAIL, electrical, crossings, clocks and levels
     - see its report
     -

The grade's scheduler and its spare copy fail on one port:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: bank0_head_remaining[92]

The tree's setup repair with remap had put an OAI22 of the slot limit on
the port's net beside its buffer. The tree stage now holds the input
ports' buffers through that repair (commit ``19cc668``, narrowed to the
stages that remap in ``8550539``); a trial of the grade scheduler with it
leaves no such port (+30.8 ps at SS, hold +10.3 ps at FF, 51.7%, 37,143
cells, in the flow on four threads; its sign-off was not run). It has not been through a
release run.

The grade top's new stitching (commit ``2226804``) starts two chains inside
a bank, straight from their scan inputs:

.. code-block:: text

   func  scan_in[2]  asynchronous  u_bank0.scan_in[2]  clk  UNLISTED
   func  scan_in[6]  asynchronous  u_bank1.scan_in[2]  clk  UNLISTED

The base top starts every chain on a top flop. The spare top keeps the two
crossing entries of chains that ended on ``reg_clk`` flops, which the new
stitching no longer makes, and its spare scan links miss slew (17 pins,
worst ``spare_036_flop_a/SI`` 0.616 ns at SS behind ``scan_lockup_26``) and
12 clock pins miss the clock slew at TT (62.4 ps against 60 ps). These
stand in ``signoff/pending`` and were not mended in this release.
