Trial synthesis and the choice of TAPS
======================================

Commit 8381b9e (RTL at ``TAPS`` = 4) and a copy of it at ``TAPS`` = 6,
synthesized for the SS corner with the lane's units kept as hierarchy and
every register kept.

=========  ======  =========  ===========  ================================
Level      TAPS    Cells      Registers    Synthesis estimate of the clock
=========  ======  =========  ===========  ================================
c2c_lane   4       18,999     4,108        met, about 6 ps to spare
c2c_lane   6       22,445     4,798        met, 9 ps to spare
susak_c2c  4       10,910     3,496        met (lanes as black boxes)
=========  ======  =========  ===========  ================================

Per lane unit at ``TAPS`` = 4: line buffer 5,272 cells, correlator 3,838,
each interpolator about 2,820, window 1,776, input 1,293, output 577, shadow
and active values 559.

The requirements expect about 27,000 placed cells per lane. The placed lane
at ``TAPS`` = 4 held 20,070 cells, so 6 taps, about 3,400 cells more, come
nearest. The output latency stays at 11 cycles with a reach of 2 pixels, and
the throughput does not change. ``TAPS`` was set to 6 in commit cfd8616.

The top holds fewer cells than the 14,000 expected. Nothing was added to make
up the difference.
