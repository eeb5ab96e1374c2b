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
900 MHz grade.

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

## Release 1.3

Release 1.3 is commit `3f746a0`. It keeps release 1.2's three revisions
exactly as they were and adds a 900 MHz grade of the silence-timer
revision, with the same RTL, bench, pins, pin order and outline, so that
the NIC can take either grade in the same place:

| revision | `clk` | grant link | silence timer (W1) | layout | status |
| --- | --- | --- | --- | --- | --- |
| base | 1.200 ns | north edge, 480 ps | restarts on every header, W1 open | from synthesis | signed off |
| pin-move (next stepping) | 1.200 ns | east edge, 600 / 576 ps | as base | ECO of the base's top | signed off |
| silence-timer (the stepping after) | 1.200 ns | as pin-move | only a header that raises the received bytes restarts a timer or lifts a sender | ECO of the pin-move revision at all three levels | signed off |
| silence-timer, 900 MHz grade | 1.111 ns | east edge, 556 / 534 ps (the same shares of the period) | as silence-timer | from synthesis at all three levels, hold ECO at the top | signed off: `SIGNOFF PASS` at all three levels |

From a clean checkout of `3f746a0`, `make signoff` ran whole in one run
(139 minutes, [runs/release_1_3.rst](runs/release_1_3.rst)): it
rebuilt every level, the pin-move revision, the silence-timer revision's
ECOs and the grade, ran the ten sign-offs with `--record`, the own checks
of the three revisions and the grade, the equivalence jobs, the change
counts, the patched bench and the hand-off of all four with its check, and
ended `make signoff: PASS`. The base's, the pin-move revision's and the
silence-timer revision's routed DEFs came out equal to release 1.2's by
checksum, and the grade's equal to those of the layout run that decided it.
Every figure below comes from that run. CI (`bash .ci/run`, 13 steps)
passed with an empty HOME on a clean clone of `540c2b5` in 20.9
minutes, and of `aac1fcb`, which adds only documents, in 20.4 minutes; the grade adds no bench run, since its RTL and bench are the
silence-timer revision's.

The grade started from the gap: release 1.2's silence-timer layouts timed
at 1,111 ps failed 15 endpoints in the bank (-55.0 ps at the memory read),
444 in the scheduler (-78.3 ps against the bank input budget, -36.0 ps in
its own loops) and 156 flat ([runs/grade_900_gap.rst](runs/grade_900_gap.rst)).
The closure plan in the flow notes (*900 MHz grade: closure plan*) keeps the
partition budgets' shares in ps, synthesizes at the grade's period at high
effort and sets SLVT shares per level, and a review of it added rows V1 to
V8 to the review table; the grade's limits brought rows G1 to G3. All three
levels met their own sign-off on the first layout, and a hold ECO at the
top's grant pins mended the one flat miss (-0.1 ps at FF)
([runs/grade_900_layout.rst](runs/grade_900_layout.rst)). The release notes
are in [doc/release_notes.rst](doc/release_notes.rst) and the integration
notes in [doc/integration.rst](doc/integration.rst).

![routed top level of the 900 MHz grade](doc/images/occ_top_900_routed.png)

