Release 1.5: ECO 2 in metal only on release 1.4's top
=====================================================

Release 1.5 is release 1.4 with ECO 2: ``CTRL[2]`` ``PERR_USE`` keeps a dump
with a lane's parity error from stepping the tracker (specification, Sums
and Newton step). The change is made on release 1.4's routed top by
reconnecting 14 of its spare cells, and the lanes are untouched. This
record is the release run: ``make -k signoff SIGNOFF_FLAGS=--release
NUM_CORES=14`` on a clean clone of 77287f7 with an empty build folder, and
the run of d9eb962 before it, which failed at the ECO levels.

Sign-off lines
--------------

First release run, commit d9eb962, clean clone, empty build folder. The
four levels of release 1.4 gave SIGNOFF PASS, and every own check and report
ran and passed, those of the ECO'd top included. The 1.1 GHz ECO level then
failed::

    SIGNOFF PASS c2c_lane_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS c2c_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS susak_c2c_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS susak_c2c: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/eco2/synth/susak_c2c.v
    ERROR equiv        0 of 1 items passed, 40 s
    ERROR gatesim      12 of 13 items passed, 526 s
    FAIL  record       18 of 19 items passed, 0 s
            fail measured: 1 recorded figures were not measured: synth_cells
    SIGNOFF FAIL susak_c2c_1100_eco2 (not signed off): 27 passed; failed: gatesim, size, equiv, record; not applicable: antenna, rebuilt, faults

The ECO levels read the patched RTL's synthesis as ``files.synth``, and
``make signoff`` never asked for it: the development build had it from a
``make eco-synth`` by hand. The 1.0 GHz ECO level would have failed the same
way, and the run was stopped there. Commit 77287f7 makes ``make signoff``
and the ECO levels' targets depend on ``eco-synth``, and the release was
run again from a clean clone. Every other figure of the first run equals
the second's.

Second release run, commit 77287f7, clean clone, empty build folder,
95 min 4 s on 14 cores, the own checks beside the sign-off runs (the last
lines of each level)::

    PASS  mutants      2 of 2 items passed, 465 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS c2c_lane_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS c2c_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 952 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS susak_c2c_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS susak_c2c: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       9 of 9 items passed, 64 s
    PASS  mutants      2 of 2 items passed, 1197 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS susak_c2c_1100_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  frozen       9 of 9 items passed, 92 s
    PASS  mutants      2 of 2 items passed, 1183 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS susak_c2c_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: every step ran

All six levels are signed off at release in this one run. make printed no
failed recipe, so every own check and report passed in it, those of the
ECO'd top included, ``make check-base`` before the ECO stage among them.
The ECO levels' tops catch 26 of 30 drawn mutants and 18 of 20 in control
logic.

ECO 2 on the routed top
-----------------------

The ECO stage (``flow/scripts/eco_spares.tcl``) ran after ``make
check-base`` had passed on the rebuilt release 1.4, on a copy of the top's
final database, with release 1.4's SPEF loaded.

Where the term enters. The stage first writes the slack at 909 ps and SS
of every input of the cells that form ``accept`` (``build/eco2/cone_slack.txt``).
Lines from it, with ``pair_valid``'s D pin and the two cells that end the
cone::

    pin slack_ps arrival_ps
    u_trk_sum/pair_valid$_SDFF_PP0_/D 377.4 885.1
    u_trk_sum/_4510_/C 441.2 752.3
    u_trk_sum/_4510_/D 413.5 784.1
    u_trk_sum/_4510_/E 377.4 819.7
    u_trk_sum/_4509_/A 413.5 753.5
    u_trk_sum/_4509_/B 644.0 550.0

``_4510_`` is the AND5 that forms ``accept``, and ``_4509_`` the NOR2 that
joins the tracker's reset with the inverted ``second_valid[0]``. Its B pin is
the ``dump`` input. It arrives first in the cone (550.0 ps) with +644.0 ps,
and the stage found it by query as the one load of ``second_valid[0]``
whose cone reaches ``pair_valid`` and not ``sticky_old_gen``. The cone's
worst slack is +377.4 ps, far from the top's worst path (+28.7 ps), so even
a term after the last gate would have met timing. The term went in at the
``dump`` pin as planned, and the fallback of a second flop was not needed.

