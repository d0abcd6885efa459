deliberate test bug: a read of CLIPPED_SYMBOLS clears the count, as a write does
--- a/build/clip_saturate/src/rtl/register_bank.sv
+++ b/build/clip_saturate/src/rtl/register_bank.sv
@@ -158,7 +158,7 @@
 
   // CLIPPED_SYMBOLS holds at 65,535, and any register write to it clears it. A clear wins over a clipped
   // symbol that is counted in the same cycle: that symbol is not counted.
-  assign clipped_clear = register_write & (register_index == CLIPPED_SYMBOLS_INDEX);
+  assign clipped_clear = register_access & (register_index == CLIPPED_SYMBOLS_INDEX);
 
   always_ff @(posedge clk) begin
     if (rst | clipped_clear) begin
