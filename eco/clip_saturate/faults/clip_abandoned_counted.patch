deliberate test bug: a symbol abandoned by a new first beat is counted when it had clipped
--- a/build/clip_saturate/src/rtl/sample_ingress.sv
+++ b/build/clip_saturate/src/rtl/sample_ingress.sv
@@ -190,7 +190,7 @@
     end else begin
       symbol_accepted <= push & sample_start;
       input_error <= (start_valid & open) | head_drop;
-      symbol_clipped <= head_load & load_grant & load_last & (open_clipped | head_clipped);
+      symbol_clipped <= (head_load & load_grant & load_last & (open_clipped | head_clipped)) | (start_valid & open & open_clipped);
     end
   end
 