Spares used, from the ECO report (``build/eco2/eco_report.txt``), places in
um:

==========  ============================  =================  =============
Group       Cell                          Role               Place
==========  ============================  =================  =============
bridgecore  ``spare_bridgecore_sdfh_0``   ``PERR_USE``       72.50, 231.79
bridgecore  ``spare_bridgecore_nor2_0``   hold term          74.47, 231.79
bridgecore  ``spare_bridgecore_ao22_0``   next state         75.47, 232.06
bridgecore  ``spare_bridgecore_nand2_1``  CTRL select        74.14, 231.79
bridgecore  ``spare_bridgecore_nand2_0``  read               73.82, 231.79
bridgecore  ``spare_bridgecore_nor2_1``   CTRL read          73.33, 232.06
bridgecore  ``spare_bridgecore_inv_1``    ``PERR_USE`` true  73.58, 231.79
bridgecore  ``spare_bridgecore_aoi22_0``  read mux           73.76, 232.06
bridgecore  ``spare_bridgecore_inv_0``    read mux output    73.41, 231.79
station     ``spare_station_nand2_1``     parity, lanes 0-1  69.12, 229.37
station     ``spare_station_nand2_0``     parity, lanes 2-3  68.80, 229.37
station     ``spare_station_ao22_0``      parity held        70.44, 229.63
station     ``spare_station_nor2_0``      dump accepted      69.44, 229.37
station     ``spare_station_inv_1``       dump pin           68.55, 229.37
==========  ============================  =================  =============

The ``station`` group's cells are the free ones nearest the accept term's
nets. Its flops are on ``ring_clk``, but the term needs no flop, so the
group's clock does not matter for it.

Nets. 29 nets changed their pins: the 13 new ones (``eco2_*``), the 14
existing ones that gained or lost a load (the write enable, core reset,
``core_wdata[2]``, access cycle, decode, ``core_write``, ``target[2]``,
``core_data[2]``'s old next state, the four ``second_perr`` and
``second_valid[0]``, and ``PERR_USE``'s ``QN``, which is also its chain
link) and the two groups' tie nets. Their wires were removed and routed
again: 353.0 um of wire. The detailed router finished with no violation
and ``check_antennas`` found none. Comparing the start's DEF with the ECO'd
one net by net, the router moved no other net, so the report gives 29 nets
rerouted.

Frozen figures from sign-off's ``frozen`` check against release 1.4's
routed top (``signoff/eco2_frozen.toml``), at both ECO levels::

    PASS  frozen       9 of 9 items passed
        pass base_layers: 0 changes
        pass pins: 0 changes
        pass pin_order: 0 changes
        pass outline: 0 changes
        pass clock_tree: 0 changes
        pass layer/M8: 0 changes
        pass layer/M9: 0 changes
        pass layer/V7: 0 changes
        pass layer/V8: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=29

Paths through the patch, from ``make eco-paths`` (flat sessions of both
levels, worst path through any ``eco2_*`` net to each changed endpoint)::

    ECO paths slow 909 ps: setup slack +472.6 ps to spare_bridgecore_sdfh_0/D
    ECO paths slow 909 ps: setup slack +114.0 ps to u_ring_bridge/core_data[2]$_DFFE_PP_/D
    ECO paths slow 909 ps: setup slack +443.8 ps to u_trk_sum/pair_valid$_SDFF_PP0_/D
    ECO paths slow 1000 ps: setup slack +563.6 ps to spare_bridgecore_sdfh_0/D
    ECO paths slow 1000 ps: setup slack +205.0 ps to u_ring_bridge/core_data[2]$_DFFE_PP_/D
    ECO paths slow 1000 ps: setup slack +534.8 ps to u_trk_sum/pair_valid$_SDFF_PP0_/D
    ECO paths fast 909 ps: hold slack +48.8 ps to spare_bridgecore_sdfh_0/D
    ECO paths fast 909 ps: hold slack +54.7 ps to u_ring_bridge/core_data[2]$_DFFE_PP_/D
    ECO paths fast 909 ps: hold slack +85.5 ps to u_trk_sum/pair_valid$_SDFF_PP0_/D

