// Core side of the register crossings

module ddu_top_core_if (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         apb_up,
  input  wire         cfg_req,
  input  wire [172:0] cfg_held,
  output reg          cfg_ack,
  input  wire         cmd_req,
  input  wire [27:0]  cmd_held,
  output reg          cmd_ack,
  input  wire         rd_req,
  input  wire [7:0]   rd_addr,
  output reg          rd_ack,
  output reg  [31:0]  rd_data,
  output wire [7:0]   read_addr,
  input  wire [31:0]  read_value,
  input  wire [3:0]   needs_init,
  input  wire [3:0]   init_pending,
  output reg  [3:0]   cfg_enable,
  output wire         solver_en,
  output wire [3:0]   cfg_learn,
  output wire [3:0]   cfg_rate,
  output wire [15:0]  cfg_flush_pixels,
  output wire [15:0]  cfg_idle_cycles,
  output wire [15:0]  cfg_cov_init,
  output wire [47:0]  sig,
  output wire [63:0]  init_word,
  output wire [3:0]   host_valid,
  output wire [31:0]  host_seg,
  output wire [63:0]  host_thr,
  input  wire [3:0]   host_granted,
  output wire [3:0]   thr_pending,
  output wire [3:0]   init_request,
  output wire         count_clear
);

  localparam [172:0] CFG_RESET = {16'hFFFF, 48'd0, 16'd0, 16'd0, 16'h4000, 16'h0100, 16'h0040, 16'h0400, 4'd6, 4'd0, 1'b1, 4'd0};
  localparam [1:0] CMD_THR   = 2'd1;
  localparam [1:0] CMD_INIT  = 2'd2;
  localparam [1:0] CMD_CLEAR = 2'd3;

  // synchronize the three requests
  wire cfg_req_sync;
  wire cmd_req_sync;
  wire rd_req_sync;

  ddu_top_sync3 u_cfg_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  ddu_top_sync3 u_cmd_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_req),
    .q     (cmd_req_sync)
  );

  ddu_top_sync3 u_rd_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rd_req),
    .q     (rd_req_sync)
  );

  // configuration copy
  reg [172:0] cfg;

  wire cfg_take = apb_up & cfg_req_sync & ~cfg_ack;

  // The gate also opens during reset, so that the reset value is loaded in
  // simulators that start with the reset already low.
  wire cfg_clk;

  ddu_clock_gate u_cfg_gate (
    .CLK  (clk),
    .EN   (~rst_n | cfg_take),
    .TE   (scan_en),
    .GCLK (cfg_clk)
  );

  always @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= CFG_RESET;
    end else begin
      cfg <= cfg_held;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      if (!apb_up) begin
        cfg_ack <= 1'b0;
      end else if (cfg_take) begin
        cfg_ack <= 1'b1;
      end else if (!cfg_req_sync) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  assign solver_en        = cfg[4];
  assign cfg_learn        = cfg[8:5];
  assign cfg_rate         = cfg[12:9];
  assign cfg_flush_pixels = cfg[28:13];
  assign cfg_idle_cycles  = cfg[44:29];
  assign cfg_cov_init     = cfg[60:45];
  assign sig              = cfg[108:61];
  assign init_word        = cfg[172:109];

  // lane enable with the initialization holds folded in
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 4'b0000;
    end else begin
      cfg_enable <= cfg[3:0] & ~needs_init & ~init_pending;
    end
  end

  // Take the held command into cmd_q on the synchronized request alone, and
  // decode it only from there, so that no other register samples the word.
  reg        cmd_full;
  reg [27:0] cmd_q;
  reg [3:0]  thr_wait;

  wire       cmd_load = apb_up & cmd_req_sync & ~cmd_ack & ~cmd_full;
  wire [1:0] cmd_type = cmd_q[1:0];
  wire [1:0] cmd_lane = cmd_q[3:2];

  // A threshold write for a lane whose previous threshold write still waits
  // stays in cmd_q, unacknowledged, until that one has gone out.
  wire       cmd_take  = apb_up & cmd_full & ~((cmd_type == CMD_THR) & thr_wait[cmd_lane]);
  wire [3:0] thr_load  = (cmd_take & (cmd_type == CMD_THR)) ? (4'b0001 << cmd_lane) : 4'b0000;
  wire [3:0] init_lanes = (cmd_take & (cmd_type == CMD_INIT)) ? cmd_q[15:12] : 4'b0000;

  wire cmd_clk;

  ddu_clock_gate u_cmd_gate (
    .CLK  (clk),
    .EN   (cmd_load),
    .TE   (scan_en),
    .GCLK (cmd_clk)
  );

  always @(posedge cmd_clk) begin
    cmd_q <= cmd_held;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_full <= 1'b0;
      cmd_ack  <= 1'b0;
    end else begin
      if (!apb_up) begin
        cmd_full <= 1'b0;
        cmd_ack  <= 1'b0;
      end else if (cmd_load) begin
        cmd_full <= 1'b1;
      end else if (cmd_take) begin
        cmd_full <= 1'b0;
        cmd_ack  <= 1'b1;
      end else if (!cmd_full & !cmd_req_sync) begin
        cmd_ack <= 1'b0;
      end
    end
  end

  // Each lane holds one threshold write until the weight-write bus takes
  // it, and offers a newly taken one in the same cycle. An initialization
  // that names the lane writes every threshold of the lane, so it drops the
  // lane's waiting write.
  wire [3:0] thr_offer = thr_wait | thr_load;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_wait <= 4'b0000;
    end else begin
      thr_wait <= thr_offer & ~host_granted & ~init_lanes;
    end
  end

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_thr
      reg  [7:0]  seg_q;
      reg  [15:0] thr_q;
      wire        thr_clk;

      ddu_clock_gate u_gate (
        .CLK  (clk),
        .EN   (thr_load[n]),
        .TE   (scan_en),
        .GCLK (thr_clk)
      );

      always @(posedge thr_clk) begin
        seg_q <= cmd_q[11:4];
        thr_q <= cmd_q[27:12];
      end

      assign host_seg[8 * n +: 8]   = thr_load[n] ? cmd_q[11:4] : seg_q;
      assign host_thr[16 * n +: 16] = thr_load[n] ? cmd_q[27:12] : thr_q;
    end
  endgenerate

  assign host_valid   = thr_offer;
  assign thr_pending  = thr_wait;
  assign init_request = init_lanes;
  assign count_clear  = cmd_take & (cmd_type == CMD_CLEAR);

  // status reads
  wire rd_take = apb_up & rd_req_sync & ~rd_ack;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ack <= 1'b0;
    end else if (!apb_up) begin
      rd_ack <= 1'b0;
    end else if (rd_take) begin
      rd_ack <= 1'b1;
    end else if (!rd_req_sync) begin
      rd_ack <= 1'b0;
    end
  end

  wire read_clk;

  ddu_clock_gate u_read_gate (
    .CLK  (clk),
    .EN   (rd_take),
    .TE   (scan_en),
    .GCLK (read_clk)
  );

  always @(posedge read_clk) begin
    rd_data <= read_value;
  end

  assign read_addr = rd_addr;

endmodule
