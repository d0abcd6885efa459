deliberate test bug: a clipped symbol counted at the edge of a write to CLIPPED_SYMBOLS is kept, so the count is 1 after the clear
--- a/build/clip_saturate/src/rtl/register_bank.sv
+++ b/build/clip_saturate/src/rtl/register_bank.sv
@@ -161,8 +161,10 @@
   assign clipped_clear = register_write & (register_index == CLIPPED_SYMBOLS_INDEX);
 
   always_ff @(posedge clk) begin
-    if (rst | clipped_clear) begin
+    if (rst) begin
       clipped_symbols <= 16'd0;
+    end else if (clipped_clear) begin
+      clipped_symbols <= {15'd0, symbol_clipped_q};
     end else if (symbol_clipped_q & (clipped_symbols != 16'hffff)) begin
       clipped_symbols <= clipped_symbols + 16'd1;
     end
