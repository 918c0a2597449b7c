Release 1.0: closure changes and the release run
================================================

After the sign-off at 01174bc a reading of the constraints, clock scripts,
run records, bench and layout pictures found the items C1 to C9 of the design
review. This record gives what was changed for them, the figures before and
after, and the release run: ``make -k signoff SIGNOFF_FLAGS=--release
NUM_CORES=8`` on a clean clone of ed92c91 with an empty build folder.

The first attempt, at bdf2eff, stopped at once in both sign-off runs, which
refuse ``--record`` together with ``--release``. Its layouts, own checks and
reports ran and gave the figures of the trial below. The record was then
written by a run of its own on that build (SIGNOFF PASS at both levels),
and committed, and the release run started again from an empty folder.

Hold buffers at the top
-----------------------

``make hold-classes`` traces every hold buffer of the routed top through the
flat netlist to its start and end points. At 01174bc the top held 2,364 (the
cell report then missed 20 inside modules and read 2,344):

==============================  =================  ===========================
Class                           01174bc            release
==============================  =================  ===========================
scan hops and scan ports        1,360, 15.1 ps     573, 9.4 ps
lane sums to band stations      662, 38.7 ps       541, 36.7 ps
pixel inputs                    131, 24.9 ps       173, 36.4 ps
ring                            116, 15.2 ps       21, 12.7 ps
inside the band                 22, 21.6 ps        87, 22.7 ps
lane results to ``res*``        73, 73.2 ps        1, 82.4 ps
band stations to lanes          0                  0
top SRAM inputs                 0                  1, 48.4 ps
total, share of cell area       2,364, 7.88%       1,397, 4.92%
==============================  =================  ===========================

Each entry gives the buffers and the worst flat hold slack at FF of the
class. Two causes stood out. The flow's repair aimed at 20 ps, and most scan
hops and lane sums met hold without their buffer: on one lane sum path flat
and view-based timing gave 47.0 and 46.7 ps, so at the top the margin only
has to cover the step from the repair's parasitics to the extracted ones. The
top's margin is now 15 ps (a trial at 12 ps left 2.0 ps on a ring input). The
second cause was the trees: balanced at SS, the band's registers came about
15 ps after the lanes' at FF, since their path from the trunk's centre
shrinks less at FF than the lanes' trees. The band now leads the lanes by
15 ps at SS, which leaves it 3 to 14 ps ahead at FF. Neither tree nor
placement can help the scan hops further: clock to QN of an SDFH flop at FF
leaves only 2 to 6 ps over the hold time and uncertainty with no skew at
all. At the release the top has 5.1% (115 um2) of its cell area left for
ECO hold buffers under the 10% limit.

Clock trunk
-----------

The top's clock step added delay stages to the trunk until the lane pins sat
near 200 ps. In the 01174bc build it added none: the trunk's four buffers and
the M7 wires over the near lanes already gave 197.8 ps on the placement
estimate. The padding is gone. The routed trunk gives the lane pins 172 to
180 ps at SS in both builds, and the lanes' constraints keep the planning
figure of 200 ps, which moves only their insertion figure. A trial with
180 ps moved the lane's views and with them the top's placement, so that the
lane pins came at 195 to 201 ps; the figure was left at 200.

=============================  =================  =================
Figure                         01174bc            release
=============================  =================  =================
lane pin arrival, SS           172 to 180 ps      172 to 179 ps
insertion, SS (latest sink)    421.0 ps           420.5 ps
flat skew, SS and FF           53.8 and 35.7 ps   54.1 and 39.2 ps
flat setup, SS                 +24.6 ps           +24.6 ps
flat hold, FF                  +15.1 ps           +9.4 ps
top hold buffers               2,364, 7.88%       1,397, 4.92%
top clock power (TT)           1.91 mW            1.85 mW
=============================  =================  =================

Port slacks from ``make budget-report`` (worst of each group, func mode,
setup at SS and hold at FF, in ps; the 01174bc figures come from rebuilding
that commit, whose top clock report matched its record to 0.1 ps):

================  ===============  ===============
Group             01174bc          release
================  ===============  ===============
top ``pix``       +91.6 / +18.3    +90.8 / +27.6
top ``res``       +232.7 / +64.6   +221.3 / +60.9
top ``ring_in``   +4794 / +15.2    +4794 / +12.7
top ``scan_in``   +173.3 / +15.1   +81.3 / +9.4
lane ``bc``       +414.0 / +62.1   +521.8 / +46.4
lane ``sum``      +602.5 / +36.5   +584.4 / +32.8
================  ===============  ===============

Risk paths
----------

``make risk-paths`` gives the worst path of each class that the requirements
name, from flat timing of the release build (SRAM figures are estimates):

