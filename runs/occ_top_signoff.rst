First sign-off runs of the top
==============================

The top's first whole sign-off (``signoff run signoff/occ_top.toml -j 4
--record``, on the layout built at commit 675b935, 40 minutes) read the
routed top with both partitions inside and their own passing runs. The flow
rebuilt the layout with the wider mesh while the run went on, so its later
checks (drc, mutants) may have read the new files; every group was run
again on the later layouts. It passed placement, routing, timing, the clock
and electrical checks, power, macros, levels, LVS and DRC, and failed five
groups:

.. code-block:: text

   FAIL  structure  fail latch: 34 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
                    fail unread_input: 39 unread inputs not listed ...: hdr_data[57], ...
   FAIL  crossings  fail unlisted/func: u_reg_port.reg_rdata[29] (reg_clk) to scan_out[7] (clk), ...
                    fail reset/rst_n: rst_n to u_reset.hdr_ready: stage 1 of 2 (u_reset.hdr_ready) must feed one flip-flop ...
   FAIL  equiv      fail macros: 20 of 2437 macro inputs differ from the synthesised netlist: u_sched/scan_in[0], ...
   FAIL  rtl        (the same 20 scan inputs)
   FAIL  ir         fail drop/VDD: 7.5219 % (at most 2.4), 52.7 mV at u_bank3 (264.105, 52.839)
   OPEN  mutants    fail all: 80 % (at least 85), 24 of 30 caught

The lockup latches, the reserved input bits, the two chains that end on
``reg_clk`` flops and the partitions' rewired scan inputs are what the
design intends, so the configuration now lists them with their reasons; a
run of ``equiv``, ``structure`` and ``crossings`` alone then passed the
first two. The reset crossing is a real structure of the netlist: synthesis
builds the test-mode bypass of the ``clk`` reset as an OA222 whose consensus
term keeps a path from ``rst_n`` to the fan-out registers with
``test_mode`` at 0. It stands in ``signoff/pending`` until the bypass is a
gate that synthesis cannot fold.

The drop came from the top's mesh, whose M8 and M9 straps were too far
apart for the 200 mW that the partitions draw through it. Three pairs of
2 um straps every 25 um and M7 straps of twice the width followed
(commit 86de0e5). The second run (commit b33bf14, on the 322.16 um die that
brings the channels beside the scheduler to 12.000 and 11.968 um) passed
structure, equiv and rtl with the configuration's new entries, and VDD, but
not VSS:

.. code-block:: text

   FAIL  ir           fail drop/VSS: 2.7316 % (at most 2.4), 19.1 mV at u_bank3 (264.057, 53.223)

The worst node sat in the middle of bank 3, up to 5 um along one of the
bank's M6 straps from the nearest M7 strap of its net, with the M7 pairs
10.8 um apart. The run was stopped there. With an M7 pair over every M6
pair, 5.4 um apart (commit fdc5387), the third run passed the drop, but the
scan enable's edges at ten intake flops came out slow:

.. code-block:: text

   PASS  ir           (VDD 1.72%, VSS 2.09%)
   FAIL  electrical   fail slew/func/SS: 10 pins over; worst u_intake.bank_valid[1]$_SDFF_PP0_/SE 0.3429 ns (at most 0.32)

Setup repair had driven that branch of the scan enable through an INVx1,
which saw no edge in the flow: scan enable and test mode are held by case
analysis in both modes, so the timer gives their trees no slew, and the
repair left them as they were. A 15% slew margin alone (commit e50d383,
fourth run, stopped after the electrical check) changed nothing, at
0.3398 ns. The stages now repair these trees once more with the shift
mode's holds lifted for the call (commit 5dfa61c), which brings the worst
scan enable edge in the flow's own extraction to 0.217 ns.

The fifth run (commit 5dfa61c) passed every group but the deck:

.. code-block:: text

   FAIL  drc          fail rule/M7.W.2: 116 of 'Max. horizontal width of M7 : 640nm' at (185.60, 100.41) in occ_top, ...

The 1.088 um M7 straps were wider than the kit allows. Two pairs of 0.544 um
straps over every partition M6 pair (2.7 um apart, commit 32309b3) carry the
same current with straps of the first grid's width; the router's own drop
analysis reads 1.34% and 1.36% on them, against 1.33% and 1.32% for the
wide straps.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - failed
     - VDD drop
     - VSS drop
     - setup / hold (ps)
   * - first
     - 675b935
     - structure, crossings, equiv, rtl, ir
     - 7.52%
     - 6.34%
     - +79.0 / +14.3
   * - second (stopped after ir)
     - b33bf14
     - ir
     - 1.96%
     - 2.73%
     - not written
   * - third (stopped after lvs)
     - fdc5387
     - electrical, scan enable at 0.343 ns
     - 1.72%
     - 2.09%
     - not written
   * - fourth (stopped after electrical)
     - e50d383
     - electrical, scan enable at 0.340 ns
     - not reached
     - not reached
     - not written
   * - fifth
     - 5dfa61c
     - drc (M7.W.2)
     - 1.72%
     - 2.09%
     - +70.2 / +11.1
   * - sixth
     - 32309b3
     - none (crossings and mutants open, pending)
     - 1.67%
     - 1.57%
     - +84.3 / +12.4

Every run after the first left the reset crossing open (pending) and the
mutant draw open (pending, the bench's). Setup and hold are sign-off's
worst over both modes and corners, from the runs that wrote their figures.
The top's global route ends with no overflow against the layers' full
capacity; about 200 gcell edges are over the capacity less the 25% that
the flow keeps back, all with free tracks, and the detailed route closes
with no violation. Flat timing across the levels and the flat clock tree
are the project's own checks (``make own-checks``); on the fifth run's
layout they gave setup +31.6 ps and hold +10.9 ps at FF, and a ``clk``
insertion of 417.8 ps with 55.9 ps of skew at SS.

The sixth run (commit 32309b3, ``signoff run signoff/occ_top.toml -j 4
--record``, 31 minutes) ended in ``SIGNOFF OPEN``: 27 groups passed, DRC on
139 of 693 windows among them, and only the two pending items stayed open.
Its figures are in ``runs/signoff.csv``:

.. code-block:: text

   figures: die_area_um2=64947 core_area_um2=64879 cell_area_um2=599.35 wire_length_um=1.3403e+05
            power_mw=202.86 setup_slack_ns=0.084288 hold_slack_ns=0.012449
   SIGNOFF OPEN occ_top (not signed off): 27 passed; open: mutants, crossings

On its layout the own checks gave flat setup +31.6 ps at SS and flat hold
+10.9 ps at FF, and a ``clk`` insertion of 358.5 ps with 47.9 ps of skew at
SS (40.1 ps at TT, 37.3 ps at FF). The channels between the north and south
banks, 12.024 um, remain on the own checks' pending list.
