Release 1.6: region selects repaired, both levels laid out again
================================================================

Release 1.6 repairs two faults of release 1.5's region selects, each of
which lost or corrupted data at the ports with legal input. The repair is in
the lane (``lane_coef``) and the top (``trk_active``, ``trk_region``), so no
metal-only change could carry it: the lane has no spare ports and its
change sits inside the shadow set's load. ECO 2 was folded into the RTL, and
both levels were synthesized and laid out again from it at release 1.5's
settings. This record covers the faults, the repair, the checks that show it,
the development sign-off run that renewed ``runs/signoff.csv``, and the
release run.

The faults
----------

Fault 1, a select re-sent at a row start went live at the next epoch. With
region 2 selected 40 cycles before row start ``s`` and region 3 nine cycles
before it, region 3's load reached the lanes in cycle ``s``, the cycle in
which they took region 2's held load. ``lane_coef`` judged a load in that
cycle against the held generation, which region 3's load also carried, so it
was taken as an update. The shadow took region 3's values and the epoch at
``s + 25`` made them active in the middle of region 2's row: from there every
pair was out of reach (``P`` = 25 against a row delay of 30) and ``res_trk_*``
reported region 2 at 25.0. ``trk_active`` repeated the rule.

Fault 2, a select's write back undid a saved pitch written over the ring.
Every port select wrote ``tracked_pitch`` back, and that register followed a
ring write only at the row start that took its load. A ring write of 33.0 to
the active region's saved pitch, answered done, was overwritten with 30.0 by
any select before that row start, by a second select while one waited, and by
a select in the row start's own cycle, which still saw the old pitch.

The repair
----------

* In the cycle of a commit no update of the held generation can exist, since
  the tracker takes no step while a region load waits. A load that carries
  the held generation there is a region load sent before the row start showed:
  ``lane_coef`` and ``trk_active`` now ignore it, and the tracker sends its
  select again.
* ``trk_region`` carries a flag with each region load, from its pitch read
  through the pipeline, the one sent load in flight and the lanes' held set
  to the active values. It is set when the ring writes that region's saved
  pitch after the read. A select writes back only while the active values'
  flag is clear, and in the cycle of a row start that takes a load it writes
  back the region and pitch loaded there.
* Working the change through the RTL cycle by cycle (design review, V1 to V4)
  showed that the re-send could cancel a newer select presented up to the
  row start, which then lost its row. The re-send now yields to any select in
  flight, which is newer since loads reach the lanes in the order of their
  selects. V2 to V4 are behaviours that the documents now state.

Evidence
--------

The bench was extended from the specification by a different author than
the RTL's, with directed cases in ``regions`` and ``ring``. Release 1.5's RTL
(3a08a06) against the final bench, 1.0 ns::

    regions: BENCH FAIL 20 errors in test regions
      late select, epoch boundary at row start + 25: status pulse in cycle 57155 (row start + 27) shows region 75 pitch 25+0/65536 inside the row of region 75
      late select, epoch boundary at row start + 25: lane 0 pair 7 has prev_ok 00 next_ok 00, expected 00 11 for pitch 30 (4 lanes differ)
      late select with a newer select at row start - 0: status pulse in cycle 58345 shows region 76 pitch 25+0/65536, expected region 77 pitch 28+0/65536
    ring: BENCH FAIL 6 errors
      write back after a ring write, select of region 2: saved pitch of region 0 reads 30+0/65536, expected 33+0/65536
      write back of a select presented with the row start that loads the ring write: saved pitch of region 0 reads 30+0/65536, expected 33+0/65536

The RTL before the V1 mend fails ``regions`` with 9 errors, in the three
cases of a newer select at the row start. The repaired RTL passes all twelve
runs at 1.0 and 0.909 ns in the simulator.

* ``make eq-release`` proves the lane's RTL against release 1.5's: both
  netlists equal their RTL, and register by register exactly the 61 shadow
  registers differ (``eq/release_1.6_lane_changed_registers.txt``). The top
  adds 13 registers (the flags and ``sent_id``), which the register
  comparison cannot pair, so it ends with no answer and the top is not
  compared this way.
* The model follows both rules, with six new tests, four of which fail on
  release 1.5's model.
* The first CI run of the repair failed in ``gates-formal``: the ``coef``
  proof compares the gated ``lane_coef`` with release 1.2's, and the two now
  differ in function. Release 1.2's unit gets release 1.6's load rule by one
  checked edit, and the four proofs pass with all 17 gate mutants killed.
* Sign-off's mutant draw on the repaired top kept two control survivors in
  the new flags, 94 (``ring_pitch_id == id`` inverted in the logic of
  ``sent_newer``) and 97 (``sent_newer`` cleared at ``load_valid``). The ring
  run now sweeps a ring write from 3 to 10 cycles after a select, placed from
  both clocks' edges. Mutant 94 fails it with 10 errors and 97 with 3, and
  the repaired RTL passes it at both periods.

Layout
------

Both levels were synthesized, placed, routed and extracted again with
release 1.5's flow, constraints and settings, on 14 threads. The layout of
the top was built twice, the second time with the V1 mend (``trk_region``
only, so the lane was not rebuilt). The figures below are sign-off's, from
the development run; release 1.5's top is its ECO'd top.

