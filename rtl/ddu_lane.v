// Tours-DDU lane partition

module ddu_lane #(
  parameter OUTER_MULTIPLIERS = 3
) (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        det_valid,
  input  wire        det_sof,
  input  wire [47:0] det_chan,
  input  wire [7:0]  det_seg,
  output wire        wb_valid,
  output wire [7:0]  wb_seg,
  output wire [95:0] wb_cov,
  input  wire        wt_valid,
  output wire        wt_ready,
  input  wire [7:0]  wt_seg,
  input  wire [63:0] wt_data,
  input  wire [3:0]  wt_mask,
  output wire        cand_valid,
  output wire [61:0] cand_data,
  input  wire        cfg_enable,
  input  wire        cfg_learn,
  input  wire [3:0]  cfg_rate,
  input  wire [15:0] cfg_flush_pixels,
  input  wire [15:0] cfg_idle_cycles,
  input  wire [15:0] cfg_cov_init,
  input  wire        cfg_init,
  output wire        sts_idle,
  output wire        sts_init_busy,
  input  wire        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        scan_en,
  input  wire [2:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [2:0]  scan_out
);

  wire        gclk;
  wire        gate_enable;
  reg         enable_q;
  reg         learn_q;
  reg         init_q;
  reg  [3:0]  rate_q;
  reg  [15:0] flush_q;
  reg  [15:0] idle_q;
  reg  [15:0] cov_init_q;

  // Chains are stitched at layout
  assign scan_out = 3'b000;

  // Regional gate, first cell behind the clock pin
  ddu_clock_gate u_gate (
    .CLK  (core_clk),
    .EN   (gate_enable),
    .TE   (scan_mode),
    .GCLK (gclk)
  );

  // Capture the configuration on the ungated branch
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable_q <= 1'b0;
      learn_q <= 1'b0;
      init_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
      learn_q <= cfg_learn;
      init_q <= cfg_init;
    end
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rate_q <= 4'd0;
      flush_q <= 16'd0;
      idle_q <= 16'd0;
      cov_init_q <= 16'd0;
    end else begin
      if (cfg_rate != rate_q) begin
        rate_q <= cfg_rate;
      end
      if (cfg_flush_pixels != flush_q) begin
        flush_q <= cfg_flush_pixels;
      end
      if (cfg_idle_cycles != idle_q) begin
        idle_q <= cfg_idle_cycles;
      end
      if (cfg_cov_init != cov_init_q) begin
        cov_init_q <= cfg_cov_init;
      end
    end
  end

  // Input and wake stages
  wire        accept0;
  wire        l1_valid;
  wire        l1_sof;
  wire [7:0]  l1_seg;
  wire [13:0] l1_i;
  wire [12:0] l1_qa;
  wire [12:0] l1_qb;
  wire        init_go;
  wire        init_active;

  ddu_lane_input u_input (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .det_valid   (det_valid),
    .det_sof     (det_sof),
    .det_chan    (det_chan),
    .det_seg     (det_seg),
    .enable      (enable_q),
    .init_active (init_active),
    .accept0     (accept0),
    .l1_valid    (l1_valid),
    .l1_sof      (l1_sof),
    .l1_seg      (l1_seg),
    .l1_i        (l1_i),
    .l1_qa       (l1_qa),
    .l1_qb       (l1_qb)
  );

  // Pixel pipeline
  wire [8:2]  valid;
  wire [8:2]  read;
  wire        cov_read2;
  wire        collide1;
  wire        select6;
  wire        select7;
  wire        sof7;
  wire [7:0]  seg2;
  wire [7:0]  seg3;
  wire [7:0]  seg4;
  wire [7:0]  seg5;
  wire [7:0]  seg6;
  wire [7:0]  seg7;
  wire [7:0]  seg8;
  wire [13:0] i4;
  wire [12:0] qa4;
  wire [12:0] qb4;
  wire [13:0] i7;
  wire [13:0] i8;
  wire [12:0] qa8;
  wire [12:0] qb8;

  ddu_lane_pipe #(
    .OUTER_MULTIPLIERS (OUTER_MULTIPLIERS)
  ) u_pipe (
    .clk      (gclk),
    .rst_n    (core_rst_n),
    .init_go  (init_go),
    .l1_valid (l1_valid),
    .collide1 (collide1),
    .l1_sof   (l1_sof),
    .l1_seg   (l1_seg),
    .l1_i     (l1_i),
    .l1_qa    (l1_qa),
    .l1_qb    (l1_qb),
    .valid    (valid),
    .read     (read),
    .cov_read2 (cov_read2),
    .select6  (select6),
    .select7  (select7),
    .sof7     (sof7),
    .seg2     (seg2),
    .seg3     (seg3),
    .seg4     (seg4),
    .seg5     (seg5),
    .seg6     (seg6),
    .seg7     (seg7),
    .seg8     (seg8),
    .i4       (i4),
    .qa4      (qa4),
    .qb4      (qb4),
    .i7       (i7),
    .i8       (i8),
    .qa8      (qa8),
    .qb8      (qb8)
  );

  // Weight-write buffer
  wire        in_valid;
  wire [7:0]  in_seg;
  wire [63:0] in_data;
  wire [3:0]  in_mask;
  wire        head_valid;
  wire [7:0]  head_seg;
  wire [63:0] head_data;
  wire [3:0]  head_mask;
  wire        next_valid;
  wire [7:0]  next_seg;
  wire [63:0] next_data;
  wire [3:0]  next_mask;

  ddu_lane_wbuf u_wbuf (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .wt_valid   (wt_valid),
    .wt_seg     (wt_seg),
    .wt_data    (wt_data),
    .wt_mask    (wt_mask),
    .gate       (gate_enable),
    .read_now   (read[2]),
    .wt_ready   (wt_ready),
    .in_valid   (in_valid),
    .in_seg     (in_seg),
    .in_data    (in_data),
    .in_mask    (in_mask),
    .head_valid (head_valid),
    .head_seg   (head_seg),
    .head_data  (head_data),
    .head_mask  (head_mask),
    .next_valid (next_valid),
    .next_seg   (next_seg),
    .next_data  (next_data),
    .next_mask  (next_mask)
  );

  // Weight store
  wire [63:0] held_word;

  ddu_lane_weight u_weight (
    .clk        (core_clk),
    .gclk       (gclk),
    .rst_n      (core_rst_n),
    .init_go    (init_go),
    .read2      (read[2]),
    .read3      (read[3]),
    .read4      (read[4]),
    .seg2       (seg2),
    .seg3       (seg3),
    .seg4       (seg4),
    .in_valid   (in_valid),
    .in_seg     (in_seg),
    .in_data    (in_data),
    .in_mask    (in_mask),
    .head_valid (head_valid),
    .head_seg   (head_seg),
    .head_data  (head_data),
    .head_mask  (head_mask),
    .next_valid (next_valid),
    .next_seg   (next_seg),
    .next_data  (next_data),
    .next_mask  (next_mask),
    .held_word  (held_word)
  );

  // Covariance macros, read on port A and written on port B
  wire [95:0] cov_rdata;
  wire        macro_write;

  genvar j;

  generate
    for (j = 0; j < 3; j = j + 1) begin : g_cov
      ddu_sram_cov u_macro (
        .clk     (gclk),
        .rd_en   (cov_read2),
        .rd_addr (seg2),
        .rd_data (cov_rdata[32*j +: 32]),
        .wr_en   (macro_write),
        .wr_addr (wb_seg),
        .wr_data (wb_cov[32*j +: 32])
      );
    end
  endgenerate

  // Prefetch and reference mean
  wire [38:0] mean_ref;
  wire [95:0] load_word;

  ddu_lane_prefetch u_prefetch (
    .clk         (gclk),
    .rst_n       (core_rst_n),
    .macro_rdata (cov_rdata),
    .valid4      (valid[4]),
    .read        (read[7:2]),
    .seg2        (seg2),
    .seg3        (seg3),
    .seg4        (seg4),
    .seg5        (seg5),
    .seg6        (seg6),
    .seg7        (seg7),
    .wb_valid    (wb_valid),
    .wb_seg      (wb_seg),
    .wb_cov      (wb_cov),
    .mean_ref    (mean_ref),
    .load_word   (load_word)
  );

  // Projection and decision
  wire [35:0] dev6;
  wire [35:0] dev7;
  wire        update8;

  ddu_lane_proj u_proj (
    .clk        (gclk),
    .rst_n      (core_rst_n),
    .init_go    (init_go),
    .learn      (learn_q),
    .valid      (valid[7:4]),
    .select7    (select7),
    .sof7       (sof7),
    .seg7       (seg7),
    .i4         (i4),
    .qa4        (qa4),
    .qb4        (qb4),
    .i7         (i7),
    .mean_ref   (mean_ref),
    .held_word  (held_word),
    .dev6       (dev6),
    .dev7       (dev7),
    .update8    (update8),
    .cand_valid (cand_valid),
    .cand_data  (cand_data)
  );

  // Outer products
  wire [134:0] product8;

  ddu_lane_outer #(
    .OUTER_MULTIPLIERS (OUTER_MULTIPLIERS)
  ) u_outer (
    .clk      (gclk),
    .valid6   (valid[6]),
    .valid7   (valid[7]),
    .select6  (select6),
    .select7  (select7),
    .dev6     (dev6),
    .dev7     (dev7),
    .product8 (product8)
  );

  // Covariance unit
  wire formation;
  wire flush_pending;
  wire idle_running;
  wire dirty_disabled;
  wire init_busy;
  wire lane_busy;

  ddu_lane_cov u_cov (
    .clk            (gclk),
    .rst_n          (core_rst_n),
    .init_go        (init_go),
    .enable         (enable_q),
    .rate           (rate_q),
    .flush_pixels   (flush_q),
    .idle_cycles    (idle_q),
    .cov_init       (cov_init_q),
    .lane_busy      (lane_busy),
    .seg1           (l1_seg),
    .valid7         (valid[7]),
    .read7          (read[7]),
    .seg7           (seg7),
    .valid8         (valid[8]),
    .read8          (read[8]),
    .seg8           (seg8),
    .update8        (update8),
    .i8             (i8),
    .qa8            (qa8),
    .qb8            (qb8),
    .product8       (product8),
    .load_word      (load_word),
    .wb_valid       (wb_valid),
    .wb_seg         (wb_seg),
    .wb_cov         (wb_cov),
    .macro_write    (macro_write),
    .formation      (formation),
    .flush_pending  (flush_pending),
    .idle_running   (idle_running),
    .dirty_disabled (dirty_disabled),
    .collide1       (collide1),
    .init_busy      (init_busy)
  );

  // Gate and initialization control
  ddu_lane_ctrl u_ctrl (
    .clk            (core_clk),
    .gclk           (gclk),
    .rst_n          (core_rst_n),
    .init_request   (init_q),
    .accept0        (accept0),
    .l1_valid       (l1_valid),
    .valid          (valid),
    .writes_queued  (in_valid | head_valid | next_valid),
    .init_busy      (init_busy),
    .flush_pending  (flush_pending),
    .formation      (formation),
    .idle_running   (idle_running),
    .dirty_disabled (dirty_disabled),
    .gate_enable    (gate_enable),
    .init_go        (init_go),
    .init_active    (init_active),
    .lane_busy      (lane_busy),
    .sts_idle       (sts_idle),
    .sts_init_busy  (sts_init_busy)
  );

endmodule
