Silence-timer ECO of the bank
=============================

The silence-timer revision adds the raise flag to each bank (*Basella-OCC
specification*, section *Silence-timer revision*). ``make timer-bank``
lays it into release 1.0's routed bank, which the pin-move revision keeps,
and writes the result to ``build/flow/occ_bank_timer``. Synthesis reads the
patched copy of the RTL, ``flow/eco_cones.py`` compares the new netlist with
the routed design on random patterns and writes the edits, and
``flow/eco_sched.tcl`` applies them in the router and routes incrementally.

Only three ends change: the two new registers (``s3_raise`` and
``arr_raise``) and the new output ``arr_raise``. No routed net carries the
compare that keeps the received bytes or the full-message test on its own,
since synthesis folded both into the update of the received bytes, so the
flag's cone is copied (43 gates) and reads only nets that the base already
has. Both flops are scan flops on existing leaves of the main clock
(``clknet_leaf_58_clk`` and ``clknet_leaf_67_clk``) and join chain 0 behind
a flop of the same leaf. The new pin stands on the east edge, which faces
the scheduler, on M4 between ``cls_valid`` and ``arr_end[0]``, and every old
pin keeps its shape and place.

The first route moved the wires of nine clock nets, ``clk`` among them, to
make room, and neither ``dont_touch`` nor the router's net order kept them.
The router stage now lends each clock net that the edits leave alone its own
shapes as fixed special wires and gives the wires back after the route. The
second route left every clock wire as it was.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - silence-timer revision
   * - cells (taps and fill aside)
     - 27,279
     - 27,325: 46 added (2 flops, 43 gates, 1 port buffer), none moved,
       resized or removed; 545 allowed
   * - clock tree
     - 201 cells, 202 nets
     - unchanged; 2 flops on existing leaves, no other clock net routed again
   * - scan chains (flops)
     - 1,139, 1,138, 1,138, 1,138
     - 1,141, 1,138, 1,138, 1,138
   * - setup at SS, flow
     - +22.4 ps
     - -7.3 ps with the edits placed, +1.4 ps after sizing the new cells,
       +24.7 ps routed
   * - hold at FF, flow
     - +10.8 ps
     - +11.4 ps routed
   * - router
     - 0 violations
     - 0 violations, 0 wiring faults, 824 signal nets routed again
   * - utilization
     - 54.0%
     - 54.0%

``make timer-eco-count`` reads the DEFs and passes the bank: 46 added and
moved against 545, the tree unchanged and the pins in their order. On copies
of the ECO's DEF it fails at 546 added cells and on two old pins swapped,
and it failed on the first route's nine moved clock nets. The edited netlist
is proved equal to the patched RTL (``make timer-equiv``), and release
1.0's netlist against the patched RTL is rejected.

A scratch sign-off of the layout (``--only frozen,equiv,slack,electrical``)
gave +34.7 ps of setup at SS and +10.4 ps of hold at FF. A whole sign-off
(commit ``d4c59bf``'s configuration) passed every group but ``frozen``,
which the configuration then took the flag's flops and pin into, and
``record``, which has no row for this level until a run with
``--record``. Its own ``frozen`` run then passed.
