// Weight solver

module ddu_solver (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        start,
  input  wire [1:0]  start_lane,
  input  wire [7:0]  start_seg,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [95:0] start_cov,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [47:0] sig,
  input  wire        abort_lane_valid,
  input  wire [1:0]  abort_lane,
  output wire        ready,
  output reg         done,
  output reg  [1:0]  done_lane,
  output reg  [7:0]  done_seg,
  output reg         done_ok,
  output reg         done_aborted,
  output reg  [47:0] done_data,
  output wire        busy
);

  // Every solve follows one fixed schedule of 44 cycles. A new solve may
  // start 20 cycles after the last one, or 34 and more. FORBIDDEN marks the
  // distances at which it would meet an older solve on a multiplier.
  localparam [43:1] FORBIDDEN = 43'h001_fff7_ffff;

  // A Newton step adds this constant to both partial products inverted, which
  // gives 2^62 + 2^30 - 1 - M*t, so that bits 57:30 hold 2^32 - g.
  localparam [65:0] NEWTON_BASE = 66'h0_4000_0000_4000_0001;

  // step pipeline
  reg  [43:1] step;
  wire        accept = start & ready;

  assign ready = ~|(step & FORBIDDEN);
  assign busy = (|step) | done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      step <= 43'd0;
    else
      step <= {step[42:1], accept};
  end

  // bit length of a nonnegative word, by halving
  function [6:0] bit_length;
    input [63:0] value;
    reg   [63:0] rest;
    reg   [5:0]  lead;
    begin
      rest = value;
      lead[5] = |rest[63:32];
      rest = lead[5] ? {32'd0, rest[63:32]} : rest;
      lead[4] = |rest[31:16];
      rest = lead[4] ? {48'd0, rest[31:16]} : rest;
      lead[3] = |rest[15:8];
      rest = lead[3] ? {56'd0, rest[15:8]} : rest;
      lead[2] = |rest[7:4];
      rest = lead[2] ? {60'd0, rest[7:4]} : rest;
      lead[1] = |rest[3:2];
      rest = lead[1] ? {62'd0, rest[3:2]} : rest;
      lead[0] = rest[1];
      bit_length = (|value) ? {1'b0, lead} + 7'd1 : 7'd0;
    end
  endfunction

  // capture the covariance and signature
  reg signed  [8:0]  c00;
  reg signed  [8:0]  c11;
  reg signed  [8:0]  c22;
  reg signed  [8:0]  c01;
  reg signed  [8:0]  c02;
  reg signed  [8:0]  c12;
  reg signed  [15:0] s0;
  reg signed  [15:0] s1;
  reg signed  [15:0] s2;
  reg         [2:0]  f0;
  reg         [2:0]  f1;
  reg         [2:0]  f2;
  wire               capture_clk;

  ddu_clock_gate u_capture_gate (
    .CLK  (clk),
    .EN   (accept),
    .TE   (scan_en),
    .GCLK (capture_clk)
  );

  always @(posedge capture_clk) begin
    f0 <= start_cov[2:0];
    f1 <= start_cov[5:3];
    f2 <= start_cov[8:6];
    c00 <= {1'b0, start_cov[16:9]};
    c11 <= {1'b0, start_cov[24:17]};
    c22 <= {1'b0, start_cov[32:25]};
    c01 <= {start_cov[40:33], 1'b0};
    c02 <= {start_cov[48:41], 1'b0};
    c12 <= {start_cov[56:49], 1'b0};
    s0 <= sig[15:0];
    s1 <= sig[31:16];
    s2 <= sig[47:32];
  end

  // align the signature to the largest exponent
  wire [2:0] f01_max = (f0 > f1) ? f0 : f1;
  wire [2:0] f_max = (f01_max > f2) ? f01_max : f2;

  reg         [2:0]  sh0;
  reg         [2:0]  sh1;
  reg         [2:0]  sh2;
  reg signed  [22:0] t0;
  reg signed  [22:0] t1;
  reg signed  [22:0] t2;

  wire [15:0] s_pick  = ({16{step[2] | step[12]}} & s0) |
                        ({16{step[3] | step[14]}} & s1) |
                        ({16{step[4] | step[18]}} & s2);
  wire [2:0]  sh_pick = ({3{step[2] | step[13]}} & sh0) |
                        ({3{step[3] | step[15]}} & sh1) |
                        ({3{step[4] | step[19]}} & sh2);
  wire [22:0] t_next  = {{7{s_pick[15]}}, s_pick} << sh_pick;

  // gate each stage on the step that loads it
  wire step1_clk;
  wire step2_clk;
  wire step3_clk;
  wire step4_clk;

  ddu_clock_gate u_step1_gate (
    .CLK  (clk),
    .EN   (step[1]),
    .TE   (scan_en),
    .GCLK (step1_clk)
  );

  ddu_clock_gate u_step2_gate (
    .CLK  (clk),
    .EN   (step[2]),
    .TE   (scan_en),
    .GCLK (step2_clk)
  );

  ddu_clock_gate u_step3_gate (
    .CLK  (clk),
    .EN   (step[3]),
    .TE   (scan_en),
    .GCLK (step3_clk)
  );

  ddu_clock_gate u_step4_gate (
    .CLK  (clk),
    .EN   (step[4]),
    .TE   (scan_en),
    .GCLK (step4_clk)
  );

  always @(posedge step1_clk) begin
    sh0 <= f_max - f0;
    sh1 <= f_max - f1;
    sh2 <= f_max - f2;
  end

  always @(posedge step2_clk) begin
    t0 <= t_next;
  end

  always @(posedge step3_clk) begin
    t1 <= t_next;
  end

  always @(posedge step4_clk) begin
    t2 <= t_next;
  end

  // held values of the solve
  reg signed  [17:0] a00;
  reg signed  [17:0] a01;
  reg signed  [17:0] a02;
  reg signed  [16:0] a11;
  reg signed  [16:0] a12;
  reg signed  [17:0] a22;
  reg signed  [17:0] hold_high;
  reg signed  [17:0] hold_low;
  reg signed  [27:0] det;
  reg         [4:0]  det_shift;
  reg                definite;
  reg signed  [39:0] u0;
  reg signed  [39:0] u1;
  reg signed  [39:0] u2;
  reg         [5:0]  u_length;
  reg         [3:0]  u_shift;
  reg         [24:0] un_a;
  reg         [24:0] un_b;
  reg         [24:0] un_c;
  reg         [63:0] quad;
  reg signed  [6:0]  quad_exp;
  reg                ok;
  reg                ok_late;
  reg         [8:0]  f_late;
  reg         [6:0]  scale_base;
  reg         [31:0] mantissa;
  reg         [30:0] root;
  reg         [61:0] newton;
  reg         [23:0] scaled_a;
  reg         [23:0] scaled_b;
  reg         [23:0] scaled_c;
  reg         [7:0]  fit_all;

  // pick one u for the accumulation, the q products and the scaling
  wire signed [39:0] u_pick = ({40{step[11] | step[12] | step[17]}} & u0) |
                              ({40{step[13] | step[14] | step[19]}} & u1) |
                              ({40{step[15] | step[16] | step[18] | step[20]}} & u2);

  // small multiplier for the cofactors, the determinant and the top byte of u
  wire signed [8:0]  pair_high = ({9{step[1]}} & c11) |
                                 ({9{step[2] | step[3]}} & c12) |
                                 ({9{step[4] | step[6]}} & c02) |
                                 ({9{step[5]}} & c22);
  wire signed [8:0]  pair_low  = ({9{step[1] | step[3] | step[6]}} & c01) |
                                 ({9{step[2]}} & c02) |
                                 ({9{step[4]}} & c00) |
                                 ({9{step[5]}} & c12);
  wire        [9:0]  pair_top  = {pair_high[8], pair_high} - {9'd0, pair_low[8]};
  wire        [27:0] pair      = {pair_top, {9{pair_low[8]}}, pair_low};

  wire signed [8:0]  c_a = ({9{step[1]}} & c22) |
                           ({9{step[2]}} & c12) |
                           ({9{step[3] | step[8]}} & c01) |
                           ({9{step[4]}} & c11) |
                           ({9{step[5] | step[7]}} & c00) |
                           ({9{step[6] | step[9]}} & c02) |
                           ({9{step[12] | step[14] | step[18]}} & {u_pick[39], u_pick[39:32]});
  wire signed [27:0] c_b = ({28{|step[6:1]}} & pair) |
                           ({28{step[7]}} & {{10{a00[17]}}, a00}) |
                           ({28{step[8]}} & {{10{a01[17]}}, a01}) |
                           ({28{step[9]}} & {{10{a02[17]}}, a02}) |
                           ({28{step[12] | step[14] | step[18]}} & {{12{s_pick[15]}}, s_pick});
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [36:0] c_product;
  /* verilator lint_on UNUSEDSIGNAL */

  ddu_solver_mult #(
    .A_WIDTH (9),
    .B_WIDTH (28)
  ) u_mult_c (
    .clk       (clk),
    .operand_a (c_a),
    .operand_b (c_b),
    .product   (c_product)
  );

  // two wide multipliers that work as a pair on the long products
  wire signed [32:0] y_a;
  wire signed [16:0] y_b;
  wire signed [32:0] z_a;
  wire signed [16:0] z_b;
  wire signed [49:0] y_product;
  wire signed [49:0] z_product;

  wire y_newton = step[25] | step[27] | step[31] | step[33];
  wire y_root   = step[27] | step[29] | step[33] | step[35] | step[36] | step[37];
  wire y_weight = step[35] | step[36] | step[37];

  wire signed [32:0] pair_a = ({33{step[21]}} & {9'd0, quad[23:0]}) |
                              ({33{step[25] | step[31]}} & {1'b0, mantissa}) |
                              ({33{y_root}} & {2'b00, root});

  assign y_a = ({33{step[4] | step[6] | step[8]}} & {{10{t0[22]}}, t0}) |
               ({33{step[10]}} & {{10{t2[22]}}, t2}) |
               ({33{step[12] | step[14] | step[18]}} & {1'b0, u_pick[31:0]}) |
               pair_a;
  assign y_b = ({17{step[4]}} & a00[16:0]) |
               ({17{step[6] | step[10]}} & a02[16:0]) |
               ({17{step[8]}} & a01[16:0]) |
               ({17{step[12] | step[14] | step[18]}} & {s_pick[15], s_pick}) |
               ({17{step[21]}} & {1'b0, det[15:0]}) |
               ({17{y_newton}} & {1'b0, newton[45:30]}) |
               ({17{step[29]}} & {1'b0, root[15:0]}) |
               ({17{y_weight}} & {1'b0, un_c[15:0]});
  assign z_a = ({33{step[4] | step[8] | step[14]}} & {{10{t1[22]}}, t1}) |
               ({33{step[6] | step[12]}} & {{10{t2[22]}}, t2}) |
               pair_a;
  assign z_b = ({17{step[4]}} & a01[16:0]) |
               ({17{step[6]}} & a22[16:0]) |
               ({17{step[8]}} & a11) |
               ({17{step[12] | step[14]}} & a12) |
               ({17{step[21]}} & {9'd0, det[23:16]}) |
               ({17{y_newton}} & {newton[61] & (step[27] | step[33]), newton[61:46]}) |
               ({17{step[29]}} & {2'b00, root[30:16]}) |
               ({17{y_weight}} & {{8{un_c[24]}}, un_c[24:16]});

  ddu_solver_mult #(
    .A_WIDTH (33),
    .B_WIDTH (17)
  ) u_mult_y (
    .clk       (clk),
    .operand_a (y_a),
    .operand_b (y_b),
    .product   (y_product)
  );

  ddu_solver_mult #(
    .A_WIDTH (33),
    .B_WIDTH (17)
  ) u_mult_z (
    .clk       (clk),
    .operand_a (z_a),
    .operand_b (z_b),
    .product   (z_product)
  );

  // split the packed cofactor products
  wire signed [17:0] c_low  = c_product[17:0];
  wire signed [17:0] c_high = c_product[35:18] + {17'd0, c_product[17]};
  wire signed [17:0] cof_first  = hold_high - c_high;
  wire signed [17:0] cof_second = c_low - hold_low;

  // Normalize the determinant to 24 bits by a left shift. Because the left
  // shifts of both factors are exact, the product keeps the floor of the
  // specification, and only a shift of 15 to 17 is left after it.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [6:0]  det_length = bit_length({40'd0, det[23:0]});
  wire [4:0]  det_lead   = 5'd24 - det_length[4:0];
  /* verilator lint_on UNUSEDSIGNAL */
  wire [23:0] det_normal = det[23:0] << det_lead;

  // form the cofactors and the determinant
  wire step5_clk;
  wire step7_clk;
  wire det_clk;
  wire step12_clk;

  ddu_clock_gate u_step5_gate (
    .CLK  (clk),
    .EN   (step[5]),
    .TE   (scan_en),
    .GCLK (step5_clk)
  );

  ddu_clock_gate u_step7_gate (
    .CLK  (clk),
    .EN   (step[7]),
    .TE   (scan_en),
    .GCLK (step7_clk)
  );

  ddu_clock_gate u_det_gate (
    .CLK  (clk),
    .EN   (step[8] | step[9] | step[10] | step[12]),
    .TE   (scan_en),
    .GCLK (det_clk)
  );

  ddu_clock_gate u_step12_gate (
    .CLK  (clk),
    .EN   (step[12]),
    .TE   (scan_en),
    .GCLK (step12_clk)
  );

  always @(posedge clk) begin
    hold_high <= c_high;
    hold_low <= c_low;
    if (step[11])
      definite <= (c00 != 9'sd0) & (a22 > 18'sd0) & (det > 28'sd0);
  end

  always @(posedge step3_clk) begin
    a00 <= cof_first;
    a01 <= cof_second;
  end

  always @(posedge step5_clk) begin
    a02 <= cof_first;
    a22 <= cof_second;
  end

  always @(posedge step7_clk) begin
    a11 <= cof_first[16:0];
    a12 <= cof_second[16:0];
  end

  always @(posedge det_clk) begin
    if (step[8])
      det <= c_product[27:0];
    else if (step[9] | step[10])
      det <= det + c_product[27:0];
    if (step[12])
      det[23:0] <= det_normal;
  end

  always @(posedge step12_clk) begin
    det_shift <= det_lead;
  end

  // Accumulate u from 17-bit cofactors. Both are exact whenever the covariance
  // is positive definite (|a| <= 65025, |u| < 2^39), and any other input is
  // rejected by its leading minors, whatever u and q come to.
  wire [39:0] u_left  = ({40{step[5] | step[7] | step[9]}} & y_product[39:0]) |
                        ({40{step[11] | step[13] | step[15]}} & u_pick);
  wire [39:0] u_right = ({40{step[11]}} & y_product[39:0]) |
                        ({40{~step[11]}} & z_product[39:0]);
  wire [39:0] u_sum   = u_left + u_right;

  wire u0_clk;
  wire u1_clk;
  wire u2_clk;

  ddu_clock_gate u_u0_gate (
    .CLK  (clk),
    .EN   (step[5] | step[11]),
    .TE   (scan_en),
    .GCLK (u0_clk)
  );

  ddu_clock_gate u_u1_gate (
    .CLK  (clk),
    .EN   (step[9] | step[13]),
    .TE   (scan_en),
    .GCLK (u1_clk)
  );

  ddu_clock_gate u_u2_gate (
    .CLK  (clk),
    .EN   (step[7] | step[15]),
    .TE   (scan_en),
    .GCLK (u2_clk)
  );

  always @(posedge u0_clk) begin
    u0 <= u_sum;
  end

  always @(posedge u1_clk) begin
    u1 <= u_sum;
  end

  always @(posedge u2_clk) begin
    u2 <= u_sum;
  end

  // accumulate q from s_i * u_i shifted by the feature's alignment
  wire [55:0] q_term  = {{6{y_product[49]}}, y_product} + {c_product[23:0], 32'd0};
  wire [63:0] q_add   = {{8{q_term[55]}}, q_term} << sh_pick;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [6:0]  quad_length = bit_length({1'b0, quad[62:0]});
  wire [62:0] quad_lead = quad[62:0] << (7'd63 - quad_length);
  /* verilator lint_on UNUSEDSIGNAL */

  // accumulate, then keep the normalized q in the low bits
  wire quad_clk;

  ddu_clock_gate u_quad_gate (
    .CLK  (clk),
    .EN   (step[13] | step[15] | step[19] | step[20]),
    .TE   (scan_en),
    .GCLK (quad_clk)
  );

  always @(posedge quad_clk) begin
    if (step[13])
      quad <= q_add;
    else if (step[15] | step[19])
      quad <= quad + q_add;
    else
      quad[23:0] <= quad_lead[62:39];
  end

  // scale u to 25 bits
  wire [39:0] u_magnitude = u_pick[39] ? -u_pick : u_pick;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [6:0]  u_pick_length = bit_length({24'd0, u_magnitude});
  wire [5:0]  u_length_max = (u_pick_length[5:0] > u_length) ? u_pick_length[5:0] : u_length;
  wire [5:0]  u_excess = u_length_max - 6'd24;
  wire [39:0] u_scaled = u_pick >>> u_shift;
  /* verilator lint_on UNUSEDSIGNAL */

  wire u_length_clk;
  wire u_shift_clk;
  wire un_a_clk;
  wire un_chain_clk;

  ddu_clock_gate u_u_length_gate (
    .CLK  (clk),
    .EN   (step[12] | step[14]),
    .TE   (scan_en),
    .GCLK (u_length_clk)
  );

  ddu_clock_gate u_u_shift_gate (
    .CLK  (clk),
    .EN   (step[16]),
    .TE   (scan_en),
    .GCLK (u_shift_clk)
  );

  ddu_clock_gate u_un_a_gate (
    .CLK  (clk),
    .EN   (step[17] | step[19] | step[20]),
    .TE   (scan_en),
    .GCLK (un_a_clk)
  );

  ddu_clock_gate u_un_chain_gate (
    .CLK  (clk),
    .EN   (step[17] | step[19] | step[20] | step[35] | step[36]),
    .TE   (scan_en),
    .GCLK (un_chain_clk)
  );

  always @(posedge u_length_clk) begin
    if (step[12])
      u_length <= u_pick_length[5:0];
    else
      u_length <= u_length_max;
  end

  always @(posedge u_shift_clk) begin
    u_shift <= (u_length_max > 6'd24) ? u_excess[3:0] : 4'd0;
  end

  always @(posedge un_a_clk) begin
    un_a <= u_scaled[24:0];
  end

  always @(posedge un_chain_clk) begin
    un_b <= un_a;
    un_c <= un_b;
  end

  // check definiteness
  wire step20_clk;

  ddu_clock_gate u_step20_gate (
    .CLK  (clk),
    .EN   (step[20]),
    .TE   (scan_en),
    .GCLK (step20_clk)
  );

  always @(posedge step20_clk) begin
    ok <= definite & ~quad[63] & (|quad[62:0]);
    quad_exp <= quad_length - 7'd24;
    f_late <= {f2, f1, f0};
  end

  always @(posedge clk) begin
    if (step[30])
      ok_late <= ok;
  end

  // normalize the product to an even exponent
  wire [47:15] rn = newton[47:15];
  wire        rn_top = rn[47];
  wire        rn_odd = ~rn_top ^ quad_exp[0] ^ det_shift[0];
  wire [31:0] rn_mantissa = ({32{rn_top & ~rn_odd}} & rn[47:16]) |
                            ({32{rn_top & rn_odd}} & {1'b0, rn[47:17]}) |
                            ({32{~rn_top & ~rn_odd}} & rn[46:15]) |
                            ({32{~rn_top & rn_odd}} & {1'b0, rn[46:16]});
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0]  exp_sum = {quad_exp[6], quad_exp} + {7'd0, rn_top} + 8'd47 - {3'd0, det_shift} + {7'd0, rn_odd};
  /* verilator lint_on UNUSEDSIGNAL */

  wire step23_clk;

  ddu_clock_gate u_step23_gate (
    .CLK  (clk),
    .EN   (step[23]),
    .TE   (scan_en),
    .GCLK (step23_clk)
  );

  always @(posedge step23_clk) begin
    mantissa <= rn_mantissa;
    scale_base <= 7'd14 + exp_sum[7:1] - {3'd0, u_shift};
  end

  // seed the reciprocal square root
  wire [30:0] table_root;
  wire [31:0] table_square;

  ddu_solver_table u_table (
    .index  (mantissa[31:26]),
    .root   (table_root),
    .square (table_square)
  );

  // sum the pair products of every Newton step
  wire        newton_negate = step[26] | step[32];
  wire        root_update   = step[28] | step[34];
  wire [65:0] newton_y      = {{16{y_product[49]}}, y_product} ^ {66{newton_negate}};
  wire [65:0] newton_z      = {z_product, 16'd0} ^ {66{newton_negate}};
  wire [65:0] newton_init   = ({66{newton_negate}} & NEWTON_BASE) |
                              ({66{root_update}} & {2'b00, root, 33'd0});
  /* verilator lint_off UNUSEDSIGNAL */
  wire [65:0] newton_sum    = newton_init + newton_y + newton_z;
  /* verilator lint_on UNUSEDSIGNAL */

  // Every value in the Newton register is used in the cycle after it is
  // written, so the register loads in every cycle.
  always @(posedge clk) begin
    newton <= step[24] ? {table_square, 30'd0} : newton_sum[61:0];
  end

  // load the seed, then each Newton step's root
  wire root_clk;

  ddu_clock_gate u_root_gate (
    .CLK  (clk),
    .EN   (step[24] | root_update),
    .TE   (scan_en),
    .GCLK (root_clk)
  );

  always @(posedge root_clk) begin
    if (step[24])
      root <= table_root;
    else
      root <= newton_sum[63:33];
  end

  // scale each weight to 24 bits with saturation
  wire [2:0]  f_pick = ({3{step[37]}} & f_late[2:0]) |
                       ({3{step[38]}} & f_late[5:3]) |
                       ({3{step[39]}} & f_late[8:6]);
  wire [6:0]  scale_shift = scale_base + {4'd0, f_pick};
  wire signed [61:0] weight_wide = {newton[55:0], 6'd0};
  wire signed [61:0] weight_shifted = weight_wide >>> scale_shift;
  wire        weight_fits = (weight_shifted[61:23] == {39{weight_shifted[61]}});
  wire [23:0] weight_sat = weight_fits ? weight_shifted[23:0] :
                           (weight_shifted[61] ? 24'h800000 : 24'h7fffff);

  // choose the exponent and round
  wire [7:0]  fits;
  wire [14:0] weight;
  reg  [2:0]  weight_exp;

  always @(*) begin
    casez (fit_all)
      8'b1???????: weight_exp = 3'd7;
      8'b01??????: weight_exp = 3'd6;
      8'b001?????: weight_exp = 3'd5;
      8'b0001????: weight_exp = 3'd4;
      8'b00001???: weight_exp = 3'd3;
      8'b000001??: weight_exp = 3'd2;
      8'b0000001?: weight_exp = 3'd1;
      default:     weight_exp = 3'd0;
    endcase
  end

  ddu_solver_round u_round (
    .scaled     (scaled_a),
    .weight_exp (weight_exp),
    .fits       (fits),
    .weight     (weight)
  );

  // The three scaled weights pass through one chain. Each is tested at the
  // head as it arrives, and comes back to the head to be rounded.
  wire scaled_clk;
  wire fit_clk;

  ddu_clock_gate u_scaled_gate (
    .CLK  (clk),
    .EN   (|step[42:37]),
    .TE   (scan_en),
    .GCLK (scaled_clk)
  );

  ddu_clock_gate u_fit_gate (
    .CLK  (clk),
    .EN   (step[38] | step[39] | step[40]),
    .TE   (scan_en),
    .GCLK (fit_clk)
  );

  always @(posedge scaled_clk) begin
    if (step[37] | step[38] | step[39])
      scaled_a <= weight_sat;
    else
      scaled_a <= scaled_c;
    if (step[37] | step[38] | step[39] | step[40])
      scaled_b <= scaled_a;
    else
      scaled_b <= {9'd0, weight};
    scaled_c <= scaled_b;
  end

  always @(posedge fit_clk) begin
    if (step[38])
      fit_all <= fits;
    else
      fit_all <= fit_all & fits;
  end

  // track lane, segment and abort of each solve
  reg  [1:0] entry_lane [0:2];
  wire [7:0] entry_seg [0:2];
  reg  [2:0] entry_aborted;
  reg  [1:0] write_index;
  reg  [1:0] read_index;

  wire       abort_new = abort_lane_valid & (abort_lane == start_lane);
  wire [1:0] oldest_lane = (read_index == 2'd1) ? entry_lane[1] :
                           (read_index == 2'd2) ? entry_lane[2] : entry_lane[0];
  wire [7:0] oldest_seg = (read_index == 2'd1) ? entry_seg[1] :
                          (read_index == 2'd2) ? entry_seg[2] : entry_seg[0];
  wire       oldest_aborted = (read_index == 2'd1) ? entry_aborted[1] :
                              (read_index == 2'd2) ? entry_aborted[2] : entry_aborted[0];
  wire       abort_done = oldest_aborted | (abort_lane_valid & (abort_lane == oldest_lane));

  integer k;
  genvar  i;

  // write each entry's segment behind its own gate
  wire [2:0] entry_write = {3{accept}} & {write_index == 2'd2, write_index == 2'd1, write_index == 2'd0};

  generate
    for (i = 0; i < 3; i = i + 1) begin : g_entry
      reg  [7:0] seg_q;
      wire       entry_clk;

      ddu_clock_gate u_gate (
        .CLK  (clk),
        .EN   (entry_write[i]),
        .TE   (scan_en),
        .GCLK (entry_clk)
      );

      always @(posedge entry_clk) begin
        seg_q <= start_seg;
      end

      assign entry_seg[i] = seg_q;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (k = 0; k < 3; k = k + 1)
        entry_lane[k] <= 2'd0;
      entry_aborted <= 3'd0;
      write_index <= 2'd0;
      read_index <= 2'd0;
    end else begin
      for (k = 0; k < 3; k = k + 1)
        if (abort_lane_valid & (abort_lane == entry_lane[k]))
          entry_aborted[k] <= 1'b1;
      if (accept) begin
        entry_lane[write_index] <= start_lane;
        entry_aborted[write_index] <= abort_new;
        write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
      end
      if (step[43])
        read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
    end
  end

  // register the result
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= step[43];
  end

  // The result gate also opens during reset, so that simulators starting
  // with the reset already low still load the reset values.
  wire result_clk;

  ddu_clock_gate u_result_gate (
    .CLK  (clk),
    .EN   (~rst_n | step[43]),
    .TE   (scan_en),
    .GCLK (result_clk)
  );

  always @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_lane <= 2'd0;
      done_seg <= 8'd0;
      done_ok <= 1'b0;
      done_aborted <= 1'b0;
      done_data <= 48'd0;
    end else begin
      done_lane <= oldest_lane;
      done_seg <= oldest_seg;
      done_ok <= ok_late & ~abort_done;
      done_aborted <= abort_done;
      done_data <= (ok_late & ~abort_done) ? {weight_exp, weight, scaled_b[14:0], scaled_c[14:0]} : 48'd0;
    end
  end

endmodule
