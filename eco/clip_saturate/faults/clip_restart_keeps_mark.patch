deliberate test bug: a restarted symbol keeps the clipped mark of the beats that it abandons
--- a/build/clip_saturate/src/rtl/sample_ingress.sv
+++ b/build/clip_saturate/src/rtl/sample_ingress.sv
@@ -174,9 +174,9 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       open_clipped <= 1'b0;
-    end else if (start_valid) begin
+    end else if (start_valid & !open) begin
       open_clipped <= head_clipped;
-    end else if (head_prefix | (head_load & load_grant)) begin
+    end else if (start_valid | head_prefix | (head_load & load_grant)) begin
       open_clipped <= open_clipped | head_clipped;
     end
   end
