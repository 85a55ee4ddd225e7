// Four-state reset check of the top level

`timescale 1ns/1ps

module xcheck_tb;

  // Minimum reset lengths of the specification
  localparam real CORE_RESET_NS = 82.5;
  localparam real APB_RESET_NS  = 82.5;
  localparam real OUT_RESET_NS  = 52.5;

  // Time to run after each release, long enough for the reset synchronizers and the link handshakes
  localparam real SETTLE_NS = 2000.0;
  localparam int  REPORT_LIMIT = 20;
  localparam int  STOP_LIMIT = 1000;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic out_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic out_rst_n = 1'b1;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic        out_ready = 1'b1;
  logic [3:0]  det_valid = 4'd0;
  logic [3:0]  det_sof = 4'd0;
  logic [47:0] det_chan [4];
  logic [7:0]  det_seg [4];
  logic        traffic = 1'b0;

  wire        out_valid;
  wire [63:0] out_data;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [15:0] scan_out;

  logic  out_checked = 1'b0;
  logic  apb_checked = 1'b0;
  logic  lanes_checked = 1'b0;
  string phase = "start";
  int    unknowns = 0;
  int    valid_records = 0;
  int    checks = 0;
  int    bus_errors = 0;

  // Clocks, all running from the start
  always #3.75 core_clk = ~core_clk;
  always #10.0 apb_clk = ~apb_clk;
  always #5.0  out_clk = ~out_clk;
  always #20.0 scan_clk = ~scan_clk;

  // Functional mode
  tours_ddu u_dut (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .out_clk     (out_clk),
    .scan_clk    (scan_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .out_rst_n   (out_rst_n),
    .det0_valid  (det_valid[0]),
    .det0_sof    (det_sof[0]),
    .det0_chan   (det_chan[0]),
    .det0_seg    (det_seg[0]),
    .det1_valid  (det_valid[1]),
    .det1_sof    (det_sof[1]),
    .det1_chan   (det_chan[1]),
    .det1_seg    (det_seg[1]),
    .det2_valid  (det_valid[2]),
    .det2_sof    (det_sof[2]),
    .det2_chan   (det_chan[2]),
    .det2_seg    (det_seg[2]),
    .det3_valid  (det_valid[3]),
    .det3_sof    (det_sof[3]),
    .det3_chan   (det_chan[3]),
    .det3_seg    (det_seg[3]),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // Random pixels on every lane while traffic is on, a few segments so that the weights are reloaded
  initial begin
    for (int n = 0; n < 4; n++) begin
      det_chan[n] = 48'd0;
      det_seg[n] = 8'd0;
    end
  end

  always @(posedge core_clk) begin
    #1;
    for (int n = 0; n < 4; n++) begin
      det_valid[n] = traffic && $urandom_range(7) != 0;
      det_sof[n] = det_valid[n] && $urandom_range(255) == 0;
      det_chan[n] = {$urandom, $urandom};
      det_seg[n] = 8'($urandom_range(3));
    end
  end

  // Host link ready three cycles in four
  always @(posedge out_clk) begin
    #1 out_ready = $urandom_range(3) != 0;
  end

  // One APB transfer. A transfer that never completes counts as a failure.
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                             output bit error);
    int waits;
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1 apb_penable = 1'b1;
    read_data = 32'd0;
    error = 1'b1;
    for (waits = 0; waits < 1000; waits++) begin
      @(negedge apb_clk);
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
    end
    if (waits == 1000) begin
      bus_errors++;
      $display("xcheck: APB %s of %03h never completed (%s)", write ? "write" : "read", address, phase);
    end
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Stop the lanes, initialize each with a weight on W0 and a zero threshold, and enable them again. A
  // core reset leaves CTRL set, and an INIT write is refused while a lane is enabled or busy.
  task automatic start_lanes();
    logic [31:0] value;
    bit error;
    apb_transfer(1'b1, 12'h004, 32'h0000_0010, value, error);
    apb_transfer(1'b1, 12'h020, 32'h0000_2000, value, error);
    apb_transfer(1'b1, 12'h024, 32'h0000_0000, value, error);
    apb_transfer(1'b1, 12'h028, 32'h0000_0000, value, error);
    error = 1'b1;
    for (int tries = 0; tries < 200 && error; tries++) begin
      apb_transfer(1'b0, 12'h038, 32'd0, value, error);
      if (value[3:0] == 4'hF && !value[5]) apb_transfer(1'b1, 12'h02C, 32'h0000_000F, value, error);
      else error = 1'b1;
    end
    for (int polls = 0; polls < 1000; polls++) begin
      apb_transfer(1'b0, 12'h02C, 32'd0, value, error);
      if (value[7:0] == 8'd0) break;
    end
    if (value[7:0] != 8'd0) begin
      bus_errors++;
      $display("xcheck: lane initialization did not finish, INIT reads %h (%s)", value, phase);
    end
    apb_transfer(1'b1, 12'h004, 32'h0000_001F, value, error);
    $display("xcheck: lanes initialized and enabled at %0.3f ns", $realtime);
  endtask

  // Report one unknown output
  task automatic report(string name, string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("xcheck: %s is unknown at %0.3f ns (%s): %s", name, $realtime, phase, value);
    end else if (unknowns == REPORT_LIMIT + 1) begin
      $display("xcheck: further unknowns are counted but not listed");
    end

    // Stop early, because the lane initializations of a design that stays unknown only run into their
    // time-outs
    if (unknowns == STOP_LIMIT) begin
      $display("FAIL four-state reset check: %0d unknown output values, the run stops at %0.3f ns (%s)",
               unknowns, $realtime, phase);
      $finish;
    end
  endtask

  // Control outputs of the lanes, from their ports inside the top
  wire [4:0] lane_control [4];
  assign lane_control[0] = {u_dut.u_lane0.wb_valid, u_dut.u_lane0.wt_ready, u_dut.u_lane0.cand_valid,
                            u_dut.u_lane0.sts_idle, u_dut.u_lane0.sts_init_busy};
  assign lane_control[1] = {u_dut.u_lane1.wb_valid, u_dut.u_lane1.wt_ready, u_dut.u_lane1.cand_valid,
                            u_dut.u_lane1.sts_idle, u_dut.u_lane1.sts_init_busy};
  assign lane_control[2] = {u_dut.u_lane2.wb_valid, u_dut.u_lane2.wt_ready, u_dut.u_lane2.cand_valid,
                            u_dut.u_lane2.sts_idle, u_dut.u_lane2.sts_init_busy};
  assign lane_control[3] = {u_dut.u_lane3.wb_valid, u_dut.u_lane3.wt_ready, u_dut.u_lane3.cand_valid,
                            u_dut.u_lane3.sts_idle, u_dut.u_lane3.sts_init_busy};

  always @(lane_control[0], lane_control[1], lane_control[2], lane_control[3], lanes_checked,
           negedge core_clk) begin
    #0.001;
    if (lanes_checked) begin
      checks++;
      for (int n = 0; n < 4; n++) begin
        if ($isunknown(lane_control[n])) begin
          report($sformatf("u_lane%0d {wb_valid, wt_ready, cand_valid, sts_idle, sts_init_busy}", n),
                 $sformatf("%b", lane_control[n]));
        end
      end
    end
  end

  // Check the outputs of each interface from the first release of its reset on, whenever one changes
  // and in the middle of each out_clk and apb_clk cycle. The check waits 1 ps, so that it sees the value
  // that the time step settles to rather than the order in which its events ran.
  always @(out_valid, out_data, apb_pready, apb_pslverr, apb_prdata, out_checked, apb_checked,
           negedge out_clk, negedge apb_clk) begin
    #0.001;
    if (out_checked) begin
      checks++;
      if ($isunknown(out_valid)) report("out_valid", $sformatf("%b", out_valid));
      if (out_valid === 1'b1) begin
        valid_records++;
        if ($isunknown(out_data)) report("out_data", $sformatf("%h", out_data));
      end
    end
    if (apb_checked) begin
      checks++;
      if ($isunknown(apb_pready)) report("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) report("apb_pslverr", $sformatf("%b", apb_pslverr));
      if (!apb_psel && $isunknown(apb_prdata)) report("apb_prdata", $sformatf("%h", apb_prdata));
    end
  end

  // Hold one reset low for its minimum length
  task automatic pulse(string name, real length_ns);
    $display("xcheck: %s reset asserted at %0.3f ns for %0.1f ns, %0d checks with out_valid set so far",
             name, $realtime, length_ns, valid_records);
    case (name)
      "core": core_rst_n = 1'b0;
      "apb":  apb_rst_n = 1'b0;
      "out":  out_rst_n = 1'b0;
    endcase
    #(length_ns);
    case (name)
      "core": begin
        core_rst_n = 1'b1;
        lanes_checked = 1'b1;
      end
      "apb": begin
        apb_rst_n = 1'b1;
        apb_checked = 1'b1;
      end
      "out": begin
        out_rst_n = 1'b1;
        out_checked = 1'b1;
      end
    endcase
    $display("xcheck: %s reset released at %0.3f ns", name, $realtime);
  endtask

  initial begin
    $display("xcheck: top level from an unknown state, clocks of 7.5, 20, 10 and 40 ns running");

    // Run from the unknown state, then apply all three resets at once, off the clock edges
    #100.3;
    $display("xcheck: before the resets out_valid %b, apb_pready %b, apb_pslverr %b, apb_prdata %h",
             out_valid, apb_pready, apb_pslverr, apb_prdata);
    phase = "all resets";
    fork
      pulse("core", CORE_RESET_NS);
      pulse("apb", APB_RESET_NS);
      pulse("out", OUT_RESET_NS);
    join
    #(SETTLE_NS);
    traffic = 1'b1;
    start_lanes();
    #(SETTLE_NS);

    // Each reset alone, with the other two released
    phase = "core reset alone";
    #0.3 pulse("core", CORE_RESET_NS);
    #(SETTLE_NS);
    start_lanes();
    #(SETTLE_NS);
    phase = "APB reset alone";
    #0.3 pulse("apb", APB_RESET_NS);
    #(SETTLE_NS);
    start_lanes();
    #(SETTLE_NS);
    phase = "out reset alone";
    #0.3 pulse("out", OUT_RESET_NS);
    #(SETTLE_NS);
    traffic = 1'b0;

    // Verdict
    $display("xcheck: %0d checks of the outputs, %0d with out_valid set", checks, valid_records);
    if (checks == 0) begin
      $display("FAIL four-state reset check: no output was checked");
    end else if (unknowns != 0) begin
      $display("FAIL four-state reset check: %0d unknown output values", unknowns);
    end else if (bus_errors != 0) begin
      $display("FAIL four-state reset check: %0d bus transfers or initializations did not finish", bus_errors);
    end else begin
      $display("PASS four-state reset check: no control output unknown after any reset");
    end
    $finish;
  end

endmodule
