// Radix-4 butterfly

module radix4_butterfly (
  input  logic             clk,
  input  logic [3:0][1:0]  stage,
  input  logic [3:0][31:0] sample,
  output logic [3:0][17:0] sum_real,
  output logic [3:0][17:0] sum_imag
);

  logic signed [15:0] sample_real [4];
  logic signed [15:0] sample_imag [4];
  logic signed [15:0] low_partner_real;
  logic signed [15:0] low_partner_imag;
  logic signed [15:0] high_first_real;
  logic signed [15:0] high_first_imag;
  logic signed [16:0] half_real [4];
  logic signed [16:0] half_imag [4];
  logic               radix2_lane [4];
  logic               low_radix2;
  logic               high_radix2;

  // Split the lanes
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      sample_real[m] = sample[m][15:0];
      sample_imag[m] = sample[m][31:16];
    end
  end

  // Pair lanes 0 and 1, 2 and 3 on a radix-2 pass
  // Each pair select takes the stage copy of the lane it reads, to keep the select local.
  assign low_radix2 = stage[1] == 2'd3;
  assign high_radix2 = stage[2] == 2'd3;
  assign low_partner_real = low_radix2 ? sample_real[1] : sample_real[2];
  assign low_partner_imag = low_radix2 ? sample_imag[1] : sample_imag[2];
  assign high_first_real = high_radix2 ? sample_real[2] : sample_real[1];
  assign high_first_imag = high_radix2 ? sample_imag[2] : sample_imag[1];

  // Add and subtract the pairs, stage 1
  always_ff @(posedge clk) begin
    half_real[0] <= 17'(sample_real[0]) + 17'(low_partner_real);
    half_imag[0] <= 17'(sample_imag[0]) + 17'(low_partner_imag);
    half_real[1] <= 17'(sample_real[0]) - 17'(low_partner_real);
    half_imag[1] <= 17'(sample_imag[0]) - 17'(low_partner_imag);
    half_real[2] <= 17'(high_first_real) + 17'(sample_real[3]);
    half_imag[2] <= 17'(high_first_imag) + 17'(sample_imag[3]);
    half_real[3] <= 17'(high_first_real) - 17'(sample_real[3]);
    half_imag[3] <= 17'(high_first_imag) - 17'(sample_imag[3]);
  end

  // Copy the pass type for each lane
  // One copy per lane keeps the select of stage 2 local to its lane.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      radix2_lane[m] <= stage[m] == 2'd3;
    end
  end

  // Combine the halves, or double them on a radix-2 pass, stage 2
  // Doubling lets the radix-2 result share the scaling by four of stage 3.
  always_ff @(posedge clk) begin
    sum_real[0] <= radix2_lane[0] ? {half_real[0], 1'b0} : 18'(half_real[0]) + 18'(half_real[2]);
    sum_imag[0] <= radix2_lane[0] ? {half_imag[0], 1'b0} : 18'(half_imag[0]) + 18'(half_imag[2]);
    sum_real[1] <= radix2_lane[1] ? {half_real[1], 1'b0} : 18'(half_real[1]) + 18'(half_imag[3]);
    sum_imag[1] <= radix2_lane[1] ? {half_imag[1], 1'b0} : 18'(half_imag[1]) - 18'(half_real[3]);
    sum_real[2] <= radix2_lane[2] ? {half_real[2], 1'b0} : 18'(half_real[0]) - 18'(half_real[2]);
    sum_imag[2] <= radix2_lane[2] ? {half_imag[2], 1'b0} : 18'(half_imag[0]) - 18'(half_imag[2]);
    sum_real[3] <= radix2_lane[3] ? {half_real[3], 1'b0} : 18'(half_real[1]) - 18'(half_imag[3]);
    sum_imag[3] <= radix2_lane[3] ? {half_imag[3], 1'b0} : 18'(half_imag[1]) + 18'(half_real[3]);
  end

endmodule
