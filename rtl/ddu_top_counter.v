// Saturating event counter

module ddu_top_counter #(
  parameter WIDTH       = 16,
  parameter AMOUNT_BITS = 1
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,
  input  wire                   clear,
  input  wire [AMOUNT_BITS-1:0] amount,
  output reg  [WIDTH-1:0]       value
);

  wire full = &value;

  // Clock the counter only on a clear or a count below full scale. The gate
  // also opens during reset, so that simulators starting with the reset
  // already low still load the reset value.
  wire enable = ~rst_n | clear | ((|amount) & ~full);
  wire count_clk;

  ddu_clock_gate u_gate (
    .CLK  (clk),
    .EN   (enable),
    .TE   (scan_en),
    .GCLK (count_clk)
  );

  // add and hold at full scale
  wire [WIDTH:0] sum = {1'b0, value} + {{(WIDTH + 1 - AMOUNT_BITS){1'b0}}, amount};

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= {WIDTH{1'b0}};
    end else if (clear) begin
      value <= {WIDTH{1'b0}};
    end else begin
      value <= sum[WIDTH] ? {WIDTH{1'b1}} : sum[WIDTH-1:0];
    end
  end

endmodule
