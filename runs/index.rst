Runs
====

One row per run that reached a stage worth recording. Times are at the SS
corner with 5% OCV and 36 ps setup uncertainty unless the row says
otherwise. The record of each run that decided something is beside this
table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
     - record
   * - first placement
     - ``occ_bank``
     - db82884
     - global placement (list depth 28)
     - +16.9
     - 0
     - not timed
     - not routed
     - not routed
     - 4,675
     - 31,687
     - First synthesis and the list depth
   * - first placement
     - ``occ_sched``
     - db82884
     - global placement
     - +2.9
     - 0
     - not timed
     - not routed
     - not routed
     - 4,617
     - 33,784
     - First synthesis and the list depth
   * - first placement
     - ``occ_top``
     - db82884
     - global placement
     - -13.1
     - -13.1
     - not timed
     - not routed
     - not routed
     - 707
     - 4,684
     - First synthesis and the list depth
   * - CI placement
     - ``occ_bank``
     - d863895
     - global placement at the corrected outline
     - -7.7
     - -7.7
     - not timed
     - not routed
     - not routed
     - 3,930
     - 26,423
     - none (CI run on a clean clone, 19.7 minutes, 10 of 10 steps)
   * - CI placement
     - ``occ_sched``
     - d863895
     - global placement at the corrected outline
     - -4.0
     - -4.0
     - not timed
     - not routed
     - not routed
     - 4,600
     - 33,728
     - none (same CI run)
   * - first route
     - ``occ_bank``
     - 389fa1e
     - detailed route, fill
     - +12.5
     - 0
     - +1.3 (FF)
     - 0
     - 1,382, then 0
     - 4,010
     - 27,202
     - First routed partitions
   * - first route
     - ``occ_sched``
     - 389fa1e
     - detailed route, fill
     - +19.6
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 4,791
     - 35,730
     - First routed partitions
   * - first sign-off
     - ``occ_bank``
     - 4f84bef
     - sign-off (ir, electrical, mutants fail)
     - +53.9
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 3,998
     - 27,322
     - First sign-off of the bank
   * - first sign-off
     - ``occ_sched``
     - faaa264
     - sign-off, stopped at LVS (GDS older than the database)
     - not reached
     - not reached
     - not reached
     - 0
     - 0
     - not reached
     - 35,474
     - Sign-off of the scheduler
   * - second sign-off
     - ``occ_sched``
     - 7aa0362
     - sign-off (mutants fail)
     - +21.0
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 4,686
     - 35,474
     - Sign-off of the scheduler
   * - recorded sign-off
     - ``occ_bank``
     - 9c5d5d2
     - sign-off, PASS
     - +50.1
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 3,983
     - 27,275
     - First sign-off of the bank
   * - recorded sign-off
     - ``occ_sched``
     - 9c5d5d2
     - sign-off, PASS
     - +21.0
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 4,686
     - 35,474
     - Sign-off of the scheduler
   * - first sign-off
     - ``occ_top``
     - 675b935
     - sign-off (structure, crossings, equiv, rtl, ir fail; mutants open)
     - +79.0
     - 0
     - +14.3
     - 0 (about 200 edges over the adjusted capacity)
     - 0
     - 614
     - 5,235
     - First sign-off runs of the top
   * - second sign-off
     - ``occ_top``
     - b33bf14
     - sign-off up to IR (ir VSS 2.73% fails, reset crossing pending)
     - +98.7 (flow)
     - 0
     - +7.7 (FF, flow)
     - 0 (102 edges over the adjusted capacity)
     - not run
     - 720 (flow, with taps)
     - 5,060
     - First sign-off runs of the top
   * - third sign-off
     - ``occ_top``
     - fdc5387
     - sign-off up to LVS (electrical fails: scan enable 0.343 ns)
     - +32.6 (flow)
     - 0
     - +12.6 (FF, flow)
     - 0 (193 edges over the adjusted capacity)
     - not run
     - 757 (flow, with taps)
     - 5,388
     - First sign-off runs of the top
   * - fifth sign-off
     - ``occ_top``
     - 5dfa61c
     - sign-off (drc fails: M7.W.2; crossings, mutants open)
     - +70.2
     - 0
     - +11.1
     - 0 (210 edges over the adjusted capacity)
     - 116 (M7.W.2)
     - 625
     - 5,332
     - First sign-off runs of the top
   * - sixth sign-off
     - ``occ_top``
     - 32309b3
     - sign-off, OPEN (crossings, mutants pending)
     - +84.3
     - 0
     - +12.4
     - 0 (209 edges over the adjusted capacity)
     - 0
     - 599
     - 4,967
     - First sign-off runs of the top
   * - closing sign-off
     - ``occ_bank``
     - ae40fcc
     - sign-off, PASS (closing)
     - +50.1
     - 0
     - +9.7
     - 0
     - 0
     - 3,983
     - 27,275
     - Closing runs of the base
   * - closing sign-off
     - ``occ_sched``
     - ae40fcc
     - sign-off, PASS (closing)
     - +19.8
     - 0
     - +10.4
     - 0
     - 0
     - 4,681
     - 35,737
     - Closing runs of the base
   * - closing sign-off
     - ``occ_top``
     - ae40fcc
     - sign-off, PASS (closing)
     - +100.9
     - 0
     - +10.5
     - 0 (121 edges over the adjusted capacity)
     - 0
     - 619
     - 5,079
     - Closing runs of the base
   * - release sign-off
     - ``occ_bank``
     - 7035426
     - make signoff from a clean checkout, PASS
     - +50.1
     - 0
     - +9.7
     - 0
     - 0
     - 3,983
     - 27,275
     - Release run
   * - release sign-off
     - ``occ_sched``
     - 7035426
     - make signoff from a clean checkout, PASS
     - +19.8
     - 0
     - +10.4
     - 0
     - 0
     - 4,681
     - 35,737
     - Release run
   * - release sign-off
     - ``occ_top``
     - 7035426
     - make signoff from a clean checkout, PASS
     - +100.9
     - 0
     - +10.5
     - 0 (121 edges over the adjusted capacity)
     - 0
     - 619
     - 5,079
     - Release run
   * - release sign-off
     - ``occ_top_eco``
     - 7035426
     - make signoff from a clean checkout, PASS
     - +96.1
     - 0
     - +10.5
     - 0 (121 edges over the adjusted capacity)
     - 0
     - 619
     - 5,079
     - Release run
   * - hand-off check
     - ``occ_top``
     - bf8a4f6
     - timed from the base's hand-off files alone (self-contained SDC, sign-off's extraction)
     - +100.85
     - 0
     - +10.51
     - not routed again
     - not run
     - 722.8
     - 5,079
     - Hand-off views of both revisions
   * - hand-off check
     - ``occ_top_eco``
     - bf8a4f6
     - timed from the pin-move revision's hand-off files alone
     - +96.22
     - 0
     - +10.51
     - not routed again
     - not run
     - 722.8
     - 5,079
     - Hand-off views of both revisions
   * - silence-timer ECO on the routed scheduler
     - ``occ_sched``
     - 8c9dfd1
     - global route stopped (GRT-0232); the patch without the lift rule reached detailed route with 196,006 violations
     - -1,050.3 (global routes)
     - not read
     - +6.3
     - 67% of the die over capacity
     - not reached
     - not read
     - 35,737 + 7,535 added
     - Silence-timer ECO of the scheduler
   * - silence-timer scheduler, base margins
     - ``occ_sched``
     - 5a6e620
     - GDS and views (flow report)
     - -1.3
     - -1.3
     - +8.0
     - 0
     - 0
     - 5,422.8
     - 40,155
     - Silence-timer ECO of the scheduler
   * - release 1.1 sign-off
     - ``occ_sched_timer``
     - f502bfe
     - make signoff from a clean checkout, OPEN (frozen)
     - +12.8
     - 0
     - +7.3
     - 0
     - 0
     - 5,390.5
     - 40,999
     - Release 1.1 run
   * - release 1.1 sign-off
     - ``occ_top_timer``
     - f502bfe
     - make signoff from a clean checkout, OPEN (frozen, levels)
     - +96.1
     - 0
     - +10.5
     - 0
     - 0
     - 619
     - 5,079
     - Release 1.1 run
   * - silence-timer top, pin-move top against the new scheduler views
     - ``occ_top_timer``
     - f502bfe
     - timed at both corners and modes, nothing to repair (stage report)
     - +90.1 (router's extraction)
     - 0
     - +12.7
     - not routed again
     - not run
     - 722.8
     - 5,079
     - Top of the silence-timer revision
   * - silence-timer scheduler, 45 ps and 65 ps margins
     - ``occ_sched``
     - f502bfe
     - GDS and views (flow report), the layout taken
     - +7.1
     - 0
     - +8.8
     - 0
     - 0
     - 5,471.6
     - 40,999
     - Silence-timer ECO of the scheduler
   * - silence-timer bank ECO, raise flag
     - ``occ_bank``
     - 812be65
     - GDS and views (flow report), 46 cells added
     - +24.9
     - 0
     - +11.2
     - 0
     - 0
     - 4,037.0
     - 27,321
     - Silence-timer ECO of the bank
   * - silence-timer scheduler ECO, revoked entries kept
     - ``occ_sched``
     - 143bc61
     - cone stage only: 1,283 ends changed, 1,877 to 4,478 gates to copy
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - not placed
     - Silence-timer ECO of the scheduler on the raise flag
   * - silence-timer scheduler ECO, arrivals gated at the inputs
     - ``occ_sched``
     - 3d459ed
     - GDS and views (flow report), 8 cells added
     - +6.8
     - 0
     - +11.6
     - 0
     - 0
     - 4,763.4
     - 35,745
     - Silence-timer ECO of the scheduler on the raise flag
   * - silence-timer top, four new nets
     - ``occ_top_timer``
     - 3d459ed
     - GDS (stage report), nothing to repair
     - +90.1 (router's extraction)
     - 0
     - +12.7
     - 0
     - 0
     - 722.8
     - 5,079
     - Top of the silence-timer revision on the raise flag
   * - release 1.2, make signoff from a clean checkout
     - all seven configurations
     - 3d459ed, silence-timer top and bank again at c7c5953
     - sign-off of every level, hand-off and its check
     - top +96.1 (silence-timer), +100.9 (base)
     - 0
     - +10.5
     - 0
     - 0, pass
     - 722.8 (top)
     - 150,108 (silence-timer, all levels)
     - Release 1.2 run
   * - 900 MHz grade gap, release 1.2's layouts at 1,111 ps
     - every level and flat
     - dee03d0 (release 1.2 layouts)
     - timing only
     - bank -55.0, scheduler -78.3, top +11.6, flat -55.0
     - 15, 444, 0 and 156 failing endpoints
     - not timed
     - not routed again
     - not routed again
     - as release 1.2
     - 150,108
     - 900 MHz grade: the gap from release 1.2
   * - 900 MHz grade, layout from synthesis
     - ``occ_bank``, ``occ_sched``
     - 4a768f7
     - GDS and views (flow report), sign-off in full
     - bank +63.1, scheduler +8.9 (sign-off)
     - 0
     - +8.7, +7.1 (sign-off, FF)
     - 0
     - 0, pass
     - 3,980.6, 4,721.0
     - 27,282, 36,387
     - 900 MHz grade: layout from synthesis
   * - 900 MHz grade top, hold ECO at the grant pins
     - ``occ_top_900``
     - 59d75c6
     - GDS (stage report), sign-off in full
     - +47.3 (sign-off)
     - 0
     - +13.1 (sign-off, FF); flat +11.0
     - 0
     - 0, pass
     - 614.9
     - 5,182
     - 900 MHz grade: layout from synthesis
   * - release 1.3, make signoff from a clean checkout
     - all ten configurations
     - 3f746a0
     - sign-off of every level, hand-off and its check
     - grade top +47.3, bank +63.1, scheduler +8.9
     - 0
     - +13.1, +8.7, +7.1 (grade)
     - 0
     - 0, pass
     - 614.9 (grade top)
     - 150,697 (grade, all levels)
     - Release 1.3 run
   * - spare revision of the 900 MHz grade
     - ``occ_bank_900_spare``, ``occ_sched_900_spare``, ``occ_top_900_spare``
     - 5f3c585
     - spares placed, tied, clocked, stitched and routed (stage report), sign-off in full
     - bank +43.3, scheduler +2.5, top +28.1 (flow)
     - 0
     - +5.8, +6.0, +9.1 (flow, FF)
     - 0
     - 0, pass
     - as the grade, with 1.72 um2 a module
     - 27,834, 37,119, 5,758 (with the spares)
     - Spare revision of the 900 MHz grade
   * - metal-only T13 fix of the spare scheduler, third attempt
     - ``occ_sched_900_metal``
     - 9768d2e
     - spares wired and the changed nets routed (stage report), sign-off in full
     - -552.3 (flow), -496.4 (sign-off)
     - 138 failing endpoints at SS
     - +1.9 (flow, FF), +1.4 (sign-off)
     - 0
     - 0, pass
     - 4,825.9
     - 37,119 (none added)
     - Metal-only ECO of the scheduler
   * - release 1.4, make signoff from a clean checkout
     - all thirteen configurations
     - df6b6d8
     - sign-off of every level, hand-off and its check
     - spare top +41.5, bank +59.3, scheduler +9.3
     - 0
     - +7.9, +6.7, +5.4 (spare revision)
     - 0
     - 0, pass
     - 697.4 (spare top)
     - 154,213 (spare revision, all levels)
     - Release 1.4 run
   * - spare top with the modules' own clock and ``scan_en`` drivers
     - ``occ_top_900_spare``
     - eef01d4
     - spares placed and routed (stage report), sign-off in full
     - +35.0 (flow), +47.6 (sign-off)
     - 0
     - +4.8 (flow, FF), +4.5 (sign-off)
     - 0
     - 0, pass
     - 697.4
     - 5,758
     - Spare revision of the 900 MHz grade
   * - release 1.4, make signoff from a clean checkout, first try of the
       local drivers
     - all thirteen configurations
     - a6fc1c0
     - sign-off of every level, hand-off and its check; make signoff FAIL
       on the spare revision's own clock check alone
     - spare top +47.6, bank +59.3, scheduler +9.3
     - 0
     - +4.5, +6.7, +5.4 (spare revision)
     - 0
     - 0, pass
     - 697.4 (spare top)
     - 154,213 (spare revision, all levels)
     - Release 1.4 run
   * - release 1.4, make signoff from a clean checkout
     - all thirteen configurations
     - b314e4a
     - sign-off of every level, hand-off and its check
     - spare top +47.6, bank +59.3, scheduler +9.3
     - 0
     - +4.5, +6.7, +5.4 (spare revision)
     - 0
     - 0, pass
     - 697.4 (spare top)
     - 154,213 (spare revision, all levels)
     - Release 1.4 run
   * - grade scheduler trials for the number of revocation records
     - ``occ_sched_900`` and its spare stage
     - 126a5b0 (trial copies)
     - final and spare stage in the flow
     - +3.3 (four records), -1.7 (eight, two clear ports)
     - 0
     - +11.9 (four records)
     - 0
     - 0
     - 5,040 after synthesis (four records)
     - 36,545 (four records)
     - Mended RTL
   * - top routing trials on the four-record partitions
     - ``occ_top``, ``occ_top_eco``
     - a2e4bb0
     - final
     - +131.8 (layer adjustment 0.30), +87.6 (pin-move)
     - 0
     - +16.4
     - 0
     - 0 (8 faults with padding 2)
     - 787.6
     - 5,582
     - Mended RTL
   * - silence-timer scheduler ECO trials
     - ``occ_sched_timer``
     - 1bee8d1 (trial builds)
     - incremental route
     - -1.8 at best (density 0.55); 34 opens at 0.60
     - not recorded
     - +20.4
     - 0
     - 34 opens at 0.60
     - not recorded
     - not recorded
     - Mended RTL
   * - release 1.5, make signoff from a clean checkout
     - all thirteen configurations
     - 91e6c2b
     - sign-off of every laid-out level; silence-timer scheduler, its top
       and the spare top not laid out; make signoff FAIL
     - top +140.7, bank +44.0, scheduler +20.2 (base); grade top +64.4
     - 0
     - +16.2, +5.8, +11.0 (base)
     - 0
     - 0 but one M5 short in the grade scheduler
     - 787.6 (base top)
     - 5,582 (base top)
     - Release 1.5 run
   * - grade top, layer adjustment 0.25, over the a2732a6 scheduler
     - ``occ_top_900``
     - 2226804
     - detailed route; the hold ECO stopped on two opens
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 2 (V4 cut spacing, M3 short at 195.2, 8.7 um)
     - not recorded
     - not recorded
     - Release 1.5 run
   * - grade top, chain 4 restitched
     - ``occ_top_900``
     - ba0c147
     - routed; crossings, slack, electrical, routing and seven other layout checks PASS, equivalence PASS
     - +122.3
     - 0
     - +14.5
     - 0
     - 0
     - 720.1
     - 5,291
     - Release 1.5 run
   * - spare partitions on the a2732a6 grade
     - ``occ_bank_900_spare``, ``occ_sched_900_spare``
     - 914dfbb
     - bank's spare stage and views; the scheduler's stage stopped on setup
     - bank +40.4, scheduler -23.8
     - not recorded
     - bank +3.0 (FF), scheduler +9.1 (FF)
     - 0
     - 0
     - not recorded
     - not recorded
     - Release 1.5 run
   * - spare top stage trials (scratch folder)
     - ``occ_top_900_spare``
     - 28902c4
     - spare stage, routed; on release 1.5's grade top and on the new one
     - +52.5 (release 1.5 top), +8.6 (new top)
     - 0
     - +9.2 and +6.2 (FF)
     - 0
     - 0
     - not recorded
     - not recorded
     - Release 1.5 run
   * - release 1.5 grade scheduler laid out again on four threads
     - ``occ_sched_900``
     - 91e6c2b (copy of the tree)
     - final and GDS; the old route stage passed one M5 short
     - +3.3 (flow)
     - 0
     - +11.9 (flow)
     - 0
     - 1 M5 short, ``_01735_`` to ``_22418_``
     - 4,913.3
     - 36,545
     - Mended RTL
   * - route stage with the check of the block, on release 1.5's
       ``8_route.odb``
     - ``occ_sched_900``
     - 0f24a81
     - detailed route: two further calls, repair route of 148 nets
     - not timed
     - not timed
     - not timed
     - 0
     - 1 short before, 0 after (2 opens when only the marker nets were
       routed again)
     - 4,913.3
     - 36,545
     - Mended RTL
   * - grade scheduler rebuilt with the lift fix
     - ``occ_sched_900``
     - 0f24a81 (RTL of a2732a6)
     - sign-off FAIL on setup at SS; frozen not run
     - -20.0 (23 of 7,953 endpoints)
     - -121
     - +9.6 at FF
     - 0
     - 0
     - 4,924.1
     - 36,909
     - Mended RTL
   * - base scheduler on the lift of the edge, slew margin only
     - ``occ_sched``
     - a2732a6 (trial build)
     - final
     - -14.7
     - -219.7
     - +7.4
     - 0
     - 0
     - 4,932
     - 37,431
     - Mended RTL
   * - base scheduler, logic rebuilt in the tree's repair, slew repair with scan_en released
     - ``occ_sched``
     - 8ac7193
     - sign-off: 27 checks pass, electrical fails only on its stale pending row
     - +22.9 (sign-off +28.8)
     - 0
     - +8.3 (sign-off +11.4 at FF)
     - 0
     - 0
     - 4,994
     - 37,985
     - Mended RTL
   * - silence-timer scheduler ECO trials on the rebuilt base
     - ``occ_sched_timer``
     - 8ac7193 (trial builds)
     - incremental route
     - -24.9 (gates behind the repeaters), +4.5 (in their places), on global routes
     - not recorded
     - +9.4
     - 0
     - 12 and 13 opens
     - not recorded
     - not recorded
     - Mended RTL
   * - silence-timer scheduler ECO, gates in the repeaters' places, signal nets routed again
     - ``occ_sched_timer``
     - 6a6bc9e
     - sign-off stopped after frozen failed (four repeaters removed)
     - +21.8
     - 0
     - +7.9
     - 0
     - 0
     - 4,994
     - 37,986
     - Mended RTL
   * - silence-timer scheduler ECO, gates beside the repeaters, signal nets routed again
     - ``occ_sched_timer``
     - 783776c
     - sign-off of frozen, slack, electrical, routing and parasitics: electrical fails (port buffers)
     - +12.3 (sign-off +11.3)
     - 0
     - +6.4 (sign-off +9.4)
     - 0
     - 0
     - 4,995
     - 37,990
     - Mended RTL
   * - silence-timer scheduler ECO, new pins buffered, gates behind the repeaters
     - ``occ_sched_timer``
     - d6be680
     - sign-off of frozen, slack, electrical, routing and parasitics: all pass (partial)
     - +9.2 (sign-off +8.5)
     - 0
     - +6.7 (sign-off +9.2 at FF)
     - 0
     - 0
     - 4,995
     - 37,994
     - Mended RTL
   * - grade scheduler, remap in the tree's repair
     - ``occ_sched_900``
     - 1adc49a
     - final and views, seven threads
     - +30.0 (flow)
     - 0
     - +10.3 (FF, flow)
     - 0
     - 0
     - 4,972.6
     - 37,245
     - Release 1.6 run
   * - grade scheduler, slots' counts formed both ways, no remap
     - ``occ_sched_900``
     - decc933 (not in main)
     - final and views, seven threads
     - -40.7 (flow)
     - -1,212.8
     - +4.5 (FF, flow)
     - 0
     - 0
     - 4,968.9
     - 37,243
     - Release 1.6 run
   * - grade scheduler, remap, setup margin 15 ps
     - ``occ_sched_900``
     - 3709739 with the margin changed
     - detailed route; the stage stopped on 40 markers
     - +18.4 (global route)
     - 0
     - +14.0 (FF, global route)
     - 0
     - 40
     - 4,941.5
     - not recorded
     - Release 1.6 run
   * - grade scheduler, remap, setup margin 20 ps
     - ``occ_sched_900``
     - 3709739 with the margin changed
     - final and views, seven threads
     - +31.4 (flow)
     - 0
     - +7.2 (FF, flow)
     - 0
     - 0
     - 5,019.7
     - not recorded
     - Release 1.6 run
   * - spare scheduler on the remap grade
     - ``occ_sched_900_spare``
     - 1adc49a with remap in the grade
     - spare stage, routed, views
     - +15.3 (flow)
     - 0
     - +7.4 (FF, flow)
     - 0
     - 0
     - not recorded (52.3% of the core)
     - not recorded
     - Release 1.6 run
   * - release 1.6 run, base and pin-move revision
     - ``occ_bank``, ``occ_sched``, ``occ_top``, ``occ_top_eco``
     - 75c6186
     - sign-off, all PASS
     - +50.9, +28.8, +122.7, +93.2
     - 0
     - +4.1, +11.4, +11.3, +11.3 (FF)
     - 0
     - 0
     - 4,051.6, 4,994.1, 697.6 (top)
     - 27,472, 37,985, 4,923 (top)
     - Release 1.6 run
   * - release 1.6 run, silence-timer revision
     - ``occ_bank_timer``, ``occ_sched_timer``, ``occ_top_timer``
     - 75c6186
     - sign-off, all PASS
     - +47.4, +8.5, +93.2
     - 0
     - +4.8, +9.2, +11.3 (FF)
     - 0
     - 0
     - 4,056.9, 4,995.1, 698.2 (top)
     - 27,516, 37,994, 4,923 (top)
     - Release 1.6 run
   * - release 1.6 run, 900 MHz grade
     - ``occ_bank_900``, ``occ_sched_900``, ``occ_top_900``
     - 75c6186
     - sign-off: bank PASS, scheduler FAIL (one port without a buffer), top FAIL (crossings, levels)
     - +62.7, +32.0, +53.0 (top, flow)
     - 0
     - +10.0, +11.0, +17.3 (top, flow, FF)
     - 0
     - 0
     - 4,057.6, 4,972.6, 735.3 (top)
     - 27,148, 37,245, 5,420 (top)
     - Release 1.6 run
   * - release 1.6 run, spare revision
     - ``occ_bank_900_spare``, ``occ_sched_900_spare``, ``occ_top_900_spare``
     - 75c6186
     - sign-off: bank PASS, scheduler FAIL (the same port), top FAIL (electrical, crossings, clocks, levels)
     - +60.2, +30.2, not recorded
     - 0
     - +9.4, +9.9, +13.7 (top, flow, shift at FF)
     - 0
     - 0
     - not recorded
     - 27,700, 38,001, not recorded
     - Release 1.6 run
   * - grade scheduler, ports' buffers held through the remap repair
     - ``occ_sched_900``
     - 3fe462b with the change of 19cc668
     - final and views, four threads; no input but scan_en reaches logic without a buffer
     - +30.8 (flow)
     - 0
     - +10.3 (FF, flow)
     - 0
     - 0
     - 5,000.9
     - 37,143
     - Release 1.6 run
   * - spare revision, equivalence on a checked copy
     - ``occ_bank_900_spare``, ``occ_sched_900_spare``, ``occ_top_900_spare``
     - 97e34da on the release 1.6 run's layouts
     - equivalence with the patched RTL: all three proved, the scheduler in 29.6 s on four threads
     - as the release 1.6 run
     - as the release 1.6 run
     - as the release 1.6 run
     - as the release 1.6 run
     - as the release 1.6 run
     - as the release 1.6 run
     - 27,700, 38,001, as the release 1.6 run (top)
     - Equivalence of the spare revision
   * - spare top, scan links and clock taps chosen together
     - ``occ_top_900_spare``
     - e59636a, grade top of 49e2334
     - sign-off, crossings, electrical, clocks, slack and frozen PASS
     - +85.9
     - 0
     - +13.3 (FF)
     - 0
     - not run
     - not recorded
     - 5,321 and 564 spares
     - Spare revision of the 900 MHz grade
   * - grade scheduler, full sign-off with the ports' buffers held
     - ``occ_sched_900``
     - 4e15179 (working build)
     - ``SIGNOFF PASS``, 30 passed; 46.1 mW, IR 0.48% (estimates)
     - +37.3
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - not recorded
     - 37,143
     - Release 1.7 run
   * - grade top, full sign-off on the new stitching
     - ``occ_top_900``
     - 4e15179 (working build)
     - every check passed but levels, whose pending row then went; 218.7 mW, IR 1.80% (estimates)
     - +85.9
     - 0
     - +15.5 (FF)
     - 0
     - 0
     - not recorded
     - 5,321
     - Release 1.7 run
   * - spare bank, full sign-off
     - ``occ_bank_900_spare``
     - 1c43f2b (working build)
     - ``SIGNOFF PASS``; 42.7 mW, IR 0.46% (estimates)
     - +60.2
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - not recorded
     - 27,700
     - Release 1.7 run
   * - spare scheduler, electrical, slack and clocks
     - ``occ_sched_900_spare``
     - 1c43f2b (working build)
     - sign-off ``--only electrical,slack,clocks``: 3 of 3 passed, clocks 10 of 10
     - +36.6
     - 0
     - +9.7 (FF)
     - not run
     - not run
     - not recorded
     - not recorded
     - Release 1.7 run
   * - CI on a clean clone
     - all
     - 2abbeb7
     - ``bash .ci/run``: 15 of 15 steps passed in 918 s, beside the release 1.7 run's layouts
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - README
   * - release 1.7 run, first start: silence-timer scheduler's ECO
     - ``occ_sched_timer``
     - 2abbeb7
     - ECO stopped on its own setup check after the routed SLVT swap
     - -5.9
     - not recorded
     - +6.1 (FF)
     - 0
     - 0
     - not recorded
     - not recorded
     - Release 1.7 run
   * - silence-timer scheduler's ECO, trials of the base and the gates (eight)
     - ``occ_sched``, ``occ_sched_timer``
     - 2abbeb7 with each trial's change
     - ECO stage; the best that kept the held buffers ended at +1.1 ps (35 ps input reserve and a gate at each load)
     - -50.6 to +1.1
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
     - 37,217 to 37,513 (base)
     - Release 1.7 run
   * - ports' buffers held in the grade's scheduler only
     - ``occ_sched``, ``occ_sched_timer``
     - ae6edee (trial before the commit)
     - base scheduler as in release 1.6; ECO closed
     - +9.2
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 4,994.1 (base)
     - 37,985 (base), 37,994 (ECO)
     - Release 1.7 run
   * - release 1.7 run, clean checkout, second start
     - all thirteen levels
     - ae6edee
     - ``make signoff: PASS``; thirteen ``SIGNOFF PASS``, own checks 7 of 7 in five steps, equivalence, coverage, change counts, hand-off
     - +8.5 (worst, ``occ_sched_timer``)
     - 0
     - +4.1 (FF, worst, ``occ_bank``)
     - 0
     - 0
     - see runs/signoff.csv
     - 27,472 to 37,994 (partitions), 4,923 to 5,885 (tops)
     - Release 1.7 run
   * - CI on a clean clone
     - all
     - f5ec542
     - ``bash .ci/run``: 15 of 15 steps passed in 1,070 s, nothing else running
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - README
   * - scheduler with a record for every sender, normal effort
     - ``occ_sched``
     - ca84580
     - routed, 50.5% of 118.6 x 181.6 um
     - -26.2
     - -622.7
     - +6.5 (FF)
     - 0
     - 0
     - 9,579.2
     - 67,780
     - Revocation records for every sender
   * - repairs at high effort and on the routed wires
     - ``occ_sched``, ``occ_sched_timer``
     - de0ec59
     - routed, 51.2%; ECO closed at +23.7
     - +40.1
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 9,728.4
     - 68,239
     - Revocation records for every sender
   * - grade scheduler, revoked set in a region
     - ``occ_sched`` (900 MHz)
     - 10b957a
     - routed, 51.2%; setup missed
     - -10.7
     - -203.9
     - +7.6 (FF)
     - 0
     - 0
     - 9,722.1
     - 68,413
     - Revocation records for every sender
   * - sign-off of the new layouts, each run on its own
     - base, pin-move and silence-timer levels
     - f179a1b
     - see the README's table
     - +18.6 (worst, ``occ_sched_timer``)
     - 0
     - +4.1 (FF, ``occ_bank``)
     - 0
     - 0
     - see runs/signoff.csv
     - 27,472 to 68,247 (partitions), 5,492 (tops)
     - Revocation records for every sender
   * - CI on a clean clone
     - all
     - f179a1b
     - ``bash .ci/run``: 15 of 15 steps passed in 916 s, beside sign-off runs
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - README
   * - sign-off again after the bench and bump-map changes
     - ``occ_bank``, ``occ_sched``; tops' items alone
     - 2c6f251, 0ff7525
     - ``occ_sched`` and ``occ_bank`` ``SIGNOFF PASS``; the tops' crossings, power, IR and levels pass alone; ``occ_sched_timer``'s SDC audit times out again
     - +44.1 (``occ_sched``)
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 9,627.7
     - 68,239
     - Revocation records for every sender
   * - CI on a clean clone
     - all
     - 8a2a243
     - ``bash .ci/run``: 15 of 15 steps passed in 736 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - README
   * - grade scheduler, slots' counts capture later
     - ``occ_sched`` (900 MHz)
     - f6e428b
     - routed, 51.2%; ``SIGNOFF PASS``
     - +10.4 (flow), +16.8 (sign-off)
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 9,633.9
     - 68,048
     - 900 MHz grade on the revocation records
   * - grade top, scan chain through the reset synchronizer
     - ``occ_top`` (900 MHz)
     - 6cf03a8
     - routed; ``SIGNOFF PASS``
     - +43.8
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 622
     - 5,251
     - 900 MHz grade on the revocation records
   * - spare revision of the grade
     - ``occ_bank``, ``occ_sched``, ``occ_top`` (spare)
     - b4c3a40
     - routed; partitions ``SIGNOFF PASS``, top 26 items passed (clean clone), power, IR and levels alone
     - +15.3 (``occ_sched``)
     - 0
     - +9.4 (FF, ``occ_bank``)
     - 0
     - 0
     - 9,830 (``occ_sched``)
     - 27,700, 69,416 and 5,983
     - 900 MHz grade on the revocation records
   * - make signoff from a clean checkout, then single levels
     - all
     - a0cf0a3
     - ``make signoff: FAIL``; 9 of 13 levels ``SIGNOFF PASS`` in it, the other four in whole runs of their own after it
     - +16.8 (``occ_sched_900``)
     - 0
     - +4.1 (FF, ``occ_bank``)
     - 0
     - 0
     - not read
     - not read
     - 900 MHz grade on the revocation records
   * - CI on a clean clone
     - all
     - 83c7c6d
     - ``bash .ci/run``: 15 of 15 steps passed in 784 s (1239d24: 861 s)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - README
