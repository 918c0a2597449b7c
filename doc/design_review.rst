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
     - A region load that meets the row start taking a held load is not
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

Release 1.3
-----------

Release 1.3 puts a ``c2c_icg`` in each of the 35 SRAM wrappers, enabled by
the ``ce`` that the macro takes, and gates the line buffer's ring slots and
write word and the lane's shadow, held and active sets. We read the change
from 790ab6d to 8c98545 in ``rtl/`` and ``flow/scripts/`` against the
specification (Line buffer, Broadcast capture and the clock gate, Register
ring and bridge, Clocks, scan and power) and the interface, and worked the
six cases below through the RTL cycle by cycle. The tracker's register gates,
which were uncommitted during the review, are covered by R5. The formal
proofs of the gates are described in the note Clock gate proofs, and each
row below names its test or run.

Runs
~~~~

All runs used at most four threads.

* The locked bench, all ten runs (sign-off's ``lock``, ``design`` and
  ``bench`` groups of ``c2c_lane``, which runs through the top). The lane's
  RTL is the same from 8c98545 to 5fe34a1, and the top's was the working
  tree with the uncommitted tracker gates, so these runs cover the committed
  lane, the top's SRAM gates and the tracker gates together. Every run
  passed (8 Gpixel/s, latency 11 cycles).
* ``make gates-formal`` at 5fe34a1 in a build folder of its own. The
  ``sram``, ``slot`` and ``linebuf`` proofs and their covers all passed.
* Flat timing sessions of the routed r13b top (8c98545, routed 07:44) with
  the lane as routed with the 20 ps aim of 5fe34a1 (08:18), in functional
  mode at SS and FF, at 1000 ps and 909 ps. A report script of the review's own wrote the clock
  gating checks of all 119 gate cells and the checks at every SRAM input.
* ``make scan-top`` on the same pair of netlists. All 19 chains shift with no
  wrong or unknown bit.
* A trace of every gate's test pin back to its start in the same netlists, in
  shift mode. The same trace in functional mode, where ``scan_en`` is a
  constant, fails on all 119 gates, which shows that it cannot pass when it
  finds nothing to trace.
* A random comparison of ``lane_coef`` against its 790ab6d form in Icarus
  Verilog, outside the repository: three seeds of 200,000 cycles, each with
  about 960 resets (single cycles among them), ``scan_en`` high in 1% of
  cycles and 156 to 192 cycles in which a region load meets a commit. Every
  output was compared in every cycle, and each gate's edges were counted
  against the cycles that load its set.

Not run: the equivalence checker on netlists with the gates, sign-off's
timing, power and drop groups on release 1.3, a gate-level bench, and the
bench on the committed top without the tracker gates.

