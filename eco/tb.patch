diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -17,7 +17,7 @@
 ``c2c_tb_timing.svh``       ring response time
 ``c2c_tb_drive.svh``        pixel source, rows, region selects, resets, recipes
 ``c2c_tb_files.svh``        loader and comparator of the scenarios in ``tests/cases``
-``c2c_tb_tstat.svh``        expected ``TSTAT`` counts and their reads (ECO 1)
+``c2c_tb_tstat.svh``        expected ``TSTAT`` counts and their reads (ECO 1 and 2)
 ``c2c_tb_tests.svh``        the runs
 ``c2c_tb_probes.sv``        modules bound into the design, compiled only with ``+probes``
 ==========================  ===========================================================
@@ -66,7 +66,9 @@
 * with ``TRACK_EN`` low the pitch never moves at an epoch pulse
 * with ``TRACK_EN`` high the pitch of epoch ``n + 2`` equals the Newton step
   that the bench computes from its own correlator sums of epoch ``n``, in every
-  epoch that no select, region load, ``CTRL`` write or reset disturbs
+  epoch that no select, region load, write of ``TRACK_EN`` or reset disturbs,
+  and holds where a lane reported a parity error in that dump while
+  ``PERR_USE`` was 0 (see Parity errors and PERR_USE)
 * no output is unknown once the reset has acted (a four-state simulator is
   needed for this to mean anything)
 * no ring response comes before the ring cycle that Response time in the
@@ -206,11 +208,13 @@
                             a ring write to the active saved pitch read back after a switch,
                             three region loads in one epoch, a false peak written over the
                             ring
-``ring``            41,000  every memory at its ends, ``CTRL``, ``STATUS`` and ``TRACK``,
+``ring``            61,000  every memory at its ends, ``CTRL``, ``STATUS`` and ``TRACK``,
                             address errors without aliasing, dropped frames and status 3,
                             forwarding at every hop count, ``PAR_FLIP`` with ``resK_perr``
-                            and ``STATUS[9]`` (also with one lane alone carrying beats), and
-                            ring accesses against region loads on every memory
+                            and ``STATUS[9]`` (also with one lane alone carrying beats),
+                            parity errors with tracking on and ``PERR_USE`` written against
+                            the dump, and ring accesses against region loads on every
+                            memory
 ``resets``         214,000  two passes, the second with all four reset synchronizers skewed
                             (see Probes), and the first accesses once more with late
                             releases. Each reset in mid-traffic, a request during the core
@@ -222,7 +226,9 @@
                             rises, a ring reset after a write to the active saved pitch in
                             every core cycle of a ring cycle (a replay would show as a region
                             load), both resets together in mid-traffic with every register
-                            read back, each reset and both together started in every ring
+                            read back (``PERR_USE`` set before the core reset and before
+                            both), parity errors with ``PERR_USE`` 0 after the core
+                            reset, each reset and both together started in every ring
                             cycle of a write and of a read, and, skewed only, reads closing as
                             the core reset ends, started in every core cycle of a ring cycle.
                             Every transfer cut by a reset is followed by read-backs
@@ -255,6 +261,8 @@
 
 * ``TRACK_EN`` in ``E + 7``, from the access window of each ``CTRL`` write
   (the write takes effect in the cycle after its access)
+* a lane's parity error in the dump, with ``PERR_USE`` in ``E + 7`` found in
+  the same way
 * a select waiting in ``E + 7``, from the selects at ``pix_rgn_valid`` and
   the row starts that the status pulses show took their loads
 * a region load at a row start in ``E`` to ``E + 5`` (old generation)
@@ -289,6 +297,8 @@
 * ``resets`` turns tracking on before the core reset in mid-traffic and
   before both resets together, and reads ``TSTAT`` before (both counts above
   0) and after each (both 0)
+* ``ring`` and ``resets`` read it exactly before and after each parity case
+  (see Parity errors and PERR_USE)
 * ``xcheck`` reads it once after reset
 * ``tstat_wrap`` takes one 16-beat row at pitch 16 every epoch in a region
   whose range is 16 to 16, so every dump is accepted and every step is
@@ -334,6 +344,56 @@
 ``tstat_wrap`` cannot be shortened, because each count rises at most
 once an epoch and its top bit only falls at the wrap.
 
