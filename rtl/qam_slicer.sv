// Gray-coded QAM slicer

module qam_slicer (
  input  logic signed [4:0]  region_real,
  input  logic signed [4:0]  region_imag,
  input  logic [1:0]         code,
  output logic [5:0]         label,
  output logic signed [3:0]  level_real,
  output logic signed [3:0]  level_imag
);

  logic signed [5:0] half_levels;
  logic signed [5:0] top_index;
  logic signed [5:0] offset_real;
  logic signed [5:0] offset_imag;
  logic [2:0]        index_real;
  logic [2:0]        index_imag;
  logic [2:0]        gray_real;
  logic [2:0]        gray_imag;

  // Take half the levels of an axis, 1, 2 or 4 for codes 1 to 3
  always_comb begin
    case (code)
      2'd1: half_levels = 6'sd1;
      2'd2: half_levels = 6'sd2;
      default: half_levels = 6'sd4;
    endcase
  end
  assign top_index = (half_levels <<< 1) - 6'sd1;

  // Offset the decision region of each axis, E / 2048 rounded down
  assign offset_real = 6'(region_real) + half_levels;
  assign offset_imag = 6'(region_imag) + half_levels;

  // Clamp to the outer levels
  assign index_real = offset_real < 0 ? 3'd0 : offset_real > top_index ? top_index[2:0] : offset_real[2:0];
  assign index_imag = offset_imag < 0 ? 3'd0 : offset_imag > top_index ? top_index[2:0] : offset_imag[2:0];

  // Gray-code the indices
  assign gray_real = index_real ^ (index_real >> 1);
  assign gray_imag = index_imag ^ (index_imag >> 1);

  // Form the label and the decision, zero without bit loading
  always_comb begin
    case (code)
      2'd0: label = 6'd0;
      2'd1: label = {4'd0, gray_real[0], gray_imag[0]};
      2'd2: label = {2'd0, gray_real[1:0], gray_imag[1:0]};
      default: label = {gray_real, gray_imag};
    endcase
  end
  assign level_real = code == 2'd0 ? 4'sd0 : {index_real, 1'b0} - top_index[3:0];
  assign level_imag = code == 2'd0 ? 4'sd0 : {index_imag, 1'b0} - top_index[3:0];

endmodule
