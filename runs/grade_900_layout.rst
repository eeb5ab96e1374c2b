900 MHz grade: layout from synthesis
====================================

The grade was laid out once from synthesis at 1,111 ps by the plan in the
flow notes (*900 MHz grade: closure plan*), in ``build/flow_900``: ``make
grade-place`` at commit ``4a768f7``, then ``make grade-bank`` and ``make
grade-sched`` side by side at 7 threads each and ``make grade-top`` at 5.
Every level met setup and hold in its own sign-off on the first pass, and
only the flat hold at the grant pins needed one more stage, a hold ECO on
the routed top (commit ``59d75c6``). The figures below are from those runs
in the main build folder; the release run repeats them from a clean
checkout (run record *Release 1.3 run*).

Stages
------

Flow timing at SS (setup) and FF (hold), placed with ideal clocks, later
stages on estimated, then extracted wires.

.. list-table::
   :header-rows: 1

   * - level
     - cells after synthesis
     - placed WNS
     - after the tree
     - after global route
     - final setup, hold at FF
     - utilization
   * - ``occ_bank``
     - 23,717 (4,423 um2)
     - -8.6 ps
     - +42.6 ps
     - +38.2 ps
     - +47.2 ps, +7.4 ps
     - 53.9%
   * - ``occ_sched``
     - 28,899 (4,963 um2)
     - -25.8 ps
     - +1.6 ps
     - -1.1 ps
     - +3.0 ps, +7.1 ps
     - 50.0%
   * - ``occ_top``
     - 2,514
     - -46.8 ps
     - not reported
     - no overflow, tightest gcell 105%
     - +34.4 ps, +13.7 ps
     - 80.0% of the strips

Synthesis at the grade's period and high effort took the scheduler's limit
sum from release 1.2's ripple of majority gates to a faster adder, so the
scheduler placed at -25.8 ps, where release 1.0's scheduler placed at
-11.6 ps against 1,200 ps. The final stage moved no bank cell and 239
scheduler cells to SLVT, and no global route overflowed.

Worst paths before and after
----------------------------

Before is release 1.2's layout timed with the grade's SDCs (run record
*900 MHz grade: the gap from release 1.2*); after is the grade, timed the
same way (``make grade-gap`` with ``GAP_SLACK_MAX=100`` on a folder of
links to the grade's layouts and sign-off parasitics), which lists every
endpoint under 100 ps.

.. list-table::
   :header-rows: 1

   * - class
     - before
     - after
     - worst path after
   * - bank: memory clock to output
     - -55.0 ps (14 failing)
     - over +100 ps
     -
   * - bank: memory setup
     - -0.1 ps
     - +98.8 ps
     - ``u_refill.last_taken[7]`` to ``u_length_mem.u_mem/raddr_in[2]``
   * - bank: register to register
     - passed
     - +58.4 ps
     - ``u_list.entry[17][49]`` to ``u_list.op_match[17]``
   * - bank: outputs to the scheduler
     - +21.9 ps
     - +49.5 ps
     - ``u_list.entry[2][76]`` to ``head_sender[22]``
   * - scheduler: inputs from the banks (budget)
     - -78.3 ps (351 failing)
     - +8.3 ps
     - ``bank1_head_remaining[0]`` to ``u_slots.slot_limit[119]``
   * - scheduler: other loops
     - -36.0 ps (92 failing)
     - +51.9 ps
     - ``u_granted.entry_sender[9]`` to ``u_granted.entry_delta[29]``
   * - scheduler: grant pick
     - -7.9 ps
     - +58.9 ps
     - ``u_pick.grant_offset[1]`` to ``u_pick.pin_grant_gen``
   * - scheduler: outputs
     - +36.4 ps
     - +20.8 ps
     - ``u_table.st_revoke`` to ``st_revoke``
   * - top alone
     - +11.6 ps
     - +45.9 ps
     - ``u_overcommit.filtered[3]`` to ``u_overcommit.filtered[15]``
   * - flat
     - -55.0 ps (156 failing)
     - +45.9 ps
     - the same path as the top's

Flat, no path between levels comes within 100 ps, so the budgets' caution
(plan, *Budgets at 1,111 ps*) stands in the grade too. This run counts the
partitions' port budgets about 8 to 13 ps worse than sign-off does (gap
record), and sign-off's own figures follow.

