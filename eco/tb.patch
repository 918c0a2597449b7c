diff -ruN -x __pycache__ -x '*.pyc' a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -16,6 +16,7 @@
 ``c2c_tb_ring.svh``         ring master and ring monitor
 ``c2c_tb_drive.svh``        pixel source, rows, region selects, resets, recipes
 ``c2c_tb_files.svh``        loader and comparator of the scenarios in ``tests/cases``
+``c2c_tb_tstat.svh``        expected ``TSTAT`` counts and their reads (ECO 1)
 ``c2c_tb_tests.svh``        the runs
 ``c2c_tb_probes.sv``        modules bound into the design, compiled only with ``+probes``
 ==========================  ===========================================================
@@ -185,6 +186,94 @@
 about 6 s. The four-state run of ``xcheck`` is started by ``make xcheck``, and
 the simulator commands are listed in ``tools/README.rst``.
 
+ECO 1: tracker statistics
+-------------------------
+
+ECO 1 adds ``TSTAT`` at ring address 0x0303, with ``UPDATES`` in [15:0] and
+``ACCEPTS`` in [31:16]. The bench predicts both counts from the ports and
+reads them during the runs.
+
+How the counts are predicted. For every epoch boundary ``E`` the bench
+decides in cycle ``E + 9`` whether the dump of ``E`` was accepted, and in
+cycle ``E + 21`` whether it gave an update, which are the cycles from which
+the interface shows the two rises. The answer is yes, no or unsure, from the
+rules of the interface's cases table:
+
+* ``TRACK_EN`` in ``E + 7``, from the access window of each ``CTRL`` write
+  (the write takes effect in the cycle after its access)
+* a select waiting in ``E + 7``, from the selects at ``pix_rgn_valid`` and
+  the row starts that the status pulses show took their loads
+* a region load at a row start in ``E`` to ``E + 5`` (old generation)
+* the bench's own Newton prediction for the epoch, which the pitch check
+  already uses
+* a select presented in ``E + 7`` to ``E + 17``, which cancels the update
+
+A ring write to the active saved pitch counts as a select presented
+somewhere between its access and its response. The correlator sums of an
+epoch restart at a region load, as the lanes' do, so the prediction of such
+an epoch is right too. A core reset clears everything.
+
+How a read is judged. The read's access lies in one of two cycles (Read
+window in the interface). A count must lie between its lowest value in the
+first cycle and its highest in the second. It is exact unless a rise falls on
+the second cycle or an unsure rise is still open. A read without a rise in its
+window fixes the count from then on, which settles earlier unsure rises.
+Reads cut by a core reset are not judged unless the request began after the
+reset. The upper 32 bits must read 0.
+
+Where the reads are:
+
+* ``workload``, ``pitch_ends``, ``track``, ``flat``, ``slew``, ``gaps`` and
+  ``regions`` read in the background every 150 to 900 cycles, scenarios
+  included, except around the scenario's ring writes and during
+  configuration
+* ``track`` also toggles ``TRACK_EN`` while rows flow until an update has
+  been counted after ``TRACK_EN`` was cleared, and then writes 0 and all
+  ones to ``TSTAT``, which must change nothing
+* ``ring`` reads the reset value, writes ``TSTAT`` (status done, no change)
+  and probes the address error at 0x0304 where the release bench used 0x0303
+* ``resets`` turns tracking on before the core reset in mid-traffic and
+  before both resets together, and reads ``TSTAT`` before (both counts above
+  0) and after each (both 0)
+* ``xcheck`` reads it once after reset
+* ``tstat_wrap`` takes one 16-beat row at pitch 16 every epoch in a region
+  whose range is 16 to 16, so every dump is accepted and every step is
+  clamped back to 16. Both counts pass 32,768 and wrap after 65,536 epochs,
+  and it reads every 3,000 to 9,000 cycles
+
+In a scenario the bench also compares its own verdict on every dump from the
+one that ends at offset 62 with ``exp_tstat.hex``, the patched model's list
+of rises (``make eco-vectors``). Verdicts that either side marks unsure are
+skipped. A missing list fails the run.
+
+Every run prints two ``TSTAT`` lines: the reads (judged, exact, with a rise in
+the window, with an unsure rise), the dumps compared, and how often each
+case of the cases table was met. The cases that a run must reach are held by
+``expect_min``.
+
+The reads add little to the ten runs, and ``tstat_wrap`` is most of the
+bench's time. Figures from sign-off's bench run at 1.0 GHz:
+
+===============  ==========  ========
+Run                  Cycles  Wall (s)
+===============  ==========  ========
+``workload``         40,000      0.5
+``pitch_ends``       42,000      0.4
+``track``            65,000      1.0
+``flat``             51,000      0.7
+``slew``             53,000      0.7
+``gaps``             33,000      0.3
+``regions``          58,000      0.6
+``ring``             42,000      0.3
+``resets``          217,000      1.5
+``xcheck``              890      0.02
+``tstat_wrap``    4,214,000     24.6
+===============  ==========  ========
+
+The eleven runs take 31 s together, against 5 s for the ten runs of release
+1.1. ``tstat_wrap`` cannot be shortened, because each count rises at most
+once an epoch and its top bit only falls at the wrap.
+
 Readings of the documents
 -------------------------
 
@@ -218,3 +307,11 @@
 * Pixel data, ``pixK_sol`` and ``pixK_eol`` carry random values in idle cycles
   of the ``gaps`` and ``ring`` runs, since only a beat with ``pixK_valid``
   counts.
+* A write request has its core access in the same window as a read, counted
+  from its last data word, so ``TRACK_EN`` changes in one of two cycles.
+* A select presented in ``E + 7`` does not stop the dump of ``E``, as the
+  cases table says, although the Event column also names a select "starting".
+* A select counts as waiting from the cycle after it is presented up to and
+  including one cycle after the row start that takes it.
+* An epoch with no product gives no step whatever the recipe, so a dump of
+  region 0 before any recipe is loaded counts in ``ACCEPTS`` only.
diff -ruN -x __pycache__ -x '*.pyc' a/tb/c2c_tb.sv b/tb/c2c_tb.sv
--- a/tb/c2c_tb.sv
+++ b/tb/c2c_tb.sv
@@ -189,7 +189,8 @@
       "ring":       return 7;
       "resets":     return 8;
       "xcheck":     return 9;
-      default:      return 10;
+      "tstat_wrap": return 10;
+      default:      return 11;
     endcase
   endfunction
 
