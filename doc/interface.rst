Susak-C2C interface
===================

This document gives what is seen at the ports and registers of
``susak_c2c`` and ``c2c_lane``, fully enough to verify from. The function
behind it is in the specification. All cycle counts are core cycles between
the cycles in which two events are presented at the top's ports.

Top ports
---------

=========================  =====  =========  ============================================
Port                       Dir    Width      Meaning
=========================  =====  =========  ============================================
``clk``                    in     1          core clock, 1.0 GHz
``rst_n``                  in     1          core reset, asynchronous, active low
``ring_clk``               in     1          ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``             in     1          ring reset, asynchronous, active low
``pixK_valid``             in     1          beat of lane K (K = 0 to 3)
``pixK_sol``               in     1          first beat of a row
``pixK_eol``               in     1          last beat of a row
``pixK_data``              in     24         two pixels, pixel ``2b`` in [11:0]
``pix_rgn_valid``          in     1          region select
``pix_rgn_id``             in     8          region to select
``resK_valid``             out    1          result beat of lane K
``resK_sol``               out    1          pair 0 of a row
``resK_eol``               out    1          last pair of a row
``resK_perr``              out    1          parity error in the beat
``resK_prev_ok``           out    2          previous-cell reference valid, bit i for pixel i
``resK_next_ok``           out    2          next-cell reference valid
``resK_data``              out    72         ``{next1, next0, prev1, prev0, pix1, pix0}``
``res_trk_valid``          out    1          active values change, or an epoch starts
``res_trk_region``         out    8          active region
``res_trk_pitch``          out    28         active 12.16 pitch
``ring_in_valid``          in     1          ring word
``ring_in_data``           in     16
``ring_out_valid``         out    1          ring word
``ring_out_data``          out    16
``scan_en``                in     1          scan shift enable, 0 in ``func``
``scan_in``                in     19         chains 0 to 15 in the lanes, 16 to 18 at the top
``scan_out``               out    19
=========================  =====  =========  ============================================

The pixel and result interfaces have no back-pressure. A source must keep
these rules:

* The four lanes start their rows in the same cycle (``pixK_sol`` together).
* A row is at least 16 beats long.
* The next row's first pair is not issued before the old row's drain has
  ended. For rows of at least ``B`` beats this means at least
  ``B_old - B_new`` idle cycles between a ``pix_eol`` beat and the next
  ``pix_sol`` beat, where ``B = ceil((D + 5) / 2)`` for the row delays ``D``
  of the two rows. Rows of equal delay can be back to back.
* ``pix_rgn_valid`` comes at least 16 cycles before the ``pix_sol`` at which
  the new region should take effect.

Result timing
~~~~~~~~~~~~~

Pair ``j`` of a row with delay ``D`` is triggered by beat ``j + B`` of that
row and presented on ``resK_*`` 8 cycles after that beat. After the
``pix_eol`` beat, presented in cycle ``t``, the pairs not yet triggered are
presented in cycles ``t + 9``, ``t + 10`` and so on, one per cycle. ``resK_valid``
is low in every other cycle, and the other result outputs are then 0.

The active values of a triggered pair are those of its triggering beat. Those
of a drained pair are those of its row's ``pix_eol`` beat. The active values
of each beat are told by ``res_trk_*``: a pulse presented in cycle ``t``
gives the values of every beat presented from cycle ``t - 2`` on, until the
next pulse. Pulses come every 64 cycles, and also 2 cycles after each row start
at which a region load took effect.

A bench computes the expected references from the active pitch ``P`` (the
integer part of ``res_trk_pitch``), the round bit and coefficient row ``k =
res_trk_pitch[15:9]`` of the table it wrote, with the formulas of the
specification. A reference is valid, and then exact, when its flag is high.

Lane ports
----------

The lane's ports are listed where they differ from the top's. All are in the
``clk`` domain.

======================  =====  ==============  ==================================================
Port                    Dir    Width           Meaning
======================  =====  ==============  ==================================================
``rst_n``               in     1               synchronous reset from the top's reset tree
``scan_in``             in     4               chains ``4K`` to ``4K + 3`` of the top
``bc_load``             in     1               shadow load
``bc_epoch``            in     1               epoch boundary
``bc_gen``              in     2               generation of the load
``bc_pitch``            in     12              integer pitch ``P``
``bc_round``            in     1               fraction at least one half
``bc_coef``             in     ``8*TAPS``      coefficient row, tap ``i`` in [8i+7:8i]
``bc_par_flip``         in     1               store pixel ``4w``'s parity inverted (test)
``sum_valid``           out    1               epoch dump
``sum_gen``             out    2               generation of the dumped sums
``sum_lo``              out    32              sum at lag ``C - 1``
``sum_mid``             out    32              sum at lag ``C``
``sum_hi``              out    32              sum at lag ``C + 1``
``sum_count``           out    8               products per lag in the epoch, at most 128
``sum_perr``            out    1               a result beat of the epoch had ``res_perr``
======================  =====  ==============  ==================================================

