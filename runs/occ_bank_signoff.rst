First sign-off of the bank
==========================

The first whole sign-off of the routed bank (flow at commit 4f84bef,
``signoff run signoff/occ_bank.toml -j 4``, 24 minutes) passed timing,
routing, LVS, DRC, equivalence and the clock checks, and failed three
groups that the layout can answer and two that it cannot:

.. code-block:: text

   FAIL  ir           fail drop/VDD: 0.68029 % (at most 0.6), 4.76 mV at u_received_mem.u_mem (4.72, 17.52)
                      fail drop/VSS: 0.67257 % (at most 0.6), 4.71 mV at u_received_mem.u_mem (4.72, 17.136)
   FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
   FAIL  mutants      fail all: 70 % (at least 85), 21 of 30 caught
   ERROR record       runs/signoff.csv has no row for occ_bank
   figures: setup_slack_ns=0.053892 hold_slack_ns=0.007001 clock_latency_ns=0.2218 clock_skew_ns=0.0135 utilisation_pct=54.13

IR drop
-------

The drop was worst inside the memories, each of which draws about 8.6 mW
in sign-off's workload (its own Liberty power and the 4 mW that the limits
add). A memory reaches the grid only where an M5 strap crosses its M4
supply stripes. At 5.4 um a strap of each net crossed each 8.36 um wide
memory once, so the current of every stripe came in from one point. We
halved the M5 pitch to 2.7 um and moved the straps' offset to 0.894 um,
which keeps them clear of the memories' pin columns (a strap over a pin
column had touched the via keep-out there). A sign-off run of ``ir`` and
``routing`` alone on the denser grid passed both, and the recorded run
below, with the new offset, read 0.43%.

Port buffers
------------

The chain's last flop drives a scan output together with its functional
loads. Where the port had no buffer before the chains were stitched, the
stitching joined the port straight to that net, and repair later hung
more logic on the nets of the other two scan outputs. The clock tree stage
now gives every output a buffer that drives the port alone, and keeps the
port nets from later repair. The ``electrical`` run on the new layout
passed.

Recorded run
------------

The mutant draw is the bench's concern, and the bench gained scenarios in
the meantime. The bank's layout with both fixes (commit 9c5d5d2, with
``--record``, 23 minutes) passed whole, 28 of 30 mutants caught:

.. code-block:: text

   SIGNOFF PASS occ_bank: 27 passed
   figures: setup_slack_ns=0.050135 hold_slack_ns=0.009667 power_mw=39.554 cell_area_um2=3983.3

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - IR drop, worst net
     - 0.68%
     - 0.43%
   * - scan outputs with no port buffer
     - 2
     - 0
   * - electrical items passed
     - 12 of 13
     - 13 of 13
