// Runs

  class bench_runs extends bench_steps;

    localparam real SYMBOL_INTERVAL_LIMIT = 832.0;
    localparam int SYMBOL_LATENCY_LIMIT = 1400;

    // A lone symbol's 23 passes each wait the loop latency of 10 cycles for
    // the write-back of the pass before, so its latency cannot be shorter.
    localparam int SYMBOL_LATENCY_FLOOR = 20 * 32 + 3 * 63 + 22 * 10;

    // Pass schedule of a lone symbol at n iterations: 4 + 8n transform passes,
    // 1 + n slices, and a wait of 10 cycles before every pass after the first
    function automatic int latency_floor(int iterations);
      return (4 + 8 * iterations) * 32 + (1 + iterations) * 63 + (4 + 9 * iterations) * 10;
    endfunction

    // From the first input beat, the 33 beats after it and every pass but the final slice
    function automatic int first_beat_floor(int iterations);
      return 33 + (4 + 8 * iterations) * 32 + iterations * 63 + (4 + 9 * iterations) * 10;
    endfunction

    // Engine cycles of one symbol, which the interval cannot beat
    function automatic int engine_work(int iterations);
      return 191 + 319 * iterations;
    endfunction

    // Check a lone symbol's latency against the pass schedule
    function automatic void check_latency_floor(int serial, int iterations);
      int latency;
      int first_latency;
      latency = output_last_cycle[serial] - input_last_cycle[serial];
      first_latency = output_first_cycle[serial] - input_first_cycle[serial];
      if (latency < latency_floor(iterations)) begin
        report_failure($sformatf("latency %0d cycles at an iteration count of %0d is below %0d, so a pass did not wait for the write-back", latency, iterations, latency_floor(iterations)));
      end
      if (first_latency < first_beat_floor(iterations)) begin
        report_failure($sformatf("first beat latency %0d cycles at an iteration count of %0d is below %0d", first_latency, iterations, first_beat_floor(iterations)));
      end
    endfunction

    // Check a steady-state interval against the engine's work, which it cannot beat
    // At one and three iterations the specification sets no interval, so the
    // work is also the bound, because the engine never idles in steady state.
    function automatic void check_interval_work(real interval, int iterations);
      if (interval < real'(engine_work(iterations))) begin
        report_failure($sformatf("interval %0.2f cycles at an iteration count of %0d is below the engine's %0d cycles of work", interval, iterations, engine_work(iterations)));
      end
      if (iterations != 2 && interval > real'(engine_work(iterations))) begin
        report_failure($sformatf("interval %0.2f cycles at an iteration count of %0d exceeds the engine's %0d cycles of work, so the engine idled", interval, iterations, engine_work(iterations)));
      end
    endfunction

    // Sustained traffic at two iterations, for throughput, latency and power
    task automatic run_workload();
      int latency;
      int first;
      int last;
      real interval;
      load_case("workload");
      for (int s = 0; s < case_symbol_count; s++) begin
        if (case_iterations(s) != 2) report_failure($sformatf("workload symbol %0d is not at two iterations", s));
      end
      reset_both();
      check_reset_values();
      program_tables(0, 1'b1);
      tables_in_force = 0;

      // Time a lone symbol in each slot
      for (int s = 0; s < 2; s++) begin
        stream_symbol(s);
        wait_received(s + 1);
        latency = output_last_cycle[s] - input_last_cycle[s];
        $display("bench: symbol %0d alone, last input beat to last decision beat %0d cycles", s, latency);
        if (latency > SYMBOL_LATENCY_LIMIT) report_failure($sformatf("latency %0d cycles exceeds %0d", latency, SYMBOL_LATENCY_LIMIT));
        if (latency < SYMBOL_LATENCY_FLOOR) report_failure($sformatf("latency %0d cycles is below %0d, so a pass did not wait for the write-back", latency, SYMBOL_LATENCY_FLOOR));
      end
      latency = output_last_cycle[0] - input_last_cycle[0];
      check_latency_floor(0, 2);

      // Stream the rest back to back
      stream_symbols(2, case_symbol_count - 2);
      drain();

      // Leave out the last symbol, which runs alone, and average over pairs
      last = whole_pushed - 2;
      first = last - 40;
      if (first < 4) report_failure("the workload case is too short for 40 intervals in steady state");
      interval = interval_cycles(first, last);
      $display("bench: interval over symbols %0d to %0d", first, last);
      $display("FIGURE symbol_latency_cycles %0d", latency);
      $display("FIGURE symbol_interval_cycles %0.2f", interval);
      if (interval > SYMBOL_INTERVAL_LIMIT) report_failure($sformatf("interval %0.2f cycles exceeds %0.0f", interval, SYMBOL_INTERVAL_LIMIT));
      check_interval_work(interval, 2);
      print_measure("symbol_interval_iterations_2", $sformatf("%0.2f", interval), "core_clk_cycles", $sformatf("<=%0.0f", SYMBOL_INTERVAL_LIMIT));
      print_measure("symbol_latency_iterations_2", $sformatf("%0d", latency), "core_clk_cycles", $sformatf("<=%0d", SYMBOL_LATENCY_LIMIT));
      print_measure("first_beat_latency_iterations_2", $sformatf("%0d", output_first_cycle[0] - input_first_cycle[0]), "core_clk_cycles", "-");
      check_counters();
      check_idle_status();
    endtask

    // Iteration counts 1 and 3, then a count that changes from symbol to symbol
    task automatic run_iterations();
      string names[3] = '{"iter1", "iter3", "mixed"};
      reset_both();
      check_reset_values();
      start_background_rewrites();
      foreach (names[i]) begin
        load_case(names[i]);
        tables_in_force = -1;
        if (names[i] != "mixed") time_iteration_count(case_iterations(0));
        source_gap_percent = names[i] == "mixed" ? 20 : 0;
        sink_mode = names[i] == "iter3" ? SINK_RANDOM : SINK_ALWAYS;
        stream_symbols(0, case_symbol_count);
        drain();
        check_counters();
      end
      stop_background_rewrites();
      check_idle_status();
    endtask

    // Time a lone symbol, then the interval over 40 symbols, as the workload run does
    task automatic time_iteration_count(int iterations);
      int lone;
      int first;
      int last;
      int latency;
      real interval;
      for (int s = 0; s < case_symbol_count; s++) begin
        if (case_iterations(s) != iterations) report_failure($sformatf("case %s symbol %0d does not have an iteration count of %0d", case_name, s, iterations));
      end
      source_gap_percent = 0;
      sink_mode = SINK_ALWAYS;

      // Lone symbol
      lone = whole_pushed;
      stream_symbol(0);
      while (sequence_state[lone] != SEQUENCE_DONE) @(negedge core_clk);
      latency = output_last_cycle[lone] - input_last_cycle[lone];
      $display("bench: symbol alone at an iteration count of %0d, last input beat to last decision beat %0d cycles", iterations, latency);
      check_latency_floor(lone, iterations);

      // Back to back, leaving out the last symbol, which runs alone
      stream_symbols(1, 45);
      drain();
      last = whole_pushed - 2;
      first = last - 40;
      interval = interval_cycles(first, last);
      $display("bench: interval at an iteration count of %0d over symbols %0d to %0d", iterations, first, last);
      check_interval_work(interval, iterations);
      print_measure($sformatf("symbol_interval_iterations_%0d", iterations), $sformatf("%0.2f", interval), "core_clk_cycles", $sformatf("<=%0d", engine_work(iterations)));
      print_measure($sformatf("symbol_latency_iterations_%0d", iterations), $sformatf("%0d", latency), "core_clk_cycles", "-");
      check_counters();
    endtask

    // Bit loading of 0 and 6 bits on every bin and saturating symbols, in test mode
    task automatic run_loading();
      string names[3] = '{"load0", "load6", "corners"};
      int edges;

      // Raise test_mode before the first clock edge, so that the first reset is passed straight through
      test_mode = 1'b1;
      reset_both();

      // Check that the core has left reset and that transfers end OKAY
      edges = 0;
      while (sample_ready !== 1'b1 && edges < 100) begin
        wait_core(1);
        edges++;
      end
      if (sample_ready !== 1'b1) report_failure("sample_ready still low 110 cycles after core_rst_n rose in test mode");
      else $display("bench: sample_ready high within %0d cycles of the reset release in test mode", edges + 10);
      check_reset_values();
      sink_mode = SINK_RANDOM;
      sink_ready_percent = 60;
      foreach (names[i]) begin
        load_case(names[i]);
        tables_in_force = -1;
        stream_symbols(0, case_symbol_count);
        drain();
        check_counters();
      end
      check_idle_status();
    endtask

    // Code rewrites of the inactive copy in mid-traffic, and unchanged coefficients
    task automatic run_rewrite();
      load_case("rewrite");
      reset_both();
      program_tables(0, 1'b1);
      tables_in_force = 0;
      sink_mode = SINK_RANDOM;
      sink_ready_percent = 75;
      source_gap_percent = 10;
      start_background_rewrites();
      streaming = 1'b1;
      for (int s = 0; s < case_symbol_count; s++) begin
        stream_symbol(s);
        if (s % 3 == 2) check_status_in_flight();
      end
      streaming = 1'b0;
      drain();
      stop_background_rewrites();
      verify_tables();
      check_counters();
      check_idle_status();
    endtask

    // A long decision stall, then the interval, at two iterations and with changing counts
    task automatic run_decision_stall();
      int first;
      real interval;
      real work;
      load_case("workload");
      reset_both();
      program_tables(0, 1'b0);
      tables_in_force = 0;

      // Two iterations
      streaming = 1'b1;
      fork
        stream_symbols(0, 58);
      join_none
      wait_received(11);
      $display("bench: decision_ready held low for 2000 cycles after symbol 10");
      sink_hold = 1'b1;
      wait_core(2000);
      sink_hold = 1'b0;
      drain();
      interval = interval_cycles(whole_pushed - 42, whole_pushed - 2);
      $display("bench: interval over symbols %0d to %0d after the stall", whole_pushed - 42, whole_pushed - 2);
      $display("FIGURE symbol_interval_cycles %0.2f", interval);
      if (interval > SYMBOL_INTERVAL_LIMIT) report_failure($sformatf("interval %0.2f cycles after a stall exceeds %0.0f", interval, SYMBOL_INTERVAL_LIMIT));
      check_counters();

      // Changing iteration counts
      load_case("mixed");
      tables_in_force = -1;
      first = whole_pushed;
      streaming = 1'b1;
      fork
        stream_symbols(0, 3 * case_symbol_count);
      join_none
      wait_received(first + 11);
      $display("bench: decision_ready held low for 2000 cycles after symbol %0d", first + 10);
      sink_hold = 1'b1;
      wait_core(2000);
      sink_hold = 1'b0;
      drain();
      work = 0.0;
      for (int s = whole_pushed - 41; s < whole_pushed - 1; s++) work += 191.0 + 319.0 * real'(sequence_iterations[s]);
      interval = interval_cycles(whole_pushed - 42, whole_pushed - 2);
      $display("bench: interval with changing iteration counts %0.2f cycles, engine work %0.2f cycles a symbol", interval, work / 40.0);
      check_counters();

      // The FIFO at its 20 beats
      fill_decision_fifo();
      check_counters();
      check_idle_status();
    endtask

    // Fill the decision FIFO to its 20 beats, once at each store position
    // A round lets 12 of a symbol's 16 queued beats go, so that the waiting final
    // slice issues with 4 left, and then takes the 20 beats that it finds. Each
    // round moves the FIFO's pointers on by 32 beats, so 19 rounds meet every
    // position of its store of 19 beats.
    localparam int FIFO_BEATS = 20;
    localparam int FIFO_ROUNDS = 19;

    task automatic fill_decision_fifo();
      int full_rounds = 0;
      load_case("workload");
      tables_in_force = -1;
      $display("bench: decision FIFO filled to %0d beats in %0d rounds", FIFO_BEATS, FIFO_ROUNDS);
      sink_hold = 1'b1;
      streaming = 1'b1;
      fork
        stream_symbols(0, 2 * FIFO_ROUNDS + 2);
      join_none
      for (int round = 0; round < FIFO_ROUNDS; round++) begin
        wait_core(2000);
        take_held_beats(12);
        wait_core(150);
        take_held_beats(FIFO_BEATS);
        if (sink_run >= FIFO_BEATS) full_rounds++;
        else report_failure($sformatf("round %0d: the decision FIFO gave %0d beats back to back, not %0d", round, sink_run, FIFO_BEATS));
      end
      $display("bench: the decision FIFO gave %0d beats back to back in %0d of %0d rounds", FIFO_BEATS, full_rounds, FIFO_ROUNDS);
      sink_hold = 1'b0;
      drain();
    endtask

    // Malformed start flags and source stalls
    task automatic run_malformed();
      load_case("random");
      reset_both();
      program_tables(0, 1'b0);
      tables_in_force = 0;
      source_gap_percent = 30;
      sink_mode = SINK_RANDOM;
      sink_ready_percent = 60;
      streaming = 1'b1;

      // Beats before any start
      repeat (3) queue_stray_beat();
      counted_input_errors += 3;
      for (int s = 0; s < case_symbol_count; s++) begin

        // Symbols cut short by the next start
        if (s == 3) begin
          queue_partial_symbol((s + 2) % case_symbol_count, 12);
          counted_input_errors++;
        end
        if (s == 6) begin
          queue_partial_symbol(s, 33);
          counted_input_errors++;
        end
        if (s == 10) begin
          queue_partial_symbol((s + 1) % case_symbol_count, 1);
          counted_input_errors++;
        end
        stream_symbol(s);

        // Beats after a whole symbol
        if (s == 8) begin
          repeat (2) queue_stray_beat();
          counted_input_errors += 2;
        end

        // A long stall in mid-symbol
        if (s == 12) begin
          while (source_queue.size() > 16) @(negedge core_clk);
          $display("bench: source stalled for 3000 cycles in mid-symbol");
          source_hold = 1'b1;
          wait_core(3000);
          source_hold = 1'b0;
        end
      end
      streaming = 1'b0;
      drain();
      check_counters();

      // Restarts of a symbol that waits for its busy slot
      // Two symbols fill both slots, and the third, which must wait for the first
      // one's slot, is cut short after its start beat and after its prefix. The
      // restart takes the cut symbol's place, so its two prefix beats leave the
      // skid buffer at once and its first two data beats find room there.
      source_gap_percent = 0;
      sink_mode = SINK_ALWAYS;
      for (int cut = 1; cut <= 2; cut++) begin
        string cut_beats;
        cut_beats = cut == 1 ? "start beat" : "two prefix beats";
        $display("bench: restart of a waiting symbol cut after its %s", cut_beats);
        streaming = 1'b1;
        stream_symbol(0);
        stream_symbol(1);
        queue_partial_symbol(2, cut);
        counted_input_errors++;
        stream_symbol(2, 4);
        streaming = 1'b0;
        drain();
      end
      check_counters();
      check_idle_status();
    endtask

    // Core reset in mid-traffic, with accesses during and right after it
    task automatic run_core_reset();
      logic [31:0] data;
      logic [1:0] outcome;
      int id;
      load_case("workload");
      for (int s = 0; s < case_symbol_count; s++) begin
        if (case_iterations(s) != 2) report_failure($sformatf("workload symbol %0d is not at the reset iteration count", s));
      end
      reset_both();
      program_tables(0, 1'b1);
      tables_in_force = 0;

      // Reset while symbols flow both ways
      streaming = 1'b1;
      fork
        stream_symbols(0, 16);
      join_none
      wait_received(4);
      while (!(source_presenting && source_current.beat > 6'd4 && source_current.beat < 6'd30)) @(negedge core_clk);
      assert_core_reset();
      wait_fab(4);
      ahb_read(CONTROL_ADDRESS, data, outcome);
      if (outcome != AHB_ERROR) report_failure($sformatf("read of CONTROL during core reset ended %s", outcome_name(outcome)));
      ahb_write(CONTROL_ADDRESS, 32'h13, outcome);
      if (outcome != AHB_ERROR) report_failure($sformatf("write of CONTROL during core reset ended %s", outcome_name(outcome)));
      wait_core(20);

      // Access both ports in the first cycle after the release
      release_core_reset();
      id = ahb_push(1'b0, EQUALIZER_BASE + 12'd20, 32'h0);
      if (source_presenting) $display("bench: core reset released with a sample beat waiting");
      else report_failure("no sample beat waits as the core reset ends");
      ahb_wait(id);
      $display("bench: read in the first fab_clk cycle after the core reset ended %s", outcome_name(ahb_outcome(id)));
      if (ahb_outcome(id) == AHB_OKAY) check_table_read(id, {4'h0, equalizer_shadow[5]}, "EQUALIZER[5]");
      read_when_ready(CONTROL_ADDRESS, data);
      if (data !== CONTROL_RESET) report_failure($sformatf("CONTROL is 0x%08h after a core reset and an ERROR write", data));
      drain();
      check_counters();

      // Reset with the decision port stalled and the FIFO full
      $display("bench: core reset with decision_ready low");
      sink_hold = 1'b1;
      streaming = 1'b1;
      fork
        stream_symbols(0, 10);
      join_none
      wait_core(4000);
      assert_core_reset();
      wait_core(30);
      release_core_reset();
      sink_hold = 1'b0;
      drain();
      check_counters();
      verify_tables();
      check_idle_status();
      time_core_release();
    endtask

    // Time the first transfer of each port after a core reset
    // The streaming ports get a whole symbol offered during the reset. The
    // AHB-Lite port gets one CONTROL read in each trial, with its address phase
    // at the k-th fab_clk edge after the release.
    localparam int CORE_RELEASE_PROBES = 8;
    localparam int CORE_RELEASE_ERROR_EDGES = 5;

    task automatic time_core_release();
      int sample_edges;
      int decision_edges;
      int first_okay;
      int id;
      int edge_count;
      $display("bench: first transfers after a core reset");
      assert_core_reset();
      stream_symbol(0);
      wait_core(20);
      if (!source_presenting || !source_current.start) report_failure("no start beat waits as the core reset ends");
      release_core_reset();
      wait_received(symbols_received + 1);
      sample_edges = sample_after_core_release;
      decision_edges = decision_after_core_release;
      $display("bench: after the core reset, the first sample beat was taken at edge %0d and the first decision beat at edge %0d", sample_edges, decision_edges);
      if (sample_edges <= 2) report_failure($sformatf("the sample port took a beat at edge %0d after the core reset, inside the synchronizer's reach", sample_edges));
      if (decision_edges < sample_edges + first_beat_floor(2)) report_failure($sformatf("the first decision beat came %0d edges after the core reset", decision_edges));
      print_measure("core_reset_to_sample_beat", $sformatf("%0d", sample_edges), "core_clk_cycles", "-");
      print_measure("core_reset_to_decision_beat", $sformatf("%0d", decision_edges), "core_clk_cycles", "-");
      drain();
      check_counters();

      // One probe a trial, since a probe that ends with ERROR would hide the edges behind it
      first_okay = 0;
      for (int k = 1; k <= CORE_RELEASE_PROBES; k++) begin
        assert_core_reset();
        wait_fab(4);
        if (k == 1) id = ahb_push(1'b0, CONTROL_ADDRESS, 32'h0);
        @(negedge fab_clk);
        core_rst_n = 1'b1;
        if (k > 1) begin
          repeat (k - 2) @(negedge fab_clk);
          id = ahb_push(1'b0, CONTROL_ADDRESS, 32'h0);
        end
        ahb_wait(id);
        edge_count = ahb_accept_cycle[id % AHB_RECORDS] - core_release_fab_cycle;
        $display("bench: CONTROL read at fab_clk edge %0d after the core reset ended %s", edge_count, outcome_name(ahb_outcome(id)));
        if (edge_count != k) report_failure($sformatf("probe %0d came at edge %0d after the core reset", k, edge_count));
        if (ahb_outcome(id) == AHB_OKAY) begin
          if (first_okay == 0) first_okay = edge_count;
          check_table_read(id, CONTROL_RESET, "CONTROL after a core reset");
        end else if (first_okay != 0 || edge_count > CORE_RELEASE_ERROR_EDGES) begin
          report_failure($sformatf("a transfer at edge %0d after the core reset ended %s", edge_count, outcome_name(ahb_outcome(id))));
        end
      end
      if (first_okay == 0) report_failure("no AHB-Lite transfer ended OKAY after the core reset");
      print_measure("core_reset_to_ahb_transfer", $sformatf("%0d", first_okay), "fab_clk_cycles", $sformatf("<=%0d", CORE_RELEASE_ERROR_EDGES + 1));
      check_counters();
      check_idle_status();
    endtask

    // Fabric reset in mid-traffic
    task automatic run_fabric_reset();
      int id;
      int cut_id;
      int control_id;
      int write_id;
      int read_id;
      int count;
      logic [31:0] marker;
      logic [31:0] earlier;
      logic [31:0] cut;
      load_case("workload");
      reset_both();
      program_tables(0, 1'b0);
      tables_in_force = 0;
      streaming = 1'b1;
      fork
        stream_symbols(0, 24);
      join_none
      wait_received(2);

      // Reset with a write half way across, then a write and a read in the first two cycles
      for (int trial = 0; trial < 4; trial++) begin
        marker = 32'h0a50_0000 | 32'(trial);
        id = ahb_push(1'b1, CHANNEL_BASE, 32'h05a0_0000 | 32'(trial));
        wait_fab(2 + trial);
        fabric_reset(2 + trial % 2);
        write_id = ahb_push(1'b1, CHANNEL_BASE, marker);
        read_id = ahb_push(1'b0, CHANNEL_BASE, 32'h0);
        if (!source_presenting) report_failure("no sample beat waits as the fabric reset ends");
        ahb_wait(read_id);
        channel_shadow[0] = marker[27:0];
        $display("bench: fabric reset %0d, the write across it ended %s", trial, outcome_name(ahb_outcome(id)));
        if (ahb_outcome(id) == AHB_ERROR) report_failure("a write interrupted by a fabric reset ended ERROR");
        if (ahb_outcome(write_id) != AHB_OKAY) report_failure($sformatf("write in the first cycle after a fabric reset ended %s", outcome_name(ahb_outcome(write_id))));
        check_table_read(read_id, marker, "CHANNEL[0] right after a fabric reset");
        wait_fab(10);
      end

      // Reset while a slice holds a table access off
      // The transfers that follow read a register and both tables, in an order
      // that changes, and each must get its own answer.
      for (int delay = 1; delay <= 8; delay++) begin
        earlier = 32'h00e0_0000 | 32'(delay);
        cut = 32'h00f0_0000 | 32'(delay);
        write_okay(EQUALIZER_BASE, earlier);
        count = decision_starts_taken;
        while (decision_starts_taken == count) @(negedge fab_clk);
        if (delay % 2 == 0) cut_id = ahb_push(1'b0, EQUALIZER_BASE, 32'h0);
        else cut_id = ahb_push(1'b1, EQUALIZER_BASE, cut);
        wait_fab(delay);
        fabric_reset(2);
        if (delay % 4 < 2) begin
          control_id = ahb_push(1'b0, CONTROL_ADDRESS, 32'h0);
          read_id = ahb_push(1'b0, CHANNEL_BASE, 32'h0);
        end else begin
          read_id = ahb_push(1'b0, CHANNEL_BASE, 32'h0);
          control_id = ahb_push(1'b0, CONTROL_ADDRESS, 32'h0);
        end
        id = ahb_push(1'b0, EQUALIZER_BASE, 32'h0);
        ahb_wait(id);
        $display("bench: fabric reset %0d fab_clk cycles into a table %s held off by a slice, which ended %s",
                 delay, delay % 2 == 0 ? "read " : "write", outcome_name(ahb_outcome(cut_id)));
        if (ahb_outcome(cut_id) == AHB_ERROR) report_failure("a table access cut by a fabric reset ended ERROR");
        check_table_read(read_id, {4'h0, channel_shadow[0]}, "CHANNEL[0] after a table access was cut by a fabric reset");
        check_table_read(control_id, {27'h0, control_copy, 2'b00, 2'(control_iterations)}, "CONTROL after a table access was cut by a fabric reset");
        if (ahb_outcome(id) != AHB_OKAY) begin
          report_failure($sformatf("read of EQUALIZER[0] after a fabric reset ended %s", outcome_name(ahb_outcome(id))));
        end else if (ahb_data(id) !== earlier && (delay % 2 == 0 || ahb_data(id) !== cut)) begin
          report_failure($sformatf("EQUALIZER[0] reads 0x%08h after a cut access, expected 0x%08h or the cut write's value", ahb_data(id), earlier));
        end
        equalizer_shadow[0] = ahb_data(id);
      end
      drain();
      check_counters();

      // CONTROL across a fabric reset, with no traffic
      id = ahb_push(1'b1, CONTROL_ADDRESS, 32'h13);
      wait_fab(3);
      fabric_reset(3);
      write_id = ahb_push(1'b1, CONTROL_ADDRESS, 32'h11);
      read_id = ahb_push(1'b0, CONTROL_ADDRESS, 32'h0);
      ahb_wait(read_id);
      if (ahb_outcome(id) == AHB_ERROR) report_failure("a CONTROL write cut by a fabric reset ended ERROR");
      if (ahb_outcome(write_id) != AHB_OKAY) report_failure("CONTROL write right after a fabric reset did not end OKAY");
      check_table_read(read_id, 32'h11, "CONTROL right after a fabric reset");
      write_control(2, 1'b0);
      check_idle_status();
      time_fabric_release();
    endtask

    // Time the first transfer of each port after a fabric reset
    // Both streaming ports move a beat in every cycle across the reset: the
    // sink drains a symbol's 16 queued beats and the source loads the next
    // symbol into a free slot. Neither port is in the fabric's domain, so each
    // must take a beat during the reset and at the first edge after it.
    task automatic time_fabric_release();
      int sample_during;
      int decision_during;
      int id;
      int edge_count;
      $display("bench: first transfers after a fabric reset");
      sink_hold = 1'b1;
      stream_symbol(0);
      while (decision_valid !== 1'b1) @(negedge core_clk);
      wait_core(100);

      // Reset with both streams running, and a read in the first cycle after it
      @(negedge fab_clk);
      fab_reset_request = 1'b1;
      sink_hold = 1'b0;
      stream_symbol(1);
      @(negedge fab_rst_n);
      sample_during = beats_accepted;
      decision_during = beats_received;
      wait_fab(4);
      fab_reset_request = 1'b0;
      id = ahb_push(1'b0, CONTROL_ADDRESS, 32'h0);
      @(posedge fab_rst_n);
      sample_during = beats_accepted - sample_during;
      decision_during = beats_received - decision_during;
      ahb_wait(id);
      edge_count = ahb_accept_cycle[id % AHB_RECORDS] - fabric_release_fab_cycle;
      $display("bench: during the fabric reset %0d sample and %0d decision beats were taken", sample_during, decision_during);
      $display("bench: after the fabric reset, the first sample beat was taken at edge %0d, the first decision beat at edge %0d and the first AHB-Lite transfer at edge %0d",
               sample_after_fabric_release, decision_after_fabric_release, edge_count);
      if (sample_during == 0 || decision_during == 0) report_failure("a streaming port stopped during the fabric reset");
      if (sample_after_fabric_release != 1) report_failure($sformatf("the sample port did not take a beat at the first edge after the fabric reset (%0d)", sample_after_fabric_release));
      if (decision_after_fabric_release != 1) report_failure($sformatf("the decision port did not take a beat at the first edge after the fabric reset (%0d)", decision_after_fabric_release));
      if (edge_count != 1 || ahb_outcome(id) != AHB_OKAY) begin
        report_failure($sformatf("the first AHB-Lite transfer came at edge %0d after the fabric reset and ended %s", edge_count, outcome_name(ahb_outcome(id))));
      end
      check_table_read(id, {27'h0, control_copy, 2'b00, 2'(control_iterations)}, "CONTROL in the first cycle after a fabric reset");
      print_measure("fabric_reset_to_sample_beat", $sformatf("%0d", sample_after_fabric_release), "core_clk_cycles", "<=1");
      print_measure("fabric_reset_to_decision_beat", $sformatf("%0d", decision_after_fabric_release), "core_clk_cycles", "<=1");
      print_measure("fabric_reset_to_ahb_transfer", $sformatf("%0d", edge_count), "fab_clk_cycles", "<=1");
      drain();
      check_counters();
      check_idle_status();
    endtask

    // Assert fab_rst_n for some cycles
    // Transfers that the caller queues on return start in the cycle in which it rises.
    task automatic fabric_reset(int cycles);
      @(negedge fab_clk);
      fab_reset_request = 1'b1;
      wait_fab(cycles);
      fab_reset_request = 1'b0;
    endtask

    // Short core_rst_n pulses around a register write, read back to back
    localparam logic [31:0] SWEEP_CONTROL = 32'h0000_0013;
    localparam logic [27:0] SWEEP_EQUALIZER = 28'h0a5_a5a5;
    localparam logic [27:0] SWEEP_CHANNEL = 28'h05a_5a5a;

    task automatic run_core_reset_sweep();
      real widths[4] = '{0.5, 1.0, 2.0, 5.0};
      int duration;
      int trials;
      int id;
      logic [31:0] data;
      load_case("workload");
      reset_both();
      program_tables(0, 1'b0);
      tables_in_force = 0;

      // Give the unused bin 0 words values of their own
      write_okay(EQUALIZER_BASE, {4'h0, SWEEP_EQUALIZER});
      write_okay(CHANNEL_BASE, {4'h0, SWEEP_CHANNEL});
      equalizer_shadow[0] = SWEEP_EQUALIZER;
      channel_shadow[0] = SWEEP_CHANNEL;

      // Time an undisturbed write
      @(negedge fab_clk);
      id = ahb_push(1'b1, CONTROL_ADDRESS, SWEEP_CONTROL);
      ahb_wait(id);
      duration = int'((ahb_end_ns[id % AHB_RECORDS] - ahb_accept_ns[id % AHB_RECORDS]) / fab_period_ns);
      $display("bench: a CONTROL write takes %0d fab_clk cycles", duration);
      read_expect(CONTROL_ADDRESS, SWEEP_CONTROL);
      write_okay(CONTROL_ADDRESS, CONTROL_RESET);

      trials = 0;
      foreach (widths[w]) begin
        for (int cycle = 0; cycle <= duration + 2; cycle++) begin
          for (int step = 0; step < 10; step++) begin
            sweep_trial(widths[w], real'(cycle) * fab_period_ns + real'(step) * 0.25);
            trials++;
          end
        end
        $display("bench: %0.1f ns pulses done, %0d trials so far", widths[w], trials);
      end

      // The engine must work with the tables it kept
      streaming = 1'b1;
      stream_symbols(1, 4);
      drain();
      check_counters();
    endtask

    task automatic sweep_trial(real width_ns, real offset_ns);
      int ids[5];
      real edge_ns;
      real pulse_start_ns;
      real pulse_end_ns;
      logic [31:0] data;
      logic [1:0] outcome;
      string label;
      @(negedge fab_clk);

      // The write's address phase is taken at the second rising edge from here
      edge_ns = $realtime + 1.5 * fab_period_ns;
      ids[0] = ahb_push(1'b1, CONTROL_ADDRESS, SWEEP_CONTROL);
      ids[1] = ahb_push(1'b0, EQUALIZER_BASE, 32'h0);
      ids[2] = ahb_push(1'b0, CONTROL_ADDRESS, 32'h0);
      ids[3] = ahb_push(1'b0, CHANNEL_BASE, 32'h0);
      ids[4] = ahb_push(1'b0, EQUALIZER_BASE + 12'd252, 32'h0);
      #(edge_ns + offset_ns - $realtime);
      pulse_start_ns = $realtime;
      core_rst_n = 1'b0;
      void'(forget_symbols_in_flight());
      #(width_ns);
      core_rst_n = 1'b1;
      pulse_end_ns = $realtime;
      ahb_wait(ids[4]);

      // Each read that ends OKAY returns its own data
      label = $sformatf("after a %0.2f ns core reset %0.2f ns into a CONTROL write", width_ns, offset_ns);
      if (ahb_outcome(ids[0]) == AHB_ABORTED) report_failure($sformatf("CONTROL write aborted %s", label));
      if (ahb_outcome(ids[1]) == AHB_OKAY) check_table_read(ids[1], {4'h0, SWEEP_EQUALIZER}, {"EQUALIZER[0] ", label});
      if (ahb_outcome(ids[3]) == AHB_OKAY) check_table_read(ids[3], {4'h0, SWEEP_CHANNEL}, {"CHANNEL[0] ", label});
      if (ahb_outcome(ids[4]) == AHB_OKAY) check_table_read(ids[4], {4'h0, equalizer_shadow[63]}, {"EQUALIZER[63] ", label});
      if (ahb_outcome(ids[2]) == AHB_OKAY && ahb_data(ids[2]) !== CONTROL_RESET) begin
        if (ahb_data(ids[2]) !== SWEEP_CONTROL || ahb_outcome(ids[0]) != AHB_OKAY || ahb_accept_ns[ids[2] % AHB_RECORDS] > pulse_end_ns + 2.0 * core_period_ns) begin
          report_failure($sformatf("CONTROL read 0x%08h %s, write ended %s", ahb_data(ids[2]), label, outcome_name(ahb_outcome(ids[0]))));
        end
      end

      // A transfer pending as the reset falls gets its ERROR response within
      // three fab_clk cycles, so it ends within five
      foreach (ids[i]) begin
        if (ahb_accept_ns[ids[i] % AHB_RECORDS] < pulse_start_ns && ahb_end_ns[ids[i] % AHB_RECORDS] > pulse_start_ns &&
            ahb_end_ns[ids[i] % AHB_RECORDS] > pulse_start_ns + 5.0 * fab_period_ns + 0.01) begin
          report_failure($sformatf("transfer %0d ended %0.2f ns after the reset fell %s", i, ahb_end_ns[ids[i] % AHB_RECORDS] - pulse_start_ns, label));
        end
      end

      // Five fab_clk cycles after the release every transfer ends OKAY, and
      // the reset leaves CONTROL at its reset value, whatever the write's response
      while ($realtime < pulse_end_ns + 5.0 * fab_period_ns) @(negedge fab_clk);
      ahb_read(CONTROL_ADDRESS, data, outcome);
      if (outcome != AHB_OKAY) begin
        report_failure($sformatf("read of CONTROL ended %s five fab_clk cycles %s", outcome_name(outcome), label));
      end else if (data !== CONTROL_RESET) begin
        report_failure($sformatf("CONTROL is 0x%08h %s, write ended %s", data, label, outcome_name(ahb_outcome(ids[0]))));
      end
      control_iterations = 2;
      control_copy = 1'b0;
    endtask

    // Register map, unsupported accesses and bus sequences
    task automatic run_registers();
      int ids[$];
      int id;
      logic [31:0] word;
      logic [31:0] before_equalizer;
      logic [11:0] unmapped[8] = '{12'h014, 12'h018, 12'h100, 12'h3fc, 12'h500, 12'h7fc, 12'h900, 12'hffc};
      reset_both();
      check_reset_values();

      // CONTROL fields
      $display("bench: CONTROL fields");
      write_okay(CONTROL_ADDRESS, 32'h0);
      read_expect(CONTROL_ADDRESS, 32'h1);
      write_okay(CONTROL_ADDRESS, 32'h3);
      read_expect(CONTROL_ADDRESS, 32'h3);
      write_okay(CONTROL_ADDRESS, 32'h11);
      read_expect(CONTROL_ADDRESS, 32'h11);
      write_okay(CONTROL_ADDRESS, 32'hffff_ffff);
      read_expect(CONTROL_ADDRESS, 32'h13);
      write_okay(CONTROL_ADDRESS, 32'hffff_ffee);
      read_expect(CONTROL_ADDRESS, 32'h2);

      // Every table word with random data, top bits ignored
      $display("bench: table words with random data");
      for (int k = 0; k < 64; k++) begin
        word = 32'(random_below(32'h7fff_ffff)) ^ {random_below(2) == 0, 31'h0};
        ids.push_back(ahb_push(1'b1, EQUALIZER_BASE + 12'(4 * k), word));
        equalizer_shadow[k] = word[27:0];
        word = 32'(random_below(32'h7fff_ffff)) ^ {random_below(2) == 0, 31'h0};
        ids.push_back(ahb_push(1'b1, CHANNEL_BASE + 12'(4 * k), word));
        channel_shadow[k] = word[27:0];
      end
      tables_known = 1'b1;
      ahb_wait(ids[ids.size() - 1]);
      foreach (ids[i]) begin
        if (ahb_outcome(ids[i]) != AHB_OKAY) report_failure($sformatf("table write %0d ended %s", i, outcome_name(ahb_outcome(ids[i]))));
      end
      verify_tables();

      // Unsupported accesses end with ERROR and change nothing
      $display("bench: unsupported sizes, unaligned and unmapped addresses");
      ids.delete();
      ids.push_back(ahb_push(1'b1, CONTROL_ADDRESS, 32'h13, 3'd0));
      ids.push_back(ahb_push(1'b1, CONTROL_ADDRESS, 32'h13, 3'd1));
      ids.push_back(ahb_push(1'b0, CONTROL_ADDRESS, 32'h0, 3'd0));
      ids.push_back(ahb_push(1'b1, EQUALIZER_BASE + 12'd4, 32'h0, 3'd1));
      ids.push_back(ahb_push(1'b1, CHANNEL_BASE + 12'd8, 32'h0, 3'd0));
      ids.push_back(ahb_push(1'b1, 12'h001, 32'h13));
      ids.push_back(ahb_push(1'b1, EQUALIZER_BASE + 12'd6, 32'h0));
      ids.push_back(ahb_push(1'b0, CHANNEL_BASE + 12'd3, 32'h0));
      foreach (unmapped[i]) begin
        ids.push_back(ahb_push(1'b1, unmapped[i], 32'hffff_ffff));
        ids.push_back(ahb_push(1'b0, unmapped[i], 32'h0));
      end
      ahb_wait(ids[ids.size() - 1]);
      foreach (ids[i]) begin
        if (ahb_outcome(ids[i]) != AHB_ERROR) report_failure($sformatf("unsupported access %0d ended %s", i, outcome_name(ahb_outcome(ids[i]))));
      end
      read_expect(CONTROL_ADDRESS, 32'h2);
      verify_tables();

      // Writes to read-only registers change nothing
      $display("bench: writes to read-only registers");
      ids.delete();
      ids.push_back(ahb_push(1'b1, STATUS_ADDRESS, 32'hffff_ffff));
      ids.push_back(ahb_push(1'b1, SYMBOLS_IN_ADDRESS, 32'hffff_ffff));
      ids.push_back(ahb_push(1'b1, SYMBOLS_OUT_ADDRESS, 32'hffff_ffff));
      ids.push_back(ahb_push(1'b1, INPUT_ERRORS_ADDRESS, 32'hffff_ffff));
      ahb_wait(ids[ids.size() - 1]);
      foreach (ids[i]) begin
        if (ahb_outcome(ids[i]) != AHB_OKAY) report_failure($sformatf("write to read-only register %0d ended %s", i, outcome_name(ahb_outcome(ids[i]))));
      end
      check_reset_values_but_control(32'h2);

      // Back-to-back mixes of IDLE, SEQ, other slaves' transfers and errors
      $display("bench: mixed back-to-back transfers");
      ids.delete();
      ids.push_back(ahb_push(1'b1, EQUALIZER_BASE + 12'd8, 32'h0123_4567));
      ids.push_back(ahb_push(1'b0, 12'h0, 32'h0, 3'd2, TRANSFER_IDLE));
      ids.push_back(ahb_push(1'b0, EQUALIZER_BASE + 12'd8, 32'h0));
      ids.push_back(ahb_push(1'b0, 12'h4, 32'h0, 3'd2, TRANSFER_NONSEQ, 1'b1));
      ids.push_back(ahb_push(1'b0, CHANNEL_BASE + 12'd12, 32'h0));
      ids.push_back(ahb_push(1'b0, EQUALIZER_BASE + 12'd16, 32'h0, 3'd2, TRANSFER_NONSEQ));
      ids.push_back(ahb_push(1'b0, EQUALIZER_BASE + 12'd20, 32'h0, 3'd2, TRANSFER_SEQ));
      ids.push_back(ahb_push(1'b0, EQUALIZER_BASE + 12'd24, 32'h0, 3'd2, TRANSFER_SEQ));
      ids.push_back(ahb_push(1'b0, EQUALIZER_BASE + 12'd28, 32'h0, 3'd2, TRANSFER_SEQ));
      ids.push_back(ahb_push(1'b1, 12'h8, 32'hffff_ffff, 3'd2, TRANSFER_NONSEQ, 1'b1));
      ids.push_back(ahb_push(1'b0, 12'h500, 32'h0));
      ids.push_back(ahb_push(1'b0, CHANNEL_BASE + 12'd36, 32'h0));
      ids.push_back(ahb_push(1'b1, CONTROL_ADDRESS, 32'h13, 3'd0));
      ids.push_back(ahb_push(1'b1, CONTROL_ADDRESS, 32'h11));
      ids.push_back(ahb_push(1'b0, CONTROL_ADDRESS, 32'h0));
      ahb_wait(ids[ids.size() - 1]);
      equalizer_shadow[2] = 28'h123_4567;
      check_table_read(ids[2], 32'h0123_4567, "EQUALIZER[2] after an IDLE transfer");
      check_table_read(ids[4], {4'h0, channel_shadow[3]}, "CHANNEL[3] after another slave's transfer");
      for (int i = 0; i < 4; i++) check_table_read(ids[5 + i], {4'h0, equalizer_shadow[4 + i]}, $sformatf("EQUALIZER[%0d] in a burst", 4 + i));
      if (ahb_outcome(ids[10]) != AHB_ERROR) report_failure("read of 0x500 did not end ERROR");
      check_table_read(ids[11], {4'h0, channel_shadow[9]}, "CHANNEL[9] right after an ERROR");
      if (ahb_outcome(ids[12]) != AHB_ERROR) report_failure("byte write of CONTROL did not end ERROR");
      if (ahb_outcome(ids[13]) != AHB_OKAY) report_failure("CONTROL write right after an ERROR did not end OKAY");
      check_table_read(ids[14], 32'h11, "CONTROL after an ERROR and a write");
      write_control(2, 1'b0);
      verify_tables();
    endtask

    task automatic check_reset_values_but_control(logic [31:0] control);
      read_expect(CONTROL_ADDRESS, control);
      read_expect(STATUS_ADDRESS, 32'h0);
      read_expect(SYMBOLS_IN_ADDRESS, 32'h0);
      read_expect(SYMBOLS_OUT_ADDRESS, 32'h0);
      read_expect(INPUT_ERRORS_ADDRESS, 32'h0);
    endtask

    // Random case with stalls on both sides and busy buses
    task automatic run_random();
      load_case("random");
      reset_both();
      program_tables(0, 1'b0);
      tables_in_force = 0;
      source_gap_percent = 25;
      source_gap_longest = 20;
      sink_mode = SINK_LONG;
      start_background_rewrites();
      streaming = 1'b1;
      fork
        other_slave_traffic();
      join_none
      for (int s = 0; s < case_symbol_count; s++) begin
        stream_symbol(s);
        if (s % 4 == 1) check_status_in_flight();
      end
      streaming = 1'b0;
      drain();
      stop_background_rewrites();
      check_counters();
      check_idle_status();
    endtask

    // Transfers to another slave while the engine works
    task automatic other_slave_traffic();
      while (streaming) begin
        wait_fab(20 + random_below(200));
        void'(ahb_push(random_below(2) == 0, 12'(4 * random_below(1024)), 32'(random_below(1 << 30)), 3'd2, TRANSFER_NONSEQ, 1'b1));
      end
    endtask

  endclass
