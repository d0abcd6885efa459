deliberate test bug: only +127 counts as clipped, and a sample at -128 is missed
--- a/build/clip_saturate/src/rtl/sample_ingress.sv
+++ b/build/clip_saturate/src/rtl/sample_ingress.sv
@@ -166,7 +166,7 @@
   always_comb begin
     head_clipped = 1'b0;
     for (int lane = 0; lane < 4; lane++) begin
-      head_clipped = head_clipped | (head.data[8*lane +: 8] == 8'h80) | (head.data[8*lane +: 8] == 8'h7f);
+      head_clipped = head_clipped | (head.data[8*lane +: 8] == 8'h7f);
     end
   end
 
