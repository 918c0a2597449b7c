First placement of both levels
==============================

Commit dd43f94 at ``TAPS`` = 4, both levels through global and detailed
placement with scan flops swapped in and the chains stitched, ideal clocks,
5% OCV, 30 ps setup uncertainty.

=========  ===========  =======  ==========  ==========  ==========  ===========
Level      Cells        Util     SS WNS      SS TNS      FF hold     Chains
=========  ===========  =======  ==========  ==========  ==========  ===========
c2c_lane   20,070       52.7%    +64.5 ps    0           +2.2 ps     4 x 1,027
susak_c2c  10,910 own   n/a      -53.4 ps    -842 ps     +9.2 ps     1,642, 1,643, 211
=========  ===========  =======  ==========  ==========  ==========  ===========

The lane's outline came out at 184.4 x 94.0 um (core 182.2 x 91.8 um, 340
rows), an aspect of 1.98. The eight banks sit along the north edge with their
pin channels of 5 um, the near group west.

The top's misses all end at the result ports of lanes 0 and 3. The path from
the lane's output register through the east strip took about 300 ps against
the 50 ps that the lane's 450 ps output budget leaves to the top. The cause
is being worked on the top's floorplan and strip buffers.

Problems met on the way: the flop swap to scan flops had to delete and
recreate each flop, because the library's pin lists differ; one shared tie
cell fed every constant output until tie cells were made per port; the lanes'
always-even ``sum_count[0]`` left four unconstrained endpoints at the top,
which the tracker no longer registers.

.. image:: 2026-12-23-lane-place-taps4.png
   :width: 600

.. image:: 2026-12-23-top-place-taps4.png
   :width: 300
