// Weight store and held weight word

module ddu_lane_weight (
  input  wire        clk,
  input  wire        gclk,
  input  wire        rst_n,
  input  wire        init_go,
  input  wire        read2,
  input  wire        read3,
  input  wire        read4,
  input  wire [7:0]  seg2,
  input  wire [7:0]  seg3,
  input  wire [7:0]  seg4,
  input  wire        in_valid,
  input  wire [7:0]  in_seg,
  input  wire [63:0] in_data,
  input  wire [3:0]  in_mask,
  input  wire        head_valid,
  input  wire [7:0]  head_seg,
  input  wire [63:0] head_data,
  input  wire [3:0]  head_mask,
  input  wire        next_valid,
  input  wire [7:0]  next_seg,
  input  wire [63:0] next_data,
  input  wire [3:0]  next_mask,
  output reg  [63:0] held_word
);

  reg [63:0] read_word;
  reg [63:0] fwd3_data;
  reg [3:0]  fwd3_mask;
  reg [63:0] fwd4_data;
  reg [3:0]  fwd4_mask;
  reg        held_known;
  reg [7:0]  held_seg;
  wire [63:0] macro_rdata;

  // Merge the masked fields of a write over a word
  function [63:0] merge;
    input [63:0] base;
    input [63:0] data;
    input [3:0]  mask;
    integer f;
    begin
      for (f = 0; f < 4; f = f + 1) begin
        merge[16*f +: 16] = mask[f] ? data[16*f +: 16] : base[16*f +: 16];
      end
    end
  endfunction

  // Expand the field mask to the macro bit mask
  wire [63:0] head_bits = {{16{head_mask[3]}}, {16{head_mask[2]}}, {16{head_mask[1]}}, {16{head_mask[0]}}};

  // Read on a segment change, otherwise write the buffer head
  ddu_sram_weight u_macro (
    .clk   (gclk),
    .en    (read2 | head_valid),
    .we    (~read2 & head_valid),
    .addr  (read2 ? seg2 : head_seg),
    .mask  (head_bits),
    .wdata (head_data),
    .rdata (macro_rdata)
  );

  // Capture the read data
  always @(posedge gclk) begin
    read_word <= macro_rdata;
  end

  // Collect the writes that the read misses, oldest first
  wire head_hit2 = head_valid & (head_seg == seg2);
  wire next_hit2 = next_valid & (next_seg == seg2);
  wire in_hit2 = in_valid & (in_seg == seg2);
  wire [63:0] fwd2_a = merge(64'd0, head_data, head_mask & {4{head_hit2}});
  wire [63:0] fwd2_b = merge(fwd2_a, next_data, next_mask & {4{next_hit2}});
  wire [63:0] fwd2_data = merge(fwd2_b, in_data, in_mask & {4{in_hit2}});
  wire [3:0]  fwd2_mask = (head_mask & {4{head_hit2}}) | (next_mask & {4{next_hit2}}) | (in_mask & {4{in_hit2}});

  // Add the writes that arrive while the read is in flight
  wire [3:0] in_mask3 = in_mask & {4{in_valid & (in_seg == seg3)}};
  wire [3:0] in_mask4 = in_mask & {4{in_valid & (in_seg == seg4)}};

  always @(posedge gclk) begin
    if (read2) begin
      fwd3_data <= fwd2_data;
      fwd3_mask <= fwd2_mask;
    end
    if (read3) begin
      fwd4_data <= merge(fwd3_data, in_data, in_mask3);
      fwd4_mask <= fwd3_mask | in_mask3;
    end
  end

  // Load the held word on a read, then keep every write of its segment
  wire [63:0] loaded = merge(merge(read_word, fwd4_data, fwd4_mask), in_data, in_mask4);
  wire held_hit = held_known & in_valid & (in_seg == held_seg);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_known <= 1'b0;
      held_seg <= 8'd0;
    end else if (init_go) begin
      held_known <= 1'b0;
    end else if (read4) begin
      held_known <= 1'b1;
      held_seg <= seg4;
    end
  end

  always @(posedge clk) begin
    if (read4) begin
      held_word <= loaded;
    end else if (held_hit) begin
      held_word <= merge(held_word, in_data, in_mask);
    end
  end

endmodule
