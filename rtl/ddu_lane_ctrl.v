// Lane gate and initialization control

module ddu_lane_ctrl (
  input  wire       clk,
  input  wire       gclk,
  input  wire       rst_n,
  input  wire       init_request,
  input  wire       accept0,
  input  wire       l1_valid,
  input  wire [8:2] valid,
  input  wire       writes_queued,
  input  wire       init_busy,
  input  wire       flush_pending,
  input  wire       formation,
  input  wire       idle_running,
  input  wire       dirty_disabled,
  output reg        gate_enable,
  output wire       init_go,
  output wire       init_active,
  output wire       lane_busy,
  output reg        sts_idle,
  output reg        sts_init_busy
);

  reg init_pending;
  reg clock_toggle;
  reg toggle_seen;

  // Hold the request until a gated edge takes it
  assign init_go = init_request | init_pending;
  assign init_active = init_go | init_busy;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_pending <= 1'b0;
    end else begin
      init_pending <= init_go & ~gate_enable;
    end
  end

  // Keep the gate open while any work is left
  assign lane_busy = accept0 | l1_valid | (|valid);

  wire open_next = lane_busy | writes_queued | init_active | flush_pending | formation
                 | idle_running | dirty_disabled;

  // Hold the gate open in reset, so that every gated register also takes its reset on a clock edge
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
      sts_init_busy <= 1'b0;
    end else begin
      gate_enable <= open_next;
      sts_init_busy <= init_active;
    end
  end

  // Toggle at every edge that the gate passes
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      clock_toggle <= 1'b0;
    end else begin
      clock_toggle <= ~clock_toggle;
    end
  end

  // Report idle once the gated clock has missed an edge, so that the status shows the clock itself
  // and not only the enable. The copy resets unequal to the toggle, so that the first edge after
  // reset cannot report idle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b1;
      sts_idle <= 1'b0;
    end else begin
      toggle_seen <= clock_toggle;
      sts_idle <= (clock_toggle == toggle_seen);
    end
  end

endmodule
