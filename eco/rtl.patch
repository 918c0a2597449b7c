diff -ruN a/rtl/ring_bridge.sv b/rtl/ring_bridge.sv
--- a/rtl/ring_bridge.sv	2026-12-24 22:34:26.537895419 +0000
+++ b/rtl/ring_bridge.sv	2026-12-24 22:34:34.812389600 +0000
@@ -37,7 +37,8 @@
   input  logic                sticky_perr,
   input  logic                sticky_old_gen,
   input  logic [PITCH_W-1:0]  tracked_pitch,
-  input  logic [GEN_W-1:0]    active_gen
+  input  logic [GEN_W-1:0]    active_gen,
+  input  logic [31:0]         tstat
 );
 
   localparam logic [1:0] STATUS_DONE      = 2'd0;
@@ -51,6 +52,7 @@
   localparam logic [2:0] TARGET_STATUS = 3'd4;
   localparam logic [2:0] TARGET_TRACK  = 3'd5;
   localparam logic [2:0] TARGET_NONE   = 3'd6;
+  localparam logic [2:0] TARGET_TSTAT  = 3'd7;
 
   localparam logic [2:0] STATE_IDLE    = 3'd0;
   localparam logic [2:0] STATE_ACCESS  = 3'd1;
@@ -143,6 +145,8 @@
       decoded = TARGET_STATUS;
     end else if (req_addr == 16'h0302) begin
       decoded = TARGET_TRACK;
+    end else if (req_addr == 16'h0303) begin
+      decoded = TARGET_TSTAT;
     end else begin
       decoded = TARGET_NONE;
     end
@@ -175,6 +179,9 @@
       TARGET_STATUS: begin
         register_value = {53'd0, sticky_old_gen, sticky_perr, waiting, active_id};
       end
+      TARGET_TSTAT: begin
+        register_value = {32'd0, tstat};
+      end
       default: begin
         register_value = {34'd0, active_gen, tracked_pitch};
       end
@@ -208,7 +215,8 @@
   logic is_register;
 
   assign is_memory   = (target == TARGET_RECIPE) || (target == TARGET_PITCH) || (target == TARGET_COEF);
-  assign is_register = (target == TARGET_CTRL) || (target == TARGET_STATUS) || (target == TARGET_TRACK);
+  assign is_register = (target == TARGET_CTRL) || (target == TARGET_STATUS) || (target == TARGET_TRACK)
+                    || (target == TARGET_TSTAT);
 
   always_ff @(posedge clk) begin
     if (!ring_rst_seen_n) begin
diff -ruN a/rtl/susak_c2c.sv b/rtl/susak_c2c.sv
--- a/rtl/susak_c2c.sv	2026-12-24 22:34:26.538214628 +0000
+++ b/rtl/susak_c2c.sv	2026-12-24 22:34:34.812579899 +0000
@@ -272,6 +272,8 @@
   logic                sticky_clear;
   logic                sticky_perr;
   logic                sticky_old_gen;
+  logic                accepted;
+  logic [31:0]         tstat;
 
   logic                total_valid;
   logic [TSUM_W-1:0]   total_lo;
@@ -373,7 +375,8 @@
     .total_hi       (total_hi),
     .total_count    (total_count),
     .sticky_perr    (sticky_perr),
-    .sticky_old_gen (sticky_old_gen)
+    .sticky_old_gen (sticky_old_gen),
+    .accepted       (accepted)
   );
 
   // NEWTON STEP
@@ -429,6 +432,18 @@
     .copy_recipe   (copy_recipe)
   );
 
+  // STATISTICS
+  // On the tracker's reset copy, counting from the registers of the adder
+  // tree and the copy station.
+  trk_stat u_trk_stat (
+    .clk         (clk),
+    .rst_n       (core_rst_n[4]),
+    .accepted    (accepted),
+    .copy_load   (copy_load),
+    .copy_region (copy_region),
+    .tstat       (tstat)
+  );
+
   // REGIONS
   // The lanes start their rows together, so lane 1's flags at the port
   // stand for all four.
@@ -629,7 +644,8 @@
     .sticky_perr      (sticky_perr),
     .sticky_old_gen   (sticky_old_gen),
     .tracked_pitch    (tracked_pitch),
-    .active_gen       (active_gen)
+    .active_gen       (active_gen),
+    .tstat            (tstat)
   );
 
   // SCAN
diff -ruN a/rtl/trk_stat.sv b/rtl/trk_stat.sv
--- a/rtl/trk_stat.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/trk_stat.sv	2026-12-24 22:34:34.668650382 +0000
@@ -0,0 +1,36 @@
+// Tracker statistics: Newton updates broadcast and dumps accepted, read as TSTAT.
+module trk_stat
+  import c2c_pkg::*;
+(
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        accepted,      // pair_valid of trk_sum: a dump accepted one cycle earlier
+  input  logic        copy_load,     // copy broadcast station: a load presented to the lanes
+  input  logic        copy_region,   // copy broadcast station: the load is a region load
+  output logic [31:0] tstat          // {ACCEPTS, UPDATES}
+);
+
+  // COUNTERS
+  // Both take their events from registers, so nothing is added in front of
+  // a register of the Newton stage or the broadcast. They wrap and are
+  // cleared only by the core reset.
+  logic [15:0] accepts;
+  logic [15:0] updates;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      accepts <= '0;
+      updates <= '0;
+    end else begin
+      if (accepted) begin
+        accepts <= accepts + 16'd1;
+      end
+      if (copy_load && !copy_region) begin
+        updates <= updates + 16'd1;
+      end
+    end
+  end
+
+  assign tstat = {accepts, updates};
+
+endmodule
diff -ruN a/rtl/trk_sum.sv b/rtl/trk_sum.sv
--- a/rtl/trk_sum.sv	2026-12-24 22:34:26.538494857 +0000
+++ b/rtl/trk_sum.sv	2026-12-24 22:34:34.812132281 +0000
@@ -24,7 +24,8 @@
   output logic [TSUM_W-1:0]       total_hi,
   output logic [TCOUNT_W-1:0]     total_count,
   output logic                    sticky_perr,
-  output logic                    sticky_old_gen
+  output logic                    sticky_old_gen,
+  output logic                    accepted       // pair_valid: a dump accepted in the cycle before
 );
 
   localparam int SUM_PAIR_W = SUM_W + 1;
@@ -133,6 +134,8 @@
     total_count <= {1'b0, pair_count[0]} + {1'b0, pair_count[1]};
   end
 
+  assign accepted = pair_valid;
+
   // LANE AGREEMENT
   always_ff @(posedge clk) begin
     if (rst_n && checks_on && dump) begin
