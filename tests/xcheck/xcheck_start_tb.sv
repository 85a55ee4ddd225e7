// Four-state check of each reset of the top from an unknown start

`timescale 1ns/1ps

module xcheck_start_tb;

  // Minimum reset lengths of the specification
  localparam real CORE_RESET_NS = 82.5;
  localparam real APB_RESET_NS  = 82.5;
  localparam real OUT_RESET_NS  = 52.5;

  localparam real SETTLE_NS = 2000.0;
  localparam int  REPORT_LIMIT = 20;

  // Control outputs and the resets that drive them: out_valid (out, and core through the link-down
  // branch), apb_pready and apb_pslverr (apb), and the five of each lane (core)
  localparam int OUTPUTS = 23;
  localparam int CORE = 0;
  localparam int APB = 1;
  localparam int OUT = 2;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic out_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic out_rst_n = 1'b1;
  logic out_ready = 1'b1;

  wire        out_valid;
  wire [63:0] out_data;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [15:0] scan_out;

  string resets;
  string phase;
  bit    in_force [3];
  bit    released [3];
  bit    noted [OUTPUTS];
  string names [OUTPUTS];
  int    unknowns = 0;
  int    checks = 0;

  always #3.75 core_clk = ~core_clk;
  always #10.0 apb_clk = ~apb_clk;
  always #5.0  out_clk = ~out_clk;
  always #20.0 scan_clk = ~scan_clk;

  // Functional mode with the detectors and the APB idle
  tours_ddu u_dut (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .out_clk     (out_clk),
    .scan_clk    (scan_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .out_rst_n   (out_rst_n),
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
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // Gather the control outputs, the lanes' from their ports inside the top
  wire [OUTPUTS-1:0] outputs = {
    u_dut.u_lane3.wb_valid, u_dut.u_lane3.wt_ready, u_dut.u_lane3.cand_valid, u_dut.u_lane3.sts_idle,
    u_dut.u_lane3.sts_init_busy,
    u_dut.u_lane2.wb_valid, u_dut.u_lane2.wt_ready, u_dut.u_lane2.cand_valid, u_dut.u_lane2.sts_idle,
    u_dut.u_lane2.sts_init_busy,
    u_dut.u_lane1.wb_valid, u_dut.u_lane1.wt_ready, u_dut.u_lane1.cand_valid, u_dut.u_lane1.sts_idle,
    u_dut.u_lane1.sts_init_busy,
    u_dut.u_lane0.wb_valid, u_dut.u_lane0.wt_ready, u_dut.u_lane0.cand_valid, u_dut.u_lane0.sts_idle,
    u_dut.u_lane0.sts_init_busy,
    apb_pslverr, apb_pready, out_valid};

  initial begin
    names[0] = "out_valid";
    names[1] = "apb_pready";
    names[2] = "apb_pslverr";
    for (int n = 0; n < 4; n++) begin
      names[3 + 5 * n] = $sformatf("u_lane%0d.sts_init_busy", n);
      names[4 + 5 * n] = $sformatf("u_lane%0d.sts_idle", n);
      names[5 + 5 * n] = $sformatf("u_lane%0d.cand_valid", n);
      names[6 + 5 * n] = $sformatf("u_lane%0d.wt_ready", n);
      names[7 + 5 * n] = $sformatf("u_lane%0d.wb_valid", n);
    end
  end

  // An output is checked while a reset that drives it has been held for its minimum length and is
  // still in force. In the run with all three resets the check goes on to the end.
  function automatic bit driven(int index);
    if (index == 0) return in_force[OUT] || in_force[CORE];
    if (index <= 2) return in_force[APB];
    return in_force[CORE];
  endfunction

  // A reset that drives the output has left force
  function automatic bit driver_released(int index);
    if (index == 0) return released[OUT] || released[CORE];
    if (index <= 2) return released[APB];
    return released[CORE];
  endfunction

  // Report one unknown output
  task automatic report(string name, string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("xcheck: %s is unknown at %0.3f ns (%s): %s", name, $realtime, phase, value);
    end else if (unknowns == REPORT_LIMIT + 1) begin
      $display("xcheck: further unknowns are counted but not listed");
    end
  endtask

  // Check whenever an output changes and in the middle of each cycle of every clock. An output that
  // goes unknown after its reset has left force, from a domain that this run never reset, is noted once.
  always @(outputs, in_force[CORE], in_force[APB], in_force[OUT], negedge core_clk, negedge apb_clk,
           negedge out_clk) begin
    #0.001;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (driven(index)) begin
        checks++;
        if ($isunknown(outputs[index])) report(names[index], $sformatf("%b", outputs[index]));
      end else if (driver_released(index) && !noted[index] && $isunknown(outputs[index])) begin
        noted[index] = 1'b1;
        $display("xcheck: note: %s is unknown at %0.3f ns, after its reset left force", names[index],
                 $realtime);
      end
    end
  end

  // Host link ready three cycles in four
  always @(posedge out_clk) begin
    #1 out_ready = $urandom_range(3) != 0;
  end

  // Hold one reset low for its minimum length, then release it. It stays in force until its own
  // synchronizer has taken two edges of its clock.
  task automatic pulse(int domain);
    string name;
    real length_ns;
    name = domain == CORE ? "core" : domain == APB ? "apb" : "out";
    length_ns = domain == CORE ? CORE_RESET_NS : domain == APB ? APB_RESET_NS : OUT_RESET_NS;
    $display("xcheck: %s reset asserted at %0.3f ns for %0.1f ns", name, $realtime, length_ns);
    case (domain)
      CORE: core_rst_n = 1'b0;
      APB:  apb_rst_n = 1'b0;
      OUT:  out_rst_n = 1'b0;
    endcase
    #(length_ns);
    in_force[domain] = 1'b1;
    #0.002;
    show(name);
    case (domain)
      CORE: core_rst_n = 1'b1;
      APB:  apb_rst_n = 1'b1;
      OUT:  out_rst_n = 1'b1;
    endcase
    $display("xcheck: %s reset released at %0.3f ns", name, $realtime);
    case (domain)
      CORE: repeat (2) @(posedge core_clk);
      APB:  repeat (2) @(posedge apb_clk);
      OUT:  repeat (2) @(posedge out_clk);
    endcase
    #0.5;
    if (resets != "all") begin
      in_force[domain] = 1'b0;
      released[domain] = 1'b1;
      $display("xcheck: %s reset out of force at %0.3f ns", name, $realtime);
    end
  endtask

  // Print the control outputs at the end of a reset's minimum length
  task automatic show(string name);
    string line;
    line = "";
    for (int index = 0; index < OUTPUTS; index++) begin
      line = {line, $sformatf(" %s %b", names[index], outputs[index])};
    end
    $display("xcheck: after the %s reset's minimum length:%s", name, line);
  endtask

  initial begin
    if (!$value$plusargs("resets=%s", resets)) resets = "all";
    if (resets != "all" && resets != "core" && resets != "apb" && resets != "out") begin
      $display("FAIL four-state start check: unknown reset case %s", resets);
      $finish;
    end
    phase = resets == "all" ? "all resets" : {resets, " reset alone"};
    $display("xcheck: top from an unknown state with the %s, clocks of 7.5, 20, 10 and 40 ns running", phase);

    // Run from the unknown state, then apply the resets off the clock edges
    #100.3;
    case (resets)
      "all": fork
        pulse(CORE);
        pulse(APB);
        pulse(OUT);
      join
      "core": pulse(CORE);
      "apb":  pulse(APB);
      "out":  pulse(OUT);
    endcase
    #(SETTLE_NS);

    // Verdict, with the data outputs for information
    $display("xcheck: at the end out_data %s, apb_prdata %s, scan_out %s",
             $isunknown(out_data) ? "unknown" : "known", $isunknown(apb_prdata) ? "unknown" : "known",
             $isunknown(scan_out) ? "unknown" : "known");
    $display("xcheck: %0d checks of the control outputs", checks);
    if (checks == 0) begin
      $display("FAIL four-state start check, %s: no output was checked", resets);
    end else if (unknowns != 0) begin
      $display("FAIL four-state start check, %s: %0d unknown control output values", resets, unknowns);
    end else begin
      $display("PASS four-state start check, %s: every control output that the reset drives is known", resets);
    end
    $finish;
  end

endmodule
