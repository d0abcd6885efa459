// Squarer

module squarer (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [3:0][31:0] in_sample,
  output logic             out_valid,
  output logic [3:0][31:0] out_sample
);

  logic signed [15:0] sample_real [4];
  logic signed [15:0] sample_imag [4];
  logic [3:0][16:0]   pair_real;
  logic [3:0][16:0]   pair_imag;
  logic [3:0][15:0]   field_real;
  logic [3:0][15:0]   field_imag;
  logic [3:0][31:0]   square_real;
  logic [3:0][31:0]   square_imag;
  logic [3:0][31:0]   power;
  logic [3:0][15:0]   intensity;
  logic [3:0][15:0]   intensity_delay;
  logic [3:0][15:0]   result;
  logic [6:0]         valid_pipeline;

  // Track valid groups through the seven stages
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipeline <= '0;
    end else begin
      valid_pipeline <= {valid_pipeline[5:0], in_valid};
    end
  end
  assign out_valid = valid_pipeline[6];

  // Split the lanes
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      sample_real[m] = in_sample[m][15:0];
      sample_imag[m] = in_sample[m][31:16];
    end
  end

  // Add and subtract the pairs (0, 1) and (2, 3), stage 1
  always_ff @(posedge clk) begin
    pair_real[0] <= 17'(sample_real[0]) + 17'(sample_real[1]);
    pair_imag[0] <= 17'(sample_imag[0]) + 17'(sample_imag[1]);
    pair_real[1] <= 17'(sample_real[0]) - 17'(sample_real[1]);
    pair_imag[1] <= 17'(sample_imag[0]) - 17'(sample_imag[1]);
    pair_real[2] <= 17'(sample_real[2]) + 17'(sample_real[3]);
    pair_imag[2] <= 17'(sample_imag[2]) + 17'(sample_imag[3]);
    pair_real[3] <= 17'(sample_real[2]) - 17'(sample_real[3]);
    pair_imag[3] <= 17'(sample_imag[2]) - 17'(sample_imag[3]);
  end

  for (genvar m = 0; m < 4; m++) begin : square_lane
    logic [15:0] next_real;
    logic [15:0] next_imag;
    logic [15:0] next_intensity;

    // Halve the pair results, stage 2
    round_saturate #(.INPUT_WIDTH(17), .SHIFT(1), .OUTPUT_WIDTH(16)) u_round_real (
      .value  (pair_real[m]),
      .result (next_real)
    );
    round_saturate #(.INPUT_WIDTH(17), .SHIFT(1), .OUTPUT_WIDTH(16)) u_round_imag (
      .value  (pair_imag[m]),
      .result (next_imag)
    );
    always_ff @(posedge clk) begin
      field_real[m] <= next_real;
      field_imag[m] <= next_imag;
    end

    // Square each part, stage 3
    always_ff @(posedge clk) begin
      square_real[m] <= $signed(field_real[m]) * $signed(field_real[m]);
      square_imag[m] <= $signed(field_imag[m]) * $signed(field_imag[m]);
    end

    // Add the squares, stage 4
    // Both squares are at most 2^30, so the unsigned 32-bit sum cannot wrap.
    always_ff @(posedge clk) begin
      power[m] <= square_real[m] + square_imag[m];
    end

    // Scale by 1/256, stage 5
    round_saturate #(.INPUT_WIDTH(33), .SHIFT(8), .OUTPUT_WIDTH(16)) u_round_power (
      .value  ({1'b0, power[m]}),
      .result (next_intensity)
    );
    always_ff @(posedge clk) begin
      intensity[m] <= next_intensity;
    end
  end

  // Pad to the loop latency, stage 6
  always_ff @(posedge clk) begin
    intensity_delay <= intensity;
  end

  // Register the output with a zero imaginary part, stage 7
  always_ff @(posedge clk) begin
    result <= intensity_delay;
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      out_sample[m] = {16'd0, result[m]};
    end
  end

endmodule
