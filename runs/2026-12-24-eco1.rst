ECO 1 on release 1.1's routed top
=================================

ECO 1 adds ``TSTAT`` (the interface document's Tracker statistics) to the
frozen release 1.1 design. The RTL change is ``eco/rtl.patch``: a counter
unit ``trk_stat``, an output of ``trk_sum`` that is its existing
``pair_valid`` register, and the decode and read of 0x0303 in the bridge.
``make eco`` synthesizes the patched copy as the top was synthesized and
runs ``flow/scripts/eco_cones.tcl`` and ``flow/scripts/eco_apply.tcl`` on the
routed top of the frozen build.

What the script does
--------------------

* It reads the patched netlist and finds the fan-in cone of each register
  listed in ``eco/changed_registers.txt``: the combinational cells back to
  registers, macros and ports. The list holds the 99 bits that the
  equivalence checker finds different (``make eco-equiv``): the 32 counter
  flops, ``u_ring_bridge.target[0]``, ``core_status[1:0]`` and
  ``core_data[63:0]``. The upper half of ``core_data`` is in it because the
  frozen logic leaves those bits unloaded for a target the frozen design
  never decoded, so a ``TSTAT`` read after a memory read would return stale
  upper bits.
* It copies the 719 cone cells into the routed top under ``eco1/`` names,
  makes the 32 counter flops as SDFHx1 scan flops, connects the leaves to
  the routed top's nets by the driving register's or macro's name, moves the
  D pins of the 67 changed registers to their new cones, and sweeps the 263
  cells that are left without a load.
* New cells start at the mean place of the cells they share a net with and
  are legalized with every start cell fixed. A start cell that moved would
  stop the script.
* The counters get ``eco1/clkbuf_leaf_tstat`` (BUFx24, as the neighbour
  leaf ``clkbuf_leaf_8``), hung on ``clknet_3_0__f_clk_trunk_registers_net``,
  which feeds the leaf that drives most registers within 20 um of them. The
  net's 10 sinks count as touched.
* The flops join chain 16 between ``u_pitch_port/rdata[12]`` and
  ``rdata[5]``, the nearest core-clock chain link that is no Newton,
  broadcast or synchronizer flop.
* Repair may buffer only the nets that the ECO made or changed, and may size
  only new cells. It added 6 slew buffers and 1 hold buffer and resized
  nothing.
* The wires of the 1,356 nets that gained or lost a pin go, and the router
  routes them again in place. The fill is placed again around the new
  cells.

Figures
-------

From ``signoff run signoff/susak_c2c_1100_eco1.toml --record`` (and the
1.0 GHz level), ``[frozen]`` against release 1.1's routed top:

====================  =======  ============================================
Figure                Value    Note
====================  =======  ============================================
cells_added           759      719 cone cells, 32 flops, 1 leaf buffer, 7
                               repair buffers; bound 1,078 (1.5 x 719)
cells_removed         263      listed under ``except``
cells_resized         0
cells_moved           0        goal: at most ``cells_resized``
nets_rerouted         1,644    sign-off's count, the router's neighbours
                               included
frozen                pass     ports, pins, pin order, outline, placement and
                               clock tree, but for the listed cells
====================  =======  ============================================

Before and after, release 1.1's top against the ECO'd top:

================================  ===================  ===================
Figure                            Release 1.1          ECO 1
================================  ===================  ===================
top setup at SS, 909 ps           +19.8 ps             +19.8 ps
top hold at FF                    +5.5 ps              +5.5 ps
flat setup at SS, 909 ps          +15.7 ps             +15.7 ps
flat setup at SS, 1000 ps         +106.7 ps            +106.7 ps
flat hold at FF                   +6.1 ps              +6.1 ps
insertion at SS                   424.4 ps             424.8 ps
flat skew at SS, FF               56.4 ps, 41.6 ps     56.5 ps, 41.6 ps
top cells placed                  14,075               14,571
top cell area                     2,271.6 um2          2,312.8 um2
top hold buffers                  4.77%                4.69%
top SLVT cells                    3.96%                3.91%
top wire length                   146,505 um           151,098 um
power at 1.1 GHz                  165.6 mW             165.7 mW
static drop, top                  1.34%                1.34%
chain 16                          1,685 flops          1,717 flops
================================  ===================  ===================

Classes
-------

Each class's worst setup path at SS, both layouts timed flat at 850 ps so
that every class shows (``make period-whatif WHATIF_PERIOD=850``, the ECO's
in ``runs/2026-12-24-eco1-classes-850.txt``). At 909 ps each slack is 59 ps
higher.

============================================  ===========  =======  ======
Class                                         Release 1.1  ECO 1    Change
============================================  ===========  =======  ======
Newton step (``u_trk_newton``)                -43.3        -43.3    0.0
interpolator product, pair and sum stages     -41.7        -41.7    0.0
correlator stages                             -36.1        -36.1    0.0
interpolator first multiply                   -34.0        -34.0    0.0
window to line-buffer SRAM address            -3.8         -3.8     0.0
adder tree (``u_trk_sum``)                    -3.5         -3.7     -0.2
other                                         -12.6        -12.6    0.0
counters (``u_trk_stat``), new                             -15.9    new
hold at FF, worst of every class              +6.1         +6.1     0.0
============================================  ===========  =======  ======

No class loses more than 0.2 ps. The counters' own increment path has
+43.1 ps at 909 ps. ``u_trk_sum``'s worst path (``pair_mid`` to
``total_mid``) lost 0.3 ps of clock skew between its two leaves (27 and 63),
neither of which is on the branch of the counters' leaf. The cause of so
small a change was not traced further.