Hold does not depend on the period, and the 1000 ps hold lines equal the
909 ps ones. The path through the new term into ``pair_valid`` at 909 ps
and SS, from ``build/eco2/paths/slow_909.txt`` (delays in ps)::

    439.6 ^ u_trk_sum/second_perr[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    591.2 ^ u_trk_sum/second_perr[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    624.6 v spare_station_nand2_0/Y (NAND2x1_ASAP7_75t_R)
    675.4 v spare_station_ao22_0/Y (AO22x1_ASAP7_75t_R)
    694.5 ^ spare_station_nor2_0/Y (NOR2x1_ASAP7_75t_R)
    731.6 v spare_station_inv_1/Y (INVx1_ASAP7_75t_R)
    754.2 ^ u_trk_sum/_4509_/Y (NOR2x1_ASAP7_75t_R)
    818.7 ^ u_trk_sum/pair_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)

The worst setup path through the new term at 909 ps starts at
``second_perr[2]`` and runs through four ``station`` spares into the dump
pin (+443.8 ps at ``pair_valid``). The read-back path into
``core_data[2]`` is the tightest (+114.0 ps), and starts at ``target[0]``.
The shortest hold path (+48.8 ps at FF) is ``PERR_USE``'s own loop through
its NOR2 and AO22. No hold repair was needed, so no spare buffer was used.

.. image:: 2026-12-26-release-1.5-spares.png
   :width: 400

The ECO'd top drawn from its DEF by ``make eco-picture-spares``: lanes and
SRAMs grey, registers blue, spare groups red with a circle of the 25 um
rule, and the 14 used spares green, left of the band's centre beside the
bridge.

Own checks on the ECO'd top
---------------------------

Release 1.4's own checks ran again on the ECO'd top in the release run,
and every one passed, with these new ones:

* Flat timing of both levels at both grades: setup +15.9 ps at 909 ps and
  +106.9 ps at 1000 ps, hold +11.5 ps, insertion 459.4 ps, skew 71.9 ps at
  SS and 42.8 ps at FF, as release 1.4's.
* The scan shift through all 19 chains (1,727, 1,722 and 213 flops in the
  top's, 1,213 in each lane's) with no wrong or unknown bit, ``PERR_USE``'s
  flop in its place in its chain. The four-state run after reset and the
  bench with its probes (all twelve runs) pass on the patched bench.
* The floorplan check of the ECO'd database (``make check-floorplan-eco``)::

      PASS: the ECO report lists 14 used spares, as its spares_used line says (14)
      PASS: used spare bridgecore spare_bridgecore_sdfh_0 (perr_use) has its inputs off spare_bridgecore_tie and drives spare_bridgecore_sdfh_0_scan (5 loads) []
      PASS: spare cells are dont-touch in the database (375 of 375) []
      PASS: spare tie nets exist and are dont-touch in the database (25 of 25) []
      PASS: unused spare inputs are on their group's tie net, driven by its tielo alone []
      PASS: listed spares keep their master and place from the start layout (375 of 375) []

  with one line for each of the 14 used spares. Its bad case, a copy of the
  database with ``spare_bridgecore_nand2_0`` left editable and
  ``spare_bridgecore_xor2_0/A`` taken off its tie net, failed with exactly::

      FAIL: unused spare inputs are on their group's tie net, driven by its tielo alone ['spare_bridgecore_xor2_0/A']
      FAIL: spare cells are dont-touch in the database (374 of 375) ['spare_bridgecore_nand2_0']

* The cell report of the ECO'd top (``make check-cells-eco``)::

      hold buffer area                        6.10 % (1797 cells, 142.43 of 2335.85 um2)             < 10 %      pass
      SLVT cells                              3.73 % (548 of 14702)                                  <= 35 %     pass
      spare cells                             375 in 25 groups, 49.57 um2, 2.12 % of the logic area  -           report
      used spare cells                        14, 361 unused                                         -           report
      used spares in the layout               14 of 14                                               all         pass
      spare cells with their inserted master  375 of 375                                             all         pass

* ``make check-eco-frozen`` rebuilt the frozen table from the release
  build's ECO report and found it equal to the committed one, and the ECO'd
  DEF and ECO report of the release build are byte for byte those of the
  development build, which ran the stage on another day's rebuild of
  release 1.4.
* The ECO'd top's views: its LEF equals release 1.4's byte for byte, and
  its abstract reads back equal to release 1.0's.
* The clock report of the ECO'd top gives the earliest spare flop's lead
  over the earliest function register: 0.26 ps at FF (``spare_g01_sdfh_1``
  of lane 1 at 188.82 ps against ``u_corr/sum_hi[13]`` at 189.08 ps) and
  0.12 ps at SS.

Bench
-----

The patched bench adds no run. The new cases sit in the ring run (one-lane
parity errors in each lane with ``PERR_USE`` 0, lane 2 with 1, all four
lanes with 0 and 1, ``CTRL`` read-back, ``PERR_USE`` written with its
access window from ``E + 5``, ``E + 6`` and ``E + 7``), the resets run (a
core reset and both resets in mid-traffic with ``PERR_USE`` set, and the
four-lane case again after the reset) and the ring_timing run (``CTRL``
written and read back with each of bits 1 and 2). Every run holds the new
rule in its ``TSTAT`` and pitch expectations.

Sign-off's bench figure (``rtl_simulation_s``) for the twelve runs, in the
release runs with the other levels' checks beside them: 43.7 s at ``susak_c2c_1100_eco2`` in the first release run, and 52.9 s
at ``susak_c2c_1100_eco2`` and 43.9 s at ``susak_c2c_eco2`` in the second,
against the guidance of about 40 s. The load of the machine moves the
figure: in the second run release 1.4's unchanged bench took 58.3 s at
``susak_c2c`` and 42.6 s at ``susak_c2c_1100``, while CI ran beside it.
The frozen bench of release 1.4's top took 35.3 s in the first release run.
The patched bench adds the new cases to three runs, and at 909 ps the ring
side takes more core cycles, so the 1.1 GHz level's time is the larger.

Release 1.4's RTL under the patched bench (``make test-eco-bench``, in the
release run): the ring, resets and ring_timing runs fail and the other nine
pass, with these first errors::

    fail run/test=ring: BENCH FAIL 20 errors in test ring, after: ERROR core cycle 4352 ring cycle 434: ring read of 00000300 gave 0000000000000000, expected 0000000000000004 under mask ffffffffffffffff
    fail run/test=resets: BENCH FAIL 8 errors, after: ERROR core cycle 4083 ring cycle 407: TSTAT UPDATES read 3, expected 0 (access in cycle 3980 or 3981)
    fail run/test=ring_timing: BENCH FAIL 10 errors, after: ERROR core cycle 3516 ring cycle 543: ring read of 00000300 gave 0000000000000000, expected 0000000000000004 under mask ffffffffffffffff