``bc_epoch`` presented in cycle ``t`` makes the shadow values active for beats
presented from cycle ``t + 1`` on. ``bc_load`` and ``bc_epoch`` never come in
the same cycle. A held region load is used by the ``pix_sol`` beat if the load
was presented at least one cycle before it. A load presented in the cycle of
that ``pix_sol`` beat is judged against the held generation, and one that
carries the held generation is ignored.

Register ring
-------------

Frames
~~~~~~

A frame is a run of 16-bit words with ``ring_in_valid`` high in every cycle
of it. Frames are separated by at least one idle cycle. The station forwards
every word two ``ring_clk`` cycles after it arrived, except in a request
addressed to this station, which it takes (or drops if its length is wrong),
and in a frame of reserved kind, which it drops.

Header word:

=======  =================================================================
Bits     Field
=======  =================================================================
[15:12]  hop count. A request with hop count 0 is for this station. Any other
         request is forwarded with its hop count less one. The station sends
         its own responses with hop count 0.
[11:10]  kind: 0 read request, 1 write request, 2 response, 3 reserved
[9:8]    status, in a response: 0 done, 1 address error, 2 reset error,
         3 a frame was dropped since the last response. A response's own
         error (1 or 2) comes before a pending drop report, which status 3
         then gives on the next response.
[7:0]    0
=======  =================================================================

========================  ==========================================================
Frame                     Words after the header
========================  ==========================================================
read request              address
write request             address, data[15:0], data[31:16], data[47:32], data[63:48]
response to a read        data[15:0], data[31:16], data[47:32], data[63:48]
response to a write       none
========================  ==========================================================

Responses are forwarded unchanged. A frame of reserved kind, whatever its hop
count, or a request with hop count 0 whose length is wrong, is dropped and
reported by status 3 on the next response. The ring master keeps one request
outstanding on the whole ring and waits for its response. A request that
reaches the station while it still works on one is dropped and reported the
same way.

The response leaves the station when the core access has finished. A read
response holds the value read. A write response comes after the write.

Response time
~~~~~~~~~~~~~

A request closes in ring cycle ``a``, the idle cycle after its last word. The
station passes it to the core half at the ``ring_clk`` edge that ends cycle
``a + 1``. Counting the rising edges of ``clk`` after that edge, the core half
takes the request at edge 3 and toggles its acknowledge at edge 5 for a
write, a register read or an address error, and at edge 7 for a read of the
recipe, pitch or coefficient table. The read spends one cycle on the grant, one in the SRAM
and one in the port's read register, and its data are complete one cycle
before the acknowledge. The response header is presented in the ring cycle
that begins at the fourth ``ring_clk`` edge after the acknowledge's edge.

A response never comes earlier than this. It comes later only when the
tracker holds the memory in the grant cycle, or when the station's output is
still busy with a frame that it forwards. Where an edge of one clock falls at
the same time as an edge of the other, either count may be taken, and the
bound uses the earlier one. As in the read window below, the edges are those
at the registers, so in silicon the bound counted from the ports can be one
``clk`` edge early by the difference of the two clocks' insertion delays. A
bench without clock delays sees the rule exactly as stated.

The rule holds at any ratio of the two clocks. With ``clk`` at 1.0 GHz all
seven core cycles end before the next ring edge, so every response header
comes in ring cycle ``a + 6`` at the earliest, read or not. When ``clk`` runs
slower than about 1.43 ns a read's acknowledge can cross a ring edge that a
write's does not, and its response then comes one ring cycle later.

Address map
~~~~~~~~~~~

===================  ======  ================================================================
Address              Access  Content
===================  ======  ================================================================
0x0000 to 0x00FF     R/W     recipe of region r (64 bits)
0x0100 to 0x01FF     R/W     saved pitch of region r, [27:0], upper bits read 0 once written
0x0200 to 0x027F     R/W     coefficient row k (64 bits, tap i in [8i+7:8i])
0x0300               R/W     ``CTRL``
0x0301               R/W     ``STATUS``, a write clears the sticky bits
0x0302               R       ``TRACK``
0x0303               R       ``TSTAT``, tracker statistics (from ECO 1)
other                        address error
===================  ======  ================================================================

