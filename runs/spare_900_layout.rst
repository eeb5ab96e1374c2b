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
     - 315, with the modules' own clock and ``scan_en`` nets
     - 201
     - 384
     - +34.4 to +35.0 ps
     - +13.7 to +4.8 ps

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
from a clean checkout of commit ``b314e4a`` (run record *Release 1.4 run*).
The figures stand in the README and in ``runs/signoff.csv``.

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
     - ``SIGNOFF PASS``
     - +47.6 ps, +4.5 ps
     - 219.5 mW, 1.80%
     - frozen 7 of 7, ``clock_tree`` allows the 96 spare flops and the
       48 modules' ``BUFx2``; clock slew 53.9 ps at TT (at most 60),
       worst slew at SS 0.26 ns at ``u_bank1/scan_en`` (at most 0.32)

The top's spare flops
---------------------

The first release run (commit ``df6b6d8``) joined the top's spare flops as
in the partitions: ``CLK`` to the nearest ungated ``clk`` leaf and ``SE``
to the nearest ``scan_en`` net. The top's leaves and ``scan_en`` nets are
long nets with few sinks in its strips and channels, and up to seven
modules joined one leaf and six one ``scan_en`` net, so the top ended
``SIGNOFF OPEN`` on two items:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 121 pins over; worst spare_039_flop_a/SE 0.4694 ns (at most 0.32)
   FAIL  clocks       fail slew/func/TT: 72.643 ps (at most 60), spare_001_flop_b/CLK; 24 of 741 pins over

Other ways of joining them were tried on the top alone and timed with
``signoff run --only clocks,electrical,slack``:

.. list-table::
   :header-rows: 1

   * - joining
     - clock slew at TT
     - slew at SS
     - flow setup, hold at FF
   * - first release run: nearest driver, no limit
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
   * - the module's ``BUFx2`` and ``BUFx4`` as its own drivers, stitched in
       front of the nearest scan flop on any leaf
     - passes
     - 0.336 ns at 5 chain-link loads
     - hold 0.6 ps short at a spare's ``SI`` when kept off such links
   * - as above, stitched behind modules already joined, ``scan_en`` from
       up to two modules, in module order
     - passes
     - 0.325 ns at ``spare_001_buf_b/A``
     - +34.2 ps, +2.7 ps
   * - as above, with the ``scan_en`` joins made closest pair first
       (committed, ``flow/spare_cells.tcl``)
     - 53.9 ps
     - passes, 0.26 ns
     - +35.0 ps, +4.8 ps

In the committed form each top module's ``BUFx2`` takes the nearest pin
of the nearest ungated leaf and clocks the module's two flops, and its
``BUFx4`` drives their ``SE`` from the nearest pin of a ``scan_en`` net
that reaches no partition and that no module has joined yet, or from a
module already joined, which feeds two at most. The closest pair of all is
joined first: in module order, module 001 in the north-west corner was
left with a long wire to a net already near its limit. 28 of the 48
modules take ``scan_en`` from a module, and the longest join is 26.1 um.
The top's whole sign-off run then passed.

The project's flat clock check then found the cost: the spare flops sit
one ``BUFx2`` (about 30 ps at SS) behind their leaf, and five channel
modules east of the scheduler (000, 010, 016, 031 and 034) all take
``clknet_leaf_25_clk``, whose route grew from 33 um with 6 sinks to about
100 um, which slowed its far end by about 25 ps. The clock skew at SS
reached 100.2 ps against 100 ps:

.. code-block:: text

   PASS  clock_tree: clk insertion at SS  (415.3 ps at spare_010_flop_b/CLK, limit 595 ps; 23,148 sinks, 40 of them memory clock pins)
   FAIL  clock_tree: clk skew at SS  (100.2 ps from scan_lockup_8/CLK (315.2) to spare_010_flop_b/CLK (415.3), limit 100 ps)

Four changes were tried on the top alone, each judged by the flow's own
timing after the stage and the latest spare clock arrival at SS, and none
was taken:

.. list-table::
   :header-rows: 1

   * - change
     - latest spare ``CLK`` at SS (flow; 432.0 ps committed)
     - flow setup, hold at FF
   * - every module's ``BUFx2`` beside its leaf's own buffer (on the net
       that feeds it)
     - not measured
     - +26.9 ps, -6.3 ps (early spares launching into flops on later leaves)
   * - beside the leaf's buffer for modules on leaves nearest to 3, 4 or 5
       modules
     - not measured
     - hold -2.8, -0.3 and -1.6 ps (chain links from early spares at 3
       and 4; at 5 the parent nets took up to 8 modules, which moved the
       parser inputs' hold)
   * - beside the leaf's buffer beyond 3 or 4 modules a leaf
     - 462.4 ps, 445.6 ps (long wires to the parent nets)
     - hold +0.6 ps, +4.4 ps
   * - at most 1 or 2 modules a leaf, or 10 or 20 um of cost for each
       module already on a leaf
     - 440.0 ps at 10 um
     - hold -92.2, -76.4, +2.3 and -15.0 ps (far leaves)

A fifth change, tried while the release run went on and not committed,
gives each leaf nearest to five modules or more one leaf buffer for all of
them: the BUFx4 of the module nearest the leaf's own buffer takes the net
that feeds that buffer and clocks the group's flops, and its BUFx2 drives
the module's ``scan_en``. Three leaves took a hub (``clknet_leaf_25_clk``
and ``clknet_leaf_60_clk`` with five modules, ``clknet_leaf_62_clk`` with
eight). The latest spare ``CLK`` at SS in the flow fell from 432.0 to
421.3 ps (``spare_004_flop_a``, on a leaf of four), but flow hold at FF
fell to +0.5 ps at the chain link from ``spare_010_flop_b`` (on the first
hub) to ``spare_039_flop_a`` (on the third, stitched behind it). With the
stitch order kept to the hubs' edges, that form is the next step.