==========================  ==============  ==============
Figure                      Release 1.5     Release 1.6
==========================  ==============  ==============
lane setup at 909 ps        +20.0 ps        +17.0 ps
lane hold at FF             +11.0 ps        +13.3 ps
lane power at 1.1 GHz       26.62 mW        26.75 mW
lane synthesized cells      22,831          22,820
top setup at 909 ps         +28.7 ps        +86.5 ps
top setup at 1000 ps        +119.7 ps       +177.5 ps
top hold at FF              +12.9 ps        +7.1 ps
top power at 1.1 GHz        118.73 mW       119.34 mW
top power at 1.0 GHz        116.25 mW       116.83 mW
top synthesized cells       11,329          11,507
top hold buffers            1,797           1,351
flat skew SS / FF           71.9 / 42.8 ps  58.3 / 37.2 ps
flat setup 909 ps / hold    +15.9 / +11.5   +13.5 / +6.2 ps
==========================  ==============  ==============

The top gains 178 synthesized cells for the flags, the re-send guard and
``PERR_USE`` as an ordinary register. Its hold slack is the smallest figure
that moved: the 149 hold buffers on the pixel inputs set it at +9.1 ps in
the hold class report, and sign-off's +7.1 ps and flat timing's +6.2 ps
both pass. The lane's banks now lead its register mean by 21.8 to 34.9 ps at
SS, about the 30 ps that the specification aims at. Every spare is free (405
in the lane, 375 at the top), and ``make release-digest`` wrote the new base
digests, which ``make check-base`` holds the rebuild to.

Development sign-off run
------------------------

``make -k signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` in the development
build, from 13:32 to 15:33, on the layouts of commit a22a163's RTL (CI ran
beside it for its first 25 minutes). The bench gained the ring run's sweep
of in-flight writes during the run, so the lanes and ``susak_c2c_1100``
were judged with the bench before it and the last three levels with it::

    SIGNOFF PASS c2c_lane_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS c2c_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS susak_c2c_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS susak_c2c: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS susak_c2c_1100_eco2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS susak_c2c_eco2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It renewed ``runs/signoff.csv`` (commit f43c487). Every own check and
report passed except ``gates-formal``, whose make rule the run had read
before the coef proof was mended; the mended proofs and their 17 mutants
passed in a build of their own.

CI
--

``.ci/run`` on clean clones with an empty HOME: a22a163 failed in
``gates-formal`` after 24 min 22 s (the coef proof against release 1.2's
function, above), while every sign-off function group passed, the top's
mutants at 26 of 30 and 15 of 20 with the survivors named above. The steps
that the failure cut off passed in a build of their own. f43c487 passed in
23 min 11 s, beside the release run, and ad8402a, with the clamped re-send case in
``regions``, in 22 min 4 s on an otherwise idle machine.

Release run
-----------

``make -k signoff SIGNOFF_FLAGS=--release NUM_CORES=14`` on a clean clone
of f43c487 with an empty build folder, 128 min 41 s on 14 cores, CI beside
it for its first 23 minutes::

    SIGNOFF PASS c2c_lane_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS c2c_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS susak_c2c_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS susak_c2c: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS susak_c2c_1100_eco2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS susak_c2c_eco2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Make printed no failed recipe, so every own check and report passed,
``gates-formal``, ``eq-release`` and ``check-base`` among them. The final
DEFs of both levels are byte for byte the development build's, so every
sign-off figure above is the release run's too. The clock, budget and power
reports in ``doc/`` and the hold classes and risk paths beside this record
come from this run, and the picture is its routed top.

Mutants: the tops kept 26 of 30 with survivors 0, 19, 24 and 30, and 17 of
20 in the control draw with 96, 98 (release 1.2's survivors, which ``make
survivors`` catches) and 101, ``start_write_back`` stuck at 1 in the
write-back enable. That one only shows where a re-sent select follows a
region whose saved pitch was clamped, so ``regions`` gained that case after
the release commit. It fails on the mutated RTL with one error (the saved
pitch reads 28.0 for 30.0) and passes on the release RTL at both periods, in
the simulator; no sign-off draw has run on that bench. The lanes kept 26 of
30 and 17 of 20.

Bench time (``rtl_simulation_s``) at the tops: 46.0 s and 54.3 s at
``susak_c2c_1100`` and ``susak_c2c``, 49.2 s and 63.5 s at the ECO 2 levels,
over the guidance of about 40 s; not measured on an idle machine.

What went unchecked
-------------------

* The top's RTL is not compared register by register with release 1.5's
  (13 added registers). The top's change rests on the bench, the model and
  the design review.
* The LEF files were not compared byte for byte with release 1.5's; the
  top's abstract equals release 1.0's outline, pins and straps.
* The sweep of in-flight ring writes and the clamped re-send case were
  judged on the RTL only, in the simulator, not on the gate-level netlists.
* DRC samples windows of the top, LVS traces metal only, and the SRAM
  figures are estimates.
