// Write-back queue of one lane

module ddu_top_wbq (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         wb_valid,
  input  wire [7:0]   wb_seg,
  input  wire [95:0]  wb_cov,
  input  wire         block,
  input  wire         flush,
  input  wire         pop,
  output wire         head_valid,
  output wire [7:0]   head_seg,
  output wire [95:0]  head_cov,
  output wire         occupied,
  output wire         received,
  output wire         merged,
  output wire         dropped
);

  // Entries stay in their slot. The order list names the slot at each
  // queue position (position 0 is the oldest), and it always holds every
  // slot once, so the free slots follow the occupied ones in it.
  reg  [3:0]  valid;
  reg  [3:0]  slot_valid;
  reg  [1:0]  order [0:3];
  wire [7:0]  seg [0:3];
  wire [95:0] cov [0:3];
  reg  [15:0] lfsr;

  // order after this cycle's pop
  wire [3:0] next_valid = pop ? {1'b0, valid[3:1]} : valid;
  wire [1:0] next_order [0:3];
  wire [3:0] head_slot  = 4'b0001 << order[0];
  wire [3:0] next_slot_valid = pop ? (slot_valid & ~head_slot) : slot_valid;
  wire [3:0] hit;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_view
      assign next_order[i] = pop ? order[(i + 1) % 4] : order[i];
      assign hit[i]        = next_slot_valid[i] & (seg[i] == wb_seg);
    end
  endgenerate

  // classify the incoming write-back
  wire       accept  = wb_valid & ~block & ~flush;
  wire       merge   = accept & (|hit);
  wire       full    = next_valid[3];
  wire       append  = accept & ~merge & ~full;
  wire       replace = accept & ~merge & full;

  // slot of the first free position, and of the replaced position
  wire [1:0] free_position = next_valid[0] ? (next_valid[1] ? (next_valid[2] ? 2'd3 : 2'd2) : 2'd1) : 2'd0;
  wire [1:0] append_slot   = next_order[free_position];
  wire [1:0] victim_slot   = next_order[lfsr[1:0]];

  wire [3:0] write_slot = merge ? hit : (append ? (4'b0001 << append_slot) : (replace ? (4'b0001 << victim_slot) : 4'b0000));
  wire [3:0] fill_slot  = append ? (4'b0001 << append_slot) : 4'b0000;
  wire [3:0] fill_position = append ? (4'b0001 << free_position) : 4'b0000;

  // Gate the order list on pops, appends and flushes. Every gate with a
  // reset behind it also opens during reset, so that simulators starting
  // with the reset already low still load the reset value.
  wire order_enable = ~rst_n | pop | append | flush;
  wire order_clk;

  ddu_clock_gate u_order_gate (
    .CLK  (clk),
    .EN   (order_enable),
    .TE   (scan_en),
    .GCLK (order_clk)
  );

  always @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid      <= 4'b0000;
      slot_valid <= 4'b0000;
      order[0]   <= 2'd0;
      order[1]   <= 2'd1;
      order[2]   <= 2'd2;
      order[3]   <= 2'd3;
    end else if (flush) begin
      valid      <= 4'b0000;
      slot_valid <= 4'b0000;
    end else begin
      valid      <= next_valid | fill_position;
      slot_valid <= next_slot_valid | fill_slot;
      order[0]   <= next_order[0];
      order[1]   <= next_order[1];
      order[2]   <= next_order[2];
      order[3]   <= next_order[3];
    end
  end

  // write each slot behind its own gate
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_slot
      reg  [7:0]  seg_q;
      reg  [95:0] cov_q;
      wire        slot_clk;

      ddu_clock_gate u_gate (
        .CLK  (clk),
        .EN   (write_slot[i]),
        .TE   (scan_en),
        .GCLK (slot_clk)
      );

      always @(posedge slot_clk) begin
        seg_q <= wb_seg;
        cov_q <= wb_cov;
      end

      assign seg[i] = seg_q;
      assign cov[i] = cov_q;
    end
  endgenerate

  // advance the replacement LFSR twice on each replacement, so that the
  // two bits of each draw are new
  wire lfsr_clk;

  ddu_clock_gate u_lfsr_gate (
    .CLK  (clk),
    .EN   (~rst_n | replace),
    .TE   (scan_en),
    .GCLK (lfsr_clk)
  );

  always @(posedge lfsr_clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= 16'hACE1;
    end else begin
      lfsr <= {lfsr[13:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10], lfsr[14] ^ lfsr[12] ^ lfsr[11] ^ lfsr[9]};
    end
  end

  assign head_valid = valid[0];
  assign head_seg   = seg[order[0]];
  assign head_cov   = cov[order[0]];
  assign occupied   = wb_valid | valid[0];
  assign received   = wb_valid;
  assign merged     = merge;
  assign dropped    = replace;

endmodule