The new flops' clock
--------------------

``make eco-clock`` in the release 1.2 run, from the clock tables of both
tops (late arrival at the clock pins):

=======  ========================  ================================  ==========
Corner   New flops                 Neighbours on ``clkbuf_leaf_8``   Means
=======  ========================  ================================  ==========
SS       414.8 to 416.3 ps         417.7 to 419.5 ps                 -2.9 ps
FF       227.3 to 229.0 ps         229.0 to 231.0 ps                 -1.7 ps
=======  ========================  ================================  ==========

Of the 22,807 clock pins that both tops have, none moved by more than
5.3 ps at SS and 3.0 ps at FF (``u_trk_region/clamp_recipe[38]``). The
insertion rose from 424.4 to 424.8 ps at SS, the flat skew from 56.4 to
56.5 ps, and the lanes' clock pins see 172.2 to 181.1 ps at SS against the
177 ps their constraints state, as in release 1.1.

Hold buffers by class at FF (worst hold slack of each class's endpoints,
``runs/2026-12-24-release-1.2-hold-classes.txt``):

==============================  ===========  ======  =========
Class                           Release 1.1  ECO 1   Buffers
==============================  ===========  ======  =========
pixel inputs                    18.7         18.7    134
lane sums to band stations      35.9         35.8    680
SRAM inputs                     21.3         21.4    3
scan                            14.1         13.0    421 / 422
ring                            14.5         14.5    9
inside the band                 20.7         22.8    39
other                           72.7         72.6    100
==============================  ===========  ======  =========

The scan class lost 1.1 ps and took the ECO's one hold buffer, on the hop
from the new chain's last flop to ``u_pitch_port/rdata[5]``.

Runs
----

* ``make eco`` on the frozen top of release 1.1 (DEF SHA-256
  ``c04a2060...``), at 14 threads, in about two minutes.
* ``signoff run`` of both ECO levels with ``--record``: every check passed
  but ``levels`` in the first 1.1 GHz run, because the lanes' own runs had
  judged a GDS from another build (equal DEF, another time stamp in the GDS
  header), so their power was not counted. With the lane GDS that those runs
  had judged, ``--record --only slack,clocks,power,ir,levels`` renewed the
  figures: 165.7 mW and 1.34%.
* ``make eco-own-checks``: flat timing at both periods, scan shift through
  all 19 chains, the cell report, the four-state run, the bench with probes
  (the wrap run included), ``eco-equiv`` and ``eco-formal`` all passed.
* An earlier attempt whose frozen top had been rebuilt by the stock flow
  without the tree builder's options (a stale stage mark, since fixed in the
  Makefile) gave another frozen DEF, and the ECO script stopped on it
  because the placer moved three start cells.
