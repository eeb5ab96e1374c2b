Spare revision of the 900 MHz grade
===================================

The spare revision puts a fabric of spare modules into the fill of the
grade's routed levels (flow notes, *Spare cells of the 900 MHz grade*).
``make spare-layout`` builds it in ``build/flow_900_spare`` from the grade's
``final.odb`` of each level, the partitions at 7 threads side by side and
the top at 5. Each level takes a minute or two. No cell of the grade moves
or changes: sign-off's ``frozen`` check keeps ports, pins, pin order,
outline, placement and clock tree against the grade's DEF, with the spares
under ``except``.

Fabric
------

.. list-table::
   :header-rows: 1

   * - level
     - modules
     - spare cells
     - share of the level's cells
     - largest distance, 95th percentile
     - fill out, back
   * - ``occ_bank``
     - 46
     - 552
     - 2.02% of 27,282
     - 16.2 um, 10.3 um
     - 2,844, 190
   * - ``occ_sched``
     - 61
     - 732
     - 2.01% of 36,387
     - 19.2 um, 11.9 um
     - 3,782, 309
   * - ``occ_top``
     - 48
     - 576
     - 11.1% of 5,182, by coverage
     - 16.1 um, 11.3 um
     - 592, 942

The distance is ``flow/spare_coverage.py``'s, from each standard cell's
centre to the nearest module's bounding box along the routing grid
(``make spare-coverage``). The top's fill is mostly decap, which the spares
take as free sites, and the runs that a spare fills in part get decap and
filler back, widest first.

Routing
-------

.. list-table::
   :header-rows: 1

   * - level
     - nets of the spares (ties, clock leaves, enables, chain links)
     - base nets over a spare's pin
     - clock and port nets held
     - flow setup at SS, grade to spare
     - flow hold at FF, grade to spare
   * - ``occ_bank``
     - 256
     - 256
     - 754
     - +47.2 to +43.3 ps
     - +7.4 to +5.8 ps
   * - ``occ_sched``
     - 340
     - 328
     - 2,100
     - +3.0 to +2.5 ps
     - +7.1 to +6.0 ps
   * - ``occ_top``
     - 231
     - 194
     - 384
     - +34.4 to +28.1 ps
     - +13.7 to +9.1 ps

Four runs of the partitions went wrong before these, and each fix went into
the scripts:

* Base port nets that crossed a spare's pin and lost their wire came back
  open at their pin (``Open head_slot[21] M1``, 6 faults in the bank, 842 in
  the scheduler, whose 1,900 pins lie on all four edges). The plan now keeps
  the spares off the pin edges (6 um) and off every site under a port net's
  M1 or M2 wire (7,160 such shapes in the scheduler), and the stage holds
  every clock and port net that it does not change.
* The farthest-first spread chose the same free site 29 times in the
  scheduler once the pin edges were closed, which put 29 modules on one
  clock leaf and failed hold by 2.9 ps at a spare flop's ``SI``. A cell
  whose nearest free site already holds a module is now left out of the
  search.
* Spare flops stitched in front of a flop on another leaf cut hold at the
  new link to 2.7 ps. They now go in front of a flop on their own leaf
  wherever one is free.
* The top's first fabric (a 16 um cover, 40 modules) left one cell 20.1 um
  from a module, which the coverage check failed. A 14 um cover gives 48
  modules and 16.1 um.

Sign-off
--------

Whole runs of the three levels with ``--record`` in the release 1.4 run
(commit ``df6b6d8``, run record *Release 1.4 run*). The figures stand in
the README and in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS, hold at FF
     - power, IR drop (estimates)
     - notes
   * - ``occ_bank_900_spare``
     - ``SIGNOFF PASS``
     - +59.3 ps, +6.7 ps
     - 42.7 mW, 0.46%
     - frozen 7 of 7, ``clock_tree`` allows the 92 spare flops
   * - ``occ_sched_900_spare``
     - ``SIGNOFF PASS``
     - +9.3 ps, +5.4 ps
     - 46.1 mW, 0.48%
     - frozen 7 of 7, ``clock_tree`` allows the 122 spare flops
   * - ``occ_top_900_spare``
     - ``SIGNOFF OPEN``
     - +41.5 ps, +7.9 ps
     - 219.4 mW, 1.80%
     - frozen 7 of 7; clock slew and ``scan_en`` slew miss

