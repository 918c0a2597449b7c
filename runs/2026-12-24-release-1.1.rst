Release 1.1: both speed grades from one layout
===============================================

Release 1.1 adds the 1.1 GHz grade (``c2c_lane_1100``, ``susak_c2c_1100``,
clk at 909 ps, 8.8 Gpixel/s) beside the 1.0 GHz grade, from release 1.0's
RTL and one layout built at 909 ps. The what-if
(``runs/2026-12-24-whatif-1100.rst``) sized the job and the grade's record
(``runs/2026-12-24-grade-1100.rst``) gives the changes and their figures.
This record is the release run: ``make -k signoff SIGNOFF_FLAGS=--release
NUM_CORES=14`` on a clean clone of ff13e3a with an empty build folder.

The record it is held to was written by a recording run on the build of
810d061 (all four levels SIGNOFF PASS). The top's power and drop figures of
the 1.1 GHz grade were then recorded again at ff13e3a with ``--only
power,ir,levels``, after the top's configurations were made to take each
lane's power and verdict from the lane run of the same grade. Before that,
both tops read the 1.0 GHz lane run, and the 1.1 GHz top counted its lanes
at 35.25 mW each in place of 36.18 mW (161.9 against 165.6 mW, and a drop of
1.31% against 1.34%). A first release run of 6c75e17 was stopped for that
change after two minutes.

Sign-off lines
--------------

Release run, commit ff13e3a, clean clone, empty build folder, 100
minutes on 14 cores, with CI sharing the machine for its first 38 minutes::

    SIGNOFF PASS c2c_lane_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS c2c_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed
    SIGNOFF PASS susak_c2c_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS susak_c2c: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       20 of 20 items passed
    signoff: every step ran

Every report carries ``"release": true`` and its record check passes, so
every recorded figure is within 2% (2% of the period for a slack) of
``runs/signoff.csv``. The figures equal those of the recording run to the
last digit.

Before and after
----------------

Release 1.0 is the run at ed92c91 (``runs/2026-12-24-release.rst``). Slacks
in ps, setup at SS and hold at FF.

===============================  ================  ===============  =============
Figure                           1.0 at ed92c91    1.0 here         1.1 here
===============================  ================  ===============  =============
``clk`` period                   1000 ps           1000 ps          909 ps
throughput, Gpixel/s             8.0               8.0              8.801
lane setup / hold                +30.9 / +15.3     +112.6 / +11.8   +21.6 / +11.8
top setup / hold                 +50.3 / +9.5      +110.8 / +5.5    +19.8 / +5.5
flat setup / hold, func          +24.6 / +9.4      +106.7 / +6.1    +15.7 / +6.1
flat setup, shift at SS          +127.9            +296.5           +205.5
insertion at SS                  420.5             424.4            424.4
flat skew SS / FF                54.1 / 39.2       56.4 / 41.6      56.4 / 41.6
lane cells, synthesized / final  22,432 / 26,011   22,932 / 26,346  the same
top cells, synthesized / final   10,961 / 14,116   11,146 / 14,075  the same
lane cell area, um2              3,962             4,033            the same
hold buffers, lane / top         4.35% / 4.92%     3.90% / 4.77%    the same
SLVT, lane / top                 7.5% / 4.1%       8.2% / 4.0%      the same
power at TT, mW                  160.0             160.5            165.6
drop, lane / top                 0.74% / 1.30%     0.85% / 1.31%    0.91% / 1.34%
die area, lane / top, um2        18,270 / 105,289  the same         the same
===============================  ================  ===============  =============

The die, pins and M9 straps are release 1.0's: ``make views`` held the
top's abstract to release 1.0's and found the outline, 551 pins and 42
straps equal.

Own checks
----------

::

    func  slow  clk   period 909.0 ps     func  slow  clk   period 1000.0 ps
    func  slow  setup WNS      15.7 ps    func  slow  setup WNS     106.7 ps
    func  fast  hold  WNS       6.1 ps    func  fast  hold  WNS       6.1 ps
    shift slow  setup WNS     205.5 ps    shift slow  setup WNS     296.5 ps
    shift fast  hold  WNS       6.1 ps    shift fast  hold  WNS       6.1 ps
    clock insertion 424.4 ps SS, 239.6 ps FF; flat skew 56.4 ps SS, 41.6 ps FF
    lane pins 172 to 181 ps at SS against the stated 177 ps
    PASS: the 551 signal pins have the reference's names, edges, layers and shapes
    PASS: VDD has the reference's 21 straps on M9 (and VSS the same)
    scan chains: PASS, 4 chains           scan chains: PASS, 19 chains
    verdict: PASS (build/checks/xcheck/sim.log)
    verdict: PASS for each of the ten runs with the probe file
    hold buffer area   3.90 % (2018 cells)  lane      4.77 % (1386 cells)  top
    SLVT cells         8.16 %               lane      3.96 %               top
    channels 1.08 um, no cells; cell report c2c_lane: PASS, susak_c2c: PASS

The reports of the run are committed as generated files:
``doc/clock_report.txt`` (one layout, so one report serves both grades),
``doc/budget_report.txt`` (both grades),
``runs/2026-12-24-release-1.1-hold-classes.txt`` and
``runs/2026-12-24-release-1.1-risk-paths.txt``. The picture of the top is
``runs/2026-12-24-release-1.1-top.png``. CI (``.ci/run``) passed on a clean
clone of 6c75e17 with an empty home folder in 38 minutes while this run
shared the machine, and again on a clean clone of 003b02b, which holds the
configurations of this run, in 24 minutes.

Not checked or left open
------------------------

* The mutant draws are release 1.0's: 26 of 30 and 16 of 20 at the lane, 26
  of 30 and 18 of 20 at the top. Three survivors are caught only by the
  project's own runs (see the README).
* The lane's drop at 1.1 GHz is 0.91% of its 1.0% share, at a clock buffer
  on the band edge.
* The tightest classes keep 15 to 25 ps at 909 ps. No RTL was rebalanced.
* DRC samples windows, LVS traces metal only, the SRAM figures rest on
  typical-only views and the chip-level drop was not analysed.
