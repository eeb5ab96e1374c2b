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

The base top as routed in the release 1.6 run at `75c6186` (the grade's top is `doc/images/occ_top_900_routed.png`).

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

## Release 1.6

Release 1.6 mends the scheduler's pick after a lift through a revocation
record, closes the layout misses that release 1.5 left, and lays every
revision out again:

- A lift through a record two edges after its revocation was not seen by
  the slots' check of recent revokes, so the silent message's grant came
  four edges late. The slots now take the table's lift of the edge (bench
  run `record_lift`, which fails on the RTL before the mend).
- The base scheduler's slew miss came from the `scan_en` buffer tree, which
  the functional timing under case analysis did not see. Every partition
  now repairs slew with 10% in hand and with that case analysis lifted.
- The grade scheduler's M5 short had been left by the router and passed by
  the route stage. The stage now routes again near any marker and fails on
  one that is left.
- The grade top's chain 4 ended on a `reg_clk` flop. The stitching keeps
  the `reg_clk` flops in one segment and ends every chain on `clk`.
- The spare top's modules are stitched and clocked within the hold slack
  of the grade's links and leaves, and the silence-timer scheduler's ECO
  keeps its gates beside the ports' repeaters and routes cleanly.
- The interface says that the outstanding count of `STATUS` is one edge
  behind its credits.

A fifth silent sender is still lifted early when four are revoked (review
row W5, bench run `silent_five`, a listed miss of `make bench`): a record
for every revoked sender does not fit the scheduler's outline
([runs/release_1_6.rst](runs/release_1_6.rst)).

Release candidate: commit `75c6186`. `make signoff` was started on a clean
checkout of it with `TOOL_THREADS=8 SIGNOFF_PARALLEL=3 SIGNOFF_THREADS=5
SIGNOFF_RECORD=1` at 05:53 ([runs/release_1_6.rst](runs/release_1_6.rst)).
It laid out every revision, the silence-timer scheduler's ECO and the
spare top included. The base, the pin-move revision and the silence-timer
revision are `SIGNOFF PASS` at all three levels. The grade and its spare
revision are not signed off. Verdicts of the run:

| level | verdict | setup at SS / hold at FF | power, IR drop (estimates) | cells, utilization |
| --- | --- | --- | --- | --- |
| `occ_bank` | `SIGNOFF PASS` | +50.9 / +4.1 ps | 39.6 mW, 0.43% | 27,472, 54.2% |
| `occ_sched` | `SIGNOFF PASS` | +28.8 / +11.4 ps | 42.8 mW, 0.44% | 37,985, 51.6% |
| `occ_bank_timer` | `SIGNOFF PASS` | +47.4 / +4.8 ps | 39.6 mW, 0.43% | 27,516, 54.2% |
| `occ_sched_timer` | `SIGNOFF PASS` | +8.5 / +9.2 ps | 42.8 mW, 0.44% | 37,994, 51.6% |
| `occ_bank_900` | `SIGNOFF PASS` | +62.7 / +10.0 ps | 42.6 mW, 0.46% | 27,148, 54.3% |
| `occ_sched_900` | `SIGNOFF FAIL`: one input port, `bank0_head_remaining[92]`, reaches logic with no buffer | +32.0 / +11.0 ps | 46.1 mW, 0.48% | 37,245, 51.4% |
| `occ_bank_900_spare` | `SIGNOFF PASS` | +60.2 / +9.4 ps | 42.7 mW, 0.46% | 27,700, 55.1% |
| `occ_sched_900_spare` | `SIGNOFF FAIL`: the same port | +30.2 / +9.9 ps | 46.3 mW, 0.48% | 38,001, 52.3% |
| `occ_top` | `SIGNOFF PASS` | +122.7 / +11.3 ps | 203.0 mW, 1.67% | 4,923 |
| `occ_top_eco` | `SIGNOFF PASS` | +93.2 / +11.3 ps | 203.0 mW, 1.67% | 4,923 |
| `occ_top_timer` | `SIGNOFF PASS` | +93.2 / +11.3 ps | 203.1 mW, 1.67% | 4,923 |
| `occ_top_900` | `SIGNOFF FAIL`: two scan inputs reach a bank's scan input with no crossing entry, and its levels check | +65.2 / +16.2 ps | 218.7 mW, 1.80% | 5,420 |
| `occ_top_900_spare` | `SIGNOFF FAIL`: as the grade top, two stale crossing entries, slew of spare scan links (0.616 ns at SS), clock slew at TT (62.4 ps against 60), and its levels check | +58.2 / +13.4 ps | 219.7 mW, 1.80% | 5,936 |

