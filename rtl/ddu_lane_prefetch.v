// Covariance prefetch and reference mean

module ddu_lane_prefetch (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [95:0] macro_rdata,
  input  wire        valid4,
  input  wire [7:2]  read,
  input  wire [7:0]  seg2,
  input  wire [7:0]  seg3,
  input  wire [7:0]  seg4,
  input  wire [7:0]  seg5,
  input  wire [7:0]  seg6,
  input  wire [7:0]  seg7,
  input  wire        wb_valid,
  input  wire [7:0]  wb_seg,
  input  wire [95:0] wb_cov,
  output wire [38:0] mean_ref,
  output reg  [95:0] load_word
);

  reg [95:0] read_word;
  reg        hit3;
  reg [95:0] bypass3;
  reg        hit4;
  reg [95:0] bypass4;
  reg [95:0] load5;
  reg [95:0] load6;
  reg [95:0] load7;
  reg [7:0]  held_seg;
  reg [38:0] held_mean;

  // Capture the read data
  always @(posedge clk) begin
    read_word <= macro_rdata;
  end

  // Compare the newest write-back with each reading pixel
  wire match2 = wb_valid & (wb_seg == seg2);
  wire match3 = wb_valid & (wb_seg == seg3);
  wire match4 = wb_valid & (wb_seg == seg4);
  wire match5 = wb_valid & (wb_seg == seg5);
  wire match6 = wb_valid & (wb_seg == seg6);
  wire match7 = wb_valid & (wb_seg == seg7);

  // Keep write-backs that the read can miss until the data arrives
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit3 <= 1'b0;
      hit4 <= 1'b0;
    end else begin
      if (read[2]) begin
        hit3 <= match2;
      end
      if (read[3]) begin
        hit4 <= hit3 | match3;
      end
    end
  end

  always @(posedge clk) begin
    if (read[2] & match2) begin
      bypass3 <= wb_cov;
    end
    if (read[3]) begin
      bypass4 <= match3 ? wb_cov : bypass3;
    end
  end

  // Pick the word of a reading pixel in L4
  wire [95:0] word4 = match4 ? wb_cov : (hit4 ? bypass4 : read_word);

  // Carry the word to L8 and replace it by every newer write-back
  always @(posedge clk) begin
    if (read[4]) begin
      load5 <= word4;
    end
    if (read[5]) begin
      load6 <= match5 ? wb_cov : load5;
    end
    if (read[6]) begin
      load7 <= match6 ? wb_cov : load6;
    end
    if (read[7]) begin
      load_word <= match7 ? wb_cov : load7;
    end
  end

  // Track the mean of the run's segment through its write-backs
  wire [38:0] held_now = (wb_valid & (wb_seg == held_seg)) ? wb_cov[95:57] : held_mean;

  assign mean_ref = read[4] ? word4[95:57] : held_now;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_seg <= 8'd0;
    end else if (valid4) begin
      held_seg <= seg4;
    end
  end

  always @(posedge clk) begin
    if (valid4) begin
      held_mean <= mean_ref;
    end else if (wb_valid & (wb_seg == held_seg)) begin
      held_mean <= wb_cov[95:57];
    end
  end

endmodule
