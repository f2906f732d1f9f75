--- a/rtl/mnc_lane.sv
+++ b/rtl/mnc_lane.sv
@@ -218,11 +218,13 @@
   // Negate and saturate stage
   // --------------------------------------------------------------------------
 
+  // The range is symmetric: -16 has no code in the decoder's sign and
+  // magnitude form, so it saturates to -15 like every lower term.
   function automatic logic [4:0] saturate(input logic [13:0] value);
-    if (value[13:4] == {10{value[4]}}) begin
+    if (value[13:4] == {10{value[4]}} && value[4:0] != 5'b10000) begin
       return value[4:0];
     end
-    return value[13] ? 5'b10000 : 5'b01111;
+    return value[13] ? 5'b10001 : 5'b01111;
   endfunction
 
   logic [13:0] signed_lsb;
