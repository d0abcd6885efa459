// Decision egress unit test
`timescale 1ns / 1ps

module decision_egress_tb;

  localparam int SYMBOLS_PER_PHASE = 60;
  localparam int CANCELLER_DELAY = 8;
  localparam int FIFO_DEPTH = 20;

  int passed = 0;
  int failed = 0;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        final_issue = 1'b0;
  logic        egress_room;
  logic        label_valid = 1'b0;
  logic [5:0]  label_bin = 6'd0;
  logic [5:0]  label = 6'd0;
  logic        decision_valid;
  logic        decision_ready = 1'b0;
  logic [23:0] decision_data;
  logic        decision_start;
  logic        symbol_sent;

  always #0.5 clk = ~clk;

  decision_egress dut (
    .clk           (clk),
    .rst           (rst),
    .final_issue   (final_issue),
    .egress_room   (egress_room),
    .label_valid   (label_valid),
    .label_bin     (label_bin),
    .label         (label),
    .decision_valid(decision_valid),
    .decision_ready(decision_ready),
    .decision_data (decision_data),
    .decision_start(decision_start),
    .symbol_sent   (symbol_sent)
  );

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s at %0.1f ns", name, $realtime);
      end
    end
  endtask

  // Scheduler and canceller model
  int          symbols_to_issue = 0;
  int          gap_left = 0;
  int          gap_percent_zero = 100;
  int          gap_maximum = 0;
  int          decision_lead = 1;
  int          next_bin = 0;
  int          room_waits = 0;
  int          issued_symbols = 0;
  logic [5:0]  slice_labels [64];
  logic [63:0] room_history = '1;
  logic        line_valid [CANCELLER_DELAY];
  logic [5:0]  line_bin [CANCELLER_DELAY];
  logic [5:0]  line_label [CANCELLER_DELAY];
  logic [23:0] expected_beats [$];
  logic        expected_last [$];

  // Sink model
  int          ready_mode = 0;
  int          stall_left = 0;
  int          beats_taken = 0;
  int          symbols_taken = 0;
  int          symbol_sent_seen = 0;
  int          beat_in_symbol = 0;
  int          maximum_count = 0;
  int          queued = 0;
  int          committed_model = 0;
  logic        sent_expected = 1'b0;
  logic        held_valid = 1'b0;
  logic [23:0] held_data;
  logic        held_start;

  // Draw a symbol's labels and queue its expected beats
  task automatic draw_symbol();
    logic [23:0] beat;
    slice_labels[0] = 6'd0;
    for (int bin = 1; bin < 64; bin++) begin
      slice_labels[bin] = 6'($urandom);
    end
    for (int j = 0; j < 16; j++) begin
      beat = {slice_labels[4 * j + 3], slice_labels[4 * j + 2], slice_labels[4 * j + 1], slice_labels[4 * j]};
      expected_beats.push_back(beat);
      expected_last.push_back(j == 15);
    end
  endtask

  // Drive the issue side and the label pipeline just after each edge
  always @(posedge clk) begin
    #0.1;
    label_valid = line_valid[CANCELLER_DELAY - 1];
    label_bin = line_bin[CANCELLER_DELAY - 1];
    label = line_label[CANCELLER_DELAY - 1];
    for (int i = CANCELLER_DELAY - 1; i > 0; i--) begin
      line_valid[i] = line_valid[i - 1];
      line_bin[i] = line_bin[i - 1];
      line_label[i] = line_label[i - 1];
    end
    line_valid[0] = 1'b0;
    final_issue = 1'b0;
    if (rst) begin
      next_bin = 0;
      for (int i = 0; i < CANCELLER_DELAY; i++) begin
        line_valid[i] = 1'b0;
      end
    end else if (next_bin != 0) begin
      line_valid[0] = 1'b1;
      line_bin[0] = 6'(next_bin);
      line_label[0] = slice_labels[next_bin];
      next_bin = (next_bin == 63) ? 0 : next_bin + 1;
    end else if (symbols_to_issue > 0 && gap_left > 0) begin
      gap_left--;
    end else if (symbols_to_issue > 0 && !room_history[decision_lead - 1]) begin
      room_waits++;
    end else if (symbols_to_issue > 0) begin
      draw_symbol();
      final_issue = 1'b1;
      line_valid[0] = 1'b1;
      line_bin[0] = 6'd1;
      line_label[0] = slice_labels[1];
      next_bin = 2;
      symbols_to_issue--;
      issued_symbols++;
      gap_left = (($urandom % 100) < gap_percent_zero) ? 0 : 1 + ($urandom % (gap_maximum + 1));
    end
  end

  // Drive decision_ready
  always @(posedge clk) begin
    #0.1;
    case (ready_mode)
      0: decision_ready = 1'b1;
      1: decision_ready = (($urandom % 100) < 70);
      2: begin
        if (stall_left > 0) begin
          stall_left--;
          decision_ready = 1'b0;
        end else if (($urandom % 200) == 0) begin
          stall_left = 50 + ($urandom % 550);
          decision_ready = 1'b0;
        end else begin
          decision_ready = 1'b1;
        end
      end
      default: decision_ready = 1'b0;
    endcase
  end

  // Check the port in the middle of each cycle
  always @(negedge clk) begin
    room_history = {room_history[62:0], egress_room};
    if (rst) begin
      held_valid = 1'b0;
    end else begin
      queued = dut.store_count + dut.decision_valid;
      if (queued > maximum_count) begin
        maximum_count = queued;
      end
      check("FIFO holds at most 20 beats", queued <= FIFO_DEPTH);
      check("egress_room follows queued and owed beats", egress_room == (committed_model <= 4));
      check("symbol_sent only after a last beat", symbol_sent == sent_expected);
      if (symbol_sent) begin
        symbol_sent_seen++;
      end
      if (held_valid) begin
        check("valid held until taken", decision_valid == 1'b1);
        check("data held until taken", decision_data == held_data && decision_start == held_start);
      end
      held_valid = decision_valid & !decision_ready;
      held_data = decision_data;
      held_start = decision_start;
    end
  end

  // Take beats and compare them in order
  always @(posedge clk) begin
    sent_expected <= 1'b0;
    if (rst) begin
      committed_model = 0;
      beat_in_symbol = 0;
    end else begin
      if (final_issue) begin
        committed_model += 16;
      end
      if (decision_valid && decision_ready) begin
        committed_model--;
        beats_taken++;
        if (expected_beats.size() == 0) begin
          check("a beat that was never produced", 1'b0);
        end else begin
          check("beat data", decision_data == expected_beats[0]);
          check("decision_start on beat 0 only", decision_start == (beat_in_symbol == 0));
          sent_expected <= expected_last[0];
          if (expected_last[0]) begin
            symbols_taken++;
          end
          beat_in_symbol = expected_last[0] ? 0 : beat_in_symbol + 1;
          void'(expected_beats.pop_front());
          void'(expected_last.pop_front());
        end
      end
    end
  end

  // Run one phase of traffic until every beat has left
  task automatic run_phase(input string name, input int mode, input int zero_gaps, input int gap_limit,
                           input int lead);
    int start_taken;
    int expected_symbols;
    int cycles;
    $display("decision_egress_tb: %s", name);
    ready_mode = mode;
    gap_percent_zero = zero_gaps;
    gap_maximum = gap_limit;
    decision_lead = lead;
    room_waits = 0;
    start_taken = symbols_taken;
    expected_symbols = SYMBOLS_PER_PHASE + expected_beats.size() / 16;
    symbols_to_issue = SYMBOLS_PER_PHASE;
    cycles = 0;
    while ((symbols_to_issue > 0 || next_bin != 0 || expected_beats.size() != 0) && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    check("phase drains", expected_beats.size() == 0);
    check("every symbol of the phase left", symbols_taken - start_taken == expected_symbols);
    $display("decision_egress_tb: %s: %0d symbols in %0d cycles, %0d waits for room, FIFO peak %0d",
             name, symbols_taken - start_taken, cycles, room_waits, maximum_count);
  endtask

  initial begin
    repeat (5) @(posedge clk);
    #0.1 rst = 1'b0;
    repeat (3) @(posedge clk);
    check("room after reset", egress_room == 1'b1);
    check("no beat after reset", decision_valid == 1'b0);

    // Back-to-back final slices into a ready port never wait for room
    run_phase("ready port, back-to-back slices", 0, 100, 0, 1);
    check("no wait for room at a ready port", room_waits == 0);
    run_phase("ready port, decision five cycles ahead", 0, 100, 0, 5);
    check("no wait for room five cycles ahead", room_waits == 0);

    // Back-pressure of several kinds
    run_phase("random ready, mixed gaps", 1, 50, 200, 1);
    run_phase("long stalls, back-to-back slices", 2, 100, 0, 1);
    run_phase("long stalls, mixed gaps", 2, 50, 100, 3);
    check("back-pressure filled the FIFO", maximum_count == FIFO_DEPTH);

    // Stop the port for 2,000 cycles while slices are offered
    $display("decision_egress_tb: port stopped for 2000 cycles");
    ready_mode = 3;
    symbols_to_issue = 2;
    gap_percent_zero = 100;
    repeat (2000) @(posedge clk);
    check("stopped port holds one symbol", dut.store_count + dut.decision_valid == 16);
    check("stopped port leaves no room", egress_room == 1'b0);
    check("second slice waits for room", symbols_to_issue == 1);
    symbols_to_issue = 0;
    run_phase("release after the stop", 0, 100, 0, 1);

    // Reset in mid-traffic
    $display("decision_egress_tb: reset in mid-traffic");
    ready_mode = 1;
    symbols_to_issue = 10;
    repeat (700) @(posedge clk);
    #0.1 rst = 1'b1;
    @(posedge clk);
    #0.1;
    check("decision_valid low in reset", decision_valid == 1'b0);
    repeat (3) @(posedge clk);
    expected_beats.delete();
    expected_last.delete();
    symbols_to_issue = 0;
    gap_left = 0;
    #0.1 rst = 1'b0;
    @(posedge clk);
    #0.1;
    check("decision_valid low after reset", decision_valid == 1'b0);
    check("room after reset", egress_room == 1'b1);
    run_phase("traffic after reset", 1, 50, 50, 1);

    check("symbol_sent once a symbol", symbol_sent_seen == symbols_taken);
    $display("decision_egress_tb: %0d beats, %0d symbols, FIFO peak %0d", beats_taken, symbols_taken,
             maximum_count);
    $display("decision_egress_tb: %0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "decision_egress_tb failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $fatal(1, "decision_egress_tb: watchdog");
  end

endmodule
