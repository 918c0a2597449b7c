Release 1.3: clock gates for power
==================================

Release 1.3 gates the clocks of all 35 SRAMs and of the lanes' rarely loaded
registers, with ECO 1 folded into the RTL. This record is the release run:
``make -k signoff SIGNOFF_FLAGS=--release NUM_CORES=14`` on a clean clone of
92fd1c9 with an empty build folder. The record it is held to
(``runs/signoff.csv``) was written by recording runs of the four levels on a
clean clone of the same sources: the lanes whole, so that the tops count
their power, and the tops with the groups that give the recorded figures.

Sign-off lines
--------------

Release run, commit 92fd1c9, clean clone, empty build folder, 107 minutes on
14 cores, the own checks beside the sign-off runs::

    PASS  goals        2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS c2c_lane_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  goals        2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS c2c_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent) [open: ...]
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF FAIL susak_c2c_1100 (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent) [open: ...]
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF FAIL susak_c2c (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The lanes are signed off at release. Each top passes every check but
``mutants``, whose row stands in ``tb/pending``: the draw keeps five
survivors of 30 against a bar of four, and a release takes no open row. The
survivors and the own checks that catch them are in the design review
(Survivors of release 1.3's draw) and the README's Open list.

Power
-----

Sign-off's power at TT on the bench's workload run, against release 1.2's
release run. ``doc/power_report.txt`` gives both by unit and kind.

==================  ============================  =========  ======  =====
Level               Release 1.2 Release 1.3 Goal  Saved
==================  ============================  =========  ======  =====
``c2c_lane_1100``   36.18 mW                      26.62 mW   28.94   26.4%
``c2c_lane``        35.25 mW                      26.15 mW   28.19   25.8%
``susak_c2c_1100``  165.70 mW                     118.56 mW  132.56  28.4%
``susak_c2c``       160.60 mW                     116.10 mW  128.47  27.7%
==================  ============================  =========  ======  =====

In a lane at 1.1 GHz the banks' clock pins fell from 11.07 to 2.68 mW, since
a bank now takes an edge only in an access cycle (11.3% of the run), its
registers from 4.22 to 3.45 mW, and its clock buffers from 1.58 to 1.23 mW.
The top alone fell from 21.0 to 12.1 mW, nearly all of it the three SRAMs'
clock pins. The assumed array power (2 mW a bank) and leakage are unchanged.

Targets against release 1.2
---------------------------

===========================================  ========================  ========================
Target                                       Release 1.2               Release 1.3
===========================================  ========================  ========================
Setup at 909 ps, lane / top / flat           +21.6 / +19.8 / +15.7     +19.1 / +32.5 / +15.0
Setup at 1000 ps, lane / top / flat          +112.6 / +110.8 / +106.7  +110.0 / +123.5 / +106.0
Hold at FF, lane / top / flat                +11.8 / +5.5 / +6.1       +12.5 / +8.3 / +7.4
Insertion at SS (limit 600 ps)               424.8 ps                  454.6 ps
Flat skew SS / FF (limit 100 ps)             56.5 / 41.6 ps            60.1 / 31.0 ps
Lane pin arrival at SS (177 ps stated)       172 to 181 ps             173 to 181 ps
Banks ahead of the lane's register mean, SS  28 to 38 ps               25 to 40 ps
Hold buffers, lane / top (8% / 10%)          3.90% / 4.69%             5.08% / 4.80%
SLVT share, lane / top (35%)                 8.2% / 3.9%               8.3% / 4.4%
Static drop at 1.1 GHz, lane / top           0.91% / 1.34%             0.83% / 0.99%
Static drop at 1.0 GHz, lane / top           0.85% / 1.31%             0.78% / 0.97%
Placed cells, lane / top                     26,346 / 14,571           27,045 / 14,387
Die area, lane / top                         18,270 / 105,289 um2      18,270 / 105,289 um2
Throughput, latency                          8.801 / 8.0 Gpix/s, 11    8.801 / 8.0 Gpix/s, 11
===========================================  ========================  ========================

Release 1.2's top figures are those of the ECO'd top. Flat timing, the clock
and cell figures come from the own checks of the release run.

Own checks
----------

Every own check ran in the release build:

* flat timing at 909 ps and 1000 ps in both modes and corners: PASS
* scan shift through the lane's 4 and the top's 19 chains: PASS
* the four-state run after reset and the bench runs with the probe file,
  ``tstat_wrap`` included: PASS
* the cell report of both levels: PASS
* ``make tstat-formal``, ``make gates-formal`` and ``make survivors``: every
  proof and cover PASS
* ``make gate-edges``: 119 gates, edges equal needs in every cycle on the
  workload and regions runs; ``make gate-test-pins``: every gate's test pin
  on ``scan_en`` in both routed netlists
* ``make eq-release`` and its bad cases: release 1.3's RTL equals release
  1.2's register by register at both levels, and a changed gate enable is
  caught
* the clock report, hold classes, risk paths and budget report were written;
  their three bad-case tests (``test-clock-gates``, ``test-risk-gates``,
  ``test-hold-classes``) ran before the reports they edit, since nothing
  ordered them under the run's two jobs, and failed on the missing tables.
  They now wait for their reports (commit 9775bc9), and run again on the release build after the release run they pass, as ``make -o flat-timing test-clock-gates test-risk-gates test-hold-classes`` with the build folder of the release run.

The power report, which the sign-off target writes after the levels, did not
run, since the failed levels stopped the target. It was written afterwards
from the release run's folders with release 1.2's runs beside them
(``doc/power_report.txt``), and the target now writes it whatever the levels
give.

The reports are in ``doc/clock_report.txt``, ``doc/budget_report.txt``,
``runs/2026-12-25-release-1.3-hold-classes.txt`` and
``runs/2026-12-25-release-1.3-risk-paths.txt``, and the layout in
``runs/2026-12-25-release-1.3-top.png``.

Not checked
-----------

DRC samples windows of the top, LVS traces metal only, the SRAM figures are
estimates, and no chip-level drop was analysed. The tracker's register gates
are not in this release (``runs/2026-12-25-tracker-gates.rst``).
