Susak-C2C specification
=======================

Susak-C2C is one quadrant of the cell-to-cell comparison front end of a wafer
inspector. Four lanes each take two 12-bit pixels per cycle at 1.0 GHz, so the
block carries 8 Gpixel/s. A lane delays the stream by one cell pitch and emits
every pixel together with two references, interpolated one fractional pitch
before and one after it. The tracker in the top measures the pitch from the
lanes' autocorrelation sums and broadcasts it back once per epoch of 64
cycles. The block is built in ASAP7 and timed at SS, 0.63 V, 100 C for setup
and at FF for hold.

Ports, registers and the ring protocol are in the interface document. This
document gives the function, the pipeline, the sizes and the physical plan.

Levels and names
----------------

=====================================  ==========================================
Item                                   Name
=====================================  ==========================================
Top level                              ``susak_c2c``
Lane partition, built once             ``c2c_lane``, instances ``u_lane0`` to ``u_lane3``
Core clock                             ``clk``, 1.0 ns in ``func``, 10 ns in ``shift``
Ring clock                             ``ring_clk``, 10 ns, asynchronous to ``clk``
Modes                                  ``func`` and ``shift`` (``scan_en`` = 1)
Resets                                 ``rst_n`` (core), ``ring_rst_n`` (ring), active low
Sizing parameter                       ``TAPS`` in ``c2c_pkg``, even, 2 to 6
=====================================  ==========================================

Numbers used throughout
-----------------------

========================  ========  ==========================================================
Symbol                    Value     Meaning
========================  ========  ==========================================================
``TAPS``                  6         interpolator taps, chosen below
``R``                     2         row delay reach in pixels
``P_MIN``, ``P_MAX``      16, 2048  pitch range in pixels
``EPOCH``                 64        cycles per epoch
``L_OUT``                 8         cycles from a triggering beat to its result beat
``K_TRK``                 2         cycles from a change in the lanes to ``res_trk_valid``
``LEAD``                  16        cycles from ``pix_rgn_valid`` to the row start it serves
========================  ========  ==========================================================

A cycle count between two port events is counted between the cycles in which
each event is presented at the ports of ``susak_c2c``. The pixel ports reach
the lanes through buffers only, so a lane sees a beat in the same cycle as the
top.

Pitch format
------------

A pitch ``p`` is held as an unsigned 12.16 fixed-point number (28 bits). Its
integer part is ``P = p[27:16]`` and its fraction ``f = p[15:0] / 65536``.
The rounded pitch is ``C = P + p[15]``, the nearest integer. The phase is
``k = p[15:9]``, one of 128 rows of the coefficient table.

The lanes receive ``P`` on ``bc_pitch``, ``p[15]`` on ``bc_round`` and row
``k`` of the table on ``bc_coef``. They never see the lower fraction bits.

Lane function
-------------

Rows and beats
~~~~~~~~~~~~~~

A beat is a cycle with ``pix_valid`` high. It carries pixels ``2b`` and
``2b + 1`` of its row, where ``b`` counts beats from 0 at the beat with
``pix_sol``. A row of ``N`` beats has pixels 0 to ``2N - 1`` and ends with the
beat that carries ``pix_eol``. A beat with both flags is a row of one beat.
Beats that come before the first ``pix_sol`` after reset, and beats between a
``pix_eol`` and the next ``pix_sol``, belong to no row and are dropped. A
``pix_sol`` that comes before the previous row's ``pix_eol`` ends that row.
Its remaining pairs are then drained from the cycle of that ``pix_sol`` beat
on, with the active values of the row's last beat.

Row delay
~~~~~~~~~

At each row start the lane latches the row delay ``D``, the integer pitch
active for the ``pix_sol`` beat, and keeps it for the whole row. From ``D`` it
derives the delay in beats

.. math::

   B = \lceil (D + R + TAPS/2) / 2 \rceil

Pixel pair ``j`` of the row (pixels ``2j`` and ``2j + 1``) is triggered by
beat ``j + B`` of the same row. A pair whose triggering beat never comes,
because the row ended first, is drained: after the ``pix_eol`` beat the
remaining pairs are issued one per cycle, the first in the cycle after the
``pix_eol`` beat. Each pair leaves exactly once, in order, ``L_OUT`` cycles
after the cycle that issued it (its triggering beat, or its drain cycle).

The drain of one row can overlap the start of the next. The old row's last
pair is issued ``min(N_old, B_old)`` cycles after its ``pix_eol`` beat. The
new row's first pair is issued by its beat ``B_new``, or in the cycle after
its ``pix_eol`` beat if the row is shorter than ``B_new``. The source must
keep the second after the first. For rows of at least ``B_new`` beats this
means at least ``B_old - B_new`` idle cycles between the ``pix_eol`` beat and
the next ``pix_sol`` beat, so when the delay stays the same or grows, rows can
follow each other with no gap. If a source leaves a shorter gap, the pairs of
the old row that are still undrained when the new row's first pair is issued
are dropped. The bench never does this.

Worked at ``D = 2048``: ``B = 1027``, so a row needs at least 1,027 beats
before any pair is triggered, and the drain after the last beat takes 1,027
cycles. At ``D = 16``, ``B = 11``.

Active values
~~~~~~~~~~~~~

The lane holds one set of active values: the integer pitch ``P``, the round
bit, the coefficient row ``c[0..TAPS-1]`` and the generation. Every triggered
pair uses the active values of the cycle in which its triggering beat was
presented. The drained pairs of a row use the active values of its
``pix_eol`` beat. The values are carried along the pipeline with the data, so
each stage changes when the first beat of the new values reaches it.

A pair is in reach when ``D - R <= P <= D + R``. The row delay does not
follow ``P`` within a row, so a pitch that leaves the reach makes the
references invalid until the next row start.

References
~~~~~~~~~~

For output pixel ``m`` (``m = 2j`` or ``2j + 1``) with active pitch ``P`` and
coefficient row ``c``:

.. math::

   next_m = sat\Big(\big(\textstyle\sum_{i=0}^{TAPS-1} c[i]\, x[m + P - TAPS/2 + 1 + i] + 32\big) \gg 6\Big)

   prev_m = sat\Big(\big(\textstyle\sum_{i=0}^{TAPS-1} c[TAPS-1-i]\, x[m - P - TAPS/2 + i] + 32\big) \gg 6\Big)

Pixels are 12-bit unsigned, coefficients 8-bit two's complement with 1.0 =
64, the shift is arithmetic (rounding half up) and ``sat`` clamps to 0 to 4095.
The previous-cell reference uses the same row in reverse order. This is exact
for every phase, phase 0 included, because every row of the table must be a
sample of one kernel that is symmetric about zero: row ``k`` holds
``h(i - TAPS/2 + 1 - k/128)`` for ``i = 0 .. TAPS-1``. A table that breaks this
rule gives previous-cell references at the mirrored phase.

Flags, per output pixel:

* ``next_ok`` is high for a triggered pair in reach. It is low for every
  drained pair and every pair out of reach.
