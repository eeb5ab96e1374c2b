900 MHz grade: the gap from release 1.2
========================================

Release 1.2's routed silence-timer levels, timed as they stand with the
900 MHz grade's constraints (``constraints/occ_*_900.func.sdc``, 1,111 ps)
at the SS corner, each level alone and flat, with sign-off's SS parasitics
of the release 1.2 run (run record *Release 1.2*). ``make grade-gap
GAP_FROM=FOLDER`` (``flow/grade.mk``, ``flow/grade_gap.tcl``,
``flow/grade_gap.py``) lists every failing setup endpoint with its worst
path and counts them by class; FOLDER was the release 1.2 build folder.
The layouts, cells and clock trees are release 1.2's: nothing was
repaired for the new period.

Failing endpoints by class
--------------------------

.. list-table::
   :header-rows: 1

   * - view
     - class
     - failing endpoints
     - worst slack (ps)
     - worst path
   * - ``occ_bank`` alone
     - memory clock to output
     - 14
     - -55.0
     - ``u_received_mem.u_mem/rdata_out[40]`` to ``s3_remaining[23]``
   * - ``occ_bank`` alone
     - memory setup
     - 1
     - -0.1
     - ``u_refill.last_taken[4]`` to ``u_length_mem.u_mem/raddr_in[1]``
   * - ``occ_bank`` alone
     - inside the bank (register to register), bank inputs, bank outputs
     - 0
     - outputs +21.9, inputs +100.5
     - ``u_list.entry[0][77]`` to ``head_sender[5]``
   * - ``occ_sched`` alone
     - bank to scheduler (input budget 320 ps)
     - 351
     - -78.3
     - ``bank1_head_remaining[51]`` to ``u_slots.slot_limit[167]``
   * - ``occ_sched`` alone
     - other scheduler loops
     - 92
     - -36.0
     - ``u_granted.entry_sender[10]`` to ``u_granted.data_delta[26]``
   * - ``occ_sched`` alone
     - grant pick
     - 1
     - -7.9
     - ``u_slots.slot_limit[240]`` to ``u_pick.pin_grant_gen``
   * - ``occ_sched`` alone
     - scheduler outputs, inputs from the top
     - 0
     - outputs +36.4, top inputs +239.7
     - ``u_table.st_revoke`` to ``st_revoke``
   * - ``occ_top`` alone, partitions by their views
     - every class
     - 0
     - +11.6
     - ``u_overcommit.filtered[1]`` to ``u_overcommit.filtered[15]``
   * - flat
     - memory clock to output
     - 56
     - -55.0
     - ``u_bank2/u_received_mem.u_mem/rdata_out[40]`` to ``u_bank2/s3_remaining[23]``
   * - flat
     - other scheduler loops
     - 95
     - -36.0
     - ``u_sched/u_granted.entry_sender[10]`` to ``u_sched/u_granted.data_delta[26]``
   * - flat
     - grant pick
     - 1
     - -7.9
     - ``u_sched/u_slots.slot_limit[240]`` to ``u_sched/u_pick.pin_grant_gen``
   * - flat
     - memory setup
     - 4
     - -0.1
     - ``u_bank2/u_refill.last_taken[4]`` to ``u_bank2/u_length_mem.u_mem/raddr_in[1]``
   * - flat
     - bank to scheduler, scheduler to grant outputs, other ports
     - 0
     - heads +94.9, raise flags +84.9, grant +595.0, grant updates +187.5
     - ``u_bank1/u_list.entry[2][50]`` to ``u_sched/u_slots.slot_limit[167]``

Totals: bank alone 15 failing endpoints (worst -55.0 ps), scheduler alone
444 (-78.3 ps), top alone none (+11.6 ps), flat 156 (-55.0 ps).

What the layout must win, and where
-----------------------------------

- The bank's read of ``u_received_mem`` into stage 3: 55 ps. The memory
  gives its data 240 ps after its clock (typical view with the 10% derate),
  and the memory's clock arrives 36 ps after the mean of the bank's flops;
  the logic after it is a mix of RVT, LVT and SLVT, sized for 1.2 ns.
- The scheduler's own loops: 36 ps in ``u_granted`` (the grant table's
  delta), 8 ps in the grant pick. Both are reached by synthesis and sizing
  for the new period; neither needs a change of function.
- The scheduler's inputs from the banks: 78 ps against the partition
  budget, in the slots' limit adder, which synthesis mapped as a ripple of
  majority gates while it had 844 ps. Flat, the same paths pass with
  +94.9 ps: the bank's head register drives the pin 126 ps after its clock,
  the channel and the scheduler's input buffer take 24 ps, and the
  scheduler's registers are clocked 57 ps before the bank's, 207 ps in all
  against the budget's 320 ps. So the budget is about 113 ps more cautious
  than the routed top, and the scheduler must meet it alone, since sign-off
  times each partition against its own SDC.
- The top alone meets the grade at +11.6 ps (``u_overcommit``), with
  clocks 50 ps apart on that path; the new port shares cost it nothing
  that fails.

Flat timing shows every failing class of the levels alone except the
bank-to-scheduler budget, and no failing path between levels.

The same run at release 1.2's own period
----------------------------------------

Run again with release 1.2's SDCs (``GAP_SDC_occ_bank``, ``GAP_SDC_occ_sched``
and ``GAP_SDC_occ_top`` set to ``constraints/occ_bank.func.sdc``,
``occ_sched.func.sdc`` and ``occ_top_eco.func.sdc``), the run gives the top
alone +96.3 ps (sign-off +96.1 ps) and flat +34.0 ps (the own flat check
+34.0 ps), but the bank alone +21.9 ps and the scheduler alone +10.7 ps,
where sign-off gave +34.7 and +18.6 ps. The register paths agree: the
bank's memory read is +34.7 ps at 1,200 ps and -55.0 ps at 1,111 ps, which
is the 89 ps of the period. The port paths do not. Both runs count the port
budgets from the register that sits at the mean clock arrival, and this
run picks another one than sign-off does: in the bank its reference
register is clocked at 204.2 ps, sign-off's at 243.7 ps, so this run reads
the bank's output budget about 13 ps and the scheduler's input budget about
8 ps worse than sign-off would. The scheduler's inputs from the banks are
therefore about -70 ps by sign-off's reference, not -78.3 ps. We did not
find why the two sessions pick different registers, and the gap's port
figures stand as this run gave them, with that caveat.
