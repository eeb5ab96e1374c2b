Basella-OCC constraints
=======================

Basella-OCC runs on two clocks. ``clk`` (1200 ps) carries all the datapath
and reaches every register in the banks and the scheduler. ``reg_clk``
(4000 ps) runs only the ``reg_clk`` side of the register port in the top's
south strip, and the two meet only through the register port's handshake.
Each level has one SDC for each timing mode, in ps and fF as the ASAP7
libraries give them.

.. list-table::
   :header-rows: 1

   * - level
     - functional mode
     - scan shift mode
   * - ``occ_top``
     - ``constraints/occ_top.func.sdc``
     - ``constraints/occ_top.shift.sdc``
   * - ``occ_bank``
     - ``constraints/occ_bank.func.sdc``
     - ``constraints/occ_bank.shift.sdc``
   * - ``occ_sched``
     - ``constraints/occ_sched.func.sdc``
     - ``constraints/occ_sched.shift.sdc``

Synthesis and layout read the functional SDC of their level. Sign-off reads
both modes at every corner.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``reg_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 1200 ps
     - 4000 ps
     - 0
     - 0
   * - ``shift``
     - 10000 ps
     - 10000 ps
     - 1
     - 1

Both modes use 36 ps of setup and 8 ps of hold uncertainty on every clock.
On-chip variation is a derate of 5% early and late on all cell and net
delays. The memory (``fakeregfile_128x64``) has only a typical view, so its
delays take 10% each way, and we also raise its setup and hold times by 10%
because the typical view understates them at the slow corner. The partitions
have only ``clk`` and ``scan_en``, since all their ports are in the ``clk``
domain.

In shift mode the tester drives one scan clock into both clock ports. We time
``clk`` and ``reg_clk`` together there, because chains that change clock pass
a lockup latch whose hold check only means something when both trees are
timed as one clock. The functional crossings of the register port are then
timed as ordinary 10 ns paths, hold included. Their hold is met only if the
``reg_clk`` tree reaches its registers within a few tens of ps of the ``clk``
tree at the top, so the top's clock tree should balance the two, or the flow
must repair hold in shift mode as well. The clock gates' test enable is held
high in shift, and OpenSTA passes no edge through such a gate, so the flow's
own reports leave the gated registers untimed in that mode while sign-off
times them.

Top-level ports
---------------

Port delays count from the mean clock arrival at the top's own registers
(``at_mean_arrival`` of the sign-off helper), so they stay right once the tree
is built. Every input has a ``BUFx2_ASAP7_75t_R`` driver, the clock ports
included, and every output drives 5 fF. Every ``-min`` delay is 0.

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - clock
     - func
     - shift
   * - parser intake, west
     - ``hdr_valid``, ``hdr_data``
     - ``hdr_ready``
     - ``clk``
     - 480 ps
     - 3000 ps
   * - grant credit link, north
     - ``grant_credit``
     - ``grant_valid``, ``grant_data``
     - ``clk``
     - 480 ps
     - 3000 ps
   * - host queue manager, south
     - ``hqm_valid``, ``hqm_data``
     - ``hqm_ready``
     - ``clk``
     - 540 ps
     - 3000 ps
   * - register port, south
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 1800 ps
     - 3000 ps
   * - scan, south
     - ``scan_in``
     - ``scan_out``
     - ``clk``
     - cut
     - 3000 ps
   * - resets, south
     - ``rst_n``, ``reg_rst_n``
     -
     - none in func, own clock in shift
     - at most 1200 ps
     - 3000 ps

In shift mode ``rst_n`` counts from ``clk`` and ``reg_rst_n`` from
``reg_clk``. With ``test_mode`` high the synchronizers are bypassed and the
tester moves the resets with the scan clock, so they become ordinary inputs.

Exceptions
----------

Every exception in the SDCs carries a comment with its reason. The table
collects them.

