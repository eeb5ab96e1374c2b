# Basella-OCC

Basella-OCC is the receive overcommitment controller of one 800G NIC port.
Parser headers arrive from the west at up to one per cycle, four message
banks keep 1,024 messages and a sorted list of their shortest grantable
ones, and a grant scheduler sends at most one 64-bit grant per cycle out of
the north edge on a credit link (the east edge in the pin-move revision).
The host queue manager opens and closes messages from the south, and a
register port on its own clock of up to 250 MHz configures the block. It is
built in ASAP7 at 833 MHz in three levels: `occ_top`, four instances of the
`occ_bank` partition and one `occ_sched` partition, with 20
`fakeregfile_128x64` memories. The silence-timer revision also comes in a
900 MHz grade, and the grade in a spare revision that carries spare cells
for metal-only fixes.

![routed top level](doc/images/occ_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the pins and registers
are in [doc/interface.rst](doc/interface.rst), the constraints in
[doc/constraints.rst](doc/constraints.rst), the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst). The layout flow is
described in [flow/README.rst](flow/README.rst) and
[flow/top_layout.rst](flow/top_layout.rst), the project's own sign-off
checks in [signoff/scripts/README.rst](signoff/scripts/README.rst), and the
tools behind each step in [tools/README.rst](tools/README.rst). The runs
that decided something are recorded in [runs/](runs/index.rst).

## Release 1.4

Release 1.4 is commit `b314e4a`. It keeps release 1.3's four revisions
exactly as they were and adds a spare revision of the 900 MHz grade: the
grade's routed levels with a fabric of spare cells in their fill, so that a
fix found later can be made in the metal masks alone. It also brings the
T13 fix (a `TIMEOUT` written below a running silence timer) as RTL, model
and bench, and a metal-only revision that makes the fix on the spare
scheduler. That revision is built and proved equal to the T13 RTL, but it
misses setup, so it is not released and T13 stays open in the layouts.

| revision | `clk` | grant link | silence timer (W1) | layout | status |
| --- | --- | --- | --- | --- | --- |
| base | 1.200 ns | north edge, 480 ps | restarts on every header, W1 open | from synthesis | signed off |
| pin-move (next stepping) | 1.200 ns | east edge, 600 / 576 ps | as base | ECO of the base's top | signed off |
| silence-timer (the stepping after) | 1.200 ns | as pin-move | only a header that raises the received bytes restarts a timer or lifts a sender | ECO of the pin-move revision at all three levels | signed off |
| silence-timer, 900 MHz grade | 1.111 ns | east edge, 556 / 534 ps (the same shares of the period) | as silence-timer | from synthesis at all three levels, hold ECO at the top | signed off: `SIGNOFF PASS` at all three levels |
| spare revision of the grade | 1.111 ns | as the grade | as the grade | the grade's routed levels with 293 spare modules in their fill | `SIGNOFF PASS` at all three levels; the own flat clock check misses skew at SS by 0.2 ps (pending) |
| metal-only revision (T13) | 1.111 ns | as the grade | as the grade, and a `TIMEOUT` write applies to running timers | the spare scheduler rewired from 401 spares, M1 to M4 only | not released: the scheduler misses setup by 496 ps |

