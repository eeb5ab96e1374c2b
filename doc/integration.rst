Basella-OCC integration notes
=============================

Basella-OCC is one hard macro, ``occ_top``, that the NIC places once for
each of its two ports. Inside it sit four message banks and one grant
scheduler as hardened partitions, 20 memories and about 5,000 cells of the
top's own in the strips and channels between them. We deliver three
revisions of the same macro. The base revision ships first, and the pin-move
revision follows with the next stepping. The pin-move revision moves the
grant bus from the north edge to the east edge and changes two port budgets.
The outline, the clock tree, the partitions and all other pins are the same
in both. The silence-timer revision is the stepping after the pin-move
revision, with the fix for a stalled sender that keeps resending
(interface document, section *Silence-timer revision*). The pin-move
revision ships without that fix, because the next stepping leaves the
message banks untouched, and so does the base. The silence-timer
revision's pins, budgets and outline are the pin-move revision's, and all
three levels are ECOs of the pin-move revision's routed layout: each bank
gains one output pin and two flops, the scheduler four input pins and
nine cells, and the top four nets across the channels. Its partitions'
netlists, views and GDS are therefore its own, and one bank master serves
all four bank instances as before.

The silence-timer revision also comes in a 900 MHz grade, laid out again
from synthesis for ``clk`` at 1.111 ns with the same RTL, function, pins,
pin order and outline, so that the NIC can take either grade in the same
place. The grade's partitions and top are its own layouts (their cells,
trees and routing differ), and its port budgets are the same shares of the
shorter period. The table lists what each deliverable carries.

.. list-table::
   :header-rows: 1

   * - revision
     - ``clk``
     - grant pins
     - silence-timer fix
     - layout
   * - base
     - 1.200 ns (833 MHz)
     - north edge
     - no
     - from synthesis
   * - pin-move (next stepping)
     - 1.200 ns
     - east edge
     - no
     - ECO of the base's routed top
   * - silence-timer (the stepping after)
     - 1.200 ns
     - east edge
     - yes
     - ECO of the pin-move revision at all three levels
   * - silence-timer, 900 MHz grade
     - 1.111 ns (900 MHz)
     - east edge, the pin-move revision's pins
     - yes
     - from synthesis at all three levels, with a hold ECO at the top
   * - spare revision of the 900 MHz grade
     - 1.111 ns
     - as the grade
     - yes
     - the grade's routed levels with a fabric of spare cells in their fill

.. image:: images/occ_top_routed.png

In the picture the die and the partitions' outlines are grey, the standard
cells of all levels blue, the memories green, the top's own signal wires on
M5 to M7 brown and the process monitor's keep-out red. Every figure that a
layout run measured stands in the table under `Figures`_, together with the
run that made it. The pins, words and registers are specified in the
interface document (*Basella-OCC interface*), and the design in the
specification (*Basella-OCC specification*).

Outline and pins
----------------

The die is a rectangle of 373.96 x 233.725 um (1.60 to 1), with its long
edges north and south and its origin in the south-west corner. The
scheduler stands in the middle column with two banks on each side, bank 0
over bank 2 in the west and bank 1 over bank 3 in the east. A 26.0625 um
strip along the north edge and another along the south edge hold the top's
port logic, and 12 um channels separate the partitions.

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - origin (um)
     - orientation
   * - ``u_bank0``
     - ``occ_bank``
     - 0.48, 122.832
     - N
   * - ``u_bank2``
     - ``occ_bank``
     - 0.48, 26.104
     - FS
   * - ``u_sched``
     - ``occ_sched``
     - 127.68, 26.016
     - N
   * - ``u_bank1``
     - ``occ_bank``
     - 258.24, 122.832
     - FN
   * - ``u_bank3``
     - ``occ_bank``
     - 258.24, 26.104
     - S

Each group of pins lies on one edge, within one span of it. The north and
south spans are named by the column that they face. Pins on the north and
south edges use the vertical layers M5 and M7, and pins on the west and east
edges the horizontal layers M4 and M6, alternating within a bus. One um is
kept free at each end of a span. ``clk`` is placed in the middle of its span,
under the centre of the die, so that the block's clock tree starts there.