.. list-table::
   :header-rows: 1

   * - exception
     - level and mode
     - reason
   * - ``scan_en`` and ``test_mode`` at 0
     - top, func
     - Both are tied low in functional use. The partitions hold their own
       ``scan_en`` at 0 in the same way.
   * - ``scan_en`` and ``test_mode`` at 1
     - top, shift
     - The tester holds both high for the whole shift, so every flop takes
       its scan input, every clock gate is open and both reset synchronizers
       are bypassed. The partitions hold ``scan_en`` at 1.
   * - ``u_sched/grant_data[63:43]`` at 0
     - top, both modes
     - The scheduler ties the reserved grant bits low, so its timing view
       has no arc to them, and the grant port's registers behind them would
       otherwise be left without an arrival. The scheduler's sign-off lists
       the same bits as constant outputs.
   * - false paths from ``scan_in`` and to ``scan_out``
     - top, func
     - With ``scan_en`` low the scan pins carry nothing. They get a ``clk``
       delay so that no port is without a clock, and the shift mode times
       them.
   * - ``set_max_delay 1200 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_n`` and ``reg_rst_n``
     - top, func
     - Both resets are asserted asynchronously and pass a two-flop
       ``occ_sync``. The bound keeps the wire to the first stage within one
       ``clk`` period. Hold has no meaning for an asynchronous pin.
   * - ``set_max_delay 1200 -ignore_clock_latency`` and
       ``set_false_path -hold``, ``clk`` to ``reg_clk`` and back
     - top, func
     - Every path between the clocks belongs to the register port. See
       below.

We never use clock groups or full false paths between the clocks, because
those would leave the crossings without any bound.

Register port crossings
~~~~~~~~~~~~~~~~~~~~~~~

The ``reg_clk`` side loads the held access (``access_write``,
``access_addr``, ``access_wdata``) and raises ``request`` at the same edge.
The request reaches ``clk`` through ``u_reg_file.u_request_sync``, and the
register file reads the held access only in the cycle after the synchronized
request is seen, so at least two ``clk`` edges (2400 ps) pass between the
launch and the first use. The bound of 1200 ps on every crossing path
therefore leaves a whole ``clk`` period for the synchronizer's first stage to
settle. In the other direction the acknowledge passes two ``reg_clk`` edges
(8000 ps) before ``reg_rdata`` loads the held read data, so the same bound is
far inside what is needed. The 1200 ps is also the longest bound that the
specification allows (``max_delay_ns``), and the south strip meets it easily.
Hold is not checked across because a synchronizer takes any arrival and the
held bits do not change while they are read.

Sign-off checks each crossing against a listed scheme. The entries name the
top's registers as the RTL has them, so a renamed register must be renamed
in the top's sign-off configuration too.

.. list-table::
   :header-rows: 1

   * - source
     - destination
     - scheme
   * - ``rst_n``, ``reg_rst_n``
     - ``u_reset.u_rst_sync``, ``u_reset.u_reg_rst_sync``
     - reset, in func only
   * - ``u_reg_port.request``
     - ``u_reg_file.u_request_sync``
     - synchronizer
   * - ``u_reg_port.access_write``, ``access_addr``, ``access_wdata``
     - register file
     - qualified by the synchronized request
   * - ``u_reg_file.acknowledge``
     - ``u_reg_port.u_acknowledge_sync``
     - synchronizer
   * - ``u_reset.rst_top``
     - ``u_reg_port.u_clk_reset_sync``
     - synchronizer
   * - ``u_reg_file.read_data``
     - ``u_reg_port.reg_rdata``
     - qualified by the synchronized acknowledge
   * - ``test_mode``, ``scan_en``
     - both domains
     - static

The reset entry applies in func only, since ``test_mode`` bypasses the
synchronizers in test. Sign-off does not search a mode in which every scan
flop shifts, so the shift mode needs no entries of its own. Synthesis must
keep ``u_reset.rst_top`` apart from the other fan-out registers of the reset,
which hold the same value.

Partition budgets
-----------------

Every partition output leaves a register, and every partition input is
registered at the next edge, with at most some logic in front. So each link
between two levels is one ``clk`` cycle shared by three parties: the sending
level, the wire between them and the receiving level. We split it as
follows, all figures counted from the mean clock arrival of each level.

