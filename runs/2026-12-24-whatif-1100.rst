What-if: release 1.0 timed at 909 ps
=====================================

Before any change for the 1.1 GHz grade we timed the routed databases of
release 1.0 (commit ed92c91, the build of the release run) with the
functional clock at 909 ps. Shift mode and ``ring_clk`` stay at 10 ns and
every other constraint is unchanged. Nothing was synthesized, placed or
routed again, so the figures show where the 1.0 GHz layout stands against
the new period.

Run
---

The four flat sessions were run by hand in a checkout of ed92c91 with the
new constraints, ``scripts/period_whatif.tcl`` and ``scripts/period_whatif.py``
copied in, as ``make period-whatif`` runs them. Make was not used there,
because the stamps of that build would have rebuilt the release. The func
SS session was::

    env FLAT_TOP_NETLIST=build/susak_c2c/orfs/results/asap7/susak_c2c/base/6_final.v \
      FLAT_TOP_SPEF=build/susak_c2c/orfs/results/asap7/susak_c2c/base/6_final.spef \
      FLAT_LANE_NETLIST=build/c2c_lane/views/c2c_lane.v \
      FLAT_LANE_SPEF=build/c2c_lane/views/c2c_lane.spef FLOW_HOME=/opt/orfs/flow \
      FLAT_MODE=func FLAT_CORNER=slow C2C_FUNC_PERIOD=909 \
      FLAT_GRADE_SDC=constraints/grade_1100.sdc REPORT_FILE=$OUT/func_slow.txt \
      sta -no_splash -threads 2 -exit scripts/period_whatif.tcl
    python3 scripts/period_whatif.py --dir $OUT --period 909 --databases "release 1.0, ..." \
      --output $OUT/period_whatif.txt --generator "..."

The other three differ only in ``FLAT_MODE`` and ``FLAT_CORNER``. Note that
the constraints of that checkout take the period from the grade file read
ahead of them and ignore ``C2C_FUNC_PERIOD``, so ``FLAT_GRADE_SDC`` was
needed. Each session file records the clk period and the functional period
it was timed at, and the summary fails when they differ from ``--period``.
The table is in ``runs/2026-12-24-whatif-1100.txt``. Its first line names
commit ed92c91-dirty, because the copied scripts and constraints were not
committed in that checkout.

Flat timing
-----------

Worst slack in ps, flat across both levels with extracted parasitics and
5% OCV. The 1000 ps column is the release run's own flat timing.

==============  ===========  ====================================
Session         1000 ps      909 ps
==============  ===========  ====================================
func SS setup   +24.6        -66.4 (857 endpoints, TNS -18,481)
func SS hold    +33.6        +33.6
func FF setup   +291.5       +200.5
func FF hold    +9.4         +9.4
shift SS setup  +127.9       +36.9
shift SS hold   +33.6        +33.6
shift FF setup  +537.7       +446.7
shift FF hold   +9.4         +9.4
==============  ===========  ====================================

Insertion delay and flat skew do not depend on the period (420.5 and
54.1 ps at SS, 237.6 and 39.2 ps at FF). No hold endpoint fails, and every
hold figure equals release 1.0's, because a hold check compares launch and
capture at the same edge.

The shift setup figures do not stay the same. They move by the same 91 ps,
because the constraints bound the crossings between ``clk`` and ``ring_clk``
and the path from ``rst_n`` by one functional period in both modes. The
worst shift path at SS runs from ``scan_en`` into the scan enable of
``u_ring_station/word_data`` under the crossing bound of 909 ps.

Standalone sign-off
-------------------

Both levels were also signed off alone at 909 ps, with the slack, clocks
and constraints checks only. Both give SIGNOFF FAIL on setup, with the
other 31 checks not run. The 1000 ps figures are from the release run.

=========================================  ============  =================================
Figure                                     1000 ps       909 ps
=========================================  ============  =================================
``c2c_lane`` setup, func SS                +30.9 ps      -60.1 ps, 172 of 10,093 endpoints
``c2c_lane`` hold, func FF                 +15.3 ps      +15.3 ps
``c2c_lane`` setup, shift SS               +9,030.9 ps   +9,030.9 ps
``susak_c2c`` setup, func SS               +50.3 ps      -40.7 ps, 36 of 7,739 endpoints
``susak_c2c`` minimum period, lane pins    +24.6 ps      -66.4 ps, 4 of 4 pins
``susak_c2c`` hold, func FF                +9.5 ps       +9.5 ps
``susak_c2c`` setup, shift SS              +491.3 ps     +400.3 ps (``rst_n`` bound)
=========================================  ============  =================================