Findings
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 12 34 7 24 19

   * - Id
     - Case
     - Found
     - Severity
     - Fix
     - Shown by
   * - R1
     - Bank lead of the routed lane at SS (P1)
     - With the 12 ps aim of 8c98545 the banks led the register mean by 18.6
       to 27.8 ps at SS and 3.5 to 13.3 ps at FF. With the 20 ps aim of
       5fe34a1 they lead by 24.7 to 34.7 ps at SS and 4.4 to 14.3 ps at FF.
       ``u_near_0`` (24.7 ps) and ``u_near_1`` (26.0 ps) are still short of
       28 ps. The sizing loop stops on the mean lead of all eight banks. On
       the estimate the near group is the late one (10.5 to 20.2 ps against
       17.8 to 22.6 ps), and ``u_near_0`` has no larger buffer left. Hold at
       the SRAM inputs at FF is still met, at +20.6 ps (``we_in`` of
       ``u_lane1/u_linebuf/u_far_2``), against +24.4 ps in the record of
       release 1.0's release run.
     - minor
     - Step the branch or gate size of each bank group until its latest bank
       reaches the aim, not the mean of all eight. The clock report should
       fail when a bank is outside 28 to 38 ps at SS.
     - The lane's clock report at 8c98545 and at 5fe34a1, the flat hold check
       at the SRAM inputs at FF
   * - R2
     - Figures of the routed lane and top in Clocks, scan and power
     - The section still gives release 1.2's layout: registers 224 ps after
       the pin with a spread of 27 ps, banks 28 to 38 ps ahead, flat skew
       56 ps at SS and 42 ps at FF. At 5fe34a1 the lane gives 234.4 ps and
       31.7 ps with the banks at R1's figures. The r13b flat clock report
       gives 47.9 ps at SS and 26.2 ps at FF (lane at 8c98545).
     - note
     - Take the figures from the release 1.3 run.
     - The lane's clock report, ``make flat-timing`` of r13b
   * - R3
     - Clock gates table, flops behind a slot gate
     - A near slot holds 52 data and 8 tag flops (60), and a far slot 52 and 7
       (59). The table gives 58 and 57. The routed netlist has 416 and 64
       near, and 416 and 56 far, ring flops.
     - note
     - Correct the two counts.
     - Flop count of the routed lane netlist
   * - R4
     - A register gate that stays open, and ``lane_coef`` in the proofs
     - The proofs compare the SRAM wrappers, the slot pattern and the whole
       line buffer with release 1.2, but not ``lane_coef``. They count edges
       only at the SRAM wrappers, and the bench checks no edge count, so a
       slot, write word or value set gate held open passes both. In the
       random comparison, mutants of the three ``lane_coef`` enables (no
       epoch in the active enable, no reset in the shadow enable, the held
       gate on ``update``) each failed the compare. The held gate tied open
       passed the compare and failed only the edge count (199,999 edges for
       21,624 loads).
     - minor
     - Add ``lane_coef`` to the gate proofs against its 790ab6d form, with an
       edge count for each gate, as the ``sram`` proof has. Count the edges
       of the ring slot and write word gates there as well.
     - The random comparison of ``lane_coef``, ``make gates-formal``
   * - R5
     - The tracker's register gates (uncommitted)
     - We read the working tree as it stood from 07:37 to the end of the
       review (``susak_c2c.sv``, ``trk_bcast.sv``, ``trk_coef.sv``,
       ``trk_newton.sv``, ``trk_region.sv`` and ``trk_sum.sv``, SHA-256
       prefixes 86f67239ea38, f68b3363140a, 2fa50418e04e, 4670eeb88b7e,
       eddeaa503a9b and 57ca2167e9a9). It adds 18 gates. Each gated register
       is read only with the valid or load that opens its gate, or with the
       next stage's valid, which that one implies. ``tracked_pitch`` is the
       only gated register with a reset, and its enable holds ``!rst_n``.
       Every test pin is on ``scan_en``. The bench passed on this state. Its
       layout has not settled. The r13f route, synthesized from these
       sources, failed flat skew at SS with 161.4 ps (limit 100 ps). The band's registers spread
       from 345.3 to 520.3 ps, and the latest is
       ``u_trk_sum/pair_hi[2]`` behind ``u_pair_icg``. Setup (+19.5 ps at
       909 ps) and hold (+7.0 ps at FF) were met.
     - serious
     - Time every register gate's subtree against the band's target before
       landing, and keep the flat skew within 100 ps. Then add the 18 gates
       and their enables to the Clock gates table, with the broadcast
       stations' new launch in the tracker bus classes.
     - The locked bench on the working tree, ``make flat-timing`` of r13f
   * - R6
     - Placement of the top's SRAM gates in Clocks, scan and power
     - The specification says each SRAM gate taps a register tree net beside
       that net's driver. In 8c98545 the gates hang on a branch of their own
       (``clk_sram_branch``, a BUFx12f beside the trunk's centre). Each gate
       sits 4 um from its SRAM clock pin and drives a BUFx4f beside the pin.
       The long wire is driven by the branch buffer, never by a gate, which
       is what P1 asks.
     - note
     - Describe the branch as built.
     - ``susak_c2c_post_cts.tcl`` at 8c98545

Status of the findings
~~~~~~~~~~~~~~~~~~~~~~

* R1: the branch sizes are now chosen on the latest bank, not on the mean of
  the eight, and the aim on the placement estimate is 20 ps. The lead of the
  release run is given in the specification (Clocks, scan and power).
* R2: the specification's figures are those of the release 1.3 run.
* R3: the table gives 60 and 59 flops.
* R4: ``make gate-edges`` now counts the edges of every gate, the slot, write
  word and value set gates included, against the loads that need them, and
  fails with a value set gate held open or shut (``make test-gate-edges``).
  Since release 1.3.1 ``make gates-formal`` also proves ``lane_coef`` equal
  to its release 1.2 form, with an edge count for each of its three gates,
  and ``make gates-formal-mutants`` kills seven enable mutants of it (see the
  note Clock gate proofs). The formal proofs still count no edges at the ring
  slot and write word gates, which ``make gate-edges`` counts in simulation.
* R5: the tracker's register gates are not in release 1.3. Three layouts
  with them were tried, and none met both the flat skew and the hold buffer
  bound (run record of the tracker gates, 2026-12-25). The top meets its power
  goal without them.
* R6: the specification describes the SRAM branch as built.

Plan review findings
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - Id
     - How the change answers it
     - Shown by
   * - P1
     - In the lane each bank gate sits beside the buffer that it drives,
       below the bank's pin channel. Its clock comes from the group's branch
       buffer beside the datapath gate, and no gate drives the channel wire.
       The banks lead rather than lag, but two banks are still short of the
       28 ps (R1). The top's SRAM pins lead the band's register mean by 20.2
       to 34.9 ps at SS and 22.7 to 23.4 ps at FF. The flat skew is 47.9 ps
       at SS and 26.2 ps at FF, and the latest insertion 441.5 ps at SS.
       Hold at the SRAM inputs at FF, with the gate in the clock path, is
       +20.6 ps in a lane and +35.0 ps at the top (estimates, typical-only
       SRAM views).
     - The lane's clock report, the r13b flat clock report, the review's flat
       sessions
   * - P2
     - The top's wrappers take ``recipe_ce``, ``pitch_ce`` and ``coef_ce``,
       which are ``mem_ce`` of each ``trk_memport`` with no register between.
       The gate's enable is checked as a clock gating setup at the gate. The
       worst is ``u_recipe_mem`` (from ``u_ring_bridge/state[2]``), at
       +275.7 ps at SS and 1000 ps and +184.7 ps at 909 ps. Its hold at FF is
       +174.4 ps or more.
     - The ``sram`` proof (the gated wrapper equals the macro and takes one
       edge for each enabled cycle), the bench's ring accesses against
       tracker reads and coefficient writes against the row read, the
       review's flat sessions
   * - P3
     - All 29 gates in a lane and the 3 at the top are ``c2c_icg`` instances
       of the RTL. The routed netlists hold exactly these (119 in the flat
       design), so synthesis inferred none. Every gate's test pin traces to
       ``scan_en`` through buffers only.
     - ``make scan-top`` (19 chains), the review's test pin trace

Gate enable timing
~~~~~~~~~~~~~~~~~~

The worst clock gating check of each class, from the review's flat sessions
of the r13b top with the lane at 5fe34a1, is listed below. Slack is in ps.
Setup is at SS and hold at FF. Hold does not depend on the period.

=====================  =====  ==============  =============  =========
Class                  Gates  Setup, 1000 ps  Setup, 909 ps  Hold, FF
=====================  =====  ==============  =============  =========
lane datapath gate         4           268.3          177.3      160.0
bank gates                32           466.9          375.9      111.0
near slot gates           32           455.7          364.7      123.8
far slot gates            32           459.8          368.8      129.8
write word gates           4           336.0          245.0      158.6
shadow set gates           4           322.7          231.7      173.2
active set gates           4           424.4          333.4      160.7
held set gates             4           389.3          298.3      128.7
top SRAM gates             3           275.7          184.7      174.4
=====================  =====  ==============  =============  =========

The datapath gate's worst path, like the shadow and active gates', starts at
the top's reset fan-out register (``u_rst_sync_core/rst_out_n[3]``) and
enters through the lane's ``rst_n``. In a bank gate's setup check its clock
arrives at 241.6 ps against 423.5 ps at the request flop, because the gate,
its buffer and the channel wire take about 150 ps to the bank's pin. The
enable keeps at least 466.9 ps of setup at 1000 ps, and the early gate clock
gives its hold.

Cases that held
~~~~~~~~~~~~~~~

Edge ``n`` below ends cycle ``n``.

* First access after a gated stretch. A slot's request is decided in cycle
  ``c``, and ``near_ce``, the address and ``near_req_q`` are registered at
  edge ``c``. In cycle ``c + 1`` the same ``near_ce`` flop drives ``ce_in``
  and, through one inverter, the gate's enable, so the bank takes edge
  ``c + 1`` however long it has been idle. ``rd_out`` then holds until the
  bank's next access. ``near_ret_q`` opens the slot's gate in ``c + 2``, and
  the slot loads the word at edge ``c + 2``. A bank edge at ``c + 2`` for a
  new access changes ``rd_out`` only after the slot has sampled it. A
  request still registered when the datapath gate stops is taken at the
  first datapath edge after the restart, and returned one edge later, as in
  release 1.2.
* Core reset in mid-traffic. With the lane's ``rst_n`` low in cycle ``c``, an
  access registered at edge ``c - 1`` completes at edge ``c``, as it did
  without the gate. ``near_ce``, ``far_ce``, ``near_ret_q``, ``far_ret_q`` and
  the valid bits clear at edge ``c``, so the bank and slot gates stay shut
  from ``c + 1``, while the datapath gate stays open through the reset. The
  shadow and active enables hold ``!rst_n``, so both sets take their reset
  values at edge ``c``. The held set has no reset. Its gate opens at edge
  ``c`` only if a load was registered in ``c - 1``, and the cleared
  ``held_valid`` keeps that value unused. After the exit no bank takes an
  edge before its first new request, one cycle later. The random comparison
  found no difference in about 2,900 resets.
* Shift and capture. With ``scan_en`` high every gate is open, the bank
  gates under the open datapath gate included, and the slot registers keep
  their ``if (load)``, so each flop takes its scan input. In capture the
  gates follow their enables, and a register behind a shut gate holds, as
  ATPG expects of a gated register. No chain breaks.
* Region load. A load of generation ``A + 1`` presented in cycle ``t`` is
  registered at edge ``t``. ``region`` opens the held gate in ``t + 1``, and
  ``held_valid`` rises on the free clock at the same edge. At the ``pix_sol``
  beat in cycle ``s``, ``commit`` opens the shadow and active gates, and both
  take the held values at edge ``s``. A region load in ``s`` itself is
  judged against ``held_gen`` and opens the held gate in the same cycle, so
  the newer load stays held.
* Update followed by a ring read of the coefficient table. ``update_valid``
  in cycle ``u`` raises ``coef_ce`` and ``mem_ce``, the SRAM takes edge
  ``u`` and the row is in the port's read register after edge ``u + 1``. The
  ring request waits for ``u + 1``, where it is granted, the SRAM takes edge
  ``u + 1`` at the ring's address, and the word is in the read register after
  edge ``u + 2``.
* Drain. The datapath gate stays open to one edge after the last result
  beat and to the edge that raises ``sum_valid``. The bank, slot and write
  word gates sit below it, so a request, return or write registered at its
  last edge waits with the whole line buffer and completes after the next
  beat restarts it. The value set gates are on the free branch and keep
  taking epochs and commits while the datapath is stopped.

Surviving mutants of release 1.2
--------------------------------

Sign-off's mutant draw on release 1.2 (the frozen top and the ECO'd top draw
the same mutants) left six survivors after the bench's ten runs. We settled
each one on the unit that holds it, with the RTL of ``rtl/`` copied at make
time and the mutation applied to the copy. ``make survivors`` runs every
proof and check on the design as it stands, and ``make survivors-mutants``
runs each of them once more with a mutation that it must catch.

