--- a/rtl/bpu_response.sv
+++ b/rtl/bpu_response.sv
@@ -74,14 +74,16 @@
 
   assign request_fields = stage_valid[STAGES-1] ? stage_meta[STAGES-1] : '0;
 
-  // Prediction port registers
+  // Prediction port registers. A bank's result is shown only while its request
+  // is still in the top's stages, because a one-cycle core reset clears those
+  // stages a cycle before it reaches the banks.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pred_valid <= 1'b0;
       pred_taken <= '0;
       pred_meta <= '0;
     end else begin
-      pred_valid <= merged_valid;
+      pred_valid <= merged_valid & stage_valid[STAGES-1];
       pred_taken <= merged_taken;
       pred_meta <= {merged_meta, request_fields};
     end
