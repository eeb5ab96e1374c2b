# Basella-OCC

Basella-OCC is the receive overcommitment controller of one 800G NIC port.
Parser headers arrive from the west at up to one per cycle, four message
banks keep 1,024 messages and a sorted list of their shortest grantable
ones, and a grant scheduler sends at most one 64-bit grant per cycle out of
the north edge on a credit link (the east edge in the pin-move revision).
The host queue manager opens and closes messages from the south, and a
register port on its own clock of up to 250 MHz configures the block. It is built in ASAP7 at 833 MHz in three levels:
`occ_top`, four instances of the `occ_bank` partition and one `occ_sched`
partition, with 20 `fakeregfile_128x64` memories.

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

## Release 1.2

Release 1.2 is commit `c7c5953`. It keeps release 1.0's two revisions
exactly as they were and replaces release 1.1's silence-timer revision with
a new form, which carries the fix for review row W1 as an ECO of all three
levels:

| revision | grant link | silence timer (W1) | status |
| --- | --- | --- | --- |
| base | north edge, 480 ps | restarts on every header, W1 open | signed off |
| pin-move (next stepping) | east edge, 600 / 576 ps | restarts on every header, W1 open, because its banks stay untouched | signed off |
| silence-timer (the stepping after) | as pin-move | each bank flags a header that raises the received bytes, and only such a header restarts a timer or lifts a revoked sender | signed off: `SIGNOFF PASS` at all three levels |

The pin-move revision is the next stepping, and it ships without the fix:
the requirements leave its message banks untouched, and the fix needs each
bank to send the raise flag. Release 1.1's silence-timer revision, whose
scheduler carried the fix alone and was laid anew, is withdrawn. Commit
`f502bfe` still builds it, and its run records stay, marked as superseded.

From a clean checkout of `3d459ed`, `make signoff` rebuilt every level,
built the pin-move revision and the three ECOs of the silence-timer
revision, and ran the seven sign-offs, the project's own checks on the
three revisions, the equivalence jobs, the change counts, the patched bench
and the hand-off ([runs/release_1_2.rst](runs/release_1_2.rst), 101
minutes). The base's and the pin-move revision's routed DEFs came out equal
to release 1.0's by checksum. Every level passed but the silence-timer top,
whose configuration read the base top's synthesized netlist and failed
`equiv` and `gatesim`. Commit `c7c5953` gives that top its own synthesized
netlist, and its sign-off, the bank's (whose run folder a stopped rerun had
emptied), the hand-off and the revision's own checks were run again in the
same build folder: `SIGNOFF PASS` for both, the hand-off check within 3.2 ps, own checks 7 of 7, every level proved equal to the patched RTL and the change counts passed. The release notes are in
[doc/release_notes.rst](doc/release_notes.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). CI (`bash .ci/run`, 13 steps)
passed with an empty HOME on a clean clone of `67e460d` in 18.5 minutes
(and of `3d459ed` in 29.5 minutes while the release run shared the
machine), so it covers the vectors that `95b7adf` added after the release
run.

The fix is specified in [doc/interface.rst](doc/interface.rst) and
[doc/plan.rst](doc/plan.rst) (*Silence-timer revision*) and was reviewed
twice before its patches (rows T7 to T18 of the review table). Its RTL,
model, bench and vector changes are patches in [eco/timer/](eco/timer/)
that make applies to a copy (`make timer-src`), so the frozen RTL still
rebuilds release 1.0. The new run `resend` fails on the 1.0 RTL and passes
on the patched RTL. The bank ([runs/occ_bank_timer.rst](runs/occ_bank_timer.rst))
gains two flops and 44 gates, the scheduler
([runs/occ_sched_timer_flag.rst](runs/occ_sched_timer_flag.rst)) four ANDs
at its arrival inputs and four input buffers, and the top
([runs/occ_top_timer_flag.rst](runs/occ_top_timer_flag.rst)) four nets,
with nothing moved and the clock trees unchanged.

The RTL was frozen at commit `79b9c4d`, with one change after the freeze for
the reset bypass (commit `be26072`, [doc/plan.rst](doc/plan.rst), *RTL
freeze*). All figures below come from the release run at `3d459ed` and, for
the silence-timer top and bank, from the rerun at `c7c5953`. The base and
pin-move layouts and timing equal release 1.0's (run at `7035426`); the
mutant draws were run again and can differ by one mutant. After the release
run, commit `95b7adf` added cases that catch two more survivors of the
revision's scheduler draw ([runs/mutants.rst](runs/mutants.rst)).