The proofs are miters: the unit and its mutated copy start in the same state,
take the same inputs under the interface's rules, and must agree at every
output from the first reset on. The checks state one rule of the
specification on a single copy. Both run on abc pdr, and each has covers that
must be reached.

.. list-table::
   :header-rows: 1
   :widths: 8 46 14 18 14

   * - Mutant
     - Analysis
     - Verdict
     - Caught by
     - Run result
   * - 0
     - ``near_valid[1][0]`` of lane 2 is read inverted, its own hold path included, so the bit toggles in every cycle. The valid bits only suppress fetches and drive ``near_hit``, which the window uses in its assertion alone. The slot is read again every third cycle, and a cleared slot looks present in one cycle of two, which delays its fetch by one cycle at most. The ring reads four words ahead, eight cycles of pairs, so the word at issue is the same. Not proven at the lane's ports.
     - power only (extra bank reads)
     - ``survivor-linebuf``: after a reset or a ring clear the ring reports no word present
     - pass as built, fails with the mutant (a hit after a clear)
   * - 4
     - The acknowledge toggles in ``STATE_DATA``, at the same edge that loads the read data. The specification (Resets) has the response loaded one core cycle before the toggle. In simulation the ring half samples the data two ring edges after its first flop, so the bench sees the same words, at most one ring cycle early, which the interface allows. The bridge's own assertions state the same rule, but the mutant runs drop assertions.
     - real gap
     - ``survivor-crossing``: the response registers do not change at the edge where the acknowledge toggles, nor until the ring half has taken them
     - pass as built, fails with the mutant (response changed at the toggle)
   * - 19
     - ``hold[2]`` inverted on the path that keeps a zero count: an idle lane reloads 4 whenever the count reaches 0, so its gate delivers four of every five edges. It only adds edges. The registers behind the gate are at rest when it stops, so function is unchanged, as the bench shows.
     - power only
     - ``survivor-clkctl``: every edge against the gate's table of causes
     - pass as built, fails with the mutant
   * - 24
     - ``SE`` of lane 0's gate inverted. In ``func`` the gate is held open, which costs power only. In ``shift`` it follows the functional enable, so an idle lane's datapath flops get no shift clock and the chains through them break. The scan shift simulation runs on the stitched netlist, never on this mutant.
     - power only in ``func``, real gap in ``shift``
     - ``survivor-clkctl``, the ``scan_en`` row of the table
     - pass as built, fails with the mutant
   * - 94
     - ``close_single`` stuck at 0 in ``close_in_row``. ``close_single`` is a row of one beat (``pix_sol`` and ``pix_eol`` together), which the interface's rule of 16 beats a row excludes.
     - equivalent
     - ``survivor-input``: miter of ``lane_input`` under the 16-beat row rule
     - proved, and fails with ``close_in_row`` inverted
   * - 95
     - ``ack_sync != ack_seen`` inverted in the response load: the ring half loads the response in every ring cycle of an open request and not at the take, so it holds the value of the edge before. That value is final, because the response is loaded one core cycle before the acknowledge toggles and the synchronizer adds two ring edges. Nothing reads the response before ``resp_valid``.
     - equivalent
     - ``survivor-bridge``: miter of ``ring_bridge`` at its ring and core ports
     - proved, and fails with ``ring_busy`` inverted in the same load

