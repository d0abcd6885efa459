// Transform datapath

module transform_datapath (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [3:0][1:0]  in_stage,
  input  logic [3:1][4:0]  in_position,
  input  logic [3:0][31:0] in_sample,
  output logic             out_valid,
  output logic [3:0][31:0] out_sample
);

  logic [3:0][17:0] sum_real;
  logic [3:0][17:0] sum_imag;
  logic [3:0][15:0] scaled_real;
  logic [3:0][15:0] scaled_imag;
  logic [3:0][15:0] rounded_real;
  logic [3:0][15:0] rounded_imag;
  logic [3:0][31:0] result;
  logic [31:0]      lane0_delay [2];
  logic [6:0]       valid_pipeline;

  // Track valid groups through the seven stages
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipeline <= '0;
    end else begin
      valid_pipeline <= {valid_pipeline[5:0], in_valid};
    end
  end
  assign out_valid = valid_pipeline[6];

  // Add and subtract, stages 1 and 2
  radix4_butterfly u_butterfly (
    .clk      (clk),
    .stage    (in_stage),
    .sample   (in_sample),
    .sum_real (sum_real),
    .sum_imag (sum_imag)
  );

  // Scale the sums by one quarter, stage 3
  for (genvar m = 0; m < 4; m++) begin : scale_lane
    logic [15:0] next_real;
    logic [15:0] next_imag;

    round_saturate #(.INPUT_WIDTH(18), .SHIFT(2), .OUTPUT_WIDTH(16)) u_round_real (
      .value  (sum_real[m]),
      .result (next_real)
    );
    round_saturate #(.INPUT_WIDTH(18), .SHIFT(2), .OUTPUT_WIDTH(16)) u_round_imag (
      .value  (sum_imag[m]),
      .result (next_imag)
    );

    always_ff @(posedge clk) begin
      scaled_real[m] <= next_real;
      scaled_imag[m] <= next_imag;
    end
  end

  // Delay lane 0, whose twiddle factor is always 1, stages 4 to 6
  always_ff @(posedge clk) begin
    lane0_delay[0] <= {scaled_imag[0], scaled_real[0]};
    lane0_delay[1] <= lane0_delay[0];
    {rounded_imag[0], rounded_real[0]} <= lane0_delay[1];
  end

  // Rotate lanes 1 to 3 by their twiddle factors
  for (genvar m = 1; m < 4; m++) begin : twiddle_lane
    logic [6:0]         index_base;
    logic [6:0]         index_stage1;
    logic [6:0]         index_stage2;
    logic signed [11:0] factor_real;
    logic signed [11:0] factor_imag;
    logic signed [11:0] twiddle_real;
    logic signed [11:0] twiddle_imag;
    logic signed [28:0] product_real;
    logic signed [28:0] product_imag;
    logic [15:0]        next_real;
    logic [15:0]        next_imag;

    // Form the index base (b mod S) 4^s from this lane's copy, zero on the radix-2 pass
    always_comb begin
      case (in_stage[m])
        2'd0: index_base = {2'd0, in_position[m]};
        2'd1: index_base = {in_position[m][4:0], 2'd0};
        2'd2: index_base = {in_position[m][2:0], 4'd0};
        default: index_base = 7'd0;
      endcase
    end

    // Take index m (b mod S) 4^s, stages 1 and 2
    always_ff @(posedge clk) begin
      index_stage1 <= 7'(m * index_base);
      index_stage2 <= index_stage1;
    end

    // Look up the factor, stage 3
    twiddle_rom u_twiddle_rom (
      .index        (index_stage2),
      .twiddle_real (factor_real),
      .twiddle_imag (factor_imag)
    );
    always_ff @(posedge clk) begin
      twiddle_real <= factor_real;
      twiddle_imag <= factor_imag;
    end

    // Multiply, stages 4 and 5
    complex_multiplier u_multiplier (
      .clk              (clk),
      .sample_real      (scaled_real[m]),
      .sample_imag      (scaled_imag[m]),
      .coefficient_real (twiddle_real),
      .coefficient_imag (twiddle_imag),
      .product_real     (product_real),
      .product_imag     (product_imag)
    );

    // Round away the ten fraction bits, stage 6
    round_saturate #(.INPUT_WIDTH(29), .SHIFT(10), .OUTPUT_WIDTH(16)) u_round_real (
      .value  (product_real),
      .result (next_real)
    );
    round_saturate #(.INPUT_WIDTH(29), .SHIFT(10), .OUTPUT_WIDTH(16)) u_round_imag (
      .value  (product_imag),
      .result (next_imag)
    );
    always_ff @(posedge clk) begin
      rounded_real[m] <= next_real;
      rounded_imag[m] <= next_imag;
    end
  end

  // Register the output, stage 7
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      result[m] <= {rounded_imag[m], rounded_real[m]};
    end
  end
  assign out_sample = result;

endmodule
