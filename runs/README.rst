Runs
====

Each row is a run that decided something. Slack is at the slow corner (SS)
for setup and at the fast corner (FF) for hold. Flow figures come from the
flow's own extraction and sign-off figures from ``signoff``; the column
"source" says which. Overflow is the global router's count of tracks over
the adjusted capacity. Area is the standard-cell area without taps and
macros. Figures that involve the SRAMs rest on their typical-only timing
model and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - source
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - 9291856
     - placement, 11 and 12 lanes
     - flow
     - +23.4 (11 lanes)
     - 0
     - -10.6 (before the tree)
     - 
     - 
     - 12,212 (11 lanes)
     - `r01_lanes.rst <r01_lanes.rst>`_
   * - r02
     - 829168c
     - GDS, whole sign-off
     - sign-off
     - +8.1
     - 0
     - +5.1
     - 28
     - 0
     - 13,424
     - `r02_first_signoff.rst <r02_first_signoff.rst>`_
   * - r03
     - 86af04a
     - GDS, whole sign-off
     - sign-off
     - +6.5
     - 0
     - +9.9
     - 
     - 0
     - 13,102
     - `r03_frozen_outline.rst <r03_frozen_outline.rst>`_
   * - r04
     - 496f25d
     - GDS, whole sign-off, SIGNOFF PASS
     - sign-off
     - +30.5
     - 0
     - +1.9
     - 35
     - 0
     - 13,307
     - `r04_signoff_pass.rst <r04_signoff_pass.rst>`_
   * - r05
     - cf99f30
     - global route to GDS, six floorplans
     - flow
     - +20.4 (attempt 6)
     - 0
     - +7.3 (attempt 6)
     - 685 (attempt 6)
     - 0 (attempt 6)
     - 13,622 (attempt 6)
     - `r05_outline_attempts.rst <r05_outline_attempts.rst>`_
   * - r06
     - af732ac
     - clean checkout, GDS, whole sign-off, SIGNOFF OPEN
     - sign-off
     - +14.8
     - 0
     - +16.5
     - 550
     - 0
     - 13,831
     - `r06_clean_checkout.rst <r06_clean_checkout.rst>`_
   * - r07
     - 0570511
     - release run on the layout of r06, SIGNOFF FAIL (die area)
     - sign-off
     - +14.8
     - 0
     - +16.5
     - 550
     - 0
     - 13,831
     - `r07_release.rst <r07_release.rst>`_
   * - r08
     - 928b3b4
     - GDS, eleven layouts of hold repair and pass-through placement
     - flow
     - +28.3 (attempt K)
     - 0
     - +9.5 (attempt K)
     - 716 (attempt K)
     - 0 (all)
     - 13,301 (attempt K)
     - `r08_hold_and_pass_through.rst <r08_hold_and_pass_through.rst>`_
   * - r09
     - 3213503
     - clean checkout, GDS, whole sign-off, SIGNOFF OPEN (release 1.1)
     - sign-off
     - +32.6
     - 0
     - +9.5
     - 716
     - 0
     - 13,301
     - `r09_clean_checkout.rst <r09_clean_checkout.rst>`_
   * - r10
     - cb7f35a
     - release run on the layout of r09, SIGNOFF FAIL (die area)
     - sign-off
     - +32.6
     - 0
     - +9.5
     - 716
     - 0
     - 13,301
     - `r10_release.rst <r10_release.rst>`_
   * - r11
     - 0a9c85b
     - ECO on the layout of release 1.1, whole sign-off of ``celle_ec_eco1``, SIGNOFF OPEN
     - sign-off
     - +31.8
     - 0
     - +9.5
     - none added (1.1's 716 kept)
     - 0
     - 13,302
     - `r11_eco.rst <r11_eco.rst>`_
   * - r12
     - 91c1e77
     - clean checkout, both levels: GDS, the ECO, whole sign-off of ``celle_ec`` and ``celle_ec_eco1``, SIGNOFF OPEN for both (release 1.2)
     - sign-off
     - +32.6 / +31.8
     - 0
     - +9.5 / +9.5
     - 716
     - 0
     - 13,301 / 13,302
     - `r12_clean_checkout.rst <r12_clean_checkout.rst>`_
   * - r13
     - 6d5dfab
     - release run of ``celle_ec_eco1`` on the layouts of r12, SIGNOFF FAIL (die area)
     - sign-off
     - +31.8
     - 0
     - +9.5
     - 716
     - 0
     - 13,302
     - `r13_release.rst <r13_release.rst>`_
   * - r14
     - 065191a
     - release 1.2's hold folded into the sources: bench, mutants, coverage, lane-gate and sounding-tail checks, synthesis; no layout
     - sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - `r14_sources.rst <r14_sources.rst>`_
   * - r15
     - 5e5f5d6
     - the cancel slot gates one tree level higher, on the placement of release 1.1, to GDS
     - flow
     - +23.4
     - 0
     - +9.9
     - 543
     - 0
     - 
     - `r15_clock_tree.rst <r15_clock_tree.rst>`_
   * - r16
     - 8ffe12a, 5e5f5d6
     - the outline of the die-area goal: four builds to GDS (A and B on the 1.1 netlist, C and D on 1.3's); D is release 1.3
     - flow
     - +14.5 / +18.6 / +13.5 / +23.7
     - 0
     - +7.5 / +10.7 / +9.8 / +10.1
     - 826 / 304 / 463 / 524
     - 0
     - 12,976 (D)
     - `r16_outline.rst <r16_outline.rst>`_
   * - r17
     - f0651ad
     - clean checkout: GDS, views, whole sign-off with ``--record`` and the own checks, SIGNOFF PASS (release 1.3)
     - sign-off
     - +29.9
     - 0
     - +9.5
     - 524
     - 0
     - 12,976
     - `r17_clean_checkout.rst <r17_clean_checkout.rst>`_
   * - r18
     - f0651ad
     - release run on the build of r17
     - sign-off
     - +29.9
     - 0
     - +9.5
     - 524
     - 0
     - 12,976
     - `r18_release.rst <r18_release.rst>`_
   * - r19
     - 76be40a
     - figures behind the spare-cell plan: control-unit cell kinds, control endpoint slack of r18, the reach table; no build
     - sign-off (slack), flow (reach)
     - +46.3 (worst control endpoint)
     - 
     - 
     - 
     - 
     - 
     - `r19_spare_plan.rst <r19_spare_plan.rst>`_
   * - r20
     - 2e9fd19 (H); the others from its working tree with their changes
     - spare placement: four builds without spares (C1 to C3 and release 1.3) and seven with (A, B, E to I) to GDS; H is the layout of release 1.4
     - flow
     - +9.1 (A) / +19.2 (H)
     - 0
     - +9.9 (A) / +10.1 (H)
     - 326 (A) / 410 (H)
     - 0
     - 13,114 (H, spares included)
     - `r20_spare_placement.rst <r20_spare_placement.rst>`_
   * - r21
     - working tree of 2e9fd19 with groups centred (build A)
     - equivalence and LVS of sign-off on build A of r20, the first layout with spares
     - sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - `r21_early_equiv_lvs.rst <r21_early_equiv_lvs.rst>`_
   * - r22
     - 2e9fd19 (the check), on build A
     - the spare check on build A of r20 and on three copies with one fault each
     - own check
     - 
     - 
     - 
     - 
     - 
     - 
     - `r22_spare_check_failing.rst <r22_spare_check_failing.rst>`_
   * - r23
     - 52a0302, on build A
     - build A of r20 moved to another folder: make final ran no stage
     - flow
     - 
     - 
     - 
     - 
     - 
     - 
     - `r23_moved_build.rst <r23_moved_build.rst>`_
   * - r24
     - 3d0388b
     - clean checkout: GDS, views, whole sign-off with ``--record`` and the own checks with the spare check, SIGNOFF PASS (release 1.4)
     - sign-off
     - +26.2
     - 0
     - +9.7
     - 410
     - 0
     - 13,114 (1,170 spare cells included)
     - `r24_clean_checkout.rst <r24_clean_checkout.rst>`_
   * - r25
     - 3d0388b
     - release run on the build of r24, SIGNOFF PASS
     - sign-off
     - +26.2
     - 0
     - +9.7
     - 410
     - 0
     - 13,114
     - `r25_release.rst <r25_release.rst>`_
   * - r26
     - 3d0388b, and the 1.5 sources
     - GDS of release 1.4 in a build folder of its own: the start sums of the release 1.5 ECO
     - flow
     - 
     - 
     - 
     - 
     - 
     - 
     - `r26_release_start.rst <r26_release_start.rst>`_
   * - r27
     - 8b8d041 to 352342e
     - the metal-only ECO of release 1.5 on the release 1.4 layout: 8 spares, 14 nets, sign-off's frozen and equiv checks
     - flow, and sign-off for frozen and equiv
     - +19.2 (flow), +340.4 through the moved pin
     - 0
     - +10.1 (flow)
     - 
     - 0
     - 13,114 (no cell changed)
     - `r27_eco_trial.rst <r27_eco_trial.rst>`_
   * - r28
     - ee142ee
     - the ECO stage's four stops, each on a bad input
     - flow
     - 
     - 
     - 
     - 
     - 
     - 
     - `r28_eco_stops.rst <r28_eco_stops.rst>`_
   * - r29
     - ee142ee
     - the bench run ``lms_symbol``: passes on the patched RTL, fails on the release RTL on data and flags
     - simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - `r29_lms_symbol.rst <r29_lms_symbol.rst>`_
   * - r30
     - 352342e
     - clean checkout: release 1.4 layout and the metal-only ECO, both whole sign-off runs with ``--record`` and the own checks on both layouts, SIGNOFF PASS for ``celle_ec`` (rerun after a full disk) and for ``celle_ec_eco2`` (release 1.5)
     - sign-off
     - +26.2
     - 0
     - +9.7
     - 410
     - 0
     - 13,114 (no cell changed)
     - `r30_clean_checkout.rst <r30_clean_checkout.rst>`_
   * - r31
     - 352342e
     - release run of ``celle_ec_eco2`` on the build of r30, SIGNOFF PASS
     - sign-off
     - +26.2
     - 0
     - +9.7
     - 410
     - 0
     - 13,114
     - `r31_release.rst <r31_release.rst>`_
   * - r32
     - 21b2d78
     - sources of release 1.6: the folded change, the queue's flush requests known in reset, the queue check and the LMS_EN stall check, each seen failing on a bad copy; sign-off's function checks
     - sign-off (function checks)
     - 
     - 
     - 
     - 
     - 
     - 
     - `r32_sources.rst <r32_sources.rst>`_
   * - r33
     - ba6429a
     - layout of release 1.6 with the pins of 1.4 and the new port-register set, two trials holding the SRAM read registers, and a whole sign-off trial (all but ``record`` pass)
     - sign-off (trial)
     - +40.3
     - 0
     - +7.4
     - 370
     - 0
     - 13,106
     - `r33_layout.rst <r33_layout.rst>`_
   * - r34
     - ec8a510
     - clean checkout: the whole sign-off run with ``--record`` and the own checks, run once, SIGNOFF PASS (release 1.6)
     - sign-off
     - +40.3
     - 0
     - +7.4
     - 370
     - 0
     - 13,106
     - `r34_clean_checkout.rst <r34_clean_checkout.rst>`_
   * - r35
     - ec8a510
     - release run on the build of r34, SIGNOFF PASS
     - sign-off
     - +40.3
     - 0
     - +7.4
     - 370
     - 0
     - 13,106
     - `r35_release.rst <r35_release.rst>`_
   * - r36
     - fc04c29
     - plumbing of the two grades: ``celle_ec`` rebuilt with the sums of r34, a folder of one grade made for the other rerun from synthesis, pending rows by grade
     - flow
     - +33.2
     - 0
     - +10.4
     - 370
     - 0
     - 13,106
     - `r36_two_grades.rst <r36_two_grades.rst>`_
   * - r37
     - fc04c29
     - first trial of ``celle_ec_1500`` at 666.7 ps with the 1.35 GHz port budgets in ps, routed, sign-off timing only (exceptions failed on an SDC edited during the run)
     - sign-off
     - +17.1
     - 0
     - +9.8
     - 312
     - 0
     - not measured
     - `r37_first_trial.rst <r37_first_trial.rst>`_
   * - r38
     - 1633335
     - port budgets as exact shares of the period: ``celle_ec`` worse (kept at the specification's figures in fa54382), ``celle_ec_1500`` routed
     - flow
     - +13.9 (``celle_ec``), +23.3 (grade)
     - 0
     - +4.7, +9.5
     - 720, 651
     - 0
     - not measured
     - `r38_port_shares.rst <r38_port_shares.rst>`_
   * - r39
     - 30eb583
     - clean checkout: both grades, whole sign-off runs with ``--record`` and the own checks, run once, SIGNOFF PASS for both (release 1.7)
     - sign-off
     - +40.3 (``celle_ec``), +27.9 (grade)
     - 0
     - +7.4, +9.2
     - 370, 651
     - 0
     - 13,106, 13,203
     - `r39_clean_checkout.rst <r39_clean_checkout.rst>`_
   * - r40
     - 30eb583
     - release run of ``celle_ec`` on the build of r39
     - sign-off
     - +40.3
     - 0
     - +7.4
     - 370
     - 0
     - 13,106
     - `r40_release.rst <r40_release.rst>`_
   * - r41
     - 30eb583
     - release run of ``celle_ec_1500`` on the build of r39
     - sign-off
     - +27.9
     - 0
     - +9.2
     - 651
     - 0
     - 13,203
     - `r40_release.rst <r40_release.rst>`_
   * - r42
     - 283b234
     - flat timing of both release 1.7 layouts in the layout tool and OpenROAD, arc by arc on the traced hold paths
     - flat, both timers
     - +40.3 (``celle_ec``)
     - 0
     - +28.9 at SS, the same in both timers; 5,101 endpoints lower with joint switching
     - 
     - 
     - 
     - `r42_joint_inputs.rst <r42_joint_inputs.rst>`_
   * - r43
     - 9d7fa64
     - views read-back of both grades and modes at every pin with an arc, before and after the reference change
     - flat, layout tool
     - 
     - 
     - 
     - 
     - 
     - 
     - `r43_views_readback.rst <r43_views_readback.rst>`_
   * - r44
     - 7f55dd2
     - both grades rebuilt with the budgets from their configurations, to the r39 sums
     - flow
     - +33.2, +19.8 (flow)
     - 0
     - +10.4, +9.5 (flow, FF)
     - 370, 651
     - 0
     - 13,106, 13,203
     - `r44_grade_budgets.rst <r44_grade_budgets.rst>`_
   * - r45
     - 7d88e62
     - shift-mode Liberty views of both grades, and the shift SDC view's reference pin
     - views
     - 
     - 
     - 
     - 
     - 
     - 
     - `r45_shift_views.rst <r45_shift_views.rst>`_
   * - r46
     - 76c2192
     - hold with joint switching at SS, TT and FF in both modes of both grades
     - flat, layout tool
     - 
     - 
     - +7.5 (``celle_ec``), +5.9 (grade) at FF
     - 
     - 
     - 
     - `r46_joint_hold.rst <r46_joint_hold.rst>`_
   * - r47
     - b3496ba
     - transistor-level delays of AO32x1, OA332x1 and AO331x1 with inputs on one net, and a probe of the setup paths that pass such cells
     - SPICE
     - 
     - 
     - 
     - 
     - 
     - 
     - `r47_joint_switching.rst <r47_joint_switching.rst>`_
   * - r48
     - 3c9d351
     - clean checkout: both grades, whole sign-off runs with ``--record`` and the own checks, run once, SIGNOFF PASS for both (release 1.8)
     - sign-off
     - +40.3 (``celle_ec``), +27.9 (grade)
     - 0
     - +7.4, +9.2 (+7.5, +5.9 with joint switching)
     - 370, 651
     - 0
     - 13,106, 13,203
     - `r48_clean_checkout.rst <r48_clean_checkout.rst>`_
   * - r49
     - 3c9d351
     - release run of ``celle_ec`` on the build of r48
     - sign-off
     - +40.3
     - 0
     - +7.4
     - 370
     - 0
     - 13,106
     - `r49_release.rst <r49_release.rst>`_
   * - r50
     - 3c9d351
     - release run of ``celle_ec_1500`` on the build of r48
     - sign-off
     - +27.9
     - 0
     - +9.2
     - 651
     - 0
     - 13,203
     - `r49_release.rst <r49_release.rst>`_
   * - r51
     - d161b4a
     - flows of both grades on the mended sources (celle_ec, celle_ec_1500)
     - flow
     - +22.5 / +8.8
     - 0
     - +8.7 / +3.0
     - 622 / 410
     - 0
     - not read
     - `r51_rtl_faults.rst <r51_rtl_faults.rst>`_
   * - r52
     - 990769f
     - whole sign-off of ``celle_ec`` (SIGNOFF PASS) and of ``celle_ec_1500`` (SIGNOFF PASS, stopped after it); the views read-back of ``celle_ec`` failed at ``scan_in[2]``
     - sign-off
     - +31.2 / +25.5
     - 0
     - +8.2 / +9.9
     - 622 / 410
     - 0
     - 13,124 / not read
     - `r52_first_signoff.rst <r52_first_signoff.rst>`_
   * - r53
     - d800dc8
     - clean checkout: both grades, whole sign-off runs with ``--record`` and the own checks, run once, SIGNOFF PASS for both (release 1.9)
     - sign-off
     - +34.2 (``celle_ec``), +13.7 (grade)
     - 0
     - +10.3, +9.9 (the same with joint switching)
     - 418, 376
     - 0
     - 13,223, 13,538
     - `r53_clean_checkout.rst <r53_clean_checkout.rst>`_
   * - r54
     - 6eb68e5
     - release run of ``celle_ec`` on the build of r53
     - sign-off
     - +34.2
     - 0
     - +10.3
     - 418
     - 0
     - 13,223
     - `r54_release.rst <r54_release.rst>`_
   * - r55
     - 6eb68e5
     - release run of ``celle_ec_1500`` on the build of r53
     - sign-off
     - +13.7
     - 0
     - +9.9
     - 376
     - 0
     - 13,538
     - `r54_release.rst <r54_release.rst>`_

The hand-off views and their read-back against flat timing of the routed
netlist are recorded in `views_readback.rst <views_readback.rst>`_, for the
layouts of r04, r06 and releases 1.1, 1.3, 1.4 and 1.6, and for both grades
of release 1.7 in run r39. The views of release 1.8, with those of shift
mode, and their read-back at every pin are in runs r43 and r45, and those of
release 1.9 in runs r52 and r53.
