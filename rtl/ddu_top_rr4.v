// Round-robin pick of four requests

module ddu_top_rr4 (
  input  wire [3:0] request,
  input  wire [1:0] last,
  output reg  [3:0] grant,
  output reg  [1:0] index
);

  integer k;
  reg [1:0] candidate;

  // search upward from the lane after the last one served
  always @(*) begin
    grant = 4'b0000;
    index = last;
    for (k = 4; k >= 1; k = k - 1) begin
      candidate = last + k[1:0];
      if (request[candidate]) begin
        grant = 4'b0001 << candidate;
        index = candidate;
      end
    end
  end

endmodule
