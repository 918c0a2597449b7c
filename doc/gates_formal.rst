Clock gate proofs
=================

Release 1.3 puts a ``c2c_icg`` in front of the macro in both SRAM wrappers
(``c2c_sram_256x64`` and ``c2c_sram_128x64``), enabled by ``ce`` with
``test_en`` on the test pin. The line buffer gives each ring slot a gate of
its own, enabled by that slot's ``load``, and its write data register one
enabled by ``wr_valid`` (``u_wdata_icg``). Each of these registers keeps its
load condition in its register process. ``lane_coef`` gates its shadow,
active and held value sets (``u_shadow_icg``, ``u_active_icg`` and
``u_held_icg``), each enabled by its set's own load condition, which for the
shadow and active sets includes the reset. These proofs show that the gates leave the function
as it was in release 1.2 (commit 790ab6d), whose wrappers took ``clk``
straight to the macro.

The gate cell is modelled as the ASAP7 cell behaves: a latch on ``ENA | SE``
that is transparent while ``CLK`` is low, and ``GCLK = CLK & latch``. The
proofs use their own model of the cell for ``ICGx2_ASAP7_75t_R`` and
``ICGx3_ASAP7_75t_R``, since ``c2c_icg`` picks one of the two by its
``DRIVE`` parameter. Every proof runs with ``multiclock on``, so ``clk`` is a
free signal sampled on the solver's global clock, the latch is a real latch
and the gated clock is derived from it step by step.

Proofs
------

We compare each gated unit from rtl/ with its release 1.2 form, taken from
git by the make rule and renamed (``_ungated`` suffix). Both sides get the
same inputs. From release 1.6 ``lane_coef`` ignores a load of the held
generation in the cycle of a commit (specification, Broadcast capture and the
clock gate), and the make rule gives release 1.2's form the same rule by one
edit of its ``update`` term, checked after the edit, so that the proof still
compares the gates alone.

.. list-table::
   :header-rows: 1
   :widths: 16 54 14

   * - Proof
     - Claim
     - Engine
   * - ``sram`` 256x64 and 128x64
     - The gated wrapper and the ungated one hold the same word at every
       address, give the same ``rdata`` in every step, and the gated macro
       sees exactly one rising edge for each ``clk`` edge at which ``ce`` or
       ``test_en`` is high and none at other edges.
     - smtbmc z3, k-induction
   * - ``slot`` guarded
     - A bank clocked by ``c2c_icg`` (``en = load``) with ``if (load)``
       inside equals a bank on the free clock with ``if (load)``, for any
       ``test_en``.
     - smtbmc z3, k-induction
   * - ``slot`` bare
     - The same gated bank without ``if (load)`` equals the plain bank while
       ``test_en`` is low.
     - smtbmc z3, k-induction
   * - ``linebuf``
     - ``lane_linebuf`` from rtl/ and release 1.2's ``lane_linebuf``, each on
       its own wrappers, give equal ``near_pair``, ``near_hit``,
       ``far_taps`` and ``far_hit``, and every register of one equals its
       twin in the other (ring data, tags and valid bits, bank requests,
       addresses, write data and read data), for any ``scan_en``.
     - smtbmc z3, k-induction
   * - ``coef``
     - ``lane_coef`` from rtl/ and release 1.2's ``lane_coef`` give equal
       outputs in every step from the first edge with ``rst_n`` low, for any
       inputs. Every register equals its twin, the held set while
       ``held_valid`` is set. Each gated clock rises exactly at the ``clk``
       edges at which its set's load condition or ``scan_en`` is high.
     - smtbmc z3, k-induction

The ``sram`` proof uses the full depth of both macros with one symbolic
address. The tracked address is a free constant. The words at that address
must stay equal, and ``rdata`` is compared whenever the last accepted read
was at that address (or no read has happened yet). Because the address is
free, the proof holds for every address and so for every read. The edge count
is kept modulo 4 and compared in every step, so a gate left open is caught at
its first extra edge. Such a gate keeps the function of release 1.2 and
passes every bench run, so this assertion is the only check of it here.

