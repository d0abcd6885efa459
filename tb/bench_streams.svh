// Sample source, decision sink and stream checks

  localparam int MAX_SEQUENCES = 1024;

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_LONG = 2;

  localparam int SEQUENCE_QUEUED = 0;
  localparam int SEQUENCE_STARTED = 1;
  localparam int SEQUENCE_LOADED = 2;
  localparam int SEQUENCE_DONE = 3;
  localparam int SEQUENCE_LOST = 4;

  typedef struct packed {
    logic [31:0] data;
    logic        start;
    logic        prompt;
    logic        whole;
    logic [15:0] serial;
    logic [15:0] symbol;
    logic [5:0]  beat;
  } source_beat_t;

  typedef struct packed {
    logic [23:0] data;
    logic [15:0] serial;
    logic [15:0] symbol;
    logic [3:0]  beat;
  } expected_beat_t;

  // Source state
  source_beat_t source_queue[$];
  source_beat_t source_current = '0;
  logic source_presenting = 1'b0;
  logic source_hold = 1'b0;
  int source_gap = 0;
  int source_gap_percent = 0;
  int source_gap_longest = 8;
  int source_offered_cycle = 0;

  // Cycles from offer to acceptance allowed for a beat that is due at once
  localparam int PROMPT_WAIT_LIMIT = 4;

  // Sink state
  expected_beat_t expected_queue[$];
  int sink_mode = SINK_ALWAYS;
  int sink_ready_percent = 70;
  logic sink_hold = 1'b0;
  int sink_allowance = 0;
  int sink_stall_left = 0;
  int sink_beat = 0;
  int sink_last_take_cycle = -2;
  int sink_run = 0;

  // Counts for the whole run
  int core_cycle = 0;
  int beats_accepted = 0;
  int starts_accepted = 0;
  int beats_received = 0;
  int symbols_received = 0;
  int whole_pushed = 0;
  int whole_lost = 0;
  int copy_users [0:1] = '{0, 0};

  // Counts that the engine's registers must show, cleared with the core
  int counted_symbols_in = 0;
  int counted_symbols_out = 0;
  int counted_input_errors = 0;

  // Whole symbols, numbered in the order sent
  logic sequence_copy [0:MAX_SEQUENCES-1];
  int sequence_iterations [0:MAX_SEQUENCES-1];
  int sequence_state [0:MAX_SEQUENCES-1];
  int input_first_cycle [0:MAX_SEQUENCES-1];
  int input_last_cycle [0:MAX_SEQUENCES-1];
  int output_first_cycle [0:MAX_SEQUENCES-1];
  int output_last_cycle [0:MAX_SEQUENCES-1];

  // Core reset tracking
  // The core counts as in reset while core_rst_n is low and for two core_clk
  // edges after it rises, the reach of its two-stage reset synchronizer. A
  // pulse between two edges counts as well.
  logic core_reset_pulse = 1'b1;
  int core_edges_since_reset = 0;
  logic stream_checks_on = 1'b0;
  logic decision_held_due = 1'b0;
  logic [23:0] decision_held_data = 24'h0;
  logic decision_held_start = 1'b0;

  always @(negedge core_rst_n) core_reset_pulse = 1'b1;

  // Edges from each reset's release to the first beat that each streaming port takes
  // A count of 1 means the beat was taken at the first core_clk edge after the release.
  int core_release_cycle = 0;
  int core_release_fab_cycle = 0;
  int fabric_release_cycle = 0;
  int fabric_release_fab_cycle = 0;
  int sample_after_core_release = -1;
  int decision_after_core_release = -1;
  int sample_after_fabric_release = -1;
  int decision_after_fabric_release = -1;

  always @(posedge core_rst_n) begin
    core_release_cycle = core_cycle;
    core_release_fab_cycle = fab_cycle;
    sample_after_core_release = -1;
    decision_after_core_release = -1;
  end

  always @(posedge fab_rst_n) begin
    fabric_release_cycle = core_cycle;
    fabric_release_fab_cycle = fab_cycle;
    sample_after_fabric_release = -1;
    decision_after_fabric_release = -1;
  end

  function automatic void track_core_reset();
    if (!core_rst_n || core_reset_pulse) core_edges_since_reset = 0;
    else if (core_edges_since_reset < 1000000) core_edges_since_reset++;
    if (core_rst_n) core_reset_pulse = 1'b0;
  endfunction

  // In test mode the reset synchronizers pass core_rst_n straight through
  function automatic logic core_in_reset();
    return test_mode ? core_edges_since_reset == 0 : core_edges_since_reset <= 2;
  endfunction

  // Check the stream rules at each core_clk edge
  function automatic void check_streams();
    if (stream_checks_on) begin
      if (core_in_reset()) begin
        if (sample_ready !== 1'b0) report_failure("sample_ready is not low while the core is in reset");
        if (decision_valid !== 1'b0) report_failure("decision_valid is not low while the core is in reset");
      end else begin
        if ($isunknown({sample_ready, decision_valid})) report_failure("sample_ready or decision_valid is unknown");
        if (decision_valid === 1'b1 && $isunknown({decision_data, decision_start})) report_failure("decision beat is unknown");
        if (decision_held_due) begin
          if (decision_valid !== 1'b1) report_failure("decision_valid fell before the beat was taken");
          else if (decision_data !== decision_held_data || decision_start !== decision_held_start) begin
            report_failure($sformatf("decision beat changed from 0x%06h start %b to 0x%06h start %b before it was taken",
                                     decision_held_data, decision_held_start, decision_data, decision_start));
          end
        end
      end
    end
    decision_held_due = !core_in_reset() && decision_valid === 1'b1 && !decision_ready;
    decision_held_data = decision_data;
    decision_held_start = decision_start;
  endfunction

  // Account for a beat that the engine took
  function automatic void accept_beat(source_beat_t beat);
    int serial;
    beats_accepted++;
    note_progress();
    if (beat.prompt && core_cycle - source_offered_cycle > PROMPT_WAIT_LIMIT) begin
      report_failure($sformatf("beat %0d of a restarting symbol waited %0d cycles to be taken", beat.beat, core_cycle - source_offered_cycle));
    end
    if (sample_after_core_release < 0) sample_after_core_release = core_cycle - core_release_cycle;
    if (sample_after_fabric_release < 0) sample_after_fabric_release = core_cycle - fabric_release_cycle;
    if (beat.start) begin
      starts_accepted++;
      counted_symbols_in++;
    end
    if (beat.whole) begin
      serial = int'(beat.serial);
      if (beat.beat == 6'd0) begin
        sequence_state[serial] = SEQUENCE_STARTED;
        input_first_cycle[serial] = core_cycle;
      end
      if (beat.beat == 6'd33) begin
        sequence_state[serial] = SEQUENCE_LOADED;
        input_last_cycle[serial] = core_cycle;
        for (int j = 0; j < 16; j++) begin
          expected_beat_t expected;
          expected.data = case_label_beat(int'(beat.symbol), j);
          expected.serial = beat.serial;
          expected.symbol = beat.symbol;
          expected.beat = 4'(j);
          expected_queue.push_back(expected);
        end
      end
    end
  endfunction

  // Compare a beat that the sink took
  function automatic void take_beat();
    expected_beat_t expected;
    int serial;
    beats_received++;
    note_progress();
    if (decision_after_core_release < 0) decision_after_core_release = core_cycle - core_release_cycle;
    if (decision_after_fabric_release < 0) decision_after_fabric_release = core_cycle - fabric_release_cycle;
    sink_run = core_cycle == sink_last_take_cycle + 1 ? sink_run + 1 : 1;
    sink_last_take_cycle = core_cycle;
    if (sink_allowance > 0) sink_allowance--;
    if (decision_start !== (sink_beat == 0)) begin
      report_failure($sformatf("decision_start is %b on beat %0d of a symbol", decision_start, sink_beat));
    end
    sink_beat = (sink_beat + 1) % 16;
    if (expected_queue.size() == 0) begin
      report_failure($sformatf("decision beat 0x%06h arrived with no symbol owed", decision_data));
      return;
    end
    expected = expected_queue.pop_front();
    serial = int'(expected.serial);
    if (decision_data !== expected.data) begin
      report_failure($sformatf("symbol %0d (case %s symbol %0d) beat %0d: decision 0x%06h, expected 0x%06h",
                               serial, case_name, expected.symbol, expected.beat, decision_data, expected.data));
    end
    if (expected.beat == 4'd0) output_first_cycle[serial] = core_cycle;
    if (expected.beat == 4'd15) begin
      output_last_cycle[serial] = core_cycle;
      sequence_state[serial] = SEQUENCE_DONE;
      copy_users[sequence_copy[serial]]--;
      symbols_received++;
      counted_symbols_out++;
    end
  endfunction

  // Drive the source, with random gaps between beats where asked
  task automatic drive_source();
    if (sample_valid && sample_ready === 1'b1) begin
      accept_beat(source_current);
      source_presenting = 1'b0;
    end
    if (!source_presenting) begin
      if (source_gap > 0) begin
        source_gap--;
      end else if (!source_hold && source_queue.size() != 0) begin
        source_current = source_queue.pop_front();
        source_presenting = 1'b1;
        source_offered_cycle = core_cycle;
        source_random = shuffle(source_random);
        if (int'(source_random[15:0] % 100) < source_gap_percent) source_gap = 1 + int'(source_random[31:16] % source_gap_longest);
      end
    end
    source_random = shuffle(source_random);
    sample_valid <= source_presenting;
    sample_data <= source_presenting ? source_current.data : source_random;
    sample_start <= source_presenting ? source_current.start : source_random[31];
  endtask

  // Drive the sink's ready by the run's policy
  task automatic drive_sink();
    logic ready;
    if (decision_valid === 1'b1 && decision_ready) take_beat();
    sink_random = shuffle(sink_random);
    ready = 1'b1;
    if (sink_hold) begin
      ready = sink_allowance > 0;
    end else if (sink_mode == SINK_RANDOM) begin
      ready = int'(sink_random[15:0] % 100) < sink_ready_percent;
    end else if (sink_mode == SINK_LONG) begin
      if (sink_stall_left > 0) begin
        sink_stall_left--;
        ready = 1'b0;
      end else if (sink_random[15:0] % 1000 < 4) begin
        sink_stall_left = 100 + int'(sink_random[31:16] % 900);
        ready = 1'b0;
      end else begin
        ready = int'(sink_random[31:16] % 100) < 85;
      end
    end
    decision_ready <= ready;
  endtask

  always @(posedge core_clk) begin
    core_cycle++;
    track_core_reset();
    check_streams();
    drive_source();
    drive_sink();
  end

  // Flip sample_valid for a moment in every fourth cycle and watch sample_ready
  // The flip stays inside the high phase of core_clk, where the clock gates'
  // latches are closed, and sample_valid is back before the next edge.
  always @(posedge core_clk) begin
    logic ready_before;
    logic valid_driven;
    if (stream_checks_on && !core_in_reset() && core_cycle % 4 == 0) begin
      #(0.1 * core_period_ns);
      valid_driven = sample_valid;
      ready_before = sample_ready;
      sample_valid = !valid_driven;
      #(0.1 * core_period_ns);
      if (sample_ready !== ready_before) report_failure("sample_ready follows sample_valid within the cycle");
      sample_valid = valid_driven;
    end
  end

  // Queue one symbol of the loaded case, whole or cut short, with its first beats marked as due at once
  task automatic queue_symbol(int symbol, int beats = 34, int prompt_beats = 0);
    source_beat_t beat;
    logic whole;
    int serial;
    whole = beats == 34;
    serial = whole_pushed;
    if (whole) begin
      sequence_copy[serial] = case_copy(symbol);
      sequence_iterations[serial] = case_iterations(symbol);
      sequence_state[serial] = SEQUENCE_QUEUED;
      copy_users[case_copy(symbol)]++;
      whole_pushed++;
    end
    for (int b = 0; b < beats; b++) begin
      beat.data = case_beat_data(symbol, b);
      beat.start = b == 0;
      beat.prompt = b < prompt_beats;
      beat.whole = whole;
      beat.serial = 16'(serial);
      beat.symbol = 16'(symbol);
      beat.beat = 6'(b);
      source_queue.push_back(beat);
    end
  endtask

  // Queue a beat with no start flag and random samples
  task automatic queue_stray_beat();
    source_beat_t beat;
    beat = '0;
    beat.data = 32'(random_below(32'h7fff_ffff)) ^ 32'h8000_0000;
    beat.start = 1'b0;
    beat.whole = 1'b0;
    source_queue.push_back(beat);
  endtask

  // Forget the symbols that a core reset destroys
  // Returns the beats of the open symbol that the source still holds, which
  // the engine will drop because no symbol is open after the reset.
  function automatic int forget_symbols_in_flight();
    int dropped = 0;
    logic open;
    expected_queue.delete();
    sink_beat = 0;
    for (int s = 0; s < whole_pushed; s++) begin
      if (sequence_state[s] == SEQUENCE_STARTED || sequence_state[s] == SEQUENCE_LOADED) begin
        sequence_state[s] = SEQUENCE_LOST;
        copy_users[sequence_copy[s]]--;
        whole_lost++;
      end
    end
    open = 1'b1;
    if (source_presenting) begin
      if (source_current.start) begin
        open = 1'b0;
      end else begin
        source_current.whole = 1'b0;
        dropped++;
      end
    end
    if (open) begin
      for (int i = 0; i < source_queue.size() && !source_queue[i].start; i++) begin
        source_queue[i].whole = 1'b0;
        dropped++;
      end
    end
    counted_symbols_in = 0;
    counted_symbols_out = 0;
    counted_input_errors = dropped;
    return dropped;
  endfunction

  // Copies that symbols between first beat and last decision beat use
  function automatic logic [1:0] copies_in_flight();
    logic [1:0] copies = 2'b00;
    for (int s = 0; s < whole_pushed; s++) begin
      if (sequence_state[s] == SEQUENCE_STARTED || sequence_state[s] == SEQUENCE_LOADED) copies[sequence_copy[s]] = 1'b1;
    end
    return copies;
  endfunction

  // State that the runs share
  logic [27:0] equalizer_shadow [0:63];
  logic [27:0] channel_shadow [0:63];
  logic tables_known = 1'b0;
  int tables_in_force = -1;
  int control_iterations = 2;
  logic control_copy = 1'b0;
  int starts_queued = 0;
  logic background_rewrites = 1'b0;
  logic background_running = 1'b0;
  logic streaming = 1'b0;
  int decision_starts_taken = 0;

  always @(posedge core_clk) begin
    if (decision_valid === 1'b1 && decision_ready && decision_start === 1'b1) decision_starts_taken++;
  end

  // Close the run with its verdict
  task automatic finish_bench();
    $display("bench: %0d sample beats taken, %0d decision beats compared over %0d symbols, %0d AHB-Lite transfers, longest wait %0d fab_clk cycles",
             beats_accepted, beats_received, symbols_received, ahb_ended, ahb_longest_transfer);
    print_wait_states();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask
