Release 1.4: spare cells in the base layers
===========================================

Release 1.4 is release 1.3.1 with spare cells in the base layers of the
lane and the top, so that the next functional change can be made in metal
and vias only. The RTL, bench, model and constraints are release 1.3.1's.
This record is the release run: ``make -k signoff SIGNOFF_FLAGS=--release
NUM_CORES=14`` on a clean clone of bed2101 with an empty build folder.

Sign-off lines
--------------

Release run, commit bed2101, clean clone, empty build folder, 49 min 52 s
on 14 cores, the own checks beside the sign-off runs (the last lines of
each level)::

    PASS  mutants      2 of 2 items passed, 405 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS c2c_lane_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 438 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS c2c_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 978 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS susak_c2c_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  mutants      2 of 2 items passed, 934 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS susak_c2c: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: every step ran

All four levels are signed off at release. The tops catch 26 of 30 drawn
mutants and 18 of 20 in control logic, as in release 1.3.1, since the RTL
and bench are the same. make printed no failed recipe: every own check and
report passed in the run, the floorplan check of the top with its spare
targets, the cell report with every spare's master, the scan shift through
all 19 chains and ``make check-base`` among them::

    PASS: c2c_lane masters 213, every count as in the digest
    PASS: c2c_lane sha256 f2c421d818e031f7be93a266a0f2e6fa476977cf54fbe09eefec36da9e737e61
    PASS: susak_c2c masters 183, every count as in the digest
    PASS: susak_c2c sha256 0318b12b95c2047d17a5c227f97bb83f978b33eeb3d290a629d1ffa8bca1ca61

The clean clone's rebuild is the committed base at both levels. In the same
run the bad case moved one cell of the built lane a site east, and the
comparison failed as it must::

    FAIL: c2c_lane sha256: the placement differs from the digest
    FAIL: c2c_lane instances that differ from the digest's list: 1
    FAIL: c2c_lane instance _1022_: location differs

Sign-off's bench figure gives 36.6 s for the twelve runs of ``susak_c2c``
(``rtl_simulation_s``), under its guidance of 40 s.

Spare groups
------------

The insertion step places the grid groups after the power grid and the taps
and before the logic, and the top's control groups after global placement
(specification, Spare cells). Figures from the cell report and the floorplan
check of the release build.

======================================  ==================  ==================
Figure                                  c2c_lane            susak_c2c
======================================  ==================  ==================
Groups                                  27 (9 x 3 grid)     25 (7 x 2 grid and 11 beside control logic)
Cells                                   405                 375
Spare flops                             54                  50
Area                                    53.54 um2           49.57 um2
Share of the logic cell area            1.31%               2.12%
Farthest register from a group          13.1 um (limit 15)  20.9 um (limit 25)
Spares with their inserted master       405 of 405          375 of 375
======================================  ==================  ==================

