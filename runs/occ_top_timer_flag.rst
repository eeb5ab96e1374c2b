Top of the silence-timer revision on the raise flag
===================================================

The revision's top is the pin-move revision's routed top with four new
nets, one from each bank's ``arr_raise`` to the scheduler's
``bank<k>_arr_raise``. ``make timer-top`` builds it into
``build/flow/occ_top_timer``.

A routed database cannot give its masters new pins, since reading the new
LEFs into it stops on the libraries that it already holds. So
``flow/timer_top_start.tcl`` writes the pin-move top as DEF with its global
routes and the partitions' pin list (the DEF is the pin-move revision's
``final.def`` byte for byte), ``flow/timer_top_masters.tcl`` reads it back
on the revised partitions' LEFs, and ``flow/timer_top.tcl`` joins each new
pin to the net that the patched top RTL names (``flow/timer_top_nets.py``
reads it), routes the four nets incrementally and times all four scenes.
It repairs only on a miss and stops if a miss remains. The stage was seen
to stop on an RTL with a connection missing, one with two nets swapped, a
removed partition pin and a hold miss that the repair could not mend.

Each new net runs about 12 um straight across its channel. No repair was
needed.

.. list-table::
   :header-rows: 1

   * - figure
     - pin-move top
     - silence-timer top
   * - cells added, moved, resized, removed
     -
     - 0, 0, 0, 0 (against release 1.0's top: 35 resized, the pin move's)
   * - nets routed again
     -
     - 0, and 4 new
   * - setup at SS, func (router's extraction)
     - +90.1 ps
     - +90.1 ps
   * - hold at FF, func
     - +12.7 ps
     - +12.7 ps
   * - worst setup, hold through the new nets
     -
     - +152.0 ps at SS, +102.9 ps at FF
   * - router, DRC of the whole top
     - 0, 0
     - 0, 0

The top's netlist is proved equal to the patched RTL (``make
timer-top-equiv``), and the pin-move revision's netlist against the same
RTL is not.
