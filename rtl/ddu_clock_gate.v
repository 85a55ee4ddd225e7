// Clock gate wrapper

module ddu_clock_gate (
  input  wire CLK,
  input  wire EN,
  input  wire TE,
  output wire GCLK
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (CLK),
    .GATE (EN),
    .SCE  (TE),
    .GCLK (GCLK)
  );

endmodule