| target | requirement | base | pin-move revision | silence-timer revision |
| --- | --- | --- | --- | --- |
| headers accepted per 1,000 cycles | 1,000 | 1,000 (sign-off bench) | same RTL and bench | 1,000 (patched RTL) |
| header to grant, no contention | at most 9 cycles | 8 | 8 | 8 |
| testbench runs | all pass | 12 of 12 | 12 of 12 | 13 of 13 (`make timer-check`); `resend` fails on the 1.0 RTL |
| line / branch coverage | 90% | bank 100% / 100%, scheduler 99.4% / 98.2%, top 99.5% / 98.6% | top 99.5% / 98.6% | bank 100% / 100%, scheduler 99.4% / 98.2%, top 99.5% / 98.6% |
| mutants caught, all / control | 85% / 70% | bank 28 / 20 of 20, scheduler 30 of 30 / 17 of 20, top 26 of 30 / 17 of 20 | 26 of 30 / 18 of 20 | bank 29 of 30 / 19 of 20, scheduler 29 of 30 / 16 of 20, top 26 of 30 / 18 of 20 |
| main clock, setup at SS | 1.200 ns | bank +50.1 ps, scheduler +19.8 ps, top +100.9 ps; flat +49.4 ps | top +96.1 ps; flat +49.4 ps | bank +34.7 ps, scheduler +18.6 ps, top +96.1 ps; flat +34.0 ps |
| hold, SS and FF | 0 ps | bank +9.7 ps, scheduler +10.4 ps, top +10.5 ps; flat +10.3 ps at FF | top +10.5 ps; flat +10.4 ps | bank +10.4 ps, scheduler +10.2 ps, top +10.5 ps; flat +10.4 ps |
| grant output / parser input delay | 480 ps (base), 600 / 576 ps (pin-move) | met in sign-off | met in sign-off | met in sign-off |
| insertion delay, skew (flat, SS) | 595 ps, 100 ps | 373.7 ps, 40.4 ps (estimate) | same tree, frozen | 376.1 ps, 42.8 ps (estimate) |
| cells, all levels | about 112,000 (estimate) | 149,916 placed and routed (4 x 27,275 + 35,737 + 5,079) | same, 35 resized | 150,108 (4 x 27,321 + 35,745 + 5,079) |
| ECO changes | at most 2% added or moved | not applicable | top 0 added, 0 moved | bank 46 of 545, scheduler 8 of 714, top 0 of 101; nothing moved |
| clock tree in the ECO | frozen | not applicable | unchanged | unchanged at every level; new flops on existing leaves |
| utilization | banks 54%, scheduler 50% | 54.0%, 49.7% | the base's partitions | 54.0%, 49.7% |
| outline | about 1.6:1 | 322.16 x 201.6 um (1.60), 64,947 um2 against the 65,600 goal | same | same |
| channels between partitions | at most 12 um | 11.968 to 12.000 um | same | same |
| keep-out, 18 x 18 um at 35% | clear | clear (own check) | clear | clear |
| SLVT share | at most 32% | 10.9% (own check) | 10.9% | 10.9% |
| IR drop | 0.6% per partition, 2.4% top | bank 0.43%, scheduler 0.44%, top 1.67% (estimates) | top 1.67% (estimate) | bank 0.43%, scheduler 0.44%, top 1.67% (estimates) |
| router violations, DRC, LVS | 0, pass | 0, pass at every level | 0, pass | 0, pass at every level |
| equivalence with the RTL | proved | every level | the ECO netlist against the base RTL | every level against the patched RTL |
| sign-off verdict | `SIGNOFF PASS` | PASS at every level | PASS | bank PASS, scheduler PASS, top `SIGNOFF PASS` |

Closed in release 1.2: the silence-timer revision as an ECO of all three
levels within the ECO rules (review row T3), with W1 closed for it but for
row T16, the review rows T7 to T15, T17 and T18, and the withdrawal of
release 1.1's form. Open, each listed in [doc/design_review.rst](doc/design_review.rst)
or [signoff/pending](signoff/pending): row T16 (a sender lifted by raising
another of its messages can hold the grants back at degree 1 while one
message waits for resent bytes, as any lifted sender can in the base; the
revoked entries that covered it changed 1,283 scheduler ends, far over the
ECO rule in three attempts), T12 (a dead entry that full-rate resends keep
hitting), T13 for a TIMEOUT written below a running timer; W1 for the base
and the pin-move revision, which ship without the fix; W3 and S5 (no bound
in cycles at one header per cycle, by argument); W4 (logic that no pin
observes); the NIC's bump map (IR drop assumes bumps on a 50 um pitch) and
the memories' typical-only views.

## Running

The sign-off is the machine's `signoff` command (version 1.6d), which the
project needs installed, together with the tools named in
[tools/README.rst](tools/README.rst). The checks that every landing runs,
in about 20 minutes:

    bash .ci/run        # the same as: make ci

`make signoff` rebuilds every level from a clean checkout to GDS, builds
the pin-move revision on the routed base (`make eco`) and the silence-timer
revision's ECOs (`make timer-bank`, `make timer-sched`, `make timer-top`),
runs the whole sign-off of the seven configurations, a top after its partitions and the rest side by
side (`SIGNOFF_PARALLEL`), then the project's own checks on the three
revisions, the equivalence jobs (`make equiv`, `make eco-equiv`, `make
timer-equiv`), the change counts (`make eco-count`, `make timer-eco-count`),
the patched bench (`make timer-check`), and `make handoff` and `make
handoff-check`. A failing project check passes it only while its key
stands in `signoff/pending`. `make handoff` writes each revision into
`build/handoff/` (GDS, LEF, netlist, the partitions' netlists, Liberty and
SPEF of every level at each corner, self-contained SDC of each mode and
corner, the scan chains as STIL and a table, and a manifest with
checksums); `make handoff-check` times each one from those files alone
against its sign-off report. `make pin-orders` writes the pin order tables
in `doc/pins/`, and `make pictures` the routed pictures in `doc/images/`.
Other targets: `make bench` (the twelve testbench runs), `make timer-src`
and `make timer-bench` (the silence-timer revision's patched copy and its
bench), `make vectors` and `make check-vectors` (the reference model's
vectors), `make place` and `make route-occ_top` (the layout),
`make model` (the protocol models, outside CI). `build/` may be a link to a
cache folder.
