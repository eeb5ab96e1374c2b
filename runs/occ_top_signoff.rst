First sign-off runs of the top
==============================

The top's first whole sign-off (``signoff run signoff/occ_top.toml -j 4
--record``, on the layout built at commit 675b935, 40 minutes) read the routed top with
both partitions inside and their own passing runs. It passed placement,
routing, timing, the clock and electrical checks, power, macros, levels,
LVS and DRC, and failed five groups:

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
(commit 86de0e5), and the second run (after commit 6fe028f, on the
322.16 um die that brings the channels beside the scheduler under 12 um)
passed everything it had reached by its IR step except VSS:

.. list-table::
   :header-rows: 1

   * - item
     - first run
     - second run
   * - structure, equiv, rtl
     - fail
     - pass
   * - crossings
     - fail
     - open (reset bypass, pending)
   * - IR drop, VDD
     - 7.52%
     - under 2.4%
   * - IR drop, VSS
     - 6.34%
     - 2.73% (limit 2.4%)
   * - setup and hold at SS, FF (top's own paths)
     - +79.0 and +14.3 ps
     - +32.6 and +12.6 ps (layout report)

The top's global route leaves an overflow of about 200 tracks on some 180
gcell edges, which the detailed route clears with no violation. A denser
M7 grid was being tried when this record was written, and DRC of the
second run had not finished. Flat timing across the levels and the flat
clock tree are the project's own checks (``make own-checks``).
