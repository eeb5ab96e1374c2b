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

## Release 1.0

Release 1.0 is commit `7035426`. Both revisions are **signed off**: from a
clean checkout of that commit, `make signoff` rebuilt every level, built
the pin-move revision on the routed base, and ended in `SIGNOFF PASS` for
`occ_bank`, `occ_sched`, `occ_top` and `occ_top_eco`, with the project's own
checks, the equivalence jobs and the ECO's change count passing
([runs/release.rst](runs/release.rst), 84 minutes).
[signoff/pending](signoff/pending) is empty. The release notes are in
[doc/release_notes.rst](doc/release_notes.rst) and the integration notes
in [doc/integration.rst](doc/integration.rst); `make handoff` writes the
views of both revisions. CI (`bash .ci/run`) passed its ten steps on a
clean clone of commit `328ae1c` in 19 minutes.

The pin-move revision (next stepping) moves the grant link (`grant_valid`,
`grant_data`, `grant_credit`) to the east edge, with its outputs timed at
600 ps and the parser inputs at 576 ps, by a scripted ECO on the routed
base: no cell added or moved, 35 port buffers resized, the clock tree and
the scheduler unchanged, and the banks' LEF, GDS and netlist equal by
checksum ([runs/occ_top_eco.rst](runs/occ_top_eco.rst)). The pin orders of
both revisions are in [doc/pins/](doc/pins/).

The RTL was frozen at commit `79b9c4d`. One change followed, with its
reason from the top's sign-off report: the reset bypass became one kit cell
(commit `be26072`, [doc/plan.rst](doc/plan.rst), *RTL freeze*).

All figures below come from the release run at `7035426`; the closing runs
at `ae40fcc` gave the same ([runs/closing.rst](runs/closing.rst)).

| target | requirement | base | pin-move revision |
| --- | --- | --- | --- |
| headers accepted per 1,000 cycles | 1,000 | 1,000 (sign-off bench) | same RTL and bench |
| header to grant, no contention | at most 9 cycles | 8 | 8 |
| testbench runs | all pass | 12 of 12 | 12 of 12 |
| line / branch coverage | 90% | bank 100% / 100%, scheduler 99.4% / 98.2%, top 99.5% / 98.6% | top 99.5% / 98.6% |
| mutants caught, all / control | 85% / 70% | top 26 of 30 / 18 of 20, bank 28 / 20 of 20, scheduler 30 / 17 of 20 | 26 of 30 / 18 of 20 |
| main clock, setup at SS | 1.200 ns | bank +50.1 ps, scheduler +19.8 ps, top +100.9 ps; flat +49.4 ps | top +96.1 ps; flat +49.4 ps |
| hold, SS and FF | 0 ps | bank +9.7 ps, scheduler +10.4 ps, top +10.5 ps; flat +10.3 ps at FF | top +10.5 ps; flat +10.4 ps |
| grant output / parser input delay | 480 ps (base), 600 / 576 ps (pin-move) | met in sign-off | met in sign-off |
| insertion delay, skew (flat, SS) | 595 ps, 100 ps | 373.7 ps, 40.4 ps (estimate) | same tree, frozen |
| cells, all levels | about 112,000 (estimate) | 149,916 placed and routed (4 x 27,275 + 35,737 + 5,079) | same, 35 resized |
| ECO changes, scheduler and top | at most 2% added or moved | not applicable | 0 added, 0 moved |
| utilization | banks 54%, scheduler 50% | 54.0%, 49.7% | the base's partitions |
| outline | about 1.6:1 | 322.16 x 201.6 um (1.60), 64,947 um2 against the 65,600 goal | same |
| channels between partitions | at most 12 um | 11.976 to 12.000 um | same |
| keep-out, 18 x 18 um at 35% | clear | clear (own check) | clear |
| SLVT share | at most 32% | 10.9% (own check) | 10.9% |
| IR drop | 0.6% per partition, 2.4% top | bank 0.43%, scheduler 0.44%, top 1.67% (estimates) | top 1.67% (estimate) |
| router violations, DRC, LVS | 0, pass | 0, pass at every level | 0, pass |
| equivalence with the RTL | proved | every level | the ECO netlist against the base RTL |

The cell count is the corrected planned size of
[runs/sizing.rst](runs/sizing.rst): about 27,300 placed cells per bank,
35,700 in the scheduler and 5,100 in the top's own logic, against the
requirements' estimates of 20,000, 22,000 and 10,000. Flat figures come
from the project's own checks on the same layouts; figures that rest on the
memory's typical-only timing and power view (paths through the memories,
power, IR drop, insertion delay to the memories) are estimates.

Closed: every sign-off item of both revisions, the reset crossing, the
channels, the top's mutant draw and the flat setup margin (review rows C1
to C4). Still open, and listed in
[doc/design_review.rst](doc/design_review.rst): W1 (a stalled sender that
keeps resending received bytes is never revoked), W3 and S5 (register reads
of sender state and the refill of a pending message have no bound in cycles
at one header per cycle; the specification shows that no bound is possible
without breaking that requirement), W4 (logic that no pin can observe, the
top's six surviving mutants), the NIC's bump map (the IR drop assumes bumps
on a 50 um pitch) and the memories' typical-only views.

## Running

The sign-off is the machine's `signoff` command (version 1.6d), which the
project needs installed, together with the tools named in
[tools/README.rst](tools/README.rst). The checks that every landing runs,
in about 20 minutes:

    bash .ci/run        # the same as: make ci

`make signoff` rebuilds every level from a clean checkout to GDS, builds
the pin-move revision on the routed base (`make eco`), runs the whole
sign-off of `occ_bank`, `occ_sched`, `occ_top` and `occ_top_eco` in that
order, then the project's own checks on both revisions, the equivalence
jobs (`make equiv`, `make eco-equiv`) and the ECO's change count (`make
eco-count`). `make handoff` then writes the hand-off views of both
revisions into `build/handoff/` (GDS, LEF, Liberty and SPEF at each corner,
netlist, SDC of each mode, and a manifest with checksums), `make
pin-orders` the pin order tables in `doc/pins/`, and `make pictures` the
routed pictures in `doc/images/`. Other targets: `make bench` (the twelve
testbench runs), `make vectors` and `make check-vectors` (the reference
model's vectors), `make place` and `make route-occ_top` (the layout),
`make model` (the protocol models, outside CI). `build/` may be a link to a
cache folder.