The own checks of the base passed 7 of 7 (flat setup +47.1 ps at SS and
hold +6.6 ps at FF, `clk` insertion 425.0 ps and skew 66.1 ps at SS, SLVT
8.7% of 152,796 cells, utilization 54.2% and 51.6%, keep-out, scan shift
of 22,735 flops and the four-state run), and so did those of the pin-move
and silence-timer revisions. Equivalence passed for every level of the
base, pin-move, silence-timer and grade revisions. The spare revision's own
checks failed on the scheduler's utilization (52.3%, the run's commit had
no item waiver for it yet), its coverage check on one top output 20.3 um
from a module, and its scheduler's equivalence ended without a proof. The ECO
counts, the silence-timer bench and the hand-off steps ran after them, and
the run ended as `make signoff: FAIL`.

| target | required | base in the release 1.6 run |
| --- | --- | --- |
| `clk` 833 MHz, setup at SS / hold at FF (sign-off, top) | >= 0 | +122.7 / +11.3 ps |
| flat timing across the levels | >= 0 | +47.1 ps SS, +6.6 ps FF |
| header in to grant out | <= 9 cycles | 8 (bench `latency`) |
| insertion / skew at SS | <= 595 / 100 ps | 425.0 / 66.1 ps |
| utilization bank / scheduler | 54% / 50%, +/- 2 points | 54.2% / 51.6% |
| SLVT share | <= 32% | 8.7% |
| static IR drop (estimate) | <= 3% | 1.67% |

With those misses the run ends as `make signoff: FAIL`. The commits after
`75c6186` (the ports' buffers held through the remap repair, the
utilization item's figure, records) have not been through a release run.

The port's buffer was passed by the tree's setup repair with remap, which
closes the lift's path in both schedulers. The tree stage now holds the
ports' buffers through that repair (commit `19cc668`; a trial of the grade
scheduler has no such port), but no release run has laid it out yet. The
spare scheduler also stands at 52.3% of its core, over the own check's
52% (listed as one item in [signoff/pending](signoff/pending)).

The spare scheduler's proof against the patched RTL, which ended without an
answer in the run, passes on the run's layouts since commit `022ea8b`. The
equivalence copy of each spare level now checks that its spares reach
nothing but scan inputs that `scan_en` holds off, and gives the grade's
flops behind them their scan links back, and the job is the grade's own
([runs/spare_900_equiv.rst](runs/spare_900_equiv.rst)).

Closed in release 1.6: the lift through a record at the pick (bench run
`record_lift`), the base scheduler's slew, the grade scheduler's short, the
silence-timer revision's layout (`SIGNOFF PASS` at all three levels), the
spare top's layout, and the `STATUS` statement of the interface.

Open, each listed in [signoff/pending](signoff/pending) or
[doc/design_review.rst](doc/design_review.rst): the grade and spare
schedulers' port buffer (`occ_sched_900:electrical`,
`occ_sched_900_spare:electrical`); the grade top's two scan inputs into the
banks (`occ_top_900:crossings`), and the spare top's stale crossing
entries, scan-link slew and clock slew at TT; the tops' levels checks that
read the schedulers' verdicts; the spare
scheduler's utilization and the spare top's coverage (`spare-coverage`); a fifth silent sender (`bench:silent_five`, row
W5); T13 in the layouts (its patches and the metal-only rules run at
`76d97ce`); rows T16, T12, W1 for the base and the pin-move revision, W3,
S5, W4 and M6; the mutant survivors listed in
[runs/mutants.rst](runs/mutants.rst); the NIC's bump map and the memories'
typical-only views. CI (`bash .ci/run`, 15 steps) passed on a clean clone
of `75c6186` in 29.0 minutes, run beside the release run.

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
Other targets: `make bench` (the eighteen testbench runs, of which `silent_five`
fails as the row `bench:silent_five` of `signoff/pending` lists), `make timer-src`
and `make timer-bench` (the silence-timer revision's patched copy and its
bench), `make own-waiver-selftest` (the item waivers on small cases), `make grade-gap` (any routed silence-timer build timed with the
grade's constraints) and `make grade-check-floorplan`, `make vectors` and `make check-vectors` (the reference model's
vectors), `make place` and `make route-occ_top` (the layout),
`make model` (the protocol models, outside CI). `build/` may be a link to a
cache folder.