The skew miss is listed in ``signoff/pending`` (key
``spare-own-checks``).

Equivalence of each spare level's routed netlist with the patched RTL
(``make spare-equiv``) passes at all three levels. The project's own checks
on the spare revision (``make spare-own-checks``) pass 6 of 7, and 11 of
the 12 ``clock_tree`` items:

.. code-block:: text

   PASS  flat_timing: setup func SS  (worst slack +46.2 ps)
   PASS  flat_timing: hold func FF  (worst slack +4.6 ps)
   FAIL  clock_tree: clk skew at SS  (100.2 ps from scan_lockup_8/CLK (315.2) to spare_010_flop_b/CLK (415.3), limit 100 ps)
   PASS  clock_tree: clk skew at TT  (73.1 ps from scan_lockup_8/CLK (233.5) to spare_010_flop_b/CLK (306.6), limit 100 ps)
   PASS  clock_tree: clk skew at FF  (63.6 ps from u_grant_port.grant_data[10]$_SDFF_PP0_/CLK (185.9) to u_sched/u_granted.g_mem[1].u_sram.u_mem/rclk (249.5), limit 100 ps)
   PASS  slvt_share: all levels  (17,673 SLVT of 154,213 cells = 11.5%, limit 32%)
   PASS  utilization: occ_bank utilization  (54.8% = 5,231 / 9,550 um2, target 54% +/- 2 points)
   PASS  utilization: occ_sched utilization  (50.9% = 6,031 / 11,853 um2, target 50% +/- 2 points)
   PASS  keepout: no cell in the keep-out  (none)
   PASS  scan_shift: every scan flop on one chain  (23,149 on the traced chains, 23,149 scan flops in the levels)
   PASS  xprop: grant_valid known after reset  (known from cycle 3 of the 32-cycle reset, 0 at the end)

The chains are 2,382, 2,322, 2,315, 2,482, 3,593, 3,308, 3,304 and 3,443
flops long, 586 more in all than the grade's 22,563, two for each of the
293 modules. The spare tables list 552, 732 and 576 spares; none is used,
and the top's 96 module buffers are marked ``driver``.

The top's scan links and clock taps after release 1.6
-----------------------------------------------------

The release 1.6 run's spare top failed sign-off on two items that the
spares caused. A module took the leaf with the most hold slack near it and
then the nearest flop on that leaf, however far, so some scan links crossed
the top, and some leaves took several long taps:

.. code-block:: text

   fail slew/func/SS : 17 pins over; worst spare_036_flop_a/SI 0.6158 ns (at most 0.32), scan_lockup_26/Q 0.588 ns (at most 0.32)
   fail slew/func/TT : 62.429 ps (at most 60), u_reset.hdr_ready$_SDFF_PP0_/CLK; 12 of 725 pins over

``scan_lockup_26`` at (189, 9) drove ``spare_036_flop_a`` at (290, 192),
stitched in front of ``u_intake.depth[10]`` at (197, 58), and
``clknet_leaf_37_clk`` (a ``BUFx4f``, twelve flops) took four taps of 25,
9, 10 and 92 um. The grade top was then laid out again with the stitching
of 49e2334, and the spare top rebuilt on it with the same flow still had
five pins over at SS (a 220 um link from ``spare_028_flop_b``), its
clock slew 2.2 ps under the limit.

Each module now taps the leaf of the flop that it is stitched in front of,
at the place that adds the least wire, within a link limit and a wire
budget for every leaf (flow notes, *Spare cells of the 900 MHz grade*). A
first form with taps counted at their length passed, with 52.85 ps of
clock slew on the ``BUFx5`` leaf that carried the four modules of the
north strip's west end, and a flat ``clk`` skew at SS of 97.0 ps. With
each tap counted as 10 um at least, those modules split over two leaves.
Grade top of 49e2334, ``--only crossings,electrical,clocks,slack,frozen``
at four threads:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.6 run
     - same flow, new grade top (``so_top_0``)
     - committed (``so_top_4``, e59636a)
   * - slew at SS, pins over 0.32 ns
     - 17 (0.6158 ns)
     - 5 (0.4184 ns)
     - 0
   * - longest spare scan link, tap
     - about 280 um, 105 um
     - 262 um, 111 um
     - 112 um, 111 um
   * - ``clk`` slew at TT (at most 60 ps)
     - 62.429 ps
     - 57.773 ps
     - 45.847 ps
   * - hold at FF, setup at SS
     - +13.4, +58.2 ps
     - +12.6, +85.9 ps
     - +13.3, +85.9 ps
   * - flat ``clk`` skew at SS (own check, at most 100 ps)
     - not recorded
     - 89.5 ps
     - 86.7 ps
   * - crossings, frozen
     - crossings FAIL, frozen PASS
     - PASS, PASS
     - PASS, PASS

Scan shift passes on all eight chains (23,329 flops). The spare plans now
also hold every level to the coverage check's 20 um, which the release 1.6
scheduler missed at 20.3 um (``output1882``): on that layout the plan adds
one module and the largest distance falls to 15.55 um, and on this build
no level needs one (17.1, 14.8 and 17.2 um). The partitions' sign-off, the
spare top's levels check and the other own checks were not run on this
build; the flat skew used the partitions' parasitics only.
