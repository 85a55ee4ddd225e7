// Four-state reset check of the lane

`timescale 1ns/1ps

module xcheck_lane_tb;

  // Minimum length of the core reset in the specification
  localparam real CORE_RESET_NS = 82.5;
  localparam int  REPORT_LIMIT = 20;

  // Register reset values that the top's core side drives to the lane
  localparam logic [3:0]  RATE_RESET = 4'd6;
  localparam logic [15:0] FLUSH_RESET = 16'h0400;
  localparam logic [15:0] IDLE_RESET = 16'h0040;
  localparam logic [15:0] COV_INIT_RESET = 16'h0100;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;

  logic        det_valid;
  logic        det_sof;
  logic [47:0] det_chan;
  logic [7:0]  det_seg;
  logic        wt_valid;
  logic [7:0]  wt_seg;
  logic [63:0] wt_data;
  logic [3:0]  wt_mask;
  logic        cfg_enable;
  logic        cfg_learn;
  logic [3:0]  cfg_rate;
  logic [15:0] cfg_flush_pixels;
  logic [15:0] cfg_idle_cycles;
  logic [15:0] cfg_cov_init;
  logic        cfg_init;
  logic        traffic = 1'b0;

  wire        wb_valid;
  wire [7:0]  wb_seg;
  wire [95:0] wb_cov;
  wire        wt_ready;
  wire        cand_valid;
  wire [61:0] cand_data;
  wire        sts_idle;
  wire        sts_init_busy;
  wire [2:0]  scan_out;

  logic  checked = 1'b0;
  string phase = "start";
  int    unknowns = 0;
  int    checks = 0;
  int    candidates = 0;
  int    write_backs = 0;
  int    data_unknowns = 0;
  int    failures = 0;

  always #3.75 core_clk = ~core_clk;

  // Functional mode, with the scan controls held as in the sign-off configuration
  ddu_lane u_dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .det_valid        (det_valid),
    .det_sof          (det_sof),
    .det_chan         (det_chan),
    .det_seg          (det_seg),
    .wb_valid         (wb_valid),
    .wb_seg           (wb_seg),
    .wb_cov           (wb_cov),
    .wt_valid         (wt_valid),
    .wt_ready         (wt_ready),
    .wt_seg           (wt_seg),
    .wt_data          (wt_data),
    .wt_mask          (wt_mask),
    .cand_valid       (cand_valid),
    .cand_data        (cand_data),
    .cfg_enable       (cfg_enable),
    .cfg_learn        (cfg_learn),
    .cfg_rate         (cfg_rate),
    .cfg_flush_pixels (cfg_flush_pixels),
    .cfg_idle_cycles  (cfg_idle_cycles),
    .cfg_cov_init     (cfg_cov_init),
    .cfg_init         (cfg_init),
    .sts_idle         (sts_idle),
    .sts_init_busy    (sts_init_busy),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (3'b000),
    .scan_out         (scan_out)
  );

  // Start with every input that the top's registers drive unknown, as the top is before its reset
  initial begin
    det_valid = 1'b0;
    det_sof = 1'b0;
    det_chan = 48'd0;
    det_seg = 8'd0;
    wt_valid = 1'bx;
    wt_seg = 'x;
    wt_data = 'x;
    wt_mask = 'x;
    cfg_enable = 1'bx;
    cfg_learn = 1'bx;
    cfg_rate = 'x;
    cfg_flush_pixels = 'x;
    cfg_idle_cycles = 'x;
    cfg_cov_init = 'x;
    cfg_init = 1'bx;
  end

  // Drive random pixels from the detector ports, which the top passes straight to the lane
  always @(posedge core_clk) begin
    #1;
    det_valid = $urandom_range(7) != 0;
    det_sof = det_valid && $urandom_range(255) == 0;
    det_chan = {$urandom, $urandom};
    det_seg = traffic ? 8'($urandom_range(3)) : 8'($urandom);
  end

  // Report one unknown value
  task automatic report(string name, string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("xcheck: %s is unknown at %0.3f ns (%s): %s", name, $realtime, phase, value);
    end else if (unknowns == REPORT_LIMIT + 1) begin
      $display("xcheck: further unknowns are counted but not listed");
    end
  endtask

  // Check the control outputs from the end of the first reset on, whenever one changes and in the
  // middle of each cycle. The data of a pulse is counted apart, since a data bus may hold unknown bits.
  always @(wb_valid, wt_ready, cand_valid, sts_idle, sts_init_busy, checked, negedge core_clk) begin
    #0.001;
    if (checked) begin
      checks++;
      if ($isunknown(wb_valid)) report("wb_valid", $sformatf("%b", wb_valid));
      if ($isunknown(wt_ready)) report("wt_ready", $sformatf("%b", wt_ready));
      if ($isunknown(cand_valid)) report("cand_valid", $sformatf("%b", cand_valid));
      if ($isunknown(sts_idle)) report("sts_idle", $sformatf("%b", sts_idle));
      if ($isunknown(sts_init_busy)) report("sts_init_busy", $sformatf("%b", sts_init_busy));
    end
  end

  always @(negedge core_clk) begin
    if (checked && cand_valid === 1'b1) begin
      candidates++;
      if ($isunknown(cand_data)) data_unknowns++;
    end
    if (checked && wb_valid === 1'b1) begin
      write_backs++;
      if ($isunknown({wb_seg, wb_cov})) data_unknowns++;
    end
  end

  // Hold the core reset low for its minimum length, check the outputs at its end and release it just
  // after a clock edge, as the top's reset synchronizer does. The top's registers that drive the lane
  // take their reset values at once.
  task automatic core_reset();
    $display("xcheck: core reset asserted at %0.3f ns for %0.1f ns (%s), sts_idle %b, sts_init_busy %b",
             $realtime, CORE_RESET_NS, phase, sts_idle, sts_init_busy);
    core_rst_n = 1'b0;
    wt_valid = 1'b0;
    cfg_enable = 1'b0;
    cfg_init = 1'b0;
    cfg_learn = 1'b0;
    cfg_rate = RATE_RESET;
    cfg_flush_pixels = FLUSH_RESET;
    cfg_idle_cycles = IDLE_RESET;
    cfg_cov_init = COV_INIT_RESET;
    #(CORE_RESET_NS);
    checked = 1'b1;
    #0.002;
    $display("xcheck: after %0.1f ns of reset wb_valid %b, wt_ready %b, cand_valid %b, sts_idle %b,",
             CORE_RESET_NS, wb_valid, wt_ready, cand_valid, sts_idle, " sts_init_busy %b", sts_init_busy);
    @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    $display("xcheck: core reset released at %0.3f ns", $realtime);
  endtask

  // Initialize the lane as the top does: a one-cycle request, then all 256 weight words with every
  // field, each sent only in a cycle after one with wt_ready set
  task automatic initialize(logic [63:0] word);
    int seg;
    int waits;
    @(posedge core_clk);
    #1 cfg_init = 1'b1;
    @(posedge core_clk);
    #1 cfg_init = 1'b0;
    seg = 0;
    for (waits = 0; waits < 5000 && seg < 256; waits++) begin
      @(posedge core_clk);
      if (wt_ready === 1'b1) begin
        #1;
        wt_valid = 1'b1;
        wt_seg = 8'(seg);
        wt_data = word;
        wt_mask = 4'b1111;
        seg++;
      end else begin
        #1 wt_valid = 1'b0;
      end
    end
    @(posedge core_clk);
    #1 wt_valid = 1'b0;
    for (waits = 0; waits < 5000 && sts_init_busy !== 1'b0; waits++) @(posedge core_clk);
    if (seg < 256 || sts_init_busy !== 1'b0) begin
      failures++;
      $display("xcheck: initialization did not finish, %0d weight words sent, sts_init_busy %b (%s)",
               seg, sts_init_busy, phase);
    end else begin
      $display("xcheck: lane initialized at %0.3f ns", $realtime);
    end
  endtask

  // Enable the lane with learning on and send background for a while
  task automatic run_traffic(int cycles);
    @(posedge core_clk);
    #1;
    cfg_enable = 1'b1;
    cfg_learn = 1'b1;
    cfg_rate = 4'd3;
    cfg_flush_pixels = 16'd64;
    traffic = 1'b1;
    repeat (cycles) @(posedge core_clk);
  endtask

  // Weight word with a small weight on the intensity, so that about a quarter of the random pixels
  // are candidates and the rest update the covariance
  localparam logic [63:0] WEIGHTS = {16'h0800, 3'd0, 15'd0, 15'd0, 15'h0010};

  initial begin
    $display("xcheck: lane from an unknown state, core_clk period 7.5 ns, scan_en and scan_mode held at 0");

    // Run from the unknown state, then apply the reset off the clock edges
    #100.3;
    $display("xcheck: before the reset wb_valid %b, wt_ready %b, cand_valid %b, sts_idle %b, sts_init_busy %b",
             wb_valid, wt_ready, cand_valid, sts_idle, sts_init_busy);
    phase = "reset from the unknown state";
    core_reset();
    repeat (200) @(posedge core_clk);

    // Reset in mid-traffic
    phase = "traffic";
    initialize(WEIGHTS);
    run_traffic(2000);
    phase = "reset in mid-traffic";
    #0.3 core_reset();
    traffic = 1'b0;
    repeat (200) @(posedge core_clk);

    // Reset during initialization, with weight writes under way
    phase = "reset during initialization";
    fork
      initialize(WEIGHTS);
      begin
        repeat (100) @(posedge core_clk);
        #0.3 core_reset();
      end
    join_any
    disable fork;
    #1 wt_valid = 1'b0;
    repeat (200) @(posedge core_clk);

    // Initialize again and run, so that the lane is seen to work after the last reset
    phase = "traffic after the resets";
    initialize(WEIGHTS);
    run_traffic(2000);
    traffic = 1'b0;
    cfg_enable = 1'b0;
    repeat (300) @(posedge core_clk);

    // Verdict
    $display("xcheck: %0d checks of the control outputs, %0d candidate and %0d write-back pulses,", checks,
             candidates, write_backs, " %0d of them with unknown data", data_unknowns);
    if (checks == 0) begin
      $display("FAIL four-state reset check of the lane: no output was checked");
    end else if (unknowns != 0) begin
      $display("FAIL four-state reset check of the lane: %0d unknown control output values", unknowns);
    end else if (failures != 0) begin
      $display("FAIL four-state reset check of the lane: %0d initializations did not finish", failures);
    end else if (candidates == 0 || write_backs == 0) begin
      $display("FAIL four-state reset check of the lane: the traffic made no candidate or no write-back");
    end else begin
      $display("PASS four-state reset check of the lane: no control output unknown after the core reset");
    end
    $finish;
  end

endmodule
