// Clock gate wrapper

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic test_mode,
  output logic gated_clk
);

  logic gate_enable;

  // Keep the gate open in reset so that synchronous resets see edges
  assign gate_enable = enable | reset_active;

  ICGx1_ASAP7_75t_L u_cell (
    .ENA (gate_enable),
    .SE  (test_mode),
    .CLK (clk),
    .GCLK(gated_clk)
  );

endmodule
