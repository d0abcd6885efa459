// Clock gate unit test
`timescale 1ns / 1ps

module clock_gate_tb;

  int passed = 0;
  int failed = 0;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic reset_active = 1'b0;
  logic test_mode = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;
  int   short_pulses = 0;
  realtime rise_time = 0.0;

  always #0.5 clk = ~clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .reset_active(reset_active),
    .test_mode   (test_mode),
    .gated_clk   (gated_clk)
  );

  // Count gated edges and catch pulses shorter than the clock's high phase
  always @(posedge gated_clk) begin
    gated_edges++;
    rise_time = $realtime;
  end

  always @(negedge gated_clk) begin
    if ($realtime - rise_time < 0.49) begin
      short_pulses++;
    end
  end

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0.3f ns", name, $realtime);
    end
  endtask

  // Run a number of cycles with the inputs set just after a rising edge
  task automatic run(input logic enable_value, input logic reset_value, input logic test_value,
                     input int cycles, output int edges);
    @(posedge clk);
    #0.1;
    enable = enable_value;
    reset_active = reset_value;
    test_mode = test_value;
    @(negedge clk);
    gated_edges = 0;
    repeat (cycles) @(posedge clk);
    #0.1;
    edges = gated_edges;
  endtask

  int edges;

  initial begin
    $display("clock_gate_tb: enable, reset and test mode");
    run(1'b0, 1'b0, 1'b0, 10, edges);
    check("closed gate passes no edge", edges == 0);
    run(1'b1, 1'b0, 1'b0, 10, edges);
    check("enable opens the gate", edges == 10);
    run(1'b0, 1'b1, 1'b0, 10, edges);
    check("reset opens the gate", edges == 10);
    run(1'b0, 1'b0, 1'b1, 10, edges);
    check("test mode opens the gate", edges == 10);
    run(1'b0, 1'b0, 1'b0, 10, edges);
    check("gate closes again", edges == 0);

    // Toggle the enable while the clock is high: no edge may be cut short
    $display("clock_gate_tb: enable changes in the high phase");
    short_pulses = 0;
    for (int i = 0; i < 40; i++) begin
      @(posedge clk);
      #(0.05 + 0.01 * i);
      enable = ~enable;
    end
    check("no short pulse on the gated clock", short_pulses == 0);

    $display("clock_gate_tb: %0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "clock_gate_tb failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #1000;
    $fatal(1, "clock_gate_tb: watchdog");
  end

endmodule
