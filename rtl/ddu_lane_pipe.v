// Lane pixel pipeline registers

module ddu_lane_pipe #(
  parameter OUTER_MULTIPLIERS = 6
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        init_go,
  input  wire        l1_valid,
  input  wire        collide1,
  input  wire        l1_sof,
  input  wire [7:0]  l1_seg,
  input  wire [13:0] l1_i,
  input  wire [12:0] l1_qa,
  input  wire [12:0] l1_qb,
  output reg  [8:2]  valid,
  output reg  [8:2]  read,
  output reg         cov_read2,
  output wire        select6,
  output wire        select7,
  output wire        sof7,
  output reg  [7:0]  seg2,
  output reg  [7:0]  seg3,
  output reg  [7:0]  seg4,
  output reg  [7:0]  seg5,
  output reg  [7:0]  seg6,
  output reg  [7:0]  seg7,
  output reg  [7:0]  seg8,
  output reg  [13:0] i4,
  output reg  [12:0] qa4,
  output reg  [12:0] qb4,
  output reg  [13:0] i7,
  output reg  [13:0] i8,
  output reg  [12:0] qa8,
  output reg  [12:0] qb8
);

  reg [7:2]  select;
  reg [7:2]  sof;
  reg        seg_known;
  reg        parity;
  reg [13:0] i2;
  reg [13:0] i3;
  reg [13:0] i5;
  reg [13:0] i6;
  reg [12:0] qa2;
  reg [12:0] qa3;
  reg [12:0] qa5;
  reg [12:0] qa6;
  reg [12:0] qa7;
  reg [12:0] qb2;
  reg [12:0] qb3;
  reg [12:0] qb5;
  reg [12:0] qb6;
  reg [12:0] qb7;

  // Compare with the segment of the last pixel in L2
  wire change1 = ~seg_known | (l1_seg != seg2);

  // Select every other pixel when the products take two cycles
  wire select1 = (OUTER_MULTIPLIERS >= 6) | ~parity;

  assign select6 = select[6];
  assign select7 = select[7];
  assign sof7 = sof[7];

  // Advance the control bits
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 7'd0;
      read <= 7'd0;
      cov_read2 <= 1'b0;
      select <= 6'd0;
      seg_known <= 1'b0;
      parity <= 1'b0;
    end else if (init_go) begin
      valid <= 7'd0;
      read <= 7'd0;
      cov_read2 <= 1'b0;
      select <= 6'd0;
      seg_known <= 1'b0;
      parity <= 1'b0;
    end else begin
      valid <= {valid[7:2], l1_valid};
      read <= {read[7:2], l1_valid & change1};
      cov_read2 <= l1_valid & change1 & ~collide1;
      select <= {select[6:2], l1_valid & select1};
      if (l1_valid) begin
        seg_known <= 1'b1;
        parity <= ~parity;
      end
    end
  end

  // Carry the pixel data
  always @(posedge clk) begin
    if (l1_valid) begin
      seg2 <= l1_seg;
      sof[2] <= l1_sof;
      i2 <= l1_i;
      qa2 <= l1_qa;
      qb2 <= l1_qb;
    end
    if (valid[2]) begin
      seg3 <= seg2;
      sof[3] <= sof[2];
      i3 <= i2;
      qa3 <= qa2;
      qb3 <= qb2;
    end
    if (valid[3]) begin
      seg4 <= seg3;
      sof[4] <= sof[3];
      i4 <= i3;
      qa4 <= qa3;
      qb4 <= qb3;
    end
    if (valid[4]) begin
      seg5 <= seg4;
      sof[5] <= sof[4];
      i5 <= i4;
      qa5 <= qa4;
      qb5 <= qb4;
    end
    if (valid[5]) begin
      seg6 <= seg5;
      sof[6] <= sof[5];
      i6 <= i5;
      qa6 <= qa5;
      qb6 <= qb5;
    end
    if (valid[6]) begin
      seg7 <= seg6;
      sof[7] <= sof[6];
      i7 <= i6;
      qa7 <= qa6;
      qb7 <= qb6;
    end
    if (valid[7]) begin
      seg8 <= seg7;
      i8 <= i7;
      qa8 <= qa7;
      qb8 <= qb7;
    end
  end

endmodule
