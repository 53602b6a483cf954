Runs
====

Each row is one run of the flow or of a check that decided something. Setup slack is at
ss_100C_1v60 with 5% OCV, the specification's uncertainties and ideal clocks until the clock tree
exists, and hold is the worst over the corners from the tree on. Up to detailed routing the figures
are the flow's own estimates, and from r06 on they are sign-off's. Area is the standard-cell area
without the macros. A record of each run stands beside this table.

``runs/signoff.csv`` holds the figures of the last recorded sign-off run. ``signoff run --record``
(``make signoff SIGNOFF_FLAGS=--record``) writes it, and it is not edited by hand.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - clk_core WNS / TNS (ns), from r05 the worst setup scene
     - clk_fft WNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells / area
   * - `r01 <r01_first_synthesis.rst>`_
     - ca15844
     - synthesis
     - +0.19 (estimate)
     - n/a
     - not timed
     - n/a
     - n/a
     - 41,108 cells, 0.40 mm2
   * - `r02 <r02_first_placement.rst>`_
     - 419b4a2
     - detailed placement
     - +0.208 / 0
     - +7.317
     - not timed
     - not routed
     - not routed
     - 67,059 instances
   * - `r03 <r03_track_update_path.rst>`_
     - c0472cb
     - detailed placement
     - -0.553 / -3.534
     - +7.207
     - not timed
     - not routed
     - not routed
     - 58% of the core
   * - `r03 <r03_track_update_path.rst>`_
     - d2f55bc
     - detailed placement
     - +0.252 / 0
     - +6.238
     - not timed
     - not routed
     - not routed
     - 39,311 synthesized cells
   * - `r04 <r04_checks.rst>`_
     - fe471d1
     - equivalence, bench, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - placed netlist equal to the RTL
   * - `r05 <r05_first_route.rst>`_
     - 543c6f5
     - global route, first try
     - -0.499 / -1.268
     - not split by clock
     - +0.101
     - 1,124 tracks
     - not routed
     - 58% of the core
   * - `r05 <r05_first_route.rst>`_
     - 543c6f5
     - detailed route
     - +0.843 / 0 (flow's rules)
     - not split by clock
     - -0.009 (1 endpoint)
     - 5 tracks at global route
     - 0 router markers
     - 589,285 um2
   * - `r06 <r06_first_signoff.rst>`_
     - 543c6f5, final stage before 57a4802
     - whole sign-off, FAIL
     - +0.295 / 0
     - not split by clock
     - +0.089
     - n/a
     - 4 (npc.2), 11 slew pins
     - 589,285 um2, 54,044 cells
   * - `r07 <r07_signoff_pass.rst>`_
     - 6fcdca8
     - whole sign-off, PASS
     - +0.320 / 0
     - not split by clock
     - +0.095
     - 6 tracks at global route
     - 0
     - 593,135 um2, 53,897 cells
   * - `r08 <r08_clean_rebuild.rst>`_
     - 07458db
     - make signoff from a clean clone, PASS
     - +0.320 / 0
     - not split by clock
     - +0.095
     - 6 tracks at global route
     - 0
     - 593,135 um2, 53,897 cells
   * - `r09 <r09_tree_sizing.rst>`_
     - e797233
     - whole sign-off, PASS, with one own check's tool fixed and run again
     - +0.234 / 0
     - not split by clock
     - +0.144
     - 19 tracks at global route
     - 0
     - 590,571 um2, 55,490 cells
   * - `r10 <r10_grid_pins.rst>`_
     - 49953ba (e616709 with the grid change)
     - final, with sign-off's power and ir only
     - +0.181 / 0 (flow's estimate)
     - not split by clock
     - +0.135 (flow's estimate)
     - not recorded
     - not run
     - not recorded
   * - `r11 <r11_equivalence.rst>`_
     - e616709
     - equivalence of the synthesized netlist, register by register
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 39,311 synthesized cells, unchanged
   * - `r12 <r12_views_readback.rst>`_
     - views of the r13 layout, view scripts of the release
     - hand-off views read back, PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 254 pins, 0 mismatches
   * - `r13 <r13_closure.rst>`_
     - 7930d13
     - make signoff, FAIL on the record only
     - +0.152 / 0
     - +6.241
     - +0.129
     - 287 tracks at global route
     - 0
     - 652,568 um2, 62,381 cells
   * - `r14 <r14_release.rst>`_
     - 3919297 (v1.0)
     - make signoff and make views from a clean clone, PASS
     - +0.152 / 0
     - +6.241
     - +0.129
     - 287 tracks at global route
     - 0
     - 652,568 um2, 62,381 cells
   * - `r15 <r15_patch.rst>`_
     - 09922f7
     - release 1.1 patch on the rebuilt release 1.0 layout, to the final layout, with sign-off's
       frozen and slack checks
     - +0.058 / 0 (flow's extraction)
     - n/a
     - +0.152 (flow's extraction)
     - 843 tracks at the ECO's global route
     - 0 router markers
     - 43,858 synthesized cells; 2,932 cells copied, 871 swept, 240 spares
   * - `r16 <r16_release.rst>`_
     - ebd0533
     - make signoff with --record in the working tree of r15, PASS
     - +0.167 / 0
     - met
     - +0.140
     - 836 tracks at the ECO's global route
     - 0
     - 679,515 um2, 66,495 cells
   * - `r17 <r17_release.rst>`_
     - 183e7c2
     - make signoff with --record from a clean clone, PASS; continuous integration from a clean
       clone, passed
     - +0.130 / 0
     - met
     - +0.141
     - 898 tracks at the ECO's global route
     - 0
     - 680,814 um2, 66,609 cells
   * - `r18 <r18_release.rst>`_
     - ce0c0db
     - make signoff with --record from a clean clone, PASS, with no start cell sized or moved;
       continuous integration from a clean clone, passed
     - +0.127 / 0
     - met
     - +0.141
     - 919 tracks at the ECO's global route
     - 0
     - 680,947 um2, 66,637 cells
   * - `r19 <r19_power_baseline.rst>`_
     - 68f03cd
     - power report by group of r18's sign-off folder (release 1.1)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 39.33 mW outside the macros, 88.11 mW in all
   * - `r20 <r20_new_base.rst>`_
     - b35271e to ce56f21
     - release 2.0's new base: floorplan experiments judged at global route, routed ECO of the base
     - +0.116 / 0 (flow's extraction, base)
     - met
     - +0.151 (flow's extraction, base)
     - 54 tracks at the last global route (base); 226 on release 1.0's floorplan
     - 0 router markers
     - 41,621 synthesized cells
   * - `r22 <r22_release_fail.rst>`_
     - 755e78f
     - make signoff with --record from a clean clone: SIGNOFF FAIL, rtl (the RTL reader took
       out_stream's queue for a memory); every other check passed
     - +0.170 / 0
     - met
     - +0.141
     - 54 tracks at the last global route
     - 0
     - 658,946 um2, 61,776 cells
   * - `r23 <r23_release.rst>`_
     - 9975654
     - make signoff with --record from a clean clone, SIGNOFF PASS (29 passed); power report open
       against the plan's 31.5 mW; continuous integration from a clean clone, passed
     - +0.111 / 0
     - met
     - +0.141
     - 91 tracks at the last global route
     - 0
     - 650,081 um2, 62,146 cells

   * - `r24 <r24_power_overflow.rst>`_
     - 21e4ce2 to b3eb352
     - trial layouts for the power outside the macros and the last overflow: the pilot sums and the
       lanes' register pairs gated, the clock trim on the routed tree, placement and grid changes;
       continuous integration from a clean clone, passed
     - +0.203 / 0 (trial c4, sign-off's slack check)
     - met
     - +0.126 (trial c4)
     - 0 tracks at the last global route (trial c4); 91 in r23
     - 0 router markers
     - 41,747 synthesized cells
   * - `r25 <r25_release.rst>`_
     - b3eb352
     - make signoff with --record from a clean clone with the locked limits beside it, SIGNOFF PASS
       (30 passed), every own check passed and failed on its bad input; continuous integration passed
     - +0.203 / 0
     - met
     - +0.126
     - 0 tracks at the last global route
     - 0
     - 656,762 um2, 61,287 cells
   * - `r26 <r26_trunk_eco.rst>`_
     - f778e85 to 30998e6
     - the trunk ECO of release 2.1 on release 2.0's rebuilt routed database: trial global routes,
       124 trunks kept at the default rule, detailed route, timing and the grid's current; make
       signoff in the working tree, SIGNOFF PASS (31 passed); continuous integration passed
     - +0.205 / 0
     - met
     - +0.110
     - 382 tracks with the rule on every trunk; 0 at the ECO's last global route
     - 0
     - 656,762 um2, 61,287 cells (unchanged)
   * - `r27 <r27_release.rst>`_
     - 66f4953
     - make signoff with --record from a clean clone with the locked limits beside it, SIGNOFF PASS
       (30 passed), every own check passed and failed on its bad input; final DEF equal to r26's;
       continuous integration passed
     - +0.205 / 0
     - met
     - +0.110
     - 0 tracks at the ECO's last global route
     - 0
     - 656,762 um2, 61,287 cells
   * - `r28 <r28_release.rst>`_
     - 8a392e2
     - release 2.1 rebuilt on a second machine: make signoff with --record from a clean clone with an
       empty build folder and HOME and the locked limits beside it, SIGNOFF PASS (30 passed), every own
       check passed and failed on its bad input, 60 minutes; final DEF equal to r27's (sha256
       426aa1699a58...); power_mw 63.826; continuous integration passed
     - +0.205 / 0
     - met
     - +0.110
     - 0 tracks at the ECO's last global route
     - 0
     - 656,762 um2, 61,287 cells
   * - `r29 <r29_release21_base.rst>`_
     - 0f47258
     - release 2.1 rebuilt from commit 66f4953 (make release21), final DEF equal to r27's; its cells
       counted by cause, its setup slack by endpoint and its widest nets
     - +0.205 / 0 (r27)
     - met
     - +0.110 (r27)
     - 0 tracks at the ECO's last global route
     - 0
     - 656,762 um2, 61,287 cells
   * - `r30 <r30_placement_trials.rst>`_
     - 0f47258
     - twenty-one trial layouts of release 3.0 to global route, four of them to the routed ECO; none met
       the area targets, and trial U became release 3.0
     - best routed +0.207 / 0 (trial U, flow's extraction)
     - met
     - met (flow)
     - 18 tracks (U) to 2,830 at the last or first global route
     - not run through sign-off
     - 648,429 to 689,107 um2
   * - `r31 <r31_release.rst>`_
     - 9b05747
     - release 3.0: make signoff with --record from a clean clone with an empty build folder and HOME and
       the locked limits beside it, SIGNOFF OPEN (29 passed, the area goal open), every own check passed
       and failed on its bad input but the three listed open, 58 minutes; continuous integration passed
     - +0.219 / 0
     - met
     - +0.132
     - 18 tracks at the stage's last global route, 0 at the ECO's
     - 0
     - 654,823 um2, 59,303 cells
   * - `r32 <r32_area_trials.rst>`_
     - 88028c5
     - eleven trial layouts of release 3.0's product flow, to global route or the final layout: repair of
       failing paths alone, the placer's inverters taken out, slack spent, synthesis with margin, the
       routed ECO's hold margin; the last (X10) became the product flow
     - +0.115 to +0.207 / 0 (flow, after the ECO)
     - met
     - +0.053 to +0.115 (flow)
     - 1 to 67 tracks at the stage's last global route
     - not run through sign-off
     - 638,601 to 657,920 um2
   * - `r33 <r33_release.rst>`_
     - a59312d
     - make signoff with --record from a clean clone with an empty build folder and HOME, SIGNOFF OPEN
       (28 passed, the area goal open), every own check passed and failed on its bad input but the three
       listed open, 31 minutes; the lock check, which that clone's place skipped, passed on a second clone
     - +0.219 / 0
     - met
     - +0.085
     - 18 tracks at the stage's last global route, 0 at the ECO's
     - 0
     - 649,154 um2, 57,853 cells
   * - `r34 <r34_area_recovery.rst>`_
     - a59312d
     - eleven trial layouts with the flow's own sizing of failing paths, area recovery at global route and
       evening of the routed trees; the last (X20) became the product flow
     - +0.068 to +0.167 / 0 (flow, after the ECO)
     - met
     - +0.105 to +0.116 (flow, X15 to X22)
     - 12 to 4,749 tracks at a global route
     - not run through sign-off
     - 617,590 to 630,656 um2 (final layouts)
   * - `r35 <r35_release.rst>`_
     - ee2c2d9
     - make signoff with --record from a clean clone with the locked limits beside it, SIGNOFF FAIL: one net
       behind a tie cell at 0.646 ns against sign-off's 0.5 ns slew limit; the goals passed, every own check
       passed and failed on its bad input but the two listed open, 32 minutes
     - +0.200 / 0
     - met
     - +0.098
     - 13 tracks at the stage's last global route, 0 at the ECO's
     - 0
     - 618,821 um2, 59,003 cells
   * - `r36 <r36_release.rst>`_
     - a687c54
     - make signoff with --record from a clean clone with an empty build folder and HOME and the locked
       limits beside it, SIGNOFF PASS (30 passed), every own check passed and failed on its bad input but
       the two listed open (overflow, buffers), 31 minutes
     - +0.200 / 0
     - met
     - +0.098
     - 13 tracks at the stage's last global route, 0 at the ECO's
     - 0
     - 618,824 um2, 59,003 cells
   * - `r37 <r37_release.rst>`_
     - a687c54, 8523c4b
     - three trials of annealing at global route (X25 to X27), then the release run of 8523c4b: SIGNOFF
       FAIL on the clock slew at tt (47 pins at 175 ps against 150); every own check passed and failed on
       its bad input but the buffer count, the overflow check among those that passed, 32 minutes
     - +0.187 / 0
     - met
     - +0.110
     - 0 tracks at the stage's last global route and at the ECO's
     - 0
     - 619,529 um2, 59,041 cells
   * - `r38 <r38_release.rst>`_
     - bfa2e8e
     - release 3.0: make signoff with --record from a clean clone with an empty build folder and HOME and
       the locked limits beside it, SIGNOFF PASS (30 passed), every own check passed and failed on its bad
       input but the buffer count (listed open), 30 minutes
     - +0.167 / 0
     - met
     - +0.113
     - 0 tracks at the stage's last global route and at the ECO's
     - 0
     - 619,569 um2, 59,063 cells
   * - `r39 <r39_ci.rst>`_
     - 3e6f13a
     - continuous integration (.ci/run) on a clean clone with an empty HOME: passed, 4 minutes (make ci:
       model, bench with coverage and mutants, synthesis and placement with their checks, equivalence,
       four-state reset, early sign-off run); the commit changes no build input of bfa2e8e (r38)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r40 <r40_flush_eco.rst>`_
     - 7a98cd6, d154e6c, edd4223
     - the flush mend: the new bench run fails before it and passes after it; a new layout of the mended
       RTL (623,900 um2, 18 tracks of overflow, not kept); the mend as an ECO of six cells on release
       3.0's routed database, proved equal to the RTL, with sign-off's timing, layout and logic checks on
       the working tree
     - +0.167 / 0
     - met
     - +0.113
     - 0 tracks at every judged route, the flush ECO's included
     - 0
     - 619,878 um2, 59,124 cells
   * - `r41 <r41_release.rst>`_
     - 396437f
     - release 3.1: make signoff with --record from a clean clone, SIGNOFF PASS (30 passed), every own check
       passed and failed on its bad input but the buffer count (listed open), 75 minutes beside r42
     - +0.167 / 0
     - met
     - +0.113
     - 0 tracks at every judged route
     - 0
     - 619,878 um2, 59,124 cells
   * - `r42 <r42_ci.rst>`_
     - 3b1e7b2
     - continuous integration (.ci/run) on a clean clone with an empty HOME: passed, 28 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
