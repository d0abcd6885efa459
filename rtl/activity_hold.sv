// Clock enable hold

module activity_hold #(
  parameter int HOLD = 3
) (
  input  logic clk,
  input  logic rst,
  input  logic activity,
  output logic enable
);

  logic [3:0] remaining;

  // Reload on activity and count down the cycles that the unit still needs
  // A reset reloads too, so that the unit sees edges with its inputs idle once the reset ends.
  always_ff @(posedge clk) begin
    if (rst | activity) begin
      remaining <= 4'(HOLD);
    end else if (remaining != 4'd0) begin
      remaining <= remaining - 4'd1;
    end
  end

  assign enable = activity | (remaining != 4'd0);

endmodule
