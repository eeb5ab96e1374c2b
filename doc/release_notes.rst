Release notes
=============

Release 1.0
-----------

Release 1.0 of Basella-OCC is commit ``7035426``. It delivers two routed
revisions of the block, both signed off:

- the base, with the grant credit link on the north edge and the
  requirements' port budgets;
- the pin-move revision of the next stepping, built from the base's routed
  database by the scripted ECO stage (``make eco``): the grant link on the
  east edge, its outputs timed at 600 ps and the parser inputs at 576 ps.

What is delivered
~~~~~~~~~~~~~~~~~

- The RTL (``rtl/``), frozen at commit ``79b9c4d`` with one change after
  the freeze (the reset bypass cell, commit ``be26072``), its testbench,
  reference model, vectors and protocol models.
- The constraints of each mode, and the synthesis, scan, floorplan, power
  grid, placement, clock tree, routing and ECO scripts, under make.
- The sign-off configurations of ``occ_bank``, ``occ_sched``, ``occ_top``
  and ``occ_top_eco``, and the project's own checks.
- ``make handoff``: GDS, LEF, Liberty at the slow, typical and fast
  corners, the routed netlist, SPEF at each corner and the SDC of each mode
  for both revisions, with a manifest of names, sizes and SHA-256
  checksums. The integration notes (*Basella-OCC integration notes*) and
  the pin order tables of both revisions go with them.

What passed
~~~~~~~~~~~

From a clean checkout of commit ``7035426``, ``make signoff`` ran to its
end in 84 minutes and passed (records of the project, *Release run*):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold
     - IR drop (estimate)
   * - ``occ_bank``
     - ``SIGNOFF PASS``
     - +50.1 / +9.7 ps
     - 0.43%
   * - ``occ_sched``
     - ``SIGNOFF PASS``
     - +19.8 / +10.4 ps
     - 0.44%
   * - ``occ_top``
     - ``SIGNOFF PASS``
     - +100.9 / +10.5 ps
     - 1.67%
   * - ``occ_top_eco``
     - ``SIGNOFF PASS``
     - +96.1 / +10.5 ps
     - 1.67%

The project's own checks passed on both revisions (flat setup +49.4 ps at
SS, flat hold +10.3 and +10.4 ps at FF, ``clk`` insertion 373.7 ps with
40.4 ps of skew, SLVT 10.9%, channels at most 12.000 um, keep-out clear,
eight scan chains shifted, control outputs known after reset). Every
level's netlist is proved equal to the RTL, the pin-move netlist included.
The ECO added, removed and moved no cell, resized 35 port buffers of the
top (at most 101 may change), left the scheduler and the clock tree as
they were, and the banks' LEF, GDS and netlist are the base's by checksum.
The top's mutant draw catches 26 of 30 and 18 of 20.

What stays open
~~~~~~~~~~~~~~~

``signoff/pending`` is empty. The review table lists what stays open, with
its reason:

- W1: a stalled sender that keeps resending bytes already received restarts
  its silence timer and is never revoked. Restarting the timer only on
  headers that raise the received bytes would bound it; not changed after
  the freeze.
- W3 and S5: register reads of sender state and the refill of a pending
  message are bounded only in free cycles. At one header per cycle no bound
  in cycles exists without stalling the intake or adding a memory read
  port (specification, *Stage 1 and the read port* and *Per-sender
  state*).
- W4: logic that no pin observes, the top's six surviving mutants.
- The memories have a typical-only timing and power view and no layout, so
  paths through them, power and IR drop are estimates.
- The NIC's bump map is not given; the IR drop rests on bumps assumed on a
  50 um pitch for each rail.
- The cell count, 149,916 placed and routed, is above the requirements'
  estimate of about 112,000 (run record *First synthesis and the list depth*).
