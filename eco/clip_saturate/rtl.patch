--- a/rtl/register_bank.sv
+++ b/rtl/register_bank.sv
@@ -39,6 +39,7 @@
   localparam logic [2:0] SYMBOLS_IN_INDEX = 3'd2;
   localparam logic [2:0] SYMBOLS_OUT_INDEX = 3'd3;
   localparam logic [2:0] INPUT_ERRORS_INDEX = 3'd4;
+  localparam logic [2:0] CLIPPED_SYMBOLS_INDEX = 3'd5;
 
   logic        register_access;
   logic        register_write;
@@ -57,6 +58,7 @@
   logic [15:0] symbols_out;
   logic [15:0] input_errors;
   logic [15:0] clipped_symbols;
+  logic        clipped_clear;
 
   // Decode the access
   assign register_access = access_start & (access_target == REGISTER_TARGET) & !table_request;
@@ -154,10 +156,14 @@
     end
   end
 
+  // CLIPPED_SYMBOLS holds at 65,535, and any register write to it clears it. A clear wins over a clipped
+  // symbol that is counted in the same cycle: that symbol is not counted.
+  assign clipped_clear = register_write & (register_index == CLIPPED_SYMBOLS_INDEX);
+
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst | clipped_clear) begin
       clipped_symbols <= 16'd0;
-    end else if (symbol_clipped_q) begin
+    end else if (symbol_clipped_q & (clipped_symbols != 16'hffff)) begin
       clipped_symbols <= clipped_symbols + 16'd1;
     end
   end
