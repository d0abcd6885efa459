// Round and saturate

module round_saturate #(
  parameter int INPUT_WIDTH  = 18,
  parameter int SHIFT        = 2,
  parameter int OUTPUT_WIDTH = 16
) (
  input  logic signed [INPUT_WIDTH-1:0]  value,
  output logic signed [OUTPUT_WIDTH-1:0] result
);

  // The quotient keeps one bit more than the floor, so that rounding up never wraps.
  localparam int QUOTIENT_WIDTH = INPUT_WIDTH - SHIFT + 1;
  localparam logic [INPUT_WIDTH-1:0] STICKY_MASK = (INPUT_WIDTH'(1) << (SHIFT - 1)) - INPUT_WIDTH'(1);

  logic signed [INPUT_WIDTH-1:0]    floor_value;
  logic signed [QUOTIENT_WIDTH-1:0] quotient;
  logic                             round_up;
  logic signed [QUOTIENT_WIDTH-1:0] rounded;
  logic [QUOTIENT_WIDTH-OUTPUT_WIDTH:0] top_bits;
  logic                             overflow;

  // Round half to even
  assign floor_value = value >>> SHIFT;
  assign quotient = {floor_value[INPUT_WIDTH-1], floor_value[INPUT_WIDTH-SHIFT-1:0]};
  assign round_up = value[SHIFT-1] & ((|(value & STICKY_MASK)) | value[SHIFT]);
  assign rounded = quotient + QUOTIENT_WIDTH'(round_up);

  // Saturate to the output width
  assign top_bits = rounded[QUOTIENT_WIDTH-1:OUTPUT_WIDTH-1];
  assign overflow = (|top_bits) & ~(&top_bits);
  assign result = overflow ? {rounded[QUOTIENT_WIDTH-1], {(OUTPUT_WIDTH - 1){~rounded[QUOTIENT_WIDTH-1]}}}
                           : rounded[OUTPUT_WIDTH-1:0];

endmodule
