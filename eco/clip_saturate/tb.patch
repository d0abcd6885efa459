--- /dev/null
+++ b/tb/bench_patched.mk
@@ -0,0 +1,26 @@
+# Testbench of the patched copy
+
+PATCHED_BENCH_DIR := $(BUILD)/bench-patched
+PATCHED_BENCH := $(PATCHED_BENCH_DIR)/obj/$(BENCH_TOP)
+PATCHED_BENCH_SOURCES := $(wildcard $(BENCH_SOURCE_DIR)/*.sv $(BENCH_SOURCE_DIR)/*.svh)
+
+.PHONY: bench-patched bench-long
+
+# Build the copy's own bench on the copy's RTL, as sign-off does
+$(PATCHED_BENCH): $(PATCHED_BENCH_SOURCES) $(BENCH_MODELS) $(RTL_FILES) $(DESIGN_FILE)
+	@mkdir -p $(PATCHED_BENCH_DIR)
+	@echo "bench: building $(BENCH_TOP) of $(BENCH_SOURCE_DIR) on $(words $(RTL_FILES)) RTL files"
+	$(SIM_VERILATE) $(subst -Itb,-I$(BENCH_SOURCE_DIR),$(BENCH_OPTIONS)) --Mdir $(PATCHED_BENCH_DIR)/obj -o $(BENCH_TOP) \
+		$(BENCH_MODELS) $(RTL_FILES) $(BENCH_SOURCE_DIR)/$(BENCH_TOP).sv > $(PATCHED_BENCH_DIR)/build.log 2>&1 \
+		|| { tail -20 $(PATCHED_BENCH_DIR)/build.log; exit 1; }
+
+# Run every bench entry of the copy's design.json
+bench-patched: $(PATCHED_BENCH)
+	BENCH_DESIGN=$(DESIGN_FILE) $(BENCH_SOURCE_DIR)/run_bench.sh $(PATCHED_BENCH_DIR)/two-state $(PATCHED_BENCH)
+
+# Count clipped symbols from 0 past the top of CLIPPED_SYMBOLS, 54 million core_clk cycles in about
+# 13 minutes. The log is written line by line, so that it can be followed.
+bench-long: $(PATCHED_BENCH)
+	@echo "bench: long run, log in $(PATCHED_BENCH_DIR)/long"
+	BENCH_DESIGN=$(DESIGN_FILE) BENCH_RUN=+test=clip_saturate_long $(BENCH_SOURCE_DIR)/run_bench.sh $(PATCHED_BENCH_DIR)/long \
+		stdbuf -oL $(PATCHED_BENCH)
--- a/tb/bench_runs.svh
+++ b/tb/bench_runs.svh
@@ -181,10 +181,12 @@
         check_counters();
       end
 
-      // Writes to the read-only count change nothing
+      // A write of any data clears the count
       $display("bench: writes to CLIPPED_SYMBOLS at a count of %0d", counted_clipped_symbols);
-      write_okay(CLIPPED_SYMBOLS_ADDRESS, 32'h0);
-      write_okay(CLIPPED_SYMBOLS_ADDRESS, 32'hffff_ffff);
+      if (counted_clipped_symbols == 0) report_failure("no clipped symbol was counted before the clear");
+      clear_clipped(32'hffff_ffff);
+      check_counters();
+      clear_clipped(32'h0);
       check_counters();
       check_idle_status();
     endtask
@@ -627,6 +629,19 @@
       if (ahb_outcome(write_id) != AHB_OKAY) report_failure("CONTROL write right after a fabric reset did not end OKAY");
       check_table_read(read_id, 32'h11, "CONTROL right after a fabric reset");
       write_control(2, 1'b0);
+
+      // Clear in the first cycle after a fabric reset, read back in the second
+      $display("bench: CLIPPED_SYMBOLS cleared in the first cycle after a fabric reset, at a count of %0d", counted_clipped_symbols);
+      if (counted_clipped_symbols == 0) report_failure("no clipped symbol was counted before the clear");
+      fabric_reset(2);
+      write_id = ahb_push(1'b1, CLIPPED_SYMBOLS_ADDRESS, 32'h0000_5a5a);
+      read_id = ahb_push(1'b0, CLIPPED_SYMBOLS_ADDRESS, 32'h0);
+      ahb_wait(read_id);
+      if (ahb_outcome(write_id) != AHB_OKAY) report_failure($sformatf("write of CLIPPED_SYMBOLS right after a fabric reset ended %s", outcome_name(ahb_outcome(write_id))));
+      check_table_read(read_id, 32'h0, "CLIPPED_SYMBOLS right after a fabric reset and a clear");
+      counted_clipped_symbols = 0;
+      clipped_decided = 0;
+      check_counters();
       check_idle_status();
       time_fabric_release();
     endtask
@@ -910,6 +925,232 @@
       check_table_read(ids[14], 32'h11, "CONTROL after an ERROR and a write");
       write_control(2, 1'b0);
       verify_tables();
+
+      check_clipped_clear();
+      sweep_clear_collision();
+      check_counters();
+      check_idle_status();
+    endtask
+
+    function automatic logic [31:0] random_word();
+      return 32'(random_below(32'h7fff_ffff)) ^ {random_below(2) == 0, 31'h0};
+    endfunction
+
+    // Accesses to CLIPPED_SYMBOLS and its neighbours
+    // Only a register write to 0x014 that ends OKAY clears the count, whatever its
+    // data. Writes to other registers and to tables, reads, IDLE transfers, other
+    // slaves' transfers and writes that end with ERROR leave it.
+    task automatic check_clipped_clear();
+      $display("bench: CLIPPED_SYMBOLS clears");
+      load_case("clipping");
+      change_tables(0);
+      stream_symbols(0, 6);
+      drain();
+      check_counters();
+      if (counted_clipped_symbols == 0) report_failure($sformatf("case %s symbols 0 to 5 do not clip", case_name));
+
+      // Accesses that keep the count, each read back at once
+      $display("bench: accesses other than a register write to 0x014, at a count of %0d", counted_clipped_symbols);
+      access_keeps_count(1'b1, CONTROL_ADDRESS, {27'h0, control_copy, 2'b00, 2'(control_iterations)}, 3'd2, TRANSFER_NONSEQ, 1'b0, AHB_OKAY, "a CONTROL write");
+      access_keeps_count(1'b1, STATUS_ADDRESS, 32'hffff_ffff, 3'd2, TRANSFER_NONSEQ, 1'b0, AHB_OKAY, "a STATUS write");
+      access_keeps_count(1'b1, SYMBOLS_IN_ADDRESS, 32'hffff_ffff, 3'd2, TRANSFER_NONSEQ, 1'b0, AHB_OKAY, "a SYMBOLS_IN write");
+      access_keeps_count(1'b1, SYMBOLS_OUT_ADDRESS, 32'hffff_ffff, 3'd2, TRANSFER_NONSEQ, 1'b0, AHB_OKAY, "a SYMBOLS_OUT write");
+      access_keeps_count(1'b1, INPUT_ERRORS_ADDRESS, 32'hffff_ffff, 3'd2, TRANSFER_NONSEQ, 1'b0, AHB_OKAY, "an INPUT_ERRORS write");
+      access_keeps_count(1'b1, EQUALIZER_BASE + CLIPPED_SYMBOLS_ADDRESS, {4'h0, equalizer_shadow[5]}, 3'd2, TRANSFER_NONSEQ, 1'b0, AHB_OKAY, "an EQUALIZER[5] write");
+      access_keeps_count(1'b1, CHANNEL_BASE + CLIPPED_SYMBOLS_ADDRESS, {4'h0, channel_shadow[5]}, 3'd2, TRANSFER_NONSEQ, 1'b0, AHB_OKAY, "a CHANNEL[5] write");
+      access_keeps_count(1'b0, CLIPPED_SYMBOLS_ADDRESS, 32'h0, 3'd2, TRANSFER_NONSEQ, 1'b0, AHB_OKAY, "a read of 0x014");
+      access_keeps_count(1'b1, CLIPPED_SYMBOLS_ADDRESS, 32'h0, 3'd2, TRANSFER_IDLE, 1'b0, AHB_OKAY, "an IDLE write transfer to 0x014");
+      access_keeps_count(1'b1, CLIPPED_SYMBOLS_ADDRESS, 32'h0, 3'd2, TRANSFER_NONSEQ, 1'b1, AHB_OKAY, "another slave's write to 0x014");
+      access_keeps_count(1'b1, CLIPPED_SYMBOLS_ADDRESS, 32'h0, 3'd0, TRANSFER_NONSEQ, 1'b0, AHB_ERROR, "a byte write to 0x014");
+      access_keeps_count(1'b1, CLIPPED_SYMBOLS_ADDRESS, 32'h0, 3'd1, TRANSFER_NONSEQ, 1'b0, AHB_ERROR, "a halfword write to 0x014");
+      access_keeps_count(1'b1, CLIPPED_SYMBOLS_ADDRESS, 32'h0, 3'd3, TRANSFER_NONSEQ, 1'b0, AHB_ERROR, "a doubleword write to 0x014");
+      access_keeps_count(1'b1, CLIPPED_SYMBOLS_ADDRESS + 12'd1, 32'h0, 3'd2, TRANSFER_NONSEQ, 1'b0, AHB_ERROR, "a write to 0x015");
+      access_keeps_count(1'b1, CLIPPED_SYMBOLS_ADDRESS + 12'd2, 32'h0, 3'd2, TRANSFER_NONSEQ, 1'b0, AHB_ERROR, "a write to 0x016");
+      access_keeps_count(1'b1, CLIPPED_SYMBOLS_ADDRESS + 12'd4, 32'h0, 3'd2, TRANSFER_NONSEQ, 1'b0, AHB_ERROR, "a write to 0x018");
+      access_keeps_count(1'b1, CLIPPED_SYMBOLS_ADDRESS + 12'd8, 32'h0, 3'd2, TRANSFER_NONSEQ, 1'b0, AHB_ERROR, "a write to 0x01C");
+      check_counters();
+
+      // Clear a count that is not zero, then count from 0
+      $display("bench: CLIPPED_SYMBOLS cleared at a count of %0d", counted_clipped_symbols);
+      clear_clipped(random_word());
+      check_counters();
+      stream_symbols(7, 3);
+      drain();
+      check_counters();
+
+      // Clear while a clipped symbol's beats enter, which counts after the clear
+      $display("bench: clear while a clipped symbol is taken in, at a count of %0d", counted_clipped_symbols);
+      stream_symbol(10);
+      while (!(source_presenting && source_current.beat >= 6'd12)) @(negedge core_clk);
+      source_hold = 1'b1;
+      write_okay(CLIPPED_SYMBOLS_ADDRESS, random_word());
+      if (sequence_state[whole_pushed - 1] != SEQUENCE_STARTED) report_failure("the clipped symbol was not held in mid-symbol during the clear");
+      counted_clipped_symbols = 0;
+      source_hold = 1'b0;
+      drain();
+      check_counters();
+
+      // Clear while a counted symbol is still in the engine, which does not count again
+      stream_symbol(12);
+      while (sequence_state[whole_pushed - 1] != SEQUENCE_LOADED) @(negedge core_clk);
+      wait_core(20);
+      $display("bench: clear while a counted clipped symbol is processed, at a count of %0d", counted_clipped_symbols);
+      write_okay(CLIPPED_SYMBOLS_ADDRESS, random_word());
+      if (sequence_state[whole_pushed - 1] != SEQUENCE_LOADED) report_failure("the clipped symbol left the engine before the clear ended");
+      counted_clipped_symbols = 0;
+      drain();
+      clipped_decided = 0;
+      check_counters();
+    endtask
+
+    // An access, then a read of CLIPPED_SYMBOLS right behind it that must find the count
+    task automatic access_keeps_count(logic write, logic [11:0] address, logic [31:0] data, logic [2:0] size, logic [1:0] kind,
+                                      logic other, logic [1:0] expected, string name);
+      int id;
+      int read_id;
+      id = ahb_push(write, address, data, size, kind, other);
+      read_id = ahb_push(1'b0, CLIPPED_SYMBOLS_ADDRESS, 32'h0);
+      ahb_wait(read_id);
+      if (ahb_outcome(id) != expected) report_failure($sformatf("%s ended %s, expected %s", name, outcome_name(ahb_outcome(id)), outcome_name(expected)));
+      check_table_read(read_id, 32'(counted_clipped_symbols), {"CLIPPED_SYMBOLS after ", name});
+    endtask
+
+    // Clear against the count of a clipped symbol, one core_clk cycle at a time
+    // Each offset runs twice from a core reset with the same timing: once with a
+    // read, which shows whether the count went up before the register bank took
+    // the access, and once with a write, which clears. The first offset whose read
+    // misses the new count is the one at which the count and the clear meet on one
+    // core_clk edge, and the clear must win there.
+    localparam int COLLISION_OFFSETS = 24;
+    localparam int COLLISION_ACCESS_WAIT = 1;
+
+    real collision_phase_ns = -1.0;
+    int collision_last_beat = -1;
+    int collision_access_edge = -1;
+
+    task automatic sweep_clear_collision();
+      int meeting;
+      int last;
+      logic [31:0] value;
+      $display("bench: clear against a clipped symbol's count, stepped one core_clk cycle at a time");
+      load_case("clipping");
+      if (!case_clipped(0)) report_failure($sformatf("case %s symbol 0 does not clip", case_name));
+      meeting = -1;
+      last = COLLISION_OFFSETS - 1;
+      for (int offset = 0; offset <= last; offset++) begin
+
+        // Read: 2 if the count went up before the access edge, else 1
+        collision_trial(offset, 1'b0, value);
+        if (value == 32'd2) begin
+          $display("bench: offset %0d, the read returned 2, so the count went up before the access edge", offset);
+          if (meeting >= 0) report_failure($sformatf("the read at offset %0d saw the count again after it missed it at offset %0d", offset, meeting));
+        end else if (value == 32'd1) begin
+          $display("bench: offset %0d, the read returned 1, so the count went up at the access edge or later", offset);
+          if (offset == 0) report_failure("the read at offset 0 already misses the new count, so the sweep starts too late to find the collision");
+          if (meeting < 0) begin
+            meeting = offset;
+            last = offset + 2 < last ? offset + 2 : last;
+          end
+        end else begin
+          report_failure($sformatf("CLIPPED_SYMBOLS read 0x%08h at offset %0d, expected 1 or 2", value, offset));
+        end
+
+        // Write: 0 up to the collision, where the clear wins, and 1 after it
+        collision_trial(offset, 1'b1, value);
+        $display("bench: offset %0d, the write left %0d", offset, value);
+        if (meeting >= 0 && offset == meeting) begin
+          $display("bench: collision hit at offset %0d, where the clear and the count meet on one core_clk edge, and the clear left %0d", offset, value);
+        end
+        if (value != ((meeting >= 0 && offset > meeting) ? 32'd1 : 32'd0)) begin
+          report_failure($sformatf("CLIPPED_SYMBOLS is %0d after a clear at offset %0d, expected %0d (collision at offset %0d)", value, offset,
+                                   (meeting >= 0 && offset > meeting) ? 1 : 0, meeting));
+        end
+      end
+      if (meeting < 0) report_failure($sformatf("no read of offsets 0 to %0d missed the new count, so the collision was not hit", last));
+      else if (last < meeting + 1) report_failure($sformatf("the sweep ended at the collision offset %0d, with no offset after it", meeting));
+      drain();
+      clipped_decided = 0;
+    endtask
+
+    // One trial: a core reset, one clipped symbol counted, a second one held
+    // before its last beat, then that beat released and the access issued
+    task automatic collision_trial(int offset, logic write, output logic [31:0] value);
+      int serial;
+      int start_cycle;
+      int start_fab_cycle;
+      int last_beat;
+      int access_edge;
+      int id;
+      logic [1:0] outcome;
+      assert_core_reset();
+      wait_core(20);
+      release_core_reset();
+      wait_fab(10);
+      stream_symbol(0);
+      drain();
+
+      // Hold the second symbol before its last beat
+      serial = whole_pushed;
+      stream_symbol(0);
+      while (!(source_presenting && source_current.beat == 6'd32)) @(negedge core_clk);
+      source_hold = 1'b1;
+      while (source_presenting) @(negedge core_clk);
+      wait_core(20);
+
+      // Release the last beat and issue the access from the same clock phase every time
+      align_clock_phase();
+      start_cycle = core_cycle;
+      start_fab_cycle = fab_cycle;
+      fork
+        begin
+          repeat (offset + 1) @(negedge core_clk);
+          source_hold = 1'b0;
+        end
+        begin
+          wait_fab(COLLISION_ACCESS_WAIT);
+          id = ahb_push(write, CLIPPED_SYMBOLS_ADDRESS, write ? random_word() : 32'h0);
+        end
+      join
+      ahb_wait(id);
+      while (sequence_state[serial] == SEQUENCE_STARTED) @(negedge core_clk);
+      wait_core(10);
+      if (ahb_outcome(id) != AHB_OKAY) report_failure($sformatf("%s of CLIPPED_SYMBOLS at offset %0d ended %s", write ? "write" : "read", offset, outcome_name(ahb_outcome(id))));
+      if (write) begin
+        ahb_read(CLIPPED_SYMBOLS_ADDRESS, value, outcome);
+        if (outcome != AHB_OKAY) report_failure($sformatf("read of CLIPPED_SYMBOLS after the clear at offset %0d ended %s", offset, outcome_name(outcome)));
+        counted_clipped_symbols = int'(value[15:0]);
+        clipped_decided = 0;
+      end else begin
+        value = ahb_data(id);
+      end
+
+      // Every trial must take the last beat and the access at the same edges
+      last_beat = input_last_cycle[serial] - start_cycle - offset;
+      access_edge = ahb_accept_cycle[id % AHB_RECORDS] - start_fab_cycle;
+      if (collision_last_beat < 0) begin
+        collision_last_beat = last_beat;
+        collision_access_edge = access_edge;
+        $display("bench: the last beat is taken %0d core_clk edges after the offset and the access at fab_clk edge %0d", last_beat, access_edge);
+      end else if (last_beat != collision_last_beat || access_edge != collision_access_edge) begin
+        report_failure($sformatf("trial at offset %0d took the last beat %0d edges after the offset and the access at fab_clk edge %0d, not %0d and %0d",
+                                 offset, last_beat, access_edge, collision_last_beat, collision_access_edge));
+      end
+    endtask
+
+    // Wait for a fab_clk falling edge at the core_clk phase of the first such wait
+    task automatic align_clock_phase();
+      real phase;
+      real apart;
+      int tries;
+      tries = 0;
+      do begin
+        @(negedge fab_clk);
+        phase = $realtime - core_rise_ns;
+        apart = phase > collision_phase_ns ? phase - collision_phase_ns : collision_phase_ns - phase;
+        tries++;
+      end while (collision_phase_ns >= 0.0 && apart > 0.0005 && tries < 1000);
+      if (collision_phase_ns < 0.0) collision_phase_ns = phase;
+      else if (apart > 0.0005) report_failure($sformatf("no fab_clk edge in %0d found core_clk at the phase of %0.3f ns", tries, collision_phase_ns));
     endtask
 
     task automatic check_reset_values_but_control(logic [31:0] control);
@@ -946,6 +1187,66 @@
       check_counters();
       check_idle_status();
     endtask
+
+    // Count real clipped symbols from 0 to the top, hold there, clear and count again
+    // Every symbol clips and follows the one before at once, so the run takes
+    // about 54 million core_clk cycles. Its name is not in design.json.
+    localparam int LONG_PROGRESS_SYMBOLS = 4096;
+
+    task automatic run_clip_saturate_long();
+      int clipped[$];
+      int marks[5] = '{1000, 16384, 32768, 49152, CLIPPED_LIMIT - 1};
+      int next;
+      load_case("clipping");
+      for (int s = 0; s < case_symbol_count; s++) begin
+        if (case_clipped(s)) clipped.push_back(s);
+      end
+      if (clipped.size() == 0) report_failure($sformatf("case %s has no clipped symbol", case_name));
+
+      // Stretch the watchdog to 1,000 cycles a symbol
+      run_limit_ns = 1000.0 * real'(CLIPPED_LIMIT + 16) * core_period_ns;
+      reset_both();
+      check_reset_values();
+      program_tables(0, 1'b0);
+      tables_in_force = 0;
+
+      // Up to one below the top, read in mid-traffic and at idle on the way
+      next = 0;
+      foreach (marks[i]) begin
+        $display("bench: streaming clipped symbols up to %0d", marks[i]);
+        streaming = 1'b1;
+        while (whole_pushed < marks[i]) begin
+          stream_symbol(clipped[next % clipped.size()]);
+          next++;
+          if (whole_pushed % LONG_PROGRESS_SYMBOLS == 0) begin
+            $display("bench: %0d clipped symbols queued, %0d counted", whole_pushed, counted_clipped_symbols);
+            check_clipped_in_flight();
+          end
+        end
+        streaming = 1'b0;
+        drain();
+        check_counters();
+      end
+
+      // At the top, one more, and some more
+      for (int extra = 1; extra <= 4; extra++) begin
+        stream_symbol(clipped[next % clipped.size()]);
+        next++;
+        drain();
+        $display("bench: %0d clipped symbols in all, CLIPPED_SYMBOLS must read %0d", whole_pushed, counted_clipped_symbols);
+        check_counters();
+      end
+      if (counted_clipped_symbols != CLIPPED_LIMIT) report_failure($sformatf("the bench counted %0d clipped symbols, not %0d", counted_clipped_symbols, CLIPPED_LIMIT));
+
+      // Clear at the top and count again
+      $display("bench: CLIPPED_SYMBOLS cleared at %0d", counted_clipped_symbols);
+      clear_clipped(32'h0000_ffff);
+      check_counters();
+      stream_symbols(0, case_symbol_count);
+      drain();
+      check_counters();
+      check_idle_status();
+    endtask
 
     // Transfers to another slave while the engine works
     task automatic other_slave_traffic();
--- a/tb/bench_steps.svh
+++ b/tb/bench_steps.svh
@@ -255,6 +255,13 @@
       check_clipped_read(id, least, "in mid-traffic");
     endtask
 
+    // Clear CLIPPED_SYMBOLS while no clipped symbol can complete
+    task automatic clear_clipped(logic [31:0] data);
+      write_okay(CLIPPED_SYMBOLS_ADDRESS, data);
+      counted_clipped_symbols = 0;
+      clipped_decided = 0;
+    endtask
+
     task automatic check_idle_status();
       read_expect(STATUS_ADDRESS, 32'h0, 32'hffff_cfcf);
     endtask
--- a/tb/bench_streams.svh
+++ b/tb/bench_streams.svh
@@ -1,6 +1,7 @@
 // Sample source, decision sink and stream checks
 
-  localparam int MAX_SEQUENCES = 1024;
+  // The long run sends 65,554 whole symbols
+  localparam int MAX_SEQUENCES = 1 << 17;
 
   localparam int SINK_ALWAYS = 0;
   localparam int SINK_RANDOM = 1;
@@ -17,14 +18,14 @@
     logic        start;
     logic        prompt;
     logic        whole;
-    logic [15:0] serial;
+    logic [16:0] serial;
     logic [15:0] symbol;
     logic [5:0]  beat;
   } source_beat_t;
 
   typedef struct packed {
     logic [23:0] data;
-    logic [15:0] serial;
+    logic [16:0] serial;
     logic [15:0] symbol;
     logic [3:0]  beat;
   } expected_beat_t;
@@ -69,6 +70,9 @@
   int counted_input_errors = 0;
   int counted_clipped_symbols = 0;
 
+  // CLIPPED_SYMBOLS holds at its top value
+  localparam int CLIPPED_LIMIT = 65535;
+
   // Clipped symbols whose first decision beat was taken, which CLIPPED_SYMBOLS
   // must already hold, since a symbol is loaded long before it is decided
   int clipped_decided = 0;
@@ -178,7 +182,7 @@
       if (beat.beat == 6'd33) begin
         sequence_state[serial] = SEQUENCE_LOADED;
         input_last_cycle[serial] = core_cycle;
-        if (sequence_clipped[serial]) counted_clipped_symbols++;
+        if (sequence_clipped[serial] && counted_clipped_symbols < CLIPPED_LIMIT) counted_clipped_symbols++;
         for (int j = 0; j < 16; j++) begin
           expected_beat_t expected;
           expected.data = case_label_beat(int'(beat.symbol), j);
@@ -218,7 +222,7 @@
     end
     if (expected.beat == 4'd0) begin
       output_first_cycle[serial] = core_cycle;
-      if (sequence_clipped[serial]) clipped_decided++;
+      if (sequence_clipped[serial] && clipped_decided < CLIPPED_LIMIT) clipped_decided++;
     end
     if (expected.beat == 4'd15) begin
       output_last_cycle[serial] = core_cycle;
@@ -276,8 +280,12 @@
     decision_ready <= ready;
   endtask
 
+  // Time of the last core_clk rising edge, for the phase between the clocks
+  real core_rise_ns = 0.0;
+
   always @(posedge core_clk) begin
     core_cycle++;
+    core_rise_ns = $realtime;
     track_core_reset();
     check_streams();
     drive_source();
@@ -321,7 +329,7 @@
       beat.start = b == 0;
       beat.prompt = b < prompt_beats;
       beat.whole = whole;
-      beat.serial = 16'(serial);
+      beat.serial = 17'(serial);
       beat.symbol = 16'(symbol);
       beat.beat = 6'(b);
       source_queue.push_back(beat);
--- a/tb/hurley_ssbi_tb.sv
+++ b/tb/hurley_ssbi_tb.sv
@@ -116,6 +116,7 @@
       "core_reset_sweep": runs.run_core_reset_sweep();
       "registers":        runs.run_registers();
       "random":           runs.run_random();
+      "clip_saturate_long": runs.run_clip_saturate_long();
       default:            report_failure($sformatf("unknown run %s", test_name));
     endcase
     finish_bench();
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -6,11 +6,17 @@
 shift
 mkdir -p "$log_folder"
 
-# Take the runs and the first clock's period from design.json
-period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
-mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
+# Take the runs and the first clock's period from the design file (BENCH_DESIGN, else design.json).
+# BENCH_RUN names one run in place of the list.
+design=${BENCH_DESIGN:-design.json}
+period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
+if [ -n "${BENCH_RUN:-}" ]; then
+  runs=("$BENCH_RUN")
+else
+  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
+fi
 if [ "${#runs[@]}" -eq 0 ]; then
-  echo "bench: design.json lists no runs"
+  echo "bench: $design lists no runs"
   exit 1
 fi
 