Recipe words and coefficient rows are stored and read back whole, bits
[63:42] and [63:48] included. A saved pitch reads the memory's undefined word
until it is first written, by the ring or by a select's write-back.

Recipe word:

=======  ==========================================================
Bits     Field
=======  ==========================================================
[11:0]   lowest pitch in pixels, taken as at least 16
[23:12]  highest pitch in pixels, taken as at most 2048
[26:24]  gain shift ``g``
[31:27]  curvature shift ``c``
[41:32]  count threshold
[63:42]  stored, not used by the tracker
=======  ==========================================================

Control and status:

========  =======  ==============================================================
Register  Bits     Field
========  =======  ==============================================================
CTRL      [0]      ``TRACK_EN``: Newton steps allowed, reset 0
CTRL      [1]      ``PAR_FLIP``: every lane stores pixel ``4w``'s parity inverted, reset 0.
                   It applies to the beats presented from the third core cycle after
                   the write's access (placed as in Tracker statistics, Read window).
CTRL      [2]      ``PERR_USE``: dumps with a lane's parity error are accepted as others, reset 0
STATUS    [7:0]    active region
STATUS    [8]      a region select is waiting for its row start
STATUS    [9]      sticky: a lane reported a parity error
STATUS    [10]     sticky: a dump with an old generation was discarded
TRACK     [27:0]   tracked 12.16 pitch
TRACK     [29:28]  generation
TSTAT     [15:0]   ``UPDATES``: Newton updates broadcast to the lanes, modulo 2^16
TSTAT     [31:16]  ``ACCEPTS``: epoch dumps accepted for a Newton step, modulo 2^16
========  =======  ==============================================================

Unused register bits read 0. Writes to read-only fields are ignored. A write to
``TRACK`` or ``TSTAT`` changes nothing and is answered with status done.

Tracker statistics
~~~~~~~~~~~~~~~~~~

``TSTAT`` tells the host, region by region, whether the tracker follows the
pitch or only holds it. Both counts are 0 from the cycle after the core reset
reaches them (core cycle 4 after ``rst_n`` falls, 5 if late) until the first
event after the reset ends, count up by one for each event below, and never saturate
or clear: they wrap from 65,535 to 0. The host reads ``TSTAT`` twice and takes
the differences modulo 2^16. ``ACCEPTS`` minus ``UPDATES`` over that interval
is the number of accepted dumps that gave no step or whose step a select
cancelled, give or take one step that is in flight at either read (see
below).

Cycles are named from the epoch boundary ``E`` (the first cycle whose beats
use the new values, two cycles before the ``res_trk_valid`` pulse of the
epoch). The lanes present the dump of the epoch that ended at ``E`` on
``sum_valid`` in cycle ``E + 5``. A count "shown from" cycle ``x`` is one
higher in every cycle from ``x`` on than in cycle ``x - 1``.

=========================  ===========================  =================================================================
Count                      Event cycle, shown from      Event
=========================  ===========================  =================================================================
``ACCEPTS``                ``E + 7``, ``E + 9``         The dump of ``E`` is accepted for a Newton step: in cycle
                                                        ``E + 7``, when it leaves the second receive station, the
                                                        dumped generation and the generation of the pitch measured in
                                                        the epoch both equal the active generation, ``TRACK_EN`` is 1,
                                                        no region select presented in ``E + 6`` or earlier still
                                                        waits (below), and either ``PERR_USE`` is 1 or no lane's
                                                        second receive station holds ``sum_perr`` for the dump.
``UPDATES``                ``E + 20``, ``E + 21``       The broadcast stations present a Newton update (not a region
                                                        load) to the lanes: ``bc_load`` of an update, in cycle
                                                        ``E + 20`` for the dump of ``E``, 15 cycles after ``sum_valid``.
=========================  ===========================  =================================================================

Each epoch gives at most one dump and each accepted dump at most one update,
so each count rises by at most one per 64 cycles. A region load never counts.

