// Core-side counters and read multiplexer

module ddu_top_counters (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         clear,
  input  wire [3:0]   wb_received,
  input  wire [3:0]   wb_merged,
  input  wire [3:0]   wb_dropped,
  input  wire [3:0]   solved,
  input  wire [3:0]   not_definite,
  input  wire [3:0]   cand_taken,
  input  wire [3:0]   cand_dropped,
  input  wire [3:0]   result_taken,
  input  wire [1:0]   result_lane,
  input  wire [31:0]  result_seg,
  input  wire [191:0] result_data,
  input  wire [3:0]   out_lost,
  input  wire         solver_running,
  input  wire [7:0]   init_status,
  input  wire [7:0]   read_addr,
  output reg  [31:0]  read_value
);

  wire [15:0] count [0:3][0:6];
  wire [7:0]  last_seg  [0:3];
  wire [47:0] last_data [0:3];
  wire [31:0] lost_count;
  wire [31:0] cycle_count;
  wire [31:0] busy_count;

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_lane
      wire [6:0] event_bits = {cand_dropped[n], cand_taken[n], not_definite[n], solved[n], wb_dropped[n], wb_merged[n], wb_received[n]};

      genvar c;
      for (c = 0; c < 7; c = c + 1) begin : g_count
        ddu_top_counter u_count (
          .clk     (clk),
          .rst_n   (rst_n),
          .scan_en (scan_en),
          .clear   (clear),
          .amount  (event_bits[c]),
          .value   (count[n][c])
        );
      end

      // last result written to the lane, loaded during reset as well
      reg  [7:0]  seg_q;
      reg  [47:0] data_q;
      wire        last_clk;

      ddu_clock_gate u_last_gate (
        .CLK  (clk),
        .EN   (~rst_n | result_taken[n]),
        .TE   (scan_en),
        .GCLK (last_clk)
      );

      always @(posedge last_clk or negedge rst_n) begin
        if (!rst_n) begin
          seg_q  <= 8'd0;
          data_q <= 48'd0;
        end else begin
          seg_q  <= result_seg[8 * result_lane +: 8];
          data_q <= result_data[48 * result_lane +: 48];
        end
      end

      assign last_seg[n]  = seg_q;
      assign last_data[n] = data_q;
    end
  endgenerate

  ddu_top_counter #(
    .WIDTH       (32),
    .AMOUNT_BITS (4)
  ) u_lost (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .amount  (out_lost),
    .value   (lost_count)
  );

  ddu_top_counter #(
    .WIDTH (32)
  ) u_cycles (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .amount  (1'b1),
    .value   (cycle_count)
  );

  ddu_top_counter #(
    .WIDTH (32)
  ) u_busy (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .amount  (solver_running),
    .value   (busy_count)
  );

  // select by word address
  wire [1:0]  lane  = read_addr[5:4];
  wire [3:0]  index = read_addr[3:0];
  wire [47:0] data  = last_data[lane];

  always @(*) begin
    read_value = 32'd0;
    if (read_addr[7:6] == 2'b01) begin
      case (index)
        4'd0: read_value = {16'd0, count[lane][0]};
        4'd1: read_value = {16'd0, count[lane][1]};
        4'd2: read_value = {16'd0, count[lane][2]};
        4'd3: read_value = {16'd0, count[lane][3]};
        4'd4: read_value = {16'd0, count[lane][4]};
        4'd5: read_value = {16'd0, count[lane][5]};
        4'd6: read_value = {16'd0, count[lane][6]};
        4'd7: read_value = {24'd0, last_seg[lane]};
        4'd8: read_value = {1'b0, data[29:15], 1'b0, data[14:0]};
        4'd9: read_value = {13'd0, data[47:45], 1'b0, data[44:30]};
        default: read_value = 32'd0;
      endcase
    end else if (read_addr == 8'h80) begin
      read_value = lost_count;
    end else if (read_addr == 8'h81) begin
      read_value = cycle_count;
    end else if (read_addr == 8'h82) begin
      read_value = busy_count;
    end else if (read_addr == 8'h0B) begin
      read_value = {24'd0, init_status};
    end
  end

endmodule
