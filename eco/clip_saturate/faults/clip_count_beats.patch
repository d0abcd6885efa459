deliberate test bug: the clipped count goes up for every accepted beat that clips, not once for each symbol
--- a/build/clip_saturate/src/rtl/sample_ingress.sv
+++ b/build/clip_saturate/src/rtl/sample_ingress.sv
@@ -190,7 +190,7 @@
     end else begin
       symbol_accepted <= push & sample_start;
       input_error <= (start_valid & open) | head_drop;
-      symbol_clipped <= head_load & load_grant & load_last & (open_clipped | head_clipped);
+      symbol_clipped <= (start_valid | head_prefix | (head_load & load_grant)) & head_clipped;
     end
   end
 