SLVT
----

.. list-table::
   :header-rows: 1

   * - level
     - release 1.2
     - grade
     - plan's share at most
   * - ``occ_bank``
     - 1,908 of 27,321 (7.0%)
     - 2,075 of 27,282 (7.6%)
     - 25%
   * - ``occ_sched``
     - 8,557 of 35,745 (23.9%)
     - 9,225 of 36,387 (25.4%)
     - 45%
   * - ``occ_top``
     - 220 of 5,079 (4.3%)
     - 148 of 5,182 (2.9%)
     - 15%
   * - block
     - 16,409 of 150,108 (10.9%)
     - 17,673 of 150,697 (11.7%)
     - 29.4%

The grade closed with little more SLVT than release 1.2, since synthesis
at the grade's period did most of the work.

Flat hold at the grant pins
---------------------------

The own flat timing check failed on the first layout: hold at FF -0.1 ps
at ``grant_data[60]`` and a few other grant pins. The top's tree brings its
flops to the middle of the partitions' window at SS, and at FF the grant
registers then sit 65 ps before the block's mean clock arrival (234.6 ps),
which the partitions' 22,000 registers set and from which the flat check
counts the port budgets. Sign-off's top run, which counts from the mean of
the top's own registers, passed the same pins with margin.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - 1
     - the top's flops 25 ps later than the middle of the window at SS
       (3 delay buffers on the trunk)
     - a short on M2 between a scan net and a repair net below the
       scheduler's south-east corner stayed through six route calls; with
       a larger layer adjustment it became a corner spacing against a VSS
       via stack there
   * - 2
     - one buffer on each clock leaf of the 66 grant registers (16.3 ps
       later at SS)
     - the same corner spacing below the scheduler's south-east corner
   * - 3
     - hold ECO on the routed top: a buffer in front of each of the 65
       grant outputs, routed cells locked, only their nets routed again
     - 0 router violations; flat hold at FF +11.0 ps

Attempts 1 and 2 change the top's tree and so its whole route, and the
strip below the scheduler's south-east corner, where the top grid's VSS
strap on M5 ends 0.16 um from the scheduler's edge beside the scheduler's
last south pins, does not route clean every time. The ECO leaves the tree
and every routed wire as they were, so the grade keeps the first route and
the ECO as its ``hold_eco`` stage.

Sign-off and own checks
-----------------------

Whole sign-off runs in the main build folder, partitions at ``57ac8bb``
and the top after the hold ECO at ``59d75c6`` (timing at SS for setup and
at FF for hold):

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - hold
     - power (estimate)
     - IR drop (estimate)
     - mutants, all and control
     - verdict
   * - ``occ_bank_900``
     - +63.1 ps
     - +8.7 ps
     - 42.6 mW
     - 0.46%
     - 28 of 30, 19 of 20
     - every check passes but ``record``
   * - ``occ_sched_900``
     - +8.9 ps
     - +7.1 ps
     - 45.9 mW
     - 0.48%
     - 30 of 30, 17 of 20
     - every check passes but ``record``
   * - ``occ_top_900``
     - +47.3 ps
     - +13.1 ps
     - 218.5 mW
     - 1.79%
     - 26 of 30, 18 of 20
     - every check passes but ``levels`` (the partitions' verdicts) and ``record``

``record`` fails in each of these runs because ``runs/signoff.csv`` has no
row for the grade until a run with ``--record``, which the release run
makes; the top's ``levels`` then fails on the partitions' verdicts. In the
release 1.3 run, from the same DEFs, all three levels end ``SIGNOFF PASS``
with the same figures. The own checks on the grade (``make grade-own-checks``) pass 7 of
7: flat setup +45.9 ps at SS and hold +11.0 ps at FF, clock insertion
378.2 ps and skew 69.3 ps at SS, SLVT 11.7%, utilization 53.9% and 50.0%,
channels 11.968 to 12.000 um, the keep-out clear, 22,563 scan flops in
eight chains that shift, and the four-state reset run. ``make
grade-equiv`` proves all three netlists equal to the patched RTL, and
``make grade-check-floorplan`` passes on all three placed levels.
