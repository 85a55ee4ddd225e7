// Clock mux wrapper

module ddu_clock_mux (
  input  wire CLK0,
  input  wire CLK1,
  input  wire SEL,
  output wire CLK_OUT
);

  sg13g2_mux2_2 u_cell (
    .A0 (CLK0),
    .A1 (CLK1),
    .S  (SEL),
    .X  (CLK_OUT)
  );

endmodule
