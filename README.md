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

The base top as routed at `f179a1b`, with the wider scheduler in the middle
column and the monitor keep-out (red) on its west edge.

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

## Revocation records for every sender

The scheduler keeps a revocation record for each of the 512 senders, so a
due message is revoked at once and a revocation ends only by a header from
its sender, a header to its silent message, or a close or reopen of that
message. With four records, a fifth silent sender lifted one that was still
silent, and at degree 1 no message was granted again (bench run
`silent_five`). The RTL, the reference model and the bench carry the mend;
`silent_five` passes, the new run `revoke_many` (seven senders revoked at
once) passes, and both fail on the four-record RTL. The records grow the
scheduler to 118.6 x 181.6 um and the die to 373.96 x 233.725 um, under the
die goals of 21,600 and 87,800 um2
([runs/records_layout.rst](runs/records_layout.rst)). The change was
reviewed as an architecture change (review rows A1 to A7).

The 900 MHz grade closes on the new scheduler: the slots' near and far
counts take their clock through one more buffer and capture about 20 ps
after the mean arrival, which the arrival's lookup in the revoked set
needs, and its spare revision is laid out again with a top fabric sized
for the larger die ([runs/grade_900_records.rst](runs/grade_900_records.rst)).

The layouts are those of commit `f179a1b` (base, pin-move and
silence-timer), `b4c3a40` (grade and spare partitions) and `6a689dc`
(spare top). The verdicts come from `make signoff` in a clean clone of
`a0cf0a3`, which ended `make signoff: FAIL`, and from whole runs of single
levels in that clone afterwards, as the table says
([runs/grade_900_records.rst](runs/grade_900_records.rst), *Second run
from a clean checkout*). The figures are those of the working build.

| level | verdict | setup at SS / hold at FF | power, IR drop (estimates) | cells |
| --- | --- | --- | --- | --- |
| `occ_bank` | `SIGNOFF PASS` | +50.9 / +4.1 ps | 39.6 mW, 0.43% | 27,472 |
| `occ_sched` | `SIGNOFF PASS` | +44.1 / +12.5 ps | 46.6 mW, 0.47% | 68,239 |
| `occ_bank_timer` | `SIGNOFF PASS` | +47.4 / +4.8 ps | 39.6 mW, 0.43% | 27,516 |
| `occ_sched_timer` | `SIGNOFF PASS` in a run of its own with `--record`, which rewrote `runs/signoff.csv` unchanged; the make run's was ended by the out-of-memory killer | +18.6 / +11.1 ps | 46.6 mW, 0.47% | 68,247 |
| `occ_top` | `SIGNOFF PASS` in a run of its own at `657ab71`; record alone failed in the make run | +109.4 / +8.8 ps | 207.2 mW, 1.66% | 5,492 |
| `occ_top_eco` | `SIGNOFF PASS` in a run of its own at `657ab71`; record alone failed in the make run | +94.3 / +8.8 ps | 207.2 mW, 1.66% | 5,492 |
| `occ_top_timer` | `SIGNOFF PASS` in a run of its own after `occ_sched_timer`'s | +94.2 / +8.8 ps | 207.2 mW, 1.66% | 5,492 |
| `occ_bank_900` | `SIGNOFF PASS` | +62.7 / +10.0 ps | 42.6 mW, 0.46% | 27,148 |
| `occ_sched_900` | `SIGNOFF PASS` | +16.8 / +13.1 ps | 50.0 mW, 0.51% | 68,048 |
| `occ_top_900` | `SIGNOFF PASS` | +43.8 / +7.4 ps | 222.8 mW, 1.78% | 5,251 |
| `occ_bank_900_spare` | `SIGNOFF PASS` | +60.2 / +9.4 ps | 42.7 mW, 0.46% | 27,700 |
| `occ_sched_900_spare` | `SIGNOFF PASS` | +15.3 / +10.2 ps | 50.4 mW, 0.51% | 69,416 |
| `occ_top_900_spare` | `SIGNOFF PASS` | +44.8 / +5.2 ps | 224.1 mW, 1.79% | 5,983 |

