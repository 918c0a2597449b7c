Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. A second reading of the plan
and the requirements added cases S1 to S6. Each finding below was worked as a
concrete case and fixed in the plan or the specification. The last column
names the bench run (``+test=NAME`` of the top-level testbench), model test or
flow check that covers it. Bench runs that are still misses are listed in
``tb/pending``. At commit 578d8e2 every bench run passes, on the RTL and on
both levels' netlists from random start states, so no review test is a
listed miss.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At p = 517.0 the phase is 0 and a second table row (128 - k) mod 128
       wraps to row 0, so the previous-cell reference reads x[m-518].
     - serious
     - The previous-cell reference uses row k in reverse order on taps
       m-P-TAPS/2 to m-P+TAPS/2-1. Every row samples one symmetric kernel.
     - bench ``pitch_ends``, model tests at TAPS 2, 4 and 6
   * - R2
     - The correction measured from the integer lag is added to the
       fractional pitch, one update late: 517.3 climbs to 518.1, and a plain
       update oscillates.
     - serious
     - The tracker keeps A, the pitch of the measured epoch, and its centre C,
       and sets A + ((C + q - A) >> g).
     - bench ``track``, model tests
   * - R3
     - Lags centred on the rounded-down pitch cannot follow a fraction above
       one half (100.7 with P = 100).
     - serious
     - Lags centred on C = round(p), sent as ``bc_pitch`` and ``bc_round``,
       and a half-pixel step towards a larger neighbour.
     - bench ``track``, model tests
   * - R4
     - A region switch five cycles after a dump is undone by the update in
       flight, and the straddling epoch's step is applied to the new region.
     - serious
     - A region select cancels the update in flight and stops stepping until
       its row start. The generation changes there, and older sums are
       discarded.
     - bench ``regions``
   * - R5
     - A pixel tap that moves with the pitch repeats or drops pixels, and a
       swath's last row waits for beats that never come.
     - serious
     - The row delay is latched at each row start, references outside its
       reach are flagged, the row's tail drains after ``pix_eol``, and the
       smallest gap for a falling delay is specified.
     - bench ``gaps``, the scoreboard's exactly-once check in every run
   * - R6
     - ``rst_n`` alone leaves the bridge's toggles out of step, so an old
       write is replayed.
     - serious
     - Each half of the bridge is reset by its own reset or the other's seen
       through a synchronizer, an open request gets the reset error, and
       ``rst_n`` lasts at least 60 ns (six ring cycles).
     - bench ``resets``
   * - R7
     - A flat noisy field passes the step conditions in one epoch of four, so
       the pitch random-walks out of the lags.
     - serious
     - A curvature floor in the recipe: no step when D < S0 >> c.
     - bench ``flat``, model test of 1,000 epochs
   * - R8
     - The line buffer's access budget is exactly full, so a pitch change loses
       the read-ahead for the rest of the row.
     - serious
     - A write takes only its bank and reads use the other three. The far
       reader follows the row delay and covers the whole reach.
     - bench ``slew``
   * - R9
     - Values switched on one edge meet a beat aligned for another pitch at
       the multiply stage.
     - minor
     - Active values are carried with the data, and the accumulators dump
       after the epoch's last product.
     - bench ``track`` and ``slew``
   * - R10
     - The far window spans 2P + TAPS + 1 pixels, more than the 4,096 stored.
     - minor
     - Read-ahead in registers, derived in the package.
     - bench ``slew`` and ``pitch_ends`` at p = 2048
   * - R11
     - The output latency is 10 cycles at TAPS = 4, not 9.
     - minor
     - Latency table corrected. With a reach of 2 pixels the worst case is
       11 cycles, the limit.
     - the bench's latency check at odd and even P in ``pitch_ends``
   * - R12
     - The lane's clock pin was placed on two edges.
     - minor
     - ``clk`` and ``rst_n`` at the middle of the band-facing edge.
     - floorplan check in CI
   * - R13
     - The drop along the lanes' M6 straps was counted at neither level.
     - minor
     - The lane's sign-off is fed at the top's via-stack positions, every
       10.8 um along each M6 pin on each net, and the top's M9 straps land on
       them in both lane orientations. The top's M9 pairs sit over the lanes'
       pin centres, where the drop analysis feeds each lane's current.
     - the ir check of each level (figures in the README's table)
   * - R14
     - A ring write to the active region's saved pitch is overwritten by the
       tracker at the next switch.
     - minor
     - Such a write is loaded at the next row start, as a select of the active
       region without write back.
     - bench ``regions``
   * - S1
     - A region load took effect at the next epoch, inside the old row, and a
       row starting between load and epoch latched the old delay.
     - serious
     - Region loads carry the next generation and are held by the lanes until
       ``pix_sol``. The tracker watches the row start, and a select must lead
       it by 16 cycles.
     - bench ``regions``
   * - S2
     - The clock gate stopped the datapath during a 1,024-beat drain, and was
       closed during reset.
     - serious
     - The gate stays open during reset, while draining and until the
       epoch's sums are dumped.
     - bench ``gaps`` and ``resets``
   * - S3
     - A result register clocked at 450 ps leaves about 98 ps for the output
       path to a 400 ps output delay.
     - serious
     - None needed. The port budgets count from the mean clock arrival at the
       registers, as the constraints and the sign-off define them, so the
       insertion delay is not spent on the output path. A result register
       50 ps later than the mean still has 520 ps.
     - output paths in the top's sign-off timing and in flat timing
   * - S4
     - A ring write to the active pitch is undone by the sums in flight, and
       the lanes alternate between two pitches.
     - serious
     - The write is loaded at the next row start with a new generation, so
       all older sums are discarded.
     - bench ``regions``
   * - S5
     - A one-bit generation accepts stale sums after two region loads in one
       epoch.
     - serious
     - The generation is two bits and changes only at a row start, at most
       once a row.
     - bench ``regions``
   * - S6
     - The curvature floor on D blocks the half-pixel step on the outer slope
       of the peak.
     - serious
     - The floor applies to D when S0 is the largest and to abs(N) when a
       neighbour is.
     - model test and bench ``track``
   * - S7
     - Found by the reference model and again in the RTL after the plan was
       fixed: a half-pixel target towards a larger neighbour sits on the
       rounding edge of C. With a gain shift above 0 the pitch approaches it
       and never crosses, so C never moves; a seed of 518.8 against 517.3
       stops at 518.5.
     - serious
     - The target lies 33/64 pixel towards the neighbour, 1/64 beyond the
       edge and more than the arithmetic shift can leave at a gain shift of 7.
       A whole pixel was tried in the model and made the pitch hop between lag
       sets near a half pixel.
     - model tests from far seeds, bench ``track`` and ``slew``
