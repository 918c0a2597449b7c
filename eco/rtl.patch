diff -ru a/rtl/ring_bridge.sv b/rtl/ring_bridge.sv
--- a/rtl/ring_bridge.sv
+++ b/rtl/ring_bridge.sv
@@ -31,6 +31,7 @@
   output logic [REGION_W-1:0] ring_pitch_id,
   output logic                track_en,
   output logic                par_flip,
+  output logic                perr_use,
   output logic                sticky_clear,
   input  logic [REGION_W-1:0] active_id,
   input  logic                waiting,
@@ -174,7 +175,7 @@
   always_comb begin
     case (target)
       TARGET_CTRL: begin
-        register_value = {62'd0, par_flip, track_en};
+        register_value = {61'd0, perr_use, par_flip, track_en};
       end
       TARGET_STATUS: begin
         register_value = {53'd0, sticky_old_gen, sticky_perr, waiting, active_id};
@@ -301,9 +302,11 @@
     if (!rst_n) begin
       track_en <= 1'b0;
       par_flip <= 1'b0;
+      perr_use <= 1'b0;
     end else if (in_access && (target == TARGET_CTRL) && core_write) begin
       track_en <= core_wdata[0];
       par_flip <= core_wdata[1];
+      perr_use <= core_wdata[2];
     end
   end
 
diff -ru a/rtl/susak_c2c.sv b/rtl/susak_c2c.sv
--- a/rtl/susak_c2c.sv
+++ b/rtl/susak_c2c.sv
@@ -269,6 +269,7 @@
   logic                waiting;
   logic                track_en;
   logic                par_flip;
+  logic                perr_use;
   logic                sticky_clear;
   logic                sticky_perr;
   logic                sticky_old_gen;
@@ -364,6 +365,7 @@
     .sum_count      (sum_count),
     .sum_perr       (sum_perr),
     .track_en       (track_en),
+    .perr_use       (perr_use),
     .waiting        (waiting),
     .cancel         (cancel),
     .active_gen     (active_gen),
@@ -641,6 +643,7 @@
     .ring_pitch_id    (ring_pitch_id),
     .track_en         (track_en),
     .par_flip         (par_flip),
+    .perr_use         (perr_use),
     .sticky_clear     (sticky_clear),
     .active_id        (active_id),
     .waiting          (waiting),
diff -ru a/rtl/trk_sum.sv b/rtl/trk_sum.sv
--- a/rtl/trk_sum.sv
+++ b/rtl/trk_sum.sv
@@ -13,6 +13,7 @@
   input  logic [3:0][COUNT_W-1:0] sum_count,
   input  logic [3:0]              sum_perr,
   input  logic                    track_en,
+  input  logic                    perr_use,
   input  logic                    waiting,
   input  logic                    cancel,
   input  logic [GEN_W-1:0]        active_gen,
@@ -77,14 +78,17 @@
 
   // ACCEPTANCE
   // The sums count only when both they and the pitch captured for their
-  // epoch belong to the active generation.
+  // epoch belong to the active generation. Unless perr_use is set, a dump
+  // that any lane flagged with a parity error is not accepted either.
   logic dump;
+  logic perr_ok;
   logic gen_ok;
   logic accept;
 
-  assign dump   = second_valid[0];
-  assign gen_ok = (second_gen[0] == active_gen) && (measured_gen == active_gen);
-  assign accept = dump && gen_ok && track_en && !waiting && !cancel;
+  assign dump    = second_valid[0];
+  assign perr_ok = perr_use || !(|second_perr);
+  assign gen_ok  = (second_gen[0] == active_gen) && (measured_gen == active_gen);
+  assign accept  = dump && perr_ok && gen_ok && track_en && !waiting && !cancel;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
