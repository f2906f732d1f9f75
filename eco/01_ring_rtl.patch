diff --git a/rtl/mnc_ring.sv b/rtl/mnc_ring.sv
index e2c129d..12a5ebe 100644
--- a/rtl/mnc_ring.sv
+++ b/rtl/mnc_ring.sv
@@ -203,6 +203,7 @@ module mnc_ring (
   // ==========================================================================
 
   logic       window_in_range;
+  logic [6:0] window_clamped;
   logic       commit_snapshot;
   logic [2:0] commit_clear_core;
   logic       commit_clear_rejected;
@@ -215,10 +216,11 @@ module mnc_ring (
   logic       commit_change;
 
   assign window_in_range        = (staged_window >= 8'd8) & (staged_window <= 8'd64);
+  assign window_clamped         = (staged_window < 8'd8) ? 7'd8 : (staged_window > 8'd64) ? 7'd64 : staged_window[6:0];
   assign commit_snapshot        = commit & staged[0] & staged_snapshot;
   assign commit_clear_core      = {3{commit & staged[1]}} & staged_clear[2:0];
   assign commit_clear_rejected  = commit & staged[1] & staged_clear[3];
-  assign commit_window          = commit & staged[2] & window_in_range;
+  assign commit_window          = commit & staged[2];
   assign commit_window_rejected = commit & staged[2] & ~window_in_range;
   assign commit_scale           = commit & staged[3];
   assign commit_threshold_low   = {3{commit}} & {staged[8], staged[6], staged[4]};
@@ -251,8 +253,10 @@ module mnc_ring (
       threshold[1] <= RESET_THRESHOLD_2;
       threshold[2] <= RESET_THRESHOLD_3;
     end else begin
+      // A write outside 8 to 64 commits the nearer bound and still sets the
+      // window_rejected status bit
       if (commit_window) begin
-        window <= staged_window[6:0];
+        window <= window_clamped;
       end
 
       if (commit_scale) begin
