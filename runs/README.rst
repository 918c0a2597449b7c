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
