// Weight-write bus arbiter

module ddu_top_wtbus (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   wt_ready,
  input  wire [3:0]   block,
  input  wire         init_valid,
  input  wire [1:0]   init_lane,
  input  wire [7:0]   init_addr,
  input  wire [63:0]  init_word,
  output wire         init_granted,
  input  wire [3:0]   host_valid,
  input  wire [31:0]  host_seg,
  input  wire [63:0]  host_thr,
  output wire [3:0]   host_granted,
  input  wire [3:0]   result_valid,
  input  wire [31:0]  result_seg,
  input  wire [191:0] result_data,
  output wire [3:0]   result_taken,
  output wire [1:0]   result_lane,
  output reg  [3:0]   wt_valid,
  output reg  [7:0]   wt_seg,
  output reg  [63:0]  wt_data,
  output reg  [3:0]   wt_mask
);

  reg [1:0] last_lane;

  // requests whose lane can take a write
  wire init_go = init_valid & wt_ready[init_lane];

  // the host's threshold writes, lowest lane first
  wire [3:0] host_ready = host_valid & wt_ready & ~block;
  wire [1:0] host_lane  = host_ready[0] ? 2'd0 : (host_ready[1] ? 2'd1 : (host_ready[2] ? 2'd2 : 2'd3));
  wire       host_go    = |host_ready;

  wire [3:0] result_request = result_valid & wt_ready & ~block;
  wire [3:0] result_grant;

  ddu_top_rr4 u_rr (
    .request (result_request),
    .last    (last_lane),
    .grant   (result_grant),
    .index   (result_lane)
  );

  // initialization words first, then the host, then results
  assign init_granted = init_go;
  assign host_granted = (host_go & ~init_go) ? (4'b0001 << host_lane) : 4'b0000;
  assign result_taken = (init_go | host_go) ? 4'b0000 : result_grant;

  wire       result_go = |result_taken;
  wire       send      = init_go | host_go | result_go;
  wire [1:0] lane      = init_go ? init_lane : (host_go ? host_lane : result_lane);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= 2'd3;
    end else if (result_go) begin
      last_lane <= result_lane;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wt_valid <= 4'b0000;
    end else begin
      wt_valid <= send ? (4'b0001 << lane) : 4'b0000;
    end
  end

  // load the bus word behind its own gate
  wire bus_clk;

  ddu_clock_gate u_bus_gate (
    .CLK  (clk),
    .EN   (send),
    .TE   (scan_en),
    .GCLK (bus_clk)
  );

  // The fields outside the mask are left as selected: the lane ignores them.
  always @(posedge bus_clk) begin
    wt_seg         <= init_go ? init_addr : (host_go ? host_seg[8 * host_lane +: 8] : result_seg[8 * result_lane +: 8]);
    wt_data[63:48] <= init_go ? init_word[63:48] : host_thr[16 * host_lane +: 16];
    wt_data[47:0]  <= init_go ? init_word[47:0] : result_data[48 * result_lane +: 48];
    wt_mask        <= init_go ? 4'b1111 : (host_go ? 4'b1000 : 4'b0111);
  end

endmodule