+Parity errors and PERR_USE
+~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+Release 1.5 (ECO 2) adds ``PERR_USE`` in ``CTRL[2]``. While it is 0, a dump
+that any lane flagged with ``sum_perr`` is not accepted for a Newton step. The
+bench applies the rule to both the ``TSTAT`` counts and the pitch check:
+
+* Every result beat marks its lane's flag for the epoch of the cycle in which
+  it was issued (its triggering beat or drain cycle). Where the stored parity
+  is not known, because a ``PAR_FLIP`` write was under way, the beat's own
+  ``resK_perr`` is taken.
+* ``PERR_USE`` in ``E + 7`` comes from the access windows of the ``CTRL``
+  writes, as ``TRACK_EN`` does.
+* A flagged dump with ``PERR_USE`` 0 is not accepted, and the pitch that its
+  step would have set must not appear. Where the flag or the rule is unsure,
+  the verdict is unsure and that pitch is not judged.
+
+A ``CTRL`` write stops the pitch check only when it changes ``TRACK_EN``, so
+the check also covers the epochs around writes of ``PAR_FLIP`` and
+``PERR_USE``.
+
+The directed cases run in region 6 or 1 with a recipe whose range is one
+pitch (40), so every dump with products gives a step:
+
+* ``ring`` reads ``CTRL`` back after writes of all ones above bit 1 (0x4),
+  0x2 and 0x6, and ``ring_timing`` writes 0x0, 0x2, 0x4 and 0x6 in turn.
+* ``ring`` makes a parity error in one lane alone, each lane with
+  ``PERR_USE`` 0 and lane 2 with 1, and in all four lanes with 0 and 1.
+  Tracking is on. ``PAR_FLIP`` is set and cleared while only that lane's
+  stream writes, as in the one-lane case before it.
+* ``ring`` then holds ``PAR_FLIP`` while rows flow, so that every dump
+  carries an error in every lane, and writes ``PERR_USE`` with its access
+  window starting at ``E + 5`` (the dump of ``E`` takes the new value),
+  ``E + 7`` (it keeps the old one), both ways, and at ``E + 6`` (either). The
+  window is placed by predicting it from the edges of both clocks, and the run
+  fails where the access window process finds another cycle.
+* ``resets`` sets ``PERR_USE`` before the core reset in mid-traffic and before
+  both resets together, reads ``CTRL`` as 0 after each, and repeats the
+  four-lane case with ``PERR_USE`` 0 after the core reset.
+
+Each case lies between two exact ``TSTAT`` reads. Over that interval
+``ACCEPTS`` must rise by exactly the dumps with ``TRACK_EN`` 1 less the flagged
+ones with ``PERR_USE`` 0, and ``UPDATES`` by the steps of the dumps that
+count. A case must also have flagged a dump that would step, in exactly the
+lanes that it named, with no unsure verdict. The verdict on the dump of ``E``
+is checked for each ``PERR_USE`` write. The cases line of the verdict counts
+the flagged dumps as ``parity error, PERR_USE 0`` and ``1``, and ``ring``
+and ``resets`` must reach both (``resets`` reaches the second with both
+resets together).
+
 Readings of the documents
 -------------------------
 
@@ -368,7 +428,8 @@
   of the ``gaps`` and ``ring`` runs, since only a beat with ``pixK_valid``
   counts.
 * A write request has its core access in the same window as a read, counted
-  from its last data word, so ``TRACK_EN`` changes in one of two cycles.
+  from its last data word, so ``TRACK_EN`` and ``PERR_USE`` change in one of
+  two cycles.
 * A select presented in ``E + 7`` does not stop the dump of ``E``, as the
   cases table says, although the Event column also names a select "starting".
 * A select counts as waiting from the cycle after it is presented up to and
diff -ruN a/tb/c2c_tb_check.svh b/tb/c2c_tb_check.svh
--- a/tb/c2c_tb_check.svh
+++ b/tb/c2c_tb_check.svh
@@ -126,6 +126,7 @@
   int epoch_pitch [4];
   int pred [4];                               // -1 no step, -2 not computed
   bit pred_clamped [4];                       // the predicted step was clamped to the recipe's range
+  int epoch_perr [4][LANES];                  // a result beat of the epoch had res_perr, three-valued
 
   initial begin
     for (int k = 0; k < 128; k++) begin
@@ -209,6 +210,9 @@
       epoch_pitch[i] = 0;
       pred[i] = -2;
       pred_clamped[i] = 1'b0;
+      for (int l = 0; l < LANES; l++) begin
+        epoch_perr[i][l] = 0;
+      end
     end
   end
 
@@ -355,6 +359,9 @@
     ctrl_par_flip = 0;
     for (int i = 0; i < 4; i++) begin
       pred[i] = -2;
+      for (int l = 0; l < LANES; l++) begin
+        epoch_perr[i][l] = 0;
+      end
     end
     tstat_flush();
     disturb();
@@ -594,9 +601,10 @@
       expect_pitch = -1;
       if (ctrl_trk_en == 0 && last_trk_on < c - 3 * EPOCH) begin
         expect_pitch = trk_pitch;
-      end else if (ctrl_trk_en == 1 && m >= 2 && last_disturb < e0 + (m - 2) * EPOCH - 2 && recipe_active_known && pred[m % 4] != -2) begin
+      end else if (ctrl_trk_en == 1 && m >= 2 && last_disturb < e0 + (m - 2) * EPOCH - 2 && recipe_active_known && pred[m % 4] != -2 &&
+                   perr_barred(e0 + (m - 1) * EPOCH) != 2) begin
         steps_checked++;
-        if (pred[m % 4] == -1) begin
+        if (pred[m % 4] == -1 || perr_barred(e0 + (m - 1) * EPOCH) == 1) begin
           expect_pitch = trk_pitch;
         end else begin
           expect_pitch = pred[m % 4];
