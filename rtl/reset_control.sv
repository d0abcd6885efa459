// Reset distribution

module reset_control (
  input  logic core_clk,
  input  logic fab_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  output logic core_rst,
  output logic core_rst_n_sync,
  output logic core_in_reset_fab
);

  logic core_rst_n_fab;

  // Release the core reset on core_clk
  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n_async(core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n_sync)
  );

  // Register it once more before it fans out
  always_ff @(posedge core_clk) begin
    core_rst <= !core_rst_n_sync;
  end

  // Mark the core reset on fab_clk
  reset_sync u_fab_reset_sync (
    .clk        (fab_clk),
    .rst_n_async(core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n_fab)
  );

  // Pass the mark through two more fab_clk stages, because it is asserted asynchronously
  sync_bit #(
    .STAGES(2)
  ) u_mark_sync (
    .clk(fab_clk),
    .d  (!core_rst_n_fab),
    .q  (core_in_reset_fab)
  );

endmodule