.. list-table::
   :header-rows: 1

   * - ports
     - base revision
     - pin-move revision
   * - ``hdr_valid``, ``hdr_ready``, ``hdr_data``
     - west edge, north strip
     - west edge, north strip
   * - ``grant_valid``, ``grant_data``, ``grant_credit``
     - north edge, over the scheduler
     - east edge, north strip
   * - ``hqm_*``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - south edge, under the scheduler
     - south edge, under the scheduler
   * - ``reg_*`` (``reg_clk`` and ``reg_rst_n`` included)
     - south edge, under the east banks
     - south edge, under the east banks

In the pin-move revision the grant pins keep their order. They are folded
round the north-east corner, so the pin that was nearest the corner on the
north edge (``grant_credit``) is nearest it on the east edge, and no two
wires of the bus cross on their way to the transmit scheduler. Every other
pin stays exactly where it was. The order, layer and coordinates of every
pin are in the two pin order tables, one for each revision, which are
generated from the routed layouts and kept beside this document.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk``
     - 1.200 ns (833 MHz); 1.111 ns (900 MHz) in the 900 MHz grade
     - the NIC's main clock
   * - ``reg_clk``
     - 4.000 ns (250 MHz)
     - the register port's clock, asynchronous to ``clk``
   * - scan clock
     - 10.0 ns (100 MHz)
     - the tester, into both clock ports at once

The block has its own clock tree from each clock pin. Its insertion delay,
as the NIC sees it at the pin, is in the Liberty views as the minimum and
maximum clock tree path, and in the figures table. The requirement bounds
the insertion at 595 ps and the skew within the block at 100 ps. Every
input of the block is timed with a ``BUFx2_ASAP7_75t_R`` driver, so the NIC
should drive each clock pin at least that strongly. The views leave that
driver out of the clock pins (see `Hand-off views`_), so the NIC's own
clock tree delay adds to theirs.

In functional use ``scan_en`` and ``test_mode`` must be tied low.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a
two-flop synchronizer inside, so the NIC may assert and release them at any
time, in any order, and with any overlap, as long as each stays low for its
least length (*Basella-OCC interface*, section *Resets*). That of ``rst_n``
is given in cycles of both clocks, so a slow ``reg_clk`` lengthens it.
Within the block the wire from each reset pin to its first synchronizer stage
is held to 1.2 ns, and to 1.111 ns in the 900 MHz grade.

``rst_n`` resets both ends of the credit link, so the NIC must reset the
transmit scheduler with it. The register port cannot see the ready signals,
and an access made during a ``clk`` reset or just after it ends with the
error response. A driver that configures the block after a ``clk`` reset
should therefore repeat an access that ends that way. A ``reg_rst_n`` alone
drops ``reg_ack`` and abandons the access under way, and the ``clk`` domain
keeps running with its configuration. The exact cycles and the rules for
the credit link are in the same section of the interface document.

Port timing
-----------