===========================================  =========  ==============  ===========================================
Class (worst lane)                           Slack      Launch/capture  Limited by
===========================================  =========  ==============  ===========================================
SRAM read to first register, setup (0)       +656.6 ps  370.7 / 344.9   the SRAM's 240 ps clock to output (estimate)
SRAM read straight into window or multiply   no path                    read data is registered in the line buffer
window mux into ``lane_window``, setup (0)   +528.0 ps  408.9 / 341.6   the mux tree, with a cycle of its own
first multiply stage, setup (2)              +43.2 ps   413.3 / 349.6   12 full-adder stages, 466 of 879 ps
tracker bus to lane 0, setup                 +521.8 ps  399.5 / 327.5   six BUFx2 repeaters, 231 of 360 ps
tracker bus to lane 3, setup                 +532.7 ps  389.2 / 328.1   repeaters, as for lane 0
lane 0 sums to the band, setup               +584.4 ps  383.8 / 347.4   the lane's output buffer and a repeater
SRAM inputs of a lane, hold (0)              +24.4 ps   200.3 / 218.9   the view's 50 ps hold time (estimate)
SRAM inputs at the top, hold                 +27.9 ps   195.7 / 198.2   the view's 50 ps hold time (estimate)
top register to lane register, hold (2)      +46.4 ps   176.5 / 210.9   capture 34 ps after launch with OCV
lane register to top register, hold (2)      +32.8 ps   180.2 / 205.6   capture 25 ps after launch with OCV
===========================================  =========  ==============  ===========================================

Setup rows are at SS, hold rows at FF. Arrivals are in ps from each side's
clock edge, early for a setup capture and a hold launch, late for the other.

The worst flat setup path of the design is inside lane 2, into the second
multiply stage of the next-cell interpolator (``u_next_interp/sum_q``),
+24.6 ps at SS.

Sign-off lines
--------------

Release run, commit ed92c91, clean clone, empty build folder, 68 minutes
on 8 cores with CI sharing the machine for its first half hour::

    SIGNOFF PASS c2c_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  goals        1 of 1 items passed
    PASS  record       19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS susak_c2c: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       20 of 20 items passed
    signoff: every step ran

Both reports carry ``"release": true``. The top's figures: setup +50.3 ps
at SS, hold +9.5 ps at FF, drop 1.30% on each net, 14,116 placed cells,
159.96 mW with the lanes, of it 1.85 mW in the top's clock. The lane's are
unchanged from 01174bc: +30.9 ps, +15.3 ps, 0.74%, 26,011 cells. The mutant
draws are 26 of 30 and 18 of 20 at the top, with the same survivors as
before. The recording run on bdf2eff gave the same figures to the last
digit.

Own checks
----------

::

    func  slow  setup WNS      24.6 ps, TNS         0.0 ps
    func  fast  hold  WNS       9.4 ps, TNS         0.0 ps
    func  slow  clock insertion 420.5 ps, flat skew 54.1 ps, 22598 of 22598 sinks timed
    func  fast  clock insertion 237.6 ps, flat skew 39.2 ps, 22598 of 22598 sinks timed
    shift slow  setup WNS     127.9 ps    shift fast  hold  WNS       9.4 ps
    scan chains: PASS, 4 chains           scan chains: PASS, 19 chains
    verdict: PASS (build/checks/xcheck/sim.log)
    verdict: PASS for each of the ten runs with the probe file
    hold buffer area   4.35 % (2223 cells)  lane      4.92 % (1397 cells)  top
    SLVT cells         7.48 %               lane      4.07 %               top
    channels 1.08 um, no cells; cell report c2c_lane: PASS, susak_c2c: PASS

The chains hold 1,199 or 1,200 flops in each lane, 1,685 and 1,686 in the
top's core chains and 209 in the ring chain. The reports of the run are
committed as generated files: ``doc/clock_report.txt``,
``doc/budget_report.txt``, ``runs/2026-12-24-release-hold-classes.txt`` and
``runs/2026-12-24-release-risk-paths.txt``, each naming its generator and
commit. CI (``.ci/run``) passed on a clean clone of ed92c91 with an empty
home folder in 30 minutes while this run shared the machine.

Not checked or left open
------------------------

* Sign-off's mutant draw is 26 of 30 and 18 of 20, with the same survivors as
  before. The clock gate's hold counter and test pin are caught by ``make
  bench-probes`` and the bridge's state compare by the bridge's assertions,
  but sign-off's bench must not look inside the design and its mutant flow
  reads the RTL without assertions, so it still counts all three.
* The bench leaves four readings open: a pending dump across a core reset,
  ``ring_out`` in the first ring cycles of a ring reset, a region select two
  or three cycles after the core reset (not tested), and that 60 ns is six
  cycles only of a ring clock of 10 ns or faster.
* DRC samples windows of the top, LVS traces metal only, and the SRAM paths
  and the drop rest on typical-only views.