The top fails two items. Its 96 spare flops join the nearest ungated
``clk`` leaf and the nearest ``scan_en`` net, and the top's leaves and
``scan_en`` nets are long nets with few sinks in its strips and channels.
Up to seven modules joined one leaf and six one ``scan_en`` net, so the
clock slew at TT reached 72.6 ps at 24 of 741 clock pins (limit 60 ps, the
grade's top has 21.0 ps) and the ``scan_en`` slew at SS 0.47 ns at 121 pins
(limit 0.32 ns, 0.25 ns in the grade), the grade's own flops on those nets
included.

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 121 pins over; worst spare_039_flop_a/SE 0.4694 ns (at most 0.32)
   FAIL  clocks       fail slew/func/TT: 72.643 ps (at most 60), spare_001_flop_b/CLK; 24 of 741 pins over

Other ways of joining them were tried on the top alone and timed with
``signoff run --only clocks,electrical,slack``, and none passed:

.. list-table::
   :header-rows: 1

   * - joining
     - clock slew at TT
     - slew at SS
     - flow setup, hold at FF
   * - as released: nearest driver, no limit
     - 72.6 ps
     - 0.47 ns at ``SE``
     - +28.1 ps, +9.1 ps
   * - nearest pin, at most 2 modules a leaf and a ``scan_en`` net, ``SE``
       through the module's ``BUFx4``
     - not reached
     - not reached
     - -27.7 ps, +5.5 ps (a leaf of the overcommit filter clocked later)
   * - nearest driver, at most 3 modules a leaf; ``scan_en`` by nearest
       pin, at most 2, through the ``BUFx4``
     - 169.5 ps
     - 1.17 ns at the ``BUFx4`` input
     - +25.9 ps, +2.3 ps (sign-off hold -0.6 ps at a spare's ``SI``)
   * - nearest pin for the leaves, no limit; ``scan_en`` by nearest
       driver, at most 2, through the ``BUFx4``
     - 79.5 ps
     - 0.74 ns at the ``BUFx4`` input
     - +27.5 ps, +10.3 ps

A fourth trial gave each module its own drivers: the module's ``BUFx2``
takes the nearest pin of a clock leaf and clocks its two flops, its
``BUFx4`` drives their ``SE`` from the nearest ``scan_en`` net that reaches
no partition or from a module joined before, and the flops are stitched in
front of the nearest free scan flop on any leaf. That cured the clock slew
(``clocks`` passed), and ``scan_en`` slew fell to 0.33 ns at the worst
pin, but the chain links then ran from the grade's flops to far modules.
Where a link is also a flop's functional output, its loads went to
0.336 ns at SS (5 pins), and keeping the spares off such links left 16
pins over and hold 0.6 ps short at a spare's ``SI``. A fifth trial, after
the release run, let a module join the chain behind a module already
joined and take ``scan_en`` from up to two modules' ``BUFx4``, so that the
grade's nets gain one new wire for several modules. It passed ``clocks``,
``slack``, ``frozen``, ``structure``, ``sdc`` and ``constrained``, and left
one pin over the slew limit (``spare_001_buf_b/A``, 0.325 ns at SS, where
the module's ``BUFx4`` joins a grade ``scan_en`` net). Taking the modules
nearest a ``scan_en`` pin first then failed hold in the flow. That form is
the starting point for the next revision of the top's fabric. In this
release the two items stand in ``signoff/pending`` and the top's verdict
is ``SIGNOFF OPEN``. Scan shift through all eight chains
passes on the spare revision, so the slow ``scan_en`` edges do not break
shift at 10 ns.

Equivalence of each spare level's routed netlist with the patched RTL
(``make spare-equiv``) passes at all three levels. The project's own checks
on the spare revision (``make spare-own-checks``) pass 7 of 7:

.. code-block:: text

   PASS  flat_timing: setup func SS  (worst slack +40.1 ps)
   PASS  flat_timing: hold func FF  (worst slack +7.9 ps)
   PASS  clock_tree: clk insertion at SS  (392.3 ps at u_sched/spare_009_flop_a/CLK, limit 595 ps; 23,148 sinks)
   PASS  clock_tree: clk skew at SS  (72.5 ps from scan_lockup_8/CLK (319.8) to u_sched/spare_009_flop_a/CLK (392.3), limit 100 ps)
   PASS  slvt_share: all levels  (17,673 SLVT of 154,213 cells = 11.5%, limit 32%)
   PASS  utilization: occ_bank utilization  (54.8% = 5,231 / 9,550 um2, target 54% +/- 2 points)
   PASS  utilization: occ_sched utilization  (50.9% = 6,031 / 11,853 um2, target 50% +/- 2 points)
   PASS  keepout: no cell in the keep-out  (none)
   PASS  scan_shift: every scan flop on one chain  (23,149 on the traced chains, 23,149 scan flops in the levels)
   PASS  xprop: grant_valid known after reset  (known from cycle 3 of the 32-cycle reset, 0 at the end)

The chains are 2,384, 2,322, 2,315, 2,486, 3,587, 3,310, 3,306 and 3,439
flops long, 586 more in all than the grade's 22,563, two for each of the 293 modules.
