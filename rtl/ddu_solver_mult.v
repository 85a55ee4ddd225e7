// Solver multiplier

module ddu_solver_mult #(
  parameter A_WIDTH = 33,
  parameter B_WIDTH = 17
) (
  input  wire                              clk,
  input  wire signed [A_WIDTH-1:0]         operand_a,
  input  wire signed [B_WIDTH-1:0]         operand_b,
  output reg  signed [A_WIDTH+B_WIDTH-1:0] product
);

  // The product register loads in every cycle. Each product is used in the
  // cycle after its issue, and idle operands are zero, so it holds still
  // while the solver waits.
  always @(posedge clk) begin
    product <= operand_a * operand_b;
  end

endmodule