The ``coef`` proof starts the two units from unrelated states and assumes
nothing about the inputs, which may change in any step. Induction closes at
depth 1, and the base case runs 12 steps so that the mutants below find their
counterexamples. The held set has no reset in either release and is read only
while ``held_valid`` is set, so it is compared only then. abc pdr proves the
same in 16 s against 2 s.

The bare slot bank is not equal to the plain one in shift mode. With
``test_en`` high the gate is open on every edge, and without ``if (load)``
the bank takes its data input each time. The ``if (load)`` in
``lane_linebuf`` must therefore stay.

Each proof has cover statements, and a proof passes only when all of them
are reached:

* ``sram``: a write of the tracked word, at least two edges with the gate
  shut, then a read returning that word on both sides (step 7), and a read of
  the written word with ``test_en`` high (step 3).
* ``slot``: a load after two shut edges (step 5), and an edge with
  ``test_en`` high and no load, at which the guarded bank holds (step 1).
* ``linebuf``: after a reset, near ring 1 slot 2 and far slot 5 each load
  through a gate that was shut at the edge before, and the selection then
  hits them (both at step 7).
* ``coef``: after a reset, with ``scan_en`` low, the shadow set loads by an
  update (step 5) and by a commit (step 7), the held set by a region load
  (step 5), and the active set by a commit and at an epoch end (step 7). Each
  load goes through a gate that was shut at the edge before.

Assumptions
-----------

* Except in ``coef``, whose inputs are free in every step, every input of a
  unit under proof is a register on ``clk`` in the harness,
  so it changes only at a rising edge. This is the rule for the lane's ports
  (Susak-C2C interface, section Lane ports: all are in the ``clk`` domain).
  The lane's bank enables are registers. The top's ``mem_ce`` is
  combinational from core registers, so it also changes only after a rising
  edge, and its settling before the next edge is a timing check.
* ``test_en`` is free, but synchronous like the other inputs. In shift it is
  ``scan_en``, which holds the gates open (Susak-C2C specification, section
  Clocks, scan and power).
* ``clk`` is low in the first step and free afterwards, so any clock pattern
  with any length of high and low phases is covered.
* Except in ``coef``, whose units start from unrelated states, both sides
  start from the same state: the same word at the tracked
  address and the same read data for the wrappers, and every register equal
  for the slot banks and the line buffer.
* In the ``linebuf`` proof the macro model is replaced by a read-data
  abstraction. On each enabled edge a macro loads a free word into
  ``rd_out``, and the two twins of a bank get the same free word in every
  step. This is sound because the wrapper inputs of the twins (``ce``,
  ``we``, addresses and write data) are part of the proved register
  equality, and the ``sram`` proof shows that two wrappers with equal inputs
  read equal words. Writes and memory contents are not tracked in this
  proof.

The line buffer was first tried on the real macro models, with all 2,048
words of the eight banks assumed equal at the start and asserted equal
afterwards. z3 was still in step 1 of the base case after about 80 s and
Yices in step 0 after 60 s, and both runs were stopped. With the abstraction
the proof takes 71 to 118 s.

Not covered
-----------

* Timing of the gates: the enable's setup to the latch, the latch's hold
  against ``CLK``, the insertion delay and skew added by the gates and the
  SRAM-input hold at FF. These belong to the timing runs.
* Glitches, pulse widths and the analogue behaviour of the real cell. The
  proof model is a zero-delay latch and an AND gate, and its match with the
  cell's Liberty function is not checked here.
* Power. The edge count shows that the macros get no edge without an access
  or ``test_en``, but no power figure comes from these proofs.
* The top's SRAMs in ``trk_memport`` and the source of their ``mem_ce``. The
  wrapper proof covers the wrapper for any synchronous ``ce``, not whether
  ``mem_ce`` is the right enable.
* Register gates in the ``trk_*`` units and the lane's datapath gate
  (``lane_clkctl``). Only the ``slot`` pattern proof applies to
  them, and only where they keep the same form.
* Reset values and X propagation. Apart from ``coef``, both sides start equal, and the proofs say
  nothing about a start from unknown values.

Mutants
-------

