# Basella-OCC

Basella-OCC is the receive overcommitment controller of one 800G NIC port.
Parser headers arrive from the west at up to one per cycle, four message
banks keep 1,024 messages and a sorted list of their shortest grantable
ones, and a grant scheduler sends at most one 64-bit grant per cycle out of
the north edge on a credit link. The host queue manager opens and closes
messages from the south, and a register port on its own 250 MHz clock
configures the block. It is built in ASAP7 at 833 MHz in three levels:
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

## Status

The base revision is **signed off**: after the last RTL change, every level
was rebuilt from a clean checkout of commit `ae40fcc`, and the whole
sign-off of `occ_bank`, `occ_sched` and `occ_top` ended in `SIGNOFF PASS`
at each level, with the project's own checks (7 of 7) and the equivalence
jobs (3 of 3) passing on the same layouts
([runs/closing.rst](runs/closing.rst), [runs/signoff.csv](runs/signoff.csv)).
[signoff/pending](signoff/pending) is empty. The pin-move revision of the
next stepping is described in [runs/occ_top_eco.rst](runs/occ_top_eco.rst).

The RTL was frozen at commit `79b9c4d`. One change followed, with its
reason from the top's sign-off report: the reset bypass became one kit cell
(commit `be26072`, [doc/plan.rst](doc/plan.rst), *RTL freeze*).

| target | requirement | base, closing runs at `ae40fcc` |
| --- | --- | --- |
| headers accepted per 1,000 cycles | 1,000 | 1,000 (sign-off bench, every level) |
| header to grant, no contention | at most 9 cycles | 8 (sign-off bench) |
| testbench runs | all pass | 12 of 12 runs, with the clock and reset items of the bench check (16 of 16) |
| line / branch coverage | 90% | bank 100% / 100%, scheduler 99.4% / 98.2%, top 99.5% / 98.6% |
| mutants caught, all / control | 85% / 70% | top 26 of 30 / 18 of 20, bank 28 / 20 of 20, scheduler 30 / 17 of 20 |
| main clock, setup at SS | 1.200 ns | bank +50.1 ps, scheduler +19.8 ps, top +100.9 ps; flat +49.4 ps |
| hold, SS and FF | 0 ps | bank +9.7 ps, scheduler +10.4 ps, top +10.5 ps; flat +10.3 ps at FF |
| insertion delay, skew (flat, SS) | 595 ps, 100 ps | 373.7 ps, 40.4 ps (estimate, typical memory views) |
| cells, all levels | about 112,000 (estimate) | 149,916 placed and routed (4 x 27,275 + 35,737 + 5,079) |
| utilization | banks 54%, scheduler 50% | 54.0%, 49.7% |
| outline | about 1.6:1 | 322.16 x 201.6 um (1.60), 64,947 um2 against the 65,600 goal |
| channels between partitions | at most 12 um | 11.976 to 12.000 um |
| keep-out, 18 x 18 um at 35% | clear | clear (own check) |
| SLVT share | at most 32% | 10.9% of all cells (own check) |
| IR drop | 0.6% per partition, 2.4% top | bank 0.43%, scheduler 0.44%, top 1.67% (estimates) |
| router violations, DRC, LVS | 0, pass | 0, pass at every level |
| equivalence with the RTL | proved | every level (sign-off and `make equiv`) |

The cell count is the corrected planned size of
[runs/sizing.rst](runs/sizing.rst): about 27,300 placed cells per bank,
35,700 in the scheduler and 5,100 in the top's own logic, against the
requirements' estimates of 20,000, 22,000 and 10,000. Flat figures come
from the project's own checks on the same layouts; figures that rest on the
memory's typical-only timing and power view (paths through the memories,
power, IR drop) are estimates.

Still open, and listed in [doc/design_review.rst](doc/design_review.rst):
W1 (a stalled sender that keeps resending received bytes is never revoked),
W3 and S5 (register reads of sender state and the refill of a pending
message have no bound in cycles at one header per cycle; the specification
shows that no bound is possible without breaking that requirement), and W4
(logic that no pin can observe, the top's six surviving mutants).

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