The figures come from one run of each target on ``rtl/`` at commit 8fdba51,
with the bank and slot clock gates (``BUILD`` in
``/var/cache/susak_survivors``). ``make survivors`` took 2 min 49 s at
``make -j 2``, most of it the bridge miter (about 2 to 3 min alone). ``make
survivors-mutants`` took 37 s, and every one of its six runs failed on an
assertion with a trace.

The mutations are applied by text, and a pattern that no longer matches
exactly stops the run. The mutants 0, 19 and 24 are applied at the unit, so
they reach every lane and every gate instance of the copy where sign-off's
mutant reached one.

Assumptions and limits
~~~~~~~~~~~~~~~~~~~~~~

* Input unit. Rows of at least 16 beats (interface, Top ports), and the
  datapath clock open during a lane reset (specification, Resets). The
  gate is otherwise free.
* Bridge. One request at a time, with its fields held while it is open, and
  grants only to a memory that is asked for. Requests start three ring edges
  after the core half has left the ring reset, which stands for the station's
  wait and the 10 to 1 clock ratio, since the clocks are free. The ring reset
  acts once, at the start. A ring reset in operation is left to the bench's
  ``resets`` run. The core reset is free at both halves.
* Line buffer. The banks return free data, since the check is on the valid
  bits alone. ``scan_en`` is 0.
