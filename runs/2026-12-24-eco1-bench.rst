ECO 1 bench
===========

The ECO's bench is the release 1.1 bench with ``eco/tb.patch``, and its
expectations come from the reference model with ``eco/model.patch``. Both are
applied to copies in ``build/eco1/src`` (``make eco-src``, ``make
eco-vectors``). The bench was written from the interface document's Tracker
statistics section, without the RTL patch.

Release 1.1 bench on the patched RTL
------------------------------------

Run through the ECO level's configuration with the frozen bench
(``signoff run signoff/susak_c2c_eco1.toml --only design,bench``, with the
bench pointed at ``tb/``): 13 of 14 items passed. Nine runs and the clock,
reset and design items passed. ``+test=ring`` failed with exactly the two
expected lines, the write and the read of the address-error probe at 0x0303,
which is now ``TSTAT``::

   ERROR core cycle 6154 ring cycle 614: write to 00000303 answered with status 0, expected the address error
   ERROR core cycle 6305 ring cycle 629: read of 00000303 answered with status 0, expected the address error
   BENCH FAIL 2 errors

Patched bench
-------------

* Every tracking run (``workload``, ``pitch_ends``, ``track``, ``flat``,
  ``slew``, ``gaps``, ``regions``) reads ``TSTAT`` in the background every
  150 to 900 cycles and judges each read against the two-cycle window: exact
  where no rise falls in it, and between the counts before and after where
  one does. The bench decides for each epoch boundary, from the cases table,
  whether the dump counts, and compares every decision with the model's list
  of rises (``exp_tstat.hex``).
* ``track`` toggles ``TRACK_EN`` and writes 0 and all ones to ``TSTAT``,
  which must answer done and change nothing. ``ring`` moves the address-error
  probe to 0x0304. ``resets`` reads both counts above 0 before the core reset
  in mid-traffic and before both resets together, and 0 after each.
* ``tstat_wrap`` carries one 16-beat row at pitch 16 every epoch in a region
  whose range is 16 to 16, so every dump is accepted and every step is
  clamped back to 16. Over 65,800 epochs (4.21 million cycles) both counts
  pass 32,768 and wrap at 65,536, with 685 reads, 660 of them exact. It is
  the run that reaches the counts' upper bits.

Sign-off's bench at 1.0 GHz passed 15 of 15 items. Wall time of each run in
sign-off's simulator, in seconds:

========  ==========  =====  ====  =====  ====  =======  ====  ======  ======  ==========
workload  pitch_ends  track  flat  slew   gaps  regions  ring  resets  xcheck  tstat_wrap
========  ==========  =====  ====  =====  ====  =======  ====  ======  ======  ==========
0.47      0.45        0.95   0.71  0.66   0.33  0.62     0.29  1.51    0.02    24.6
========  ==========  =====  ====  =====  ====  =======  ====  ======  ======  ==========

The runs took 30.6 s against about 5 s for release 1.1's bench, nearly all
of it in ``tstat_wrap``. The bench's compilation takes about 10 minutes, as
the frozen bench's does.

Checks seen to fail
-------------------

* The patched bench on the release 1.1 RTL: no run passes ("TSTAT read
  answered with status 1"), while the probe at 0x0304 passes.
* A copy of the patched design whose ``TSTAT`` response is altered at the
  ports, one fault at a time. Each failed, and the copy without a fault
  passed:

  =======================================  ============  ==========================================
  Fault                                    Run           Failing line
  =======================================  ============  ==========================================
  ``ACCEPTS`` misses one event             ``track``     ACCEPTS read 10, expected 11
  ``UPDATES`` saturates                    tstat_wrap    UPDATES read 65535, expected 45
  upper bits not 0                         ``ring``      TSTAT upper bits read 00000001
  a write clears ``ACCEPTS``               ``track``     ACCEPTS read 5, expected 646
  the core reset leaves the counts         ``resets``    ACCEPTS read 3, expected 0
  ``UPDATES`` bit 15 stuck at 0            tstat_wrap    UPDATES read 117, expected 32885
  =======================================  ============  ==========================================

* A model list with one rise removed, one added, or missing: each failed.

Also run
--------

Every run passes with the probe file (lane clock gates, skewed reset
synchronizers), at 0.909 ns, and with seeds 1 to 6. Two per-run demands
that a case be met ("old generation" in ``slew`` and ``track``) did not hold
at every period and seed and were taken out; ``regions`` still demands it.
The release 1.1 bench never restarted its own correlator sums at a region
load, which the specification says the lanes do. That never touched its
pitch check, but it changes the predicted updates, so the patch restarts
them there.

Not run: the bench on gate-level netlists outside sign-off, where the
4.2-million-cycle run is slow, and a measure of the mutant run's time.
