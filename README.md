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

The block is **not signed off**. Both partitions pass their whole sign-off
(`SIGNOFF PASS` for `occ_bank` and `occ_sched`, at commit `9c5d5d2`). The
top's sixth whole run, on the routed and merged layout of commit `32309b3`,
ends `SIGNOFF OPEN`: 27 groups pass, and the two items left open stand in
[signoff/pending](signoff/pending): the reset crossing that synthesis folds
into a consensus gate, and the top's mutant draw at 80% against 85%. The
project's own utilization check still fails the two middle channels at
12.024 um against 12 um. The pin-move revision has not been started. All
three runs are recorded in [runs/signoff.csv](runs/signoff.csv) and
[runs/index.rst](runs/index.rst).

RTL freeze was declared at commit `79b9c4d`, the last RTL change; from
then on an RTL change needs a reason from a report, a review or a failing
test.

| target | requirement | measured | from |
| --- | --- | --- | --- |
| headers accepted per 1,000 cycles | 1,000 | 1,000 | bench `workload`, sign-off bench check |
| header to grant, no contention | at most 9 cycles | 8 | bench `latency` |
| testbench runs | all pass | 12 of 12 | `make bench`, CI at commit `d863895` |
| line and branch coverage | 90% | 100% and 100% (bank) | partition sign-off runs |
| mutants caught, top / bank / scheduler | 85% and 70% | 80% and 90% / 93% and 100% / 100% and 85% | [runs/mutants.rst](runs/mutants.rst) |
| placed timing at SS, before the tree | within 60 ps of 1.200 ns | bank -7.7 ps, scheduler -4.0 ps (CI at `d863895`), top +24.7 ps (`db82884`) | [runs/index.rst](runs/index.rst) |
| main clock, setup at SS | 1.200 ns | bank +50.1 ps, scheduler +21.0 ps, top +84.3 ps, flat +31.6 ps | sign-off runs; own flat timing check on `32309b3` |
| hold at SS and FF | 0 ps | bank +23.2 / +9.7 ps, scheduler +32.0 / +12.0 ps, top +12.4 ps worst, flat +23.2 / +10.9 ps | same |
| insertion delay, skew (flat) | 595 ps, 100 ps | 358.5 ps, 47.9 ps at SS (estimate) | own clock-tree check on `32309b3` |
| cells, all levels | about 112,000 | 149,541 placed and routed (4 x 27,275 + 35,474 + 4,967) | [runs/sizing.rst](runs/sizing.rst), routed runs |
| utilization | banks 54%, scheduler 50% | 54.0%, 49.7% | partition sign-off runs |
| outline | about 1.6:1 | 322.2 x 201.6 um (1.60) | [doc/plan.rst](doc/plan.rst) |
| channels between partitions | at most 12 um | 12.000 and 11.968 um beside the scheduler, 12.024 um in the middle (open) | own utilization check after `6fe028f` |
| keep-out, 18 x 18 um at 35% | clear | clear | own keep-out check |
| SLVT share | at most 32% | 10.6% | own SLVT check |
| IR drop | 0.6% per partition, 2.4% top | bank 0.43%, scheduler 0.44%, top VDD 1.67% and VSS 1.57% (estimates) | sign-off runs, [runs/occ_top_signoff.rst](runs/occ_top_signoff.rst) |
| router violations, DRC | 0 | 0 at every level | sign-off runs |
| equivalence with the RTL | proved | every level | `make equiv`, sign-off `equiv` |

Open items stand in [signoff/pending](signoff/pending), and the review
table lists the weaknesses that are still open. Figures that rest on the
memory's typical-only timing and power view (paths through the memories,
power, IR drop) are estimates.

## Running

The sign-off is the machine's `signoff` command (version 1.6d), which the
project needs installed, together with the tools named in
[tools/README.rst](tools/README.rst). The checks that every landing runs,
in about 20 minutes:

    bash .ci/run        # the same as: make ci

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
whole sign-off of `occ_bank`, `occ_sched` and `occ_top` in that order, then
the project's own checks and the equivalence jobs. Other targets: `make
bench` (the twelve testbench runs), `make vectors` and `make check-vectors`
(the reference model's vectors), `make place` and `make route-occ_top`
(the layout), `make model` (the protocol models, outside CI). `build/` may
be a link to a cache folder.