The lane's worst path is the one of the flat run (``u_next_interp``
``pair_q`` to ``sum_q``). The top's is in ``u_trk_newton`` (``top_num`` to
``first_rest``). Its minimum period on the lanes' clock pins is the lanes'
own worst path as their views carry it.

Classes of the failing endpoints
--------------------------------

The headline of the table at func SS. Each figure is a share of the class's
worst slack in ps. With the period (+909), the setup uncertainty (-30) and,
for the ports, the input budget (-450), the shares add up to the slack. Logic
and wire are the cell and net delays of the data path. Skew is read without
derates and after the pessimism removal on the shared clock path, and OCV is
what the derates add on the part that launch and capture do not share.

============================================  =========  =====  ======  =====  =====  =====  =====  ===========
Class                                         Endpoints  Slack  Logic   Wire   Skew   OCV    Setup  Without
                                                                                                    skew, OCV
============================================  =========  =====  ======  =====  =====  =====  =====  ===========
interpolator product, pair and sum stages     88         -66.4  -887.4  -3.1   -8.6   -9.0   -37.4  -48.8
correlator stages                             157        -56.6  -878.9  -3.5   -7.4   -8.7   -37.2  -40.5
interpolator first multiply (low_q, high_q)   280        -47.8  -875.4  -3.7   -7.1   -12.7  -27.8  -28.0
input to window                               164        -45.9  -866.3  -12.7  -12.5  -12.7  -20.8  -20.7
top tracker ``u_trk_newton``                  37         -45.6  -878.5  -4.3   -17.4  -11.8  -12.7  -16.4
window to line-buffer SRAM address            128        -41.9  -878.3  -2.4   -3.0   -4.6   -32.6  -34.3
top tracker ``u_trk_sum``                     1          -23.4  -855.0  -3.9   -11.4  -13.4  -18.7  +1.4
ports                                         2          -9.7   -340.9  -23.2  -23.9  -37.6  -13.2  +51.8
============================================  =========  =====  ======  =====  =====  =====  =====  ===========

No endpoint fell into the class "other". Nothing fails in the SRAM reads,
the window mux, the tracker buses to the lanes or the lane sums to the
receive stations.

What it tells
-------------

The lane classes and ``u_trk_newton`` are logic depth. On each worst path
the cells alone take 866 to 887 ps, more than the 842 to 866 ps that the
period leaves after uncertainty and setup time. Wire is 2 to 13 ps, and
skew with OCV costs 8 to 29 ps. Without any skew or OCV these paths would
still fail by 16 to 49 ps. The lanes are identical, so every lane class
fails in all four lanes with nearly the same slack.

* The worst paths are chains of 20 to 31 cells. From ``pair_q`` to
  ``sum_q`` they are the flop, 15 LVT full adders and seven small SLVT gates.
  The release holds 7.5% SLVT cells in the lane and 4.1% at the top, against
  a limit of 35%.
* A register stage added between the window and the interpolators lengthens
  the references, which already leave at the 11-cycle limit (the release
  bench measured 11 cycles), so it must be paid for by a cycle elsewhere.
* The correlator's stages lie before the lane sums leave the partition, so
  neither latency of the specification counts them. ``u_trk_newton`` lies
  inside the 20-cycle loop from lane sums to coefficients, whose margin this
  run did not measure.

The remaining rows are clock. The single ``u_trk_sum`` endpoint
(``second_hi`` to ``pair_hi``) would pass without its 24.8 ps of skew and
OCV. The worst port path runs from ``scan_in[12]`` into the scan input of
``u_lane3/u_output/pix_q[65]``, which is timed in func mode. Its budget
counts from a register in lane 1 that sits at the mean clock arrival, so
61.5 ps of its slack goes to skew and OCV between lane 1 and lane 3, and
five hold buffers make up 236 ps of its data path. The other port path,
``pix_rgn_valid`` into ``u_trk_region/start_id``, fails by 0.2 ps.

What was not run or checked
---------------------------

* Only the SS and FF corners were timed flat. TT comes only from the two
  standalone sign-off runs.
* The standalone sign-off ran slack, clocks and constraints only. Nothing
  was re-synthesized or laid out at 909 ps.
* The standalone lane counts 172 failing endpoints, and the flat run 817
  in the four lanes (204 a lane). This difference was not examined.
* Hold was checked for failing endpoints only. To test the hold side of the
  accounting we also listed the 22 func FF endpoints under 15 ps, and every
  one of their paths added up. That listing is not part of the record.
* ``make period-whatif`` and ``make test-period-whatif`` were run in a copy
  of the main tree on the same databases, with the main tree's constraints
  and ``C2C_FUNC_PERIOD``. They were not run in the release build.
