deliberate test bug: CLIPPED_SYMBOLS wraps to 0 after 65,535 instead of holding
--- a/build/clip_saturate/src/rtl/register_bank.sv
+++ b/build/clip_saturate/src/rtl/register_bank.sv
@@ -163,7 +163,7 @@
   always_ff @(posedge clk) begin
     if (rst | clipped_clear) begin
       clipped_symbols <= 16'd0;
-    end else if (symbol_clipped_q & (clipped_symbols != 16'hffff)) begin
+    end else if (symbol_clipped_q) begin
       clipped_symbols <= clipped_symbols + 16'd1;
     end
   end
