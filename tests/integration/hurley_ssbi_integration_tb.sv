// Engine integration test

`timescale 1ns / 1ps

module hurley_ssbi_integration_tb;

  // Case sizes
  localparam int BEATS_PER_SYMBOL = 34;
  localparam int DECISIONS_PER_SYMBOL = 16;
  localparam int TABLE_WORDS = 128;
  localparam int MAX_SYMBOLS = 64;
  localparam int MAX_SETS = 4;
  localparam int LOOP_LATENCY = 10;

  // Ports
  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        sample_valid = 1'b0;
  logic        sample_ready;
  logic [31:0] sample_data = '0;
  logic        sample_start = 1'b0;
  logic        decision_valid;
  logic        decision_ready = 1'b0;
  logic [23:0] decision_data;
  logic        decision_start;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [7:0]  scan_out;

  hurley_ssbi dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .sample_valid  (sample_valid),
    .sample_ready  (sample_ready),
    .sample_data   (sample_data),
    .sample_start  (sample_start),
    .decision_valid(decision_valid),
    .decision_ready(decision_ready),
    .decision_data (decision_data),
    .decision_start(decision_start),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Clocks
  always #0.5 core_clk = !core_clk;
  always #1.25 fab_clk = !fab_clk;

  // Case data
  logic [32:0] samples [BEATS_PER_SYMBOL * MAX_SYMBOLS];
  logic [27:0] tables [TABLE_WORDS * MAX_SETS];
  logic [31:0] symbols [MAX_SYMBOLS];
  logic [23:0] labels [DECISIONS_PER_SYMBOL * MAX_SYMBOLS];
  int          symbol_count;
  string       case_name;
  int          isolated;
  int          source_stall;
  int          sink_stall;
  int          seed;
  int          malformed;
  int          core_reset;
  int          reset_symbol = -1;
  int          stall_symbol;
  longint      stall_end = 0;

  // Measurements
  longint      cycle = 0;
  longint      last_input_cycle [MAX_SYMBOLS];
  longint      last_output_cycle [MAX_SYMBOLS];
  int          beats_checked = 0;
  int          beats_failed = 0;
  int          symbols_done = 0;
  int          loop_minimum = 1000;
  int          loop_maximum = 0;
  int          loop_groups = 0;
  int          loop_by_type [3];
  int          starts_sent = 0;
  int          errors_made = 0;
  int          symbols_lost = 0;
  int          beat_of_symbol = 0;
  int          symbol_out = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // AHB-Lite single transfers, driven just after a rising edge and sampled at the falling edge
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(posedge fab_clk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    forever begin
      @(negedge fab_clk);
      if (ahb_hreadyout) break;
    end
    @(posedge fab_clk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    forever begin
      @(negedge fab_clk);
      if (ahb_hreadyout) break;
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    ahb_transfer(1'b1, address, data, unused, error);
    if (error) begin
      $display("ERROR: write to 0x%03h ended with ERROR", address);
      beats_failed++;
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, address, 32'd0, data, error);
    if (error) begin
      $display("ERROR: read of 0x%03h ended with ERROR", address);
      beats_failed++;
    end
  endtask

  // Write one table set over AHB-Lite and read back a few words
  task automatic load_tables(input int set);
    logic [31:0] word;
    for (int k = 0; k < 64; k++) begin
      ahb_write(12'h400 + 12'(4 * k), {4'd0, tables[TABLE_WORDS * set + k]});
      ahb_write(12'h800 + 12'(4 * k), {4'd0, tables[TABLE_WORDS * set + 64 + k]});
    end
    for (int k = 1; k < 64; k += 31) begin
      ahb_read(12'h400 + 12'(4 * k), word);
      if (word[27:0] !== tables[TABLE_WORDS * set + k]) begin
        $display("ERROR: equalizer word %0d reads %07h, wrote %07h", k, word[27:0], tables[TABLE_WORDS * set + k]);
        beats_failed++;
      end
    end
    $display("[%0t] table set %0d written", $time, set);
  endtask

  // Offer one beat until it is taken
  task automatic send_beat(input logic start, input logic [31:0] data);
    sample_valid = 1'b1;
    sample_data = data;
    sample_start = start;
    forever begin
      @(negedge core_clk);
      if (sample_ready) break;
    end
    @(posedge core_clk);
    #0.1;
  endtask

  // Reset the core alone: the symbols in flight are lost, the tables survive
  task automatic core_reset_pulse(input int symbol);
    $display("[%0t] core reset in symbol %0d, with %0d symbols decided", $time, symbol, symbols_done);
    sample_valid = 1'b0;
    core_rst_n = 1'b0;
    symbols_lost = symbol + 1 - symbol_out;
    beats_checked -= beat_of_symbol;
    symbol_out = symbol + 1;
    beat_of_symbol = 0;
    symbols_done = symbol_out;
    starts_sent = 0;
    errors_made = 0;
    for (int step = 0; step < 50; step++) begin
      #0.1;
      if (sample_ready !== 1'b0 || decision_valid !== 1'b0) begin
        $display("ERROR: sample_ready or decision_valid high %0.1f ns into the core reset", 0.1 * (step + 1));
        beats_failed++;
      end
    end
    core_rst_n = 1'b1;
    repeat (30) @(posedge core_clk);
    #0.1;
  endtask

  // Stream the symbols, changing settings before a first beat
  initial begin : source
    int current_set;
    logic [11:0] current_control;
    logic [31:0] status;

    if (!$value$plusargs("case=%s", case_name)) case_name = "workload";
    if (!$value$plusargs("isolated=%d", isolated)) isolated = 1;
    if (!$value$plusargs("source_stall=%d", source_stall)) source_stall = 0;
    if (!$value$plusargs("sink_stall=%d", sink_stall)) sink_stall = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("malformed=%d", malformed)) malformed = 0;
    if (!$value$plusargs("core_reset=%d", core_reset)) core_reset = 0;
    if (!$value$plusargs("decision_stall=%d", stall_symbol)) stall_symbol = -1;
    void'($urandom(seed));

    $readmemh({"tests/cases/", case_name, ".samples.hex"}, samples);
    $readmemh({"tests/cases/", case_name, ".tables.hex"}, tables);
    for (int i = 0; i < MAX_SYMBOLS; i++) symbols[i] = '1;
    $readmemh({"tests/cases/", case_name, ".symbols.hex"}, symbols);
    $readmemh({"tests/cases/", case_name, ".labels.hex"}, labels);
    symbol_count = 0;
    while (symbol_count < MAX_SYMBOLS && symbols[symbol_count] != '1) symbol_count++;
    if (symbol_count == 0) $fatal(1, "no symbols in case %s", case_name);
    if (core_reset != 0) reset_symbol = symbol_count / 2;
    $display("[%0t] case %s: %0d symbols, isolated first %0d, source stall %0d%%, sink stall %0d%%, malformed %0d, core reset at symbol %0d",
             $time, case_name, symbol_count, isolated, source_stall, sink_stall, malformed, reset_symbol);

    // Reset both domains
    repeat (4) @(posedge fab_clk);
    #0.1;
    fab_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    current_set = symbols[0][11:8];
    load_tables(current_set);
    current_control = 12'hfff;

    for (int i = 0; i < symbol_count; i++) begin
      // Apply the symbol's settings
      if (symbols[i][11:8] != 4'(current_set)) begin
        current_set = symbols[i][11:8];
        load_tables(current_set);
      end
      if ((symbols[i][11:0] & 12'h013) != current_control) begin
        current_control = symbols[i][11:0] & 12'h013;
        ahb_write(12'h000, {27'd0, current_control[4], 2'd0, current_control[1:0]});
        ahb_read(12'h000, status);
        if (status[4:0] != current_control[4:0]) begin
          $display("ERROR: CONTROL reads %08h", status);
          beats_failed++;
        end
      end

      // Return to the core clock after the register accesses, just past a rising edge
      @(posedge core_clk);
      #0.1;

      // Drop stray beats and abandon partial symbols before some symbols
      if (malformed != 0 && i == 2) begin
        $display("[%0t] three beats with no open symbol", $time);
        for (int b = 0; b < 3; b++) send_beat(1'b0, $urandom);
        errors_made += 3;
      end
      if (malformed != 0 && (i == 3 || i == 5)) begin
        $display("[%0t] a symbol abandoned after %0d beats", $time, (i == 3) ? 12 : 1);
        send_beat(1'b1, $urandom);
        starts_sent++;
        for (int b = 1; b < ((i == 3) ? 12 : 1); b++) send_beat(1'b0, $urandom);
        errors_made++;
      end

      // Send its beats, or reset the core in the middle of the symbol
      for (int b = 0; b < BEATS_PER_SYMBOL; b++) begin
        if (i == reset_symbol && b == 20) begin
          core_reset_pulse(i);
          break;
        end
        while (source_stall != 0 && ($urandom % 100) < source_stall) begin
          sample_valid = 1'b0;
          @(posedge core_clk);
          #0.1;
        end
        send_beat(samples[BEATS_PER_SYMBOL * i + b][32], samples[BEATS_PER_SYMBOL * i + b][31:0]);
        if (b == 0) starts_sent++;
      end
      sample_valid = 1'b0;
      if (i == reset_symbol) begin
        current_control = 12'hfff;
        continue;
      end
      last_input_cycle[i] = cycle;

      // Let the first symbol run alone
      if (i == 0 && isolated != 0) begin
        wait (symbols_done == 1);
        repeat (20) @(posedge core_clk);
        #0.1;
      end
    end
  end

  // Take and check the decision beats: a beat counts at the falling edge before it transfers

  always @(negedge core_clk) begin
    if (decision_valid && decision_ready) begin
      if (symbol_out >= symbol_count) begin
        $display("ERROR: decision beat after the last symbol");
        beats_failed++;
      end else begin
        beats_checked++;
        if (decision_data !== labels[DECISIONS_PER_SYMBOL * symbol_out + beat_of_symbol]
            || decision_start !== (beat_of_symbol == 0)) begin
          beats_failed++;
          if (beats_failed < 20) begin
            $display("ERROR: symbol %0d beat %0d: got %06h start %0d, expected %06h", symbol_out, beat_of_symbol,
                     decision_data, decision_start,
                     labels[DECISIONS_PER_SYMBOL * symbol_out + beat_of_symbol]);
          end
        end
        if (beat_of_symbol == DECISIONS_PER_SYMBOL - 1) begin
          last_output_cycle[symbol_out] = cycle;
          beat_of_symbol = 0;
          symbol_out++;
          symbols_done = symbols_done + 1;
          if (symbol_out % 8 == 0) $display("[%0t] %0d symbols decided", $time, symbol_out);
        end else begin
          beat_of_symbol++;
        end
      end
    end
  end

  // Hold decision_ready low for 2,000 cycles once the stall symbol has been decided
  always @(posedge core_clk) begin
    #0.1;
    if (symbol_out == stall_symbol && stall_end == 0) begin
      stall_end = cycle + 2000;
      $display("[%0t] decision port stalled for 2000 cycles after symbol %0d", $time, stall_symbol - 1);
    end
    decision_ready = (cycle >= stall_end) && ((sink_stall == 0) || (($urandom % 100) >= sink_stall));
  end

  // Measure the loop latency at the bank pins: every read cycle of a pass that
  // writes back is matched, in order, with the next write cycle of a pass result
  longint read_cycles [$];
  int     read_types [$];
  logic   write_from_pass_delayed = 1'b0;

  always @(negedge core_clk) begin
    logic   any_read;
    logic   any_write;
    longint issued;
    int     kind;
    int     latency;
    any_read = |{dut.u_working_memory.u_bank0.u_macro.ren_in, dut.u_working_memory.u_bank1.u_macro.ren_in,
                 dut.u_working_memory.u_bank2.u_macro.ren_in, dut.u_working_memory.u_bank3.u_macro.ren_in};
    any_write = |{dut.u_working_memory.u_bank0.u_macro.wen_in, dut.u_working_memory.u_bank1.u_macro.wen_in,
                  dut.u_working_memory.u_bank2.u_macro.wen_in, dut.u_working_memory.u_bank3.u_macro.wen_in};
    // Forget the groups that a core reset cut off
    if (dut.core_rst !== 1'b0) begin
      read_cycles.delete();
      read_types.delete();
      any_read = 1'b0;
      any_write = 1'b0;
    end
    if (any_read && !(dut.issue_valid && dut.issue_final)) begin
      read_cycles.push_back(cycle);
      read_types.push_back(int'(dut.u_bank_addressing.delay_line[0].kind));
    end
    if (any_write && write_from_pass_delayed) begin
      if (read_cycles.size() == 0) begin
        $display("ERROR: pass write with no read");
        beats_failed++;
      end else begin
        issued = read_cycles.pop_front();
        kind = read_types.pop_front();
        latency = int'(cycle - issued);
        loop_groups++;
        loop_by_type[kind]++;
        if (latency < loop_minimum) loop_minimum = latency;
        if (latency > loop_maximum) loop_maximum = latency;
      end
    end
    write_from_pass_delayed = dut.u_bank_addressing.write_from_pass;
  end

  // Report when every decision has arrived
  initial begin : report
    longint      interval_sum;
    int          interval_count;
    int          first_steady;
    logic [31:0] counter;
    int          decided;
    wait (symbols_done == symbol_count);
    repeat (50) @(posedge core_clk);

    // Read the counters since the last core reset
    decided = symbol_count - ((reset_symbol >= 0) ? reset_symbol + 1 : 0);
    ahb_read(12'h008, counter);
    $display("SYMBOLS_IN %0d, expected %0d", counter[15:0], starts_sent);
    if (counter[15:0] != 16'(starts_sent)) beats_failed++;
    ahb_read(12'h00c, counter);
    $display("SYMBOLS_OUT %0d, expected %0d", counter[15:0], decided);
    if (counter[15:0] != 16'(decided)) beats_failed++;
    ahb_read(12'h010, counter);
    $display("INPUT_ERRORS %0d, expected %0d", counter[15:0], errors_made);
    if (counter[15:0] != 16'(errors_made)) beats_failed++;

    $display("loop latency: %0d to %0d cycles over %0d groups (transform %0d, square %0d, slice %0d)",
             loop_minimum, loop_maximum, loop_groups, loop_by_type[0], loop_by_type[1], loop_by_type[2]);
    if (loop_minimum != LOOP_LATENCY || loop_maximum != LOOP_LATENCY) begin
      $display("ERROR: loop latency differs from %0d", LOOP_LATENCY);
      beats_failed++;
    end
    $display("FIGURE loop_latency_cycles %0d", loop_maximum);

    if (isolated != 0) begin
      $display("FIGURE symbol_latency_cycles %0d", last_output_cycle[0] - last_input_cycle[0]);
    end
    if (reset_symbol >= 0) begin
      $display("%0d symbols lost to the core reset", symbols_lost);
    end

    // List the output intervals when asked
    if ($test$plusargs("intervals")) begin
      for (int i = 1; i < symbol_count; i++) begin
        $display("symbol %0d: last beat at cycle %0d, %0d after the previous", i, last_output_cycle[i],
                 last_output_cycle[i] - last_output_cycle[i - 1]);
      end
    end

    // Average the interval over whole pairs of symbols, leaving out the first four and the last
    // two of the stream, because with a source that never waits the two slots finish their
    // symbols close together and the last one runs alone
    first_steady = (stall_symbol >= 0) ? stall_symbol + 4 : (isolated != 0) ? 5 : 4;
    interval_count = ((symbol_count - 3 - first_steady) / 2) * 2;
    if (interval_count >= 4 && reset_symbol < 0 && malformed == 0) begin
      interval_sum = last_output_cycle[first_steady + interval_count] - last_output_cycle[first_steady];
      $display("FIGURE symbol_interval_cycles %0.1f over %0d symbols", real'(interval_sum) / interval_count,
               interval_count);
    end

    $display("%0d beats checked, %0d failed", beats_checked, beats_failed);
    if (beats_failed == 0 && beats_checked == DECISIONS_PER_SYMBOL * (symbol_count - symbols_lost)) begin
      $display("INTEGRATION PASS");
      $finish;
    end
    $fatal(1, "INTEGRATION FAIL");
  end

  // Stop a run that hangs
  initial begin : watchdog
    #2ms;
    $display("ERROR: watchdog expired with %0d of %0d symbols decided", symbols_done, symbol_count);
    $fatal(1, "INTEGRATION FAIL");
  end

endmodule
