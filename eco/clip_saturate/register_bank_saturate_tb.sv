// Saturating clipped-symbol count
`timescale 1ns / 1ps

module register_bank_saturate_tb;

  localparam logic [1:0] REGISTER_TARGET = 2'd0;
  localparam logic [1:0] EQUALIZER_TARGET = 2'd1;
  localparam logic [1:0] CHANNEL_TARGET = 2'd2;
  localparam logic [5:0] CLIPPED_SYMBOLS_INDEX = 6'd5;
  localparam int TOP = 65535;

  int passed = 0;
  int failed = 0;
  int expected = 0;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        access_start = 1'b0;
  logic        access_write = 1'b0;
  logic [1:0]  access_target = REGISTER_TARGET;
  logic [5:0]  access_index = 6'd0;
  logic [27:0] access_write_data = 28'd0;
  logic        access_cancel = 1'b0;
  logic        access_done;
  logic [27:0] access_read_data;
  logic [1:0]  control_iterations;
  logic        control_copy_select;
  logic        symbol_clipped = 1'b0;
  logic        table_request;
  logic        table_write;
  logic        table_channel;
  logic [5:0]  table_address;
  logic [27:0] table_write_data;
  logic        table_cancel;
  logic        table_done;
  logic [27:0] table_read_data = 28'h0A5_5A5A;

  always #0.5 clk = ~clk;

  register_bank u_register_bank (
    .clk                (clk),
    .rst                (rst),
    .access_start       (access_start),
    .access_write       (access_write),
    .access_target      (access_target),
    .access_index       (access_index),
    .access_write_data  (access_write_data),
    .access_cancel      (access_cancel),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .control_iterations (control_iterations),
    .control_copy_select(control_copy_select),
    .slot_busy          (2'd0),
    .slot_copy          (2'd0),
    .incoming_valid     (2'd0),
    .incoming_copy      (2'd0),
    .symbol_accepted    (1'b0),
    .input_error        (1'b0),
    .symbol_clipped     (symbol_clipped),
    .symbol_sent        (1'b0),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_channel      (table_channel),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_cancel       (table_cancel),
    .table_done         (table_done),
    .table_read_data    (table_read_data)
  );

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 40) begin
        $display("FAIL %s at %0.1f ns", name, $realtime);
      end
    end
  endtask

  // Answer a table request three cycles after it rises, as a free memory would
  int table_wait = 0;

  always @(posedge clk) begin
    if (rst || !table_request) begin
      table_wait <= 0;
    end else begin
      table_wait <= table_wait + 1;
    end
  end

  assign table_done = table_request && (table_wait == 3);

  // Every input changes at a falling edge, half a cycle clear of the rising edge that samples it.

  // Start one access and wait for its answer, leaving the fields held as the handshake does
  task automatic access(input logic write, input logic [1:0] target, input logic [5:0] index,
                        input logic [27:0] write_data, output logic [27:0] read_data);
    int cycles;
    @(negedge clk);
    access_start = 1'b1;
    access_write = write;
    access_target = target;
    access_index = index;
    access_write_data = write_data;
    @(negedge clk);
    access_start = 1'b0;
    cycles = 0;
    while (access_done !== 1'b1 && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    check("access answered", access_done === 1'b1);
    read_data = access_read_data;
  endtask

  // Read CLIPPED_SYMBOLS once the last pulse has settled
  task automatic read_count(output int count);
    logic [27:0] read_data;
    repeat (3) @(negedge clk);
    access(1'b0, REGISTER_TARGET, CLIPPED_SYMBOLS_INDEX, 28'd0, read_data);
    check("unused bits of CLIPPED_SYMBOLS read as zero", read_data[27:16] === 12'd0);
    count = (^read_data[15:0] === 1'bx) ? -1 : int'(read_data[15:0]);
  endtask

  task automatic expect_value(input string name, input int value);
    int count;
    read_count(count);
    check(name, count == value);
    if (count != value) begin
      $display("  %s: read %0d, expected %0d", name, count, value);
    end
  endtask

  task automatic expect_count(input string name);
    expect_value(name, expected);
  endtask

  task automatic clear_count(input logic [27:0] write_data);
    logic [27:0] read_data;
    access(1'b1, REGISTER_TARGET, CLIPPED_SYMBOLS_INDEX, write_data, read_data);
    expected = 0;
  endtask

  // Give pulses back to back, or with gaps of 0 to 3 cycles in a fixed pattern
  task automatic pulse(input int count, input logic gaps);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      symbol_clipped = 1'b1;
      if (gaps) begin
        repeat ((i * 7 + i / 5) % 4) begin
          @(negedge clk);
          symbol_clipped = 1'b0;
        end
      end
    end
    @(negedge clk);
    symbol_clipped = 1'b0;
    expected = (expected + count > TOP) ? TOP : expected + count;
  endtask

  // Pulse up to a count, reading back at each step
  task automatic count_up(input int target, input int step, input logic gaps);
    while (expected < target) begin
      pulse((target - expected < step) ? target - expected : step, gaps);
      expect_count($sformatf("count %0d", expected));
      $display("register_bank_saturate_tb: count %0d", expected);
    end
  endtask

  // Reach the top of the count from a clear
  task automatic climb();
    clear_count(28'd0);
    pulse(TOP - 1, 1'b0);
    expect_count("count 65,534 by back-to-back pulses");
    pulse(1, 1'b0);
    expect_count("count reaches 65,535");
  endtask

  // Bring the count back to a level after a faulty access, so that every access is judged alone
  task automatic restore(input int level);
    int count;
    read_count(count);
    if (count != level) begin
      clear_count(28'd0);
      pulse(level, 1'b0);
    end
  endtask

  // Run the accesses that must leave the count as it is
  task automatic keep_count(input int level);
    logic [27:0] read_data;
    for (int index = 0; index < 5; index++) begin
      restore(level);
      access(1'b1, REGISTER_TARGET, 6'(index), 28'hFFF_FFFF, read_data);
      expect_value($sformatf("register write to index %0d keeps the count at %0d", index, level), level);
    end
    restore(level);
    access(1'b1, REGISTER_TARGET, 6'd0, 28'h000_0002, read_data);
    for (int index = 0; index < 5; index++) begin
      restore(level);
      access(1'b0, REGISTER_TARGET, 6'(index), 28'd0, read_data);
      expect_value($sformatf("register read of index %0d keeps the count at %0d", index, level), level);
    end
    restore(level);
    access(1'b0, REGISTER_TARGET, CLIPPED_SYMBOLS_INDEX, 28'd0, read_data);
    access(1'b0, REGISTER_TARGET, CLIPPED_SYMBOLS_INDEX, 28'd0, read_data);
    expect_value($sformatf("three reads of index 5 in a row keep the count at %0d", level), level);
    restore(level);
    access(1'b1, EQUALIZER_TARGET, CLIPPED_SYMBOLS_INDEX, 28'hFFF_FFFF, read_data);
    check("equalizer write reaches the table port", table_write && !table_channel && table_address == 6'd5);
    expect_value($sformatf("equalizer write to word 5 keeps the count at %0d", level), level);
    restore(level);
    access(1'b1, CHANNEL_TARGET, CLIPPED_SYMBOLS_INDEX, 28'd0, read_data);
    check("channel write reaches the table port", table_write && table_channel && table_address == 6'd5);
    expect_value($sformatf("channel write to word 5 keeps the count at %0d", level), level);
    restore(level);
    access(1'b0, EQUALIZER_TARGET, CLIPPED_SYMBOLS_INDEX, 28'd0, read_data);
    access(1'b0, CHANNEL_TARGET, CLIPPED_SYMBOLS_INDEX, 28'd0, read_data);
    expect_value($sformatf("table reads of word 5 keep the count at %0d", level), level);
    restore(level);
    access(1'b1, EQUALIZER_TARGET, 6'd0, 28'h123_4567, read_data);
    access(1'b1, CHANNEL_TARGET, 6'd63, 28'h765_4321, read_data);
    expect_value($sformatf("table writes to words 0 and 63 keep the count at %0d", level), level);
    expected = level;
  endtask

  // Start a write at one rising edge and put a single pulse at an offset from it. A pulse sampled at one edge is
  // counted at the next, because symbol_clipped is registered once inside, so offset -1 meets the write's edge.
  task automatic collide(input int offset, input logic [1:0] target, input logic [5:0] index);
    for (int k = -3; k <= 3; k++) begin
      @(negedge clk);
      access_start = (k == 0);
      if (k == 0) begin
        access_write = 1'b1;
        access_target = target;
        access_index = index;
        access_write_data = 28'h5A5_A5A5;
      end
      symbol_clipped = (k == offset);
    end
    @(negedge clk);
    access_start = 1'b0;
    symbol_clipped = 1'b0;
    repeat (8) @(negedge clk);
  endtask

  // Measure at which rising edge a pulse and a clear first show in a read
  task automatic measure_latency();
    int edges;

    edges = 0;
    for (int delay = 1; delay <= 4 && edges == 0; delay++) begin
      clear_count(28'd0);
      repeat (4) @(negedge clk);
      symbol_clipped = 1'b1;
      repeat (delay) begin
        @(negedge clk);
        symbol_clipped = 1'b0;
      end
      access_start = 1'b1;
      access_write = 1'b0;
      access_target = REGISTER_TARGET;
      access_index = CLIPPED_SYMBOLS_INDEX;
      @(negedge clk);
      access_start = 1'b0;
      if (access_read_data[15:0] == 16'd1) begin
        edges = delay;
      end
    end
    $display("register_bank_saturate_tb: a pulse shows in a read that starts %0d edges after it", edges);
    check("a pulse is counted at the edge after the one that samples it", edges == 2);

    expected = 0;
    pulse(4, 1'b0);
    repeat (3) @(negedge clk);
    access_start = 1'b1;
    access_write = 1'b1;
    access_target = REGISTER_TARGET;
    access_index = CLIPPED_SYMBOLS_INDEX;
    access_write_data = 28'd0;
    @(negedge clk);
    access_write = 1'b0;
    @(negedge clk);
    access_start = 1'b0;
    check("a clear shows in a read that starts at the next edge", access_read_data[15:0] == 16'd0);
    expected = 0;
  endtask

  initial begin
    $display("register_bank_saturate_tb: reset");
    repeat (4) @(negedge clk);
    rst = 1'b0;
    expect_count("count 0 after reset");

    // Count up with gaps, then back to back
    $display("register_bank_saturate_tb: counting with gaps");
    count_up(3000, 1000, 1'b1);
    $display("register_bank_saturate_tb: counting back to back");
    count_up(TOP, 8192, 1'b0);

    // Hold at the top
    $display("register_bank_saturate_tb: pulses at 65,535");
    pulse(1, 1'b0);
    expect_count("count holds at 65,535 after one more pulse");
    pulse(300, 1'b0);
    pulse(40, 1'b1);
    expect_count("count holds at 65,535 after more pulses");
    keep_count(TOP);

    // Clear at the top and from other values
    $display("register_bank_saturate_tb: clears");
    clear_count(28'hFFF_FFFF);
    expect_count("write to index 5 clears 65,535");
    pulse(3, 1'b0);
    expect_count("count restarts from 0 after a clear at 65,535");
    clear_count(28'd0);
    expect_count("write to index 5 clears a count of 3");
    clear_count(28'h000_0001);
    expect_count("write to index 5 clears a count of 0");
    pulse(1, 1'b0);
    clear_count(28'h000_FFFF);
    expect_count("write to index 5 clears a count of 1");
    pulse(1234, 1'b1);
    keep_count(1234);
    clear_count(28'hA5A_5A5A);
    expect_count("write to index 5 clears a count of 1,234");
    pulse(40000, 1'b0);
    clear_count(28'h800_0000);
    expect_count("write to index 5 clears a count of 40,000");

    // Meet a clear with a pulse
    $display("register_bank_saturate_tb: clear and pulse on nearby edges");
    measure_latency();
    for (int offset = -3; offset <= 2; offset++) begin
      clear_count(28'd0);
      pulse(7, 1'b0);
      collide(offset, REGISTER_TARGET, CLIPPED_SYMBOLS_INDEX);
      expected = (offset >= 0) ? 1 : 0;
      if (offset == -1) begin
        expect_count("clear wins over a pulse counted on the same edge");
      end else if (offset == 0) begin
        expect_count("pulse one edge after the clear counts 1");
      end else begin
        expect_count($sformatf("pulse at offset %0d from the clear", offset));
      end
    end

    // Pulse in every cycle across a clear
    clear_count(28'd0);
    pulse(5, 1'b0);
    for (int k = -3; k <= 3; k++) begin
      @(negedge clk);
      access_start = (k == 0);
      if (k == 0) begin
        access_write = 1'b1;
        access_target = REGISTER_TARGET;
        access_index = CLIPPED_SYMBOLS_INDEX;
      end
      symbol_clipped = 1'b1;
    end
    @(negedge clk);
    access_start = 1'b0;
    symbol_clipped = 1'b0;
    expected = 4;
    expect_count("pulses every cycle across a clear count only those after it");

    // Meet other writes with a counted pulse
    for (int index = 0; index < 5; index++) begin
      clear_count(28'd0);
      pulse(9, 1'b0);
      collide(-1, REGISTER_TARGET, 6'(index));
      expected = 10;
      expect_count($sformatf("pulse on the edge of a write to index %0d is counted", index));
    end
    clear_count(28'd0);
    pulse(9, 1'b0);
    collide(-1, EQUALIZER_TARGET, CLIPPED_SYMBOLS_INDEX);
    expected = 10;
    expect_count("pulse on the edge of an equalizer write to word 5 is counted");

    // Clear at the top on the edge of a counted pulse
    $display("register_bank_saturate_tb: second climb to 65,535");
    climb();
    collide(-1, REGISTER_TARGET, CLIPPED_SYMBOLS_INDEX);
    expected = 0;
    expect_count("clear at 65,535 wins over a pulse on the same edge");
    pulse(1, 1'b0);
    expect_count("pulse after the clear at 65,535 counts 1");

    // Reset at the top and in mid-count
    $display("register_bank_saturate_tb: reset at 65,535 and in mid-count");
    climb();
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    access_start = 1'b1;
    access_write = 1'b0;
    access_target = REGISTER_TARGET;
    access_index = CLIPPED_SYMBOLS_INDEX;
    @(negedge clk);
    access_start = 1'b0;
    check("read in the first cycle after reset returns 0", access_done === 1'b1 && access_read_data === 28'd0);
    expected = 0;
    expect_count("reset clears 65,535");
    pulse(2, 1'b0);
    expect_count("count restarts from 0 after reset");
    pulse(500, 1'b1);
    @(negedge clk);
    symbol_clipped = 1'b1;
    @(negedge clk);
    symbol_clipped = 1'b0;
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    expected = 0;
    expect_count("reset clears a count of 502 with a pulse in flight");

    $display("register_bank_saturate_tb: %0d passed, %0d failed in %0d cycles", passed, failed, int'($realtime));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("REGISTER BANK SATURATE FAIL");
      $fatal(1, "register_bank_saturate_tb failed");
    end
    $display("REGISTER BANK SATURATE PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000000;
    $display("REGISTER BANK SATURATE FAIL");
    $fatal(1, "register_bank_saturate_tb: watchdog");
  end

endmodule
