// Four-state reset testbench

`timescale 1ns/1ps

module reset_unknown_tb;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        sample_valid = 1'b0;
  logic        sample_ready;
  logic [31:0] sample_data = '0;
  logic        sample_start = 1'b0;
  logic        decision_valid;
  logic        decision_ready = 1'b1;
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

  string       reset_case;
  logic        checking = 1'b0;
  int          core_edges = 0;
  int          fab_edges = 0;
  int          unknown = 0;
  int          beats = 0;
  int          symbols_out = 0;

  // Functional mode, with the engine as the only slave on the bus
  hurley_ssbi dut (
    .core_clk       (core_clk),
    .fab_clk        (fab_clk),
    .core_rst_n     (core_rst_n),
    .fab_rst_n      (fab_rst_n),
    .sample_valid   (sample_valid),
    .sample_ready   (sample_ready),
    .sample_data    (sample_data),
    .sample_start   (sample_start),
    .decision_valid (decision_valid),
    .decision_ready (decision_ready),
    .decision_data  (decision_data),
    .decision_start (decision_start),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Clocks at their functional periods
  always #0.5 core_clk = !core_clk;
  always #1.25 fab_clk = !fab_clk;

  // Count an unknown control output
  task automatic report_unknown(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("RESET UNKNOWN %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  // Check the core_clk outputs at every edge once the reset under test has ended
  always @(posedge core_clk) begin
    if (checking) begin
      core_edges++;
      report_unknown("sample_ready", sample_ready);
      report_unknown("decision_valid", decision_valid);
      report_unknown("decision_start", decision_start);
    end
    if (decision_valid === 1'b1 && decision_ready) begin
      beats++;
      symbols_out += (beats % 16 == 0);
    end
  end

  // Check the fab_clk outputs likewise
  always @(posedge fab_clk) begin
    if (checking) begin
      fab_edges++;
      report_unknown("ahb_hreadyout", ahb_hreadyout);
      report_unknown("ahb_hresp", ahb_hresp);
    end
  end

  // Release or pulse the resets, core_rst_n at any time and fab_rst_n just after a fab_clk edge
  task automatic release_core_reset();
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
  endtask

  task automatic release_fab_reset();
    @(posedge fab_clk);
    #0.2;
    fab_rst_n = 1'b1;
  endtask

  task automatic pulse_resets(input logic core, input logic fab);
    @(posedge fab_clk);
    #0.2;
    core_rst_n = !core;
    fab_rst_n = !fab;
    repeat (6) @(posedge fab_clk);
    #0.2;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
  endtask

  // Read one register, waiting out the wait states
  task automatic ahb_read(input logic [11:0] address);
    @(posedge fab_clk);
    #0.2;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    do @(posedge fab_clk); while (ahb_hreadyout !== 1'b1);
    #0.2;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do @(posedge fab_clk); while (ahb_hreadyout !== 1'b1);
    $display("reset: read 0x%03h gave %h, response %b at %0.3f ns", address, ahb_hrdata, ahb_hresp, $realtime);
  endtask

  // Send one symbol of 34 beats
  task automatic send_symbol();
    for (int beat = 0; beat < 34; beat++) begin
      @(posedge core_clk);
      #0.1;
      sample_valid = 1'b1;
      sample_start = (beat == 0);
      sample_data = {8'(beat), 8'(3 * beat), 8'(5 * beat), 8'(7 * beat)};
      do @(posedge core_clk); while (sample_ready !== 1'b1);
      #0.1;
      sample_valid = 1'b0;
      sample_start = 1'b0;
    end
  endtask

  // Wait until a number of symbols have left, or give up after 3,000 cycles
  task automatic wait_symbols(input int count);
    fork
      wait (symbols_out >= count);
      repeat (3000) @(posedge core_clk);
    join_any
    disable fork;
  endtask

  initial begin
    logic core;
    logic fab;
    int   expected;

    if (!$value$plusargs("reset=%s", reset_case)) begin
      $display("RESET FAIL no +reset given");
      $finish;
    end
    core = (reset_case == "core") || (reset_case == "both");
    fab = (reset_case == "fabric") || (reset_case == "both");
    if (!core && !fab) begin
      $display("RESET FAIL unknown case %s", reset_case);
      $finish;
    end

    // Power up from unknown values with both resets low, and release the reset under test last
    repeat (8) @(posedge fab_clk);
    if (!core) begin
      release_core_reset();
    end
    if (!fab) begin
      release_fab_reset();
    end
    repeat (8) @(posedge fab_clk);
    $display("reset: other domain running, %s reset still low at %0.3f ns", reset_case, $realtime);
    if (core) begin
      release_core_reset();
    end
    if (fab) begin
      release_fab_reset();
    end
    checking = 1'b1;
    $display("reset: %s reset released at %0.3f ns, checking the control outputs", reset_case, $realtime);

    // Run register reads and one symbol
    repeat (10) @(posedge fab_clk);
    ahb_read(12'h000);
    ahb_read(12'h004);
    send_symbol();
    wait_symbols(1);
    $display("reset: %0d decision beats at %0.3f ns", beats, $realtime);

    // Pulse the same reset again with a symbol in flight and a read pending
    send_symbol();
    fork
      ahb_read(12'h008);
      begin
        repeat (2) @(posedge fab_clk);
        pulse_resets(core, fab);
        $display("reset: %s reset pulsed in mid-traffic at %0.3f ns", reset_case, $realtime);
      end
    join

    // Run one more symbol after it, and the one in flight where a fabric reset alone kept it
    repeat (10) @(posedge fab_clk);
    ahb_read(12'h000);
    send_symbol();
    expected = core ? 2 : 3;
    wait_symbols(expected);
    repeat (20) @(posedge core_clk);

    // Judge the run
    if (unknown == 0 && symbols_out == expected) begin
      $display("RESET PASS %s: %0d core_clk and %0d fab_clk edges with every control output known, %0d symbols out",
               reset_case, core_edges, fab_edges, symbols_out);
    end else begin
      $display("RESET FAIL %s: %0d unknown samples over %0d core_clk and %0d fab_clk edges, %0d of %0d symbols out",
               reset_case, unknown, core_edges, fab_edges, symbols_out, expected);
    end
    $finish;
  end

  // Stop a run whose transfer never ends
  initial begin : watchdog
    #40us;
    $display("RESET FAIL %s: timed out with %0d unknown samples and %0d symbols out", reset_case, unknown, symbols_out);
    $finish;
  end

endmodule
