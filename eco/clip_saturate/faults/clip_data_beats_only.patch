deliberate test bug: the cyclic prefix beats are left out of the clipped mark
--- a/build/clip_saturate/src/rtl/sample_ingress.sv
+++ b/build/clip_saturate/src/rtl/sample_ingress.sv
@@ -175,8 +175,8 @@
     if (rst) begin
       open_clipped <= 1'b0;
     end else if (start_valid) begin
-      open_clipped <= head_clipped;
-    end else if (head_prefix | (head_load & load_grant)) begin
+      open_clipped <= 1'b0;
+    end else if (head_load & load_grant) begin
       open_clipped <= open_clipped | head_clipped;
     end
   end
