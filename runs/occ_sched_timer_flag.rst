Silence-timer ECO of the scheduler on the raise flag
====================================================

With the banks' raise flag, the scheduler's part of the fix is small in
function, and the question was only how small the ECO on release 1.0's
routed scheduler could be made. ``make timer-sched`` builds it into
``build/flow/occ_sched_timer`` by the same stages as the bank's ECO (run
record *Silence-timer ECO of the bank*).

First form: revoked entries kept
--------------------------------

The scheduler patch first carried release 1.1's rules on the flag: a
revoked sender's messages stayed in the table as revoked entries, eight
new registers, with their own rules for lifts and table positions. After
synthesis it had 28,945 cells against 28,658, but the cone stage found
1,283 register ends whose logic changed: 512 bits of the revoked set (the
lift now gates their clear), 276 timer and due ends (the flag gates the
restart), 264 entry fields (the new position rule) and 120 ends of the
slots' candidacy. Synthesis folds those controls into the per-bit logic, so
no routed net carries the old function where the new one would go. Three
ways of finding the cut all stayed far above the 714 cells that 2% allows:

.. list-table::
   :header-rows: 1

   * - method
     - ends set right by patch points
     - gates copied
     - ends wrong after the edits
   * - net patch points, then cone copies (release 1.1's stage)
     - 222 of 1,283
     - 4,478
     - 0
   * - each routed net tried at 0 and 1 for the function its fanout needs
     - 1,251 of 1,283
     - 1,877
     - 73 on a second seed
   * - load-pin patch points with AND and OR resubstitution
     - 1,275 of 1,283
     - 1,974 to 2,507
     - 102 to 147

Second form: arrivals gated at the inputs
-----------------------------------------

With the flag, the lift itself can require a raising header, so resends can
no longer lift a sender and the revoked entries are not needed for review
row T1's case. The scheduler now ANDs each bank's ``arr_valid`` with its
``arr_raise`` where the four arrival events are merged, and everything
behind that is the base's (*Basella-OCC specification*, section
*Silence-timer revision*). What the revoked entries also covered is listed
as review row T16.

The cone search alone still asked for 380 patch points and about 1,800
copied gates for this form, because the gated valid feeds logic all over
the table. The change names its own cut, so the cone stage takes it as
given (``--gate``): every load behind each ``bank<k>_arr_valid`` input
buffer moves to a new AND2x4 that also reads the buffered new pin. After
those four gates the simulation finds no changed end, and the edited design
matches the new netlist on a second set of patterns.

Two faults of the router stage showed on the way and were fixed:

- The new cells sit in former fill under base wires that run straight
  across their pins on M2 and M3, and the router left those nets unrouted
  (16 opens, all on the edited nets). The stage now routes the base nets
  whose wires cross a new cell's pins again, 41 here, when the first calls
  leave faults.
- The constraints were read before the new pins existed, so their input
  budgets were missing in the ECO's own timing, which read +6.5 ps while a
  fresh session read -22.5 ps. The stage now reads the constraints again
  after placing the pins. The repair then sized one input buffer to
  BUFx6f.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - silence-timer revision
   * - cells (taps and fill aside)
     - 35,741
     - 35,749: 8 added (4 AND2x4, 4 input buffers), none moved or removed,
       36 resized (sizes and thresholds of the final stage); 714 allowed
   * - clock tree
     - 156 cells, 157 nets
     - unchanged, no clock net routed again
   * - scan chains (flops)
     - 933, 933, 933, 934
     - unchanged
   * - setup at SS, flow
     - +7.0 ps
     - -28.0 ps with the gates placed, -4.1 ps after sizing the new cells,
       +6.8 ps routed
   * - hold at FF, flow
     - +11.9 ps
     - +11.6 ps
   * - router
     - 0 violations
     - 0 violations, 0 wiring faults, 1,112 signal nets routed again
   * - utilization
     - 49.7%
     - 49.7%

The new pins stand beside the arrival pins of their banks, each facing its
bank's ``arr_raise`` across the channel (``bank0_arr_raise`` and
``bank2_arr_raise`` on the west edge, ``bank1_arr_raise`` and
``bank3_arr_raise`` on the east edge, M4). ``make timer-eco-count`` passes
the scheduler, and the netlist is proved equal to the patched RTL.