.. list-table::
   :header-rows: 1

   * - share
     - figure
     - what it covers
   * - sender, *S*
     - 200 ps
     - clock to output of the port register and its output buffer into
       5 fF (about 140 ps at the slow corner with the derate), a register
       up to 30 ps after its level's mean, and the wire to the pin
   * - near link, *L*
     - 60 ps
     - one channel of at most 12 um, crossed at right angles, with pin
       escape and one buffer of the top
   * - far link, *L*
     - 220 ps
     - up to about 400 um of buffered wire on M5 to M7, for signals that run
       along the strips (from the intake in the north-west corner to the
       east banks, or the scheduler's shared outputs to the banks on its
       other side); an estimate until the first routed top
   * - skew, *K*
     - 60 ps
     - the difference between two levels' mean arrivals that the top's tree
       leaves, which is the flat skew budget of 100 ps less the 40 ps kept
       for variation and view error

A partition's output delay is what the cycle leaves after its own share,
*T* - *U* - *S* = 1200 - 36 - 200 = 964 ps. A partition's input delay is
what the other two parties take, *S* + *L* + *K*, which is 320 ps on a near
link and 480 ps on a far one. The receiver keeps *T* - *U* minus that, and
the three shares add up to exactly *T* - *U* on every link, so the flat path
meets timing when each level meets its own budget.

Take the heads as an example. A head bit leaves the bank's head register and
must reach the scheduler's pin within 200 ps of the bank's mean arrival. It
crosses the 12 um channel in at most 60 ps and may meet a scheduler whose
clock is 60 ps earlier, so the scheduler sees it 320 ps into its cycle. The
slots then have 1200 - 36 - 320 = 844 ps to rank the 16 heads and register
each slot's position and limit.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - link
     - input delay
     - inside
   * - ``occ_sched``
     - ``bank<k>_head_*``, ``bank<k>_arr_*``, ``bank<k>_cls_*``
     - near, from the banks
     - 320 ps
     - 844 ps
   * - ``occ_sched``
     - ``degree``, ``in_*``, ``credit_in``, ``sr_req``, ``sr_sel``,
       ``sr_sender``, ``cfg_*``, ``scan_in``
     - far, from the top
     - 480 ps
     - 684 ps
   * - ``occ_bank``
     - ``hdr_*``, ``hqm_*``, ``cfg_window``, ``scan_in``
     - far, from the top
     - 480 ps
     - 684 ps
   * - ``occ_bank``
     - ``gu_*``, ``rv_*``, ``lift_*``
     - far, from the scheduler's north end
     - 480 ps
     - 684 ps
   * - both
     - ``rst``
     - near, from the top's reset register
     - 320 ps
     - 844 ps
   * - both
     - every output
     - sender
     - 964 ps (output)
     - 200 ps

The scheduler's outputs to the banks (``gu_*``, ``rv_*``, ``lift_*``) are
one pin each and serve all four banks, so they count as far links even for
the banks beside them. The top's own registers that feed a partition have
the sender's 200 ps like any other, which they need only for clock to output
and one buffer.

``rst`` is the synchronous reset from the top's fan-out register, which sits
beside the partition's pin edge. It is an ordinary one-cycle input, not an
exception, because every register of the partition must see its release at
the same edge. The near budget leaves 844 ps for the buffer tree that takes it
to every register.

``cfg_window``, ``cfg_timeout`` and ``cfg_grant_en`` come from the top's
configuration registers on ``clk``. *Basella-OCC interface* (section
*Register port*) asks that they be written while no traffic flows, but
nothing stops a write in mid-traffic, and a
multicycle path would let a register capture a mixture of the old and new
value. So they are timed as ordinary far inputs. A partition should
register them before any long logic, which costs nothing because a new
configuration only has to take effect a few cycles after its write. In the
scheduler ``cfg_window`` goes straight into the limit of every slot in the
load cycle, where it arrives 160 ps after the heads, and the first placed
scheduler misses by 82 ps on exactly that path.

All partition ports are timed in shift mode too, at 3000 ps each way, and the
scan pins are also timed in func at the far budget. They are joined port to
port at the top, and only a view written with their paths gives the top
something to time them against.

Every ``-min`` delay is 0, so a partition fixes hold as if the outside path
could be as short as nothing. The top's flat timing then judges the real
paths, where the partitions also keep their own 6 ps of hold margin.

Partition drivers and loads follow the top: a ``BUFx2_ASAP7_75t_R`` on every
input and 5 fF on every output.

900 MHz grade
-------------

