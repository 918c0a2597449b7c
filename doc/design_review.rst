Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. A second reading of the plan
and the requirements added cases S1 to S6. Each finding below was worked as a
concrete case and fixed in the plan or the specification. The last column
names the bench run (``+test=NAME`` of the top-level testbench), model test or
flow check that covers it. A reading of the signed-off design's constraints,
clock scripts, run records, testbench and layout pictures added cases C1 to
C9, and the release 1.0 findings on the hand-off added C10 to C12. Bench runs that are still misses are listed in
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
   * - C1
     - A lane clock gate that never closes, or never opens in shift, passes
       every bench run (two surviving mutants of the gate's hold counter and
       test pin), since no port shows the gated clock.
     - serious
     - The specification gives the gate's rule in exact edges. A probe on
       each lane's gate cell, compiled only into the project's own runs
       because sign-off's bench must not look inside the design, holds every
       run to it, and a phase with ``scan_en`` high checks the test pin.
     - ``make bench-probes``, all ten runs; both mutants caught
   * - C2
     - Under the core reset the bridge loaded the reset error and toggled the
       acknowledge on the same edge, against the rule that qualifies the
       crossing. A mutant that raised the acknowledge early also passed.
     - serious
     - The error goes through the respond state, one cycle before the
       acknowledge. Assertions in the bridge hold the response stable until
       the ring half takes it and the request while its toggle is in flight.
     - the bridge's assertions in every bench run (sign-off's mutant check
       reads the RTL without them, so it still counts that mutant)
   * - C3
     - With a synchronizer resolving one cycle late, a 40 ns ``rst_n`` pulse
       reached the ring half only after the core half had left reset, and a
       request closing in the last two ring cycles was served.
     - serious
     - ``rst_n`` lasts at least 60 ns. The specification gives each reset's
       exit times with one cycle of uncertainty at each synchronizer.
     - ``make bench-probes``, ``resets`` with every reset synchronizer
       taking assertions one cycle late and releases one cycle early; a
       40 ns reset fails there
   * - C4
     - ``ring_rst_n`` at its minimum of four ring cycles leaves two reset
       cycles at the ring half when both of its synchronizer edges move.
     - minor
     - None needed: two cycles clear the station and the bridge, and the core
       half still sees the reset eight core cycles after the cleared toggle
       reaches it. Three ring cycles would not be enough.
     - ``make bench-probes``, ``resets``; a three-cycle ring reset fails
       there
   * - C5
     - The top held 2,364 hold buffers (7.9%), two thirds of them on scan
       hops and lane sums that met hold without them, bought by the 20 ps
       repair margin.
     - minor
     - The top's repair aims at 15 ps. Flat and view-based timing agree on
       the partition ports, so the margin covers only the step to extracted
       parasitics. The band's registers lead the lanes' by 15 ps at SS, so
       that they do not trail them at FF.
     - ``make hold-classes`` and the cell report
   * - C6
     - The top's clock step padded the trunk towards 200 ps at the lane pins,
       a planning figure. It added no stage, and the routed trunk gives 172
       to 180 ps.
     - minor
     - The padding is gone, and the lane's constraints state 180 ps at its
       pin.
     - ``make clock-report``
   * - C7
     - The requirements' risk paths (SRAM read, first multiply, tracker buses,
       SRAM inputs at FF, partition ports) were nowhere on record.
     - minor
     - A report of the worst path of each class from flat timing.
     - ``make risk-paths``, the release run's record
   * - C8
     - The cell report missed hold buffers that repair put inside a module,
       and read 7.81% for 7.88%.
     - minor
     - Hold buffers are matched by their own name.
     - ``make check-cells``
   * - C9
     - The written SDC tied each driving cell to the slow library, so it did
       not read at the fast corner, and nothing held it to stand alone.
     - minor
     - The library name is dropped, and a check fails a written SDC that
       sources a file or calls the sign-off helper.
     - ``make views`` and its bad cases in CI
   * - C10
     - The lanes' constraints stated ``clk`` at the lane pin 200 ps after the
       top's port, while the routed trunk gave 172 to 179 ps, and nothing
       held the two together.
     - minor
     - The lanes state 177 ps, and the clock report fails a lane more than
       10 ps off the stated figure.
     - ``make clock-report``, ``make test-clock-report``
   * - C11
     - The top's hand-off SDC was the functional mode's alone, with
       ``scan_en`` free, and the models leave out the clock and reset bounds.
     - minor
     - The SDC of each mode and grade is written, and the integration notes
       give the bounds.
     - ``make views``
   * - C12
     - The pins followed the placer, so a new build could move them. The
       first build at 909 ps moved 230 of the top's 551 pins.
     - serious
     - Both levels place their pins from release 1.0's abstract, and the
       read-back holds outline, pins and M9 straps to it.
     - ``make views`` and its moved-pin case in CI

The 1.1 GHz grade changed no RTL unit. It is the same RTL built for 909 ps,
so it needed no design review of a unit; its physical changes are C10 to C12.

ECO 1
-----

