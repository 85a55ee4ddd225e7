// Forgetting step of one entry

module ddu_lane_update #(
  parameter WIDTH = 27,
  parameter OUT_WIDTH = 26
) (
  input  wire signed [WIDTH-1:0]     base,
  input  wire signed [WIDTH-1:0]     target,
  input  wire        [11:0]          dither,
  input  wire        [3:0]           rate,
  output wire        [OUT_WIDTH-1:0] result
);

  wire signed [WIDTH+1:0] base_wide = {{2{base[WIDTH-1]}}, base};
  wire signed [WIDTH+1:0] target_wide = {{2{target[WIDTH-1]}}, target};
  wire signed [WIDTH+1:0] dither_wide = {{(WIDTH-10){1'b0}}, dither};

  // Move by the dithered difference over 2^rate
  wire signed [WIDTH+1:0] diff = target_wide - base_wide + dither_wide;
  wire signed [WIDTH+1:0] step = diff >>> rate;

  // Drop the top bits, because the result lies between base and target.
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [WIDTH+1:0] sum = base_wide + step;
  /* verilator lint_on UNUSEDSIGNAL */

  assign result = sum[OUT_WIDTH-1:0];

endmodule
