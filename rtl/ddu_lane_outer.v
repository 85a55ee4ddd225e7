// Outer products of the limited deviations

module ddu_lane_outer #(
  parameter OUTER_MULTIPLIERS = 6
) (
  input  wire         clk,
  // The L6 inputs serve only when the products take two cycles.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         valid6,
  input  wire         select6,
  input  wire [35:0]  dev6,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         valid7,
  input  wire         select7,
  input  wire [35:0]  dev7,
  output reg  [134:0] product8
);

  localparam COUNT = (OUTER_MULTIPLIERS >= 6) ? 6 : ((OUTER_MULTIPLIERS < 3) ? 3 : OUTER_MULTIPLIERS);
  localparam SECOND = 6 - COUNT;
  localparam FIRST_BITS = (COUNT <= 3) ? 22 * COUNT : 23 * COUNT - 3;

  // Pick the deviation pair of one product (order 00, 11, 22, 01, 02, 12)
  function [11:0] left_term;
    input integer entry;
    input [35:0] dev;
    begin
      case (entry)
        0: left_term = dev[11:0];
        1: left_term = dev[23:12];
        2: left_term = dev[35:24];
        3: left_term = dev[11:0];
        4: left_term = dev[11:0];
        default: left_term = dev[23:12];
      endcase
    end
  endfunction

  function [11:0] right_term;
    input integer entry;
    input [35:0] dev;
    begin
      case (entry)
        0: right_term = dev[11:0];
        1: right_term = dev[23:12];
        2: right_term = dev[35:24];
        3: right_term = dev[23:12];
        4: right_term = dev[35:24];
        default: right_term = dev[35:24];
      endcase
    end
  endfunction

  genvar m;

  generate
    if (SECOND == 0) begin : g_single

      // Form all six products in L7
      for (m = 0; m < 6; m = m + 1) begin : g_mul
        wire signed [11:0] a = left_term(m, dev7);
        wire signed [11:0] b = right_term(m, dev7);
        // Both deviations lie within +-2047, so a diagonal fits 22 bits and a cross term 23.
        /* verilator lint_off UNUSEDSIGNAL */
        wire signed [23:0] p = a * b;
        /* verilator lint_on UNUSEDSIGNAL */

        if (m < 3) begin : g_diagonal
          always @(posedge clk) begin
            if (valid7 & select7) begin
              product8[22*m +: 22] <= p[21:0];
            end
          end
        end else begin : g_cross
          always @(posedge clk) begin
            if (valid7 & select7) begin
              product8[23*m-3 +: 23] <= p[22:0];
            end
          end
        end
      end

    end else begin : g_split

      reg [FIRST_BITS-1:0] first7;

      // Share the multipliers between L6 (first products) and L7 (the rest)
      for (m = 0; m < COUNT; m = m + 1) begin : g_mul
        wire late = (m < SECOND) & valid7 & select7;
        wire signed [11:0] a = late ? left_term(COUNT + m, dev7) : left_term(m, dev6);
        wire signed [11:0] b = late ? right_term(COUNT + m, dev7) : right_term(m, dev6);
        /* verilator lint_off UNUSEDSIGNAL */
        wire signed [23:0] p = a * b;
        /* verilator lint_on UNUSEDSIGNAL */

        if (m < 3) begin : g_diagonal
          always @(posedge clk) begin
            if (valid6 & select6) begin
              first7[22*m +: 22] <= p[21:0];
            end
          end
        end else begin : g_cross
          always @(posedge clk) begin
            if (valid6 & select6) begin
              first7[23*m-3 +: 23] <= p[22:0];
            end
          end
        end

        // The late products are always cross terms, because COUNT is at least 3
        if (m < SECOND) begin : g_late
          always @(posedge clk) begin
            if (valid7 & select7) begin
              product8[23*(COUNT+m)-3 +: 23] <= p[22:0];
            end
          end
        end
      end

      always @(posedge clk) begin
        if (valid7 & select7) begin
          product8[FIRST_BITS-1:0] <= first7;
        end
      end

    end
  endgenerate

endmodule
