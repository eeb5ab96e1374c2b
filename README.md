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

The base top as routed in the release 1.5 run at `91e6c2b` (the grade's top is `doc/images/occ_top_900_routed.png`).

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

## Release 1.5

Release 1.5 is commit `91e6c2b`. It mends three function faults of the
base RTL that every revision carried, and lays the revisions out again:

- A header two or one edges before a grant's pick left the list entry with
  the granted bytes from before the grant when a close or reopen of the
  message was on its way, so a resend was granted the same bytes twice and
  a raising header's byte increment was counted from the old offset.
- A revoked sender was lifted only by its own header, so a sender whose
  silent message was closed, or completed by another sender's header, kept
  its other messages waiting for good. The scheduler now keeps four
  revocation records, and a close of the silent message or a header to it
  lifts the sender ([doc/interface.rst](doc/interface.rst), *Revocation*).
- A fresh granted field read `min(length, WINDOW)` with the `WINDOW` in
  force at the read. A message now keeps the window of its open.

Bench runs `grant_close`, `revoke_leave` and `window_open` fail on the RTL
before the mends and pass on it now
([runs/mended_rtl.rst](runs/mended_rtl.rst)). Sign-off takes twelve runs
at most, so they stand as an extra bench of the same top in every
configuration. The own checks' waivers in [signoff/pending](signoff/pending)
now name one item with its figure rather than a whole make step, and the
scheduler's sign-off names the reserved grant bits 43 to 63 one by one.

| revision | `clk` | grant link | silence timer (W1) | layout in release 1.5 | status |
| --- | --- | --- | --- | --- | --- |
| base | 1.200 ns | north edge, 480 ps | restarts on every header, W1 open | from synthesis | bank `SIGNOFF PASS`; scheduler `SIGNOFF FAIL` on slew at SS, so the top fails its levels check (pending) |
| pin-move (next stepping) | 1.200 ns | east edge, 600 / 576 ps | as base | ECO of the base's top | `SIGNOFF FAIL` on its levels check only (pending) |
| silence-timer (the stepping after) | 1.200 ns | as pin-move | only a header that raises the received bytes restarts a timer or lifts a sender | not laid out: the bank's ECO closes, the scheduler's does not | open (`signoff/pending`, `timer-revision-layout`) |
| silence-timer, 900 MHz grade | 1.111 ns | east edge, 556 / 534 ps (the same shares of the period) | as silence-timer | from synthesis at all three levels, hold ECO at the top | bank `SIGNOFF PASS`; scheduler `SIGNOFF FAIL` on one M5 short and its frozen check, top on an unlisted scan crossing and its levels check (pending) |
| spare revision of the grade | 1.111 ns | as the grade | as the grade | the grade's bank and scheduler with spare modules in their fill; the top's stage misses hold | partitions `SIGNOFF PASS`; top open (`signoff/pending`, `spare-top-layout`) |

The release candidate is commit `91e6c2b`. `make signoff` was started on
a clean checkout of it with `TOOL_THREADS=8 SIGNOFF_PARALLEL=3
SIGNOFF_THREADS=5 SIGNOFF_RECORD=1`
([runs/release_1_5.rst](runs/release_1_5.rst)). It laid out the base, the
pin-move revision, the grade and the spare revision's bank and scheduler.
Two stages did not close and were counted as failed, and with the sign-off
misses below this release run ends as FAIL:

- the silence-timer scheduler's ECO on the mended base, 34 opens after its
  incremental route, so the silence-timer revision has its bank but no
  scheduler or top (trials in [runs/mended_rtl.rst](runs/mended_rtl.rst):
  where it routes it ends 1.8 to 12.3 ps short of setup at SS);
- the spare top's stage, -40.5 ps hold at FF on a scan link between two
  spare modules on different leaves (a same-leaf stitching trial reached
  -0.5 ps).

Sign-off of the thirteen configurations in that run:

| level | verdict | setup at SS / hold | power, IR drop (estimates) | cells, utilization |
| --- | --- | --- | --- | --- |
| `occ_bank` | `SIGNOFF PASS` | +44.0 / +5.8 ps | 39.6 mW, 0.43% | 27,463, 54.2% |
| `occ_sched` | `SIGNOFF FAIL`: slew at SS, 11 pins at 0.330 ns against 0.32 ns | +20.2 / +11.0 ps | 42.8 mW, 0.44% | 36,802, 51.1% |
| `occ_top` | `SIGNOFF FAIL`: only its levels check, which reads the scheduler's verdict | +140.7 / +16.2 ps | 203.2 mW, 1.67% | 5,582 |
| `occ_top_eco` | `SIGNOFF FAIL`: only its levels check, as the base top | +73.1 / +16.2 ps | 203.3 mW, 1.67% | 5,582 |
| `occ_bank_timer` | `SIGNOFF PASS` | +40.9 / +7.1 ps | 39.6 mW, 0.43% | 27,507, 54.3% |
| `occ_sched_timer`, `occ_top_timer` | `SIGNOFF FAIL`: not laid out | | | |
| `occ_bank_900` | `SIGNOFF PASS` | +67.9 / +4.2 ps | 42.5 mW, 0.46% | 26,808, 53.9% |
| `occ_sched_900` | `SIGNOFF FAIL`: one M5 short (routing, LVS), and its frozen check starts from the silence-timer scheduler | +6.0 / +12.8 ps | 46.2 mW, 0.48% | 36,545, 50.9% |
| `occ_top_900` | `SIGNOFF FAIL`: a scan chain now starts a crossing from `reg_clk` that no entry lists, and its levels check | +64.4 / +16.0 ps | 218.7 mW, 1.79% | 5,078 |
| `occ_bank_900_spare` | `SIGNOFF PASS` | +66.3 / +3.2 ps | 42.7 mW, 0.46% | 27,348, 54.7% |
| `occ_sched_900_spare` | `SIGNOFF PASS` | +3.6 / +10.3 ps | 46.4 mW, 0.48% | 37,277, 51.8% |
| `occ_top_900_spare` | `SIGNOFF FAIL`: not laid out | | | |

Every miss is a row of [signoff/pending](signoff/pending). The mutant
draws caught bank 27 of 30 and 20 of 20, scheduler 29 of 30 and 17 of 20,
and top 27 of 30 and 18 of 20 (grade scheduler 30 of 30 and 19 of 20),
over the bars of 26 of 30 and 14 of 20
([runs/mutants.rst](runs/mutants.rst)).

CI (`bash .ci/run`, 15 steps) passed with an empty HOME on a clean clone
of `91e6c2b` in 29.0 minutes, run beside the release run, which is over
the 20 minutes it should take. A second CI run on a clean clone of
`ea5316d`, which changes only documents and records, started alone at
02:06 and had passed its first thirteen steps but not ended 24 minutes later,
so no CI time within 20 minutes is shown for this release.

Flow figures of the layouts of this run (setup at SS and hold at FF in the
flow's own timing, before sign-off):

| level | setup / hold | utilization | router violations |
| --- | --- | --- | --- |
| `occ_bank` | +21.9 / +4.6 ps | 54.2% | 0 |
| `occ_sched` | +11.8 / +11.0 ps | 51.1% | 0 |
| `occ_top` | +131.8 / +16.4 ps | 80.1% of the strips | 0 |
| `occ_top_eco` | +87.6 / +16.4 ps | as the base | 0 |
| `occ_bank_timer` | +21.9 / +6.0 ps | 54.3% | 0 |
| `occ_bank_900` | +41.8 / +4.9 ps | 53.9% | 0 |
| `occ_sched_900` | +3.3 / +11.9 ps | 50.9% | 0 |
| `occ_top_900` | +52.9 / +14.8 ps | 80.0% of the strips | 0 |

The release 1.4 targets table no longer holds for these layouts, and its
figures are in [runs/release_1_4.rst](runs/release_1_4.rst).

Closed in release 1.5: the three function faults in the RTL, model and
bench of every revision (bench runs `grant_close`, `revoke_leave`,
`window_open`, 15 of 15 runs on the base RTL and 18 of 18 on the
silence-timer copy), the interface's and specification's statements of the
revocation, the window of the open and the reset, credit and register-port
edges, the item waivers of the own checks, and the scheduler's named
constant outputs.

Open, each listed in [signoff/pending](signoff/pending) or
[doc/design_review.rst](doc/design_review.rst): the silence-timer
revision's scheduler and top (`timer-revision-layout`) and the spare top
(`spare-top-layout`), so neither has a hand-off in this release; the base
scheduler's slew at SS (`occ_sched:electrical`, eleven loads of one net
left on an `INVx1`), which fails the base and pin-move tops' levels check;
the grade scheduler's setup at SS once rebuilt with the lift fix of
`a2732a6` (`occ_sched_900:slack`, 20 ps short; release 1.5's M5 short is
mended in the flow's route stage) and its frozen check against the
silence-timer scheduler (`occ_sched_900:frozen`);
the grade top's scan crossing from `reg_clk` (`occ_top_900:crossings`); T13 in the
layouts (its patches and the metal-only rules run at `76d97ce`); rows T16,
T12, W1 for the base and the pin-move revision, W3, S5, W4 and M6; the
mutant survivors listed in [runs/mutants.rst](runs/mutants.rst); the NIC's
bump map (IR drop assumes bumps on a 50 um pitch) and the memories'
typical-only views. No locked limit misstates the requirements.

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
reset bypass (commit `be26072`) and the three mends of release 1.5 after
the freeze ([doc/plan.rst](doc/plan.rst), *RTL freeze*); the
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