and the expected messages of ``tests/cases/eco_bench/expected.txt`` are all
found, among them ``parity error in lane 0, PERR_USE 0: ACCEPTS rose by``.
The patched model's 157 tests pass, 16 of them new, and its scenario files
equal the frozen model's byte for byte (``make eco-vectors``).

Two faults of the first patch were found by the recording run of
``susak_c2c_1100_eco2`` at 909 ps, which the bench's author had run only at
1000 ps: a ``TSTAT`` read that must be exact landed in a count's
increment window, and the resets run passed its watchdog of 240,000 cycles.
The exact read is now repeated 23 cycles later, up to four times, and the
watchdog is 300,000 cycles. Both ECO levels' benches passed after that
(commit 890b3be).

Targets against release 1.4
---------------------------

Sign-off figures of the release run, flat timing and the own reports of
the same run. Release 1.4's column is from its record; the lane figures of
release 1.5 are release 1.4's lane, rebuilt.

===========================================  ========================  ========================
Target                                       Release 1.4               Release 1.5 (ECO'd top)
===========================================  ========================  ========================
Power, lane / top at 1.1 GHz                 26.62 / 118.73 mW         26.62 / 118.73 mW
Power, lane / top at 1.0 GHz                 26.15 / 116.25 mW         26.15 / 116.25 mW
Setup at 909 ps, lane / top / flat           +20.0 / +28.7 / +15.9     +20.0 / +28.7 / +15.9
Setup at 1000 ps, lane / top / flat          +111.0 / +119.7 / +106.9  +111.0 / +119.7 / +106.9
Hold at FF, lane / top / flat                +11.0 / +12.8 / +11.5     +11.0 / +12.9 / +11.5
Setup through the patch, 909 / 1000 ps       none                      +114.0 / +205.0
Hold through the patch at FF                 none                      +48.8
Insertion at SS (limit 600 ps)               459.4 ps                  459.4 ps
Flat skew SS / FF (limit 100 ps)             71.9 / 42.8 ps            71.9 / 42.8 ps
Hold buffers, lane / top (8% / 10%)          4.95% / 6.10%             4.95% / 6.10%
SLVT share, lane / top (35%)                 7.7% / 3.7%               7.7% / 3.7%
Static drop at 1.1 GHz, lane / top           0.74% / 0.99%             0.74% / 0.99%
Static drop at 1.0 GHz, lane / top           0.70% / 0.97%             0.70% / 0.97%
Placed cells, lane / top                     27,336 / 15,077           27,336 / 15,077
Cell area, lane / top (sign-off)             4,130.8 / 2,385.4 um2     4,130.8 / 2,385.4 um2
Outline, pins, M9 straps, LEFs               release 1.0's             release 1.4's LEFs, byte for byte
Cells added, removed, moved, resized         none                      0, 0, 0, 0
Nets rerouted (bound 29)                     none                      29
Spares used                                  0                         14
Mutants, tops (26 of 30 needed)              26 of 30, 18 of 20        26 of 30, 18 of 20
Throughput, latency                          8.801 / 8.0 Gpix/s, 11    8.801 / 8.0 Gpix/s, 11
===========================================  ========================  ========================

The ECO'd top's hold slack at FF is 12.854 ps against release 1.4's
12.849 ps, and its power 0.0002 mW higher at both grades, so every release
1.4 target holds on it with the same margin. The mutants of the ECO levels
are drawn from the patched RTL: the draw's one mutant in the new logic
(``'|second_perr' stuck at 1`` in ``perr_ok``) is caught by the ring run,
and the survivors are release 1.4's (0, 19, 24 and 30, and 94 and 95 of the
control draw). Power and drop rest on the abstract SRAM views and are
estimates.

