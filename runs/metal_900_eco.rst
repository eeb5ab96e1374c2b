Metal-only ECO of the scheduler
===============================

The T13 fix (*Basella-OCC interface*, *Writing TIMEOUT*; patch
``eco/t13/10-rtl-sched.patch``) is made on the spare revision's routed
scheduler with spare cells and wires alone. It adds one shared 24-bit
down-count, a change detect of the 24-bit ``TIMEOUT`` copy against the
scheduler's input, a stale bit per table entry and a term on each entry's
due and expiring logic. Three attempts of different kinds were made. The
third fits the fabric, is proved equal to the T13 RTL and routes clean on
M1 to M4 with no cell added, moved or resized, but misses setup by
552 ps, so T13 stays open in the layouts.

.. list-table::
   :header-rows: 1

   * - attempt
     - how the fix meets the routed netlist
     - new gates and flops
     - fits the fabric
     - equal to the T13 RTL
     - routed
     - setup / hold (flow's timing)
   * - 1
     - the cone stage copies every changed cone from a synthesis of the
       T13 RTL in the spares' families
     - 1,139 gates, 32 flops
     - no, six times the ``XOR2`` and ``NOR2``
     - no, 3 ends still differ
     - no
     - not timed
   * - 2
     - patch points found by the shape of each entry's gates
     - 251 to 259 gates, 32 flops (by count)
     - yes, by count
     - not reached
     - no
     - not timed
   * - 3
     - cut points found by simulating the routed netlist, the change
       masked at flop D pins
     - 368 gates, 33 flops
     - yes, 401 of 671 free spares
     - yes (equivalence job, before routing)
     - yes, 550 nets on M1 to M4, 0 wiring faults
     - -552.3 ps / +1.9 ps

Count of the fix
----------------

The cone stage (``flow/eco_cones.py``, make rule
``build/flow_900_metal/occ_sched/eco_edits.tcl``) compared a synthesis of the
T13 RTL in the spares' cell families alone (44,446 cells) with the spare
scheduler's routed DEF, at commit ``5f3c585``. It found 100 changed ends:
the 24 bits of the down-count and the 8 stale bits (new), the 8 expiring
bits, and the 60 bits of the due registers (``due_valid``, ``due_slot``,
``due_sender``), which change because every entry's due term does.

.. list-table::
   :header-rows: 1

   * - family
     - attempt 1
     - attempt 2 (by count)
     - attempt 3 (used)
     - in the fabric
   * - ``XOR2``
     - 376
     - 47
     - 47
     - 61
   * - ``NOR2``
     - 380
     - 77
     - 55
     - 61
   * - ``NAND2``
     - 250
     - 32
     - 37
     - 61
   * - ``AOI22`` (also as ``NOR2``)
     - 10
     - 32
     - 56
     - 61
   * - ``OAI22`` (also as ``NAND2``)
     - 38
     - 8
     - 43
     - 61
   * - ``INV``
     - 82
     - 24 to 32
     - 75
     - 122
   * - ``BUF``
     - 3
     - 31
     - 55
     - 122
   * - flops (``SDFH``)
     - 32
     - 32
     - 33
     - 122

Attempts
--------

*Attempt 1, the cone stage's copy.* The copy needs six times the fabric's
``XOR2`` and ``NOR2`` cells, because it rebuilds the due pick of all eight
entries rather than the one term per entry that the fix changes. Its 29
patch points set 68 of the 100 ends right, and 3 still differed after the
edits. It was not routed.

*Attempt 2, patch points by shape* (``flow/metal_patch.py``). Each entry's
timer hit and expiring bit reach the due pick and the expiring flop through
a few named nets, and the script finds them by the gates around the
expiring flop. Only entries 0, 3 and 4 have the shape that it expects.
Entries 1, 2 and 7 wrap the expiring flop's D in one more AND, entry 6
merges hit and expiring in one gate, and entry 5 has no separate hit net
at all, so the script stops there. By count the fix fits, but no edit was
applied.

*Attempt 3, cut points by simulation* (``flow/metal_cut.py``,
``make metal-sched``). We simulate the whole routed netlist on 256 random
states, with the timers biased so that about a third of the lanes hit, and
take each entry's hit net (entry 6 has only the net of expiring | hit)
whose loads reach nothing but that entry's expiring flop and the due
registers. No path from a timer or the copy reaches those registers around
the chosen nets. The fix ORs the stale due term into that net, masks the
eight expiring flops and the three ``due_valid`` flops at their D pins in
the cycle of a change, and builds the change detect, the down-count and
the stale bits from spares. To meet the netlist at so few points, the T13
RTL was restated so that the change masks ``due_valid`` and the expiring
bits rather than each entry's due term, and only valid entries turn stale.
Its pins behave as before (``make t13-check`` passes on it), and the edited
netlist is proved equal to it by ``make metal-equiv-cut`` (mode replace,
registers free).

Attempt 3 went through three layouts, each judged at the routed ECO's own
timing:

.. list-table::
   :header-rows: 1

   * - layout
     - change from the one before
     - spares
     - setup at SS
     - hold at SS / FF
     - worst path
   * - 3a
     - first route
     - 298
     - -2,284.5 ps
     - +6.1 / +3.8 ps
     - the down-count's borrow through 22 spread ``NOR2`` and ``INV``
   * - 3b
     - borrow in groups of four with a prefix over the groups
     - 348
     - -669.8 ps
     - -5.0 / -15.7 ps
     - count to ``change_due`` to each hit and the due pick
   * - 3c
     - ``change_due`` registered from the count's next value (the RTL
       too), a buffer on each input's short path to the count, the hit's
       own buffers passed by
     - 401
     - -552.3 ps
     - +6.1 / +1.9 ps
     - ``cfg_timeout`` through the change detect to the expiring masks

