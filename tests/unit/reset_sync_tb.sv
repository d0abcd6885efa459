// Synchronizer and reset unit test
`timescale 1ns / 1ps

module reset_sync_tb;

  int passed = 0;
  int failed = 0;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic sync_input = 1'b0;
  logic sync_two;
  logic sync_three;
  logic core_rst;
  logic core_rst_n_sync;
  logic core_in_reset_fab;

  always #0.5 core_clk = ~core_clk;
  always #1.25 fab_clk = ~fab_clk;

  sync_bit u_sync_two (
    .clk(core_clk),
    .d  (sync_input),
    .q  (sync_two)
  );

  sync_bit #(
    .STAGES(3)
  ) u_sync_three (
    .clk(core_clk),
    .d  (sync_input),
    .q  (sync_three)
  );

  reset_control u_reset_control (
    .core_clk         (core_clk),
    .fab_clk          (fab_clk),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .core_rst         (core_rst),
    .core_rst_n_sync  (core_rst_n_sync),
    .core_in_reset_fab(core_in_reset_fab)
  );

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0.3f ns", name, $realtime);
    end
  endtask

  // Count edges of a clock until a signal reaches a level
  task automatic edges_until(input bit use_fab, input int limit, ref logic signal, input logic level,
                             output int edges);
    edges = 0;
    while ((signal !== level) && (edges < limit)) begin
      if (use_fab) begin
        @(posedge fab_clk);
      end else begin
        @(posedge core_clk);
      end
      #0.01;
      edges++;
    end
  endtask

  int edges;
  int mark_cycles;

  initial begin
    $display("reset_sync_tb: synchronizer delays");

    // Check the two- and three-stage synchronizer delays
    repeat (4) @(posedge core_clk);
    #0.2 sync_input = 1'b1;
    edges_until(1'b0, 10, sync_two, 1'b1, edges);
    check("sync_bit two stages", edges == 2);
    check("sync_bit three stages not yet", sync_three == 1'b0);
    edges_until(1'b0, 10, sync_three, 1'b1, edges);
    check("sync_bit three stages", edges == 1);

    // Release the core reset and count the edges to each output
    $display("reset_sync_tb: release of core_rst_n");
    repeat (3) @(posedge core_clk);
    check("held in reset", core_rst_n_sync == 1'b0 && core_rst == 1'b1 && core_in_reset_fab == 1'b1);
    @(posedge core_clk);
    #0.3 core_rst_n = 1'b1;
    edges_until(1'b0, 10, core_rst_n_sync, 1'b1, edges);
    check("core synchronizer releases on the second edge", edges == 2);
    edges_until(1'b0, 10, core_rst, 1'b0, edges);
    check("core reset registered once more", edges == 1);
    edges_until(1'b1, 10, core_in_reset_fab, 1'b0, edges);
    check("fab mark clears within four fab_clk edges", edges >= 3 && edges <= 4);

    // Check asynchronous assertion and the stretched mark for short pulses
    for (int width = 0; width < 4; width++) begin
      real pulse;
      pulse = (width == 0) ? 0.5 : (width == 1) ? 1.0 : (width == 2) ? 2.0 : 5.0;
      $display("reset_sync_tb: core_rst_n pulse of %0.2f ns", pulse);
      for (int step = 0; step < 10; step++) begin
        repeat (8) @(posedge fab_clk);
        #(0.05 + 0.25 * step);
        core_rst_n = 1'b0;
        #0.01;
        check("synchronizer asserts at once", core_rst_n_sync == 1'b0);
        #(pulse - 0.01);
        core_rst_n = 1'b1;
        check("core reset follows", core_rst == 1'b1 || core_rst_n_sync == 1'b0);
        edges_until(1'b0, 10, core_rst, 1'b1, edges);
        check("core reset reaches the registered output", core_rst == 1'b1);
        edges_until(1'b1, 10, core_in_reset_fab, 1'b1, edges);
        check("fab mark is set", core_in_reset_fab == 1'b1);
        mark_cycles = 0;
        while (core_in_reset_fab == 1'b1 && mark_cycles < 20) begin
          @(posedge fab_clk);
          #0.01;
          mark_cycles++;
        end
        check("fab mark lasts at least two fab_clk cycles", mark_cycles >= 2 && mark_cycles < 20);
        check("core out of reset", core_rst == 1'b0 && core_rst_n_sync == 1'b1);
      end
    end

    // Pass the pin through in test mode
    $display("reset_sync_tb: test mode");
    test_mode = 1'b1;
    #0.1 core_rst_n = 1'b0;
    #0.01;
    check("test mode passes assertion", core_rst_n_sync == 1'b0);
    #0.3 core_rst_n = 1'b1;
    #0.01;
    check("test mode passes release", core_rst_n_sync == 1'b1);
    test_mode = 1'b0;

    $display("reset_sync_tb: %0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "reset_sync_tb failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #5000;
    $fatal(1, "reset_sync_tb: watchdog");
  end

endmodule