* ``prev_ok`` is high for a pair in reach when ``m >= P + TAPS/2``, so every
  tap lies in the row.
* A reference whose flag is low is driven as 0.
* ``res_perr`` is high when a stored parity bit is wrong for ``pix0`` or
  ``pix1`` of the beat, or for any tap of a previous-cell reference whose
  ``prev_ok`` is high.
* ``res_sol`` marks pair 0 of a row and ``res_eol`` pair ``N - 1``.

Correlator
~~~~~~~~~~

For every triggered pair in reach the lane adds, for each of its two pixels
``m``, the products ``x[m] x[m + C - 1]``, ``x[m] x[m + C]`` and
``x[m] x[m + C + 1]`` to the accumulators ``lo``, ``mid`` and ``hi``, where
``C = P + round`` of that pair, and adds 2 to the count. Drained pairs and
pairs out of reach add nothing. All the lag pixels of a triggered pair have
arrived by its triggering beat, so the correlator needs no memory read of its
own. The accumulators are 32 bits. The largest epoch sum is
``128 x 4095^2 = 2.15e9``, which fits.

The epoch of a product is the epoch of its triggering beat. When ``bc_epoch``
reaches the lane, the accumulators, the count and the generation of the
ending epoch are dumped on ``sum_*`` after its last product has been added,
and the accumulators restart from 0. ``sum_perr`` reports a parity error in
any result beat issued in the epoch. When a region load takes effect at a row
start (see below), the accumulators restart at that beat, and the next dump
carries the new generation and only the products made since. The parity
flag is not restarted, so an error earlier in that epoch is still reported.
The dump is presented on ``sum_*`` six cycles after ``bc_epoch`` at the lane
port, in every lane alike.

At ``TAPS`` = 2 the reach costs one more lag pixel than ``B`` provides: with
``P = D + R``, the round bit set and ``D`` odd, the pixel at lag ``C + 1``
arrives one beat after the trigger. Such pairs are left out of the sums and
the count. At ``TAPS`` of 4 and more the case cannot arise.

Line buffer
~~~~~~~~~~~

Every word holds four pixels of one row, with a parity bit for each:

==========  ==============================================
Bits        Content
==========  ==============================================
[11:0]      pixel ``4w``
[23:12]     pixel ``4w + 1``
[35:24]     pixel ``4w + 2``
[47:36]     pixel ``4w + 3``
[51:48]     even parity of the four pixels, bit 48 for pixel ``4w``
[63:52]     0
==========  ==============================================

While the test control ``bc_par_flip`` is high, bit 48 is stored inverted.
Each row starts on a new word, and a row's last word may be half full.

There are eight single-port 256x64 banks in two groups of four. Word ``w``
(a ten-bit running count of words written) goes to bank ``w mod 4`` of each
group at row address ``w div 4 mod 256``. Each group therefore holds the last
1,024 words, 4,096 pixels. The near group serves the delayed pixels of the
output pairs (the pixel tap). The far group serves the previous-cell window.
The next-cell window and the correlator's lags come from a register window of
the newest input pixels.

A group takes about one write per two cycles, since a word needs two beats.
A write uses only its own bank, and reads use the other three banks in the
same cycle. The write is registered, so a bank sees it one cycle after the
beat that completes the word, and every SRAM input comes from a flop.

The readers keep rings of word registers addressed by word number. Slot ``i``
of a ring holds the one word at or after the ring's head whose low address
bits equal ``i``, with the upper address bits as a tag and a valid bit. In
every cycle each slot whose word is missing and not in flight requests its
bank (for the near rings, only once the word is written). The write has
priority, then the output row's ring, then the other ring, and in the far
ring the slot nearer the head. Each slot belongs to one bank and loads
straight from that bank's output two cycles after its request, so the slot
register is the only logic on the SRAM output path and there is no bank
select mux. Returns are checked against the tag, so a stale return after the
head has moved or the ring was flushed is harmless.

Each bank has its own clock gate, enabled by its request flop (the ``ce``
that the bank is given), so the bank takes an edge only in a cycle with an
access. Between accesses its read data hold, as they do with ``ce`` low, and
a slot only ever loads in the cycle after an access. Each ring slot has a
clock gate enabled by its own load, and the registered write word one
enabled by ``wr_valid``. Each of these registers keeps its load condition
inside, so a gate that stays open changes power and nothing else.

* Near group: two rings of four words, one for each row context. The output
  row's ring is headed at the word of its next pair. The input row's ring
  fetches its first four words as soon as they are written, so the pixel tap
  of a new row's first pair is in registers whether that pair is triggered,
  drained or issued while the older row still drains.
* Far group: one ring of eight words for the output row, headed at the first
  word of the next pair's window of ``2R + TAPS + 1`` pixels, and flushed when the output row
  changes. A new row's first pairs have ``prev_ok`` low, and the ring refills
  in about five cycles.

Reads are driven by the output pair counter, the row's base word and pixel
pointers kept incrementally, never by the write pointer, so input gaps, the
drain and the overlap of two rows need no special case.

Capacity at ``p = 2048``. The previous-cell window of pair ``j`` spans pixels
``2j - D - R - TAPS/2`` to ``2j - D + R + TAPS/2``, 11 pixels for any ``P`` in
reach. When pair ``j`` is triggered, the newest pixel is
``2j + 2B + 1 = 2j + D + R + TAPS/2 + 1`` or one more. The oldest needed pixel
is therefore up to ``2D + 2R + TAPS + 2 = 4,108`` pixels behind the newest, twelve
more than the 4,096 stored. The far reader fetches its words ahead of need and
holds them in registers, so each word is read before it is overwritten. A far
read is usable three cycles after its request, and a write on the same bank
can cost one more, while four or five pairs issue and move the window by two
to three words. The ring therefore holds the window and three more words
(``FAR_AHEAD`` in ``c2c_pkg``), rounded up to eight slots: five words ahead at
``TAPS`` = 4 and four at ``TAPS`` = 6. In simulation two words ahead passed
every case, and none or one failed, so three leave one word of margin. At
``D`` = 2048 a word enters the window one beat before it is overwritten and
stays in its slot until its last use four beats later.

Choice of TAPS
~~~~~~~~~~~~~~

The interpolator's taps are the one parameter that moves the lane's size, and
the plan allows 2 to 6 after a trial synthesis, with the throughput
unchanged. The first synthesis of the full lane gave 18,999 cells at
``TAPS`` = 4 and 22,445 at ``TAPS`` = 6 (the placed lane at 4 held 20,070
cells). Against the estimate of about 27,000 placed cells per lane, 6 comes
nearest, and its latency stays within the limit (below), so ``TAPS`` = 6. The
kernel is Lanczos-3, sampled at the 128 phases and quantized to 8 bits, with
each row summing to 64.

Pipeline and output latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ======
Stage                                       Cycles
==========================================  ======
input port register                         1
alignment and window register               1
multiply                                    3
tap sum, then round, clamp and flags        2
output port register                        1
total ``L_OUT``                             8
==========================================  ======

