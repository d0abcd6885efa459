// hurley-ssbi top-level testbench

module hurley_ssbi_tb;

  // Clocks and resets
  real core_period_ns = 1.0;
  real fab_period_ns = 2.5;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic fab_reset_request = 1'b1;

  // Sample port
  logic        sample_valid = 1'b0;
  logic        sample_ready;
  logic [31:0] sample_data = 32'h0;
  logic        sample_start = 1'b0;

  // Decision port
  logic        decision_valid;
  logic        decision_ready = 1'b0;
  logic [23:0] decision_data;
  logic        decision_start;

  // AHB-Lite port
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'h0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata = 32'h0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  // Scan inputs, with test_mode raised by one run
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [7:0] scan_in = 8'h0;
  logic [7:0] scan_out;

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
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "bench_support.svh"
  `include "bench_cases.svh"
  `include "bench_ahb_master.svh"
  `include "bench_streams.svh"
  `include "bench_steps.svh"
  `include "bench_runs.svh"

  // Generate the core clock from the period that sign-off passes
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // Keep fab_clk off the core_clk edges
  initial begin
    #(0.4);
    forever #(fab_period_ns / 2.0) fab_clk = ~fab_clk;
  end

  // Release fab_rst_n on fab_clk, as the fabric does
  always @(posedge fab_clk) fab_rst_n <= !fab_reset_request;

  // Pick the run
  bench_runs runs;

  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    seed_random_streams();
    runs = new;
    $display("bench: run %s, seed %0d, core_clk %0.3f ns, fab_clk %0.3f ns", test_name, seed, core_period_ns, fab_period_ns);
    case (test_name)
      "workload":         runs.run_workload();
      "iterations":       runs.run_iterations();
      "loading":          runs.run_loading();
      "rewrite":          runs.run_rewrite();
      "decision_stall":   runs.run_decision_stall();
      "malformed":        runs.run_malformed();
      "core_reset":       runs.run_core_reset();
      "fabric_reset":     runs.run_fabric_reset();
      "core_reset_sweep": runs.run_core_reset_sweep();
      "registers":        runs.run_registers();
      "random":           runs.run_random();
      default:            report_failure($sformatf("unknown run %s", test_name));
    endcase
    finish_bench();
  end

endmodule
