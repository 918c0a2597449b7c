Release 1.3.1: the bench answers the tops' survivors
====================================================

Release 1.3 met its power goals, and both lanes were signed off with
``--release``, but both tops failed sign-off's mutant bar with 25 of 30
caught against 26. Release 1.3.1 is release 1.3's RTL, constraints, flow
and layout with a stronger bench, a faster CI and the proofs and ordering
that release 1.3 lacked. This record is the release run:
``make -k signoff SIGNOFF_FLAGS=--release NUM_CORES=14`` on a clean clone of
46a8fd3 with an empty build folder.

Sign-off lines
--------------

Release run, commit 46a8fd3, clean clone, empty build folder, 56 minutes
on 14 cores, the own checks beside the sign-off runs (the last lines of
each level)::

    PASS  mutants      2 of 2 items passed, 599 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS c2c_lane_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS c2c_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 1106 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS susak_c2c_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  bench        16 of 16 items passed, 205 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed, 492 s
    PASS  mutants      2 of 2 items passed, 858 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS susak_c2c: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: every step ran

All four levels are signed off at release, and the tops count ``mutants``
among their passed checks (30 against release 1.3's 29). Release 1.3's
release run took 107 minutes; most of the saving is the bench's compile,
which sign-off repeats for the bench, coverage, mutants and both gate-level
netlists of every level. Every figure of the four reports equals release
1.3's but ``mutants_percent`` (83.3 to 86.7% at the tops) and the RTL
simulation time, so ``runs/signoff.csv`` is unchanged.

The bench's runs take 41 to 48 s together in sign-off's runs, against its
guidance of about 40 s. ``tstat_wrap`` is most of it and cannot be shortened,
since its counters must reach their wrap (bench README).

Bench changes
-------------

The bench is the project's again, and it only gains checks. Every run and
check of release 1.3's bench stays.

* Ring response time, in every run. The interface now states the earliest
  ring cycle of a register ring response (Susak-C2C interface, Response
  time): the acknowledge toggles at the fifth ``clk`` edge after the hand-over
  for a write, a register read or an address error and at the seventh for a
  table read, and the header follows at the fourth ring edge after it. The
  bench holds every request that it sends to this station to that bound.
  This answers survivor 4, the acknowledge of a table read toggled in the
  data state, one core cycle early.
* ``ring_timing``, a twelfth run. At 1.0 GHz a read's seven core cycles end
  before the next ring edge, so a one-cycle-early acknowledge never moves the
  response's ring cycle. The run clocks the core at 1.55 ns, drives no
  pixels, and makes 240 requests, each of which must come exactly at its
  bound. It prints ``ring response time: 240 responses checked, 240 at the
  bound, 34 of 60 table reads with the acknowledge across a ring edge``.
  Sign-off's mutant run now lists ``4,all,caught,test=ring_timing``, and
  ``make test-ring-timing`` shows the exact-time check failing on a bench
  that takes the ring output one ring cycle late (20 errors, BENCH FAIL).
* Ring requests and row stimulus each run in one agent process behind their
  unchanged tasks. This changes no check: the logs of all twelve runs are
  the same line for line (and two runs at seed 7), in Verilator and in the
  four-state simulator. It takes the bench's C++ compile from 504 to 611 s
  down to 68 to 81 s, since Verilator had copied every task into each of its
  callers and made one coroutine of 461,283 lines.

Mutants of the tops
-------------------

The RTL is release 1.3's, so sign-off draws the same mutants.

======  ========================================  ==================  ==========================================
Mutant  Change                                    Release 1.3         Release 1.3.1
======  ========================================  ==================  ==========================================
4       bridge acknowledge in the data state      survived            caught by ``ring_timing``
0       ``near_valid`` bit of a near slot         survived            survives: extra bank reads only
19      datapath gate's hold count                survived            survives: extra gate edges only
24      slot gate's clock pin inverted            survived            survives: slot loads half a cycle early
30      ``near_tag`` bit of a near slot           survived            survives: extra bank reads only
94      single-beat row close (control)           survived            survives: equivalent under the row rule
95      acknowledge compare in the bridge         survived            survives: equivalent
        (control)
======  ========================================  ==================  ==========================================

Sign-off's mutant items at the tops, both grades::

    all pass 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
    control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The lanes keep theirs (26 of 30 and 17 of 20 in the release 1.3 record and
in this run), and coverage stays at 98.6% of lines and branches at the top.

The surviving four of the main draw change no port. The rules that catch
them are seen only inside the design (bank reads at the SRAM pins, gate
edges at the gate cells), where sign-off's bench must not look, so they stay
with ``make survivors`` and ``make gate-edges``. The design review gives each
analysis (Survivors at release 1.3.1).

CI
--

Release 1.3's CI took 43 minutes on an idle machine. Its logs and build
folder show where: the function groups of the two levels ran for 32
minutes, and every other step ran after them, one after another, for ten
more. Inside the function groups nearly all the time was C++ compile of the
bench, once for the bench runs, once for coverage and once for the mutants,
at each level: 8 minutes for the top's bench build, 17.5 minutes for its
mutant build and 30 minutes for the lane's mutant build, all at once on the
same cores. The mutant simulations took 4 minutes, the undecided proofs
seconds each, and the wrap run about 35 s for each survivor.

The fix is at the cause. With the agents each bench build takes about a
minute, and CI now runs its other steps in two chains beside the function
groups (``mk/ci.mk``). The top's patience stays at 10, since the proofs no
longer set the time and the gate-level wrap runs of sign-off need it.

CI passed in 8 min 28 s (``real``) on a clean clone of 9d0b749, with an empty
HOME, on a machine with nothing else running (``.ci/run``, exit 0). Where it
went:

====================================  ==========  =========
Step                                  From (min)  Took
====================================  ==========  =========
vectors and the model's tests         0.0         25 s
top's function groups                 0.4         8.0 min
top's bench and coverage                          2.0 min
top's mutants                                     8.0 min
lane's function groups                0.4         5.3 min
layout chain                          0.4         4.8 min
check chain                           0.4         6.0 min
====================================  ==========  =========

The layout chain holds the lane's flow to placement, its equivalence check,
the case tests and the early runs, and the check chain the probes, the
survivors, the gate proofs and edges and the report cases.

The top's mutant run now sets CI's time. Its survivors each repeat the
twelve runs, the 42 s wrap run among them, and the bridge miter of ``make
survivors`` (2.7 min) is the longest step of the check chain.

Own checks and ordering
-----------------------

``make -k signoff`` ran every own check and report in the release run
itself, beside the levels, and none failed: flat timing at both periods,
scan shift through the lane's 4 and the top's 19 chains with no wrong or
unknown bit, the four-state run after reset, the twelve bench runs with the
probe file, the cell report, ``tstat-formal``, ``gates-formal`` (now with
``coef``), ``survivors``, ``gate-edges`` and ``gate-test-pins``,
``eq-release`` with its bad cases, the clock report, hold classes, risk paths
and budget report with their three bad-case tests, and the power report after
the levels. The ordering fixes of release 1.3 (each bad-case test waits for
the report it edits, and the power report runs whatever the levels give) held
in this run. Every own check that reads a built file either names it as a
prerequisite or runs after the layout that ``make signoff`` builds first, and
no two of them write the same folder.

``lane_coef``'s gates now have the formal proof against release 1.2 that the
line buffer's have (``make gates-formal``, proof ``coef``): outputs and
registers equal from reset on for free inputs, and each gated clock rising
exactly at its set's load condition or ``scan_en``. ``make
gates-formal-mutants`` kills seven enable mutants of it, among them a held
gate shut and an active gate opening one cycle late.

Targets against release 1.3
---------------------------

The layout, the views and every sign-off figure are release 1.3's, so every
target's figure is unchanged. From the four reports and the own checks of
this run:

===========================================  ========================  ========================
Target                                       Release 1.3               Release 1.3.1
===========================================  ========================  ========================
Power, lane / top at 1.1 GHz                 26.62 / 118.56 mW         26.62 / 118.56 mW
Power, lane / top at 1.0 GHz                 26.15 / 116.10 mW         26.15 / 116.10 mW
Setup at 909 ps, lane / top / flat           +19.1 / +32.5 / +15.0     +19.1 / +32.5 / +15.0
Setup at 1000 ps, lane / top / flat          +110.0 / +123.5 / +106.0  +110.0 / +123.5 / +106.0
Hold at FF, lane / top / flat                +12.5 / +8.3 / +7.4       +12.5 / +8.3 / +7.4
Insertion at SS (limit 600 ps)               454.6 ps                  454.6 ps
Flat skew SS / FF (limit 100 ps)             60.1 / 31.0 ps            60.1 / 31.0 ps
Hold buffers, lane / top (8% / 10%)          5.08% / 4.80%             5.08% / 4.80%
SLVT share, lane / top (35%)                 8.3% / 4.4%               8.3% / 4.4%
Static drop at 1.1 GHz, lane / top           0.83% / 0.99%             0.83% / 0.99%
Mutants, tops (26 of 30 needed)              25 of 30                  26 of 30
Throughput, latency                          8.801 / 8.0 Gpix/s, 11    8.801 / 8.0 Gpix/s, 11
===========================================  ========================  ========================

Layout
------

The final DEFs of the lane and of the top are the same files as release
1.3's. The GDS files differ only in the dates that the writer stamps:
``strmcmp`` finds both final layouts and both view GDS files equal to
release 1.3's, and fails on a pair that differs (the lane's GDS against the
top's). The top's LEF, Liberty at three corners, netlist, SPEF and SDC
files are byte for byte release 1.3's.

Not checked
-----------

DRC samples windows of the top, LVS traces metal only, the SRAM figures are
estimates, and no chip-level drop was analysed. The tracker's registers stay
ungated.
