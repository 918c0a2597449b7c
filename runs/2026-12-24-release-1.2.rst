Release 1.2: ECO 1 on release 1.1's layout
==========================================

Release 1.2 hands over the top after ECO 1, which adds the read-only
register ``TSTAT`` (the interface document's Tracker statistics) on release
1.1's routed database. The lanes and the frozen tops are release 1.1's,
rebuilt from the same files to the same DEF. The ECO's record is
``runs/2026-12-24-eco1.rst``. This record is the release run: ``make -k
signoff SIGNOFF_FLAGS=--release NUM_CORES=14`` on a clean clone of 900b814
with an empty build folder.

The record it is held to was written by the recording runs of both ECO
levels on a build of 6fb27a1 (``runs/signoff.csv``). The 1.1 GHz level's
power, drop and level check were recorded again after the lanes' own runs
matched the lane GDS of that build.

Sign-off lines
--------------

Release run, commit 900b814, clean clone, empty build folder, 148 minutes
(8,897 s) on 14 cores, the own checks beside the sign-off runs::

    PASS  goals        1 of 1 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS c2c_lane_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  goals        1 of 1 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS c2c_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS susak_c2c_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS susak_c2c: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       7 of 7 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS susak_c2c_1100_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  frozen       7 of 7 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS susak_c2c_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: every step ran

Every report carries ``"release": true`` and its record check passes, so
every recorded figure is within 2% (2% of the period for a slack) of
``runs/signoff.csv``. The ECO levels' figures equal those of their
recording runs to the last digit.

Builds
------

The release build gave the same routed DEF as release 1.1 for the lane
(``c63a5919...``) and the frozen top (``c04a2060...``), and the same ECO'd
top as the recording build (``bfec41e1...``), with the same ECO report.

Own checks
----------

Every own check passed, run beside the sign-off runs:

* Frozen top (release 1.1's layout): flat timing in both modes at SS and FF
  at 909 and 1000 ps, scan shift through the lane's 4 and the top's 19
  chains, the four-state run, the ten bench runs with the probe file, the
  cell report, the clock report with the lanes' stated latency, the hold
  classes, the risk paths and the budget report.
* ECO'd top: the same flat timing, scan shift through all 19 chains (chain
  16 at 1,717 flops), cell report, four-state run and probe runs with the
  patched bench (``tstat_wrap`` included), and its reports
  (``doc/clock_report.txt``, ``doc/budget_report.txt``, and the hold classes
  and risk paths in ``runs/``).
* ``make eco-equiv``: the frozen and the patched netlist each equal their
  RTL, and 8,241 of 8,241 points decided with exactly the 99 listed register
  bits different. ``make eco-formal``: prove and cover tasks pass, all four
  covers reached.
* ``make check-eco-frozen``: the table generated from this build's ECO
  report equals ``signoff/eco1_frozen.toml``. ``make eco-clock``: the new
  flops are 2.9 ps (SS) and 1.7 ps (FF) ahead of their neighbours, within
  10 ps. ``make views``: both abstracts read back against release 1.0's, 66
  items each.

Before and after
----------------

Release 1.1 is the run at ff13e3a (``runs/2026-12-24-release-1.1.rst``).
Release 1.2's top is the ECO'd top; its lanes are release 1.1's. Slacks in
ps, setup at SS and hold at FF.

=======================  ================  ================  ================  ================
Figure                   1.0, release 1.1  1.0, release 1.2  1.1, release 1.1  1.1, release 1.2
=======================  ================  ================  ================  ================
top setup / hold         +110.8 / +5.5     +110.8 / +5.5     +19.8 / +5.5      +19.8 / +5.5
flat setup / hold, func  +106.7 / +6.1     +106.7 / +6.1     +15.7 / +6.1      +15.7 / +6.1
lane setup / hold        +112.6 / +11.8    the same          +21.6 / +11.8     the same
throughput, Gpixel/s     8.0               8.0               8.801             8.801
power, mW (estimate)     160.5             160.6             165.6             165.7
top drop (estimate)      1.31%             1.31%             1.34%             1.34%
insertion at SS          424.4             424.8             424.4             424.8
flat skew SS / FF        56.4 / 41.6       56.5 / 41.6       the same          the same
top cells placed         14,075            14,571            14,075            14,571
top hold buffers         4.77%             4.69%             the same          the same
top SLVT cells           3.96%             3.91%             the same          the same
top chains 16 / 17       1,685 / 1,686     1,717 / 1,686     the same          the same
=======================  ================  ================  ================  ================

ECO figures, the same at both grades: 759 cells added (bound 1,078), 263
removed, 0 resized, 0 moved, 1,644 nets rerouted, ``[frozen]`` passing.

Not run or not checked
----------------------

* CI was not run on 900b814. It passed on 6fb27a1 (a clean clone with an
  empty HOME) in 1,919 s, while both ECO levels' recording runs shared the
  machine. Between the two commits only the CI's thread split, the
  recorded figures and documents changed.
* Gate-level runs of the bench outside sign-off, and a measure of the
  mutant run's time on an idle machine.
* DRC samples windows of the top (the deck ran on a drawn share of them),
  LVS traces metal only, and no chip-level drop was analysed, as in release
  1.1. SRAM figures are estimates.
* Three mutant survivors of the new draw, in release 1.1's units, have no
  better test (README, Open).
