// Projection, decision and candidate record

module ddu_lane_proj (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        init_go,
  input  wire        learn,
  input  wire [7:4]  valid,
  input  wire        select7,
  input  wire        sof7,
  input  wire [7:0]  seg7,
  input  wire [13:0] i4,
  input  wire [12:0] qa4,
  input  wire [12:0] qb4,
  input  wire [13:0] i7,
  input  wire [38:0] mean_ref,
  input  wire [63:0] held_word,
  output reg  [35:0] dev6,
  output reg  [35:0] dev7,
  output reg         update8,
  output reg         cand_valid,
  output reg  [61:0] cand_data
);

  reg signed [14:0] dev5_i;
  reg signed [13:0] dev5_qa;
  reg signed [13:0] dev5_qb;
  reg signed [29:0] prod6_0;
  reg signed [28:0] prod6_1;
  reg signed [28:0] prod6_2;
  reg [2:0]         wexp6;
  reg [15:0]        thr6;
  reg signed [15:0] y7;
  reg [15:0]        thr7;
  reg [23:0]        index_count;

  // Centre the features on the reference mean
  wire signed [14:0] ref_i = {1'b0, mean_ref[12:0], 1'b0};
  wire signed [13:0] ref_qa = {mean_ref[25], mean_ref[25:13]};
  wire signed [13:0] ref_qb = {mean_ref[38], mean_ref[38:26]};

  always @(posedge clk) begin
    if (valid[4]) begin
      dev5_i <= $signed({1'b0, i4}) - ref_i;
      dev5_qa <= $signed({qa4[12], qa4}) - ref_qa;
      dev5_qb <= $signed({qb4[12], qb4}) - ref_qb;
    end
  end

  // Limit a deviation to 12 bits for the outer products
  function [11:0] limit;
    input signed [14:0] value;
    begin
      if (value > 15'sd2047) begin
        limit = 12'h7ff;
      end else if (value < -15'sd2047) begin
        limit = 12'h801;
      end else begin
        limit = value[11:0];
      end
    end
  endfunction

  // Multiply by the held weights
  wire signed [14:0] w0 = held_word[14:0];
  wire signed [14:0] w1 = held_word[29:15];
  wire signed [14:0] w2 = held_word[44:30];

  always @(posedge clk) begin
    if (valid[5]) begin
      prod6_0 <= w0 * dev5_i;
      prod6_1 <= w1 * dev5_qa;
      prod6_2 <= w2 * dev5_qb;
      wexp6 <= held_word[47:45];
      thr6 <= held_word[63:48];
      dev6 <= {limit({dev5_qb[13], dev5_qb}), limit({dev5_qa[13], dev5_qa}), limit(dev5_i)};
    end
  end

  // Sum, scale and saturate the projection
  wire signed [31:0] acc = {{2{prod6_0[29]}}, prod6_0} + {{3{prod6_1[28]}}, prod6_1} + {{3{prod6_2[28]}}, prod6_2};
  wire [4:0] scale = 5'd10 + {2'b00, wexp6};
  wire signed [31:0] scaled = acc >>> scale;
  wire too_high = (scaled > 32'sd32767);
  wire too_low = (scaled < -32'sd32767);
  wire signed [15:0] y6 = too_high ? 16'sh7fff : (too_low ? 16'sh8001 : scaled[15:0]);

  always @(posedge clk) begin
    if (valid[6]) begin
      y7 <= y6;
      thr7 <= thr6;
      dev7 <= dev6;
    end
  end

  // Square and compare with the threshold
  wire signed [31:0] score = y7 * y7;
  wire candidate = (score > $signed({16'd0, thr7}));

  // Number the pixel within its frame
  wire [23:0] index = sof7 ? 24'd0 : index_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_count <= 24'd0;
      cand_valid <= 1'b0;
      update8 <= 1'b0;
    end else if (init_go) begin
      index_count <= 24'd0;
      cand_valid <= 1'b0;
      update8 <= 1'b0;
    end else begin
      if (valid[7]) begin
        index_count <= index + 24'd1;
      end
      cand_valid <= valid[7] & candidate;
      update8 <= valid[7] & select7 & (learn | ~candidate);
    end
  end

  // Form the candidate record
  always @(posedge clk) begin
    if (valid[7] & candidate) begin
      cand_data <= {index, seg7, y7, i7};
    end
  end

endmodule
