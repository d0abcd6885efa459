deliberate test bug: a table write to word 5 clears CLIPPED_SYMBOLS, because the clear ignores the access target
--- a/build/clip_saturate/src/rtl/register_bank.sv
+++ b/build/clip_saturate/src/rtl/register_bank.sv
@@ -158,7 +158,7 @@
 
   // CLIPPED_SYMBOLS holds at 65,535, and any register write to it clears it. A clear wins over a clipped
   // symbol that is counted in the same cycle: that symbol is not counted.
-  assign clipped_clear = register_write & (register_index == CLIPPED_SYMBOLS_INDEX);
+  assign clipped_clear = access_start & access_write & (register_index == CLIPPED_SYMBOLS_INDEX);
 
   always_ff @(posedge clk) begin
     if (rst | clipped_clear) begin
