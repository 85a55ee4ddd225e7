// Covariance word pack

module ddu_lane_pack (
  input  wire [158:0] entries,
  input  wire [51:0]  means,
  input  wire [15:0]  dither,
  output wire [95:0]  word
);

  // Find the smallest exponent that fits each diagonal in 8 bits
  function [2:0] exponent;
    input [25:12] value;
    begin
      if (|value[25:24]) begin
        exponent = 3'd7;
      end else if (|value[23:22]) begin
        exponent = 3'd6;
      end else if (|value[21:20]) begin
        exponent = 3'd5;
      end else if (|value[19:18]) begin
        exponent = 3'd4;
      end else if (|value[17:16]) begin
        exponent = 3'd3;
      end else if (|value[15:14]) begin
        exponent = 3'd2;
      end else if (|value[13:12]) begin
        exponent = 3'd1;
      end else begin
        exponent = 3'd0;
      end
    end
  endfunction

  wire [2:0] f0 = exponent(entries[25:12]);
  wire [2:0] f1 = exponent(entries[51:38]);
  wire [2:0] f2 = exponent(entries[77:64]);

  // Round a diagonal with 2f+4 dither bits and saturate it
  // The exponent bounds the quotient by 256, so bit 8 alone flags the overflow.
  function [7:0] diagonal;
    input [25:0] value;
    input [2:0]  shift;
    input [15:0] offset;
    reg   [15:0] mask;
    reg   [26:0] sum;
    /* verilator lint_off UNUSEDSIGNAL */
    reg   [26:0] scaled;
    /* verilator lint_on UNUSEDSIGNAL */
    begin
      mask = ~(16'hfff0 << {shift, 1'b0});
      sum = {1'b0, value} + {11'd0, offset & mask};
      scaled = sum >> {shift, 1'b0};
      diagonal = scaled[12] ? 8'hff : scaled[11:4];
    end
  endfunction

  // Round an off-diagonal with fi+fj+5 dither bits and saturate it
  function [7:0] off_diagonal;
    input [26:0] value;
    input [3:0]  shift;
    input [15:0] offset;
    reg   [15:0] mask;
    reg   signed [27:0] sum;
    /* verilator lint_off UNUSEDSIGNAL */
    reg   signed [27:0] scaled;
    /* verilator lint_on UNUSEDSIGNAL */
    begin
      mask = ~(16'hffe0 << shift);
      sum = $signed({value[26], value}) + $signed({12'd0, offset & mask});
      scaled = sum >>> shift;
      if (scaled[27:12] != {16{scaled[27]}}) begin
        off_diagonal = {scaled[27], {7{~scaled[27]}}};
      end else begin
        off_diagonal = scaled[12:5];
      end
    end
  endfunction

  // Round and saturate the means
  /* verilator lint_off UNUSEDSIGNAL */
  wire [18:0] sum_i = {1'b0, means[17:0]} + {14'd0, dither[4:0]};
  wire [17:0] sum_qa = {means[34], means[34:18]} + {14'd0, dither[3:0]};
  wire [17:0] sum_qb = {means[51], means[51:35]} + {14'd0, dither[3:0]};
  /* verilator lint_on UNUSEDSIGNAL */
  wire [12:0] mean_i = sum_i[18] ? 13'h1fff : sum_i[17:5];
  wire [12:0] mean_qa = (sum_qa[17] != sum_qa[16]) ? {sum_qa[17], {12{~sum_qa[17]}}} : sum_qa[16:4];
  wire [12:0] mean_qb = (sum_qb[17] != sum_qb[16]) ? {sum_qb[17], {12{~sum_qb[17]}}} : sum_qb[16:4];

  assign word = {mean_qb,
                 mean_qa,
                 mean_i,
                 off_diagonal(entries[158:132], {1'b0, f1} + {1'b0, f2}, dither),
                 off_diagonal(entries[131:105], {1'b0, f0} + {1'b0, f2}, dither),
                 off_diagonal(entries[104:78], {1'b0, f0} + {1'b0, f1}, dither),
                 diagonal(entries[77:52], f2, dither),
                 diagonal(entries[51:26], f1, dither),
                 diagonal(entries[25:0], f0, dither),
                 f2,
                 f1,
                 f0};

endmodule
