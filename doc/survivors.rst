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
