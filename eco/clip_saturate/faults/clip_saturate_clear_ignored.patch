deliberate test bug: a write to CLIPPED_SYMBOLS leaves the count as it was
--- a/build/clip_saturate/src/rtl/register_bank.sv
+++ b/build/clip_saturate/src/rtl/register_bank.sv
@@ -161,7 +161,7 @@
   assign clipped_clear = register_write & (register_index == CLIPPED_SYMBOLS_INDEX);
 
   always_ff @(posedge clk) begin
-    if (rst | clipped_clear) begin
+    if (rst) begin
       clipped_symbols <= 16'd0;
     end else if (symbol_clipped_q & (clipped_symbols != 16'hffff)) begin
       clipped_symbols <= clipped_symbols + 16'd1;
