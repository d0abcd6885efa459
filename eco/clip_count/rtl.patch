--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -50,7 +50,7 @@
   // Decode the address phase
   assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
   assign size_valid = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
-  assign register_hit = (ahb_haddr[11:5] == 7'd0) & (ahb_haddr[4:2] <= 3'd4);
+  assign register_hit = (ahb_haddr[11:5] == 7'd0) & (ahb_haddr[4:2] <= 3'd5);
   assign table_hit = ((ahb_haddr[11:8] == 4'h4) | (ahb_haddr[11:8] == 4'h8));
   assign decode_error = !size_valid | !(register_hit | table_hit);
 
--- a/rtl/hurley_ssbi.sv
+++ b/rtl/hurley_ssbi.sv
@@ -71,6 +71,7 @@
   logic [1:0]  incoming_copy;
   logic        symbol_accepted;
   logic        input_error;
+  logic        symbol_clipped;
   logic        symbol_sent;
   logic        table_request;
   logic        table_write;
@@ -253,6 +254,7 @@
     .incoming_copy      (incoming_copy),
     .symbol_accepted    (symbol_accepted),
     .input_error        (input_error),
+    .symbol_clipped     (symbol_clipped),
     .symbol_sent        (symbol_sent),
     .table_request      (table_request),
     .table_write        (table_write),
@@ -337,6 +339,7 @@
     .control_copy_select(control_copy_select),
     .symbol_accepted    (symbol_accepted),
     .input_error        (input_error),
+    .symbol_clipped     (symbol_clipped),
     .busy               (ingress_busy),
     .start_valid        (start_valid),
     .start_restart      (start_restart),
--- a/rtl/register_bank.sv
+++ b/rtl/register_bank.sv
@@ -19,6 +19,7 @@
   input  logic [1:0]  incoming_copy,
   input  logic        symbol_accepted,
   input  logic        input_error,
+  input  logic        symbol_clipped,
   input  logic        symbol_sent,
   output logic        table_request,
   output logic        table_write,
@@ -37,6 +38,7 @@
   localparam logic [2:0] STATUS_INDEX = 3'd1;
   localparam logic [2:0] SYMBOLS_IN_INDEX = 3'd2;
   localparam logic [2:0] SYMBOLS_OUT_INDEX = 3'd3;
+  localparam logic [2:0] INPUT_ERRORS_INDEX = 3'd4;
 
   logic        register_access;
   logic        register_write;
@@ -49,10 +51,12 @@
   logic [1:0]  incoming_copy_q;
   logic        symbol_accepted_q;
   logic        input_error_q;
+  logic        symbol_clipped_q;
   logic        symbol_sent_q;
   logic [15:0] symbols_in;
   logic [15:0] symbols_out;
   logic [15:0] input_errors;
+  logic [15:0] clipped_symbols;
 
   // Decode the access
   assign register_access = access_start & (access_target == REGISTER_TARGET) & !table_request;
@@ -104,10 +108,12 @@
     if (rst) begin
       symbol_accepted_q <= 1'b0;
       input_error_q <= 1'b0;
+      symbol_clipped_q <= 1'b0;
       symbol_sent_q <= 1'b0;
     end else begin
       symbol_accepted_q <= symbol_accepted;
       input_error_q <= input_error;
+      symbol_clipped_q <= symbol_clipped;
       symbol_sent_q <= symbol_sent;
     end
   end
@@ -148,7 +154,15 @@
     end
   end
 
-  // Select the register read value. INPUT_ERRORS is the last index that the front end passes.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clipped_symbols <= 16'd0;
+    end else if (symbol_clipped_q) begin
+      clipped_symbols <= clipped_symbols + 16'd1;
+    end
+  end
+
+  // Select the register read value. CLIPPED_SYMBOLS is the last index that the front end passes.
   assign status_word = {14'd0, incoming_copy_q, 2'd0, incoming_valid_q, 2'd0, slot_copy_q, 2'd0, slot_busy_q};
 
   always_comb begin
@@ -157,7 +171,8 @@
       STATUS_INDEX: register_value = status_word;
       SYMBOLS_IN_INDEX: register_value = {12'd0, symbols_in};
       SYMBOLS_OUT_INDEX: register_value = {12'd0, symbols_out};
-      default: register_value = {12'd0, input_errors};
+      INPUT_ERRORS_INDEX: register_value = {12'd0, input_errors};
+      default: register_value = {12'd0, clipped_symbols};
     endcase
   end
 
--- a/rtl/sample_ingress.sv
+++ b/rtl/sample_ingress.sv
@@ -17,6 +17,7 @@
   // counters
   output logic        symbol_accepted,
   output logic        input_error,
+  output logic        symbol_clipped,
   output logic        busy,
 
   // symbol starts towards the scheduler
@@ -69,6 +70,10 @@
   logic        head_load;
   logic        load_grant;
 
+  // Clipped samples of the open symbol
+  logic        head_clipped;
+  logic        open_clipped;
+
   // Take a beat whenever the buffer has room, from the cycle after the reset ends
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -157,18 +162,39 @@
     end
   end
 
-  // Count accepted first beats, abandoned symbols and dropped beats
+  // Find a sample at either end of the range in the head beat
+  always_comb begin
+    head_clipped = 1'b0;
+    for (int lane = 0; lane < 4; lane++) begin
+      head_clipped = head_clipped | (head.data[8*lane +: 8] == 8'h80) | (head.data[8*lane +: 8] == 8'h7f);
+    end
+  end
+
+  // Mark the open symbol from its start beat on, prefix included
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      open_clipped <= 1'b0;
+    end else if (start_valid) begin
+      open_clipped <= head_clipped;
+    end else if (head_prefix | (head_load & load_grant)) begin
+      open_clipped <= open_clipped | head_clipped;
+    end
+  end
+
+  // Count accepted first beats, abandoned symbols, dropped beats and whole symbols that clipped
   always_ff @(posedge clk) begin
     if (rst) begin
       symbol_accepted <= 1'b0;
       input_error <= 1'b0;
+      symbol_clipped <= 1'b0;
     end else begin
       symbol_accepted <= push & sample_start;
       input_error <= (start_valid & open) | head_drop;
+      symbol_clipped <= head_load & load_grant & load_last & (open_clipped | head_clipped);
     end
   end
 
   // Keep the clock running while beats or pulses are pending
-  assign busy = head_valid | symbol_accepted | input_error;
+  assign busy = head_valid | symbol_accepted | input_error | symbol_clipped;
 
 endmodule