Hold buffers of the top, release 1.3.1 to 1.4
---------------------------------------------

The top's hold buffers rose from 1,432 to 1,797 cells with the new placement
of release 1.4. We traced the rise class by class on the release builds of
46a8fd3 (release 1.3.1) and bed2101 (release 1.4), from these sources:

* the buffer tables of ``make hold-classes`` of both builds, which give each
  buffer its class and its worst endpoint, and the repair log of each top
  layout, which counts the buffers of the clock-tree step and of the
  global-route step,
* the FF tables of ``make clock-report`` of both builds (early and late
  arrival at every clock pin) and the clock summaries of the two tree steps,
* the lane's FF timing view of both builds, compared for the early
  clock-to-output arc of each output (the groups with an ``sdf_cond``), read
  at 20 ps clock slew and 2.88 fF,
* one flat session at FF in func mode on each build (the flat session script
  of the reports, 2 threads), which took the worst hold path to every receive
  station, top SRAM input, ring station and top scan input and to every
  result and scan output, with the delay of the top's and the lane's hold
  buffers on it. That query was run by hand in the build folder and is not
  kept in the repository.

"Slack without buffers" below is the flat hold slack less the delay of the
hold buffers on the worst path, as in the examples of the hold-class report.
The repair judged the top alone, with the lane views and global-route
estimates, so we compare the changes of the flat figures, not their levels.

Both repair steps added buffers. The clock-tree step found 553 failing
endpoints in place of 457 and inserted 664 buffers in place of 545. The
global-route step found 128 in place of 92 and inserted 1,133 in place of
887. The first step's buffer names end at hold2715 and hold2905, so each
class can be counted per step: the lane sums gained 57 at the first step
and 91 at the second, the result ports all 90 at the second.