* For mutant 0 only the unit's rule is checked. A proof at the lane's ports
  would need the banks and the window and was not attempted. For 19 and 24
  the workload run's edge count judges the power, and the bench's gate probe
  checks the same table in ``make bench-probes``, which we did not run on
  these mutants.

Survivors of release 1.3's draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's draw on release 1.3's top keeps five survivors of 30 against a
bar of four, so both tops stood in ``tb/pending`` on their mutant item. Three
of them are release 1.2's (0, 4 and 19 above), as are the control draw's 94
and 95. Two are new with the gates:

* 24, a ring slot gate's clock pin inverted. The slot loads on the falling
  edge, half a cycle early, which a cycle-based bench cannot see.
  ``make gate-edges`` fails any gated edge that is not in the time step of a
  rising edge of its gate's clock, and its case ``clock_inverted`` shows
  that on the same slot gate.
* 30, one stored ``near_tag`` bit inverted. The slot looks stale and its word
  is read again, which no output uses. The line-buffer proof of
  ``make survivors`` now keeps its own record of the row each near slot
  holds and forbids a near read for a slot that holds its word. It fails on
  this mutant and on mutant 0 (``make survivors-mutants``).

The longer proof time of sign-off (patience 10 on the tops) settled none of
them, and the bench was locked, so sign-off's score did not count these
checks.

