--- a/rtl/bpu_response.sv
+++ b/rtl/bpu_response.sv
@@ -74,9 +74,11 @@
 
   assign request_fields = stage_valid[STAGES-1] ? stage_meta[STAGES-1] : '0;
 
-  // Prediction port registers
+  // Prediction port registers. They take a bank's result only while its request
+  // is in the last stage, because a one-cycle core reset clears the top's stages
+  // a cycle before it reaches the banks.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || !stage_valid[STAGES-1]) begin
       pred_valid <= 1'b0;
       pred_taken <= '0;
       pred_meta <= '0;
