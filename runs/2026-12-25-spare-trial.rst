Spare cells on the placed lane, 2026-12-25
==========================================

Before building the whole layout with spare cells we placed the lane with
them and compared it with release 1.3.1's placed lane, built from the same
scripts and settings at 909 ps. The insertion step (commit 3116404) put 27
groups of 15 cells on a 9 x 3 grid over the rows below the banks, after the
grid and the taps and before the logic was placed.

.. image:: 2026-12-25-spare-trial-lane.png
   :width: 600

The picture is the placed lane drawn from its DEF by ``make
pictures-spares``: banks grey, registers blue, other cells dark, spare
groups red, and around each group a circle of the 15 um distance rule.

Placed figures
--------------

From the placement summary of each build (estimated wires, ideal clocks).

==============================  ==================  ==================
Figure                          Release 1.3.1       With spares
==============================  ==================  ==================
Cells (registers and gates)     24,044 (4,827)      24,471 (4,881)
Cell area with taps             3,852.0 um2         3,905.4 um2
Utilization of the core         53.6%               53.9%
Setup WNS at SS, 909 ps         +56.0 ps            -6.9 ps
Setup TNS at SS                 0                   -12.0 ps
Hold WNS at SS / FF             +18.3 / +2.2 ps     +18.4 / +1.5 ps
Farthest register from a group  -                   13.1 um (limit 15)
==============================  ==================  ==================

Two endpoints miss at placement, ``u_next_interp/high_q[94]`` and
``[95]``. Their path leaves the multiplier's rows: an inverter at x = 105 um
drives an AND4 at x = 131 um, which drives a full adder back at x = 99 um,
and the detour costs about 60 ps of wire. No spare group lies on it (the
nearest rows of groups are at y = 9.2 and 25.7 um, the path at 13 to 18 um),
and the next endpoint has +4.9 ps. We read this as the placer's variation on
a changed start, not a cost of the groups, and went on to the tree: after
the post-tree repair the lane's flow reports +15.9 ps of setup and +13.1 ps
of hold at its final step, against +15.0 ps and +12.0 ps for release 1.3.1.
So no group was moved off the SRAM read or first-multiply rows.

Equivalence with the spares
---------------------------

``signoff run`` with ``--only design,logic`` and an out folder of its own, on
a copy of the 1.1 GHz lane configuration that names the placed DEF:

::

    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 11 s
    PASS  design       14 of 14 items passed, 14 s
    PASS  equiv        6 of 6 items passed, 20 s
    PASS  crossings    2 of 2 items passed, 24 s
    PASS  rtl          6 of 6 items passed, 56 s
    SIGNOFF PARTIAL c2c_lane_1100 (not signed off): 6 passed

Equivalence compared the synthesized netlist's 4,847 registers and passed
with the 54 spare flops in the placed netlist; it printed nothing about
them. The spare flops, whose D pins are tied low and whose outputs reach
only scan inputs, have no effect in functional mode, which is what
equivalence compares.

Decision: keep the grid and the insertion stage as they are and build both
levels to GDS.