From a clean checkout of `b314e4a`, `make signoff` ran whole in one run
(132 minutes, [runs/release_1_4.rst](runs/release_1_4.rst)): it
rebuilt every level, the pin-move revision, the silence-timer revision's
ECOs, the grade and the spare revision, ran the thirteen sign-offs with
`--record`, the own checks of all five revisions, the spare fabric's
coverage, the equivalence jobs, the change counts, the patched bench and the
hand-off of all five with its check, and ended `make signoff: PASS`, with
the spare revision's own clock check listed in
[signoff/pending](signoff/pending). All thirteen sign-offs passed. The
routed DEFs of the base, the pin-move revision, the silence-timer revision
and the grade came out equal to release 1.3's by checksum. Every figure of
the first five revisions below comes from that run. The metal-only figures
come from its layout and sign-off run at commit `9768d2e`
([runs/metal_900_eco.rst](runs/metal_900_eco.rst)). CI (`bash .ci/run`,
17 steps, with the T13 vectors and bench at both periods, both new runs
failing on the silence-timer RTL, and the spare scripts' small cases)
passed with an empty HOME on a clean clone of `b314e4a` in 16.4 minutes, and of `2f4a066`, which adds only documents, in 16.7 minutes.

The fabric follows the flow notes (*Spare cells of the 900 MHz grade*). A
module holds two inverters, two buffers, `NAND2`, `NOR2`, `AOI22`, `OAI22`,
`XOR2` and two scan flops, all LVT, with every input tied low through the
module's tie cell. The banks and the scheduler carry about 2% of their
cells and the top is sized by coverage of its strips and channels, so
every standard cell has a module within 19.2 um. The spare flops are
clocked from the nearest ungated `clk` leaf and stitched into the scan
chains, which grow by 586 flops. No cell of the grade moves or changes
(sign-off's `frozen` keeps placement and clock tree). At the top, whose
leaves and `scan_en` nets are long, each module's own `BUFx2` repeats the
nearest leaf and its `BUFx4` the nearest `scan_en` source for the module's
two flops; joined directly, as in the first release run at `df6b6d8`, the
spare flops took the top's clock slew to 72.6 ps at TT (limit 60) and its
`scan_en` slew to 0.47 ns at SS (limit 0.32), and the top was `SIGNOFF
OPEN`. With the local drivers the top passes, but five channel modules on
one short leaf stretch it, and the spare flop behind the latest of them
sets the flat skew at SS to 100.2 ps against 100 ps. Four ways of moving
those modules' clock were tried and failed hold
([runs/spare_900_layout.rst](runs/spare_900_layout.rst)).

The T13 fix is specified in [doc/interface.rst](doc/interface.rst)
(*Writing TIMEOUT*) and made as patches in [eco/t13/](eco/t13/) on the
silence-timer revision's copy (`make t13-src`, `make t13-check`): a shared
24-bit down-count from the write, a stale bit per table entry, and a mask
in the cycle of the change. Bench runs `timeout_write` and
`timeout_write_900` pass on it and fail on the silence-timer RTL. The
metal-only attempts are in [runs/metal_900_eco.rst](runs/metal_900_eco.rst).
The third fits 401 of the scheduler's 671 free spares, is proved equal to
the T13 RTL, routes clean on M1 to M4 and keeps `base_layers` in sign-off's
`frozen` check, but the change detect from the `cfg_timeout` inputs and
the two spare gates on each entry's hit path leave setup 496 ps short.

![routed top level of the spare revision](doc/images/occ_top_900_spare_routed.png)

| target | requirement | base | pin-move revision | silence-timer revision | 900 MHz grade | spare revision of the grade | metal-only revision (not signed off) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| main clock | 1.200 ns; grade 1.111 ns | 1.200 ns | 1.200 ns | 1.200 ns | 1.111 ns | 1.111 ns | 1.111 ns |
| headers accepted per 1,000 cycles | 1,000 | 1,000 | same RTL and bench | 1,000 (patched RTL) | 1,000 | 1,000 | 1,000 (T13 RTL) |
| header to grant, no contention | at most 9 cycles | 8 | 8 | 8 | 8 | 8 | 8 |
| testbench runs | all pass | 12 of 12 | 12 of 12 | 13 of 13 | 13 of 13, at 1.111 ns | as the grade, at 1.111 ns | every bench item passes (15 at the scheduler, 16 at the top), with `timeout_write_900` |
| line / branch coverage | 90% | bank 100% / 100%, scheduler 99.4% / 98.2%, top 99.5% / 98.6% | top 99.5% / 98.6% | bank 100% / 100%, scheduler 99.4% / 98.2%, top 99.5% / 98.6% | bank 100% / 100%, scheduler 99.4% / 98.2%, top 99.5% / 98.6% | bank 100% / 100%, scheduler 99.4% / 98.2%, top 99.5% / 98.6% | scheduler 99.5% / 98.3%, top 99.6% / 98.7% |
| mutants caught, all / control | 85% / 70% | bank 28 of 30 / 20 of 20, scheduler 30 of 30 / 17 of 20, top 26 of 30 / 18 of 20 | 26 of 30 / 18 of 20 | bank 29 of 30 / 19 of 20, scheduler 30 of 30 / 19 of 20, top 26 of 30 / 18 of 20 (with `parked` and `pick_heads`) | bank 29 of 30 / 19 of 20, scheduler 30 of 30 / 19 of 20, top 26 of 30 / 18 of 20 (with `parked` and `pick_heads`) | bank 29 of 30 / 19 of 20, scheduler 30 of 30 / 19 of 20, top 26 of 30 / 18 of 20 | scheduler 30 of 30 / 19 of 20, top 26 of 30 / 18 of 20 |
| setup at SS | 0 ps | bank +50.1 ps, scheduler +19.8 ps, top +100.9 ps; flat +49.4 ps | top +96.1 ps; flat +49.4 ps | bank +34.7 ps, scheduler +18.6 ps, top +96.1 ps; flat +34.0 ps | bank +63.1 ps, scheduler +8.9 ps, top +47.3 ps; flat +45.9 ps | bank +59.3 ps, scheduler +9.3 ps, top +47.6 ps; flat +46.2 ps | scheduler -496.4 ps (138 endpoints) |
| hold at FF | 0 ps | bank +9.7 ps, scheduler +10.4 ps, top +10.5 ps; flat +10.3 ps | top +10.5 ps; flat +10.4 ps | bank +10.4 ps, scheduler +10.2 ps, top +10.5 ps; flat +10.4 ps | bank +8.7 ps, scheduler +7.1 ps, top +13.1 ps; flat +11.0 ps | bank +6.7 ps, scheduler +5.4 ps, top +4.5 ps; flat +4.6 ps | scheduler +1.4 ps |
| power (estimate) | none given | bank 39.6 mW, scheduler 42.7 mW, block 203.0 mW | block 203.1 mW | bank 39.6 mW, scheduler 42.7 mW, block 203.0 mW | bank 42.6 mW, scheduler 45.9 mW, block 218.5 mW | bank 42.7 mW, scheduler 46.1 mW, block 219.5 mW | scheduler 46.2 mW |
| grant output / parser input delay | 480 ps (base), 600 / 576 ps (pin-move), 50% / 48% (grade) | met in sign-off | met in sign-off | met in sign-off | 556 / 534 ps, met in sign-off | 556 / 534 ps, met in sign-off | top not laid out |
| insertion delay, skew (flat, SS) | 595 ps, 100 ps | 373.7 ps, 40.4 ps (estimate) | same tree, frozen | 376.1 ps, 42.8 ps (estimate) | 378.2 ps, 69.3 ps (estimate) | 415.3 ps, 100.2 ps (estimate): skew 0.2 ps over, pending | not run |
| cells, all levels | about 112,000 (estimate) | 149,916 placed and routed (4 x 27,275 + 35,737 + 5,079) | same, 35 resized | 150,108 (4 x 27,321 + 35,745 + 5,079) | 150,697 (4 x 27,282 + 36,387 + 5,182) | 154,213 (4 x 27,834 + 37,119 + 5,758) | scheduler 37,119, none added |
| ECO changes | at most 2% added or moved | not applicable | top 0 added, 0 moved | bank 46 of 545, scheduler 8 of 714, top 0 of 101; nothing moved | not an ECO but for the top's 65 hold buffers | 3,516 spare cells added in fill, no cell of the grade moved or resized | 0 added, 0 moved, 0 resized; 401 spares wired |
| utilization | banks 54%, scheduler 50% | 54.0%, 49.7% | the base's partitions | 54.0%, 49.7% | 53.9%, 50.0% | 54.8%, 50.9% | scheduler as the spare revision |
| outline | about 1.6:1 | 322.16 x 201.6 um (1.60), 64,947 um2 against the 65,600 goal | same | same | same, frozen against the pin-move revision | the grade's, frozen against it | frozen against the spare revision |
| channels between partitions | at most 12 um | 11.968 to 12.000 um | same | same | 11.968 to 12.000 um | 11.968 to 12.000 um | as the spare revision |
| keep-out, 18 x 18 um at 35% | clear | clear (own check) | clear | clear | clear | clear | not changed |
| SLVT share | at most 32% | 10.9% (own check) | 10.9% (own check) | 10.9% | 11.7% (bank 7.6%, scheduler 25.4%, top 2.9%) | 11.5% (bank 7.5%, scheduler 24.9%, top 2.6%) | no cell changed |
| IR drop (estimate) | 0.6% per partition, 2.4% top | bank 0.43%, scheduler 0.44%, top 1.67% | top 1.67% | bank 0.43%, scheduler 0.44%, top 1.67% | bank 0.46%, scheduler 0.48%, top 1.79% | bank 0.46%, scheduler 0.48%, top 1.80% | scheduler, passes |
| router violations, DRC, LVS | 0, pass | 0, pass at every level | 0, pass | 0, pass at every level | 0, pass at every level | 0, pass at every level | 0, pass |
| equivalence with the RTL | proved | every level | the ECO netlist against the base RTL | every level against the patched RTL | every level against the patched RTL | every level against the patched RTL | proved against the T13 RTL with registers free (own job); sign-off pairs by name and fails |
| hand-off read back | within 24 ps of sign-off | 0.00 ps | 0.00 ps | 0.00 ps | 0.00 ps | 0.00 ps | no hand-off |
| spare cells per level | about 2% in the partitions; the top by coverage within 20 um | none | none | none | none | bank 46 modules (552 cells), scheduler 61 (732), top 48 (576, 96 of them the modules' own clock and `scan_en` drivers); largest distance 16.2, 19.2, 16.1 um | as the spare revision |
| spares used | none given | not applicable | not applicable | not applicable | not applicable | 0 | 401 of the scheduler's 671 (33 flops, 368 gates) |
| nets routed again | none given | not applicable | not applicable | not applicable | not applicable | bank 256 + 256, scheduler 340 + 328, top 315 + 201 (spares' own + base nets over their pins) | 550, with 38,405 held |
| masks that change | metal only for a late fix | all | metal and the top's base layers | all, at all three levels | all (laid out from synthesis) | all (new cells) | M1 to M4, VIA12 to VIA34 (7 masks) |
| sign-off verdict | `SIGNOFF PASS` | PASS at every level | PASS | PASS at every level | PASS at every level | PASS at every level | scheduler FAIL (setup, slew, register pairing) |

Closed in release 1.4: the spare revision's sign-off (`SIGNOFF PASS` at
all three levels, the top's clock and `scan_en` slew included), its own
checks but one (flat setup +46.2 ps at SS, hold +4.6 ps at FF, scan shift
through the longer chains, SLVT, utilization, channels, keep-out, the
four-state reset run), the fabric's coverage, its hand-off with a spare
table for each level, review rows M2 to M5 and R13-1 to R13-3, the T13
function (specification, model, bench, RTL) and the grade's mutant
survivors, which got two more bench runs (`parked`, `pick_heads`) or
review rows U1 to U10 (U11 to U17 for the same survivors in the T13
draws).
Open, each listed in [doc/design_review.rst](doc/design_review.rst) or
[signoff/pending](signoff/pending): T13 in the layouts and row M1 (the
metal-only scheduler misses setup by 496 ps and slew at 237 spare pins,
and sign-off's register pairing by name leaves its new flops unproved, so
its top was not laid out); the spare revision's flat clock skew at SS,
100.2 ps against 100 ps at a top spare flop (row M6); row
T16, T12, W1 for the base and the pin-move revision, W3 and S5, W4; the
mutant survivors listed in [runs/mutants.rst](runs/mutants.rst); the NIC's
bump map (IR drop assumes bumps on a 50 um pitch) and the memories'
typical-only views. No locked limit of the five new levels misstates the
requirements.

## Earlier releases

Release 1.3 (commit `3f746a0`) added the 900 MHz grade of the
silence-timer revision, laid out from synthesis at all three levels with a
hold ECO at the top's grant pins; its run took 139 minutes
([runs/release_1_3.rst](runs/release_1_3.rst)), and release 1.4's run
repeats its figures above. Release 1.2 (commit `c7c5953`) brought the silence-timer revision as an
ECO of all three levels, release 1.1 (`f502bfe`) its first form, now
withdrawn, and release 1.0 the base and the pin-move revision. Their notes
are in [doc/release_notes.rst](doc/release_notes.rst) and their runs in
[runs/](runs/index.rst); release 1.4's run repeats their figures above.
The RTL was frozen at commit `79b9c4d`, with one change after the freeze
for the reset bypass (commit `be26072`, [doc/plan.rst](doc/plan.rst),
*RTL freeze*); the silence-timer revision's changes are patches in
[eco/timer/](eco/timer/) that make applies to a copy (`make timer-src`).

## Running

The sign-off is the machine's `signoff` command (version 1.6d), which the
project needs installed, together with the tools named in
[tools/README.rst](tools/README.rst). The checks that every landing runs,
in about 20 minutes:

    bash .ci/run        # the same as: make ci

`make signoff` rebuilds every level from a clean checkout to GDS, builds
the pin-move revision on the routed base (`make eco`), the silence-timer
revision's ECOs (`make timer-bank`, `make timer-sched`, `make timer-top`)
the 900 MHz grade (`make grade-layout`, into `build/flow_900`) and its
spare revision with the spare tables (`make spare-layout spare-tables`,
into `build/flow_900_spare`), runs the whole sign-off of the thirteen
configurations, a top after its partitions and the rest side by side
(`SIGNOFF_PARALLEL`), then the project's own checks on the three revisions,
the grade and the spare revision, the fabric's coverage (`make
spare-coverage`), the equivalence jobs (`make equiv`, `make eco-equiv`,
`make timer-equiv`, `make grade-equiv`, `make spare-equiv`), the change
counts (`make eco-count`, `make timer-eco-count`), the patched bench (`make
timer-check`), and `make handoff` and `make handoff-check`. A failing project check passes it only while its key
stands in `signoff/pending`. `make handoff` writes each revision into
`build/handoff/` (GDS, LEF, netlist, the partitions' netlists, Liberty and
SPEF of every level at each corner, self-contained SDC of each mode and
corner, the scan chains as STIL and a table, and a manifest with
checksums); `make handoff-check` times each one from those files alone
against its sign-off report. `make pin-orders` writes the pin order tables
in `doc/pins/`, and `make pictures` the routed pictures in `doc/images/`.
Other targets: `make bench` (the twelve testbench runs), `make timer-src`
and `make timer-bench` (the silence-timer revision's patched copy and its
bench), `make t13-src` and `make t13-check` (the T13 copy, its vectors
and its bench at both periods, and the new runs on the silence-timer RTL),
`make metal-sched` and `make metal-equiv-cut` (the metal-only T13 fix of
the spare scheduler, outside `make signoff` while it is open), `make grade-gap` (any routed silence-timer build timed with the
grade's constraints) and `make grade-check-floorplan`, `make vectors` and `make check-vectors` (the reference model's
vectors), `make place` and `make route-occ_top` (the layout),
`make model` (the protocol models, outside CI). `build/` may be a link to a
cache folder.
