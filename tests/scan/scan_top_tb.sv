// Scan shift of the top netlist with the lane netlists

`timescale 1ns/1ps

module scan_top_tb;

  logic        scan_clk;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  bit          pass;

  scan_shifter #(.CHAINS(16), .FIRST(0), .PERIOD_NS(40.0)) u_shifter (
    .clock    (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode, with the functional clocks stopped, resets released and the other inputs held low
  tours_ddu u_dut (
    .core_clk    (1'b0),
    .apb_clk     (1'b0),
    .out_clk     (1'b0),
    .scan_clk    (scan_clk),
    .core_rst_n  (1'b1),
    .apb_rst_n   (1'b1),
    .out_rst_n   (1'b1),
    .det0_valid  (1'b0),
    .det0_sof    (1'b0),
    .det0_chan   (48'd0),
    .det0_seg    (8'd0),
    .det1_valid  (1'b0),
    .det1_sof    (1'b0),
    .det1_chan   (48'd0),
    .det1_seg    (8'd0),
    .det2_valid  (1'b0),
    .det2_sof    (1'b0),
    .det2_chan   (48'd0),
    .det2_seg    (8'd0),
    .det3_valid  (1'b0),
    .det3_sof    (1'b0),
    .det3_chan   (48'd0),
    .det3_seg    (8'd0),
    .out_valid   (),
    .out_data    (),
    .out_ready   (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    $display("scan: top netlist with four lane netlists in shift mode, scan clock period 40 ns");
    u_shifter.run(pass);
    if (pass) $display("PASS scan shift of the top");
    else $display("FAIL scan shift of the top");
    $finish;
  end

endmodule