Each mutant is a sed script applied to a copy in the build folder, never to
rtl/. The rule fails when the script leaves a file unchanged, and a mutant
counts as killed only when its proof ends in FAIL, not on an error or a
time-out.

===================== ================================================ ============= ===========================
Mutant                Change                                           Proof         Result
===================== ================================================ ============= ===========================
sram256_en_low        gate ``en`` tied to 0                            sram 256x64   killed (read data, edges)
sram256_en_late       gate ``en`` from ``ce`` delayed by one cycle     sram 256x64   killed (edges)
sram256_en_high       gate ``en`` tied to 1                            sram 256x64   killed (edges)
sram128_en_late       gate ``en`` from ``ce`` delayed by one cycle     sram 128x64   killed (edges)
sram256_no_latch      cell latch always transparent                    sram 256x64   killed (edges)
slot_en_low           ``ENA`` of every ``c2c_icg`` tied to 0           slot guarded  killed
slot_bare_in_shift    ``test_en`` low assumption removed               slot bare     killed
linebuf_far_en_low    far slot gates' ``en`` tied to 0                 linebuf       killed (outputs, registers)
linebuf_wdata_en_low  write data gate's ``en`` tied to 0               linebuf       killed (registers)
linebuf_bank_en_late  bank gates' ``en`` from ``ce`` delayed           linebuf       killed (registers)
coef_held_en_low      held gate ``en`` tied to 0, edge counts removed  coef          killed (outputs)
coef_shadow_no_commit ``commit`` dropped from the shadow load,         coef          killed (outputs, registers)
                      edge counts removed
coef_active_no_reset  ``!rst_n`` dropped from the active load,         coef          killed (outputs)
                      edge counts removed
coef_active_en_late   active gate ``en`` delayed one cycle, edge       coef          killed (outputs)
                      counts removed
coef_held_en_open     held gate ``en`` tied to 1                       coef          killed (held edge count)
coef_held_bare        ``if (region)`` removed from the held process    coef          killed (outputs, ``scan_en``
                                                                                     high)
coef_held_no_cover    held gate ``en`` tied to 0                       coef cover    killed (cover unreached)
===================== ================================================ ============= ===========================

Running
-------

``make gates-formal`` runs every proof and cover, and fails when a task fails,
a cover is unreached or a call runs past ``GATES_TIMEOUT`` (600 s for each
proof file). ``make gates-formal-mutants`` fails when any mutant survives.
The ``coef`` mutants of a shut or late gate also take the edge counts out of
the harness, since the edge count would otherwise kill them at the first edge
and the comparison of outputs and registers would never be shown to work on
its own. ``coef_active_en_late`` is killed at the reset edge, which its
delayed enable misses, so no run here shows a late opening in mid-traffic
caught on its own.
Both work in ``$(BUILD)/formal/gates`` and run up to ``GATES_JOBS`` (4) tasks
side by side.

Results of ``make gates-formal`` and ``make -j 2 gates-formal-mutants`` with
``GATES_JOBS=4``, on rtl/ as of commit 7fa3d49 (the gated wrappers,
``c2c_icg`` with ``DRIVE`` 3 by default, and the gated line buffer). The
machine was shared with other runs, and an earlier run of the same proofs
took 118 s for the line buffer proof.

=================== ======== ===========
Task                Result   Wall time
=================== ======== ===========
sram prove_256      PASS     2 s
sram prove_128      PASS     3 s
sram covers         PASS     under 1 s
slot prove_guarded  PASS     under 1 s
slot prove_bare     PASS     under 1 s
slot cover          PASS     under 1 s
linebuf prove       PASS     71 s
linebuf cover       PASS     6 s
gates-formal        PASS     76 s
mutants (10)        killed   7 s
=================== ======== ===========

The ``coef`` proof was added at release 1.3.1 on the same rtl/. One run of
``make gates-formal`` and one of ``make gates-formal-mutants`` with
``GATES_JOBS=4``, on a machine shared with other runs:

=================== ======== ===========
Task                Result   Wall time
=================== ======== ===========
linebuf prove       PASS     58 s
coef prove          PASS     2 s
coef cover          PASS     1 s
gates-formal        PASS     64 s
mutants (17)        killed   21 s
=================== ======== ===========
