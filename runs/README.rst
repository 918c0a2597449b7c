Runs
====

One row per run that decided something. Slacks at SS for setup and FF for
hold, in ps. Figures from runs on placed lane views, and every figure that
rests on the SRAMs' typical-only timing, are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - trial synthesis, TAPS 4
     - 8381b9e
     - c2c_lane
     - synthesis
     - estimate met
     - 
     - 
     - 
     - 
     - 18,999
     - 2026-12-23-trial-synthesis.rst
   * - trial synthesis, TAPS 6
     - 8381b9e with TAPS 6
     - c2c_lane
     - synthesis
     - estimate met
     - 
     - 
     - 
     - 
     - 22,445
     - 2026-12-23-trial-synthesis.rst
   * - first placement, TAPS 4
     - dd43f94
     - c2c_lane
     - placement
     - +64.5
     - 0
     - +2.2
     - 
     - 
     - 20,070
     - 2026-12-23-first-placement.rst
   * - first placement, TAPS 4
     - dd43f94
     - susak_c2c
     - placement
     - -53.4
     - -842
     - +9.2
     - 
     - 
     - 10,910
     - 2026-12-23-first-placement.rst
   * - lane to GDS, whole sign-off
     - 26dda5e
     - c2c_lane
     - GDS, sign-off
     - +30.9
     - 0
     - +15.3
     - 0
     - 0
     - 26,011
     - 2026-12-24-lane-route.rst
   * - lane sign-off at the RTL freeze (SIGNOFF PASS)
     - b1620f7
     - c2c_lane
     - sign-off
     - +30.9
     - 0
     - +15.3
     - 0
     - 0
     - 26,011
     - 2026-12-24-top-route.rst
   * - top to GDS, flat timing, whole sign-off
     - b1620f7
     - susak_c2c
     - GDS, sign-off
     - +21.9 flat
     - 0
     - +13.2 flat
     - 0
     - 0
     - 14,960
     - 2026-12-24-top-route.rst
   * - clean build, whole sign-off, paired M9 grid (top: stale open item, mutants 25 of 30)
     - fafbf6b
     - both
     - GDS, sign-off
     - lane +30.9, top +51.5
     - 0
     - lane +15.3, top +14.4
     - 0
     - 0
     - 26,011 and 14,944
     - 2026-12-24-signoff.rst
   * - clean build, whole sign-off (SIGNOFF PASS at both levels)
     - 01174bc
     - both
     - GDS, sign-off
     - lane +30.9, top +51.5; flat +24.6
     - 0
     - lane +15.3, top +14.4; flat +15.1
     - 0
     - 0
     - 26,011 and 14,944
     - 2026-12-24-signoff.rst
   * - top hold repair margin 12 ps, trial (2,364 hold buffers at 20 ps)
     - 47b1fab working tree
     - susak_c2c
     - GDS, flat timing
     - flat +24.6
     - 0
     - flat +2.0 (ring input); 1,475 hold buffers
     - 0
     - 
     - 
     - 2026-12-24-release.rst
   * - top hold repair margin 15 ps, trial
     - 47b1fab working tree
     - susak_c2c
     - GDS, flat timing
     - flat +24.6
     - 0
     - flat +9.4; 1,752 hold buffers (6.14%)
     - 0
     - 
     - 14,326
     - 2026-12-24-release.rst
   * - band registers 15 ps ahead of the lanes at SS, trial
     - 0417929
     - susak_c2c
     - GDS, flat timing
     - flat +24.6
     - 0
     - flat +9.4; 1,397 hold buffers (4.92%)
     - 0
     - 
     - 14,116
     - 2026-12-24-release.rst
   * - clean build with --release and --record together: refused; own checks pass
     - bdf2eff
     - both
     - GDS, own checks
     - flat +24.6
     - 0
     - flat +9.4
     - 0
     - 
     - 26,011 and 14,116
     - 2026-12-24-release.rst
   * - recording run on that build (SIGNOFF PASS at both levels)
     - bdf2eff
     - both
     - sign-off
     - lane +30.9, top +50.3
     - 0
     - lane +15.3, top +9.5
     - 0
     - 0
     - 26,011 and 14,116
     - 2026-12-24-release.rst
   * - release 1.0: clean clone, empty build, --release (SIGNOFF PASS at both levels)
     - ed92c91
     - both
     - GDS, sign-off, own checks
     - lane +30.9, top +50.3; flat +24.6
     - 0
     - lane +15.3, top +9.5; flat +9.4
     - 0
     - 0
     - 26,011 and 14,116
     - 2026-12-24-release.rst
   * - what-if: release 1.0's routed layout timed at 909 ps
     - ed92c91
     - both, flat
     - timing only
     - flat -66.4, lane -60.1, top -40.7
     - flat -18,481
     - flat +9.4
     - 
     - 
     - 26,011 and 14,116
     - 2026-12-24-whatif-1100.rst
   * - first build at 909 ps from the unchanged RTL
     - 52a9aa7
     - both, flat
     - GDS
     - lane route +19.3, top GRT +27.4; flat +19.5
     - 0
     - flat +4.8
     - 0
     - 
     - 
     - 2026-12-24-grade-1100.rst
   * - lane tree with sink clusters of 48 and 50 um (not adopted)
     - 0c9bad2 with CTS_CLUSTER_SIZE=48, CTS_CLUSTER_DIAMETER=50
     - c2c_lane
     - CTS
     - latency 225.2-231.0 against 231.6-235.5 ps
     - 
     - 1,846 hold buffers against 1,806
     - 
     - 
     - 
     - 2026-12-24-grade-1100.rst
   * - recording run at 909 ps, all four levels SIGNOFF PASS
     - 810d061
     - four levels
     - sign-off, own checks
     - 1.1: lane +21.6, top +19.8, flat +15.7; 1.0: lane +112.6, top +110.8, flat +106.7
     - 0
     - lane +11.8, top +5.5, flat +6.1
     - 0
     - 0
     - 26,346 and 14,075
     - 2026-12-24-grade-1100.rst
   * - release 1.1: clean clone, empty build, --release (SIGNOFF PASS at all four levels)
     - ff13e3a
     - four levels
     - GDS, sign-off, own checks
     - 1.1: lane +21.6, top +19.8, flat +15.7; 1.0: lane +112.6, top +110.8, flat +106.7
     - 0
     - lane +11.8, top +5.5, flat +6.1
     - 0
     - 0
     - 26,346 and 14,075
     - 2026-12-24-release-1.1.rst
   * - frozen build at NUM_CORES 4 and 8 with 14 pinned threads
     - 2720d2b
     - both
     - GDS
     - 
     - 
     - 
     - 
     - 
     - DEF equal to release 1.1's
     - 2026-12-24-eco1-threads.rst
   * - ECO 1 on release 1.1's routed top, recording runs of both ECO levels
     - 6fb27a1
     - susak_c2c_eco1, susak_c2c_1100_eco1
     - ECO, sign-off, own checks
     - 1.1: top +19.8, flat +15.7; 1.0: top +110.8, flat +106.7
     - 0
     - top +5.5, flat +6.1
     - 0
     - 0
     - 14,571 (759 added, 263 removed)
     - 2026-12-24-eco1.rst
   * - release 1.2: clean clone, empty build, --release (SIGNOFF PASS at all six levels)
     - 900b814
     - six levels
     - GDS, ECO, sign-off, own checks
     - 1.1: top +19.8, flat +15.7; 1.0: top +110.8, flat +106.7
     - 0
     - lane +11.8, top +5.5, flat +6.1
     - 0
     - 0
     - 26,346 and 14,571
     - 2026-12-24-release-1.2.rst
   * - tracker register gates, three layouts (not shipped)
     - 5fe34a1 with the patch
     - susak_c2c
     - GDS, flat timing
     - 1.1: flat +19.5 to +22.1
     - 0
     - flat +5.0 to +7.0; skew 161, 89, 79 ps; hold buffers 14.6%
     - 0
     - 
     - 
     - 2026-12-25-tracker-gates.rst
   * - release 1.3: clean clone, empty build, --release (lanes SIGNOFF PASS, tops fail only the mutant bar)
     - 92fd1c9
     - four levels
     - GDS, sign-off, own checks
     - 1.1: top +32.5, flat +15.0; 1.0: top +123.5, flat +106.0
     - 0
     - lane +12.5, top +8.3, flat +7.4
     - 0
     - 0
     - 27,045 and 14,387
     - 2026-12-25-release-1.3.rst
   * - release 1.3.1: clean clone, empty build, --release (all four levels SIGNOFF PASS); CI 8 min 28 s
     - 46a8fd3
     - four levels
     - GDS, sign-off, own checks
     - 1.1: top +32.5, flat +15.0; 1.0: top +123.5, flat +106.0
     - 0
     - lane +12.5, top +8.3, flat +7.4
     - 0
     - 0
     - 27,045 and 14,387
     - 2026-12-25-release-1.3.1.rst
   * - spare trial: placed lane with 27 spare groups
     - 3116404
     - c2c_lane
     - placement, sign-off design and logic
     - 1.1: placed -6.9 (release 1.3.1 placed +56.0); flow final +15.9
     - -12.0
     - placed +1.5 at FF
     - 
     - 
     - 24,471 placed
     - 2026-12-25-spare-trial.rst
   * - spare layout, make -k signoff in the development build (lanes SIGNOFF PASS, tops fail only record)
     - 3116404 to ed3be88
     - four levels
     - GDS, sign-off
     - 1.1: top +28.7, flat +15.9; 1.0: top +119.7, flat +106.9
     - 0
     - lane +11.0, top +12.8, flat +11.5
     - 0
     - 0
     - 27,336 and 15,077
     - 2026-12-25-release-1.4.rst
   * - release 1.4: clean clone, empty build, --release (all four levels SIGNOFF PASS); CI 8 min 54 s
     - bed2101
     - four levels
     - GDS, sign-off, own checks
     - 1.1: top +28.7, flat +15.9; 1.0: top +119.7, flat +106.9
     - 0
     - lane +11.0, top +12.8, flat +11.5
     - 0
     - 0
     - 27,336 and 15,077
     - 2026-12-25-release-1.4.rst
   * - ECO 2 stage on the rebuilt release 1.4 top, development build (frozen and equivalence pass in partial runs)
     - ccfd68a
     - susak_c2c_eco2
     - metal-only ECO, routing, sign-off logic
     - 1.1: top +28.7 (flow report equal to release 1.4's); through the patch +114.0
     - 0
     - top +12.8; through the patch +48.8
     - 0
     - 0
     - 15,077, none added
     - 2026-12-26-release-1.5.rst
   * - recording runs of the release 1.5 sources, six levels (the first ECO level run failed its bench at 909 ps, fixed in 890b3be)
     - 627ad2a to 890b3be
     - six levels
     - GDS, sign-off --record
     - 1.1: top +28.7; 1.0: top +119.7
     - 0
     - lane +11.0, top +12.8
     - 0
     - 0
     - 27,336 and 15,077
     - 2026-12-26-release-1.5.rst
   * - release 1.5: clean clone, empty build, --release (all six levels SIGNOFF PASS, every own check passing); the run of d9eb962 before it failed the ECO levels for want of the patched synthesis
     - 77287f7
     - six levels
     - GDS, metal-only ECO, sign-off, own checks
     - 1.1: top +28.7, flat +15.9; 1.0: top +119.7, flat +106.9; through the patch +114.0
     - 0
     - lane +11.0, top +12.9, flat +11.5
     - 0
     - 0
     - 27,336 and 15,077
     - 2026-12-26-release-1.5.rst
   * - first layout of the release 1.6 sources (before the V1 mend), development build
     - b21421e
     - c2c_lane, susak_c2c
     - GDS, flow report
     - flow report: lane +13.5, top +30.8 at 909 (not judged)
     - 0
     - 
     - 0
     - 0
     - 
     - 2026-12-26-release-1.6.rst
   * - recording run of the release 1.6 sources, six levels (top laid out again with the V1 mend)
     - a22a163 (RTL)
     - six levels
     - GDS, sign-off --record, own checks
     - 1.1: lane +17.0, top +86.5, flat +13.5; 1.0: lane +108.0, top +177.5, flat +104.5
     - 0
     - lane +13.3, top +7.1, flat +6.2
     - 0
     - 0
     - 27,725 and 14,813
     - 2026-12-26-release-1.6.rst
   * - release 1.6: clean clone, empty build, --release (all six levels SIGNOFF PASS, every own check passing)
     - f43c487
     - six levels
     - GDS, sign-off, own checks
     - 1.1: lane +17.0, top +86.5, flat +13.5; 1.0: lane +108.0, top +177.5, flat +104.5
     - 0
     - lane +13.3, top +7.1, flat +6.2
     - 0
     - 0
     - 27,725 and 14,813
     - 2026-12-26-release-1.6.rst
   * - release 1.6.1: release 1.6's design and layout with the bench's STATUS[10] cases and the listed faults; clean clone, empty build, --release (all six levels SIGNOFF PASS, every own check passing)
     - 3633a43
     - six levels
     - GDS, sign-off, own checks
     - 1.1: lane +17.0, top +86.5, flat +13.5; 1.0: lane +108.0, top +177.5, flat +104.5
     - 0
     - lane +13.3, top +7.1, flat +6.2
     - 0
     - 0
     - 27,725 and 14,813
     - 2026-12-27-release-1.6.1.rst