=================================================  ==================  ==================
Case, for the dump of ``E``                        ``ACCEPTS``         ``UPDATES``
=================================================  ==================  ==================
``TRACK_EN`` 1 in ``E + 7``, nothing else          counts              counts if a step is taken
count below the threshold, ``D <= 0``, curvature   counts              no
floor not met (no step in Sums and Newton step)
step clamped to the recipe's range                 counts              counts
``TRACK_EN`` 0 in ``E + 7``                        no                  no
``TRACK_EN`` written 0 after ``E + 7``             counts              counts if a step is taken: a step
                                                                       accepted goes on
generation differs (``STATUS[10]`` set)            no                  no
parity error in one lane or more, ``PERR_USE`` 0   no                  no
in ``E + 7`` (``STATUS[9]`` set)
parity error in one lane or more, ``PERR_USE`` 1   counts              counts if a step is taken
in ``E + 7`` (``STATUS[9]`` set)
select presented in ``E + 7`` (the dump's cycle)   counts              no: cancelled
select presented in ``E + 8`` to ``E + 17``        counts              no: cancelled
select presented in ``E + 18`` or later            counts              counts: already broadcast
select presented by ``E + 6`` whose row start      no: waiting         no
(``pix_sol``) comes in ``E + 6`` or later
core reset at any point                            cleared             cleared
=================================================  ==================  ==================

A ring write to the active region's saved pitch acts as a select presented
in the cycle in which the bridge's write to the pitch memory is granted. A ``CTRL``
write takes effect in the cycle after its core access, so ``TRACK_EN`` is 1 in
``E + 7`` when the write that set it had its access in ``E + 6`` or earlier.
The same holds for ``PERR_USE``: a write whose access is in ``E + 7`` or later
does not change the rule for the dump of ``E``.
A write's access is placed as a read's (Read window below), counted from its
last data word.
A select waits from the cycle after it is presented up to and including the
cycle after the row start that takes its load (``STATUS[8]``). A select whose row start comes
before ``E + 6`` leaves the dump to the generation rule: the dump of ``E``
is accepted only if that row start came by ``E - 1``.

Read window. A read request's last word (the address) is presented on
``ring_in`` in ring cycle ``r``, and the station starts the request at the
ring edge that ends ring cycle ``r + 2``, where its request toggle changes.
Let ``k`` be the first ``clk`` edge at the bridge's synchronizer after that
change. The synchronizer takes the request at edge ``k`` or, late, at
``k + 1``. The core access (``ACCESS``) is then the cycle between edges
``k + 2`` and ``k + 3`` (``k + 3`` and ``k + 4`` if late), and the read returns
``TSTAT`` as it is in that cycle. A read therefore returns the counts of one
of two consecutive cycles, ``k + 2`` and ``k + 3`` counted as the cycles that
those edges begin: exact where no count is shown from cycle ``k + 3``, and
either the count before or after that increment where one is.

The edges are those at the registers. The clock reaches the request toggle
and the synchronizer with different insertion delays (about 0.1 ns and
0.4 ns in the released layout), so counted from the ports ``k`` can be the
``clk`` edge before the first one after the ring edge. From the ports a read
is therefore placed within one of two consecutive cycles that begin within
about three core cycles after the ring edge. A bench without clock delays
sees the rule exactly as stated for the registers. The rule inside the core,
that the response holds the counts of the access cycle and that the access
comes two edges after the synchronizer takes the request, is proved formally
(design review, finding E5).

How often to read. A difference is unambiguous while at most 65,535 epochs
pass between two reads, since each count rises at most once an epoch:
4.19 ms at 1.0 GHz and 3.81 ms at 1.1 GHz. A host that reads at least every
4 ms at 1.0 GHz, or every 3.6 ms at 1.1 GHz, keeps a margin of about 3,000
epochs over the time a ring read takes.

Where requests meet
-------------------

=====================================================  ==================================================
Case                                                   Outcome
=====================================================  ==================================================
ring and tracker on the recipe memory                  tracker first, ring access in the next free cycle
ring and tracker on the pitch memory                   tracker first, the same
ring and tracker on the coefficient memory             tracker first. An update in the same cycle reads the old row, and the ring write is done in the next free cycle
ring write to row ``k`` while an update reads it       as above: the update uses the old row, the next read of the row the new one
ring write to the active region's saved pitch          stored, and loaded into the tracker and lanes at the next row start as a select of the active region without write back. No select before that row start writes back over it
ring write to a selected region not yet active         stored. A select that has already read the pitch is not changed, and once the region is active the tracker does not write its pitch back over the written value. A select sent again (two rows below) reads the pitch again
ring write to the active pitch while a select waits    stored only. The waiting select is not changed, and no later select writes back over the written value
region select while another waits for its row start    the later select replaces the earlier one. A load that the lanes already hold is taken at a row start that comes before the later select's load reaches them (Regions)
region select with the ``pix_sol`` taking a held load  the region and pitch written back are the ones loaded at that row start
region load with the ``pix_sol`` taking a held one     a load that reaches the lanes in that cycle is ignored, so the row that starts there runs on the held region's values. The tracker sends its select again, unless a newer select is on its way, and it takes effect at the following row start
region select during a Newton step                     the step in flight is cancelled, and no step is taken until the row start
dump with an older generation                          discarded, ``STATUS[10]`` set
ring read of ``TSTAT``                                  the counts of the access cycle, one of two consecutive cycles (Tracker statistics)
ring request while ``rst_n`` is low                    reset error response
``rst_n`` while a ring request is open                 reset error response, or the request's result if its access was already done
``ring_rst_n`` while a ring request is open            no response, the core abandons the request. A write whose core access was done before the ring reset reached the core half stays done, so a write cut by the reset may or may not have been made
frame during ``ring_rst_n``, or cut by its end          dropped whole, never half taken, and so is a frame that starts in the ring cycle in which ``ring_rst_n`` rises or the next. One that starts two or three ring cycles after it may be dropped (Resets in the specification)
parity error                                           ``resK_perr`` on the beat, ``sum_perr`` on the epoch's dump, ``STATUS[9]``. While ``PERR_USE`` is 0 the dump is not accepted for a Newton step (release 1.4 accepted it)
=====================================================  ==================================================

Reset entry
-----------

The specification's Resets section gives each reset's minimum length and the
cycles from which the ports take traffic again. The outputs at entry are
given here. Cycles are counted as there: cycle 0 is the cycle of the named
clock in which the port falls, and a synchronizer may take the fall one cycle
late.

=========================  ==========================================  ==========================================
Outputs                    ``rst_n`` falls                             ``ring_rst_n`` falls
=========================  ==========================================  ==========================================
``resK_*``, ``res_trk_*``  as in operation up to core cycle 3 (4 if     not affected
                           late), reset values from core cycle 4 (5
                           if late)
``ring_out_valid``         not affected                                as in operation up to ring cycle 3 (4 if
                                                                       late), low from ring cycle 4 (5 if late)
                                                                       until the station leaves reset
``ring_out_data``          not affected                                not reset, and without meaning while
                                                                       ``ring_out_valid`` is low
=========================  ==========================================  ==========================================

The reset values are 0 on every result output and on ``res_trk_valid`` and
``res_trk_region``, and 64.0 on ``res_trk_pitch``. A frame that is leaving
the station when ``ring_out_valid`` falls is cut there, so a response already
on its way may still appear whole or with fewer words than its kind. The
core figure is the specification's row for the core outputs at entry, and
the ring figure follows from the same count.

Derivation. Between each reset port and its outputs stand only the three
registers of one ``rst_sync`` (two synchronizer flops and the fan-out
register):

* The result port registers in each lane's ``lane_output`` are cleared by
  ``u_rst_sync_core.rst_out_n[K]``, which is the lane's ``rst_n`` pin, and
  drive ``resK_*`` directly.
* The status registers in ``u_trk_region`` are cleared by
  ``u_rst_sync_core.rst_out_n[6]`` and drive ``res_trk_*`` directly.
* The station's ``out_valid`` register is cleared by
  ``u_rst_sync_ring.rst_out_n[0]`` and drives ``ring_out_valid``. Its
  ``out_data`` register has no reset.

All of these registers use a synchronous reset on the clock of their
``rst_sync``. If the first synchronizer flop takes the fall at edge ``k``, the
fan-out register is low after edge ``k + 2``, and the output registers are
cleared at edge ``k + 3``. The first edge after the fall is edge 1, so
``k`` is 1, or 2 if late. The outputs therefore show operation in cycles 0 to 3
(0 to 4 if late) and reset values from cycle 4 (5 if late).

The testbench agrees. It samples the outputs at every rising edge of their
clock, and counts from the first edge at which it sees the reset port low,
which ends cycle 0. It leaves the core outputs unjudged for five core cycles
and ``ring_out`` for five ring cycles, so it judges them from cycle 5 on, the
first cycle in which reset values are certain with a late synchronizer. From
then on it requires every result output to be 0, ``res_trk_valid`` and
``ring_out_valid`` low while the reset lasts, and no unknown value on any of
them.