@@ -681,6 +689,9 @@
       epoch_count[n % 4] = 0;
       epoch_pitch[n % 4] = set_pitch[v];
       pred[(n + 2) % 4] = -2;
+      for (int l = 0; l < LANES; l++) begin
+        epoch_perr[n % 4][l] = 0;
+      end
     end
     for (int l = 0; l < LANES; l++) begin
       process_lane(l, c, v, past_parity[h]);
@@ -896,6 +907,16 @@
     return $sformatf("lane %0d row %0d pair %0d (D %0d, P %0d, %s)", l, id, j, d, p, trig ? "triggered" : "drained");
   endfunction
 
+  // The dump of an epoch carries a parity error when one of its result beats does.
+  task automatic perr_note(input int l, input int c, input int value);
+    int n;
+    if (e0 < 0 || c - L_OUT < e0) begin
+      return;
+    end
+    n = (c - L_OUT - e0) / EPOCH;
+    epoch_perr[n % 4][l] = or3(epoch_perr[n % 4][l], value);
+  endtask
+
   // RESULT PORTS OF ONE LANE
   task automatic check_lane(input int l, input int c);
     int hd;
@@ -923,6 +944,9 @@
     int got_prev [2];
     int got_next [2];
     if (!outputs_judged) begin
+      if (!core_in_reset) begin
+        perr_note(l, c, 2);
+      end
       return;
     end
     hd = expect_head[l];
