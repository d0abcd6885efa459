// Steps shared by the runs

  class bench_steps;

    // Waits that end between clock edges
    task automatic wait_core(int cycles);
      repeat (cycles) @(negedge core_clk);
    endtask

    task automatic wait_fab(int cycles);
      repeat (cycles) @(negedge fab_clk);
    endtask

    // Wait for a queued transfer to end
    task automatic ahb_wait(int id);
      while (ahb_ended <= id) @(negedge fab_clk);
    endtask

    // Blocking transfers
    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] outcome);
      int id;
      id = ahb_push(1'b1, address, data);
      ahb_wait(id);
      outcome = ahb_outcome(id);
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] outcome);
      int id;
      id = ahb_push(1'b0, address, 32'h0);
      ahb_wait(id);
      outcome = ahb_outcome(id);
      data = ahb_data(id);
    endtask

    task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
      logic [1:0] outcome;
      ahb_write(address, data, outcome);
      if (outcome != AHB_OKAY) report_failure($sformatf("write of 0x%08h to 0x%03h ended %s", data, address, outcome_name(outcome)));
    endtask

    task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hffff_ffff);
      logic [31:0] data;
      logic [1:0] outcome;
      ahb_read(address, data, outcome);
      if (outcome != AHB_OKAY) begin
        report_failure($sformatf("read of 0x%03h ended %s", address, outcome_name(outcome)));
      end else if ((data & mask) !== (expected & mask)) begin
        report_failure($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
      end
    endtask

    // Read until the front end no longer answers ERROR
    task automatic read_when_ready(input logic [11:0] address, output logic [31:0] data);
      logic [1:0] outcome;
      int tries = 0;
      do begin
        ahb_read(address, data, outcome);
        tries++;
      end while (outcome != AHB_OKAY && tries < 100);
      if (outcome != AHB_OKAY) report_failure($sformatf("read of 0x%03h still ends %s after %0d tries", address, outcome_name(outcome), tries));
    endtask

    // Apply both resets, the fabric's released first
    task automatic reset_both();
      core_rst_n = 1'b0;
      fab_reset_request = 1'b1;
      wait_fab(4);
      stream_checks_on = 1'b1;
      fab_reset_request = 1'b0;
      wait_fab(2);
      #(0.3);
      core_rst_n = 1'b1;
      wait_core(10);
      control_iterations = 2;
      control_copy = 1'b0;
      note_progress();
    endtask

    task automatic check_reset_values();
      $display("bench: register reset values");
      read_expect(CONTROL_ADDRESS, CONTROL_RESET);
      read_expect(STATUS_ADDRESS, 32'h0);
      read_expect(SYMBOLS_IN_ADDRESS, 32'h0);
      read_expect(SYMBOLS_OUT_ADDRESS, 32'h0);
      read_expect(INPUT_ERRORS_ADDRESS, 32'h0);
    endtask

    // Write the table words that differ from the engine's, back to back
    task automatic program_tables(int set, logic verify);
      int ids[$];
      logic [27:0] word;
      for (int k = 0; k < 64; k++) begin
        word = case_equalizer_word(set, k);
        if (!tables_known || word != equalizer_shadow[k]) begin
          ids.push_back(ahb_push(1'b1, EQUALIZER_BASE + 12'(4 * k), {4'h0, word}));
          equalizer_shadow[k] = word;
        end
        word = case_channel_word(set, k);
        if (!tables_known || word != channel_shadow[k]) begin
          ids.push_back(ahb_push(1'b1, CHANNEL_BASE + 12'(4 * k), {4'h0, word}));
          channel_shadow[k] = word;
        end
      end
      tables_known = 1'b1;
      $display("bench: table set %0d of case %s, %0d words written", set, case_name, ids.size());
      if (ids.size() != 0) ahb_wait(ids[ids.size() - 1]);
      foreach (ids[i]) begin
        if (ahb_outcome(ids[i]) != AHB_OKAY) report_failure($sformatf("table write %0d ended %s", i, outcome_name(ahb_outcome(ids[i]))));
      end
      if (verify) verify_tables();
    endtask

    // Read every table word back, back to back
    task automatic verify_tables();
      int ids[$];
      for (int k = 0; k < 64; k++) begin
        ids.push_back(ahb_push(1'b0, EQUALIZER_BASE + 12'(4 * k), 32'h0));
        ids.push_back(ahb_push(1'b0, CHANNEL_BASE + 12'(4 * k), 32'h0));
      end
      ahb_wait(ids[ids.size() - 1]);
      for (int k = 0; k < 64; k++) begin
        check_table_read(ids[2 * k], {4'h0, equalizer_shadow[k]}, $sformatf("EQUALIZER[%0d]", k));
        check_table_read(ids[2 * k + 1], {4'h0, channel_shadow[k]}, $sformatf("CHANNEL[%0d]", k));
      end
      $display("bench: 128 table words read back");
    endtask

    function automatic void check_table_read(int id, logic [31:0] expected, string name);
      if (ahb_outcome(id) != AHB_OKAY) report_failure($sformatf("read of %s ended %s", name, outcome_name(ahb_outcome(id))));
      else if (ahb_data(id) !== expected) report_failure($sformatf("read of %s returned 0x%08h, expected 0x%08h", name, ahb_data(id), expected));
    endfunction

    task automatic write_control(int iterations, logic copy);
      write_okay(CONTROL_ADDRESS, {27'h0, copy, 2'b00, 2'(iterations)});
      control_iterations = iterations;
      control_copy = copy;
    endtask

    // Wait for every symbol that uses a bit-loading copy to leave
    task automatic wait_copy_unused(logic copy);
      while (copy_users[copy] != 0) @(negedge core_clk);
    endtask

    // Move to another table set of the case
    // A coefficient change waits for the engine to empty, because a symbol whose
    // slices overlap the write may use either value. A code change waits only
    // for the symbols that use the changed copy.
    task automatic change_tables(int set);
      logic coefficients_differ = 1'b0;
      logic [1:0] copies_differ = 2'b00;
      if (tables_known) begin
        for (int k = 0; k < 64; k++) begin
          if (case_equalizer_word(set, k)[23:0] != equalizer_shadow[k][23:0]) coefficients_differ = 1'b1;
          if (case_channel_word(set, k)[23:0] != channel_shadow[k][23:0]) coefficients_differ = 1'b1;
          if (case_equalizer_word(set, k)[25:24] != equalizer_shadow[k][25:24]) copies_differ[0] = 1'b1;
          if (case_equalizer_word(set, k)[27:26] != equalizer_shadow[k][27:26]) copies_differ[1] = 1'b1;
        end
      end
      if (coefficients_differ) wait_engine_empty();
      if (copies_differ[0]) wait_copy_unused(1'b0);
      if (copies_differ[1]) wait_copy_unused(1'b1);
      if (copies_differ != 2'b00 && !coefficients_differ) begin
        $display("bench: rewriting the codes of copy %s with %0d symbols queued or in flight", copies_differ[0] ? "A" : "B",
                 copy_users[0] + copy_users[1]);
      end
      program_tables(set, 1'b0);
      tables_in_force = set;
    endtask

    // Set tables and CONTROL for a symbol before its first beat
    task automatic prepare_symbol(int symbol);
      if (case_table_set(symbol) != tables_in_force) change_tables(case_table_set(symbol));
      if (case_iterations(symbol) != control_iterations || case_copy(symbol) != control_copy) begin
        // The symbol before must sample CONTROL before it changes
        while (starts_accepted < starts_queued) @(negedge core_clk);
        write_control(case_iterations(symbol), case_copy(symbol));
      end
    endtask

    // Queue a symbol once the source runs low
    task automatic stream_symbol(int symbol, int prompt_beats = 0);
      while (source_queue.size() > 34) @(negedge core_clk);
      prepare_symbol(symbol);
      starts_queued++;
      queue_symbol(symbol, 34, prompt_beats);
    endtask

    task automatic queue_partial_symbol(int symbol, int beats);
      while (source_queue.size() > 34) @(negedge core_clk);
      starts_queued++;
      queue_symbol(symbol, beats);
    endtask

    // Stream symbols of the loaded case, wrapping around its end
    task automatic stream_symbols(int first, int count);
      streaming = 1'b1;
      for (int i = 0; i < count; i++) stream_symbol((first + i) % case_symbol_count);
      streaming = 1'b0;
    endtask

    task automatic wait_received(int count);
      while (symbols_received < count) @(negedge core_clk);
    endtask

    // Let the held sink take a number of decision beats
    task automatic take_held_beats(int count);
      sink_allowance = count;
      while (sink_allowance > 0) @(negedge core_clk);
    endtask

    // Wait until every queued symbol has come back
    task automatic wait_engine_empty();
      while (source_queue.size() != 0 || source_presenting || symbols_received + whole_lost != whole_pushed) begin
        @(negedge core_clk);
      end
    endtask

    task automatic drain();
      while (streaming) @(negedge core_clk);
      wait_engine_empty();
      wait_core(100);
    endtask

    // Registers against the bench's own counts
    task automatic check_counters();
      $display("bench: counters, %0d symbols in, %0d out, %0d input errors", counted_symbols_in, counted_symbols_out, counted_input_errors);
      read_expect(SYMBOLS_IN_ADDRESS, 32'(counted_symbols_in % 65536));
      read_expect(SYMBOLS_OUT_ADDRESS, 32'(counted_symbols_out % 65536));
      read_expect(INPUT_ERRORS_ADDRESS, 32'(counted_input_errors % 65536));
    endtask

    task automatic check_idle_status();
      read_expect(STATUS_ADDRESS, 32'h0, 32'hffff_cfcf);
    endtask

    // Check STATUS against the symbols in flight around the read
    task automatic check_status_in_flight();
      logic [31:0] status;
      logic [1:0] outcome;
      logic [1:0] copies;
      copies = copies_in_flight();
      ahb_read(STATUS_ADDRESS, status, outcome);
      copies = copies | copies_in_flight();
      if (outcome != AHB_OKAY) begin
        report_failure($sformatf("read of STATUS ended %s", outcome_name(outcome)));
      end else begin
        if ((status & 32'hffff_cccc) != 32'h0) report_failure($sformatf("STATUS 0x%08h sets unnamed bits", status));
        for (int slot = 0; slot < 2; slot++) begin
          if (status[slot] && !copies[status[4 + slot]]) begin
            report_failure($sformatf("STATUS 0x%08h shows slot %0d busy with copy %b, symbols in flight use copies %b", status, slot, status[4 + slot], copies));
          end
          if (status[8 + slot] && !copies[status[12 + slot]]) begin
            report_failure($sformatf("STATUS 0x%08h shows an incoming symbol in slot %0d with copy %b, symbols in flight use copies %b", status, slot, status[12 + slot], copies));
          end
        end
      end
    endtask

    // Write table words with their own values at random times
    task automatic rewrite_unchanged_words();
      int id;
      int bin;
      background_running = 1'b1;
      while (background_rewrites) begin
        wait_core(100 + random_below(1200));
        if (background_rewrites && tables_known) begin
          bin = random_below(64);
          if (random_below(2) == 0) id = ahb_push(1'b1, EQUALIZER_BASE + 12'(4 * bin), {4'h0, equalizer_shadow[bin]});
          else id = ahb_push(1'b1, CHANNEL_BASE + 12'(4 * bin), {4'h0, channel_shadow[bin]});
          ahb_wait(id);
          if (ahb_outcome(id) != AHB_OKAY) report_failure($sformatf("unchanged table write ended %s", outcome_name(ahb_outcome(id))));
        end
      end
      background_running = 1'b0;
    endtask

    task automatic start_background_rewrites();
      background_rewrites = 1'b1;
      fork
        rewrite_unchanged_words();
      join_none
    endtask

    task automatic stop_background_rewrites();
      background_rewrites = 1'b0;
      while (background_running) @(negedge core_clk);
    endtask

    function automatic real interval_cycles(int first, int last);
      return real'(output_first_cycle[last] - output_first_cycle[first]) / real'(last - first);
    endfunction

    // Assert core_rst_n between clock edges and account for what it clears
    task automatic assert_core_reset();
      int dropped;
      @(negedge core_clk);
      #(0.3);
      core_rst_n = 1'b0;
      dropped = forget_symbols_in_flight();
      control_iterations = 2;
      control_copy = 1'b0;
      $display("bench: core reset asserted, %0d symbols lost so far, %0d source beats will be dropped", whole_lost, dropped);
    endtask

    task automatic release_core_reset();
      @(negedge core_clk);
      #(0.3);
      core_rst_n = 1'b1;
    endtask

  endclass