Lane sums into the receive stations (+148)
    The buffers by worst endpoint rose in every lane: lane 0 from 73 to 103,
    lane 1 from 265 to 304, lane 2 from 271 to 292 and lane 3 from 63 to 94
    on ``u_trk_sum/first_lo``, ``first_mid`` and ``first_hi`` (+121), and
    ``first_count`` from 51 to 72, with 6 more on ``first_valid``,
    ``first_gen`` and ``first_perr``. The data path from the lane register to
    the station, hold buffers left out, moved by -0.5 to +1.6 ps per lane,
    and the lane view's early clock-to-output of the sums by +0.4 (``sum_lo``),
    +1.0 (``sum_mid``) and -2.8 ps (``sum_hi``) on average. Neither the
    wires nor the lane view explain it. The clocks do. At FF the stations
    capture 3.8 to 6.0 ps later (receive stations 235.2 to 240.4 ps mean late
    arrival), and the lanes launch 1.1 to 6.6 ps earlier, so the slack without
    buffers fell by 7.4, 11.9, 6.2 and 8.1 ps in lanes 0 to 3. In lanes 1
    and 2 the stations below 15 ps without buffers went from 70 and 71 to 94
    and 91 of 96, and 43 of lane 1's now sit below 0 ps.

    We take the band's later tree to come from the spare groups at the ends
    of the band, which it now has to reach. The top's registers lay between
    x = 25 and 152 um in release 1.3.1 and the tree's buffers between 67 and
    147 um. The grid spare flops reach from 16 to 210 um, and the tree's
    buffers now lie between 21 and 197 um. The register delay step added its six stages in both builds: on
    the placement estimate the band came 16.1 ps ahead of the lanes at SS
    (18.9 ps before), inside the step's window, since one stage is about
    20 ps, so nothing took the extra delay back. Lane 1 launches 6.6 ps earlier because the step that matches the
    near lanes to the far ones after global routing gave ``clk_trunk_lane1`` a
    BUFx3 (lane 1 then 3.3 ps ahead of lane 0) where release 1.3.1 kept the
    BUFx2 (3.8 ps behind). Lane 1's clock pin arrives at 96.3 ps at FF in
    place of 101.8 ps.

Result ports, class "other" (+90)
    The buffers moved from the lane to the top. In release 1.3.1 the lane's
    own repair had put one buffer on 19 of ``res_data[47:24]`` and on both
    ``res_prev_ok`` bits (21 of the lane's "other" class of 22).
    The release 1.4 lane has none of them (its class "other" holds 3). Its FF
    view gives those outputs an early clock-to-output 8.1 ps shorter on
    average (182.6 to 174.4 ps) and 14.3 ps shorter on ``res_prev_ok``, while
    the other 48 ``res_data`` bits moved by +0.2 ps. The top now buffers all
    26 of these outputs in each lane copy (104 of its 107). In flat timing the
    slack of these ports without any hold buffer, the lane's or the top's, is
    unchanged within 4 ps (87.7 to 88.8 ps mean on ``res0_data``), so the 84
    lane buffer instances left and 90 top buffers came in their place. We did
    not trace why the lane's repair passed these outputs in release 1.4.

SRAM inputs (+61)
    ``u_pitch_mem`` gained 76 (``wd_in`` 40 to 105, ``addr_in`` 10 to 20,
    ``we_in`` 0 to 1), ``u_coef_mem`` lost 2, ``u_recipe_mem`` 6 and
    ``u_trk_region/start_valid`` 7. The SRAM branch is set 30 ps ahead of the
    band's mean at SS, which rose by 7.6 ps at that step (412.4 to 420.0 ps
    on placement estimates). The pitch SRAM's buffer met its target in both
    builds (-0.3 and -0.1 ps, BUFx3 and now BUFx4f), so its clock moved from
    389.3 to 400.0 ps at SS in the clock step's summary and by +5.4 ps at FF
    in flat timing. The recipe SRAM's buffer now falls 6.9 ps short of its
    target and the coefficient SRAM's stays 4.5 ps past it (13.0 before), so
    both arrive 1.8 ps earlier at FF. The band registers that feed the three
    SRAMs launch 2.8 to 3.5 ps later, so the pitch SRAM's window widened and
    the other two narrowed. On ``u_pitch_mem/wd_in`` the slack without buffers fell by only
    3.3 ps on average, and the pins with a buffer on their worst path rose
    from 8 to 26. The other 47 new buffers on these pins lie off the worst
    path and were not traced one by one.

