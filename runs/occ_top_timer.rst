Top of the silence-timer revision
=================================

.. note::

   Superseded. This record is release 1.1's top of the silence-timer
   revision, timed against a scheduler that was laid anew. That form was
   withdrawn, because its scheduler missed the ECO rules, and the revision
   is now an ECO of all three levels on the banks' raise flag. Release 1.1's
   commit ``f502bfe`` still builds this form.

The silence-timer revision changes only the scheduler, so its top is the
pin-move revision's routed top with the new scheduler's views, LEF and GDS
in place of the old ones. ``make timer-top`` reads the pin-move revision's
``final.odb`` with the base's bank views and the new scheduler's slow and
fast views, extracts the wires and times both modes at both corners
(``flow/timer_top.tcl``). Repair in place by sizing was to follow only where
the new views miss the stage's setup margin (10 ps) or any hold; the stage
stops with the misses listed otherwise.

Result
------

No path missed, so nothing was repaired and the top's ``final.def`` is the
pin-move revision's byte for byte. The new scheduler's pins carry other
loads (1,921 of its 1,929 pin capacitances changed in the slow view), but
none of them lies on the top's worst paths:

.. code-block:: text

   == pin-move top with the fixed scheduler's views
   func_slow  setup     90.1  hold     40.2
   func_fast  setup    350.8  hold     12.7
   shift_slow setup   4568.0  hold     40.2
   shift_fast setup   4750.8  hold     12.7

These are the stage's own figures, from the router's extraction, and equal
the pin-move revision's final report to 0.1 ps. The GDS merges the new
scheduler's GDS with the base's banks. The change count against release
1.0's top (``make timer-eco-count``) is that of the pin move alone: no cell
added, moved or removed, 35 port buffers resized, the clock tree unchanged.

Checks
------

Sign-off's frozen table of this top (``signoff/occ_top_timer.toml``, start
at the pin-move revision's ``final.def``) cannot be judged, since sign-off
stops when the start equals the final layout. The row
``occ_top_timer:frozen`` in ``signoff/pending`` says so, and the change
count, which compares the DEF's checksum with the pin-move revision's,
stands in. The top's levels check stays open while the scheduler's run is
open (``occ_top_timer:levels``). The project's own checks on this revision
(``make timer-own-checks``, main build) pass but for the scheduler's
utilization: flat setup +49.4 ps at SS and flat hold +10.4 ps at FF, ``clk``
insertion 379.5 ps with 46.2 ps of skew at SS, SLVT 12.3% of 155,178 cells,
and eight scan chains shifted with 23,163 flops (chain 4, which holds the
``reg_clk`` flops, is the longest at 3,655).
