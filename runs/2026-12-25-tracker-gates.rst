Tracker register gates, 2026-12-25
==================================

We gated the top's rarely loaded tracker registers as the lane's are gated:
18 ``c2c_icg`` instances in ``trk_sum`` (second station, pairs, totals),
``trk_newton`` (five pipeline groups), ``trk_coef`` (descriptors, row hold,
the data of the six broadcast stations) and ``trk_region`` (tracked pitch,
load pitch), about 2,090 flops, each keeping its load condition inside. The
first sum station, which takes the lanes' sums, stayed ungated. The RTL
passed the locked bench, and miters of each changed unit against release
1.2's passed in the formal tool, with five mutants caught. Several of these
registers get a new load condition, so their contents differ from release
1.2's in cycles where nothing reads them.

The change is not in release 1.3, because no layout met both the flat skew
and the hold buffer bound. ``2026-12-25-tracker-gates.patch`` holds the RTL,
the proofs and the clock script of the last attempt, against 5fe34a1.

Attempts
--------

Each was built from synthesis to GDS at 909 ps (about three minutes) and
timed flat over both levels.

1. The gates' own nets named to the tree builder beside the band's root.
   The builder gives each gated net a tree of its own and does not balance
   it against the root's tree, so the gated registers came about 100 ps late.
2. Each gate fed by a buffer from the band tree's net that leaves room for
   its branch, aimed at the ungated registers' mean on the placement
   estimate, with the ungated tree delayed by the deepest gated branch. The
   feeds cross the band, and routed they came 40 to 60 ps earlier than the
   estimate.
3. As 2, with the gates matched again on the global routes and hold
   repaired there.

=======  ===============  =========  ==========  =======  ================
Attempt  Skew SS / FF     Setup 909  Setup 1000  Hold FF  Top hold buffers
=======  ===============  =========  ==========  =======  ================
1        161.4 / 98.0 ps  +19.5 ps   not read    +7.0 ps  not counted
2        89.2 / 47.2 ps   +22.1 ps   +113.1 ps   +6.9 ps  not counted
3        79.2 / 34.8 ps   +20.8 ps   +111.8 ps   +5.0 ps  5,069 (14.60%)
=======  ===============  =========  ==========  =======  ================

Without the tracker gates the same flow gives 47.9 / 26.2 ps of skew and
1,668 hold buffers (5.68% of logic area). The cell report's bound on hold
buffer area at the top is 10%.

Attempt 3 moved the gated registers' clocks after the clock tree's own hold
repair, and the repair on the global routes added 1,406 buffers on top of
the earlier ones. A fourth run aimed the feeds 45 ps late on the placement
estimate, so that the tree's repair would see the routed clocks, but its
repair at the tree already inserted 1,799 buffers and the run stopped in the
global route script (an object destroyed by the repair), so it was not
finished.

What limits it: the band's registers hang on a hand-drawn trunk, so the tree
builder's own balancing of gated branches is not available, and a hand
balance on the placement estimate misses the routed feeds by more than the
hold margin. Balancing the gates on the global routes before any hold repair
is the next step to try. The saving at stake is at most about 2.8 mW of the
top's 165.7 mW at 1.1 GHz (clock pin power of the gated flops in the power
report of release 1.2), and the top meets its power goal without it.