@@ -1011,6 +1035,9 @@
     if (res_perr[l] == 1'b1) begin
       perr_seen++;
     end
+
+    // Where the stored parity is not known, the beat itself tells what the lane dumps.
+    perr_note(l, c, perr_unknown ? int'(res_perr[l]) : int'(exp_perr));
     got_pix0 = int'(res_data[l][11:0]);
     got_pix1 = int'(res_data[l][23:12]);
     got_prev[0] = int'(res_data[l][35:24]);
diff -ruN a/tb/c2c_tb_ring.svh b/tb/c2c_tb_ring.svh
--- a/tb/c2c_tb_ring.svh
+++ b/tb/c2c_tb_ring.svh
@@ -453,7 +453,12 @@
       if (ctrl_par_flip != int'(data[1])) begin
         ctrl_par_flip = 2;
       end
-      disturb();
+
+      // Only TRACK_EN stops the pitch check. The Newton step follows PERR_USE
+      // and the parity errors of each dump, which the bench knows by cycle.
+      if (ctrl_trk_en == 2) begin
+        disturb();
+      end
     end
   endtask
 
@@ -478,9 +483,11 @@
         coef_wr_done[addr - A_COEF] = cycle;
       end
       if (addr == A_CTRL) begin
+        if (ctrl_trk_en != int'(data[0])) begin
+          disturb();
+        end
         ctrl_trk_en = int'(data[0]);
         ctrl_par_flip = int'(data[1]);
-        disturb();
       end
     end else begin
       if (addr >= A_RECIPE && addr < A_RECIPE + 256) begin
diff -ruN a/tb/c2c_tb_tests.svh b/tb/c2c_tb_tests.svh
--- a/tb/c2c_tb_tests.svh
+++ b/tb/c2c_tb_tests.svh
@@ -564,6 +564,224 @@
     expect_status(64'h0, 64'h600);
   endtask
 
+  // PARITY ERRORS AGAINST THE TRACKER
+  function automatic longint now_ps();
+    real now;
+    now = $realtime;
+    return longint'($rtoi(now * 1000.0 + 0.5));
+  endfunction
+
+  // Writes CTRL so that the window of its access starts offset cycles after
+  // an epoch boundary, which it returns. The frame starts at the next falling
+  // ring_clk edge, and its window follows from the edges of both clocks as
+  // the access window process finds it: the station starts the request 7.5
+  // ring periods later, and the window starts two cycles after the first clk
+  // edge past that. Both clocks are periodic, so one clk edge is the
+  // reference for all later ones.
+  task automatic ctrl_write_at(input logic [63:0] value, input int offset, output int boundary);
+    longint half_ring;
+    longint half_clk;
+    longint edge_ps;
+    longint start;
+    int edge_cycle;
+    int access;
+    int guard;
+    half_ring = longint'($rtoi(ring_period_ns * 500.0 + 0.5));
+    half_clk = longint'($rtoi(period_ns * 500.0 + 0.5));
+    @(negedge clk);
+    edge_ps = now_ps() - half_clk;
+    edge_cycle = cycle;
+    guard = 0;
+    do begin
+      @(negedge ring_clk);
+      start = now_ps() + 17 * half_ring;
+      access = edge_cycle + int'((start - edge_ps) / (2 * half_clk)) + 3;
+      guard++;
+    end while (((access - e0) % EPOCH + EPOCH) % EPOCH != offset && guard < 400);
+    if (((access - e0) % EPOCH + EPOCH) % EPOCH != offset) begin
+      fail($sformatf("no ring_clk edge places a CTRL write at E + %0d", offset));
+    end
+    boundary = access - offset;
+    ring_write(A_CTRL, value);
+    if (request_access != access) begin
+      fail($sformatf("bench placed the CTRL write's access window at cycle %0d, not %0d (E + %0d)", request_access, access, offset));
+    end
+  endtask
+
+  // A judged TSTAT read that must be exact. Its counts stay in tstat_last.
+  // A read whose access meets a count's increment is judged in its window
+  // and read again 23 cycles later, since the phase of the access against
+  // the epoch depends on both clocks' periods.
+  task automatic tstat_exact_read(input string what);
+    int exact;
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      exact = tstat_exact;
+      tstat_check();
+      if (tstat_exact == exact + 1) begin
+        return;
+      end
+      core_idle(23);
+    end
+    fail($sformatf("TSTAT read %s is not exact in four reads", what));
+  endtask
+
+  // Between two reads the counts must have moved by the dumps that the bench
+  // judged: every dump with TRACK_EN 1, less those with a parity error while
+  // PERR_USE was 0, and every step of those that count.
+  task automatic perr_counts(input string what, input int accepts, input int updates, input int from, input int spread);
+    int got_accepts;
+    int got_updates;
+    int want_accepts;
+    int want_updates;
+    tally_sum(from, request_access);
+    got_accepts = (tstat_last[KIND_ACCEPTS] - accepts) & 16'hffff;
+    got_updates = (tstat_last[KIND_UPDATES] - updates) & 16'hffff;
+    want_accepts = en_dumps - perr_dumps + perr_taken;
+    want_updates = clean_steps + perr_steps_taken;
+    if (got_accepts < want_accepts || got_accepts > want_accepts + spread) begin
+      fail($sformatf("%s: ACCEPTS rose by %0d, expected %0d (%0d dumps, %0d with a parity error, %0d of them with PERR_USE 1)",
+                     what, got_accepts, want_accepts, en_dumps, perr_dumps, perr_taken));
+    end
+    if (got_updates < want_updates || got_updates > want_updates + spread) begin
+      fail($sformatf("%s: UPDATES rose by %0d, expected %0d (%0d steps without a parity error, %0d with one and PERR_USE 1)",
+                     what, got_updates, want_updates, clean_steps, perr_steps_taken));
+    end
+    if (verbose) begin
+      $display("parity case %s: ACCEPTS +%0d, UPDATES +%0d, %0d dumps, %0d with an error, lanes %b", what, got_accepts,
+               got_updates, en_dumps, perr_dumps, perr_lanes[3:0]);
+    end
+  endtask
+
+  // A parity error in one lane (lane < LANES) or in all four, with tracking
+  // on in a region whose every dump with products gives a step.
+  task automatic perr_case(input int lane, input bit perr_use);
+    logic [63:0] ctrl;
+    int accepts;
+    int updates;
+    int from;
+    int mask;
+    string what;
+    what = $sformatf("parity error in %s, PERR_USE %0d", (lane < LANES) ? $sformatf("lane %0d", lane) : "all lanes", perr_use);
+    ctrl = perr_use ? 64'h5 : 64'h1;
+    ring_write(A_CTRL, ctrl);
+    core_idle(EPOCH);
+    tstat_exact_read({"before the ", what});
+    accepts = tstat_last[KIND_ACCEPTS];
+    updates = tstat_last[KIND_UPDATES];
+    from = request_access;
+    if (lane < LANES) begin
+      mask = 1 << lane;
+      fork
+        drive_row_solo(lane, 200, 700);
+        begin
+          core_wait(20);
+          ring_write(A_CTRL, ctrl | 64'h2);
+          ring_write(A_CTRL, ctrl);
+        end
+      join
+    end else begin
+      mask = (1 << LANES) - 1;
+      ring_write(A_CTRL, ctrl | 64'h2);
+      drive_row(120, 0, 1);
+      ring_write(A_CTRL, ctrl);
+    end
+    core_idle(1);
+    drain();
+    core_idle(2 * EPOCH);
+    tstat_exact_read({"after the ", what});
+    perr_counts(what, accepts, updates, from, 0);
+    if (perr_dumps == 0 || perr_steps == 0) begin
+      fail($sformatf("%s: %0d dumps with the error, %0d of them with a step", what, perr_dumps, perr_steps));
+    end
+    if (perr_lanes != mask) begin
+      fail($sformatf("%s: lanes %b reported it, expected %b", what, perr_lanes[3:0], mask[3:0]));
+    end
+    if (perr_unsure != 0 || perr_taken != (perr_use ? perr_dumps : 0)) begin
+      fail($sformatf("%s: %0d dumps unsure, %0d of %0d taken", what, perr_unsure, perr_taken, perr_dumps));
+    end
+    expect_status(64'h200, 64'h200);
+    ring_write(A_STATUS, 64'h0);
+  endtask
+
+  // With PAR_FLIP held, every dump carries an error in every lane, and
+  // PERR_USE is written with its window at E + offset. From E + 5 the write
+  // is done by E + 6, so the dump of E takes the new value. From E + 7 it
+  // keeps the old one. From E + 6 the synchronizer decides.
+  task automatic perr_use_write(input bit perr_use, input int offset);
+    int accepts;
+    int updates;
+    int from;
+    int boundary;
+    int slot;
+    int want;
+    string what;
+    what = $sformatf("PERR_USE written %0d with its access from E + %0d", perr_use, offset);
+    tstat_exact_read({"before ", what});
+    accepts = tstat_last[KIND_ACCEPTS];
+    updates = tstat_last[KIND_UPDATES];
+    from = request_access;
+    ctrl_write_at(perr_use ? 64'h7 : 64'h3, offset, boundary);
+    while (cycle <= boundary + UPDATE_SHOWN) begin
+      @(negedge clk);
+    end
+    slot = ((boundary - e0) / EPOCH) % 8;
+    want = (offset <= 5) ? int'(perr_use) : (offset >= 7) ? 1 - int'(perr_use) : 2;
+    if (dump_boundary[slot] != boundary || dump_errors[slot] != 1 || dump_accept[slot] != want) begin
+      fail($sformatf("%s: dump of %0d judged %0d with parity error %0d, expected %0d with an error", what, boundary,
+                     dump_accept[slot], dump_errors[slot], want));
+    end
+    if (offset == 6) begin
+      tstat_check();
+    end else begin
+      tstat_exact_read({"after ", what});
+    end
+    perr_counts(what, accepts, updates, from, (offset == 6) ? 1 : 0);
+    if (perr_dumps != en_dumps || perr_dumps < 2) begin
+      fail($sformatf("%s: %0d of %0d dumps had a parity error", what, perr_dumps, en_dumps));
+    end
+  endtask
+
+  task automatic perr_cases();
+    bit rows_done;
+    setup_region(6, to_fixed(40.0), pinned_recipe(40));
+    switch_region(6, 60);
+    core_idle(1);
+    drain();
+
+    // ONE LANE AND ALL LANES
+    for (int l = 0; l < LANES; l++) begin
+      perr_case(l, 1'b0);
+    end
+    perr_case(2, 1'b1);
+    perr_case(LANES, 1'b0);
+    perr_case(LANES, 1'b1);
+
+    // PERR_USE WRITTEN AGAINST THE DUMP
+    ring_write(A_CTRL, 64'h3);
+    rows_done = 1'b0;
+    fork
+      begin
+        while (!rows_done) begin
+          drive_row(200, 0, 1);
+        end
+      end
+      begin
+        core_wait(2 * EPOCH);
+        perr_use_write(1'b1, 5);
+        perr_use_write(1'b0, 7);
+        perr_use_write(1'b1, 7);
+        perr_use_write(1'b0, 5);
+        perr_use_write(1'b1, 6);
+        rows_done = 1'b1;
+      end
+    join
+    ring_write(A_CTRL, 64'h0);
+    core_idle(1);
+    drain();
+    ring_write(A_STATUS, 64'h0);
+    ring_expect(A_CTRL, 64'h0, '1);
+  endtask
+
   task automatic test_ring();
     logic [63:0] data;
     logic [63:0] value;
@@ -574,7 +792,7 @@
     int s2;
     logic [63:0] d1;
     logic [63:0] d2;
-    max_cycles = 54000;
+    max_cycles = 75000;
     start_up();
     ring_junk = 1'b1;
     junk_idle = 1'b1;
@@ -610,9 +828,11 @@
 
     // CONTROL AND STATUS REGISTERS
     ring_write(A_CTRL, 64'hffff_ffff_ffff_fffc);
-    ring_expect(A_CTRL, 64'h0, '1);
+    ring_expect(A_CTRL, 64'h4, '1);
     ring_write(A_CTRL, 64'h2);
     ring_expect(A_CTRL, 64'h2, '1);
+    ring_write(A_CTRL, 64'h6);
+    ring_expect(A_CTRL, 64'h6, '1);
     ring_write(A_CTRL, 64'h0);
     ring_write(A_TRACK, {$urandom, $urandom});
     ring_expect(A_TRACK, 64'(P_RESET_FIX), '1);
@@ -721,6 +941,9 @@
       parity_one_lane(l);
     end
 
+    // PARITY ERRORS WITH TRACKING ON
+    perr_cases();
+
     // RING AGAINST THE TRACKER
     setup_region(2, to_fixed(23.5), plain_recipe());
     setup_region(3, to_fixed(27.0), plain_recipe());
@@ -742,6 +965,7 @@
     core_idle(1);
     drain();
     tstat_finish(4, 4);
+    tstat_expect_cases(13'b1_1000_0000_0000);
   endtask
 
   // RESETS
@@ -967,8 +1191,9 @@
 
     // CORE RESET IN MID-TRAFFIC
     // Tracking is on before it, so both counts must start again from 0.
+    // PERR_USE is set too, and must be 0 again afterwards.
     updates_before = int'(tstat_total[KIND_UPDATES]);
-    ring_write(A_CTRL, 64'h1);
+    ring_write(A_CTRL, 64'h5);
     core_idle(LEAD);
     drive_row(160, 0, 1);
     core_idle(2 * EPOCH);
@@ -999,6 +1224,12 @@
     reset_wait_epoch();
     drain();
     tstat_check();
+    ring_expect(A_CTRL, 64'h0, '1);
+    switch_region(1, 60);
+    core_idle(1);
+    drain();
+    perr_case(LANES, 1'b0);
+    ring_write(A_CTRL, 64'h0);
 
     // A REQUEST WHILE THE CORE IS IN RESET
     fork
@@ -1100,7 +1331,7 @@
     // error among them.
     setup_region(1, to_fixed(40.0), pinned_recipe(40));
     switch_region(1, 60);
-    ring_write(A_CTRL, 64'h3);
+    ring_write(A_CTRL, 64'h7);
     core_idle(2 * EPOCH);
     tstat_check();
     fork
@@ -1166,7 +1397,7 @@
   // at the registers that the specification allows. The third takes releases
   // late, which gives the latest exit.
   task automatic test_resets();
-    max_cycles = 240000;
+    max_cycles = 300000;
     start_up();
     reset_cases();
     skew_set(1'b1, 1'b1, 1'b0);
@@ -1190,7 +1421,7 @@
     first_accesses();
     skew_set(1'b0, 1'b0, 1'b0);
     tstat_finish(10, 10);
-    tstat_expect_cases(11'b100_0000_0101);
+    tstat_expect_cases(13'b1_1100_0000_0101);
     expect_min(tstat_cases[10], 20, "core resets");
   endtask
 
@@ -1318,7 +1549,7 @@
       timing_access(A_COEF + int'($urandom % 128), {$urandom, $urandom});
 
       // REGISTERS
-      ctrl = (round % 2 == 0) ? 64'h2 : 64'h0;
+      ctrl = 64'(2 * (round % 4));
       ring_write(A_CTRL, ctrl);
       ring_idle($urandom % 4);
       ring_expect(A_CTRL, ctrl, '1);
diff -ruN a/tb/c2c_tb_tstat.svh b/tb/c2c_tb_tstat.svh
--- a/tb/c2c_tb_tstat.svh
+++ b/tb/c2c_tb_tstat.svh
@@ -43,10 +43,12 @@
   bit load_sure [SEL_N];
   int load_count = 0;
 
-  // TRACK_EN AS THE CORE SEES IT
+  // TRACK_EN AND PERR_USE AS THE CORE SEES THEM
   int en_before = 0;
   int en_after = 0;
   int en_from = -NEVER;                       // first cycle that surely has en_after
+  int use_before = 0;
+  int use_after = 0;
   int request_resets = 0;
   bit request_ctrl = 1'b0;
   bit request_ring_sel = 1'b0;
@@ -61,6 +63,9 @@
   int dump_boundary [8];
   int dump_accept [8];
   int dump_update [8];
+  int dump_base [8];                          // the verdict without the parity rule
+  int dump_errors [8];                        // a lane's parity error, three-valued
+  int dump_flags [8];                         // its tally flags
   int tstat_resets = 0;
   longint tstat_total [3];
 
@@ -82,8 +87,31 @@
   int tstat_windowed = 0;
   int tstat_unsure = 0;
   int tstat_compared = 0;
-  int tstat_cases [11];
-  string tstat_case_names [11];
+  int tstat_cases [13];
+  string tstat_case_names [13];
+  int tstat_last [3];                         // counts of the last judged read
+
+  // DUMPS WITH TRACK_EN 1, BY THE CYCLE FROM WHICH THEIR COUNT SHOWS
+  localparam int TALLY_N = 256;
+  localparam int TALLY_ERROR = 1;             // a lane's sure parity error
+  localparam int TALLY_TAKEN = 2;             // and PERR_USE 1 in E + 7
+  localparam int TALLY_UNSURE = 4;            // the error or the rule is unsure
+  localparam int TALLY_STEP = 8;              // gives a step if the parity rule lets it
+  int tally_cycle [TALLY_N];
+  int tally_kind [TALLY_N];
+  int tally_flags [TALLY_N];
+  int tally_lanes [TALLY_N];
+  int tally_next = 0;
+
+  // Sums over the dumps shown in (from, to]
+  int en_dumps = 0;
+  int perr_dumps = 0;
+  int perr_lanes = 0;
+  int perr_unsure = 0;
+  int perr_taken = 0;
+  int perr_steps = 0;
+  int perr_steps_taken = 0;
+  int clean_steps = 0;
 
   initial begin
     for (int i = 0; i < SEL_N; i++) begin
@@ -98,6 +126,9 @@
       dump_boundary[i] = -NEVER;
       dump_accept[i] = 0;
       dump_update[i] = 0;
+      dump_base[i] = 0;
+      dump_errors[i] = 0;
+      dump_flags[i] = 0;
     end
     for (int i = 0; i < 3; i++) begin
       base_count[i] = 0;
@@ -107,9 +138,17 @@
       file_tstat[i] = '1;
       file_tstat_seen[i] = 1'b0;
     end
-    for (int i = 0; i < 11; i++) begin
+    for (int i = 0; i < 13; i++) begin
       tstat_cases[i] = 0;
     end
+    tstat_last[KIND_ACCEPTS] = 0;
+    tstat_last[KIND_UPDATES] = 0;
+    for (int i = 0; i < TALLY_N; i++) begin
+      tally_cycle[i] = -NEVER;
+      tally_kind[i] = 0;
+      tally_flags[i] = 0;
+      tally_lanes[i] = 0;
+    end
     tstat_case_names[0] = "step taken";
     tstat_case_names[1] = "no step";
     tstat_case_names[2] = "step clamped";
@@ -121,6 +160,8 @@
     tstat_case_names[8] = "select in E+18 to E+63";
     tstat_case_names[9] = "select waiting";
     tstat_case_names[10] = "core reset";
+    tstat_case_names[11] = "parity error, PERR_USE 0";
+    tstat_case_names[12] = "parity error, PERR_USE 1";
   end
 
   function automatic int next_random(input int range);
@@ -136,6 +177,8 @@
     en_before = 0;
     en_after = 0;
     en_from = -NEVER;
+    use_before = 0;
+    use_after = 0;
     ev_head = ev_tail;
     base_count[KIND_ACCEPTS] = 0;
     base_count[KIND_UPDATES] = 0;
@@ -264,6 +307,72 @@
     return en_before;
   endfunction
 
+  function automatic int perr_use_at(input int x);
+    if (x >= en_from) begin
+      return use_after;
+    end
+    if (x == en_from - 1 && use_before != use_after) begin
+      return 2;
+    end
+    return use_before;
+  endfunction
+
+  // Whether a lane reported a parity error in the epoch that ends at the boundary.
+  function automatic int dump_error(input int boundary);
+    int n;
+    int e;
+    n = (boundary - e0) / EPOCH - 1;
+    if (e0 < 0 || n < 0) begin
+      return 2;
+    end
+    e = 0;
+    for (int l = 0; l < LANES; l++) begin
+      e = or3(e, epoch_perr[n % 4][l]);
+    end
+    return e;
+  endfunction
+
+  // A dump with an error is held off the tracker while PERR_USE is 0 in E + 7.
+  function automatic int perr_barred(input int boundary);
+    return and3(dump_error(boundary), not3(perr_use_at(boundary + ACCEPT_CYCLE)));
+  endfunction
+
+  task automatic tally_add(input int c, input int kind, input int flags, input int lanes);
+    tally_cycle[tally_next] = c;
+    tally_kind[tally_next] = kind;
+    tally_flags[tally_next] = flags;
+    tally_lanes[tally_next] = lanes;
+    tally_next = (tally_next + 1) % TALLY_N;
+  endtask
+
+  task automatic tally_sum(input int from, input int to);
+    int f;
+    en_dumps = 0;
+    perr_dumps = 0;
+    perr_lanes = 0;
+    perr_unsure = 0;
+    perr_taken = 0;
+    perr_steps = 0;
+    perr_steps_taken = 0;
+    clean_steps = 0;
+    for (int i = 0; i < TALLY_N; i++) begin
+      if (tally_cycle[i] > from && tally_cycle[i] <= to) begin
+        f = tally_flags[i];
+        if (tally_kind[i] == KIND_ACCEPTS) begin
+          en_dumps++;
+          perr_lanes = perr_lanes | tally_lanes[i];
+          perr_dumps += (f & TALLY_ERROR) ? 1 : 0;
+          perr_taken += (f & TALLY_TAKEN) ? 1 : 0;
+          perr_unsure += (f & TALLY_UNSURE) ? 1 : 0;
+        end else if (f & TALLY_STEP) begin
+          clean_steps += (f & (TALLY_ERROR | TALLY_UNSURE)) ? 0 : 1;
+          perr_steps += (f & TALLY_ERROR) ? 1 : 0;
+          perr_steps_taken += (f & TALLY_TAKEN) ? 1 : 0;
+        end
+      end
+    end
+  endtask
+
   task automatic tstat_request_begin(input int kind, input int addr, input logic [63:0] data);
     request_kind = kind;
     request_addr = addr;
@@ -283,6 +392,8 @@
     if (addr == A_CTRL) begin
       en_before = en_after;
       en_after = int'(data[0]);
+      use_before = use_after;
+      use_after = int'(data[2]);
       en_from = request_access + 2;
       request_ctrl = 1'b1;
     end
@@ -298,6 +409,8 @@
     if (request_ctrl && status != ST_DONE && status != ST_DROP && tstat_resets == request_resets) begin
       en_before = 2;
       en_after = 2;
+      use_before = 2;
+      use_after = 2;
       en_from = request_access;
     end
     request_ctrl = 1'b0;
@@ -425,29 +538,53 @@
     int en;
     int w;
     int g;
+    int e;
+    int u;
+    int base;
     int a;
     int slot;
+    int n;
+    int lanes;
     en = track_en_at(boundary + ACCEPT_CYCLE);
     w = waiting_at(boundary + ACCEPT_CYCLE);
     g = old_generation(boundary);
-    a = and3(en, and3(not3(w), not3(g)));
+    e = dump_error(boundary);
+    u = perr_use_at(boundary + ACCEPT_CYCLE);
+    base = and3(en, and3(not3(w), not3(g)));
+    a = and3(base, not3(and3(e, not3(u))));
     slot = ((boundary - e0) / EPOCH) % 8;
     dump_boundary[slot] = boundary;
     dump_accept[slot] = a;
     dump_update[slot] = 0;
+    dump_base[slot] = base;
+    dump_errors[slot] = e;
     if (en == 0) begin
       tstat_cases[3]++;
     end else if (g == 1) begin
       tstat_cases[5]++;
     end else if (w == 1) begin
       tstat_cases[9]++;
+    end else if (base == 1 && e == 1 && u != 2) begin
+      tstat_cases[(u == 1) ? 12 : 11]++;
+    end
+    if (en == 1) begin
+      lanes = 0;
+      n = (boundary - e0) / EPOCH - 1;
+      for (int l = 0; l < LANES && n >= 0; l++) begin
+        if (epoch_perr[n % 4][l] == 1) begin
+          lanes = lanes | (1 << l);
+        end
+      end
+      dump_flags[slot] = ((e == 1) ? TALLY_ERROR : 0) | ((e == 1 && u == 1) ? TALLY_TAKEN : 0) |
+                         ((e == 2 || (e == 1 && u == 2)) ? TALLY_UNSURE : 0);
+      tally_add(c, KIND_ACCEPTS, dump_flags[slot], lanes);
     end
     if (a != 0) begin
       log_event(c, KIND_ACCEPTS, a);
     end
     if (verbose && (a != 0 || en != 0)) begin
-      $display("tstat: dump of %0d %s (TRACK_EN %0d, waiting %0d, old generation %0d)", boundary,
-               (a == 1) ? "accepted" : (a == 2) ? "may be accepted" : "discarded", en, w, g);
+      $display("tstat: dump of %0d %s (TRACK_EN %0d, waiting %0d, old generation %0d, parity error %0d, PERR_USE %0d)",
+               boundary, (a == 1) ? "accepted" : (a == 2) ? "may be accepted" : "discarded", en, w, g, e, u);
     end
     file_compare(c, KIND_ACCEPTS, a);
   endtask
@@ -469,7 +606,7 @@
       tstat_cases[8]++;
     end
 
-    if (dump_boundary[slot] != boundary || dump_accept[slot] == 0) begin
+    if (dump_boundary[slot] != boundary || dump_base[slot] == 0) begin
       file_compare(c, KIND_UPDATES, 0);
       return;
     end
@@ -487,6 +624,13 @@
       end
     end
     x = cancelled(boundary + CANCEL_FIRST, boundary + CANCEL_LAST);
+    if (and3(dump_base[slot], and3(s, not3(x))) == 1) begin
+      tally_add(c, KIND_UPDATES, dump_flags[slot] | TALLY_STEP, 0);
+    end
+    if (dump_accept[slot] == 0) begin
+      file_compare(c, KIND_UPDATES, 0);
+      return;
+    end
     u = and3(dump_accept[slot], and3(s, not3(x)));
     if (dump_accept[slot] == 1) begin
       if (x == 1) begin
@@ -649,6 +793,8 @@
     end
     judge_count(KIND_UPDATES, int'(data[15:0]), request_access, exact_u, window_u, unsure_u);
     judge_count(KIND_ACCEPTS, int'(data[31:16]), request_access, exact_a, window_a, unsure_a);
+    tstat_last[KIND_UPDATES] = int'(data[15:0]);
+    tstat_last[KIND_ACCEPTS] = int'(data[31:16]);
     if (exact_u && exact_a) begin
       tstat_exact++;
     end
@@ -746,8 +892,8 @@
   endtask
 
   // Every case that the mask names must have been met.
-  task automatic tstat_expect_cases(input bit [10:0] mask);
-    for (int i = 0; i < 11; i++) begin
+  task automatic tstat_expect_cases(input bit [12:0] mask);
+    for (int i = 0; i < 13; i++) begin
       if (mask[i]) begin
         expect_min(tstat_cases[i], 1, {"dumps of the case '", tstat_case_names[i], "'"});
       end
@@ -757,7 +903,7 @@
   task automatic tstat_report();
     string line;
     line = "";
-    for (int i = 0; i < 11; i++) begin
+    for (int i = 0; i < 13; i++) begin
       line = {line, $sformatf("%s%s %0d", (i == 0) ? "" : ", ", tstat_case_names[i], tstat_cases[i])};
     end
     $display("TSTAT: %0d reads (%0d judged, %0d exact, %0d with a rise in the window, %0d with an unsure rise), %0d dumps compared with the scenario, %0d accepts and %0d updates counted",