ECO 1 adds the read-only register ``TSTAT`` on release 1.1's routed top. Its
plan was read by one reviewer before the work (E1 to E5), and the change
itself, the specification with the RTL patch, by one other reviewer, who
worked the cases below through the documents and the patched RTL in the
simulator and timed the released layout (T1 to T9). The cases that held are
listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - 32 scan flop clock pins (0.448 fF each) and their wire on one existing
       leaf roughly double a BUFx4 leaf's load: about 37 ps slower at SS and
       16 ps at FF, for every register on it, where the top's scan hops keep
       2 to 6 ps of hold at FF.
     - serious
     - The new flops get a leaf buffer of their own, hung on the net that
       feeds their neighbours' leaf, and every sink of that net counts as
       touched.
     - Flat hold in both modes at FF, ``make eco-clock``, the clock report of
       the ECO'd layout
   * - E2
     - Upsizing a locked neighbour's driver (SDFHx1 to SDFHx2, one site
       wider) either overlaps or moves it, which fails ``[frozen]``
       placement, so "no start cell moves" and "repair by resizing" clash.
     - serious
     - Repair uses new cells and their sizes first, and only the ECO's nets
       may take a buffer. A resized start cell that must move is listed
       under ``except``, with the goal ``cells_moved <= cells_resized``.
     - ``[frozen]`` and the goals of both ECO levels
   * - E3
     - The bound on cells added had no defined count, and two whole-top
       syntheses at different thread counts differ by about 1% (110 cells),
       so a rebuild renames the swept cells that ``except`` lists.
     - serious
     - The bound is 1.5 times the cells of the copied cones as the ECO script
       counts them, and every synthesis and layout step runs on 14 threads.
       Builds at ``NUM_CORES`` 4 and 8 give release 1.1's DEF.
     - Run record of the frozen build at two thread settings,
       ``make check-eco-frozen``
   * - E4
     - CI ran coverage and mutants on the frozen top, whose RTL and bench are
       now locked, and only lock, design and bench on the ECO level, so the
       RTL that ships had neither.
     - serious
     - Coverage and mutants run on ``susak_c2c_eco1``, the patched bench at
       one grade, and both ``--early`` runs on the one patched netlist.
     - CI, with its time in the release 1.2 record
   * - E5
     - The core samples ``TSTAT`` one cycle after the two-flop synchronizer,
       which may take the request a cycle late, so a bench read "in the cycle
       a count changes" cannot tell the rule from its opposite.
     - serious
     - The interface gives a window of two cycles. The bench checks a read
       between the counts before and after an increment in the window, and
       the rule inside the core is proved formally.
     - ``make eco-formal``, the bench's ``TSTAT`` reads
   * - T1
     - The frozen bench on the patched RTL fails its ``ring`` run: the
       address-error probe at 0x0303 now gets status done for its write and
       its read. Nothing read ``TSTAT``, so any mutant of the counters
       survives.
     - serious
     - A bench patch moves the probe to 0x0304, checks that a write to
       0x0303 is ignored, and reads ``TSTAT`` in the tracking runs and after
       resets.
     - The ECO levels' bench, coverage and mutants
   * - T2
     - Counted from the ports, the clock reaches the request toggle about
       0.1 ns after ``ring_clk`` and the synchronizer about 0.4 ns after
       ``clk``, so for 10 to 18% of phases the take is one edge before the
       stated ``k``.
     - minor
     - The read window is stated at the registers. From the ports a read is
       placed within two consecutive cycles that begin within about three
       cycles after the ring edge.
     - ``make eco-formal`` (access two edges after the take), the bench on
       the RTL
   * - T3
     - The interface cited a formal proof that did not exist.
     - minor
     - The proof was written (E5).
     - ``make eco-formal`` and its mutants
   * - T4
     - The specification's synchronizer table left ``u_trk_stat`` off
       ``rst_out_n[4]``, whose inverted copy feeds Newton gates directly, and
       the counters add 32 reset loads.
     - minor
     - The table names ``u_trk_stat``. The ECO copies the counters' own
       inverter from the fan-out register's output, so the Newton gates'
       net gains no load.
     - Flat timing at SS and FF of the ECO'd layout
   * - T5
     - A select in ``E + 18`` or ``E + 19`` does not cancel the update, which
       comes to the lanes in ``E + 20``, while the specification said an
       update not yet broadcast is cancelled.
     - note
     - The cutoff is the update entering the first broadcast station, a
       select presented by ``E + 17``.
     - The bench's cases at selects
   * - T6
     - The counts hold their value in the first cycle of the counters'
       reset (core cycle 3 after ``rst_n`` falls) and are 0 from the next.
     - note
     - The interface states 0 from the cycle after the reset reaches them.
     - ``make eco-formal`` (0 after every edge in reset)
   * - T7
     - A region load that the lanes take as an update at a row start is not
       counted, while the specification said the copy station sees every
       update that the lanes see.
     - note
     - The specification says every Newton update and no region load.
     - The bench's ``regions`` run with ``TSTAT`` reads
   * - T8
     - Chain 16 ends on a Newton flop whose setup path has +75.3 ps at SS and
       909 ps and loses it with about 15 fF more load, so stitching the new
       flops there could cost the Newton class.
     - note
     - The ECO inserts the flops within a chain and passes over Newton,
       broadcast and synchronizer flops.
     - ``make scan-top`` on the ECO'd layout, flat setup at SS
   * - T9
     - An interval of 65,536 epochs less one cycle can hold 65,536
       increments, which read as a difference of 0.
     - note
     - The interface bounds the interval at 65,535 epochs.
     - The interface's read interval

Cases that held under the change's review: the counts at selects presented
from ``E + 4`` to ``E + 19``, the generation rule with row starts from
``E - 2`` to ``E + 6``, ``CTRL`` writes with their access from ``E + 5`` to
``E + 8``, a ring write to the active pitch granted in ``E + 6``, ``E + 7``,
``E + 17`` and ``E + 18``, the late select, a core reset at ``E + 12`` with a
step in flight, a ring reset alone, 46 reads across the crossing, writes to
0x0302 and 0x0303, the address error above 0x0303, every update 12 cycles
after its acceptance with neither event twice in 64 cycles, one fan-out
register for the counters, the copy station and the bridge, and no load that
reaches the input of a Newton or broadcast register.