The budgets below are the input and output delays of the SDCs. They count
from the mean clock arrival at the block's own registers, and every
``-min`` delay is 0. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and
every output drives 5 fF. Every output comes straight from a register.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func, base
     - func, pin-move
     - func, 900 MHz grade
     - shift
   * - ``hdr_valid``, ``hdr_data`` (in)
     - ``clk``
     - 480 ps
     - 576 ps
     - 534 ps
     - 3000 ps
   * - ``hdr_ready`` (out)
     - ``clk``
     - 480 ps
     - 480 ps
     - 445 ps
     - 3000 ps
   * - ``grant_valid``, ``grant_data`` (out)
     - ``clk``
     - 480 ps
     - 600 ps
     - 556 ps
     - 3000 ps
   * - ``grant_credit`` (in)
     - ``clk``
     - 480 ps
     - 480 ps
     - 445 ps
     - 3000 ps
   * - ``hqm_valid``, ``hqm_data`` (in), ``hqm_ready`` (out)
     - ``clk``
     - 540 ps
     - 540 ps
     - 500 ps
     - 3000 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` (in),
       ``reg_ack``, ``reg_rdata`` (out)
     - ``reg_clk``
     - 1800 ps
     - 1800 ps
     - 1800 ps
     - 3000 ps
   * - ``scan_in`` (in), ``scan_out`` (out)
     - ``clk``
     - not timed
     - not timed
     - not timed
     - 3000 ps
   * - ``rst_n``, ``reg_rst_n`` (in)
     - none in func
     - at most 1200 ps to the synchronizer
     - at most 1200 ps to the synchronizer
     - at most 1111 ps to the synchronizer
     - 3000 ps, each from its own clock

Take the grant bus of the pin-move revision as an example. The NIC gives it
600 ps of the 1200 ps cycle, so the block must have ``grant_valid`` and
``grant_data`` at the east pins within 1200 - 600 - 36 = 564 ps of its
registers' mean clock arrival, the 36 ps being the setup uncertainty. The
NIC's own timing should rather use the Liberty views, which give the same
paths as arcs from the clock pin and so include the block's clock tree.

The hand-off SDCs are plain SDC, one for each mode and corner, so the mean
clock arrival is written into them as numbers. The routed tree gives a
different arrival at each corner, and the derates give each register an
early and a late arrival. The budgets count from the register nearest the
mean, exactly as in sign-off. A port's ``-max`` delay takes that register's
late arrival and its ``-min`` delay the early one, which is how sign-off's
timer reads a budget against a register: an input's delays are the budget
plus the arrival, an output's the budget minus it. In the base revision at
SS, for example, the mean arrival of ``clk`` is 354.3 ps, and the register
nearest it sees ``clk`` at 329.5 ps early and 379.1 ps late. ``hdr_data``
then gets 480 + 379.1 = 859.1 ps as its ``-max`` delay and 329.5 ps as its
``-min`` delay, and ``grant_data`` gets 480 - 379.1 = 100.9 ps and
-329.5 ps. The head of each SDC gives the mean arrival of both clocks and
the two arrivals of the register used.

Counted from the late arrival, an output's ``-max`` budget gives the output
the same credit that sign-off gives it for the clock path that its register
shares with the reference register, although the NIC's capturing register
shares none of the block's tree. Up to release 1.2 the hand-off SDC took the
early arrival there and was stricter than sign-off at the outputs, by 21 to
44 ps at SS. In the 900 MHz grade the worst typical path is an output
(``grant_valid``), and that rule read it 27.7 ps under sign-off, so the
SDCs now follow sign-off's reading and every revision's hand-off gives
sign-off's worst slacks back (see `Hand-off views`_). The NIC's own timing
should use the Liberty views, which carry the block's tree as arcs.

The functional mode holds ``scan_en`` and ``test_mode`` at 0. The shift mode
holds both at 1, runs both clock ports on the one scan clock and times every
port at 3000 ps. ``clk`` and ``reg_clk`` meet only through the register
port's synchronizers, so the NIC needs no timing between them.

Register port
-------------

The register port is a four-phase handshake in ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable and
holds all four until it sees ``reg_ack`` high. The block raises ``reg_ack``
with ``reg_rdata`` valid. The host then drops ``reg_req``, the block drops
``reg_ack``, and the host may raise the next request once ``reg_ack`` is
low. The port takes one access at a time, and ``reg_rdata[31]`` is the
error flag. A read of sender state can be held off for as long as headers
from distinct senders arrive in every cycle. Configuration registers are
meant to be written while no traffic flows, and a write acts before its
acknowledge. The registers, the length of an access and the edges at which
it reads and writes are in the interface document (*Basella-OCC
interface*, section *Register port*).

Scan
----

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``.
For a shift the tester holds ``scan_en`` and ``test_mode`` high and drives
the scan clock into ``clk`` and ``reg_clk``. With ``test_mode`` high the
reset synchronizers are bypassed, so both resets act directly, and every
clock gate is open. Chains 0 to 3 pass through bank 0 and bank 2, and chains
4 to 7 through bank 1, bank 3 and the scheduler, each with some of the top's
own flops. A lockup latch stands where a chain passes from one partition or
clock to the next. Chain 4 holds the 75 ``reg_clk`` flops and ends on the
last stage of the ``reg_clk`` reset synchronizer, whose scan output carries
nothing in functional use. Every other flop is on ``clk``. Each scan flop
shifts through its inverted output, so the tester must allow for the
inversions along a chain.
The chain lengths are in the figures table, and the order of the flops in
each chain, with their clocks, the lockup latches and the inversions, is in
the scan chain description of the hand-off (see `Hand-off views`_).

Spare cells
-----------

Only the spare revision of the 900 MHz grade carries spare cells. Its
function, pins, pin order, outline, placement and clock tree are the
grade's, so it takes the grade's place. It holds 46 spare modules in each
bank, 114 in the scheduler and 61 at the top, twelve LVT cells each: two
inverters (``INVx2``, ``INVx4``), two buffers (``BUFx2``, ``BUFx4``),
``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x2``, two
``SDFHx1`` flops and the ``TIELOx1`` that ties every other input low. Every
standard cell has a module within 20 um. The spare flops are on an
ungated ``clk`` leaf near them and in the scan chains, two after each
other, so each chain keeps its polarity and is two flops longer for every
module on it. At the top they sit on the leaf of the grade flop that they
are stitched in front of, with scan links of at most 160 um and a cap on
the wire that each leaf takes (flow notes, *Spare cells of the 900 MHz
grade*). At the top, whose leaves and ``scan_en`` nets are long, each module's
``BUFx2`` repeats the leaf and its ``BUFx4`` the scan enable for the
module's two flops; those 114 buffers are marked ``driver`` in the top's
spare table and are not free for a fix. Eight modules of the north strip,
out of every leaf's reach, put their flops on a neighbouring module's
clock, and their own ``BUFx2`` stays free. The chain lengths and the flops'
order in the hand-off include them.

The hand-off of this revision carries a spare table for each level
(``occ_top_spares.csv``, ``occ_bank_spares.csv``, ``occ_sched_spares.csv``,
written by ``flow/spare_table.py`` and listed in the manifest). Each row
gives a spare's instance, cell, place and orientation, its clock leaf and
driver, its chain and position, and whether it is still tied, used or a
module's own driver. A later
metal-only fix takes its gates and flops from that table by cell and
distance, frees their inputs from the tie, and wires them in, with no cell
added, moved or resized. A spare flop keeps its clock, scan enable and
chain, so a flop that the fix uses stays on an existing leaf and in an
existing chain. The fix's run then writes the table again, with the used
spares and the nets they drive.

The T13 fix (a ``TIMEOUT`` written below a running silence timer) is
specified for the metal-only revision (*Basella-OCC interface*, *Writing
TIMEOUT*). That revision is not released. Its scheduler takes the fix from
401 of the fabric's spares with new wires on M1 to M4 only, and is proved
equal to the T13 RTL, but it misses setup by 496 ps in sign-off (run record
*Metal-only ECO of the scheduler*). It was made on release 1.4's spare
scheduler, before the RTL mends of release 1.5, and its patches and
scripts run only at that commit. No hand-off carries the T13 fix, so a
NIC that takes the spare revision must still write ``TIMEOUT`` while no
traffic flows, as with the grade.

Power grid and bumps
--------------------

The block is meant to be fed from bumps over its M9 straps. The NIC's bump map is not
given yet, so the IR-drop run assumes one. The bumps of each rail are 50 um
apart, VDD and VSS alternate every 25 um along a row, and the pattern turns
over from row to row, with rows at y = 22, 72, 122 and 172 um. That gives
22 bumps of each rail. Each bump is taken as a pad-sized area fed at three
points, 6 um apart, on the centre line of the M9 strap of its own net. The
supply pins of the abstract are exactly those M9 straps, so a bump map that
keeps to the 25 um pattern lands on a strap of its own net.

.. list-table::
   :header-rows: 1

   * - layer
     - level
     - straps
   * - M1, M2
     - all
     - cell rails
   * - M5
     - partitions
     - 0.12 um, every 2.7 um
   * - M5
     - top
     - 0.12 um, every 5.4 um
   * - M6
     - all
     - 0.288 um, every 5.4 um
   * - M7
     - top
     - two 0.544 um pairs over every pair of the partitions' M6 straps
   * - M8, M9
     - top
     - 2.0 um, three VDD and VSS pairs every 25 um, with a VSS strap
       centred at x = 5 + 25 *k* um and a VDD strap at x = 8.6 + 25 *k* um
       on M9

The static IR-drop limit of 3% per rail is shared between the levels, 0.6%
for a partition and 2.4% for the top, because their drops add. If the NIC's
bumps end up on another pitch, the drop has to be run again with the bump
points moved, and the M9 strap positions above are what those points must
hit.

Process monitor keep-out
------------------------

The NIC's process monitor sits in an 18 x 18 um keep-out centred on the
horizontal mid-line at 35% of the width from the west edge, from
(121.886, 107.862) to (139.886, 125.862) um. The block places no cell there
and draws nothing on M1 to M4. It covers the east half of the west channel
and 12.2 um of the scheduler's west edge, which keeps that part free as a
blockage of its own. The top's wires, straps and the partitions' upper
layers cross it on M5 to M9.

The abstract leaves the keep-out open on M1 to M4 and on the layers below,
so the monitor can be placed there. The layers above stay blocked, and M1 to
M4 are blocked all round it, so the abstract gives the NIC no way to wire
the monitor from outside the block. Its connections need a route that we
agree on and lay in the block.

Layers
------

.. list-table::
   :header-rows: 1

   * - layers
     - use
   * - M1
     - cell pins only
   * - M2 to M6
     - partitions' signals, clocks on M4 to M6
   * - M2 to M7
     - top's signals, clocks on M4 to M7
   * - M4 to M7
     - the top's pins
   * - M8, M9
     - power only

The abstract blocks every layer from M1 to M9 over the whole die, but for
the monitor's keep-out on M1 to M4, so the NIC routes nothing over the block
and connects only at its pins.

Memories
--------

The 20 memories are ``fakeregfile_128x64`` from the kit, four in each bank
and four in the scheduler. The kit gives this memory a LEF abstract and one
typical Liberty view, and no layout. Every figure that rests on the memory
is therefore an estimate. That covers the timing of every path into and out
of a memory at the slow and fast corners, which use the typical view with a
derate of 10% each way and setup and hold times raised by 10%, the power,
which counts 4 mW for each memory, and the IR drop that follows from it.
The block's port timing does not pass through a memory, since every port
path starts or ends at a register. In the GDS each memory is an empty cell
of its own name, which sign-off reads as a black box, so the NIC's DRC and
LVS must take ``fakeregfile_128x64`` as a black box too. A real memory must
replace it, with the same footprint and pins, before the chip can be taped
out.

Hand-off views
--------------

``make handoff`` writes each revision into its own folder under
``build/handoff`` (``base``, ``eco`` and, once their layouts exist, ``timer``
and ``grade900``).
It packs exactly the routed layouts that sign-off reads for each revision
and never rebuilds them. The partitions are those that the revision's
sign-off configuration names, each with the routed layout beside its GDS. A
revision other than the base is packed only once its GDS exists, and until
then the target says so and goes on.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``occ_top.gds``
     - the routed layout with the partitions' and the cells' layouts in it
   * - ``occ_top.lef``
     - the abstract, with the M9 straps as supply pins and the keep-out
       open on M1 to M4
   * - ``occ_top.v``
     - the top's routed netlist without fill, decap and tap cells, with
       the partitions as instances of ``occ_bank`` and ``occ_sched``
   * - ``occ_bank.v``, ``occ_sched.v``
     - the partitions' routed netlists, also without fill, decap and tap
       cells, for flat timing and simulation together with ``occ_top.v``
   * - ``occ_top_slow.lib``, ``occ_top_typical.lib``, ``occ_top_fast.lib``
     - timing models of the functional mode at SS (0.63 V, 100 C), TT
       (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``occ_bank_<corner>.lib``, ``occ_sched_<corner>.lib``
     - the partitions' timing views, with which the top alone is timed as
       in sign-off
   * - ``occ_top_<corner>.spef``
     - the top's extracted wires, with the partitions as black boxes
   * - ``occ_bank_<corner>.spef``, ``occ_sched_<corner>.spef``
     - each partition's extracted wires, read once for every instance of
       it when the block is timed flat
   * - ``occ_top_<corner>.func.sdc``, ``occ_top_<corner>.shift.sdc``
     - the constraints of each mode at each corner, as plain SDC with every
       value written out (see `Port timing`_)
   * - ``occ_top.stil``
     - the scan chains as a STIL ``ScanStructures`` block (IEEE 1450)
   * - ``occ_top_scan.tsv``
     - the same chains as a table, one row for each flop and lockup latch
   * - ``manifest.tsv``
     - every file's name, size and SHA-256 checksum, the layouts and
       constraints it came from and the checkout that wrote it

Each corner's timing model is written in a session with only that corner
loaded. With several corners loaded, the fast view would get the slow
corner's clock to output, and a hold miss in the NIC would stay hidden. The
models come from the functional constraints read with
``OCC_TIMING_VIEWS=1``, which must leave the clock pins without their
driving cell, since the model writer would otherwise add that cell's delay
to every arc. The script stops if a clock pin still has a driver.

The wires come from the same extraction as sign-off's, so the SPEF files
are the ones that sign-off timed. The kit has one set of extraction rules,
so the three SPEF files of a level are equal. To time the block flat, the
NIC reads the three netlists, the top's SPEF, and each partition's SPEF once
for every instance (``u_bank0`` to ``u_bank3`` with ``occ_bank``,
``u_sched`` with ``occ_sched``). The memories then need the derates of
`Memories`_.

Every SDC is written from the constraints as the timer holds them on the
routed top with its extracted wires. It names ports, clocks and the
scheduler's reserved grant pins (``u_sched/grant_data[43]`` to ``[63]``),
which the top's netlist has. It sources no file and calls no procedure.

The scan description lists each chain from ``scan_in[k]`` to
``scan_out[k]`` with its flops in shift order, named by instance path with
``/`` between levels. In the STIL file a ``!`` before a cell means that it
captures the inverse of the previous cell's bit (or of ``scan_in[k]`` for
the first), ``ScanInversion`` gives the polarity from input to output, and
the lockup latches stand as comments where the chain passes them. The table
gives every cell's clock port, its active edge (``rise``) or, for a lockup
latch, the phase in which it is open (``low``), and whether the bit it holds
is inverted against the scan input. Both files are traced from the routed
netlists, and the run stops if a chain breaks or a scan flop is on no
chain.

``make handoff-check`` times each packed revision from its own files and the
kit's libraries alone, in both modes at all three corners, and compares the
worst setup and hold slack with the revision's sign-off report. It also
compares the slack at every port with that of the project's own
constraints on the same layout, read in OpenROAD as sign-off reads them. It
fails if a
figure differs by more than 24 ps (2% of the period), cannot be read, or the
timer warns about the files. A received copy can be checked against its
manifest with ``python3 flow/manifest.py check FOLDER``.

.. list-table::
   :header-rows: 1

   * - revision
     - setup, hand-off / sign-off
     - hold, hand-off / sign-off
     - largest difference
   * - base
     - +100.9 / +100.9 ps (func, SS)
     - +10.5 / +10.5 ps (FF)
     - 0.00 ps
   * - pin-move
     - +96.1 / +96.1 ps (func, SS)
     - +10.5 / +10.5 ps (FF)
     - 0.00 ps
   * - silence-timer
     - +96.1 / +96.1 ps (func, SS)
     - +10.5 / +10.5 ps (FF)
     - 0.00 ps
   * - silence-timer, 900 MHz grade
     - +47.3 / +47.3 ps (func, SS)
     - +13.1 / +13.1 ps (FF)
     - 0.00 ps

These are the release 1.3 run's. Up to release 1.2, with the outputs'
``-max`` counted from the early arrival, the pin-move and silence-timer
revisions' largest difference was 3.1 ps (func setup at FF).

Figures
-------

Each row names the run that measured it. The die and grant pin rows of
the base, pin-move and silence-timer revisions are of their layouts at
``f179a1b``, with a revocation record for every sender; the sign-off
verdicts and figures of those layouts are in the README. The grade's
column is of its layouts at ``b4c3a40`` in the working build (records of
the project, *900 MHz grade on the revocation records*), where not marked
otherwise. The other rows are of the release 1.7 run (commit ``ae6edee``, records of the project,
*Release 1.7 run*), whose layouts carry the four-record RTL; the ``clk``
and ``reg_clk``
insertion rows are the release 1.3 run's (commit ``3f746a0``), read from
the Liberty views of release 1.4's layouts, and were not measured again.
Each hand-off carries the
sign-off report that its views are checked against. Figures marked
(estimate) rest on the memory's typical-only view.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - pin-move
     - silence-timer
     - 900 MHz grade
     - run
   * - die
     - 373.96 x 233.725 um
     - 373.96 x 233.725 um
     - 373.96 x 233.725 um
     - 373.96 x 233.725 um
     - layouts of ``f179a1b``; the grade's of ``b4c3a40``
   * - grant pins
     - north edge, x = 129.56 to 244.37 um
     - east edge, y = 208.78 to 232.52 um
     - as pin-move
     - as pin-move
     - pin order tables
   * - ``clk`` insertion at the pin, SS
     - 321.7 to 354.9 ps
     - 321.7 to 354.9 ps
     - not measured
     - not measured
     - Liberty views, first input slew of the table, release 1.3 run
   * - ``clk`` insertion at the pin, FF
     - 181.0 to 218.8 ps
     - 181.0 to 218.8 ps
     - not measured
     - not measured
     - same
   * - ``reg_clk`` insertion at the pin, SS
     - 346.3 to 363.1 ps
     - 346.3 to 363.1 ps
     - not measured
     - not measured
     - same
   * - flops in chains 0 to 3
     - 2,304 to 2,399, 3 lockups each
     - as base
     - 2,308 to 2,399, 3 lockups each
     - 2,291 to 2,377, 2 or 3 lockups each
     - own scan shift check, release 1.7 run; the grade's at ``b4c3a40``
   * - flops in chains 4 to 7
     - 3,249 to 3,535, 4 to 7 lockups each
     - as base
     - 3,249 to 3,535, 4 to 7 lockups each
     - 4,651 to 4,973, 5 or 6 lockups each
     - same
   * - sign-off verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
     - ``signoff run`` of ``occ_top``, ``occ_top_eco``, ``occ_top_timer`` and ``occ_top_900``, release 1.7 run; the grade's at ``b4c3a40``
   * - setup and hold in sign-off
     - +122.7 ps, +11.3 ps
     - +93.2 ps, +11.3 ps
     - +93.2 ps, +11.3 ps
     - +43.8 ps, +7.4 ps
     - same
   * - flat setup at SS, hold at FF
     - +47.1 ps, +6.6 ps
     - +47.1 ps, +10.9 ps
     - +40.1 ps, +9.9 ps
     - +43.4 ps, +11.4 ps
     - own flat timing check, release 1.7 run; the grade's at ``b4c3a40``
   * - power (estimate)
     - 203.0 mW
     - 203.0 mW
     - 203.1 mW
     - 222.8 mW
     - sign-off, release 1.7 run; the grade's at ``b4c3a40``
   * - static IR drop (estimate)
     - 1.67%
     - 1.67%
     - 1.67%
     - 1.78%
     - sign-off, release 1.7 run; the grade's at ``b4c3a40``

Open items
----------

- The base, the pin-move revision and the silence-timer revision are laid
  out with a revocation record for every sender at ``f179a1b``; their
  sign-off status is in the README. The
  review table of the design
  keeps W1 open for the base and the pin-move revision, since a stalled
  sender that resends received bytes is never revoked there, and W3, S5
  and W4 for all revisions: register reads of sender state and the refill
  of a pending message are bounded only in free cycles, and some logic is
  not observable at the pins.
- The silence-timer revision carries the fix for W1. A sender that is
  lifted while one of its messages still waits for resent bytes can hold
  the grants back at degree 1, as any lifted sender can in the base
  (review row T16). Its 900 MHz grade carries the
  same fix and the same open row, and its top's grant pins each have a
  hold buffer that the 833 MHz revisions lack.
- The spare revision's scheduler fills 52.16% of its core, over the
  own check's 50% +/- 2 points (``signoff/pending``): the grade's scheduler
  stands at 51.2% and its 114 spare modules add about a point.
- The NIC's bump map is not given, and the IR drop rests on the assumed
  one above.
- No route to the process monitor has been agreed, so the abstract gives
  its keep-out no way in from outside the block.
- The memories have no layout and only a typical view (see `Memories`_).