The 900 MHz grade times ``clk`` at 1111 ps in ``func`` and keeps everything
else: ``reg_clk`` at 4000 ps with its 1800 ps port budgets, the shift mode
at 10000 ps with 3000 ps on every port, the uncertainties and the derates.
Its SDCs are ``constraints/occ_bank_900.func.sdc``,
``occ_sched_900.func.sdc`` and ``occ_top_900.func.sdc``; the shift SDCs are
the 833 MHz ones.

The top's neighbours keep their share of the period, each rounded up to the
next ps:

.. list-table::
   :header-rows: 1

   * - ports
     - share
     - 833 MHz pin-move revision
     - 900 MHz grade
   * - ``hdr_valid``, ``hdr_data`` in
     - 48%
     - 576 ps
     - 534 ps
   * - ``hdr_ready`` out
     - 40%
     - 480 ps
     - 445 ps
   * - ``grant_valid``, ``grant_data`` out
     - 50%
     - 600 ps
     - 556 ps
   * - ``grant_credit`` in
     - 40%
     - 480 ps
     - 445 ps
   * - ``hqm_*`` in and out
     - 45%
     - 540 ps
     - 500 ps

The partition budgets keep the sender's 200 ps, the links' 60 and 220 ps
and the skew's 60 ps, which are delays of the layout and do not shrink with
the period, so only the receiver's share does. A partition's output delay
is 1111 - 36 - 200 = 875 ps, its near inputs keep 320 ps and its far inputs
480 ps, which leaves 755 ps inside after a near link (the slots after the
heads) and 595 ps after a far one. The bounds on the resets and on the
register port's crossings fall to one ``clk`` period, 1111 ps, which is the
grade's ``max_delay_ns``. The register file reads the held access two
``clk`` edges after launch at the earliest (2222 ps), so the bound still
leaves a whole period for the synchronizer's first stage.

Timing views
------------

The top times the partitions through Liberty views written from their
routed layouts. ``write_timing_model`` adds the clock port's driving cell
to every arc, so each partition SDC leaves out the driver on ``clk`` when
the environment variable ``OCC_TIMING_VIEWS`` is set to 1. Each view must be
written in a session with one corner loaded. The top's sign-off configuration
expects ``build/flow/NAME/NAME.lef`` and ``build/flow/NAME/NAME_slow.lib``,
``NAME_typical.lib`` and ``NAME_fast.lib`` for ``occ_bank`` and
``occ_sched``.

Supply bumps
------------

The NIC's bump map is not given yet, so the top's sign-off configuration
assumes one for the static IR-drop run. Bumps of each rail are 50 um apart,
VDD and VSS alternate every 25 um along a row, and the rows at y = 22, 72,
122 and 172 um turn the pattern over, which gives 22 bumps of each rail on the
310 x 194 um die. The die of the revocation records (373.96 x 233.725 um)
adds a row at y = 216 um and columns up to x = 358.6 um, 35 bumps of each
rail. Each bump is a pad-sized area fed at three points 6 um
apart on the centre line of the M9 strap of its own net. The top grid lays
those straps 2 um wide, three pairs every 25 um, VSS centred 5 um and VDD 8.6 um from
the west edge, so the points must move with the grid if its pitch or offset
changes. All 132 points lie on a strap of their own net in the first placed
top. Its die (353.6 x 221 um) is still larger than planned, and the part
of it beyond 310 x 194 um has no bumps yet.

What has been checked
---------------------

All three sign-off configurations pass ``signoff validate``. Each SDC was
read in OpenSTA on port-accurate stand-ins of the three levels, in both
modes, with no warning or unmatched name, and with ``OCC_TIMING_VIEWS=1``
the partition SDCs leave out exactly the clock driver.

The sign-off early run (lock, sdc, constrained and exceptions in both modes
at every corner) passes on the synthesized netlists of all three levels.
The project's design files did not exist yet, so these runs used stand-in
design files with the clocks and resets given above. On the top it passed
once more with the partitions' placed views standing in for the routed ones,
which times the paths into and out of the partitions. That run reads the one
placed view at every corner, so the derate check took the partitions for
typical-only views and failed, which the three views of each routed
partition will settle. The crossing entries follow the top RTL and are
checked only by a full sign-off run on the routed top.
