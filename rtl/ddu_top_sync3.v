// Handshake synchronizer with a late stage

module ddu_top_sync3 (
  input  wire clk,
  input  wire rst_n,
  input  wire d,
  output reg  q
);

  wire early;

  ddu_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (early)
  );

  // The third stage lets the synchronized reset of the far side act one
  // edge before a level that its reset dropped can be seen here.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= 1'b0;
    end else begin
      q <= early;
    end
  end

endmodule
