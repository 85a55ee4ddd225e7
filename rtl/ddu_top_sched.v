// Solver scheduling and result registers

module ddu_top_sched (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         solver_en,
  input  wire [3:0]   head_valid,
  input  wire [31:0]  head_seg,
  input  wire [383:0] head_cov,
  input  wire [3:0]   queue_occupied,
  input  wire [3:0]   block,
  input  wire [3:0]   flush,
  output wire [3:0]   pop,
  output reg          gate_enable,
  input  wire         solver_ready,
  input  wire         solver_busy,
  output wire         start,
  output wire [1:0]   start_lane,
  output wire [7:0]   start_seg,
  output wire [95:0]  start_cov,
  input  wire         done,
  input  wire [1:0]   done_lane,
  input  wire [7:0]   done_seg,
  input  wire         done_ok,
  input  wire         done_aborted,
  input  wire [47:0]  done_data,
  input  wire [3:0]   result_taken,
  output reg  [3:0]   result_valid,
  output wire [31:0]  result_seg,
  output wire [191:0] result_data,
  output reg  [3:0]   in_flight,
  output reg          work_pending,
  output wire [3:0]   solved,
  output wire [3:0]   not_definite
);

  reg [1:0]  last_lane;

  // lanes that may start a solve
  wire [3:0] eligible = solver_en ? (head_valid & ~result_valid & ~in_flight & ~block) : 4'b0000;
  wire [3:0] grant;
  wire [1:0] lane;

  ddu_top_rr4 u_rr (
    .request (eligible),
    .last    (last_lane),
    .grant   (grant),
    .index   (lane)
  );

  // Starts only in cycles with the gate enable high, so that the solver's
  // edge at the end of the cycle is not gated away.
  assign start      = gate_enable & solver_ready & (|eligible);
  assign start_lane = lane;
  assign start_seg  = head_seg[8 * lane +: 8];
  assign start_cov  = head_cov[96 * lane +: 96];
  assign pop        = start ? grant : 4'b0000;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= 2'd3;
    end else if (start) begin
      last_lane <= lane;
    end
  end

  // decode the finishing solve
  wire [3:0] done_hit  = done ? (4'b0001 << done_lane) : 4'b0000;
  wire       done_good = done_ok & ~done_aborted;

  assign solved       = done_good ? done_hit : 4'b0000;
  assign not_definite = (done_ok | done_aborted) ? 4'b0000 : done_hit;

  // track one solve per lane
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 4'b0000;
    end else begin
      in_flight <= (in_flight & ~done_hit) | pop;
    end
  end

  // hold each result until the bus takes it
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_result
      wire load = solved[i] & ~flush[i];

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          result_valid[i] <= 1'b0;
        end else if (flush[i] | result_taken[i]) begin
          result_valid[i] <= 1'b0;
        end else if (load) begin
          result_valid[i] <= 1'b1;
        end
      end

      reg  [7:0]  seg_q;
      reg  [47:0] data_q;
      wire        result_clk;

      ddu_clock_gate u_gate (
        .CLK  (clk),
        .EN   (load),
        .TE   (scan_en),
        .GCLK (result_clk)
      );

      always @(posedge result_clk) begin
        seg_q  <= done_seg;
        data_q <= done_data;
      end

      assign result_seg[8 * i +: 8]    = seg_q;
      assign result_data[48 * i +: 48] = data_q;
    end
  endgenerate

  // Keep the solver's gate open while work is queued or running, and one
  // edge past the done pulse so that the pulse is cleared. Result registers
  // are outside the gated region, so they do not hold the gate open.
  wire need = (solver_en & (|queue_occupied)) | (|in_flight) | solver_busy | done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= need;
    end
  end

  // report outstanding write-back work to the status register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_pending <= 1'b0;
    end else begin
      work_pending <= (|queue_occupied) | (|in_flight) | (|result_valid) | solver_busy;
    end
  end

endmodule