The requirement counts from the beat that carries pixel ``m + P`` to the
result beat that carries pixel ``m``, at ``P = D`` on a gapless stream. Pixel
``m + P`` lies in beat ``j + floor((m - 2j + D) / 2)``, and the pair is
triggered by beat ``j + B``. The worst case is ``D`` odd and ``m = 2j``, where
the difference is 3 beats, so the latency is at most ``3 + 8 = 11`` cycles,
exactly the limit. The reach costs one of these beats. At ``TAPS`` = 6 the
same sum gives 11 with ``R`` = 2, and at ``TAPS`` = 2 it gives 10.

Broadcast capture and the clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's shadow registers load on ``bc_load``. A load whose ``bc_gen``
equals the active generation is an update, and its values become active for
beats presented from the cycle after the next ``bc_epoch``. A load whose
``bc_gen`` is the active generation plus one (modulo 4) is a region load. It
is held until the next ``pix_sol`` beat, and that beat and the rest of its row
use it, with the new generation. A later region load replaces a held one. A
load with any other generation is ignored, since it was sent before a region
load took effect.

An update of the active generation that waits in the shadow while a region
load is held becomes active at an epoch that comes before the row start, as
any update does. The region load replaces the shadow at that row start, so an
update of the old generation never becomes active after it.

A load presented in the cycle of the ``pix_sol`` beat that takes a held region
load is judged against the held generation. No update of that generation can
exist yet, because the tracker takes no Newton step while a region load
waits, so a load that carries it is a region load sent before that row start
showed. The lanes ignore it, and the row that starts there runs on the held
region's values for its whole length. The tracker sends that select again
(Regions).

The shadow, held and active value sets each have a clock gate on the free
branch, enabled by the set's own load: the reset, an update or a commit for
the shadow, a region load for the held set, and the reset, a commit or an
epoch for the active set.

The datapath branch of the lane clock (``gclk`` in ``c2c_lane``) stops when
the lane has nothing left to do. The port registers, the broadcast capture,
the epoch marker and the sum registers stay on the free branch. Below, edge
``n`` is the rising edge of ``clk`` that ends cycle ``n``, so a beat presented
in cycle ``b`` is sampled at edge ``b``. The gate delivers edge ``n`` exactly
when at least one of these rows covers it:

=================================================  ===========================
Cause at the lane's ports                          Edges delivered
=================================================  ===========================
``rst_n`` low in cycle ``c``                       ``c`` to ``c + 8``
a beat in cycle ``b`` with ``rst_n`` high          ``b + 1`` to ``b + 9``
a result beat (``res_valid``) in cycle ``r``       ``r - 7`` to ``r + 1``
a dump pending after a result beat in cycle ``r``  ``r - 2`` to ``s - 1``
``scan_en`` high in cycle ``n``                    ``n``
=================================================  ===========================

A beat therefore restarts a stopped gate at the edge after the one that
samples it, and a lone beat that issues no pair keeps it open for edges
``b + 1`` to ``b + 9``. The result beat row matters for drained pairs. A pair
drained in cycle ``i`` leaves in ``r = i + L_OUT``, so the drain after a
``pix_eol`` beat in cycle ``t`` keeps the gate open at least to edge
``t + min(N, B) + 9``. A triggered pair lies within its beat's edges.
``rst_n`` here is the lane's own port, the core reset as the top's
synchronizer delivers it.

The sums of a result beat are pending until they are dumped. ``s`` is the
first cycle at or after ``r - 2`` in which ``sum_valid`` is presented, so the
last pending edge is the one that raises ``sum_valid``. A result beat in
cycle ``s + 2`` is still counted in the dump presented in ``s``, so it adds no
pending edge. A ``pix_sol`` beat in cycle ``t`` at which a held region load
takes effect is pending in the same way as a result beat in ``t + L_OUT``.
Since ``sum_valid`` follows every ``bc_epoch`` by six cycles and the tracker
sends one every 64 cycles, a lane that has carried results normally stops its
gate after the edge that raises ``sum_valid`` for its last result.

Tracker
-------

Sums and Newton step
~~~~~~~~~~~~~~~~~~~~

Every lane dumps its sums at the same cycle. Two receive stations on every
lane's bus make all lanes equal, and a two-level adder tree forms 34-bit sums
``S-``, ``S0`` and ``S+`` (lags ``C - 1``, ``C``, ``C + 1``) and a 10-bit count.
Sums whose generation differs from the tracker's are discarded, and so are all
sums while ``TRACK_EN`` is low or a region select is waiting for its row start.
A dump is also discarded when any lane's second receive station holds
``sum_perr`` for it and ``PERR_USE`` (``CTRL[2]``) is 0, because its sums rest
on pixels read with a wrong parity. ``STATUS[9]`` is set for it as for any
dump with a parity error. With ``PERR_USE`` at 1 such a dump is treated as any
other. Release 1.4 had no ``PERR_USE`` and accepted these dumps, so one lane's
error could move the pitch of all four lanes. The reset value of
``PERR_USE`` gives the rule to host software written for release 1.4, which
writes ``CTRL[2]`` as 0.

The tracker keeps ``A``, the 12.16 pitch active in the lanes during the
measured epoch, and ``C = A[27:16] + A[15]``. A step is taken as follows, with
the recipe's gain shift ``g``, curvature shift ``c``, count threshold and
range:

#. No step when the count is below the recipe's threshold.
#. When ``S0 >= S-`` and ``S0 >= S+``: with ``N = S+ - S-`` and
   ``D = 2 S0 - S- - S+``, no step unless ``D > 0`` and
   ``D >= S0 >> c``. Otherwise ``q = N / 2D``, computed as below, and the
   target is ``T = C + q``.
#. When ``S-`` is the largest (``S- > S0`` and ``S- >= S+``), or ``S+`` is the
   largest (``S+ > S0`` and ``S+ > S-``): no step unless
   ``|N| >= S0 >> c``. Otherwise the target lies 33/64 pixel towards that
   neighbour, ``T = C - 33/64`` or ``T = C + 33/64``.
#. The new pitch is ``A + ((T - A) >>> g)`` in 12.16, clamped to the recipe's
   range. Its row ``k`` is read from the coefficient table and the values are
   broadcast as an update.

The target for a larger neighbour lies 1/64 pixel beyond the rounding edge
of ``C``. A target of exactly one half would be approached and never crossed
at any gain shift above 0, so ``C`` would never move. A whole pixel would make
the pitch hop between two lag sets when the true pitch is near a half pixel.
With 1/64, which is more than the 2^-9 pixel that the arithmetic shift can
leave at the largest gain shift of 7, the pitch crosses the edge and the
Newton step takes over from the new centre.
The curvature floor is applied to ``D`` only when the centre lag is the
largest. When a neighbour is the largest, ``D`` is negative on the outer slope
of the peak, so the floor is applied to ``|N|`` instead. A flat noisy field
then gives a small ``|N|`` and no step, and a clear slope gives the half-pixel
step towards the peak.

