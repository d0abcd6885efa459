// Complex multiplier

module complex_multiplier (
  input  logic               clk,
  input  logic signed [15:0] sample_real,
  input  logic signed [15:0] sample_imag,
  input  logic signed [11:0] coefficient_real,
  input  logic signed [11:0] coefficient_imag,
  output logic signed [28:0] product_real,
  output logic signed [28:0] product_imag
);

  logic signed [27:0] real_by_real;
  logic signed [27:0] imag_by_imag;
  logic signed [27:0] real_by_imag;
  logic signed [27:0] imag_by_real;

  // Form the four products
  always_ff @(posedge clk) begin
    real_by_real <= sample_real * coefficient_real;
    imag_by_imag <= sample_imag * coefficient_imag;
    real_by_imag <= sample_real * coefficient_imag;
    imag_by_real <= sample_imag * coefficient_real;
  end

  // Combine them exactly
  always_ff @(posedge clk) begin
    product_real <= 29'(real_by_real) - 29'(imag_by_imag);
    product_imag <= 29'(real_by_imag) + 29'(imag_by_real);
  end

endmodule
