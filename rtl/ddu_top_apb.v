// APB register file

module ddu_top_apb (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         core_up,
  input  wire [3:0]   lane_idle,
  input  wire         solver_busy,
  input  wire [3:0]   thr_pending,
  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire [11:0]  paddr,
  input  wire [31:0]  pwdata,
  output reg  [31:0]  prdata,
  output reg          pready,
  output reg          pslverr,
  output reg          cfg_req,
  output reg  [172:0] cfg_held,
  input  wire         cfg_ack,
  output reg          cmd_req,
  output reg  [27:0]  cmd_held,
  input  wire         cmd_ack,
  output reg          rd_req,
  output reg  [7:0]   rd_addr,
  input  wire         rd_ack,
  input  wire [31:0]  rd_data
);

  localparam [31:0] ID_VALUE = 32'h0DD0_0100;
  localparam [1:0]  CMD_THR   = 2'd1;
  localparam [1:0]  CMD_INIT  = 2'd2;
  localparam [1:0]  CMD_CLEAR = 2'd3;

  // synchronize the acknowledges
  wire cfg_ack_sync;
  wire cmd_ack_sync;
  wire rd_ack_sync;

  ddu_top_sync3 u_cfg_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  ddu_top_sync3 u_cmd_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_ack),
    .q     (cmd_ack_sync)
  );

  ddu_top_sync3 u_rd_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rd_ack),
    .q     (rd_ack_sync)
  );

  // configuration registers
  reg [3:0]  lane_en;
  reg        solver_en;
  reg [3:0]  learn;
  reg [3:0]  rate;
  reg [15:0] flush_pixels;
  reg [15:0] idle_cycles;
  reg [15:0] cov_init;
  reg [15:0] sig0;
  reg [15:0] sig1;
  reg [15:0] sig2;
  reg [14:0] init_w0;
  reg [14:0] init_w1;
  reg [14:0] init_w2;
  reg [2:0]  init_wexp;
  reg [15:0] init_thr;
  reg [7:0]  thr_seg;
  reg [1:0]  thr_lane;
  reg [15:0] thr_data;

  reg        cfg_dirty;
  reg        cmd_valid;
  reg        rd_wait;

  wire cfg_pending = cfg_dirty | cfg_req;
  wire cmd_pending = cmd_valid | cmd_req;

  // decode
  wire       start   = psel & ~pready & ~rd_wait;
  wire       aligned = paddr[1:0] == 2'b00;
  wire [9:0] word    = paddr[11:2];
  wire       low     = aligned & (word[9:4] == 6'd0);
  wire [3:0] reg_sel = word[3:0];
  wire       count_word = aligned & (word[9:6] == 4'b0001) & (word[3:0] <= 4'd9);
  wire       global_word = aligned & (word[9:2] == 8'h20) & (word[1:0] != 2'b11);
  wire       core_read = count_word | global_word | (low & (reg_sel == 4'hB));

  wire [3:0] init_mask  = pwdata[3:0];
  wire       init_legal = ((init_mask & lane_en) == 4'd0) & ((init_mask & ~lane_idle) == 4'd0);
  wire       cmd_open   = core_up & ~cmd_pending;

  // writable word and its error
  reg        write_error;
  reg        write_cmd;
  reg [1:0]  write_cmd_type;

  always @(*) begin
    write_error    = 1'b0;
    write_cmd      = 1'b0;
    write_cmd_type = CMD_THR;
    if (!low) begin
      write_error = 1'b1;
    end else begin
      case (reg_sel)
        4'h0: write_error = 1'b1;
        4'hB: begin
          write_error    = (init_mask != 4'd0) & (~cmd_open | ~init_legal);
          write_cmd      = (init_mask != 4'd0) & cmd_open & init_legal;
          write_cmd_type = CMD_INIT;
        end
        4'hD: begin
          write_error    = ~cmd_open | thr_pending[thr_lane];
          write_cmd      = cmd_open & ~thr_pending[thr_lane];
          write_cmd_type = CMD_THR;
        end
        4'hE: write_error = 1'b1;
        4'hF: begin
          write_error    = pwdata[0] & ~cmd_open;
          write_cmd      = pwdata[0] & cmd_open;
          write_cmd_type = CMD_CLEAR;
        end
        default: write_error = 1'b0;
      endcase
    end
  end

  wire do_write = start & pwrite & ~write_error;

  // local read value
  reg [31:0] local_value;
  reg        read_error;

  always @(*) begin
    local_value = 32'd0;
    read_error  = 1'b0;
    if (!low) begin
      read_error = ~core_read;
    end else begin
      case (reg_sel)
        4'h0: local_value = ID_VALUE;
        4'h1: local_value = {20'd0, learn, 3'd0, solver_en, lane_en};
        4'h2: local_value = {28'd0, rate};
        4'h3: local_value = {16'd0, flush_pixels};
        4'h4: local_value = {16'd0, idle_cycles};
        4'h5: local_value = {16'd0, cov_init};
        4'h6: local_value = {sig1, sig0};
        4'h7: local_value = {16'd0, sig2};
        4'h8: local_value = {1'b0, init_w1, 1'b0, init_w0};
        4'h9: local_value = {13'd0, init_wexp, 1'b0, init_w2};
        4'hA: local_value = {16'd0, init_thr};
        4'hC: local_value = {22'd0, thr_lane, thr_seg};
        4'hD: local_value = {16'd0, thr_data};
        4'hE: local_value = {20'd0, thr_pending, ~core_up, cfg_pending, cmd_pending, solver_busy, lane_idle};
        default: local_value = 32'd0;
      endcase
    end
  end

  // Write each register word behind its own gate. The gates of registers
  // with a reset also open during reset, so that simulators starting with
  // the reset already low still load the reset values.

  wire ctrl_clk;

  ddu_clock_gate u_ctrl_gate (
    .CLK  (clk),
    .EN   (~rst_n | (do_write & (reg_sel == 4'h1))),
    .TE   (scan_en),
    .GCLK (ctrl_clk)
  );

  wire rate_clk;

  ddu_clock_gate u_rate_gate (
    .CLK  (clk),
    .EN   (~rst_n | (do_write & (reg_sel == 4'h2))),
    .TE   (scan_en),
    .GCLK (rate_clk)
  );

  wire flush_clk;

  ddu_clock_gate u_flush_gate (
    .CLK  (clk),
    .EN   (~rst_n | (do_write & (reg_sel == 4'h3))),
    .TE   (scan_en),
    .GCLK (flush_clk)
  );

  wire idle_clk;

  ddu_clock_gate u_idle_gate (
    .CLK  (clk),
    .EN   (~rst_n | (do_write & (reg_sel == 4'h4))),
    .TE   (scan_en),
    .GCLK (idle_clk)
  );

  wire cov_init_clk;

  ddu_clock_gate u_cov_init_gate (
    .CLK  (clk),
    .EN   (~rst_n | (do_write & (reg_sel == 4'h5))),
    .TE   (scan_en),
    .GCLK (cov_init_clk)
  );

  wire sig01_clk;

  ddu_clock_gate u_sig01_gate (
    .CLK  (clk),
    .EN   (~rst_n | (do_write & (reg_sel == 4'h6))),
    .TE   (scan_en),
    .GCLK (sig01_clk)
  );

  wire sig2_clk;

  ddu_clock_gate u_sig2_gate (
    .CLK  (clk),
    .EN   (~rst_n | (do_write & (reg_sel == 4'h7))),
    .TE   (scan_en),
    .GCLK (sig2_clk)
  );

  wire init_w01_clk;

  ddu_clock_gate u_init_w01_gate (
    .CLK  (clk),
    .EN   (~rst_n | (do_write & (reg_sel == 4'h8))),
    .TE   (scan_en),
    .GCLK (init_w01_clk)
  );

  wire init_w2_clk;

  ddu_clock_gate u_init_w2_gate (
    .CLK  (clk),
    .EN   (~rst_n | (do_write & (reg_sel == 4'h9))),
    .TE   (scan_en),
    .GCLK (init_w2_clk)
  );

  wire init_thr_clk;

  ddu_clock_gate u_init_thr_gate (
    .CLK  (clk),
    .EN   (~rst_n | (do_write & (reg_sel == 4'hA))),
    .TE   (scan_en),
    .GCLK (init_thr_clk)
  );

  wire thr_sel_clk;

  ddu_clock_gate u_thr_sel_gate (
    .CLK  (clk),
    .EN   (~rst_n | (do_write & (reg_sel == 4'hC))),
    .TE   (scan_en),
    .GCLK (thr_sel_clk)
  );

  wire thr_data_clk;

  ddu_clock_gate u_thr_data_gate (
    .CLK  (clk),
    .EN   (~rst_n | (do_write & (reg_sel == 4'hD))),
    .TE   (scan_en),
    .GCLK (thr_data_clk)
  );

  always @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_en   <= 4'd0;
      solver_en <= 1'b1;
      learn     <= 4'd0;
    end else begin
      lane_en   <= pwdata[3:0];
      solver_en <= pwdata[4];
      learn     <= pwdata[11:8];
    end
  end

  always @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= 4'd6;
    end else begin
      rate <= pwdata[3:0];
    end
  end

  always @(posedge flush_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pixels <= 16'h0400;
    end else begin
      flush_pixels <= pwdata[15:0];
    end
  end

  always @(posedge idle_clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= 16'h0040;
    end else begin
      idle_cycles <= pwdata[15:0];
    end
  end

  always @(posedge cov_init_clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_init <= 16'h0100;
    end else begin
      cov_init <= pwdata[15:0];
    end
  end

  always @(posedge sig01_clk or negedge rst_n) begin
    if (!rst_n) begin
      sig0 <= 16'h4000;
      sig1 <= 16'd0;
    end else begin
      sig0 <= pwdata[15:0];
      sig1 <= pwdata[31:16];
    end
  end

  always @(posedge sig2_clk or negedge rst_n) begin
    if (!rst_n) begin
      sig2 <= 16'd0;
    end else begin
      sig2 <= pwdata[15:0];
    end
  end

  always @(posedge init_w01_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_w0 <= 15'd0;
      init_w1 <= 15'd0;
    end else begin
      init_w0 <= pwdata[14:0];
      init_w1 <= pwdata[30:16];
    end
  end

  always @(posedge init_w2_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_w2   <= 15'd0;
      init_wexp <= 3'd0;
    end else begin
      init_w2   <= pwdata[14:0];
      init_wexp <= pwdata[18:16];
    end
  end

  always @(posedge init_thr_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_thr <= 16'hFFFF;
    end else begin
      init_thr <= pwdata[15:0];
    end
  end

  always @(posedge thr_sel_clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_seg  <= 8'd0;
      thr_lane <= 2'd0;
    end else begin
      thr_seg  <= pwdata[7:0];
      thr_lane <= pwdata[9:8];
    end
  end

  always @(posedge thr_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_data <= 16'd0;
    end else begin
      thr_data <= pwdata[15:0];
    end
  end

  wire cfg_write = do_write & (reg_sel >= 4'h1) & (reg_sel <= 4'hA);
  wire cfg_send  = cfg_dirty & ~cfg_req & ~cfg_ack_sync & core_up;
  wire cmd_send  = cmd_valid & ~cmd_req & ~cmd_ack_sync & core_up & ~cfg_pending;

  // configuration handshake, resent whenever the core comes out of reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_dirty <= 1'b1;
      cfg_req   <= 1'b0;
    end else if (!core_up) begin
      cfg_dirty <= 1'b1;
      cfg_req   <= 1'b0;
    end else begin
      cfg_dirty <= cfg_write | (cfg_dirty & ~cfg_send);
      if (cfg_send) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req <= 1'b0;
      end
    end
  end

  wire held_clk;

  ddu_clock_gate u_held_gate (
    .CLK  (clk),
    .EN   (cfg_send),
    .TE   (scan_en),
    .GCLK (held_clk)
  );

  always @(posedge held_clk) begin
    cfg_held <= {init_thr, init_wexp, init_w2, init_w1, init_w0, sig2, sig1, sig0, cov_init, idle_cycles, flush_pixels, rate, learn, solver_en, lane_en};
  end

  // command handshake
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_req   <= 1'b0;
    end else if (!core_up) begin
      cmd_valid <= 1'b0;
      cmd_req   <= 1'b0;
    end else begin
      if (do_write & write_cmd) begin
        cmd_valid <= 1'b1;
      end else if (cmd_send) begin
        cmd_valid <= 1'b0;
      end
      if (cmd_send) begin
        cmd_req <= 1'b1;
      end else if (cmd_ack_sync) begin
        cmd_req <= 1'b0;
      end
    end
  end

  wire command_clk;

  ddu_clock_gate u_command_gate (
    .CLK  (clk),
    .EN   (do_write & write_cmd),
    .TE   (scan_en),
    .GCLK (command_clk)
  );

  always @(posedge command_clk) begin
    cmd_held <= {pwdata[15:0], thr_seg, thr_lane, write_cmd_type};
  end

  // response and status read handshake
  wire read_core = start & ~pwrite & core_read & core_up;

  wire read_done = rd_wait & (~core_up | (rd_req & rd_ack_sync));

  // A core read waits for an INIT or CNT_CLEAR command written before it,
  // so that it returns the state after the core has taken the command.
  wire read_behind_cmd = cmd_pending & (cmd_held[1:0] != CMD_THR);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      rd_wait <= 1'b0;
      rd_req  <= 1'b0;
    end else if (start) begin
      rd_wait <= read_core;
      pready  <= ~read_core;
      pslverr <= pwrite ? write_error : (read_error | (core_read & ~core_up));
    end else if (rd_wait) begin
      if (!core_up) begin
        rd_wait <= 1'b0;
        rd_req  <= 1'b0;
        pready  <= 1'b1;
        pslverr <= 1'b1;
      end else if (rd_req & rd_ack_sync) begin
        rd_wait <= 1'b0;
        rd_req  <= 1'b0;
        pready  <= 1'b1;
        pslverr <= 1'b0;
      end else if (!rd_req & !rd_ack_sync & ~read_behind_cmd) begin
        rd_req <= 1'b1;
      end
    end else if (psel & penable & pready) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end
  end

  // load the read data on a start or at the end of a core read
  wire data_clk;

  ddu_clock_gate u_data_gate (
    .CLK  (clk),
    .EN   (~rst_n | start | read_done),
    .TE   (scan_en),
    .GCLK (data_clk)
  );

  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      prdata <= 32'd0;
    end else if (start) begin
      prdata <= (pwrite | ~low | read_error | reg_sel == 4'hB) ? 32'd0 : local_value;
    end else begin
      prdata <= core_up ? rd_data : 32'd0;
    end
  end

  wire address_clk;

  ddu_clock_gate u_address_gate (
    .CLK  (clk),
    .EN   (read_core),
    .TE   (scan_en),
    .GCLK (address_clk)
  );

  always @(posedge address_clk) begin
    rd_addr <= word[7:0];
  end

endmodule
