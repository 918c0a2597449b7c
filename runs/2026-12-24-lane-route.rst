Lane to GDS and its first whole sign-off
========================================

The lane at ``TAPS`` = 6, commit 26dda5e (RTL of commit 14411f9), from
synthesis through placement, clock tree, repair, global and detailed routing
to GDS, then ``signoff run signoff/c2c_lane.toml``. Three whole runs were
made. The figures below are from the last, on the routed lane with extracted
parasitics. Paths through the banks rest on their typical-only views and are
estimates.

==========================  =====================  ====================================
Stage                       Figure                 Note
==========================  =====================  ====================================
synthesis                   22,432 cells, 4,798    -49 ps before any repair
                            registers
placement                   23,669 cells, 53.2%    +51.1 ps setup at SS, ideal clocks
clock tree                  229.5 to 234.6 ps      skew 5.1 ps by the tree builder
after tree repair           +17.9 ps               1,958 hold buffers
global route                overflow 0             tightest area 81%, +17.3 ps
detailed route              0 violations           six passes
sign-off setup, SS          +30.9 ps, TNS 0        ``u_next_interp`` into the sum stage
sign-off hold, FF           +15.3 ps               ``pix_eol`` into the port register
clock                       423.7 ps latency       incl. 200 ps at the pin, skew 24.9 ps
static drop                 0.81%                  fed at the top's via-stack positions
power                       35.1 mW                27.7 mW of it the banks' assumed 2 mW
hold buffers                4.1% of cell area      limit 8%
SLVT                        7.5% of cells          limit 35%
==========================  =====================  ====================================

The first floorplan at the new outline left a gap between the two bank
groups, and 2,609 cells were placed in it, which the floorplan check caught.
The spare width is now shared over all eight pin channels (6.72 um each).
Setup at placement fell from +86 to +51 ps and stayed inside the target.

The banks' clock pins sit 46 um up channels without rows. Hung on register
nets they came 70 to 80 ps late, or slowed every register on the net by up to
150 ps. They are now fed by one buffer per group beside the clock gate and one
below each bank, and arrive 28 to 38 ps ahead of the register mean.

Sign-off report lines of the last run::

    PASS  slack        36 of 36 items passed
    PASS  clocks ... PASS  routing ... PASS  lvs ... PASS  drc ... PASS  ir
    FAIL  bench        11 of 13 items passed
            fail run/test=resets: BENCH FAIL 8 errors, after: ERROR core cycle 3522
            ring cycle 351: write response to 000001c8 has 5 words
    FAIL  gatesim ... ERROR coverage ... ERROR mutants (the same run)
    ERROR record       runs/signoff.csv has no row for c2c_lane

The bench's ``resets`` failure was the ring station taking half a frame after
a ring reset. It was fixed in the RTL (commit of the ring station fix), and
the lane's function checks are rerun in the next whole run. Sign-off counts
the lane's utilization over its rows only (102%), since no rows lie beside
the banks; over the core box it is 54.3%.

.. image:: 2026-12-24-lane-final.png
   :width: 600

.. image:: 2026-12-24-lane-congestion.png
   :width: 600
