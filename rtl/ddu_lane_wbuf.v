// Weight-write capture and buffer

module ddu_lane_wbuf (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        wt_valid,
  input  wire [7:0]  wt_seg,
  input  wire [63:0] wt_data,
  input  wire [3:0]  wt_mask,
  input  wire        gate,
  input  wire        read_now,
  output reg         wt_ready,
  output reg         in_valid,
  output reg  [7:0]  in_seg,
  output reg  [63:0] in_data,
  output reg  [3:0]  in_mask,
  output reg         head_valid,
  output reg  [7:0]  head_seg,
  output reg  [63:0] head_data,
  output reg  [3:0]  head_mask,
  output reg         next_valid,
  output reg  [7:0]  next_seg,
  output reg  [63:0] next_data,
  output reg  [3:0]  next_mask
);

  reg ready_last;

  // Capture the request
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= wt_valid;
    end
  end

  always @(posedge clk) begin
    if (wt_valid) begin
      in_seg <= wt_seg;
      in_data <= wt_data;
      in_mask <= wt_mask;
    end
  end

  // Write the head entry into the macro in a gated cycle with no read
  wire drain = gate & head_valid & ~read_now;

  // Move the captured write into the two-entry buffer
  wire fill_head = in_valid & (drain ? ~next_valid : ~head_valid);
  wire fill_next = in_valid & (drain ? next_valid : head_valid);
  wire shift = drain & next_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~drain) | shift | fill_head;
      next_valid <= (next_valid & ~drain) | fill_next;
    end
  end

  always @(posedge clk) begin
    if (shift) begin
      head_seg <= next_seg;
      head_data <= next_data;
      head_mask <= next_mask;
    end else if (fill_head) begin
      head_seg <= in_seg;
      head_data <= in_data;
      head_mask <= in_mask;
    end
    if (fill_next) begin
      next_seg <= in_seg;
      next_data <= in_data;
      next_mask <= in_mask;
    end
  end

  // Count stored writes, the capture and every write still allowed by ready
  wire [2:0] stored = {2'b00, head_valid} + {2'b00, next_valid} + {2'b00, in_valid}
                    + {2'b00, ready_last} + {2'b00, wt_ready} - {2'b00, drain};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wt_ready <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      wt_ready <= (stored <= 3'd1);
      ready_last <= wt_ready;
    end
  end

endmodule
