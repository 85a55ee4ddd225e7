// Tours-DDU top level

module tours_ddu (
  input  wire         core_clk,
  input  wire         apb_clk,
  input  wire         out_clk,
  input  wire         scan_clk,
  input  wire         core_rst_n,
  input  wire         apb_rst_n,
  input  wire         out_rst_n,

  input  wire         det0_valid,
  input  wire         det0_sof,
  input  wire [47:0]  det0_chan,
  input  wire [7:0]   det0_seg,
  input  wire         det1_valid,
  input  wire         det1_sof,
  input  wire [47:0]  det1_chan,
  input  wire [7:0]   det1_seg,
  input  wire         det2_valid,
  input  wire         det2_sof,
  input  wire [47:0]  det2_chan,
  input  wire [7:0]   det2_seg,
  input  wire         det3_valid,
  input  wire         det3_sof,
  input  wire [47:0]  det3_chan,
  input  wire [7:0]   det3_seg,

  output wire         out_valid,
  output wire [63:0]  out_data,
  input  wire         out_ready,

  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,

  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // root clock muxes
  wire core_root;
  wire apb_root;
  wire out_root;

  ddu_clock_mux u_core_clk_mux (
    .CLK0    (core_clk),
    .CLK1    (scan_clk),
    .SEL     (scan_mode),
    .CLK_OUT (core_root)
  );

  ddu_clock_mux u_apb_clk_mux (
    .CLK0    (apb_clk),
    .CLK1    (scan_clk),
    .SEL     (scan_mode),
    .CLK_OUT (apb_root)
  );

  ddu_clock_mux u_out_clk_mux (
    .CLK0    (out_clk),
    .CLK1    (scan_clk),
    .SEL     (scan_mode),
    .CLK_OUT (out_root)
  );

  // reset synchronizers
  wire core_rst_sync;
  wire apb_rst_sync;
  wire out_rst_sync;

  ddu_reset_sync u_core_rst_sync (
    .clk       (core_root),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync)
  );

  ddu_reset_sync u_apb_rst_sync (
    .clk       (apb_root),
    .rst_n_in  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_sync)
  );

  ddu_reset_sync u_out_rst_sync (
    .clk       (out_root),
    .rst_n_in  (out_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (out_rst_sync)
  );

  // far-side resets seen in each running domain
  wire apb_up_core;
  wire out_up_core;
  wire core_up_apb;
  wire core_up_out;

  ddu_sync u_apb_up_core (
    .clk   (core_root),
    .rst_n (core_rst_sync),
    .d     (apb_rst_sync),
    .q     (apb_up_core)
  );

  ddu_sync u_out_up_core (
    .clk   (core_root),
    .rst_n (core_rst_sync),
    .d     (out_rst_sync),
    .q     (out_up_core)
  );

  ddu_sync u_core_up_apb (
    .clk   (apb_root),
    .rst_n (apb_rst_sync),
    .d     (core_rst_sync),
    .q     (core_up_apb)
  );

  ddu_sync u_core_up_out (
    .clk   (out_root),
    .rst_n (out_rst_sync),
    .d     (core_rst_sync),
    .q     (core_up_out)
  );

  // lane buses
  wire [3:0]   det_valid = {det3_valid, det2_valid, det1_valid, det0_valid};
  wire [3:0]   det_sof   = {det3_sof, det2_sof, det1_sof, det0_sof};
  wire [191:0] det_chan  = {det3_chan, det2_chan, det1_chan, det0_chan};
  wire [31:0]  det_seg   = {det3_seg, det2_seg, det1_seg, det0_seg};

  wire [3:0]   wb_valid;
  wire [31:0]  wb_seg;
  wire [383:0] wb_cov;
  wire [3:0]   wt_ready;
  wire [3:0]   wt_valid;
  wire [7:0]   wt_seg;
  wire [63:0]  wt_data;
  wire [3:0]   wt_mask;
  wire [3:0]   cand_valid;
  wire [247:0] cand_data;
  wire [3:0]   sts_idle;
  wire [3:0]   sts_init_busy;
  wire [3:0]   cfg_enable;
  wire [3:0]   cfg_learn;
  wire [3:0]   cfg_rate;
  wire [15:0]  cfg_flush_pixels;
  wire [15:0]  cfg_idle_cycles;
  wire [15:0]  cfg_cov_init;
  wire [3:0]   cfg_init;

  // lanes
  ddu_lane u_lane0 (
    .core_clk         (core_root),
    .core_rst_n       (core_rst_sync),
    .det_valid        (det_valid[0]),
    .det_sof          (det_sof[0]),
    .det_chan         (det_chan[47:0]),
    .det_seg          (det_seg[7:0]),
    .wb_valid         (wb_valid[0]),
    .wb_seg           (wb_seg[7:0]),
    .wb_cov           (wb_cov[95:0]),
    .wt_valid         (wt_valid[0]),
    .wt_ready         (wt_ready[0]),
    .wt_seg           (wt_seg),
    .wt_data          (wt_data),
    .wt_mask          (wt_mask),
    .cand_valid       (cand_valid[0]),
    .cand_data        (cand_data[61:0]),
    .cfg_enable       (cfg_enable[0]),
    .cfg_learn        (cfg_learn[0]),
    .cfg_rate         (cfg_rate),
    .cfg_flush_pixels (cfg_flush_pixels),
    .cfg_idle_cycles  (cfg_idle_cycles),
    .cfg_cov_init     (cfg_cov_init),
    .cfg_init         (cfg_init[0]),
    .sts_idle         (sts_idle[0]),
    .sts_init_busy    (sts_init_busy[0]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2:0]),
    .scan_out         (scan_out[2:0])
  );

  ddu_lane u_lane1 (
    .core_clk         (core_root),
    .core_rst_n       (core_rst_sync),
    .det_valid        (det_valid[1]),
    .det_sof          (det_sof[1]),
    .det_chan         (det_chan[95:48]),
    .det_seg          (det_seg[15:8]),
    .wb_valid         (wb_valid[1]),
    .wb_seg           (wb_seg[15:8]),
    .wb_cov           (wb_cov[191:96]),
    .wt_valid         (wt_valid[1]),
    .wt_ready         (wt_ready[1]),
    .wt_seg           (wt_seg),
    .wt_data          (wt_data),
    .wt_mask          (wt_mask),
    .cand_valid       (cand_valid[1]),
    .cand_data        (cand_data[123:62]),
    .cfg_enable       (cfg_enable[1]),
    .cfg_learn        (cfg_learn[1]),
    .cfg_rate         (cfg_rate),
    .cfg_flush_pixels (cfg_flush_pixels),
    .cfg_idle_cycles  (cfg_idle_cycles),
    .cfg_cov_init     (cfg_cov_init),
    .cfg_init         (cfg_init[1]),
    .sts_idle         (sts_idle[1]),
    .sts_init_busy    (sts_init_busy[1]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:3]),
    .scan_out         (scan_out[5:3])
  );

  ddu_lane u_lane2 (
    .core_clk         (core_root),
    .core_rst_n       (core_rst_sync),
    .det_valid        (det_valid[2]),
    .det_sof          (det_sof[2]),
    .det_chan         (det_chan[143:96]),
    .det_seg          (det_seg[23:16]),
    .wb_valid         (wb_valid[2]),
    .wb_seg           (wb_seg[23:16]),
    .wb_cov           (wb_cov[287:192]),
    .wt_valid         (wt_valid[2]),
    .wt_ready         (wt_ready[2]),
    .wt_seg           (wt_seg),
    .wt_data          (wt_data),
    .wt_mask          (wt_mask),
    .cand_valid       (cand_valid[2]),
    .cand_data        (cand_data[185:124]),
    .cfg_enable       (cfg_enable[2]),
    .cfg_learn        (cfg_learn[2]),
    .cfg_rate         (cfg_rate),
    .cfg_flush_pixels (cfg_flush_pixels),
    .cfg_idle_cycles  (cfg_idle_cycles),
    .cfg_cov_init     (cfg_cov_init),
    .cfg_init         (cfg_init[2]),
    .sts_idle         (sts_idle[2]),
    .sts_init_busy    (sts_init_busy[2]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[8:6]),
    .scan_out         (scan_out[8:6])
  );

  ddu_lane u_lane3 (
    .core_clk         (core_root),
    .core_rst_n       (core_rst_sync),
    .det_valid        (det_valid[3]),
    .det_sof          (det_sof[3]),
    .det_chan         (det_chan[191:144]),
    .det_seg          (det_seg[31:24]),
    .wb_valid         (wb_valid[3]),
    .wb_seg           (wb_seg[31:24]),
    .wb_cov           (wb_cov[383:288]),
    .wt_valid         (wt_valid[3]),
    .wt_ready         (wt_ready[3]),
    .wt_seg           (wt_seg),
    .wt_data          (wt_data),
    .wt_mask          (wt_mask),
    .cand_valid       (cand_valid[3]),
    .cand_data        (cand_data[247:186]),
    .cfg_enable       (cfg_enable[3]),
    .cfg_learn        (cfg_learn[3]),
    .cfg_rate         (cfg_rate),
    .cfg_flush_pixels (cfg_flush_pixels),
    .cfg_idle_cycles  (cfg_idle_cycles),
    .cfg_cov_init     (cfg_cov_init),
    .cfg_init         (cfg_init[3]),
    .sts_idle         (sts_idle[3]),
    .sts_init_busy    (sts_init_busy[3]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:9]),
    .scan_out         (scan_out[11:9])
  );

  // The top's own chains are stitched at layout.
  assign scan_out[15:12] = 4'b0000;

  // write-back queues
  wire [3:0]   init_pending;
  wire [3:0]   init_flush;
  wire [3:0]   queue_pop;
  wire [3:0]   head_valid;
  wire [31:0]  head_seg;
  wire [383:0] head_cov;
  wire [3:0]   queue_occupied;
  wire [3:0]   wb_received;
  wire [3:0]   wb_merged;
  wire [3:0]   wb_dropped;

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_queue
      ddu_top_wbq u_wbq (
        .clk        (core_root),
        .rst_n      (core_rst_sync),
        .scan_en    (scan_en),
        .wb_valid   (wb_valid[n]),
        .wb_seg     (wb_seg[8 * n +: 8]),
        .wb_cov     (wb_cov[96 * n +: 96]),
        .block      (init_pending[n]),
        .flush      (init_flush[n]),
        .pop        (queue_pop[n]),
        .head_valid (head_valid[n]),
        .head_seg   (head_seg[8 * n +: 8]),
        .head_cov   (head_cov[96 * n +: 96]),
        .occupied   (queue_occupied[n]),
        .received   (wb_received[n]),
        .merged     (wb_merged[n]),
        .dropped    (wb_dropped[n])
      );
    end
  endgenerate

  // solver scheduling and its regional gate
  wire         solver_en;
  wire         solver_gate_enable;
  wire         solver_clk;
  wire         solver_ready;
  wire         solver_busy;
  wire         solver_start;
  wire [1:0]   solver_start_lane;
  wire [7:0]   solver_start_seg;
  wire [95:0]  solver_start_cov;
  wire         solver_done;
  wire [1:0]   solver_done_lane;
  wire [7:0]   solver_done_seg;
  wire         solver_done_ok;
  wire         solver_done_aborted;
  wire [47:0]  solver_done_data;
  wire         abort_valid;
  wire [1:0]   abort_lane;
  wire [47:0]  sig;
  wire [3:0]   result_taken;
  wire [3:0]   result_valid;
  wire [31:0]  result_seg;
  wire [191:0] result_data;
  wire [3:0]   in_flight;
  wire         work_pending;
  wire [3:0]   solved;
  wire [3:0]   not_definite;

  ddu_top_sched u_sched (
    .clk            (core_root),
    .rst_n          (core_rst_sync),
    .scan_en        (scan_en),
    .solver_en      (solver_en),
    .head_valid     (head_valid),
    .head_seg       (head_seg),
    .head_cov       (head_cov),
    .queue_occupied (queue_occupied),
    .block          (init_pending),
    .flush          (init_flush),
    .pop            (queue_pop),
    .gate_enable    (solver_gate_enable),
    .solver_ready   (solver_ready),
    .solver_busy    (solver_busy),
    .start          (solver_start),
    .start_lane     (solver_start_lane),
    .start_seg      (solver_start_seg),
    .start_cov      (solver_start_cov),
    .done           (solver_done),
    .done_lane      (solver_done_lane),
    .done_seg       (solver_done_seg),
    .done_ok        (solver_done_ok),
    .done_aborted   (solver_done_aborted),
    .done_data      (solver_done_data),
    .result_taken   (result_taken),
    .result_valid   (result_valid),
    .result_seg     (result_seg),
    .result_data    (result_data),
    .in_flight      (in_flight),
    .work_pending   (work_pending),
    .solved         (solved),
    .not_definite   (not_definite)
  );

  ddu_clock_gate u_solver_gate (
    .CLK  (core_root),
    .EN   (solver_gate_enable),
    .TE   (scan_en),
    .GCLK (solver_clk)
  );

  ddu_solver u_solver (
    .clk              (solver_clk),
    .rst_n            (core_rst_sync),
    .scan_en          (scan_en),
    .start            (solver_start),
    .start_lane       (solver_start_lane),
    .start_seg        (solver_start_seg),
    .start_cov        (solver_start_cov),
    .sig              (sig),
    .abort_lane_valid (abort_valid),
    .abort_lane       (abort_lane),
    .ready            (solver_ready),
    .done             (solver_done),
    .done_lane        (solver_done_lane),
    .done_seg         (solver_done_seg),
    .done_ok          (solver_done_ok),
    .done_aborted     (solver_done_aborted),
    .done_data        (solver_done_data),
    .busy             (solver_busy)
  );

  // initialization and the weight-write bus
  wire [3:0]   init_request;
  wire [3:0]   needs_init;
  wire         init_word_valid;
  wire [1:0]   init_word_lane;
  wire [7:0]   init_word_addr;
  wire         init_word_granted;
  wire [63:0]  init_word;
  wire [3:0]   host_valid;
  wire [31:0]  host_seg;
  wire [63:0]  host_thr;
  wire [3:0]   host_granted;
  wire [3:0]   thr_pending;
  wire [1:0]   result_lane;

  ddu_top_init u_init (
    .clk            (core_root),
    .rst_n          (core_rst_sync),
    .request        (init_request),
    .lane_idle      (sts_idle),
    .lane_init_busy (sts_init_busy),
    .word_granted   (init_word_granted),
    .pending        (init_pending),
    .needs_init     (needs_init),
    .flush          (init_flush),
    .abort_valid    (abort_valid),
    .abort_lane     (abort_lane),
    .cfg_init       (cfg_init),
    .word_valid     (init_word_valid),
    .word_lane      (init_word_lane),
    .word_addr      (init_word_addr)
  );

  ddu_top_wtbus u_wtbus (
    .clk          (core_root),
    .rst_n        (core_rst_sync),
    .scan_en      (scan_en),
    .wt_ready     (wt_ready),
    .block        (init_pending),
    .init_valid   (init_word_valid),
    .init_lane    (init_word_lane),
    .init_addr    (init_word_addr),
    .init_word    (init_word),
    .init_granted (init_word_granted),
    .host_valid   (host_valid),
    .host_seg     (host_seg),
    .host_thr     (host_thr),
    .host_granted (host_granted),
    .result_valid (result_valid),
    .result_seg   (result_seg),
    .result_data  (result_data),
    .result_taken (result_taken),
    .result_lane  (result_lane),
    .wt_valid     (wt_valid),
    .wt_seg       (wt_seg),
    .wt_data      (wt_data),
    .wt_mask      (wt_mask)
  );

  // candidate FIFOs and the output crossing
  wire [3:0]   cand_pop;
  wire [3:0]   cand_head_valid;
  wire [247:0] cand_head_data;
  wire [3:0]   cand_taken;
  wire [3:0]   cand_dropped;

  generate
    for (n = 0; n < 4; n = n + 1) begin : g_cand
      ddu_top_cand u_cand (
        .clk        (core_root),
        .rst_n      (core_rst_sync),
        .scan_en    (scan_en),
        .cand_valid (cand_valid[n]),
        .cand_data  (cand_data[62 * n +: 62]),
        .pop        (cand_pop[n]),
        .head_valid (cand_head_valid[n]),
        .head_data  (cand_head_data[62 * n +: 62]),
        .taken      (cand_taken[n]),
        .dropped    (cand_dropped[n])
      );
    end
  endgenerate

  wire [3:0]  write_gray;
  wire [3:0]  read_gray;
  wire [2:0]  read_addr;
  wire [63:0] read_data;
  wire [3:0]  out_lost;

  ddu_top_merge u_merge (
    .clk        (core_root),
    .rst_n      (core_rst_sync),
    .scan_en    (scan_en),
    .link_up    (out_up_core),
    .head_valid (cand_head_valid),
    .head_data  (cand_head_data),
    .pop        (cand_pop),
    .write_gray (write_gray),
    .read_gray  (read_gray),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .lost       (out_lost)
  );

  ddu_top_outfifo u_outfifo (
    .clk        (out_root),
    .rst_n      (out_rst_sync),
    .scan_en    (scan_en),
    .link_up    (core_up_out),
    .write_gray (write_gray),
    .read_gray  (read_gray),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready)
  );

  // register crossings
  wire         cfg_req;
  wire [172:0] cfg_held;
  wire         cfg_ack;
  wire         cmd_req;
  wire [27:0]  cmd_held;
  wire         cmd_ack;
  wire         rd_req;
  wire [7:0]   rd_addr;
  wire         rd_ack;
  wire [31:0]  rd_data;
  wire [7:0]   count_addr;
  wire [31:0]  count_value;
  wire         count_clear;

  ddu_top_core_if u_core_if (
    .clk              (core_root),
    .rst_n            (core_rst_sync),
    .scan_en          (scan_en),
    .apb_up           (apb_up_core),
    .cfg_req          (cfg_req),
    .cfg_held         (cfg_held),
    .cfg_ack          (cfg_ack),
    .cmd_req          (cmd_req),
    .cmd_held         (cmd_held),
    .cmd_ack          (cmd_ack),
    .rd_req           (rd_req),
    .rd_addr          (rd_addr),
    .rd_ack           (rd_ack),
    .rd_data          (rd_data),
    .read_addr        (count_addr),
    .read_value       (count_value),
    .needs_init       (needs_init),
    .init_pending     (init_pending),
    .cfg_enable       (cfg_enable),
    .solver_en        (solver_en),
    .cfg_learn        (cfg_learn),
    .cfg_rate         (cfg_rate),
    .cfg_flush_pixels (cfg_flush_pixels),
    .cfg_idle_cycles  (cfg_idle_cycles),
    .cfg_cov_init     (cfg_cov_init),
    .sig              (sig),
    .init_word        (init_word),
    .host_valid       (host_valid),
    .host_seg         (host_seg),
    .host_thr         (host_thr),
    .host_granted     (host_granted),
    .thr_pending      (thr_pending),
    .init_request     (init_request),
    .count_clear      (count_clear)
  );

  ddu_top_counters u_counters (
    .clk            (core_root),
    .rst_n          (core_rst_sync),
    .scan_en        (scan_en),
    .clear          (count_clear),
    .wb_received    (wb_received),
    .wb_merged      (wb_merged),
    .wb_dropped     (wb_dropped),
    .solved         (solved),
    .not_definite   (not_definite),
    .cand_taken     (cand_taken),
    .cand_dropped   (cand_dropped),
    .result_taken   (result_taken),
    .result_lane    (result_lane),
    .result_seg     (result_seg),
    .result_data    (result_data),
    .out_lost       (out_lost),
    .solver_running (|in_flight),
    .init_status    ({needs_init, init_pending}),
    .read_addr      (count_addr),
    .read_value     (count_value)
  );

  // status levels for the register file
  wire [3:0] lane_idle_apb;
  wire       work_pending_apb;

  generate
    for (n = 0; n < 4; n = n + 1) begin : g_idle_sync
      ddu_sync u_idle_sync (
        .clk   (apb_root),
        .rst_n (apb_rst_sync),
        .d     (sts_idle[n]),
        .q     (lane_idle_apb[n])
      );
    end
  endgenerate

  ddu_sync u_work_sync (
    .clk   (apb_root),
    .rst_n (apb_rst_sync),
    .d     (work_pending),
    .q     (work_pending_apb)
  );

  wire [3:0] thr_pending_apb;

  generate
    for (n = 0; n < 4; n = n + 1) begin : g_thr_sync
      ddu_sync u_thr_sync (
        .clk   (apb_root),
        .rst_n (apb_rst_sync),
        .d     (thr_pending[n]),
        .q     (thr_pending_apb[n])
      );
    end
  endgenerate

  ddu_top_apb u_apb (
    .clk         (apb_root),
    .rst_n       (apb_rst_sync),
    .scan_en     (scan_en),
    .core_up     (core_up_apb),
    .lane_idle   (lane_idle_apb),
    .solver_busy (work_pending_apb),
    .thr_pending (thr_pending_apb),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .cfg_req     (cfg_req),
    .cfg_held    (cfg_held),
    .cfg_ack     (cfg_ack),
    .cmd_req     (cmd_req),
    .cmd_held    (cmd_held),
    .cmd_ack     (cmd_ack),
    .rd_req      (rd_req),
    .rd_addr     (rd_addr),
    .rd_ack      (rd_ack),
    .rd_data     (rd_data)
  );

endmodule
