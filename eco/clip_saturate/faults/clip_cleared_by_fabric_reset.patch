deliberate test bug: CLIPPED_SYMBOLS is cleared by fab_rst_n, brought to core_clk through a synchronizer, as if it were a bus register
--- a/build/clip_saturate/src/rtl/hurley_ssbi.sv
+++ b/build/clip_saturate/src/rtl/hurley_ssbi.sv
@@ -72,6 +72,7 @@
   logic        symbol_accepted;
   logic        input_error;
   logic        symbol_clipped;
+  logic        fab_rst_n_core;
   logic        symbol_sent;
   logic        table_request;
   logic        table_write;
@@ -235,9 +236,16 @@
   );
 
   // Control and status registers
+  sync_bit u_fabric_reset_sync (
+    .clk(core_clk),
+    .d  (fab_rst_n),
+    .q  (fab_rst_n_core)
+  );
+
   register_bank u_register_bank (
     .clk                (core_clk),
     .rst                (core_rst),
+    .fabric_rst         (!fab_rst_n_core),
     .access_start       (access_start),
     .access_write       (access_write),
     .access_target      (access_target),
--- a/build/clip_saturate/src/rtl/register_bank.sv
+++ b/build/clip_saturate/src/rtl/register_bank.sv
@@ -3,6 +3,7 @@
 module register_bank (
   input  logic        clk,
   input  logic        rst,
+  input  logic        fabric_rst,
   input  logic        access_start,
   input  logic        access_write,
   input  logic [1:0]  access_target,
@@ -161,7 +162,7 @@
   assign clipped_clear = register_write & (register_index == CLIPPED_SYMBOLS_INDEX);
 
   always_ff @(posedge clk) begin
-    if (rst | clipped_clear) begin
+    if (rst | clipped_clear | fabric_rst) begin
       clipped_symbols <= 16'd0;
     end else if (symbol_clipped_q & (clipped_symbols != 16'hffff)) begin
       clipped_symbols <= clipped_symbols + 16'd1;
