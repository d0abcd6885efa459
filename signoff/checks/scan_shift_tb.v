// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  reg        core_clk = 1'b0;
  reg        fab_clk = 1'b0;
  reg  [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire        sample_ready;
  wire        decision_valid;
  wire [23:0] decision_data;
  wire        decision_start;

  integer     cycles;
  integer     cycle;
  integer     trace;
  integer     chain;
  reg  [15:0] pattern [0:7];
  reg  [8*256-1:0] trace_path;

  // Shift mode: scan_en and test_mode high, both resets held off
  hurley_ssbi dut (
    .core_clk       (core_clk),
    .fab_clk        (fab_clk),
    .core_rst_n     (1'b1),
    .fab_rst_n      (1'b1),
    .sample_valid   (1'b0),
    .sample_ready   (sample_ready),
    .sample_data    (32'd0),
    .sample_start   (1'b0),
    .decision_valid (decision_valid),
    .decision_ready (1'b0),
    .decision_data  (decision_data),
    .decision_start (decision_start),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hready     (1'b1),
    .ahb_hwdata     (32'd0),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run both clocks in phase at the shift period of 10 ns
  always #5 core_clk = !core_clk;
  always #5 fab_clk = !fab_clk;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR no +cycles given");
      $finish;
    end
    if (!$value$plusargs("trace=%s", trace_path)) begin
      $display("SCAN ERROR no +trace given");
      $finish;
    end
    trace = $fopen(trace_path, "w");

    // Seed each chain's pattern generator differently
    for (chain = 0; chain < 8; chain = chain + 1) begin
      pattern[chain] = 16'hace1 ^ (chain * 16'h1357);
    end

    // Present each scan_in bit half a period before its rising edge, and record it with scan_out
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < 8; chain = chain + 1) begin
        scan_in[chain] = pattern[chain][0];
        pattern[chain] = {pattern[chain][0] ^ pattern[chain][2] ^ pattern[chain][3] ^ pattern[chain][5], pattern[chain][15:1]};
      end
      $fdisplay(trace, "%0d %b %b", cycle, scan_out, scan_in);
      if (cycle % 200 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, cycles);
      end
      @(negedge core_clk);
    end
    $fclose(trace);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