@@ -207,6 +208,7 @@
   `include "c2c_tb_ring.svh"
   `include "c2c_tb_drive.svh"
   `include "c2c_tb_files.svh"
+  `include "c2c_tb_tstat.svh"
   `include "c2c_tb_tests.svh"
 
   // WATCHDOG
@@ -232,6 +234,7 @@
       "ring":       test_ring();
       "resets":     test_resets();
       "xcheck":     test_xcheck();
+      "tstat_wrap": test_tstat_wrap();
       default:      fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_run();
diff -ruN -x __pycache__ -x '*.pyc' a/tb/c2c_tb_check.svh b/tb/c2c_tb_check.svh
--- a/tb/c2c_tb_check.svh
+++ b/tb/c2c_tb_check.svh
@@ -125,6 +125,7 @@
   int epoch_count [4];
   int epoch_pitch [4];
   int pred [4];                               // -1 no step, -2 not computed
+  bit pred_clamped [4];                       // the predicted step was clamped to the recipe's range
 
   initial begin
     for (int k = 0; k < 128; k++) begin
@@ -207,6 +208,7 @@
       epoch_count[i] = 0;
       epoch_pitch[i] = 0;
       pred[i] = -2;
+      pred_clamped[i] = 1'b0;
     end
   end
 
@@ -354,6 +356,7 @@
     for (int i = 0; i < 4; i++) begin
       pred[i] = -2;
     end
+    tstat_flush();
     disturb();
   endtask
 
@@ -408,6 +411,7 @@
     // CHECK
     check_unknown();
     check_trk(c);
+    tstat_step(c);
     for (int l = 0; l < LANES; l++) begin
       check_lane(l, c);
     end
@@ -474,6 +478,7 @@
         saved_known[trk_region] = 1'b0;
       end
       select_begin(int'(in_rgn_id), c, c);
+      tstat_select(c, c);
     end
   endtask
 
@@ -546,8 +551,10 @@
     end
     if (is_rl) begin
       gate_region_load(c - K_TRK, 1'b1);
+      tstat_region_load(c - K_TRK, 1'b1, pitch);
     end else if (c == load_pulse && load_maybe) begin
       gate_region_load(c - K_TRK, 1'b0);
+      tstat_region_load(c - K_TRK, 1'b0, pitch);
     end
     if (!epoch_due && !is_rl) begin
       fail($sformatf("res_trk_valid at no epoch pulse and no region load (region %0d pitch %s)", region, fixed_str(pitch)));
@@ -1140,5 +1147,6 @@
     end
     diff = target - a;
     step = diff >>> g;
+    pred_clamped[(n + 2) % 4] = (clamp_pitch(a + step, recipe_active) != a + step);
     return clamp_pitch(a + step, recipe_active);
   endfunction
diff -ruN -x __pycache__ -x '*.pyc' a/tb/c2c_tb_files.svh b/tb/c2c_tb_files.svh
--- a/tb/c2c_tb_files.svh
+++ b/tb/c2c_tb_files.svh
@@ -141,13 +141,16 @@
     if (file_exists({base, "ringops.hex"})) begin
       $readmemh({base, "ringops.hex"}, file_ringops);
     end
+    tstat_file_load(base);
 
     // CONFIGURATION
+    tstat_hold++;
     i = 0;
     while (i < CFG_MAX && file_config[i][79:64] != 16'hffff) begin
       ring_write(int'(file_config[i][79:64]), file_config[i][63:0]);
       i++;
     end
+    tstat_hold--;
     $display("scenario %s: %0d configuration writes", name, i);
 
     // ALIGNMENT ON A STATUS PULSE
@@ -223,6 +226,7 @@
     if (file_status[file_status_next][67:36] != 32'hffffffff) begin
       fail($sformatf("status pulse at scenario offset %0d never came", int'(file_status[file_status_next][67:36])));
     end
+    tstat_file_close();
     file_active = 1'b0;
     $display("scenario %s: %0d stimulus cycles, %0d result beats and %0d status pulses compared",
              name, i, file_beats, file_pulses);
diff -ruN -x __pycache__ -x '*.pyc' a/tb/c2c_tb_ring.svh b/tb/c2c_tb_ring.svh
--- a/tb/c2c_tb_ring.svh
+++ b/tb/c2c_tb_ring.svh
@@ -15,6 +15,7 @@
   localparam int A_CTRL = 32'h0300;
   localparam int A_STATUS = 32'h0301;
   localparam int A_TRACK = 32'h0302;
+  localparam int A_TSTAT = 32'h0303;
 
   // RING MONITOR STATE
   bit ring_in_reset = 1'b0;
@@ -41,6 +42,13 @@
   int ring_timeout = RING_TIMEOUT;
   int frame_start_ring = 0;                   // ring cycles of the header and of the closing idle word
   int frame_close_ring = 0;                   // of the last frame driven
+  bit ring_lock = 1'b0;                       // a request is open, so another process waits
+  int tstat_hold = 0;                         // ring phases that the background reads leave alone
+  bit request_open = 1'b0;                    // the last request's frame is driven, its access not yet placed
+  int request_kind = 0;
+  int request_addr = 0;
+  logic [63:0] request_data = '0;
+  int request_access = 0;                     // first of the two core cycles that hold the last request's access
 
   initial begin
     for (int i = 0; i < 16; i++) begin
@@ -215,6 +223,31 @@
     status = int'(words[9:8]);
   endtask
 
+  // ACCESS WINDOW
+  // The station starts a request at the ring edge that ends the second ring
+  // cycle after its last word, and the core access is in the second or third
+  // core cycle after the first clk edge that follows. This runs beside the
+  // requests, since every request is written out where it is called.
+  initial begin
+    realtime edge_time;
+    forever begin
+      wait (request_open);
+      @(negedge ring_in_valid);
+      repeat (2) begin
+        @(posedge ring_clk);
+      end
+      edge_time = $realtime;
+      @(posedge clk);
+      if ($realtime == edge_time) begin
+        @(posedge clk);
+      end
+      @(negedge clk);
+      request_access = cycle + 2;
+      request_open = 1'b0;
+      tstat_request(request_kind, request_addr, request_data);
+    end
+  end
+
   // One request with its response.
   task automatic ring_request(input int kind, input int hop, input int addr, input logic [63:0] data,
                               output int status, output logic [63:0] rdata);
@@ -236,12 +269,19 @@
       words[5] = data[63:48];
       n = 6;
     end
+    while (ring_lock) begin
+      @(negedge ring_clk);
+    end
+    ring_lock = 1'b1;
+    tstat_request_begin(kind, addr, data);
     count_before = ring_resets;
     ring_waiting = 1'b1;
     ring_requests++;
     ring_drive(words, n, 1'b0);
     ring_wait(ring_timeout, count_before, status, resp, len);
     ring_waiting = 1'b0;
+    ring_lock = 1'b0;
+    tstat_response(status);
     rdata = resp[79:16];
     if (status == ST_NONE) begin
       return;
@@ -294,7 +334,9 @@
         saved_known[r] = 1'b1;
         if (r == trk_region && !core_in_reset && !select_pending) begin
           select_begin(r, start, cycle);
+          tstat_ring_select(start, cycle);
         end
+        tstat_ring_close();
       end
       if (addr >= A_COEF && addr < A_COEF + 128) begin
         coef_wr_done[addr - A_COEF] = cycle;
@@ -310,6 +352,7 @@
       end
       if (addr >= A_PITCH && addr < A_PITCH + 256) begin
         saved_known[addr - A_PITCH] = 1'b0;
+        tstat_ring_close();
       end
       if (addr >= A_COEF && addr < A_COEF + 128) begin
         coef_known[addr - A_COEF] = 1'b0;
diff -ruN -x __pycache__ -x '*.pyc' a/tb/c2c_tb_tests.svh b/tb/c2c_tb_tests.svh
--- a/tb/c2c_tb_tests.svh
+++ b/tb/c2c_tb_tests.svh
@@ -54,6 +54,7 @@
   endtask
 
   task automatic finish_run();
+    tstat_reader_stop();
     drain();
     core_idle(16);
     ring_idle(4);
@@ -66,6 +67,7 @@
     if (gate_on) begin
       $display("clock gates: %0d lane edges judged, %0d delivered, %0d of them under scan_en", gate_judged, gate_delivered, gate_scan_edges);
     end
+    tstat_report();
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -74,10 +76,24 @@
     $finish;
   endtask
 
+  // Stops the background reads, reads once more and asks for enough judged reads.
+  task automatic tstat_finish(input int reads, input int exact);
+    tstat_reader_stop();
+    tstat_check();
+    expect_min(tstat_judged, reads, "TSTAT reads");
+    expect_min(tstat_exact, exact, "exact TSTAT reads");
+  endtask
+
   function automatic logic [63:0] plain_recipe();
     return recipe_word(P_MIN, P_MAX, 2, 5, 64);
   endfunction
 
+  // A range of one pitch, so that tracking takes a step in every epoch with
+  // products and the phase, and with it the coefficient row, stays put.
+  function automatic logic [63:0] pinned_recipe(input int pitch);
+    return recipe_word(pitch, pitch, 2, 31, 0);
+  endfunction
+
   // WORKLOAD
   // Result pixels per ns between two cycles of a gapless stream.
   function automatic real rate_between(input int from, input int to);
@@ -93,6 +109,7 @@
     real rate;
     max_cycles = 52000;
     start_up();
+    tstat_reader_start(150, 900);
     run_scenario("workload");
     drain();
     from = first_res + 2 * EPOCH;
@@ -123,6 +140,8 @@
       fail($sformatf("throughput %0.3f Gpixel/s with tracking on, 8.0 needed", rate));
     end
     expect_min(beats_checked, 60000, "result beats");
+    tstat_finish(20, 20);
+    tstat_expect_cases(11'b000_0000_0011);
   endtask
 
   // PITCH ENDS
@@ -132,6 +151,7 @@
     int beats;
     max_cycles = 54000;
     start_up();
+    tstat_reader_start(150, 900);
     run_scenario("pitch_ends");
     pitches[0] = 16.0;
     pitches[1] = 16.5;
@@ -162,6 +182,8 @@
     $display("FIGURE latency_cycles %0d", latency_max);
     expect_min(latency_checked, 200, "latencies");
     expect_min(refs_checked, 2000, "beats with references");
+    tstat_finish(20, 20);
+    tstat_expect_cases(11'b000_0000_1000);
   endtask
 
   // TRACKING
@@ -188,8 +210,9 @@
 
   task automatic test_track();
     logic [63:0] rec;
-    max_cycles = 86000;
+    max_cycles = 96000;
     start_up();
+    tstat_reader_start(150, 900);
     run_scenario("track");
     rec = recipe_word(500, 540, 1, 5, 64);
     setup_region(R0 + 1, to_fixed(517.3), rec);
@@ -210,8 +233,35 @@
       ring_write(A_PITCH + R0 + 5 + (i % 2), 64'(to_fixed((i % 2 == 0) ? 517.75 - 0.02 * i : 516.85 + 0.02 * i)));
       track_phase(R0 + 5 + (i % 2), 517.3, 0.0, 1, 560);
     end
+
+    // TRACK_EN CLEARED WHILE A STEP IS ON ITS WAY
+    // CTRL is toggled at random while rows flow, until an accepted step has
+    // been broadcast after its TRACK_EN was cleared.
+    tstat_hold++;
+    fork
+      track_phase(R0 + 1, 517.3, 0.0, 1, 4000);
+      begin
+        for (int i = 0; i < 16 && tstat_cases[4] < 2; i++) begin
+          core_wait(60 + next_random(200));
+          ring_write(A_CTRL, 64'h0);
+          core_wait(20 + next_random(100));
+          ring_write(A_CTRL, 64'h1);
+        end
+      end
+    join
+    tstat_hold--;
     drain();
     expect_min(steps_checked, 400, "tracker steps");
+    tstat_expect_cases(11'b011_1101_0011);
+
+    // WRITES TO TSTAT CHANGE NOTHING
+    tstat_reader_stop();
+    tstat_check();
+    tstat_write(64'h0);
+    tstat_check();
+    tstat_write('1);
+    tstat_check();
+    tstat_finish(40, 40);
   endtask
 
   // FLAT FIELD
@@ -220,6 +270,7 @@
     int drift;
     max_cycles = 66000;
     start_up();
+    tstat_reader_start(150, 900);
     run_scenario("flat");
     seed = to_fixed(517.3);
     setup_region(R0 + 1, seed, recipe_word(P_MIN, P_MAX, 2, 4, 64));
@@ -242,6 +293,8 @@
       fail($sformatf("flat field moved the pitch from %s to %s", fixed_str(seed), fixed_str(trk_pitch)));
     end
     expect_min(steps_checked, 400, "tracker steps");
+    tstat_finish(30, 30);
+    tstat_expect_cases(11'b000_0000_0010);
   endtask
 
   // SLEW
@@ -249,6 +302,7 @@
     logic [63:0] rec;
     max_cycles = 69000;
     start_up();
+    tstat_reader_start(150, 900);
     run_scenario("slew");
     rec = recipe_word(P_MIN, P_MAX, 0, 5, 32);
     setup_region(R0 + 1, to_fixed(2045.0), rec);
@@ -263,12 +317,15 @@
     track_phase(R0 + 4, 16.5, 0.0, 3, 300);
     drain();
     expect_min(steps_checked, 300, "tracker steps");
+    tstat_finish(30, 30);
+    tstat_expect_cases(11'b000_1100_0111);
   endtask
 
   // GAPS, ROWS AND DRAINS
   task automatic test_gaps();
     max_cycles = 43000;
     start_up();
+    tstat_reader_start(150, 900);
     run_scenario("gaps");
     setup_region(R0 + 1, to_fixed(40.0), plain_recipe());
     setup_region(R0 + 2, to_fixed(63.5), plain_recipe());
@@ -322,6 +379,8 @@
     core_idle(1);
     drain();
     expect_min(beats_checked, 5000, "result beats");
+    tstat_finish(12, 12);
+    tstat_expect_cases(11'b000_0000_1000);
   endtask
 
   // REGIONS
@@ -330,6 +389,7 @@
     int region;
     max_cycles = 76000;
     start_up();
+    tstat_reader_start(150, 900);
     run_scenario("regions");
     rec = recipe_word(16, 40, 1, 5, 16);
     setup_region(R0 + 2, to_fixed(20.3), rec);
@@ -418,6 +478,8 @@
     drain();
     ring_write(A_CTRL, 64'h0);
     expect_min(region_loads, 70, "region loads");
+    tstat_finish(20, 20);
+    tstat_expect_cases(11'b010_1110_0011);
   endtask
 
   // RING
@@ -521,6 +583,7 @@
     ring_expect(A_CTRL, 64'h0, '1);
     expect_status(64'h0, 64'h600);
     ring_expect(A_TRACK, 64'(P_RESET_FIX), '1);
+    tstat_check();
 
     // EVERY MEMORY AT ITS ENDS
     foreach (bad[i]) begin
@@ -553,6 +616,10 @@
     ring_write(A_CTRL, 64'h0);
     ring_write(A_TRACK, {$urandom, $urandom});
     ring_expect(A_TRACK, 64'(P_RESET_FIX), '1);
+    tstat_write('1);
+    tstat_check();
+    tstat_write(64'h0001_0001);
+    tstat_check();
     expect_status(64'h0, 64'h600);
     ring_write(A_STATUS, '1);
     expect_status(64'h0, 64'h600);
@@ -560,7 +627,7 @@
     // ADDRESS ERRORS
     bad[0] = 32'h0280;
     bad[1] = 32'h02ff;
-    bad[2] = 32'h0303;
+    bad[2] = 32'h0304;
     bad[3] = 32'h03ff;
     bad[4] = 32'h0400;
     bad[5] = 32'h0500;
@@ -674,6 +741,7 @@
     switch_region(3, 40);
     core_idle(1);
     drain();
+    tstat_finish(4, 4);
   endtask
 
   // RESETS
@@ -890,13 +958,22 @@
     int status;
     logic [63:0] got;
     logic [63:0] value;
-    setup_region(1, to_fixed(40.0), plain_recipe());
+    int updates_before;
+    setup_region(1, to_fixed(40.0), pinned_recipe(40));
     setup_region(2, to_fixed(70.0), plain_recipe());
     load_phase(to_fixed(40.0), 1'b1);
     ring_write(A_COEF + 0, random_row());
     switch_region(1, 60);
 
     // CORE RESET IN MID-TRAFFIC
+    // Tracking is on before it, so both counts must start again from 0.
+    updates_before = int'(tstat_total[KIND_UPDATES]);
+    ring_write(A_CTRL, 64'h1);
+    core_idle(LEAD);
+    drive_row(160, 0, 1);
+    core_idle(2 * EPOCH);
+    tstat_check();
+    expect_min(int'(tstat_total[KIND_UPDATES]) - updates_before, 1, "updates before the core reset");
     fork
       begin
         for (int i = 0; i < 4; i++) begin
@@ -921,6 +998,7 @@
     join
     reset_wait_epoch();
     drain();
+    tstat_check();
 
     // A REQUEST WHILE THE CORE IS IN RESET
     fork
@@ -1020,7 +1098,11 @@
     // BOTH RESETS TOGETHER IN MID-TRAFFIC
     // Every register shows its reset value afterwards, the sticky parity
     // error among them.
-    ring_write(A_CTRL, 64'h2);
+    setup_region(1, to_fixed(40.0), pinned_recipe(40));
+    switch_region(1, 60);
+    ring_write(A_CTRL, 64'h3);
+    core_idle(2 * EPOCH);
+    tstat_check();
     fork
       begin
         for (int i = 0; i < 2; i++) begin
@@ -1052,6 +1134,7 @@
     ring_expect(A_CTRL, 64'h0, '1);
     expect_status(64'h0, 64'h600);
     ring_expect(A_TRACK, 64'(P_RESET_FIX), '1);
+    tstat_check();
     ring_expect(A_RECIPE + 1, recipe[1], '1);
     setup_region(1, to_fixed(40.0), plain_recipe());
     switch_region(1, 60);
@@ -1075,6 +1158,7 @@
     switch_region(1, 60);
     core_idle(1);
     drain();
+    tstat_check();
   endtask
 
   // The second pass takes every assertion one cycle late and every release
@@ -1105,6 +1189,9 @@
     switch_region(1, 60);
     first_accesses();
     skew_set(1'b0, 1'b0, 1'b0);
+    tstat_finish(10, 10);
+    tstat_expect_cases(11'b100_0000_0101);
+    expect_min(tstat_cases[10], 20, "core resets");
   endtask
 
   // SCAN ENABLE
@@ -1145,8 +1232,42 @@
     core_idle(40);
     expect_status(64'h0, 64'h600);
     ring_expect(A_TRACK, 64'(P_RESET_FIX), '1);
+    tstat_check();
     drive_row(20, 0, 1);
     core_idle(1);
     drain();
     expect_min(beats_checked, 60, "result beats");
   endtask
+
+  // TSTAT WRAP
+  // Every epoch carries one row at pitch 16 in a region whose range is 16 to
+  // 16, so every dump is accepted and gives a step that is clamped back to 16.
+  // Both counts pass 32,768 and wrap at 65,536.
+  localparam int WRAP_EPOCHS = 65800;
+
+  task automatic test_tstat_wrap();
+    max_cycles = WRAP_EPOCHS * EPOCH + 30000;
+    start_up();
+    setup_region(R0 + 1, to_fixed(16.0), recipe_word(16, 16, 0, 31, 0));
+    load_phase(to_fixed(16.0), 1'b0);
+    ring_write(A_CTRL, 64'h1);
+    pix_mode = MODE_RANDOM;
+    pulse_select(R0 + 1);
+    core_idle(LEAD + 2);
+    tstat_check();
+    tstat_reader_start(3000, 9000);
+    for (int i = 0; i < WRAP_EPOCHS; i++) begin
+      drive_row(16, 0, 1);
+      core_idle(EPOCH - 16);
+    end
+    tstat_reader_stop();
+    drain();
+    core_idle(2 * EPOCH);
+    tstat_check();
+    tstat_write('1);
+    tstat_check();
+    expect_min(int'(tstat_total[KIND_ACCEPTS]), 65540, "accepted dumps");
+    expect_min(int'(tstat_total[KIND_UPDATES]), 65540, "updates");
+    expect_min(tstat_exact, 300, "exact TSTAT reads");
+    tstat_expect_cases(11'b000_0000_0101);
+  endtask
diff -ruN -x __pycache__ -x '*.pyc' a/tb/c2c_tb_tstat.svh b/tb/c2c_tb_tstat.svh
--- a/tb/c2c_tb_tstat.svh
+++ b/tb/c2c_tb_tstat.svh
@@ -0,0 +1,767 @@
+  // TRACKER STATISTICS
+  localparam int ACCEPT_CYCLE = 7;            // cycles after the boundary E in which the dump is taken or not
+  localparam int ACCEPT_SHOWN = 9;
+  localparam int UPDATE_SHOWN = 21;
+  localparam int CANCEL_FIRST = 7;            // a select presented in E + 7 to E + 17 cancels the update
+  localparam int CANCEL_LAST = 17;
+  localparam int KIND_ACCEPTS = 1;
+  localparam int KIND_UPDATES = 2;
+  localparam int NEVER = 32'h3fffffff;
+  localparam int LOG_N = 512;
+  localparam int SEL_N = 16;
+  localparam int TSTAT_FILE_MAX = 4096;
+  localparam int FILE_FIRST_DUMP = 62;        // offset of the first dump that the scenario lists
+
+  // Three-valued answers: 0 no, 1 yes, 2 the bench cannot tell
+  function automatic int and3(input int a, input int b);
+    if (a == 0 || b == 0) begin
+      return 0;
+    end
+    return (a == 1 && b == 1) ? 1 : 2;
+  endfunction
+
+  function automatic int or3(input int a, input int b);
+    if (a == 1 || b == 1) begin
+      return 1;
+    end
+    return (a == 2 || b == 2) ? 2 : 0;
+  endfunction
+
+  function automatic int not3(input int a);
+    return (a == 2) ? 2 : 1 - a;
+  endfunction
+
+  // SELECTS AND ROW STARTS
+  int sel_first [SEL_N];                      // cycles within which the select was presented
+  int sel_last [SEL_N];
+  int sel_taken [SEL_N];                      // row start that took its load
+  int sel_maybe [SEL_N];                      // row start that may have taken it
+  int sel_count = 0;
+  bit ring_sel_open = 1'b0;                   // a write to the active saved pitch is under way
+  int ring_sel_from = 0;
+  int load_cycle [SEL_N];
+  bit load_sure [SEL_N];
+  int load_count = 0;
+
+  // TRACK_EN AS THE CORE SEES IT
+  int en_before = 0;
+  int en_after = 0;
+  int en_from = -NEVER;                       // first cycle that surely has en_after
+  int request_resets = 0;
+  bit request_ctrl = 1'b0;
+  bit request_ring_sel = 1'b0;
+
+  // EVENTS AND COUNTS
+  int ev_cycle [LOG_N];
+  int ev_kind [LOG_N];
+  int ev_value [LOG_N];
+  int ev_head = 0;
+  int ev_tail = 0;
+  int base_count [3];
+  int dump_boundary [8];
+  int dump_accept [8];
+  int dump_update [8];
+  int tstat_resets = 0;
+  longint tstat_total [3];
+
+  // SCENARIO LIST
+  logic [39:0] file_tstat [TSTAT_FILE_MAX];
+  bit file_tstat_seen [TSTAT_FILE_MAX];
+  int file_tstat_count = 0;
+  int file_horizon = 0;
+
+  // READS
+  bit tstat_reading = 1'b0;
+  bit tstat_reader_busy = 1'b0;
+  int tstat_gap_min = 150;
+  int tstat_gap_max = 900;
+  int tstat_random = 32'h1234_5678;
+  int tstat_reads = 0;
+  int tstat_judged = 0;
+  int tstat_exact = 0;
+  int tstat_windowed = 0;
+  int tstat_unsure = 0;
+  int tstat_compared = 0;
+  int tstat_cases [11];
+  string tstat_case_names [11];
+
+  initial begin
+    for (int i = 0; i < SEL_N; i++) begin
+      sel_first[i] = 0;
+      sel_last[i] = 0;
+      sel_taken[i] = 0;
+      sel_maybe[i] = NEVER;
+      load_cycle[i] = -NEVER;
+      load_sure[i] = 1'b0;
+    end
+    for (int i = 0; i < 8; i++) begin
+      dump_boundary[i] = -NEVER;
+      dump_accept[i] = 0;
+      dump_update[i] = 0;
+    end
+    for (int i = 0; i < 3; i++) begin
+      base_count[i] = 0;
+      tstat_total[i] = 0;
+    end
+    for (int i = 0; i < TSTAT_FILE_MAX; i++) begin
+      file_tstat[i] = '1;
+      file_tstat_seen[i] = 1'b0;
+    end
+    for (int i = 0; i < 11; i++) begin
+      tstat_cases[i] = 0;
+    end
+    tstat_case_names[0] = "step taken";
+    tstat_case_names[1] = "no step";
+    tstat_case_names[2] = "step clamped";
+    tstat_case_names[3] = "TRACK_EN 0";
+    tstat_case_names[4] = "TRACK_EN cleared after E+7";
+    tstat_case_names[5] = "old generation";
+    tstat_case_names[6] = "select in E+7";
+    tstat_case_names[7] = "select in E+8 to E+17";
+    tstat_case_names[8] = "select in E+18 to E+63";
+    tstat_case_names[9] = "select waiting";
+    tstat_case_names[10] = "core reset";
+  end
+
+  function automatic int next_random(input int range);
+    tstat_random = tstat_random * 1103515245 + 12345;
+    return int'((tstat_random >>> 8) & 32'h00ff_ffff) % range;
+  endfunction
+
+  // CORE RESET
+  task automatic tstat_flush();
+    sel_count = 0;
+    load_count = 0;
+    ring_sel_open = 1'b0;
+    en_before = 0;
+    en_after = 0;
+    en_from = -NEVER;
+    ev_head = ev_tail;
+    base_count[KIND_ACCEPTS] = 0;
+    base_count[KIND_UPDATES] = 0;
+    for (int i = 0; i < 8; i++) begin
+      dump_boundary[i] = -NEVER;
+    end
+    tstat_resets++;
+    tstat_cases[10]++;
+  endtask
+
+  // SELECT HISTORY
+  task automatic tstat_select(input int first, input int last);
+    int i;
+    i = sel_count % SEL_N;
+    sel_first[i] = first;
+    sel_last[i] = last;
+    sel_taken[i] = NEVER;
+    sel_maybe[i] = NEVER;
+    sel_count++;
+  endtask
+
+  // A region load took effect at row start t, or may have where sure is 0.
+  // The sums restart there, and the tracker measures the loaded pitch.
+  task automatic tstat_region_load(input int t, input bit sure, input int pitch);
+    int i;
+    int n;
+    int from;
+    i = load_count % SEL_N;
+    load_cycle[i] = t;
+    load_sure[i] = sure;
+    load_count++;
+    from = (sel_count > SEL_N) ? sel_count - SEL_N : 0;
+    for (int k = from; k < sel_count; k++) begin
+      if (sel_taken[k % SEL_N] == NEVER && sel_first[k % SEL_N] < t) begin
+        if (sure) begin
+          sel_taken[k % SEL_N] = t;
+        end else if (sel_maybe[k % SEL_N] == NEVER) begin
+          sel_maybe[k % SEL_N] = t;
+        end
+      end
+    end
+    if (sure && e0 >= 0 && t >= e0) begin
+      n = ((t - e0) / EPOCH) % 4;
+      epoch_lo[n] = 0;
+      epoch_mid[n] = 0;
+      epoch_hi[n] = 0;
+      epoch_count[n] = 0;
+      epoch_pitch[n] = pitch;
+    end
+  endtask
+
+  // Whether a select waits in cycle x. It waits from the cycle after it is
+  // presented up to one cycle after the row start that takes it.
+  function automatic int waiting_at(input int x);
+    int w;
+    int presented;
+    int alive;
+    int from;
+    w = 0;
+    from = (sel_count > SEL_N) ? sel_count - SEL_N : 0;
+    for (int k = from; k < sel_count; k++) begin
+      presented = (sel_last[k % SEL_N] <= x - 1) ? 1 : (sel_first[k % SEL_N] <= x - 1) ? 2 : 0;
+      alive = (x <= sel_taken[k % SEL_N] + 1) ? 1 : 0;
+      if (alive == 1 && x > sel_maybe[k % SEL_N] + 1) begin
+        alive = 2;
+      end
+      w = or3(w, and3(presented, alive));
+    end
+    if (ring_sel_open && ring_sel_from <= x - 1) begin
+      w = or3(w, 2);
+    end
+    return w;
+  endfunction
+
+  function automatic int cancelled(input int first, input int last);
+    int x;
+    int from;
+    x = 0;
+    from = (sel_count > SEL_N) ? sel_count - SEL_N : 0;
+    for (int k = from; k < sel_count; k++) begin
+      if (sel_first[k % SEL_N] >= first && sel_last[k % SEL_N] <= last) begin
+        x = or3(x, 1);
+      end else if (sel_first[k % SEL_N] <= last && sel_last[k % SEL_N] >= first) begin
+        x = or3(x, 2);
+      end
+    end
+    if (ring_sel_open && ring_sel_from <= last) begin
+      x = or3(x, 2);
+    end
+    return x;
+  endfunction
+
+  function automatic int selected_in(input int first, input int last);
+    int from;
+    from = (sel_count > SEL_N) ? sel_count - SEL_N : 0;
+    for (int k = from; k < sel_count; k++) begin
+      if (sel_first[k % SEL_N] >= first && sel_last[k % SEL_N] <= last) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // A load at a row start in E to E + 5 leaves the dump of E an old generation.
+  function automatic int old_generation(input int boundary);
+    int g;
+    int from;
+    g = 0;
+    from = (load_count > SEL_N) ? load_count - SEL_N : 0;
+    for (int k = from; k < load_count; k++) begin
+      if (load_cycle[k % SEL_N] >= boundary && load_cycle[k % SEL_N] < boundary + ACCEPT_CYCLE - 1) begin
+        g = or3(g, load_sure[k % SEL_N] ? 1 : 2);
+      end
+    end
+    return g;
+  endfunction
+
+  // CONTROL WRITES
+  function automatic int track_en_at(input int x);
+    if (x >= en_from) begin
+      return en_after;
+    end
+    if (x == en_from - 1 && en_before != en_after) begin
+      return 2;
+    end
+    return en_before;
+  endfunction
+
+  task automatic tstat_request_begin(input int kind, input int addr, input logic [63:0] data);
+    request_kind = kind;
+    request_addr = addr;
+    request_data = data;
+    request_open = 1'b1;
+    request_resets = tstat_resets;
+  endtask
+
+  // Called once the access window of a request is known. A write takes
+  // effect in the cycle after its access.
+  task automatic tstat_request(input int kind, input int addr, input logic [63:0] data);
+    request_ctrl = 1'b0;
+    request_ring_sel = 1'b0;
+    if (kind != KIND_WRITE || core_in_reset) begin
+      return;
+    end
+    if (addr == A_CTRL) begin
+      en_before = en_after;
+      en_after = int'(data[0]);
+      en_from = request_access + 2;
+      request_ctrl = 1'b1;
+    end
+    if (addr == A_PITCH + trk_region && !select_pending) begin
+      ring_sel_open = 1'b1;
+      ring_sel_from = request_access;
+      request_ring_sel = 1'b1;
+    end
+  endtask
+
+  // A request that was neither done nor cut by a core reset leaves CTRL unknown.
+  task automatic tstat_response(input int status);
+    if (request_ctrl && status != ST_DONE && status != ST_DROP && tstat_resets == request_resets) begin
+      en_before = 2;
+      en_after = 2;
+      en_from = request_access;
+    end
+    request_ctrl = 1'b0;
+  endtask
+
+  // A ring write to the active saved pitch acts as a select presented when
+  // the bridge's write is granted, somewhere between its access and its
+  // response.
+  task automatic tstat_ring_select(input int first, input int last);
+    if (request_ring_sel && ring_sel_open) begin
+      first = ring_sel_from;
+    end
+    ring_sel_open = 1'b0;
+    request_ring_sel = 1'b0;
+    tstat_select(first, last);
+  endtask
+
+  task automatic tstat_ring_close();
+    if (request_ring_sel) begin
+      ring_sel_open = 1'b0;
+      request_ring_sel = 1'b0;
+    end
+  endtask
+
+  // EVENT LOG
+  task automatic log_event(input int c, input int kind, input int value);
+    if ((ev_tail + 1) % LOG_N == ev_head) begin
+      fail("bench TSTAT log overflow");
+      return;
+    end
+    ev_cycle[ev_tail] = c;
+    ev_kind[ev_tail] = kind;
+    ev_value[ev_tail] = value;
+    ev_tail = (ev_tail + 1) % LOG_N;
+    if (value == 1) begin
+      tstat_total[kind]++;
+    end
+  endtask
+
+  // Sure rises long past can no longer meet a read, so they join the base.
+  task automatic fold_events(input int oldest);
+    int i;
+    int keep_tail;
+    keep_tail = ev_tail;
+    i = ev_head;
+    ev_tail = ev_head;
+    while (i != keep_tail) begin
+      if (ev_cycle[i] < oldest && ev_value[i] == 1) begin
+        base_count[ev_kind[i]]++;
+      end else begin
+        ev_cycle[ev_tail] = ev_cycle[i];
+        ev_kind[ev_tail] = ev_kind[i];
+        ev_value[ev_tail] = ev_value[i];
+        ev_tail = (ev_tail + 1) % LOG_N;
+      end
+      i = (i + 1) % LOG_N;
+    end
+  endtask
+
+  // Lowest and highest count that the log allows in cycle x.
+  task automatic count_range(input int kind, input int x, output int low, output int high);
+    int i;
+    low = base_count[kind];
+    high = base_count[kind];
+    i = ev_head;
+    while (i != ev_tail) begin
+      if (ev_kind[i] == kind && ev_cycle[i] <= x) begin
+        high++;
+        if (ev_value[i] == 1) begin
+          low++;
+        end
+      end
+      i = (i + 1) % LOG_N;
+    end
+  endtask
+
+  function automatic bit rise_at(input int kind, input int x);
+    int i;
+    i = ev_head;
+    while (i != ev_tail) begin
+      if (ev_kind[i] == kind && ev_cycle[i] == x) begin
+        return 1'b1;
+      end
+      i = (i + 1) % LOG_N;
+    end
+    return 1'b0;
+  endfunction
+
+  // A read without a rise in its window fixes the count in its first cycle.
+  task automatic rebase(input int kind, input int x, input int value);
+    int i;
+    int keep_tail;
+    keep_tail = ev_tail;
+    i = ev_head;
+    ev_tail = ev_head;
+    while (i != keep_tail) begin
+      if (ev_kind[i] != kind || ev_cycle[i] > x) begin
+        ev_cycle[ev_tail] = ev_cycle[i];
+        ev_kind[ev_tail] = ev_kind[i];
+        ev_value[ev_tail] = ev_value[i];
+        ev_tail = (ev_tail + 1) % LOG_N;
+      end
+      i = (i + 1) % LOG_N;
+    end
+    base_count[kind] = value;
+  endtask
+
+  // CLASSIFICATION OF EACH DUMP
+  task automatic tstat_step(input int c);
+    int rel;
+    if (e0 < 0 || core_in_reset) begin
+      return;
+    end
+    rel = c - e0;
+    if (rel >= ACCEPT_SHOWN && (rel - ACCEPT_SHOWN) % EPOCH == 0) begin
+      tstat_accept(c - ACCEPT_SHOWN, c);
+    end
+    if (rel >= UPDATE_SHOWN && (rel - UPDATE_SHOWN) % EPOCH == 0) begin
+      tstat_update(c - UPDATE_SHOWN, c);
+      fold_events(c - 4000);
+    end
+  endtask
+
+  task automatic tstat_accept(input int boundary, input int c);
+    int en;
+    int w;
+    int g;
+    int a;
+    int slot;
+    en = track_en_at(boundary + ACCEPT_CYCLE);
+    w = waiting_at(boundary + ACCEPT_CYCLE);
+    g = old_generation(boundary);
+    a = and3(en, and3(not3(w), not3(g)));
+    slot = ((boundary - e0) / EPOCH) % 8;
+    dump_boundary[slot] = boundary;
+    dump_accept[slot] = a;
+    dump_update[slot] = 0;
+    if (en == 0) begin
+      tstat_cases[3]++;
+    end else if (g == 1) begin
+      tstat_cases[5]++;
+    end else if (w == 1) begin
+      tstat_cases[9]++;
+    end
+    if (a != 0) begin
+      log_event(c, KIND_ACCEPTS, a);
+    end
+    if (verbose && (a != 0 || en != 0)) begin
+      $display("tstat: dump of %0d %s (TRACK_EN %0d, waiting %0d, old generation %0d)", boundary,
+               (a == 1) ? "accepted" : (a == 2) ? "may be accepted" : "discarded", en, w, g);
+    end
+    file_compare(c, KIND_ACCEPTS, a);
+  endtask
+
+  task automatic tstat_update(input int boundary, input int c);
+    int slot;
+    int prior;
+    int n;
+    int p;
+    int s;
+    int x;
+    int u;
+    slot = ((boundary - e0) / EPOCH) % 8;
+
+    // A select after E + 17 leaves the update of the dump before counted.
+    prior = (slot + 7) % 8;
+    if (dump_boundary[prior] == boundary - EPOCH && dump_update[prior] == 1 &&
+        selected_in(boundary - EPOCH + CANCEL_LAST + 1, boundary - 1) == 1) begin
+      tstat_cases[8]++;
+    end
+
+    if (dump_boundary[slot] != boundary || dump_accept[slot] == 0) begin
+      file_compare(c, KIND_UPDATES, 0);
+      return;
+    end
+    n = (boundary - e0) / EPOCH - 1;
+    s = 2;
+    if (n >= 0) begin
+      p = pred[(n + 2) % 4];
+      if (p >= 0) begin
+        s = 1;
+      end else if (p == -1) begin
+        s = 0;
+      end else if (epoch_count[n % 4] == 0) begin
+        // No product in the epoch gives equal sums and no step, whatever the recipe.
+        s = 0;
+      end
+    end
+    x = cancelled(boundary + CANCEL_FIRST, boundary + CANCEL_LAST);
+    u = and3(dump_accept[slot], and3(s, not3(x)));
+    if (dump_accept[slot] == 1) begin
+      if (x == 1) begin
+        tstat_cases[selected_in(boundary + CANCEL_FIRST, boundary + CANCEL_FIRST) == 1 ? 6 : 7]++;
+      end else if (s == 0) begin
+        tstat_cases[1]++;
+      end else if (u == 1) begin
+        tstat_cases[0]++;
+        if (n >= 0 && pred_clamped[(n + 2) % 4]) begin
+          tstat_cases[2]++;
+        end
+        if (track_en_at(c) == 0) begin
+          tstat_cases[4]++;
+        end
+      end
+    end
+    dump_update[slot] = u;
+    if (u != 0) begin
+      log_event(c, KIND_UPDATES, u);
+    end
+    if (verbose && u != 0) begin
+      $display("tstat: update from the dump of %0d %s", boundary, (u == 1) ? "counted" : "may be counted");
+    end
+    file_compare(c, KIND_UPDATES, u);
+  endtask
+
+  // SCENARIO LIST
+  task automatic tstat_file_load(input string base);
+    for (int k = 0; k < TSTAT_FILE_MAX; k++) begin
+      file_tstat[k] = '1;
+      file_tstat_seen[k] = 1'b0;
+    end
+    file_tstat_count = 0;
+    if (!file_exists({base, "exp_tstat.hex"})) begin
+      fail($sformatf("scenario file %sexp_tstat.hex is missing", base));
+      return;
+    end
+    $readmemh({base, "exp_tstat.hex"}, file_tstat);
+    while (file_tstat_count < TSTAT_FILE_MAX && file_tstat[file_tstat_count] != '1) begin
+      file_tstat_count++;
+    end
+    file_horizon = 0;
+    for (int k = 0; k < STATUS_FILE_MAX && file_status[k][67:36] != 32'hffffffff; k++) begin
+      file_horizon = int'(file_status[k][67:36]);
+    end
+  endtask
+
+  function automatic int file_find(input int offset, input int kind);
+    for (int k = 0; k < file_tstat_count; k++) begin
+      if (int'(file_tstat[k][39:8]) == offset && int'(file_tstat[k][7:4]) == kind) begin
+        return k;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic bit file_window(input int offset, input int kind);
+    int dump;
+    dump = offset - ((kind == KIND_ACCEPTS) ? ACCEPT_SHOWN : UPDATE_SHOWN);
+    return dump >= FILE_FIRST_DUMP && offset <= file_horizon;
+  endfunction
+
+  // The bench's own verdict on a dump against the model's list.
+  task automatic file_compare(input int c, input int kind, input int value);
+    int offset;
+    int k;
+    if (!file_active) begin
+      return;
+    end
+    offset = c - file_t0;
+    if (!file_window(offset, kind)) begin
+      return;
+    end
+    k = file_find(offset, kind);
+    if (k >= 0) begin
+      file_tstat_seen[k] = 1'b1;
+    end
+    if (value == 2 || (k >= 0 && file_tstat[k][3:0] != 4'h0)) begin
+      return;
+    end
+    tstat_compared++;
+    if (value == 1 && k < 0) begin
+      fail($sformatf("%s rises at scenario offset %0d in the bench, not in the scenario", (kind == KIND_ACCEPTS) ? "ACCEPTS" : "UPDATES", offset));
+    end
+    if (value == 0 && k >= 0) begin
+      fail($sformatf("%s rises at scenario offset %0d in the scenario, not in the bench", (kind == KIND_ACCEPTS) ? "ACCEPTS" : "UPDATES", offset));
+    end
+  endtask
+
+  task automatic tstat_file_close();
+    for (int k = 0; k < file_tstat_count; k++) begin
+      if (!file_tstat_seen[k] && file_tstat[k][3:0] == 4'h0 && file_window(int'(file_tstat[k][39:8]), int'(file_tstat[k][7:4]))) begin
+        fail($sformatf("scenario rise of count %0d at offset %0d was never judged", int'(file_tstat[k][7:4]), int'(file_tstat[k][39:8])));
+      end
+    end
+    file_tstat_count = 0;
+  endtask
+
+  // READ AND CHECK
+  task automatic judge_count(input int kind, input int got, input int first, output bit exact, output bit window,
+                             output bit unsure);
+    int low_a;
+    int high_a;
+    int low_b;
+    int high_b;
+    int span;
+    string name;
+    name = (kind == KIND_ACCEPTS) ? "ACCEPTS" : "UPDATES";
+    count_range(kind, first, low_a, high_a);
+    count_range(kind, first + 1, low_b, high_b);
+    window = rise_at(kind, first + 1);
+    span = high_b - low_a;
+    exact = (span == 0);
+    unsure = (high_b != low_b);
+    if (((got - low_a) & 16'hffff) > span) begin
+      if (span == 0) begin
+        fail($sformatf("TSTAT %s read %0d, expected %0d (access in cycle %0d or %0d)", name, got, low_a & 16'hffff, first, first + 1));
+      end else begin
+        fail($sformatf("TSTAT %s read %0d, expected %0d to %0d (access in cycle %0d or %0d)", name, got, low_a & 16'hffff,
+                       high_b & 16'hffff, first, first + 1));
+      end
+      return;
+    end
+    if (!window && high_a != low_a) begin
+      rebase(kind, first, low_a + ((got - low_a) & 16'hffff));
+    end
+  endtask
+
+  // Reads TSTAT and checks both counts. Values are judged where no core
+  // reset touched the request, or where the request began after the reset.
+  task automatic tstat_read_now();
+    int status;
+    logic [63:0] data;
+    int resets_before;
+    int ring_before;
+    int start;
+    bit exact_a;
+    bit exact_u;
+    bit window_a;
+    bit window_u;
+    bit unsure_a;
+    bit unsure_u;
+    resets_before = tstat_resets;
+    ring_before = ring_resets;
+    start = cycle;
+    ring_request(KIND_READ, 0, A_TSTAT, '0, status, data);
+    tstat_reads++;
+    if (status != ST_DONE && status != ST_DROP) begin
+      if (tstat_resets == resets_before && ring_resets == ring_before) begin
+        fail($sformatf("TSTAT read answered with status %0d", status));
+      end
+      return;
+    end
+    if (core_in_reset || (tstat_resets != resets_before && start < core_reset_end)) begin
+      return;
+    end
+    tstat_judged++;
+    if (data[63:32] != 32'h0) begin
+      fail($sformatf("TSTAT upper bits read %h, expected 0", data[63:32]));
+    end
+    judge_count(KIND_UPDATES, int'(data[15:0]), request_access, exact_u, window_u, unsure_u);
+    judge_count(KIND_ACCEPTS, int'(data[31:16]), request_access, exact_a, window_a, unsure_a);
+    if (exact_u && exact_a) begin
+      tstat_exact++;
+    end
+    if (window_u || window_a) begin
+      tstat_windowed++;
+    end
+    if (unsure_u || unsure_a) begin
+      tstat_unsure++;
+    end
+    if (verbose) begin
+      $display("tstat: read UPDATES %0d ACCEPTS %0d, access in cycle %0d or %0d", data[15:0], data[31:16], request_access,
+               request_access + 1);
+    end
+  endtask
+
+  // A write must change nothing and be answered as done.
+  task automatic tstat_write_now(input logic [63:0] value);
+    int status;
+    logic [63:0] unused;
+    ring_request(KIND_WRITE, 0, A_TSTAT, value, status, unused);
+    if (status != ST_DONE) begin
+      fail($sformatf("write to TSTAT answered with status %0d, expected done", status));
+    end
+  endtask
+
+  // TSTAT ACCESSES
+  // One process makes every TSTAT access, the background reads and those that
+  // the runs ask for, so that the read and its judgement are written out once.
+  int tstat_asked = 0;
+  int tstat_served = 0;
+  bit tstat_ask_write = 1'b0;
+  logic [63:0] tstat_ask_value = '0;
+  int tstat_due = 0;
+
+  task automatic tstat_check();
+    tstat_ask_write = 1'b0;
+    tstat_asked++;
+    wait (tstat_served == tstat_asked);
+  endtask
+
+  task automatic tstat_write(input logic [63:0] value);
+    tstat_ask_write = 1'b1;
+    tstat_ask_value = value;
+    tstat_asked++;
+    wait (tstat_served == tstat_asked);
+  endtask
+
+  // No background read comes near a ring write of the scenario, which must
+  // reach the core within its settling time.
+  function automatic bit ringop_near();
+    int at;
+    if (!file_active) begin
+      return 1'b0;
+    end
+    for (int op = 0; op < CFG_MAX && file_ringops[op][111:80] != 32'hffffffff; op++) begin
+      at = file_t0 + int'(file_ringops[op][111:80]);
+      if (cycle > at - 500 && cycle < at + 50) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  initial begin
+    forever begin
+      @(negedge clk);
+      if (tstat_served < tstat_asked) begin
+        if (tstat_ask_write) begin
+          tstat_write_now(tstat_ask_value);
+        end else begin
+          tstat_read_now();
+        end
+        tstat_served++;
+      end else if (tstat_reading && cycle >= tstat_due) begin
+        if (tstat_hold == 0 && !ring_lock && !ringop_near()) begin
+          tstat_reader_busy = 1'b1;
+          tstat_read_now();
+          tstat_reader_busy = 1'b0;
+        end
+        tstat_due = cycle + tstat_gap_min + next_random(tstat_gap_max - tstat_gap_min + 1);
+      end
+    end
+  end
+
+  task automatic tstat_reader_start(input int gap_min, input int gap_max);
+    tstat_gap_min = gap_min;
+    tstat_gap_max = gap_max;
+    tstat_due = cycle + gap_min;
+    tstat_reading = 1'b1;
+  endtask
+
+  task automatic tstat_reader_stop();
+    tstat_reading = 1'b0;
+    wait (!tstat_reader_busy);
+  endtask
+
+  // Every case that the mask names must have been met.
+  task automatic tstat_expect_cases(input bit [10:0] mask);
+    for (int i = 0; i < 11; i++) begin
+      if (mask[i]) begin
+        expect_min(tstat_cases[i], 1, {"dumps of the case '", tstat_case_names[i], "'"});
+      end
+    end
+  endtask
+
+  task automatic tstat_report();
+    string line;
+    line = "";
+    for (int i = 0; i < 11; i++) begin
+      line = {line, $sformatf("%s%s %0d", (i == 0) ? "" : ", ", tstat_case_names[i], tstat_cases[i])};
+    end
+    $display("TSTAT: %0d reads (%0d judged, %0d exact, %0d with a rise in the window, %0d with an unsure rise), %0d dumps compared with the scenario, %0d accepts and %0d updates counted",
+             tstat_reads, tstat_judged, tstat_exact, tstat_windowed, tstat_unsure, tstat_compared, tstat_total[KIND_ACCEPTS],
+             tstat_total[KIND_UPDATES]);
+    $display("TSTAT cases: %s", line);
+  endtask
