// Scan chain shifter and checker

`timescale 1ns/1ps

module scan_shifter #(
  parameter int CHAINS = 3,
  parameter int FIRST = 0,
  parameter real PERIOD_NS = 40.0
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int unsigned scan_flops;
  int unsigned limit;
  int unsigned margin;
  int unsigned length [CHAINS];
  int unsigned errors [CHAINS];
  int unsigned unknowns [CHAINS];
  bit arrived [CHAINS];
  bit sent [CHAINS][$];
  string first_error [CHAINS];

  initial clock = 1'b0;

  // Stop once every chain has shown all that filled it, or once a chain can no longer deliver
  function automatic bit done(int unsigned cycle);
    bit waiting;
    waiting = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!arrived[c] && cycle > limit) return 1'b1;
      if (!arrived[c] || cycle < 2 * length[c] + margin) waiting = 1'b1;
    end
    return !waiting;
  endfunction

  task automatic run(output bit pass);
    int unsigned cycle;
    int unsigned total;
    bit expected;

    // Read the bounds
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("scan: no +scan_flops given, so the chains cannot be checked");
      pass = 1'b0;
      return;
    end
    if (!$value$plusargs("margin=%d", margin)) margin = 64;
    limit = scan_flops + margin;
    scan_in = '0;
    $display("scan: %0d chains, %0d scan flops in the netlist, a first bit expected within %0d shift cycles",
             CHAINS, scan_flops, limit);

    // Shift a random pattern until each chain has filled and flushed
    for (cycle = 0; !done(cycle); cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = 1'($urandom_range(1));
        sent[c].push_back(scan_in[c]);
      end
      #(PERIOD_NS / 4);

      // Compare each output with the bit that entered length cycles earlier
      for (int c = 0; c < CHAINS; c++) begin
        if (!arrived[c] && !$isunknown(scan_out[c])) begin
          arrived[c] = 1'b1;
          length[c] = cycle;
          $display("scan: chain %0d delivered its first bit after %0d shift cycles", FIRST + c, cycle);
        end
        if (arrived[c]) begin
          expected = sent[c][cycle - length[c]];
          if (scan_out[c] !== expected) begin
            if ($isunknown(scan_out[c])) unknowns[c]++;
            else errors[c]++;
            if (first_error[c] == "") begin
              first_error[c] = $sformatf("first at shift cycle %0d: %b where %b was shifted in", cycle, scan_out[c], expected);
            end
          end
        end
      end
      if (cycle % 500 == 499) $display("scan: %0d shift cycles done", cycle + 1);

      #(PERIOD_NS / 4) clock = 1'b1;
      #(PERIOD_NS / 2) clock = 1'b0;
    end

    // Report each chain
    pass = 1'b1;
    total = 0;
    $display("scan: chain  length  compared  flipped  unknown  result");
    for (int c = 0; c < CHAINS; c++) begin
      string result;
      if (!arrived[c]) begin
        result = "FAIL, no known bit arrived";
        pass = 1'b0;
      end else if (errors[c] != 0 || unknowns[c] != 0) begin
        result = {"FAIL, ", first_error[c]};
        pass = 1'b0;
      end else begin
        result = "pass";
      end
      $display("scan: %5d  %6s  %8s  %7d  %7d  %s", FIRST + c,
               arrived[c] ? $sformatf("%0d", length[c]) : "-",
               arrived[c] ? $sformatf("%0d", cycle - length[c]) : "-",
               errors[c], unknowns[c], result);
      total += length[c];
    end

    // Check that the chains hold every scan flop of the netlist
    if (total != scan_flops) begin
      $display("scan: FAIL, the chains hold %0d flops and the netlist has %0d scan flops", total, scan_flops);
      pass = 1'b0;
    end else begin
      $display("scan: the chains hold all %0d scan flops of the netlist", total);
    end
  endtask

endmodule