Quotient. When ``S0`` is the largest, ``|N| <= D``, so ``|q| <= 1/2``. Both are
normalized by one shift ``s``, the number of leading zeros of ``D`` in 36 bits.
``N'`` and ``D'`` are the top 12 bits of ``|N|`` and ``D`` shifted by ``s``,
with ``2048 <= D' <= 4095``. The magnitude is
``qm = min(511, floor(|N'| * 512 / D'))`` in units of ``2^-10`` pixel, found by a
radix-4 restoring division over five steps, and ``q`` takes the sign of ``N``.
In 12.16 the target is ``T = (C << 16) + (q << 6)``.

We carry ``N / 2D`` as a numerator and denominator until the last stage, in
the manner of the rational-fraction arithmetic in *Calculation of the Sigmoid
Activation Function in FPGA Using Rational Fractions* (Serhiienko et al.),
section 3.2, where both parts are normalized by an equal left shift and the
division is deferred. Here a single shift from the leading-zero count of ``D``
keeps the quotient to ten bits, so the loop holds no full divider.

Loop latency
~~~~~~~~~~~~

============================  ======
Step                          Cycles
============================  ======
receive stations              2
adder tree                    2
``N`` and ``D``               1
normalize                     2
quotient                      3
new pitch and phase           1
coefficient memory, one row   2
broadcast stations            2
lane shadow register          1
total                         16
============================  ======

The limit is 20 cycles from ``sum_valid`` at a lane's port to the new
coefficients registered in every lane. An assertion in ``susak_c2c`` checks
it on every update. An update made from the sums of epoch ``n`` reaches the
lanes early in epoch ``n + 1`` and becomes active at the start of epoch
``n + 2``. The Newton step of ``n + 1`` uses its own ``A``, so the error
shrinks by ``1 - 2^-g`` every second update and the loop does not oscillate.

Epochs and the status output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker issues ``bc_epoch`` every 64 cycles from the end of the core
reset. The epoch boundary ``E`` is the first cycle whose beats use the new
values. ``res_trk_valid`` is presented at ``E + K_TRK`` of every epoch, and
``K_TRK`` cycles after every row start at which a region load took effect,
with ``res_trk_pitch`` the 12.16 pitch and ``res_trk_region`` the region that
are active from then on. When both fall in one cycle a single pulse is given.
A bench can therefore tell the active values of every beat from this output.
The first epoch boundary after the core reset is core cycle 69 after ``rst_n``
rises (68 or 70 with a synchronizer early or late), and its ``res_trk_valid``
pulse comes two cycles later.

Regions
~~~~~~~

The recipe memory and the pitch memory hold 256 regions. On ``pix_rgn_valid``
the tracker stops stepping, writes its tracked pitch back to the active
region's entry of the pitch memory, reads the new region's recipe and saved
pitch, clamps that pitch to the recipe's range, reads its coefficient row and
broadcasts a region load with the next generation. The lanes take it at the
next row start. The tracker observes ``pix1_sol`` at the port, and at the row
start that the lanes used it changes its region, ``A``, tracked pitch and
generation, and resumes stepping. A region select that comes at least
``LEAD`` = 16 cycles before a ``pix_sol`` takes effect at that row start. A
later select within the same row replaces an earlier one. A select of the
region that is already active resumes from the tracked pitch that was just
written back. The recipe's highest pitch is taken within 16 to 2048 and its
lowest within 16 and the highest, so the range is never empty. In the RTL a
select reaches the lanes' ports 9 cycles after it is presented, so a row start
10 or more cycles later takes it. Only the 16-cycle lead is promised. Until
a later select's load reaches the lanes, a load that they already hold is
taken at a row start, so a select presented fewer than 10 cycles before a
row start leaves that row to the earlier select and takes effect at the next
one.

A region load that reaches the lanes in the very cycle of the row start at
which they take an earlier held load is ignored by them (Broadcast capture and
the clock gate). The tracker detects this case and sends that select again,
without a write back, so it takes effect at the following row start and the
tracker takes no step until then. The select sent again reads its recipe and
saved pitch again. It is not sent if a newer select is already on its way to
the lanes, since that one replaces it.

A ring write to the active region's saved pitch is handled as a select of the
active region without the write back, so the written value is loaded at the
next row start and all sums measured before it are discarded. While a select
waits, such a write is only stored.

A select cancels every update that has not entered the first broadcast
station by the end of the cycle after the one in which the select is
presented. For the dump of epoch boundary ``E`` that is a select presented by
``E + 17``. One presented in ``E + 18`` or later finds the update in the
broadcast stations, which nothing cancels, and the lanes treat it as
Broadcast capture and the clock gate describes. The tracked pitch that is
written back is the last update broadcast, or the pitch loaded at the last
row start if no update came since. A select presented in the cycle of the
``pix_sol`` beat that takes a held region load writes back the region and
pitch loaded at that row start.

A select presented on ``pix_rgn_valid`` writes back only if the ring has not
written the active region's saved pitch since the tracker read the pitch that
the active values came from. Otherwise the entry keeps the ring's value, and a select of the active
region resumes from it. No ring write is therefore undone by a pitch that
the tracker held from before it.

The generation is two bits and changes only at a row start. A dump that
carries an older generation can only be in flight for about 30 cycles, so a
stale generation could come back equal only after three region loads in
three rows of about ten beats each. Rows are at least 16 beats long, so that
cannot happen. The 16-beat minimum also gives a row that drains without any
trigger the six to eight cycles its first pixel-tap words need to be
readable.

Reset state
~~~~~~~~~~~

After reset the lanes' active pitch is 64.0, the coefficient row is a unit
tap at ``i = TAPS/2 - 1``, the generation is 0 and no region load is held.
The tracker has region 0, tracked pitch 64.0, ``TRACK_EN`` low and no select
waiting. Until the first region select takes effect, the tracker steps with a
recipe of range 16 to 2048, gain shift, curvature shift and threshold 0.
Memory contents are not cleared, so the recipe, pitch and coefficient
memories must be written over the ring before a region is selected. The
first select after a core reset writes the tracked pitch back to region 0's
saved pitch, unless the ring has written that entry since the reset.

Register ring and bridge
------------------------

The ring station runs on ``ring_clk``. It takes one request at a time and
forwards everything else. The bridge carries a request into the core domain
with a request toggle and returns an acknowledge toggle, each through a
``c2c_sync`` two-flop synchronizer, while the request's address and data and
the response's data are held stable across the crossing. In the core domain
the bridge shares the three memories with the tracker, and the tracker always
wins: a ring access waits for the first cycle that the tracker leaves free.

Each memory's port enables the SRAM in a cycle with a tracker access or a
ring request (``mem_ce`` in ``trk_memport``), and the SRAM's clock gate takes
the same signal. The gate must take the edge of the access itself, since the
tracker reads a coefficient row in the cycle after the pitch is known and the
ring reads the word in its grant cycle, so no register stands between
``mem_ce`` and the gate. Its path into the gate is timed as a clock gating
check of its own (see Clock gates). The port's read register loads in every
cycle and sees the SRAM's held data between accesses.

