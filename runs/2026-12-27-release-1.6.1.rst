Release 1.6.1: the bench reads STATUS[10], and listed faults must fail it
=========================================================================

Release 1.6.1 is release 1.6's RTL, constraints and layout with a stronger
bench. A one-line fault in ``trk_sum`` passed every test in CI: with line 105
changed from ``end else if (sticky_clear) begin`` to ``end else if
(!(sticky_clear)) begin``, the sticky old-generation bit ``STATUS[10]`` is
cleared in every cycle without a ``STATUS`` write, so it reads 1 only in the
cycle after a dump that sets it. The bench read ``STATUS[10]`` only where it
had to be 0, so nothing saw the bit fail to stay set.

What was added
--------------

* ``regions`` ends with five cases, with ``TRACK_EN`` at 1. Each clears
  ``STATUS`` by a write, reads ``STATUS[10]`` as 0, and takes one select
  whose row start falls 0, 3, 5, 63 (one before the next boundary) or 20
  cycles after an epoch boundary ``E``. It checks the row start's cycle and
  the region active after it, reads ``STATUS[10]`` one epoch later and again
  after two more, and reads it as 0 after a second ``STATUS`` write. A row
  start in ``E`` to ``E + 5`` leaves the dump of ``E`` an old generation
  (interface, Tracker statistics), so the bit must read 1 in the first three
  cases and 0 in the last two.
* ``make bench-faults`` plants each one-line fault of
  ``tests/cases/bench_faults/faults.json`` in a copy of its file and runs the
  listed bench run at 1.0 ns. A fault counts as caught only when the run ends
  in ``BENCH FAIL`` with an error line holding the listed text; an entry
  whose line no longer reads as listed stops before any simulation. ``make
  test-bench-faults`` shows the target failing on a fault that changes no
  output (``not caught``) and on a stale entry. Both run in CI and among
  sign-off's own checks.
* The list holds the fault above and release 1.6's control survivor 101
  (the write-back enable's ``start_write_back`` term stuck at 1), which the
  clamped re-send case added to ``regions`` after release 1.6 catches.

Evidence, in the simulator on the RTL at commit 513c98b and after::

    regions, trk_sum line 105 planted:  BENCH FAIL 6 errors
      ring read of 00000301 gave 0000000000000042, expected 0000000000000442 under mask fffffffffffffdff
    regions, trk_sum set on every dump (line 103 'if (dump)'):  fails on the cases that expect 0
    regions, trk_region line 217 planted:  BENCH FAIL 1 error
      late select after a clamped region: saved pitch of region 78 reads 28+0/65536, expected 30+0/65536
    regions, RTL as released:  BENCH PASS at 1.0 ns with seeds 1 to 4, and at 0.909 ns

The run now takes about 68,000 cycles, within its budget of 76,000. No RTL,
model, constraint or layout file changed.

CI
--

``.ci/run`` on a clean clone of 3633a43 with an empty HOME passed in 33 min
43 s, with the release run beside it on 14 of the machine's 15 cores. Its
lane and top mutant checks took 1,500 and 1,558 s. The top's draw kept 26 of
30 (survivors 0, 19, 24, 30) and 18 of 20 in the control draw (96, 98);
survivor 101 of release 1.6's draw is killed. On the record commit 985df16
it passed in 28 min 43 s on an otherwise idle machine, its lane and top
mutant checks taking 1,150 and 1,252 s and the top's bench 71 s (release
1.6's CI took 22 to 23 minutes).

Release run
-----------

``make -k signoff SIGNOFF_FLAGS=--release NUM_CORES=14`` on a clean clone of
3633a43 with an empty build folder, 169 min 40 s (10,180 s) on 14 cores, CI
beside it for its first 34 minutes::

    SIGNOFF PASS c2c_lane_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS c2c_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS susak_c2c_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS susak_c2c: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS susak_c2c_1100_eco2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS susak_c2c_eco2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Make ended with ``signoff: every step ran`` and exit code 0, so every own
check and report passed, ``bench-faults`` and ``test-bench-faults`` among
them (both faults caught). ``make check-base`` holds both rebuilt levels'
base layers to release 1.6's digests, and passed. Each of the 106 figures in
``runs/signoff.csv`` equals the run's own to six significant digits, and the
flat timing summaries give release 1.6's figures (setup +13.5 ps at 909 ps
and +104.5 ps at 1000 ps, hold +6.2 ps, skew 58.3 and 37.2 ps). The clock,
budget, hold class and risk path reports differ from release 1.6's committed
ones only in the commit they name, and the power report not at all, so the
committed ones stand.

Mutants: every top level kept 26 of 30 (0, 19, 24, 30) and 18 of 20 in the
control draw (96 and 98, release 1.2's survivors, which ``make survivors``
proves caught). The lanes kept 26 of 30 (16, 19, 27, 30) and 17 of 20 (92,
93, 97), as in release 1.6.

Bench time (``rtl_simulation_s``): 9.3 and 8.9 s at the lanes, 65.7 and
62.0 s at ``susak_c2c_1100`` and ``susak_c2c``, 65.5 and 64.8 s at the ECO 2
levels, over the guidance of about 40 s at the tops. The own checks ran
beside the levels, and CI beside the lanes as well.

What went unchecked
-------------------

* The new cases ran on the RTL only, not on the gate-level netlists.
* No run places a ``STATUS`` write in the cycle of a dump that sets a sticky
  bit, and the documents do not say which wins there.
* The final DEFs were not compared byte for byte with release 1.6's build,
  which is gone; the base layer digests and every recorded figure agree.
