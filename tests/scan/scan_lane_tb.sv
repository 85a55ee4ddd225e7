// Scan shift of the lane netlist

`timescale 1ns/1ps

module scan_lane_tb;

  logic       scan_clk;
  logic [2:0] scan_in;
  wire  [2:0] scan_out;
  bit         pass;

  scan_shifter #(.CHAINS(3), .FIRST(0), .PERIOD_NS(40.0)) u_shifter (
    .clock    (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode, with the functional inputs held low and reset released
  ddu_lane u_dut (
    .core_clk         (scan_clk),
    .core_rst_n       (1'b1),
    .scan_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .cfg_enable       (1'b0),
    .cfg_init         (1'b0),
    .cfg_learn        (1'b0),
    .cfg_cov_init     (16'd0),
    .cfg_flush_pixels (16'd0),
    .cfg_idle_cycles  (16'd0),
    .cfg_rate         (4'd0),
    .det_valid        (1'b0),
    .det_sof          (1'b0),
    .det_chan         (48'd0),
    .det_seg          (8'd0),
    .wt_valid         (1'b0),
    .wt_seg           (8'd0),
    .wt_data          (64'd0),
    .wt_mask          (4'd0),
    .cand_valid       (),
    .cand_data        (),
    .sts_idle         (),
    .sts_init_busy    (),
    .wb_valid         (),
    .wb_seg           (),
    .wb_cov           (),
    .wt_ready         ()
  );

  initial begin
    $display("scan: lane netlist in shift mode, scan clock period 40 ns");
    u_shifter.run(pass);
    if (pass) $display("PASS scan shift of the lane");
    else $display("FAIL scan shift of the lane");
    $finish;
  end

endmodule