Tracker statistics
~~~~~~~~~~~~~~~~~~

The read-only register ``TSTAT`` at 0x0303 (interface document, Tracker
statistics) holds two 16-bit counters. They stand in their own unit,
``trk_stat``, on the tracker's reset copy, and count events that registers
of the release 1.1 design already hold, so that no net of the Newton stage or
the broadcast gains logic in front of its register:

* ``ACCEPTS`` counts the cycles in which ``pair_valid``, the valid register of
  the adder tree's first level in ``trk_sum``, is high. It is loaded with the
  acceptance of a dump (generation, ``TRACK_EN``, no select waiting or
  starting, and no lane's parity error while ``PERR_USE`` is 0) one cycle
  after the dump leaves the second receive station. In release 1.4 a dump
  with a parity error was counted as any other.
* ``UPDATES`` counts the cycles in which the copy station of the broadcast in
  ``trk_coef`` presents a load (``copy_load``) whose region bit
  (``copy_region``) is 0. The copy station is loaded in the same cycles as the
  four lane stations, so it sees every Newton update that the lanes see, and
  no region load. That holds for a region load that the lanes ignore at a
  row start, too, since its region bit is 1.

The bridge decodes 0x0303 and returns ``{32'd0, ACCEPTS, UPDATES}`` from the
same read path as ``CTRL``, ``STATUS`` and ``TRACK``.

Resets
------

Both resets are asynchronous inputs. Each is synchronized in its own domain by
``rst_sync`` and then fanned out through registers, and every register uses a
synchronous reset, since the scan flops have no reset pin. The other domain
sees each reset through a further ``rst_sync``. One reset cycle clears every
register that a reset must clear, and the lanes' datapath clocks run
throughout a lane reset.

* ``rst_n`` alone clears the lanes, the tracker and the core half of the
  bridge. Pixel beats and region selects during the reset are dropped.
* ``ring_rst_n`` alone clears the station and the ring half of the bridge,
  and the core half of the bridge abandons any open request with no
  response. After the reset the station waits for a cycle with
  ``ring_in_valid`` low, seen out of reset, before it takes a frame, so a
  frame cut by the reset is never half taken.
* Together, each reset acts as it does alone. A request that is still open
  when the ring reset reaches the ring half gets no response.

The bridge keeps its toggles in step. The ring reset clears the request
toggle, and the core half sets its acknowledge toggle equal to the request
toggle for as long as it sees that reset, so the cleared toggle is never
taken as a new request. The acknowledge toggle is never cleared, because a
cleared acknowledge could reach the ring half one ring cycle ahead of its
synchronized reset and be taken as a completion. The ring half is not cleared
by the core reset. A request that arrives while the ring half sees the core
reset is answered there with the reset error. Under the core reset the core
half answers an open request with the reset error, or with its own result if
its access was already done, and then follows the request toggle. The
response registers are loaded one core cycle before the acknowledge toggles,
in reset as in operation. A write answered with the reset error was therefore
not performed, and one answered as done was.

Synchronizers
~~~~~~~~~~~~~

==============  =======  ========================================  ======================================
Reset           Domain   Synchronizer output                       Registers
==============  =======  ========================================  ======================================
``rst_n``       core     ``u_rst_sync_core.rst_out_n[3:0]``        ``u_lane0`` to ``u_lane3``
``rst_n``       core     ``u_rst_sync_core.rst_out_n[4]``          ``u_trk_sum``, ``u_trk_newton``,
                                                                   ``u_trk_stat``
``rst_n``       core     ``u_rst_sync_core.rst_out_n[5]``          ``u_trk_coef``
``rst_n``       core     ``u_rst_sync_core.rst_out_n[6]``          ``u_trk_region``
``rst_n``       core     ``u_rst_sync_core.rst_out_n[7]``          core half of ``u_ring_bridge``, and the
                                                                   input of ``u_rst_sync_core_in_ring``
``rst_n``       ring     ``u_rst_sync_core_in_ring.rst_out_n[0]``  ring half of ``u_ring_bridge``
                                                                   (``core_rst_seen_n``, error answers)
``ring_rst_n``  ring     ``u_rst_sync_ring.rst_out_n[0]``          ``u_ring_station``
``ring_rst_n``  ring     ``u_rst_sync_ring.rst_out_n[1]``          ring half of ``u_ring_bridge``
``ring_rst_n``  ring     ``u_rst_sync_ring.rst_out_n[2]``          input of ``u_rst_sync_ring_in_core``
``ring_rst_n``  core     ``u_rst_sync_ring_in_core.rst_out_n[0]``  core half of ``u_ring_bridge``
                                                                   (``ring_rst_seen_n``, abandon)
==============  =======  ========================================  ======================================

Each ``rst_sync`` has two synchronizer flops and one fan-out register. A
change that its first flop takes at edge ``k`` reaches the registers from
edge ``k + 3``. We allow every synchronizer to take an assertion one cycle
late and a release one cycle early or late. A low pulse that spans ``n``
edges of a clock then holds the registers behind it in reset for at least
``n - 2`` cycles, and a pulse of ``L`` ns spans at least ``floor(L / T)``
edges of a clock of period ``T``. The exits below include this uncertainty.
They count cycles of the named clock, with cycle 0 the one in which the port
rises, and a ring request is placed by the ring cycle of the idle word that
closes its frame.

Lengths and exits
~~~~~~~~~~~~~~~~~

=========================  ==========================================  ============================================
Item                       ``rst_n``                                   ``ring_rst_n``
=========================  ==========================================  ============================================
Minimum length             60 ns (60 core cycles, six ring cycles)     four ``ring_clk`` cycles
Reset at the registers,    58 core cycles, and 3 ring cycles at        2 ring cycles, and 18 core cycles at the
at the minimum length      the ring half                               core half
Core outputs at entry      as in operation up to core cycle 3 after    not affected
                           ``rst_n`` falls (4 if late), reset values
                           from cycle 4 (5 if late)
Pixel beats and region     dropped up to core cycle 1, either in       not affected
selects                    cycles 2 and 3, taken from cycle 4
                           (nominally from cycle 3)
Ring requests              reset error up to ring cycle 0, either in   a frame starting up to ring cycle 1 is
                           ring cycles 1 to 3, served from ring        dropped whole with no response, either in
                           cycle 4                                     cycles 2 and 3, taken and served from cycle
                                                                       4 when an idle cycle precedes it (nominally
                                                                       from cycle 3)
=========================  ==========================================  ============================================

At entry to the core reset, a request that closes in the ring cycle in which
``rst_n`` falls, or later, gets the reset error. One that closed in the two
ring cycles before may still be served.

The core reset's minimum is set by the ring half. Its view of the core reset
starts up to five ring cycles after ``rst_n`` falls, and the core half leaves
reset with the pixel ports, two to four core cycles after ``rst_n`` rises.
With 40 ns the view could start only after the core half had left reset, and
a request closing in the last two ring cycles of the reset was served.
Working through every phase of the two clocks, with a late or early take at
each synchronizer, 46 ns is enough, and 60 ns leaves more than a ring cycle
of margin.

The ring reset's minimum is set by the core half. The cleared request toggle
reaches the core half through ``u_req_sync`` about two core cycles after the
ring half's first reset cycle, and the core half must still see the ring reset
then, or it takes the toggle as a new request and repeats the last one. Two
reset cycles at the ring half give a margin of eight core cycles, and one
cycle, from a pulse of three ring cycles, can lose the race.

Clocks, scan and power
----------------------

Clock tree. The top draws its own trunk from the ``clk`` port along the band
to its centre and from there north and south to one driver for each lane pin,
with the far lanes reached over the near ones on M7. The near lanes' drivers
are sized to match the far lanes' arrival. The trunk is not padded: the
routed trunk brings ``clk`` to the lane pins 173 to 181 ps after the port at
SS (102 to 105 ps at FF), and the lanes' constraints state 177 ps. The clock
report fails when a lane's arrival at SS is more than 10 ps from that
figure. A lane's tree adds about 245 ps at SS, so its registers sit at about
430 to 440 ps on average against the limit of 600 ps.

The band's registers hang on a root of their own beside the trunk's centre,
delayed by buffer stages. Balanced at SS, they came about 15 ps after the lanes at
FF, because their path from the centre shrinks less at FF than the lanes'
trees, and the lanes' sums into the band stations then needed hold buffers.
The clock step aims the band 15 ps ahead on its own estimate. Routed, the
band's registers arrive at 430.5 ps mean at SS against the lanes' 430.8 to
439.1 ps, and at 234.6 ps at FF against 234.3 to 239.9 ps. The flat skew
across the core domain, SRAM clock pins included, is 60.1 ps at SS and
31.0 ps at FF against the limit of 100 ps. These are the figures of the
release 1.3 layout. ``make clock-report`` lists
every partition and SRAM, and ``doc/clock_report.txt`` holds the release
run's report.

SRAM clock pins are taken off the tree builder's macro tree before the tree
is built. In the lane a bank's clock pin sits at the far end of the bank, up a
channel with no rows, so hanging it on a register net either made it late or
slowed every register on that net. The banks are instead fed by a short branch
off the datapath clock gate's output: one buffer per bank group beside the
gate, and below each bank its clock gate and a buffer, sized so that the banks
arrive about 30 ps ahead of the register mean. The routed lane has its registers at 244 ps (SS) and
128 ps (FF) after its pin on average, with a spread of 42 ps and 26 ps, and
its banks 25 to 40 ps ahead at SS and 8 to 16 ps at FF. The gate in each
bank's branch leaves the placement estimate about 10 ps late against
extraction, so the branch is sized for a lead of 20 ps on the estimate. The early banks help the SRAM read path and the hold
checks at the SRAM inputs at FF.

Clock gates. Every SRAM and every register group that loads rarely has a
clock gate of its own, a ``c2c_icg`` instance in the RTL with its test pin on
``scan_en``. A gate delivers edge ``n`` exactly when its enable is high in
cycle ``n``. The registers behind a gate keep their load condition, so a gate
held open costs power and changes nothing else. Synthesis infers no gates,
since a gate outside the RTL would have no test pin on ``scan_en`` and would
break the scan chains through it. The lane's datapath gate is the only
ICGx2 of a lane, because the testbench's gate probe binds to that cell. Every
other gate is an ICGx3, resized in the layout where its branch needs it.

=======================================  ==================================  ==========================
Gate                                     Enable                              Clocks
=======================================  ==================================  ==========================
``u_linebuf/u_near_k``, ``u_far_k``      the bank's request flop             one bank (8 per lane)
``u_linebuf/g_near_ring[r].g_slot[i]``   return of bank ``i`` to ring ``r``  one near slot, 60 flops
``u_linebuf/g_far_slot[i]``              return to far slot ``i``            one far slot, 59 flops
``u_linebuf/u_wdata_icg``                ``wr_valid``                        the write word, 52 flops
``u_coef/u_shadow_icg``                  reset, update or commit             the shadow set
``u_coef/u_active_icg``                  reset, commit or epoch              the active set
``u_coef/u_held_icg``                    region load                         the held set
``u_recipe_mem``, ``u_pitch_mem``,       ``mem_ce`` of the memory's port     one SRAM
``u_coef_mem``
=======================================  ==================================  ==========================

The top's tracker registers are not gated. Their gates balanced on the
placement estimate came 40 to 60 ps early once routed, and matched again on
the global routes they cost hold buffers beyond the top's bound (run record
of the tracker gates, 2026-12-25).

Each enable is timed at its gate as a clock gating setup and hold check, a
timing class of its own in the risk paths and hold classes. A bank gate's
enable is a flop, so it has the cycle less the lead of the bank's gate over
the registers. A top SRAM gate's enable is combinational from
``update_valid``, the region logic and the bridge state, so it has one cycle
less the SRAM gate's lead over the band registers.

In the lane each bank gate sits below its bank's pin channel, beside the
buffer that it drives, and the bank group's branch buffer beside the datapath
gate drives the gates. A gate at the far end of a bank's clock wire, in place
of that buffer, would be about 80 ps slower and would turn the banks' lead
into a lag. At the top the SRAMs have a branch of their own off the trunk's
centre, ahead of the band's delay stages, so that neither its load nor its
wires move the band's registers. A buffer beside the centre drives the long
wire, and beside each SRAM's clock pin sit its gate and a buffer that the
gate drives. Delay stages ahead of the branch buffer and the size of each
SRAM's buffer set the SRAMs about 30 ps ahead of the band's register mean.
The slot and value set gates are sinks of the tree builder's tree, and their
registers get a subtree of their own below them.

Scan. Full scan with SDFH flops. Each lane has four chains on
``scan_in[3:0]``, the top has two core chains (16 and 17) and one ``ring_clk``
chain (18). No chain mixes clocks or ends on a synchronizer's first stage.
Shift runs at 100 MHz on both clocks, with the clock gates held open by
``scan_en``.

Power. Each lane has M1 and M2 rails, M5 and M6 straps and its supply pins on
M6, with M5 straps over the banks' M4 supply pins. The top has M8 and M9
meshes with stacked vias onto the lanes' M6 pins. The static drop limit of 3%
per rail is split into 1.0% inside a lane and 2.0% at the top, with 2 mW for
each 256x64 and 1 mW for the 128x64 assumed. The lane's own sign-off feeds it
at the positions of the top's via stacks on its M6 pins, so the drop along
the M6 straps counts inside the lane.

Power budget. At TT on the bench's workload, release 1.2's lane drew 36.18 mW
at 1.1 GHz, of which the banks took 28.17 mW: 16.0 mW assumed for their
arrays, 11.07 mW at their clock pins, since the macro's Liberty charges every
clock edge whatever ``ce`` says, and 1.03 mW of leakage. A bank's ``ce`` is
high in 11.3% of the run and its clock runs in 47% of it, so three edges of
four carried no access. The top's three SRAMs ran on the free clock with
``ce`` high in under 0.6% of the run. The bank gates take those edges away,
and the register gates the clock power of registers that hold. Leakage is
about 1.06 mW a lane, nearly all of it the banks', so no threshold voltage
was traded. Release 1.3 draws 26.62 mW in a lane and 118.56 mW
in the block at 1.1 GHz, and 26.15 and 116.10 mW at 1.0 GHz. Release 1.4,
with its spare cells, draws the same in a lane and 118.73 and 116.25 mW in
the block (``doc/power_report.txt`` gives each by unit and kind against
release 1.3.1).

Floorplan
---------

* Lane: 190.08 x 96.12 um (core 187.92 x 93.96 um, 348 rows) at 53%
  utilization. The eight banks sit in one row along the edge away from the
  band, pins facing west, with the near group west and the far group east.
  The spare width is shared over all eight pin channels (6.72 um each), so
  no gap between the groups is left for cells to fall into. Logic fills the
  rest in data-flow order from west to east. Pixels enter on the west edge,
  results leave on the east edge, and ``clk``, ``rst_n`` and the tracker
  buses use the middle third of the band-facing edge.

  Derivation: at ``TAPS`` = 6 the routed lane holds 3,962 um2 of standard
  cells (26,011 cells, hold buffers included) and 5,618 um2 of banks. At 53%
  that asks for a core of about 18,100 um2, and a 2:1 rectangle of that area
  is 190 x 95 um. The row count is kept at 4 more than a multiple of 8, so a
  mirrored lane's pins still land on the top's tracks.
* Top: lane 0, lane 1, the band, lane 2 and lane 3 from north to south, with
  lanes 2 and 3 mirrored so that their tracker pins face the band. As built
  the die is 230.472 x 456.840 um. The lanes stand a multiple of the 10.8 um
  supply pitch apart, so the channels between lanes 0 and 1 and between 2 and
  3 are 1.08 um (limit 12 um) and hold no cells. The band is 65.88 um high and
  holds the tracker, the ring and the three SRAMs. Strips 18 um wide along the
  west and east edges hold the port buffers of the lanes beside them, fenced
  so that the placer keeps them there. A strip of 17 um lost all its rows to
  the 14 um row rule, which put the result buffers of lanes 0 and 3 in the
  band, 100 um from their ports. The top routes on M1 to M7, and over the
  lanes on M7 only.
* Top grid: M8 and M9 meshes. M9 runs in VDD and VSS pairs, one pair every
  10.8 um, with the 1.2 um gap of each pair over the lanes' centre line. The
  lanes' M6 supply pins join M9 by stacks five cuts wide where the M9 straps
  cross them, with VDD at x = 7.24 + 10.8 k um and VSS at x = 10.04 + 10.8 k um
  in lane coordinates. The lane's own drop analysis is fed at the same points.
  The pairs are placed so because the drop analysis feeds a lane's current
  into the middle of each supply pin: with evenly spaced straps the VSS stacks
  lay 10.4 um from that point and VSS dropped 4.0%. M8 straps lie between the
  M6 straps, since stacks along a whole M6 and M8 overlap left no vertical M7
  tracks over the lanes and M7 pads wider than the layer allows.

Spare cells
-----------

From release 1.4 both levels carry spare cells in their base layers, so that
a later functional change can be made in metal and vias alone. Spares sit in
groups of 15 cells, placed together over two adjacent rows and named
``spare_<group>_<kind>_<n>`` (``spare_g07_nand2_0``, for example).

======  =====  ==================  =====================================================
Kind    Count  Cell (RVT)          Use
======  =====  ==================  =====================================================
inv     2      INVx1               inversion, and the select of the mux
nand2   2      NAND2x1             gating and decode
nor2    2      NOR2x1              gating and decode
aoi22   1      AOI22x1             a two-term sum of products in one stage
oai22   1      OAI22x1             its dual
xor2    1      XOR2x1              parity, compare and toggle
ao22    1      AO22x1              a 2:1 mux with one inverter
buf     2      BUFx2, BUFx4        hold repair (BUFx2) and long wires (BUFx4)
sdfh    2      SDFHx1              the design's scan flop, a new register bit
tielo   1      TIELOx1             holds every input of the group low
======  =====  ==================  =====================================================

A group is 7.34 um wide and covers 1.98 um2. Every input is tied low, the
combinational outputs float, and the flops' D pins are tied too.

Amount. No register may be farther than 15 um from a group in the lane and
25 um at the top, measured from its centre to the centre of the nearest
group. The groups stand on a regular grid over the rows that can hold
registers, and the grid is the one with the fewest groups whose cells have a
half diagonal of at most nine tenths of that distance. The tenth is left for
groups that must step aside from a tap cell or a macro.

* Lane: the rows below the banks are 187.92 x 49.95 um. At 13.5 um the
  fewest groups are 9 x 3 = 27 (cells of 20.9 x 16.7 um, half diagonal
  13.35 um), since 8 x 3 and 12 x 2 reach 14.4 and 14.8 um. That is 53.5 um2,
  1.3% of the lane's standard-cell area.
* Top: registers sit only in the band, since the strips hold port buffers and
  the channels hold no cells. Its rows are 226.15 x 59.40 um, and at 22.5 um
  the fewest groups are 7 x 2 = 14 (half diagonal 21.9 um). Eleven more sit
  beside the logic where a fix is most likely: the ring bridge's core half
  and its ring half, the ring station, the Newton step, the region control
  and the six broadcast stations (near, copy and one for each lane). The 25
  groups cover 49.6 um2, 2.2% of the top's standard-cell area.

Measured on the placed registers of release 1.6, the farthest register is
13.4 um from a group in the lane and 20.4 um at the top.

Places. The grid groups are placed after the macros, the power grid and the
tap cells and before the logic, as fixed cells that placement works around,
each on the free sites nearest its grid point. Rows exist only outside the
macro halos and the bank pin channels, so no group lands there, and at the
top the rows beside the lanes and in the channels between them are left out
of the grid. The groups beside the top's control logic are placed after
global placement, at the centre of the registers that each serves, because
only then is it known where that logic lies. We kept no row clear for the
lane's SRAM read and first-multiply paths: with the groups in place the
routed lane's setup slack is within a picosecond of release 1.3.1's (run
record of release 1.4).

Clocks and chains. The spare flops are scan flops on the chains, so a flop
that a later change uses is scanned with no change to scan. They are sinks
of the clock trees from the start, so the tree, insertion and flat skew
count them like any register.

* Lane: each group has ``sdfh_0`` on the datapath gate's clock and
  ``sdfh_1`` on the free branch, which the broadcast capture, sums, port and
  clock control registers use. A flag loaded by ``bc_load`` between rows
  must sit on the free branch, since the datapath gate stops once the stream
  has idled.
* Top: both flops are on ``clk``, except in the groups beside the ring half
  of the bridge and the ring station, whose flops are on ``ring_clk`` and
  join chain 18.

The grid groups' flops are stitched by location like the others. The
control groups come after stitching, so each of their flops is spliced in
ahead of the nearest flop on its clock. No chain ends on a spare flop,
because the four-state run reads ``scan_out`` and a spare flop holds no
reset value. The lane's four chains hold 1,213 flops each.

Protection. The combinational spares, the tie cells and the tie nets are
dont-touch from insertion. The spare flops are fixed from insertion but stay
editable until the tree, stitching and hold repair have connected their
clock and scan pins, since a dont-touch instance refuses new connections.
They are dont-touch from the end of the post-tree repair, before routing.
Every spare keeps the master that it was inserted with, which the cell
report checks against the insertion list. Fill goes in after the spares.

Base layers. Release 1.6 commits a digest of each level's base layers
(``doc/c2c_lane_1.6_base.txt``, ``doc/susak_c2c_1.6_base.txt``), written by
``make release-digest`` from the final layouts: a hash over the sorted list
of every instance's master, placement status, place and orientation, taps,
fill and blocks included. A metal-only change rebuilds release 1.6 with the
same tool versions and 14 threads and first runs ``make check-base``, which
stops on any difference, so that the change is judged against the base that
was released and not against a rebuild that moved a cell.

Limit. A metal-only change stays within one level. The lane has no spare
ports, so a change whose signal must cross the lane boundary (a new ring
register bit that the lanes must see, for example) needs new base layers.
Spare ports would change the lane's RTL and pins.

Next change. Release 1.6 uses none of the spares, so all 405 cells of the
lane's 27 groups and all 375 of the top's 25 groups are free. The insertion
list of each level gives every group with its place, the clock nets of its
flops and its cells, and the floorplan check holds every spare input to its
group's tie net. A spare gate costs 20 to 50 ps at SS and cannot be sized. A
change therefore reads the slack at every input of the cone that it edits and
lets the new term enter at the input with the most slack, not after the
cone's last gate.

Speed grades
------------

The block is made in two speed grades with the same function, ports, pin
plan, outline, supply grid and cycle latencies. The 1.0 GHz grade
(``c2c_lane``, ``susak_c2c``) carries 8 Gpixel/s and the 1.1 GHz grade
(``c2c_lane_1100``, ``susak_c2c_1100``) carries 8.8 Gpixel/s. Only the
functional period of ``clk`` differs (1000 ps and 909 ps). Shift mode and
``ring_clk`` stay at 100 MHz, and the port budgets stay in ps, because the
deserializer, the result receiver and the ring are not faster in the 1.1 GHz
grade. The bounds that follow the core period (the two crossings and
``rst_n``) are one functional period in each grade.

We build one RTL and one layout and sign the layout off under both grades'
limits. The layout is built at 909 ps, so at 1000 ps every path has 91 ps
more than it needs, and the hold checks do not depend on the period. A
second layout at 1000 ps would add a mask set, a second set of views for the
chip and a second sign-off, and would save only the area and leakage of the
faster build. With one layout the chip integrates one abstract, and the grade
is chosen by the clock that the chip gives the block. The constraints take
the period from a grade file that sign-off reads ahead of them
(``constraints/grade_1000.sdc``, ``constraints/grade_1100.sdc``), and
synthesis, layout and the own timing runs take it from ``GRADE_PERIOD`` in
the Makefile (909 ps).

The grade changed no RTL. Timed at 909 ps, release 1.0's layout missed
setup by up to 66 ps on 857 endpoints, nearly all of it logic depth (the
interpolators' and the correlator's multiply and sum stages, the input
counter into the window, the line-buffer address and the Newton stage). That
layout was synthesized for 1000 ps, so its adders were ripple chains where
1000 ps left time for them. Synthesized again for 909 ps, the same RTL gets
faster adder networks where they are needed, and both levels close. The
references already take all 11 cycles, so no stage was added.

=========  ================  ================  ================  ================
Level      Synthesized       Placed, final     Setup, 909 ps     Setup, 1000 ps
=========  ================  ================  ================  ================
c2c_lane   22,932 cells      26,346 cells      +21.6 ps          +112.6 ps
susak_c2c  11,146 cells      see the README    +19.8 ps          +110.8 ps
=========  ================  ================  ================  ================

The figures are sign-off's, from the recording run of the grade
(``runs/2026-12-24-grade-1100.rst``). Flat across both levels the setup
slack is +15.7 ps at 909 ps and the hold slack +6.1 ps. The lane keeps the
outline of the RTL freeze (53.7% of its core) and both levels keep release
1.0's pins, so the chip's floorplan and grid do not change.

RTL freeze
----------

The RTL is frozen at commit c48f169 with ``TAPS`` = 6. Later changes need a
reason from a report, a review finding or a failing test. These have been
made:

* 47b1fab: the ring bridge loads the reset error a cycle before its
  acknowledge toggles and carries assertions on its crossing (finding C2 of
  the design review).
* ``TSTAT`` (Tracker statistics), first made on a routed top and part of the
  RTL from release 1.3.
* Release 1.3: a clock gate in every SRAM wrapper and on the lane's value
  sets and line-buffer slots, for the power goal.
* ``PERR_USE`` (Sums and Newton step), first made on a routed top and part of
  the RTL from release 1.6.
* Release 1.6: the region selects (Regions), for two faults that bench
  cases show on release 1.5.

=========  ================  =============  ==========================================
Level      Synthesized       Placed, final  Outline
=========  ================  =============  ==========================================
c2c_lane   22,432 cells      26,011 cells   190.08 x 96.12 um, 53% (derived above)
susak_c2c  10,961 cells      14,116 cells   230.472 x 456.840 um with four lanes
=========  ================  =============  ==========================================

The cell counts are those of the release 1.0 run at commit ed92c91, which the
integration notes also name.

The die follows from the lane: four lanes of 96.12 um, two channels of
1.08 um and the band of 65.88 um give 452.52 um, and with the core margins 456.84
um. The width is the lane's 190.08 um and two strips of 18 um, with margins.

The outline joins the limits at the freeze as goals on the die area:

=========  =============  ===========  ==============================================
Level      Goal           As built     Derivation
=========  =============  ===========  ==============================================
c2c_lane   18,700 um2     18,270 um2   3,962 um2 of cells and 5,618 um2 of banks at
                                       53% need a core of 18,075 um2. A 2:1 core of
                                       that area is 190.1 x 95.1 um, and the 1.08 um
                                       core margins make it 192.3 x 97.2 um.
susak_c2c  107,400 um2    105,289 um2  four lanes 98.4 um high (the lane goal at
                                       190.08 um wide), two channels of 1.08 um, the
                                       band of 65.88 um and 4.32 um of margins give
                                       465.96 um. The lane, two strips of 18 um and
                                       the margins give 230.472 um.
=========  =============  ===========  ==============================================