Layout 3c rerouted 550 nets and held the other 38,405 as they were, and the
new wires use M1 to M4 with their vias (VIA12, VIA23 and VIA34), so seven
masks change. ``check_wiring`` found no fault and the router no marker.

.. code-block:: text

   == with the fix, routed
   slow setup   -552.3  hold      6.1
   fast setup    -70.9  hold      1.9

What limits it
--------------

Two kinds of path miss setup, and neither can be mended with the fabric's
cells and wires alone:

- The change detect starts at the ``cfg_timeout`` inputs, whose budget is
  480 ps of the 1,111 ps period. The XOR, a five-level tree and the
  buffers that carry ``timeout_change`` to the eight expiring masks took
  1,073 ps of spread spares and wire (worst at ``entry_expiring[4]``).
- The stale term enters each entry's hit net through an ``AOI22`` and an
  inverter. The hit paths had about 8 ps to spare in the spare revision,
  and the two gates with their wires add up to 320 ps (``due_valid[1]``,
  -479.2 ps).

A fourth form would register the change detect behind a second copy of
``TIMEOUT``, which moves *W* one edge later and needs the model and the
bench's timing of *W* changed with it, and would bring the stale term in
at the expiring flop rather than on the hit net. Neither has been tried.

Sign-off of layout 3c
---------------------

A whole run of ``signoff/occ_sched_900_metal.toml`` with ``--record`` at
commit ``9768d2e`` (``build/signoff_runs/occ_sched_900_metal``, 23 minutes
at 4 threads) ended ``SIGNOFF FAIL``: 25 checks passed, and ``slack``,
``electrical``, ``equiv`` and ``rtl`` failed.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  bench        15 of 15 items passed
   FAIL  slack        setup/func/SS: -0.49642 ns, cfg_timeout[11] to u_table.entry_expiring[4]$_SDFFE_PP0P_/D; 138 of 7940 endpoints miss
   FAIL  electrical   slew/func/SS: 237 pins over; worst spare_050_xor2/A 0.6545 ns (at most 0.32)
   FAIL  equiv        68 of 3800 registers' next states differ from the synthesised netlist
                      25 registers of the synthesised netlist have no partner: change_count[0], ...
   FAIL  rtl          66 of 3800 registers' next states differ from the RTL

``frozen`` kept ``base_layers``, ports, pins, pin order, outline and clock
tree against the spare revision's DEF, so the fix is metal-only as built.
The bench passes on the final netlist (``gatesim``), and hold is met
(+1.4 ps). Setup misses by 496 ps at SS, 207 ps at TT and 41 ps at FF, on
the paths above. The slew misses are spares that drive long wires, since
the fabric's cells are the weakest of each kind. ``equiv`` and ``rtl``
pair registers by name, and the 25 spare flops that hold
``change_count``, ``change_due`` and ``entry_stale`` keep their spare
names, so the due registers behind them are left unproved. The proof of
``make metal-equiv-cut``, with registers free, stands in for them. The
record's figures are in ``runs/signoff.csv`` (setup -0.496 ns, hold
+0.001 ns, 46.2 mW).

The top's metal-only configuration (``signoff/occ_top_900_metal.toml``)
was not run as a layout. Its scheduler misses setup by far, so the top's
flat timing would too, and its function checks were run on the T13 RTL
alone (run record *Mutant runs*, *T13 revision draw*).
