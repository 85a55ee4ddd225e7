// Covariance word unpack

module ddu_lane_unpack (
  input  wire [95:0]  word,
  output wire [158:0] entries,
  output wire [51:0]  means
);

  wire [2:0] f0 = word[2:0];
  wire [2:0] f1 = word[5:3];
  wire [2:0] f2 = word[8:6];

  // Scale a diagonal mantissa to 16 * (M << 2f)
  function [25:0] diagonal;
    input [7:0] mantissa;
    input [2:0] exponent;
    begin
      diagonal = {14'd0, mantissa, 4'd0} << {exponent, 1'b0};
    end
  endfunction

  // Scale a signed off-diagonal mantissa to 16 * (M << (fi + fj + 1))
  function [26:0] off_diagonal;
    input [7:0] mantissa;
    input [3:0] shift;
    begin
      off_diagonal = {{14{mantissa[7]}}, mantissa, 5'd0} << shift;
    end
  endfunction

  assign entries[25:0] = diagonal(word[16:9], f0);
  assign entries[51:26] = diagonal(word[24:17], f1);
  assign entries[77:52] = diagonal(word[32:25], f2);
  assign entries[104:78] = off_diagonal(word[40:33], {1'b0, f0} + {1'b0, f1});
  assign entries[131:105] = off_diagonal(word[48:41], {1'b0, f0} + {1'b0, f2});
  assign entries[158:132] = off_diagonal(word[56:49], {1'b0, f1} + {1'b0, f2});

  // Add the fraction bits to the means
  assign means[17:0] = {word[69:57], 5'd0};
  assign means[34:18] = {word[82:70], 4'd0};
  assign means[51:35] = {word[95:83], 4'd0};

endmodule