| target | requirement | base | pin-move revision | silence-timer revision | 900 MHz grade |
| --- | --- | --- | --- | --- | --- |
| main clock | 1.200 ns; grade 1.111 ns | 1.200 ns | 1.200 ns | 1.200 ns | 1.111 ns |
| headers accepted per 1,000 cycles | 1,000 | 1,000 | same RTL and bench | 1,000 (patched RTL) | 1,000 |
| header to grant, no contention | at most 9 cycles | 8 | 8 | 8 | 8 |
| testbench runs | all pass | 12 of 12 | 12 of 12 | 13 of 13 | 13 of 13, at 1.111 ns |
| line / branch coverage | 90% | bank 100% / 100%, scheduler 99.4% / 98.2%, top 99.5% / 98.6% | top 99.5% / 98.6% | bank 100% / 100%, scheduler 99.4% / 98.2%, top 99.5% / 98.6% | bank 100% / 100%, scheduler 99.4% / 98.2%, top 99.5% / 98.6% |
| mutants caught, all / control | 85% / 70% | bank 28 of 30 / 20 of 20, scheduler 30 of 30 / 17 of 20, top 26 of 30 / 18 of 20 | 26 of 30 / 18 of 20 | bank 29 of 30 / 19 of 20, scheduler 30 of 30 / 18 of 20, top 26 of 30 / 17 of 20 | bank 29 of 30 / 19 of 20, scheduler 30 of 30 / 17 of 20, top 26 of 30 / 18 of 20 |
| setup at SS | 0 ps | bank +50.1 ps, scheduler +19.8 ps, top +100.9 ps; flat +49.4 ps | top +96.1 ps; flat +49.4 ps | bank +34.7 ps, scheduler +18.6 ps, top +96.1 ps; flat +34.0 ps | bank +63.1 ps, scheduler +8.9 ps, top +47.3 ps; flat +45.9 ps |
| hold at FF | 0 ps | bank +9.7 ps, scheduler +10.4 ps, top +10.5 ps; flat +10.3 ps | top +10.5 ps; flat +10.4 ps | bank +10.4 ps, scheduler +10.2 ps, top +10.5 ps; flat +10.4 ps | bank +8.7 ps, scheduler +7.1 ps, top +13.1 ps; flat +11.0 ps |
| power (estimate) | none given | bank 39.6 mW, scheduler 42.7 mW, block 203.0 mW | block 203.1 mW | bank 39.6 mW, scheduler 42.7 mW, block 203.0 mW | bank 42.6 mW, scheduler 45.9 mW, block 218.5 mW |
| grant output / parser input delay | 480 ps (base), 600 / 576 ps (pin-move), 50% / 48% (grade) | met in sign-off | met in sign-off | met in sign-off | 556 / 534 ps, met in sign-off |
| insertion delay, skew (flat, SS) | 595 ps, 100 ps | 373.7 ps, 40.4 ps (estimate) | same tree, frozen | 376.1 ps, 42.8 ps (estimate) | 378.2 ps, 69.3 ps (estimate) |
| cells, all levels | about 112,000 (estimate) | 149,916 placed and routed (4 x 27,275 + 35,737 + 5,079) | same, 35 resized | 150,108 (4 x 27,321 + 35,745 + 5,079) | 150,697 (4 x 27,282 + 36,387 + 5,182) |
| ECO changes | at most 2% added or moved | not applicable | top 0 added, 0 moved | bank 46 of 545, scheduler 8 of 714, top 0 of 101; nothing moved | not an ECO but for the top's 65 hold buffers |
| utilization | banks 54%, scheduler 50% | 54.0%, 49.7% | the base's partitions | 54.0%, 49.7% | 53.9%, 50.0% |
| outline | about 1.6:1 | 322.16 x 201.6 um (1.60), 64,947 um2 against the 65,600 goal | same | same | same, frozen against the pin-move revision |
| channels between partitions | at most 12 um | 11.968 to 12.000 um | same | same | 11.968 to 12.000 um |
| keep-out, 18 x 18 um at 35% | clear | clear (own check) | clear | clear | clear |
| SLVT share | at most 32% | 10.9% (own check) | 10.9% (own check) | 10.9% | 11.7% (bank 7.6%, scheduler 25.4%, top 2.9%) |
| IR drop (estimate) | 0.6% per partition, 2.4% top | bank 0.43%, scheduler 0.44%, top 1.67% | top 1.67% | bank 0.43%, scheduler 0.44%, top 1.67% | bank 0.46%, scheduler 0.48%, top 1.79% |
| router violations, DRC, LVS | 0, pass | 0, pass at every level | 0, pass | 0, pass at every level | 0, pass at every level |
| equivalence with the RTL | proved | every level | the ECO netlist against the base RTL | every level against the patched RTL | every level against the patched RTL |
| hand-off read back | within 24 ps of sign-off | 0.00 ps | 0.00 ps | 0.00 ps | 0.00 ps |
| sign-off verdict | `SIGNOFF PASS` | PASS at every level | PASS | PASS at every level | PASS at every level |

Closed in release 1.3: the 900 MHz grade at all three levels, with its
own checks (flat setup +45.9 ps at SS, hold +11.0 ps at FF),
its hand-off and its check, review rows G1 to G3 and V1 to V8, and the
hand-off constraints, whose outputs now count from the reference
register's late arrival as sign-off does. Open, each listed in
[doc/design_review.rst](doc/design_review.rst) or
[signoff/pending](signoff/pending): row T16 (a sender lifted by raising
another of its messages can hold the grants back at degree 1 while one
message waits for resent bytes), T12 (a dead entry that full-rate resends
keep hitting), T13 for a TIMEOUT written below a running timer; W1 for the
base and the pin-move revision, which ship without the fix; W3 and S5 (no
bound in cycles at one header per cycle, by argument); W4 (logic that no
pin observes); the mutant survivors listed in
[runs/mutants.rst](runs/mutants.rst), which the locked bench of this
release could not take up; the NIC's bump map (IR drop assumes bumps on a
50 um pitch) and the memories' typical-only views. No locked limit of the
grade misstates the requirements.

## Earlier releases

Release 1.2 (commit `c7c5953`) brought the silence-timer revision as an
ECO of all three levels, release 1.1 (`f502bfe`) its first form, now
withdrawn, and release 1.0 the base and the pin-move revision. Their notes
are in [doc/release_notes.rst](doc/release_notes.rst) and their runs in
[runs/](runs/index.rst); release 1.3's run repeats their figures above.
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
and the 900 MHz grade (`make grade-layout`, into `build/flow_900`), runs
the whole sign-off of the ten configurations, a top after its partitions
and the rest side by side (`SIGNOFF_PARALLEL`), then the project's own
checks on the three revisions and the grade, the equivalence jobs (`make
equiv`, `make eco-equiv`, `make timer-equiv`, `make grade-equiv`), the
change counts (`make eco-count`, `make timer-eco-count`), the patched bench
(`make timer-check`), and `make handoff` and `make handoff-check`. A failing project check passes it only while its key
stands in `signoff/pending`. `make handoff` writes each revision into
`build/handoff/` (GDS, LEF, netlist, the partitions' netlists, Liberty and
SPEF of every level at each corner, self-contained SDC of each mode and
corner, the scan chains as STIL and a table, and a manifest with
checksums); `make handoff-check` times each one from those files alone
against its sign-off report. `make pin-orders` writes the pin order tables
in `doc/pins/`, and `make pictures` the routed pictures in `doc/images/`.
Other targets: `make bench` (the twelve testbench runs), `make timer-src`
and `make timer-bench` (the silence-timer revision's patched copy and its
bench), `make grade-gap` (any routed silence-timer build timed with the
grade's constraints) and `make grade-check-floorplan`, `make vectors` and `make check-vectors` (the reference model's
vectors), `make place` and `make route-occ_top` (the layout),
`make model` (the protocol models, outside CI). `build/` may be a link to a
cache folder.
