// Lane input and wake stages

module ddu_lane_input (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        det_valid,
  input  wire        det_sof,
  input  wire [47:0] det_chan,
  input  wire [7:0]  det_seg,
  input  wire        enable,
  input  wire        init_active,
  output wire        accept0,
  output reg         l1_valid,
  output reg         l1_sof,
  output reg  [7:0]  l1_seg,
  output reg  [13:0] l1_i,
  output reg  [12:0] l1_qa,
  output reg  [12:0] l1_qb
);

  reg        l0_valid;
  reg        l0_sof;
  reg [47:0] l0_chan;
  reg [7:0]  l0_seg;

  // L0 capture
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l0_valid <= 1'b0;
    end else begin
      l0_valid <= det_valid;
    end
  end

  always @(posedge clk) begin
    if (det_valid) begin
      l0_sof <= det_sof;
      l0_chan <= det_chan;
      l0_seg <= det_seg;
    end
  end

  // Accept a pixel only while enabled and not initializing
  assign accept0 = l0_valid & enable & ~init_active;

  // Form the features
  wire [11:0] ap = l0_chan[11:0];
  wire [11:0] an = l0_chan[23:12];
  wire [11:0] bp = l0_chan[35:24];
  wire [11:0] bn = l0_chan[47:36];
  wire [13:0] total = {2'b00, ap} + {2'b00, an} + {2'b00, bp} + {2'b00, bn};
  wire [12:0] diff_a = {1'b0, ap} - {1'b0, an};
  wire [12:0] diff_b = {1'b0, bp} - {1'b0, bn};

  // L1 wake stage
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= accept0;
    end
  end

  always @(posedge clk) begin
    if (accept0) begin
      l1_sof <= l0_sof;
      l1_seg <= l0_seg;
      l1_i <= total;
      l1_qa <= diff_a;
      l1_qb <= diff_b;
    end
  end

endmodule