Masters at insertion (the insertion step's list) and in the final layout
(the release run's final DEFs), counted over all groups:

==========================  ===================  ==============  ==============
Members                     Master at insertion  Final, lane     Final, top
==========================  ===================  ==============  ==============
``inv_0``, ``inv_1``        INVx1_ASAP7_75t_R    54 INVx1        50 INVx1
``nand2_0``, ``nand2_1``    NAND2x1_ASAP7_75t_R  54 NAND2x1      50 NAND2x1
``nor2_0``, ``nor2_1``      NOR2x1_ASAP7_75t_R   54 NOR2x1       50 NOR2x1
``aoi22_0``                 AOI22x1_ASAP7_75t_R  27 AOI22x1      25 AOI22x1
``oai22_0``                 OAI22x1_ASAP7_75t_R  27 OAI22x1      25 OAI22x1
``xor2_0``                  XOR2x1_ASAP7_75t_R   27 XOR2x1       25 XOR2x1
``ao22_0``                  AO22x1_ASAP7_75t_R   27 AO22x1       25 AO22x1
``buf_0``                   BUFx2_ASAP7_75t_R    27 BUFx2        25 BUFx2
``buf_1``                   BUFx4_ASAP7_75t_R    27 BUFx4        25 BUFx4
``sdfh_0``, ``sdfh_1``      SDFHx1_ASAP7_75t_R   54 SDFHx1       50 SDFHx1
``tielo_0``                 TIELOx1_ASAP7_75t_R  27 TIELOx1      25 TIELOx1
==========================  ===================  ==============  ==============

Every final master is RVT and the one inserted. The cell report makes the
same comparison instance by instance in ``make signoff``, so no repair step
resized or removed a spare.

Clocks of the spare flops, from the insertion list and the floorplan check:

* Lane, all 27 groups: ``sdfh_0`` on the datapath gate's output
  (``u_clkctl/u_icg``), ``sdfh_1`` on the free ``clk`` branch. The clock
  report lists the 54 spare flops of each lane copy among its registers, at
  389 to 442 ps at SS.
* Top, 23 groups on ``clk``: the grid groups ``g00`` to ``g13``, and
  ``bridgecore``, ``newton``, ``region``, ``bcastnear``, ``bcastcopy`` and
  ``bcastlane0`` to ``bcastlane3``.
* Top, ``bridgering`` (x = 72.6, y = 216.3 um) and ``station`` (66.8,
  229.2 um) on ``ring_clk``. Their four flops are spliced into chain 18,
  which now holds 213 flops, ahead of ``u_ring_bridge/resp_data[41]``,
  ``u_ring_bridge/resp_data[40]`` and ``u_ring_station/req_wdata[59]``.

The floorplan check's spare lines, for the lane from CI's run on 3b92b5d
and for the top from the release run::

    PASS: spare group count 27 is the expected 27
    PASS: spare flops sdfh_0 of groups * take clk through u_clkctl/u_icg.g_cell.u_cell (27 flops) []
    PASS: spare flops sdfh_1 of groups * take clk (27 flops) []
    PASS: spare inputs are on their group's tie net, driven by its tielo alone []
    PASS: spare groups lie within 15 um of all 4798 registers (worst u_next_interp/high_q[41]$_DFF_P_ at 13.11 um from g15)

    PASS: spare group count 25 is the expected 25
    PASS: spare flops sdfh_* of groups bridgering take ring_clk (2 flops) []
    PASS: spare flops sdfh_* of groups station take ring_clk (2 flops) []
    PASS: spare flops sdfh_* of groups * take clk (46 flops) []
    PASS: spare groups lie within 25 um of all 3612 registers (worst u_trk_sum/first_lo[115]$_DFF_P_ at 20.88 um from g02)

The scan shift simulation runs every chain with the spare flops in it: the
lane's chains hold 1,213 flops each and the top's 1,727, 1,722 and 213, with
no wrong or unknown bit.

.. image:: 2026-12-25-release-1.4-top.png
   :width: 400

The routed top drawn from its DEF by ``make pictures-spares``: lanes and
SRAMs grey, registers blue, spare groups red with a circle of the 25 um
rule. The band's logic lies in its western two thirds, so the grid groups in
the eastern third stand over rows with little logic.

Targets against release 1.3.1
-----------------------------

Sign-off figures of the release run, flat timing and the own reports of
the same run. Release 1.3.1's are from its record.

===========================================  ========================  ========================
Target                                       Release 1.3.1             Release 1.4
===========================================  ========================  ========================
Power, lane / top at 1.1 GHz                 26.62 / 118.56 mW         26.62 / 118.73 mW
Power, lane / top at 1.0 GHz                 26.15 / 116.10 mW         26.15 / 116.25 mW
Setup at 909 ps, lane / top / flat           +19.1 / +32.5 / +15.0     +20.0 / +28.7 / +15.9
Setup at 1000 ps, lane / top / flat          +110.0 / +123.5 / +106.0  +111.0 / +119.7 / +106.9
Hold at FF, lane / top / flat                +12.5 / +8.3 / +7.4       +11.0 / +12.8 / +11.5
Insertion at SS (limit 600 ps)               454.6 ps                  459.4 ps
Flat skew SS / FF (limit 100 ps)             60.1 / 31.0 ps            71.9 / 42.8 ps
Lane pin latency, stated 177 ps at SS        173 to 181 ps delivered   171.5 to 180.9 ps
Banks ahead of the lane's mean, SS / FF      25 to 40 / 8 to 16 ps     31.6 to 38.4 / 11.2 to 19.4 ps
Hold buffers, lane / top (8% / 10%)          5.08% / 4.80%             4.95% / 6.10%
SLVT share, lane / top (35%)                 8.3% / 4.4%               7.7% / 3.7%
Lane utilization of the core                 55.1%                     55.4%
Static drop at 1.1 GHz, lane / top           0.83% / 0.99%             0.74% / 0.99%
Static drop at 1.0 GHz, lane / top           0.78% / 0.97%             0.70% / 0.97%
Placed cells, lane / top                     27,045 / 14,387           27,336 / 15,077
Cell area, lane / top (sign-off)             4,088.1 / 2,298.9 um2     4,130.8 / 2,385.4 um2
Outline, pins, M9 straps                     release 1.0's             release 1.0's
Mutants, tops (26 of 30 needed)              26 of 30                  26 of 30
Throughput, latency                          8.801 / 8.0 Gpix/s, 11    8.801 / 8.0 Gpix/s, 11
===========================================  ========================  ========================

The shares of hold buffers and SLVT cells leave the spares out, as the cell
report counts them apart, so they compare with release 1.3.1's. The placed
cells and the cell area of sign-off include the spares. Power and drop rest
on the abstract SRAM views and are estimates. The top's hold buffers rose
from 1,432 to 1,797 cells: 148 more on the lane sums into the band's
receive stations, 61 more at the SRAM inputs, 58 more on scan hops and 90
more in the class "other" (``2026-12-25-release-1.4-hold-classes.txt``).
Every cell of both levels was placed again, and we did not trace the rise
class by class. The share stays under its bound of 10%.

Timing closed on the new placement at both grades from the one layout with
no change to the flow beyond the spares. The lane's setup at 909 ps moved by
+0.9 ps and its hold by -1.5 ps; the top's setup by -3.8 ps and its hold by
+4.5 ps. The flat skew rose from 60.1 to 71.9 ps at SS: the lane's register
spread widened from 42.1 to 50.5 ps with the new placement, and its banks
now arrive earlier (the earliest sink is a bank of lane 1). Both stay inside
the 100 ps limit, and the lane's banks lead its register mean by 31.6 to
38.4 ps at SS, within the spread of release 1.3.1 (25.3 to 39.8 ps). In
lane 0 the spare flops arrive at 393.4 to 431.6 ps at SS, inside its
registers' 393.4 to 449.5 ps, and the earliest register of each lane copy is
a spare flop. At SS the flat skew lies between a bank of lane 1 (earliest)
and a write-word register of lane 2. At FF its earliest pin is a spare flop
of lane 1 on the free branch (``spare_g01_sdfh_1``, 188.8 ps against the
latest 231.6 ps, middles of early and late arrival), so a spare flop sets
the early end of the FF skew. We did not measure how far it leads the
earliest function register.

CI
--

CI passed in 8 min 54 s (``real``) on a clean clone of 3b92b5d, with an
empty HOME, on a machine with nothing else running (``.ci/run``, exit 0,
"ci: every step passed"). Release 1.3.1's took 8 min 28 s. The lane's flow
through global placement now inserts the spare groups, the floorplan check
holds them to their targets, and its spare bad case and the cell report's
lost-spare case run with the other case tests. Nothing that CI checked
before left it.

Runs before the release
-----------------------

* The spare trial on the placed lane (``2026-12-25-spare-trial.rst``).
* ``make -k signoff`` on the working tree that became commits 3116404 to
  ed3be88, in the development build folder: both lanes gave SIGNOFF PASS, and both tops failed only
  ``record``, because their cell area (2,385.4 against 2,298.9 um2) and
  wire length (+2.3%) had left the 2% band of ``runs/signoff.csv``. Recording
  runs of the four levels renewed the file at 1d9afc8. Its own checks
  stopped early, because a flow script edited during the run changed the
  lane's placement stamp. The layout was built again with the same final
  DEFs, and ``make -k signoff-checks`` then passed every own check and
  report.
* The tops' power cannot be recorded by a partial run, since a top adds its
  lanes' power only once a full lane run has judged the lane's GDS. The file
  kept release 1.3.1's top power (within 0.2%) for the release run, and
  recording runs of the tops' bench, power and levels groups on the release
  build then renewed it (09f866b).

Not checked
-----------

* No metal-only change has been made on release 1.4 yet, so no spare has
  been used, and sign-off's ``frozen`` check with ``base_layers`` has not
  run on this base. That is the next job.
* No function test exercises a spare cell. Equivalence compares the
  functional mode, in which the spare flops hold a tied-low D and reach only
  scan inputs, and the scan shift simulation shifts through them.
* No row was kept clear for the lane's SRAM read and first-multiply paths,
  since the spares cost those rows no setup after repair.
* DRC samples windows of the top, LVS traces metal only, SRAM figures are
  estimates, and no chip-level drop was analysed, as in earlier releases.
