--- a/tb/bench_ahb_master.svh
+++ b/tb/bench_ahb_master.svh
@@ -5,6 +5,7 @@
   localparam logic [11:0] SYMBOLS_IN_ADDRESS = 12'h008;
   localparam logic [11:0] SYMBOLS_OUT_ADDRESS = 12'h00c;
   localparam logic [11:0] INPUT_ERRORS_ADDRESS = 12'h010;
+  localparam logic [11:0] CLIPPED_SYMBOLS_ADDRESS = 12'h014;
   localparam logic [11:0] EQUALIZER_BASE = 12'h400;
   localparam logic [11:0] CHANNEL_BASE = 12'h800;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0002;
--- a/tb/bench_cases.svh
+++ b/tb/bench_cases.svh
@@ -3,7 +3,23 @@
   localparam int MAX_SYMBOLS = 128;
   localparam int MAX_TABLE_SETS = 16;
 
-  string case_folder = "tests/cases";
+  // Read the cases from the tests/cases folder beside the bench's own tb folder,
+  // so that a patched copy of the sources reads its own cases.
+  function automatic string default_case_folder();
+    string path;
+    int slashes;
+    path = `__FILE__;
+    slashes = 0;
+    for (int i = path.len() - 1; i >= 0; i--) begin
+      if (path[i] == "/") begin
+        slashes++;
+        if (slashes == 2) return {path.substr(0, i), "tests/cases"};
+      end
+    end
+    return "tests/cases";
+  endfunction
+
+  string case_folder = default_case_folder();
   string case_name = "";
   int case_symbol_count = 0;
   int case_table_sets = 0;
@@ -43,6 +59,7 @@
     int tables;
     int labels;
     int failures_before;
+    logic clips;
     case_name = name;
     failures_before = failures;
 
@@ -71,9 +88,12 @@
     for (int s = 0; s < case_symbol_count; s++) begin
       if (case_iterations(s) < 1) report_failure($sformatf("case %s symbol %0d has iteration count 0", name, s));
       if (case_table_set(s) >= case_table_sets) report_failure($sformatf("case %s symbol %0d uses table set %0d of %0d", name, s, case_table_set(s), case_table_sets));
+      clips = 1'b0;
       for (int b = 0; b < 34; b++) begin
         if (case_samples[s * 34 + b][32] != (b == 0)) report_failure($sformatf("case %s symbol %0d beat %0d has a wrong start flag", name, s, b));
+        clips = clips | beat_clips(case_samples[s * 34 + b][31:0]);
       end
+      if (clips != case_clipped(s)) report_failure($sformatf("case %s symbol %0d has a clip flag of %b, but its samples give %b", name, s, case_clipped(s), clips));
     end
     $display("bench: case %s, %0d symbols, %0d table sets", name, case_symbol_count, case_table_sets);
     if (failures != failures_before) finish_bench();
@@ -83,6 +103,18 @@
     return int'(case_symbols[symbol][1:0]);
   endfunction
 
+  // A symbol clips when a sample of any of its 34 beats is -128 or +127
+  function automatic logic case_clipped(int symbol);
+    return case_symbols[symbol][5];
+  endfunction
+
+  function automatic logic beat_clips(logic [31:0] data);
+    for (int lane = 0; lane < 4; lane++) begin
+      if (data[8 * lane +: 8] == 8'h80 || data[8 * lane +: 8] == 8'h7f) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
   function automatic logic case_copy(int symbol);
     return case_symbols[symbol][4];
   endfunction
--- a/tb/bench_runs.svh
+++ b/tb/bench_runs.svh
@@ -155,7 +155,7 @@
 
     // Bit loading of 0 and 6 bits on every bin and saturating symbols, in test mode
     task automatic run_loading();
-      string names[3] = '{"load0", "load6", "corners"};
+      string names[4] = '{"load0", "load6", "corners", "clipping"};
       int edges;
 
       // Raise test_mode before the first clock edge, so that the first reset is passed straight through
@@ -180,6 +180,12 @@
         drain();
         check_counters();
       end
+
+      // Writes to the read-only count change nothing
+      $display("bench: writes to CLIPPED_SYMBOLS at a count of %0d", counted_clipped_symbols);
+      write_okay(CLIPPED_SYMBOLS_ADDRESS, 32'h0);
+      write_okay(CLIPPED_SYMBOLS_ADDRESS, 32'hffff_ffff);
+      check_counters();
       check_idle_status();
     endtask
 
@@ -361,6 +367,43 @@
         drain();
       end
       check_counters();
+
+      // Clipped samples outside whole symbols
+      // Stray beats and abandoned symbols carry clipped samples, and only the one
+      // restarted symbol that clips after its own first beat may count.
+      $display("bench: clipped stray beats and abandoned symbols");
+      load_case("clipping");
+      change_tables(0);
+      source_gap_percent = 30;
+      sink_mode = SINK_RANDOM;
+      streaming = 1'b1;
+      repeat (2) queue_stray_beat();
+      counted_input_errors += 2;
+
+      // A start beat that clips, restarted by a symbol that does not
+      queue_partial_symbol(0, 1);
+      counted_input_errors++;
+      stream_symbol(2);
+
+      // A symbol cut after 33 beats, five of which clip, restarted by one that does not
+      queue_partial_symbol(10, 33);
+      counted_input_errors++;
+      stream_symbol(6);
+
+      // A prefix beat that clips, restarted by a symbol that clips in its last beat alone
+      queue_partial_symbol(1, 2);
+      counted_input_errors++;
+      stream_symbol(3);
+      repeat (2) queue_stray_beat();
+      counted_input_errors += 2;
+
+      // A symbol cut after the beat before its last, which clips, restarted by one that does not
+      queue_partial_symbol(13, 33);
+      counted_input_errors++;
+      stream_symbol(14);
+      streaming = 1'b0;
+      drain();
+      check_counters();
       check_idle_status();
     endtask
 
@@ -369,9 +412,9 @@
       logic [31:0] data;
       logic [1:0] outcome;
       int id;
-      load_case("workload");
+      load_case("clipping");
       for (int s = 0; s < case_symbol_count; s++) begin
-        if (case_iterations(s) != 2) report_failure($sformatf("workload symbol %0d is not at the reset iteration count", s));
+        if (case_iterations(s) != 2) report_failure($sformatf("%s symbol %0d is not at the reset iteration count", case_name, s));
       end
       reset_both();
       program_tables(0, 1'b1);
@@ -436,6 +479,7 @@
       int decision_edges;
       int first_okay;
       int id;
+      int count_id;
       int edge_count;
       $display("bench: first transfers after a core reset");
       assert_core_reset();
@@ -455,8 +499,13 @@
       check_counters();
 
       // One probe a trial, since a probe that ends with ERROR would hide the edges behind it
+      // Each trial first loads a clipped symbol, and a CLIPPED_SYMBOLS read right behind
+      // the probe must find the count cleared.
       first_okay = 0;
+      if (!case_clipped(0)) report_failure($sformatf("case %s symbol 0 does not clip", case_name));
       for (int k = 1; k <= CORE_RELEASE_PROBES; k++) begin
+        stream_symbol(0);
+        drain();
         assert_core_reset();
         wait_fab(4);
         if (k == 1) id = ahb_push(1'b0, CONTROL_ADDRESS, 32'h0);
@@ -466,6 +515,7 @@
           repeat (k - 2) @(negedge fab_clk);
           id = ahb_push(1'b0, CONTROL_ADDRESS, 32'h0);
         end
+        count_id = ahb_push(1'b0, CLIPPED_SYMBOLS_ADDRESS, 32'h0);
         ahb_wait(id);
         edge_count = ahb_accept_cycle[id % AHB_RECORDS] - core_release_fab_cycle;
         $display("bench: CONTROL read at fab_clk edge %0d after the core reset ended %s", edge_count, outcome_name(ahb_outcome(id)));
@@ -476,6 +526,13 @@
         end else if (first_okay != 0 || edge_count > CORE_RELEASE_ERROR_EDGES) begin
           report_failure($sformatf("a transfer at edge %0d after the core reset ended %s", edge_count, outcome_name(ahb_outcome(id))));
         end
+        ahb_wait(count_id);
+        edge_count = ahb_accept_cycle[count_id % AHB_RECORDS] - core_release_fab_cycle;
+        if (ahb_outcome(count_id) == AHB_OKAY) begin
+          check_table_read(count_id, 32'h0, "CLIPPED_SYMBOLS after a core reset");
+        end else if (edge_count > CORE_RELEASE_ERROR_EDGES) begin
+          report_failure($sformatf("a CLIPPED_SYMBOLS read at edge %0d after the core reset ended %s", edge_count, outcome_name(ahb_outcome(count_id))));
+        end
       end
       if (first_okay == 0) report_failure("no AHB-Lite transfer ended OKAY after the core reset");
       print_measure("core_reset_to_ahb_transfer", $sformatf("%0d", first_okay), "fab_clk_cycles", $sformatf("<=%0d", CORE_RELEASE_ERROR_EDGES + 1));
@@ -494,7 +551,7 @@
       logic [31:0] marker;
       logic [31:0] earlier;
       logic [31:0] cut;
-      load_case("workload");
+      load_case("clipping");
       reset_both();
       program_tables(0, 1'b0);
       tables_in_force = 0;
@@ -583,6 +640,8 @@
       int sample_during;
       int decision_during;
       int id;
+      int count_id;
+      int least;
       int edge_count;
       $display("bench: first transfers after a fabric reset");
       sink_hold = 1'b1;
@@ -601,6 +660,8 @@
       wait_fab(4);
       fab_reset_request = 1'b0;
       id = ahb_push(1'b0, CONTROL_ADDRESS, 32'h0);
+      least = clipped_decided;
+      count_id = ahb_push(1'b0, CLIPPED_SYMBOLS_ADDRESS, 32'h0);
       @(posedge fab_rst_n);
       sample_during = beats_accepted - sample_during;
       decision_during = beats_received - decision_during;
@@ -616,6 +677,7 @@
         report_failure($sformatf("the first AHB-Lite transfer came at edge %0d after the fabric reset and ended %s", edge_count, outcome_name(ahb_outcome(id))));
       end
       check_table_read(id, {27'h0, control_copy, 2'b00, 2'(control_iterations)}, "CONTROL in the first cycle after a fabric reset");
+      check_clipped_read(count_id, least, "in the second transfer after a fabric reset");
       print_measure("fabric_reset_to_sample_beat", $sformatf("%0d", sample_after_fabric_release), "core_clk_cycles", "<=1");
       print_measure("fabric_reset_to_decision_beat", $sformatf("%0d", decision_after_fabric_release), "core_clk_cycles", "<=1");
       print_measure("fabric_reset_to_ahb_transfer", $sformatf("%0d", edge_count), "fab_clk_cycles", "<=1");
@@ -748,7 +810,7 @@
       int id;
       logic [31:0] word;
       logic [31:0] before_equalizer;
-      logic [11:0] unmapped[8] = '{12'h014, 12'h018, 12'h100, 12'h3fc, 12'h500, 12'h7fc, 12'h900, 12'hffc};
+      logic [11:0] unmapped[8] = '{12'h018, 12'h01c, 12'h100, 12'h3fc, 12'h500, 12'h7fc, 12'h900, 12'hffc};
       reset_both();
       check_reset_values();
 
@@ -811,6 +873,7 @@
       ids.push_back(ahb_push(1'b1, SYMBOLS_IN_ADDRESS, 32'hffff_ffff));
       ids.push_back(ahb_push(1'b1, SYMBOLS_OUT_ADDRESS, 32'hffff_ffff));
       ids.push_back(ahb_push(1'b1, INPUT_ERRORS_ADDRESS, 32'hffff_ffff));
+      ids.push_back(ahb_push(1'b1, CLIPPED_SYMBOLS_ADDRESS, 32'hffff_ffff));
       ahb_wait(ids[ids.size() - 1]);
       foreach (ids[i]) begin
         if (ahb_outcome(ids[i]) != AHB_OKAY) report_failure($sformatf("write to read-only register %0d ended %s", i, outcome_name(ahb_outcome(ids[i]))));
@@ -855,6 +918,7 @@
       read_expect(SYMBOLS_IN_ADDRESS, 32'h0);
       read_expect(SYMBOLS_OUT_ADDRESS, 32'h0);
       read_expect(INPUT_ERRORS_ADDRESS, 32'h0);
+      read_expect(CLIPPED_SYMBOLS_ADDRESS, 32'h0);
     endtask
 
     // Random case with stalls on both sides and busy buses
@@ -874,6 +938,7 @@
       for (int s = 0; s < case_symbol_count; s++) begin
         stream_symbol(s);
         if (s % 4 == 1) check_status_in_flight();
+        if (s % 4 == 3) check_clipped_in_flight();
       end
       streaming = 1'b0;
       drain();
--- a/tb/bench_steps.svh
+++ b/tb/bench_steps.svh
@@ -83,6 +83,7 @@
       read_expect(SYMBOLS_IN_ADDRESS, 32'h0);
       read_expect(SYMBOLS_OUT_ADDRESS, 32'h0);
       read_expect(INPUT_ERRORS_ADDRESS, 32'h0);
+      read_expect(CLIPPED_SYMBOLS_ADDRESS, 32'h0);
     endtask
 
     // Write the table words that differ from the engine's, back to back
@@ -227,6 +228,31 @@
       read_expect(SYMBOLS_IN_ADDRESS, 32'(counted_symbols_in % 65536));
       read_expect(SYMBOLS_OUT_ADDRESS, 32'(counted_symbols_out % 65536));
       read_expect(INPUT_ERRORS_ADDRESS, 32'(counted_input_errors % 65536));
+      $display("bench: %0d clipped symbols", counted_clipped_symbols);
+      read_expect(CLIPPED_SYMBOLS_ADDRESS, 32'(counted_clipped_symbols % 65536));
+    endtask
+
+    // Check a CLIPPED_SYMBOLS read that was queued while symbols load
+    // The value is taken at some core_clk cycle of the transfer, so it lies between the
+    // clipped symbols already decided when the transfer was queued and those whose last
+    // beat was taken by its end.
+    task automatic check_clipped_read(int id, int least, string label);
+      int most;
+      ahb_wait(id);
+      most = counted_clipped_symbols;
+      if (ahb_outcome(id) != AHB_OKAY) begin
+        report_failure($sformatf("read of CLIPPED_SYMBOLS %s ended %s", label, outcome_name(ahb_outcome(id))));
+      end else if (ahb_data(id)[31:16] != 16'h0 || int'(ahb_data(id)) < least || int'(ahb_data(id)) > most) begin
+        report_failure($sformatf("CLIPPED_SYMBOLS read 0x%08h %s, expected %0d to %0d", ahb_data(id), label, least, most));
+      end
+    endtask
+
+    task automatic check_clipped_in_flight();
+      int least;
+      int id;
+      least = clipped_decided;
+      id = ahb_push(1'b0, CLIPPED_SYMBOLS_ADDRESS, 32'h0);
+      check_clipped_read(id, least, "in mid-traffic");
     endtask
 
     task automatic check_idle_status();
--- a/tb/bench_streams.svh
+++ b/tb/bench_streams.svh
@@ -67,9 +67,15 @@
   int counted_symbols_in = 0;
   int counted_symbols_out = 0;
   int counted_input_errors = 0;
+  int counted_clipped_symbols = 0;
+
+  // Clipped symbols whose first decision beat was taken, which CLIPPED_SYMBOLS
+  // must already hold, since a symbol is loaded long before it is decided
+  int clipped_decided = 0;
 
   // Whole symbols, numbered in the order sent
   logic sequence_copy [0:MAX_SEQUENCES-1];
+  logic sequence_clipped [0:MAX_SEQUENCES-1];
   int sequence_iterations [0:MAX_SEQUENCES-1];
   int sequence_state [0:MAX_SEQUENCES-1];
   int input_first_cycle [0:MAX_SEQUENCES-1];
@@ -172,6 +178,7 @@
       if (beat.beat == 6'd33) begin
         sequence_state[serial] = SEQUENCE_LOADED;
         input_last_cycle[serial] = core_cycle;
+        if (sequence_clipped[serial]) counted_clipped_symbols++;
         for (int j = 0; j < 16; j++) begin
           expected_beat_t expected;
           expected.data = case_label_beat(int'(beat.symbol), j);
@@ -209,7 +216,10 @@
       report_failure($sformatf("symbol %0d (case %s symbol %0d) beat %0d: decision 0x%06h, expected 0x%06h",
                                serial, case_name, expected.symbol, expected.beat, decision_data, expected.data));
     end
-    if (expected.beat == 4'd0) output_first_cycle[serial] = core_cycle;
+    if (expected.beat == 4'd0) begin
+      output_first_cycle[serial] = core_cycle;
+      if (sequence_clipped[serial]) clipped_decided++;
+    end
     if (expected.beat == 4'd15) begin
       output_last_cycle[serial] = core_cycle;
       sequence_state[serial] = SEQUENCE_DONE;
@@ -300,6 +310,7 @@
     serial = whole_pushed;
     if (whole) begin
       sequence_copy[serial] = case_copy(symbol);
+      sequence_clipped[serial] = case_clipped(symbol);
       sequence_iterations[serial] = case_iterations(symbol);
       sequence_state[serial] = SEQUENCE_QUEUED;
       copy_users[case_copy(symbol)]++;
@@ -317,11 +328,12 @@
     end
   endtask
 
-  // Queue a beat with no start flag and random samples
+  // Queue a beat with no start flag and random samples, one of them clipped
   task automatic queue_stray_beat();
     source_beat_t beat;
     beat = '0;
     beat.data = 32'(random_below(32'h7fff_ffff)) ^ 32'h8000_0000;
+    beat.data[8 * beat.data[9:8] +: 8] = beat.data[10] ? 8'h7f : 8'h80;
     beat.start = 1'b0;
     beat.whole = 1'b0;
     source_queue.push_back(beat);
@@ -360,6 +372,8 @@
     counted_symbols_in = 0;
     counted_symbols_out = 0;
     counted_input_errors = dropped;
+    counted_clipped_symbols = 0;
+    clipped_decided = 0;
     return dropped;
   endfunction
 
--- a/tb/hurley_ssbi_tb.sv
+++ b/tb/hurley_ssbi_tb.sv
@@ -99,10 +99,11 @@
     string test_name;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
-    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
+    if (!$value$plusargs("cases=%s", case_folder)) case_folder = default_case_folder();
     seed_random_streams();
     runs = new;
     $display("bench: run %s, seed %0d, core_clk %0.3f ns, fab_clk %0.3f ns", test_name, seed, core_period_ns, fab_period_ns);
+    $display("bench: cases from %s", case_folder);
     case (test_name)
       "workload":         runs.run_workload();
       "iterations":       runs.run_iterations();
