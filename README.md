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

The base top as routed in the release 1.6 run at `75c6186`, which the release 1.7 run lays out again cell for cell (the grade's top is `doc/images/occ_top_900_routed.png`).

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

## Release 1.7

Release 1.7 lays every revision out again with the flow changes that close
the layout misses of the release 1.6 run. Its RTL is release 1.6's:

- The grade's scheduler holds its input ports' buffers through the tree's
  setup repair with remap, which had put an OAI22 on
  `bank0_head_remaining[92]` ahead of the port's buffer in the grade and
  spare schedulers. The base scheduler keeps release 1.6's repair: with its
  buffers held too, the silence-timer ECO missed setup by 5.9 ps at SS
  in the release run's first start.
- A scan chain that starts at a top scan input takes a top flop of its
  sink's clock first, so the grade top's chains 2 and 6 no longer run
  from their scan inputs straight into a bank.
- The spare top chooses each module's clock leaf and scan place together
  (links of at most 160 um, a wire budget on every leaf), which mends the
  spare scan links' slew and the clock slew at TT, and the spare plans add
  modules until every level's fabric meets the coverage limit.
- The equivalence copy of a spare level checks its spare cells and gives
  the grade's flops their scan links back, and the spare proofs run in the
  grade's job ([runs/spare_900_equiv.rst](runs/spare_900_equiv.rst)).
- `make signoff` runs the equivalence jobs, the change counts and the
  patched bench beside the sign-off runs, and CI runs its function and
  layout lanes side by side.

Release candidate: commit `ae6edee`. `make signoff` runs on a clean
checkout of it with `TOOL_THREADS=8 SIGNOFF_PARALLEL=3 SIGNOFF_THREADS=5
SIGNOFF_RECORD=1`, started at 22:33 on the build folder of a first start at
`2abbeb7` that stopped in the silence-timer scheduler's ECO
([runs/release_1_7.rst](runs/release_1_7.rst)). Every stage of every
revision closed, every equivalence proof and change count passed, and all
thirteen sign-off runs ended `SIGNOFF PASS`, the 900 MHz grade and its
spare revision included. The own checks passed 7 of 7 for each of the five
revisions (the spare scheduler's utilization waived as its pending row
lists), the spare fabric's coverage passed at all three levels, and every
hand-off was timed from its own files to within 0.01 ps of its sign-off
report. The run ended as `make signoff: PASS` at 03:02. Its checkout
saw no locked limits, so sign-off's lock item was run on its own in the
working checkout at `2d78a1f` and passed for all thirteen configurations.

| level | verdict | setup at SS / hold at FF | power, IR drop (estimates) | cells |
| --- | --- | --- | --- | --- |
| `occ_bank` | `SIGNOFF PASS` | +50.9 / +4.1 ps | 39.6 mW, 0.43% | 27,472 |
| `occ_sched` | `SIGNOFF PASS` | +28.8 / +11.4 ps | 42.8 mW, 0.44% | 37,985 |
| `occ_bank_timer` | `SIGNOFF PASS` | +47.4 / +4.8 ps | 39.6 mW, 0.43% | 27,516 |
| `occ_sched_timer` | `SIGNOFF PASS` | +8.5 / +9.2 ps | 42.8 mW, 0.44% | 37,994 |
| `occ_bank_900` | `SIGNOFF PASS` | +62.7 / +10.0 ps | 42.6 mW, 0.46% | 27,148 |
| `occ_sched_900` | `SIGNOFF PASS` | +37.3 / +10.8 ps | 46.1 mW, 0.48% | 37,143 |
| `occ_bank_900_spare` | `SIGNOFF PASS` | +60.2 / +9.4 ps | 42.7 mW, 0.46% | 27,700 |
| `occ_sched_900_spare` | `SIGNOFF PASS` | +36.6 / +9.7 ps | 46.3 mW, 0.48% | 37,887 |
| `occ_top` | `SIGNOFF PASS` | +122.7 / +11.3 ps | 203.0 mW, 1.67% | 4,923 |
| `occ_top_eco` | `SIGNOFF PASS` | +93.2 / +11.3 ps | 203.0 mW, 1.67% | 4,923 |
| `occ_top_timer` | `SIGNOFF PASS` | +93.2 / +11.3 ps | 203.1 mW, 1.67% | 4,923 |
| `occ_top_900` | `SIGNOFF PASS` | +85.9 / +15.5 ps | 218.7 mW, 1.80% | 5,321 |
| `occ_top_900_spare` | `SIGNOFF PASS` | +85.9 / +13.3 ps | 219.7 mW, 1.80% | 5,885 |

The own checks of the base passed 7 of 7, and so did those of the pin-move
and silence-timer revisions (flat setup +47.1, +47.1 and +40.1 ps at SS,
hold +6.6, +10.9 and +9.9 ps at FF).

| target | required | base in the release 1.7 run |
| --- | --- | --- |
| `clk` 833 MHz, setup at SS / hold at FF (sign-off, top) | >= 0 | +122.7 / +11.3 ps |
| flat timing across the levels | >= 0 | +47.1 ps SS, +6.6 ps FF |
| header in to grant out | <= 9 cycles | 8 (bench `latency`) |
| insertion / skew at SS | <= 595 / 100 ps | 425.0 / 66.1 ps |
| utilization bank / scheduler | 54% / 50%, +/- 2 points | 54.2% / 51.6% |
| SLVT share | <= 32% | 8.7% |
| static IR drop (estimate) | <= 3% | 1.67% |

The base, pin-move and silence-timer layouts are release 1.6's again
(the same cell counts and sign-off figures).

Closed in release 1.7: the grade and spare schedulers' port buffer, the
grade top's scan inputs into the banks, the spare top's stale crossing
entries, scan-link slew and clock slew at TT, the tops' levels checks, the
spare fabric's coverage and the spare scheduler's equivalence, so the
900 MHz grade and its spare revision are signed off in this release.

Open, each listed in [signoff/pending](signoff/pending) or
[doc/design_review.rst](doc/design_review.rst): the spare scheduler's
utilization (52.57% against 50% +/- 2 points); a fifth silent sender while
four are revoked (`bench:silent_five`, row W5), which needs a revocation
record for every sender and does not fit the scheduler's outline; T13 in
the layouts (its patches and the metal-only rules run at `76d97ce`); rows
T16, T12, W1 for the base and the pin-move revision, W3, S5, W4 and M6; the
mutant survivors listed in [runs/mutants.rst](runs/mutants.rst); the NIC's
bump map and the memories' typical-only views. CI (`bash .ci/run`, 15
steps) passed on a clean clone of `f5ec542`, after the release commit, in
1,070 s on an otherwise idle machine, and on `2abbeb7` in 918 s beside the
release run's layouts.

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
configurations, a top after its partitions and the rest side by side
(`SIGNOFF_PARALLEL`), then the project's own checks on the three revisions,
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