| target | required | base at `f179a1b` | grade at `b4c3a40` |
| --- | --- | --- | --- |
| `clk` setup at SS / hold at FF (sign-off, scheduler) | >= 0 | +44.1 / +12.5 ps at 833 MHz | +16.8 / +13.1 ps at 900 MHz |
| header in to grant out | <= 9 cycles | 8 (bench `latency`) | 8 |
| utilization bank / scheduler | 54% / 50%, +/- 2 points | 54.2% / 51.2% (flow) | 54.3% / 51.2% (own check) |
| die area scheduler / top | <= 21,600 / 87,800 um2 | 21,538 / 87,404 um2 | 21,538 / 87,404 um2 |
| static IR drop (estimate) | <= 3% | 1.66% (top) | 1.78% (top) |

Closed: the fifth silent sender in the RTL of every revision (review row
W5 and the pending row `bench:silent_five` are gone); the base scheduler's
timing at the wider outline; the pin-move and silence-timer ECOs on the new
base; the grade's scheduler at 900 MHz, the grade top's scan chain through
the reset synchronizer, and the spare revision's layout. All thirteen
levels are `SIGNOFF PASS` in single whole runs in the clean clone, nine
of them in the `make signoff` run and four in runs of their own after it. The equivalence jobs, the change
counts, the patched bench, the own checks of every revision (the spare
revision's with one listed miss), the hand-off of all five revisions and
its check passed there.

Open:

- No `make signoff` from a clean checkout ended `PASS` in one go. The one at
  `a0cf0a3` ended `FAIL`: the out-of-memory killer ended
  `occ_sched_timer`'s run (two scheduler runs and a top side by side),
  `occ_top` and `occ_top_eco` had no recorded power, the hand-off's scan
  tracer stopped on the grade top's clock inverters (mended at `fba3328`),
  and the spare own check below failed. A machine of 47 GB takes
  `SIGNOFF_PARALLEL=2`, which was not run.
- The spare top's own clock-tree check misses clk skew at SS: 125.5 ps
  against 100, from a spare flop in the north-west corner on a
  neighbour's leaf; it stands in `signoff/pending` with its figure.
- The spare scheduler fills 52.16% of its core, over the own check's
  50% +/- 2 points, as its pending row lists.
- The T13 patches and the metal-only rules run at `76d97ce` only; the T13
  model patch no longer applies to the new model.
- As before: the lift wait behind other lifts (review row A2), T13 in the
  layouts, rows T16, T12, W1 for the base and the pin-move revision, W3,
  S5, W4 and M6, the mutant survivors listed in
  [runs/mutants.rst](runs/mutants.rst), the NIC's bump map and the memories'
  typical-only views.

CI (`bash .ci/run`, 15 steps, with an empty home) passed 15 of 15 on a
clean clone of `bed8966` in 831 s.

## Release 1.7

Release 1.7 (commit `ae6edee`) laid every revision out again and its
release run from a clean checkout ended `make signoff: PASS`, with all
thirteen levels `SIGNOFF PASS`, on the four-record RTL
([runs/release_1_7.rst](runs/release_1_7.rst)).

## Release 1.6

Release 1.6 (commit `75c6186`) mended the scheduler's pick after a lift
through a revocation record (bench run `record_lift`), the base
scheduler's slew, the grade scheduler's short, and laid the silence-timer
revision and the spare top out. Its release run ended as FAIL: the grade
and spare schedulers had one input port without a buffer, the grade top
two scan inputs with no crossing entry, and the spare top slew, clock slew
and stale crossing entries; the base, pin-move and silence-timer revisions
were `SIGNOFF PASS` ([runs/release_1_6.rst](runs/release_1_6.rst)).

## Release 1.5

Release 1.5 (commit `91e6c2b`) mended three function faults of the base
RTL (a grant update beside a close, a revocation that never ended, and a
`WINDOW` write under an open message) and laid the revisions out again.
Its release run ended as FAIL: the silence-timer scheduler's ECO and the
spare top did not close, the base scheduler missed slew at SS, and the
grade scheduler and top failed on a short and a scan crossing
([runs/release_1_5.rst](runs/release_1_5.rst)).

## Earlier releases

Release 1.4 (commit `b314e4a`) added the spare revision of the 900 MHz
grade and the T13 fix as RTL, model and bench, with a metal-only revision
of the spare scheduler that was built but not released; its run took 132
minutes ([runs/release_1_4.rst](runs/release_1_4.rst)). The T13 patches
([eco/t13/](eco/t13/), `eco/t13.mk`) and the metal-only rules
(`flow/metal_900.mk` with `flow/metal_cut.py`, `flow/metal_patch.py` and
`flow/metal_eco.tcl`) were made for that release's silence-timer copy and
spare layouts. They stay in the tree outside the build and CI, and run at
commit `76d97ce`.

Release 1.3 (commit `3f746a0`) added the 900 MHz grade of the
silence-timer revision, laid out from synthesis at all three levels with a
hold ECO at the top's grant pins; its run took 139 minutes
([runs/release_1_3.rst](runs/release_1_3.rst)). Release 1.2 (commit
`c7c5953`) brought the silence-timer revision as an ECO of all three
levels, release 1.1 (`f502bfe`) its first form, now withdrawn, and release
1.0 the base and the pin-move revision. Their notes are in
[doc/release_notes.rst](doc/release_notes.rst) and their runs in
[runs/](runs/index.rst). The RTL was frozen at commit `79b9c4d`, with the
reset bypass (commit `be26072`), the three mends of release 1.5 and the
lift mend of release 1.6 after the freeze ([doc/plan.rst](doc/plan.rst), *RTL freeze*); the
silence-timer revision's changes are patches in [eco/timer/](eco/timer/)
that make applies to a copy (`make timer-src`).

## Running

The sign-off is the machine's `signoff` command (version 1.6d), which the
project needs installed, together with the tools named in
[tools/README.rst](tools/README.rst). The checks that every landing runs,
in about 20 minutes:

    bash .ci/run        # the same as: make ci

`make signoff` rebuilds every level from a clean checkout to GDS, builds
the pin-move revision on the routed base (`make eco`), the 900 MHz grade
(`make grade-layout`, into `build/flow_900`) and its spare revision with
the spare tables (`make spare-layout spare-tables`, into
`build/flow_900_spare`), then the silence-timer revision's ECOs (`make
timer-bank`, `make timer-sched`, `make timer-top`) as a counted step, so
that an ECO that does not close ends the run as FAIL but leaves the other
revisions to be signed off. It runs the whole sign-off of the thirteen
configurations, a top after its partitions, no more than two scheduler
runs at a time, and the rest side by side (`SIGNOFF_PARALLEL`), then the project's own checks on the three revisions,
the grade and the spare revision, the fabric's coverage (`make
spare-coverage`), the equivalence jobs (`make equiv`, `make eco-equiv`,
`make timer-equiv`, `make grade-equiv`, `make spare-equiv`), the change
counts (`make eco-count`, `make timer-eco-count`), the patched bench (`make
timer-check`), and `make handoff` and `make handoff-check`. A failing
project check passes it only while its key stands in `signoff/pending`;
an own check's failing item passes only while a row names that item and
its figure is at most the row's figure
([signoff/scripts/README.rst](signoff/scripts/README.rst)). `make handoff` writes each revision into
`build/handoff/` (GDS, LEF, netlist, the partitions' netlists, Liberty and
SPEF of every level at each corner, self-contained SDC of each mode and
corner, the scan chains as STIL and a table, and a manifest with
checksums); `make handoff-check` times each one from those files alone
against its sign-off report. `make pin-orders` writes the pin order tables
in `doc/pins/`, and `make pictures` the routed pictures in `doc/images/`.
Other targets: `make bench` (the nineteen testbench runs), `make timer-src`
and `make timer-bench` (the silence-timer revision's patched copy and its
bench), `make own-waiver-selftest` (the item waivers on small cases), `make grade-gap` (any routed silence-timer build timed with the
grade's constraints) and `make grade-check-floorplan`, `make vectors` and `make check-vectors` (the reference model's
vectors), `make place` and `make route-occ_top` (the layout),
`make model` (the protocol models, outside CI). `build/` may be a link to a
cache folder.
