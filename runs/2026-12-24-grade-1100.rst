Grade 1100: closing the layout at 909 ps
========================================

The what-if (``runs/2026-12-24-whatif-1100.rst``) timed release 1.0's
layout at 909 ps and found 857 endpoints missing setup by up to 66.4 ps.
In every class but two single paths the data path's cells alone took 866 to
887 ps, so the misses were logic depth and not the clock. The worst path of
the first multiply stage showed why: from ``win_coef`` through the partial
products into a ripple chain of twelve full adders, 879 ps of data path.
Synthesis had built that chain because at 1000 ps it fitted, and it builds
its adder networks only as wide as the clock needs.

Cause and fix
-------------

* Synthesis. We synthesized the unchanged RTL of release 1.0 for 909 ps
  (``GRADE_PERIOD`` in the Makefile, exported to every synthesis, layout and
  own timing run). The adders came out as wider networks and the classes'
  logic fell by 60 to 80 ps. The lane's cells grew from 22,432 to 22,932 and
  its cell area by 1.8%; the top's from 10,961 to 11,146. No stage was added
  and no RTL changed, so the function is release 1.0's at every port and
  cycle and no unit needs a new equivalence proof or review.
* Outline. The lane's outline was derived from the netlist's area, so the
  larger netlist gave a 190.94 x 98.28 um lane, over the 18,700 um2 goal and
  no longer a drop-in. The lane now keeps the freeze's core of 187.92 x
  93.96 um (``LANE_CORE_SIZE``) at 53.7% utilization, and the derived size is
  still reported.
* Pins. The first build at 909 ps put 230 of the top's 551 pins elsewhere,
  because the pin rules follow the placer, and the new read-back against
  release 1.0's abstract failed on each of them. Both levels now place every
  signal pin from release 1.0's abstract (``doc/c2c_lane_1.0_abstract.json``,
  ``doc/susak_c2c_1.0_abstract.json``), and the read-back passes: outline,
  551 pins and the 21 + 21 M9 straps equal release 1.0's.
* Lane clock latency. The lanes stated 200 ps at their clk pin and the
  routed trunk gives 172 to 181 ps at SS. The lanes now state 177 ps, and
  ``make clock-report`` fails when a lane's arrival is more than 10 ps from
  the stated figure (a statement 30 ps off fails in ``make
  test-clock-report``).

Figures
-------

Slacks in ps, setup at SS and hold at FF. The 1.1 column is from the
recording run on the build of commit 810d061 (``make -k signoff
SIGNOFF_FLAGS=--record NUM_CORES=14``, 80 minutes), in which all four levels
gave SIGNOFF PASS with the record check not applicable and every own check
passed. The release run repeats it from an empty build folder.

=================================  ==========  ==========  ==========
Figure                             1.0, 1000   1.0, 909    1.1, 909
=================================  ==========  ==========  ==========
``c2c_lane`` setup                 +30.9       -60.1       +21.6
``c2c_lane`` hold                  +15.3       +15.3       +11.8
``susak_c2c`` setup                +50.3       -40.7       +19.8
``susak_c2c`` hold                 +9.5        +9.5        +5.5
flat setup, func                   +24.6       -66.4       +15.7
flat hold, func                    +9.4        +9.4        +6.1
flat setup, shift                  +127.9      +36.9       +205.5
failing endpoints, flat            0           857         0
insertion at SS                    420.5       420.5       424.4
flat skew, SS / FF                 54.1/39.2   54.1/39.2   56.4/41.6
lane power, mW                     35.11                   36.18
lane drop, % of VDD                0.74                    0.91
=================================  ==========  ==========  ==========

The same layout at 1000 ps gives +112.6 ps (lane) and +110.8 ps (top) at
sign-off and +106.7 ps flat. The lane's drop rose more than its power: the
worst point is now a clock buffer of the lane's tree at the band edge, below
the first row of the top's via stacks, with 0.911% against the 1.0% share.

Classes and the clock
---------------------

To see every class's margin and what the clock costs it, the routed design
was timed again at 850 ps (``make period-whatif WHATIF_PERIOD=850``,
``runs/2026-12-24-grade-1100-classes.txt``). A class's slack at 909 ps is
59 ps more than there.

==========================================  =========  ======  =====  =====
Class (worst path)                          at 909     logic   skew   OCV
==========================================  =========  ======  =====  =====
Newton stage (``u_trk_newton``)             +15.7      820.1   7.8    5.0
interpolator product, pair and sum          +17.3      809.1   9.1    8.7
correlator stages                           +22.9      807.9   4.1    4.9
interpolator first multiply                 +25.0      803.6   7.7    8.8
window to line-buffer SRAM address          +55.2      783.9   5.9    9.0
``u_trk_sum``                               +55.5      752.2   18.7   10.8
==========================================  =========  ======  =====  =====

Logic and the OCV in ps. The OCV is the derate on the clock paths that
launch and capture do not share: 5 to 11 ps on the worst paths, against 5
to 13 ps in release 1.0's layout. The skew is what the capture clock lacks
behind the launch clock before derates.

We tried to shorten the lane's own tree, which adds about 225 ps across the
lane. With sink clusters of up to 48 registers and 50 um (in place of the
builder's choice of about 27), the tree had four levels in place of five and
174 buffers in place of 197, but its latency fell only from 231.6-235.5 to
225.2-231.0 ps and the register mean from 437.4 to 435.0 ps, and 40 more
hold buffers came. About 6 ps less insertion saves about 0.3 ps of OCV on a
path, so we kept the builder's tree. The clock gate and the root buffer
across 190 um set most of the latency, and neither can go.

Not done
--------

* No RTL was changed, so no unit was rebalanced. The tightest classes keep
  15 to 25 ps at 909 ps.
* The cell report of the recording run gives hold buffers of 3.90% of the
  lane's cell area (2,018 cells) and 4.77% of the top's (1,386), and SLVT
  shares of 8.16% and 3.96%.
* The top's ``levels`` check reads the run of ``c2c_lane``, the macro's
  name, for both grades. Both lane runs judge the same GDS and both pass.
* The mutant draws are release 1.0's figures: 26 of 30 and 16 of 20 at the
  lane, 26 of 30 and 18 of 20 at the top.