Scan (+58)
    The broadcast stations' scan inputs gained 46 (``g_lane[*].u_bcast_lane``
    21 to 39, ``u_bcast_copy`` 12 to 29, ``u_bcast_near`` 15 to 26). Their
    mean slack without buffers moved by only -0.8 to -2.5 ps, as launch and
    capture moved together, but the hops below 15 ps rose from 51 to 96 of
    479 and 491. The chains were stitched again on the new placement with
    the spare flops in them, so the hop lengths changed. The spare flops' own
    scan inputs took 9, chain 17 now starts at
    ``u_rst_sync_core/u_sync/sync_q1`` straight from ``scan_in[17]`` (5
    buffers), and four new buffers sit on lane registers into ``scan_out``.
    Hops of ``u_recipe_port``, ``u_trk_sum/pair_lo`` and ``read_desc`` lost
    27 between them.

Ring (+8)
    ``u_ring_station/word_data`` and ``word_valid``, captured from the ring
    input ports, gained 20, and the scan hops of the ring bridge and station
    lost 12. The whole ``ring_clk`` tree arrives later, 65.2 to 81.0 ps mean
    at FF and 123.5 to 152.5 ps at SS, and ``word_data`` fell from 7.0 to
    -4.4 ps without buffers, so all 16 of them now carry buffers (7 before).

Inside the band (+3) and pixel inputs (-3)
    Small moves spread over unrelated endpoints, not traced.

=================================  =======  =====  ======  ==================================================
Class                              1.3.1    1.4    Change  Main cause, FF unless stated
=================================  =======  =====  ======  ==================================================
Lane sums to band stations         734      882    +148    stations capture 3.8 to 6.0 ps later, lanes launch
                                                           1.1 to 6.6 ps earlier, data path within 1.6 ps
Result ports ("other")             17       107    +90     lane's own 21 buffers per lane gone, view 8.1 ps
                                                           shorter on ``res_data[47:24]``, moved to the top
SRAM inputs                        104      165    +61     pitch SRAM clock 10.7 ps later at SS with the band
                                                           mean, +76 there, -15 elsewhere
Scan                               410      468    +58     new chain order, station hops under 15 ps 51 to 96
Ring                               23       31     +8      ``ring_clk`` tree 15.8 ps later, ring port inputs
Inside the band                    12       15     +3      not traced
Pixel inputs                       132      129    -3      not traced
Total                              1,432    1,797  +365
=================================  =======  =====  ======  ==================================================

Not traced: why the lane's repair dropped its result port buffers, why the
``ring_clk`` tree came later, the off-worst-path buffers at the pitch SRAM,
and the two smallest classes. The band tree's delay was tied to its span by
the placement alone, and no tree was built without the spare flops to
confirm it. Shift mode was not traced apart, since its buffer table gives
the same classes and counts. The flat query's slacks rest on the abstract
SRAM views at the SRAM pins and are estimates there.

What failed or went unchecked
-----------------------------

* The first recording run of ``susak_c2c_1100_eco2`` (on 627ad2a) failed
  its bench at 909 ps in the ring run (an exact ``TSTAT`` read in an
  increment's window) and the resets run (watchdog), and its mutant check
  then stopped, because the bench failed with no mutant on. The first CI run
  on 0560143 failed in the same bench. The bench was fixed in 890b3be, and
  the recording runs of both ECO levels then gave SIGNOFF PASS.
* The bench places a ``CTRL`` write's access from both clocks' edges. An
  access window that starts at ``E + 6`` may fall in either of two cycles
  under the interface, so that case accepts either outcome, and only the
  starts at ``E + 5`` and ``E + 7`` are judged exactly.
* Sign-off's bench time at the 1.1 GHz ECO level is over its guidance of
  about 40 s in both release runs (43.7 and 52.9 s), with other runs on the
  machine. It was not measured on an idle machine.
* No hold repair was needed, so the ECO's rule of repairing hold with spare
  ``BUFx2`` cells alone was not exercised. The lane's spares and the top's
  ring clock flops have never been used.
* The hold-buffer trace used a flat query that was run by hand and is not in
  the repository, and the items listed at its end were not traced.
* As in release 1.4, DRC samples windows of the top, LVS traces metal only,
  power, drop and the SRAM pins' timing rest on the abstract SRAM views and
  are estimates, and no chip-level drop was analysed.
