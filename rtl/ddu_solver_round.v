// Solver weight rounding

module ddu_solver_round (
  input  wire [23:0] scaled,
  input  wire [2:0]  weight_exp,
  output wire [7:0]  fits,
  output wire [14:0] weight
);

  wire signed [23:0] value = scaled;

  genvar w;

  // test every exponent against its rounding limits
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_exp
      localparam signed [23:0] UPPER = (1 << (22 - w)) - (1 << (7 - w));
      localparam signed [23:0] LOWER = -((1 << (22 - w)) + (1 << (7 - w)));
      assign fits[w] = (value >= LOWER) & (value < UPPER);
    end
  endgenerate

  // round half up at the chosen exponent
  wire        [7:0]  half = 8'd128 >> weight_exp;
  wire signed [24:0] bumped = {value[23], value} + {17'd0, half};
  wire signed [24:0] shifted = bumped >>> (4'd8 - {1'b0, weight_exp});

  // clamp to the weight field
  wire too_high = ~shifted[24] & (shifted[23:14] != 10'd0);
  wire too_low  = shifted[24] & (shifted[23:14] != 10'h3ff);

  assign weight = too_high ? 15'h3fff :
                  too_low  ? 15'h4000 : shifted[14:0];

endmodule