Survivors at release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3.1 keeps release 1.3's RTL, so sign-off draws the same mutants.
The bench is the project's again and gains one check, the ring response time
of the interface (section Response time), in every run, with a run of its
own, ``ring_timing``, that clocks the core at 1.55 ns. At 1.0 GHz a read's
seven core cycles end before the next ring edge, so an acknowledge one core
cycle early never changes the ring cycle of the response. At 1.55 ns it does
in about half of the table reads. Sign-off's function groups on the top catch
26 of 30 drawn mutants and 18 of 20 in control logic.

.. list-table::
   :header-rows: 1
   :widths: 8 52 16 24

   * - Mutant
     - Analysis
     - Verdict
     - Caught by
   * - 4
     - The acknowledge of a table read toggles in ``STATE_DATA``, one core
       cycle early. In ``ring_timing`` the response then comes one ring cycle
       before its bound: "ring response to the read of 015f closed in ring
       cycle 271 came in ring cycle 277, the earliest is 278".
     - caught
     - ``ring_timing`` (``mutants.csv``: caught, test=ring_timing)
   * - 0
     - As for release 1.2: a toggling valid bit of lane 2's near ring 1,
       slot 0. The slot is read again from a bank that still holds the same
       word, and a fetch is late by one cycle at most against a lead of four
       words, so no port changes.
     - survives, power only
     - ``make survivors`` (refetch rule)
   * - 19
     - The datapath gate of an idle lane delivers four of every five edges.
       The registers behind it are at rest, so no port changes.
     - survives, power only
     - ``make survivors`` (every edge against the gate's table of causes)
   * - 24
     - A near slot of lane 3 loads at the falling edge with the word that it
       would load at the next rising edge. A slot reloads only after the
       reader has left its old word, so nothing reads it in that half cycle.
     - survives, timing only
     - ``make gate-edges`` (edges at rising edges of ``clk``)
   * - 30
     - A stored tag bit of lane 1's near ring 0, slot 2, reads inverted. The
       slot looks stale and is read again, with the same word.
     - survives, power only
     - ``make survivors`` (refetch rule)

The rules that would catch 0, 19, 24 and 30 (no bank read of a word that a
slot holds, no gate edge beyond its causes, gated edges only at rising edges
of ``clk``) can only be seen inside the design, at the SRAM pins or at the
gate cells, and sign-off's bench must not look there. They stay in the own
checks named above, which fail on each of these mutants
(``make survivors-mutants``, ``make test-gate-edges``). The control draw's
94 and 95 are equivalent under the interface's rules, as proved for
release 1.2.

Release 1.4
-----------

Release 1.4 adds spare cells to the base layers of the lane and the top
(specification, Spare cells). The plan was read against the requirements and
the flow before the insertion script was written, and the five cases below
(SP1 to SP5) were worked through it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP1
     - A lane spare flop on the datapath gate's clock, used for a flag that
       ``bc_load`` sets between rows, gets no edge once the stream has idled
       past the pipeline depth. The next row runs with the old flag, and
       equivalence fails against an RTL register on the free branch. A top
       spare flop on ``clk`` cannot serve a fix in the ring half of the
       bridge.
     - serious
     - Each lane group has one flop on the datapath gate's clock and one on
       the free branch. The groups beside the ring station and the bridge's
       ring half have ``ring_clk`` flops, spliced into chain 18.
     - ``make ci-flow`` (floorplan check: each spare flop's clock, in CI);
       ``make check-floorplan-top`` in ``make signoff``; the clock report's
       spare rows; the release record lists the clocks of every group
   * - SP2
     - A tool update or another thread count moves some cells when release
       1.4 is rebuilt for a change. A ``frozen`` check with ``base_layers``
       kept then passes against a start that was never released.
     - serious
     - Each level's base layers are committed as a digest of the final
       layout (master, status, place and orientation of every instance,
       taps and fill included), and ``make check-base`` stops when a rebuilt
       start differs from it.
     - ``make check-base`` in ``make signoff``; ``make test-check-base``
       fails on the built lane with one cell moved a site, on a DEF cut
       short and on a missing digest
   * - SP3
     - A dont-touch spare flop cannot be hung on a clock leaf by the tree
       builder, nor stitched, nor given a hold buffer at its scan input,
       because the database refuses to reconnect a pin of a dont-touch
       instance.
     - serious
     - Combinational spares, tie cells and tie nets are dont-touch from
       insertion. Spare flops are fixed but editable until the tree,
       stitching and hold repair are done, and dont-touch before routing.
     - Both levels built to GDS with the spare flops connected; the cell
       report holds every spare to the master listed at insertion in
       ``make signoff``
   * - SP4
     - A new ring register bit that the lanes must see can be built from the
       top's spares, but no lane pin can carry it, and a new pin changes the
       lane's RTL and pins.
     - limit
     - None in release 1.4, since spare ports would change the lane's RTL
       and redraw sign-off's mutants, whose bar the tops meet with no
       margin. The specification states that a metal-only change stays
       within one level.
     - Specification, Spare cells (Limit)
   * - SP5
     - Spares inserted after detailed placement are invisible to CI, which
       runs the lane's flow through global placement only, so a floorplan
       check of spare groups finds none at every landing and its bad case
       cannot be shown.
     - serious
     - Spares are inserted after the macros, grid and taps and before the
       logic is placed, as fixed cells. The top's spare check runs in
       ``make signoff``.
     - ``make ci-flow`` and ``make test-check-floorplan`` in CI (a placed
       lane cut down with one fault for each spare check)

Also noted: the spare flops add a little clock load (under 0.2 mW a level is
expected), and sign-off's equivalence should pass with unused spare flops in
the netlist. The placed lane's trial showed that before the whole layout was
built: equiv and rtl passed with the 54 spare flops present (run record of
the spare trial, 2026-12-25).

ECO 2 and release 1.5
---------------------

ECO 2 adds ``PERR_USE`` (``CTRL[2]``) on release 1.4's routed top, in metal and
vias only, so that a dump with a lane's parity error no longer steps the
tracker (specification, Sums and Newton step). The plan was read against the requirements, the bench, the
sign-off checks and release 1.4's record before the patch was written, and
the five cases below (F1 to F5) were worked through it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The bench already lists twelve runs, sign-off's largest number, and
       takes 36.6 s against its 40 s guidance. A thirteenth run for the new
       cases fails the ``design`` check at both ECO levels and in CI.
     - serious
     - No run is added. The new cases go into the ring run (one-lane
       parity case) and the resets run, and the new rule is checked in
       every run.
     - The ECO levels' ``design`` and ``bench`` groups in CI; the bench time
       in the release 1.5 record
   * - F2
     - A spare gate after the accept cone's last gate puts 20 to 50 ps at SS,
       and a detour of up to 25 um to a group, on every path of the cone.
       If the cone's worst path were near the top's +28.7 ps at 909 ps, the
       ECO would miss setup, and no cell can be sized.
     - serious
     - The slack at each input of the cone is read on release 1.4's routed
       top first, and the term enters at the earliest input that feeds
       ``accept`` alone (the ``dump`` pin from ``second_valid[0]``). A
       second spare flop one cycle earlier stays the fallback.
     - The ECO stage's cone slack list; the ECO levels' setup at 909 ps;
       ``make eco-paths`` (paths through the patch at both grades)
   * - F3
     - The combinational spares and tie nets are dont-touch from insertion
       and the spare flops from before routing, so the first disconnect from
       ``spare_<group>_tie`` is refused by the database.
     - serious
     - The ECO script clears dont-touch on each used cell and its tie net,
       edits them and sets it again.
     - The ECO stage's log; ``make check-floorplan-eco`` on the ECO'd top
       and its bad cases
   * - F4
     - "Spares used" is no figure of a sign-off run, so a goal on it cannot
       run and fails.
     - moderate
     - Sign-off's goals bound only the ``frozen`` figures (cells added,
       removed, moved and resized at 0, nets rerouted by the ECO report's
       count). The floorplan check and the cell report count the spares
       used.
     - ``goals`` at both ECO levels; ``make check-floorplan-eco`` and
       ``make check-cells`` on the ECO'd top
   * - F5
     - The specification lists the only reasons a dump is discarded and the
       conditions that load ``pair_valid``, and the bench and model are
       written from it, so both would check release 1.4's rule.
     - serious
     - The specification and the interface document describe release 1.5
       and say what release 1.4 did differently.
     - The bench's new cases, written from those sections

Release 1.6
-----------

Release 1.6 repairs the region selects in the RTL (specification, Regions
and Broadcast capture and the clock gate) and lays out both levels again.
The change from 3a08a06 (release 1.5's RTL) in ``rtl/`` was read by one
reviewer against the specification and the interface (Where requests meet),
and worked through the RTL cycle by cycle in the simulator: selects from 4 to
12 cycles before a row start, selects in the row start's own cycle, ring
writes granted from 45 cycles before to 14 after a select and from 64 before
to 10 after a row start, and the core reset in each cycle from a select to
the lanes. V1 was mended in the RTL before the layout that was signed off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Select A 40 cycles before row start ``p``, B at ``p - 9`` (its load
       meets the row start that takes A) and C at ``p - 2``, ``p - 1`` or
       ``p``. The re-send of B starts after C and cancels C's sequence, so
       the row at the next start ``q`` runs on B, while C is the later
       select and came over 16 cycles before ``q``.
     - serious
     - The re-send is dropped while any newer select is in flight (start,
       read, recipe, clamp or load stage, or a region load in the broadcast
       stations). Loads reach the lanes in the order of their selects.
     - ``regions``: a select two, one and no cycles before the row start
       beside the one sent again (fails on the RTL before the fix)
   * - V2
     - A at ``p - 40``, C at ``p - 4``. The lanes already hold A, so A runs
       the row at ``p`` and C from ``q``. The specification said only that a
       later select replaces an earlier one.
     - note
     - The design is kept. Regions and Where requests meet say that a load
       the lanes already hold is taken at a row start that comes before the
       later select's load reaches them.
     - The documents; the bench's selects keep the 16-cycle lead
   * - V3
     - B's saved pitch is written over the ring between B's first pitch read
       (``p - 7``) and ``p + 2``. The select sent again reads it again, so the
       written value is loaded at ``q``, while the interface said a select
       that has read its pitch is not changed.
     - note
     - The design is kept, and the documents say that a select sent again
       reads its recipe and saved pitch again.
     - The documents
   * - V4
     - Region 0's saved pitch is written over the ring before a core reset
       and not after. The first select after the reset writes the reset
       pitch (or the pitch tracked since) over it, since the active values
       came from no read.
     - note
     - The design is kept, and Reset state says so. The memories must be
       written after reset in any case.
     - The documents

Cases that held: the lanes' rule that no update of the held generation can
reach them in the cycle of a commit (updates carry the active generation, and
the first after a switch reaches the lanes five cycles later at the
earliest), B from ``p - 12`` to ``p - 7`` with and without a later select,
region loads delayed a cycle by the epoch hold, loads cancelled in
``trk_coef`` and the one sent load in flight, a port select in the same cycle
as a ring write to the active saved pitch (60 trials, the entry always ends
at the ring's value), ring writes to a selected region between its read and
the lanes (60 trials), a ring reselect meeting a row start, a select in the
row start's own cycle, and the core reset in each of the 16 cycles from a
select to the lanes. Not settled by simulation: a ring write while a region
load waits in the epoch hold (by argument only), and ``PERR_USE``, which
does not touch the select path beyond ``waiting``.
