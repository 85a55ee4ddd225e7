// Lane initialization sequencer

module ddu_top_init (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [3:0] request,
  input  wire [3:0] lane_idle,
  input  wire [3:0] lane_init_busy,
  input  wire       word_granted,
  output reg  [3:0] pending,
  output reg  [3:0] needs_init,
  output wire [3:0] flush,
  output wire       abort_valid,
  output wire [1:0] abort_lane,
  output reg  [3:0] cfg_init,
  output wire       word_valid,
  output wire [1:0] word_lane,
  output wire [7:0] word_addr
);

  localparam IDLE   = 3'd0;
  localparam WAIT   = 3'd1;
  localparam FLUSH  = 3'd2;
  localparam WRITE  = 3'd3;
  localparam FINISH = 3'd4;

  reg [2:0] state;
  reg [1:0] lane;
  reg [7:0] addr;
  reg [2:0] settle;

  // lowest pending lane first
  wire [1:0] first = pending[0] ? 2'd0 : (pending[1] ? 2'd1 : (pending[2] ? 2'd2 : 2'd3));
  wire [3:0] lane_hit = 4'b0001 << lane;

  wire finished = (state == FINISH) & ~lane_init_busy[lane];

  // sequence one lane at a time
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state  <= IDLE;
      lane   <= 2'd0;
      addr   <= 8'd0;
      settle <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          settle <= 3'd0;
          if (|pending) begin
            lane  <= first;
            state <= WAIT;
          end
        end
        // The lane's idle flag is trusted only after its enable input has
        // been low for eight cycles, so that a pixel taken just before the
        // disable cannot race it.
        WAIT: begin
          if (settle != 3'd7) begin
            settle <= settle + 3'd1;
          end else if (lane_idle[lane]) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          addr  <= 8'd0;
          state <= WRITE;
        end
        WRITE: begin
          if (word_granted) begin
            addr <= addr + 8'd1;
            if (addr == 8'd255) begin
              state <= FINISH;
            end
          end
        end
        FINISH: begin
          if (finished) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // pending requests and the post-reset initialization flags
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending    <= 4'b0000;
      needs_init <= 4'b1111;
    end else begin
      pending    <= (pending & ~(finished ? lane_hit : 4'b0000)) | request;
      needs_init <= needs_init & ~(finished ? lane_hit : 4'b0000);
    end
  end

  // pulse the lane's initialization input after the flush
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_init <= 4'b0000;
    end else begin
      cfg_init <= (state == FLUSH) ? lane_hit : 4'b0000;
    end
  end

  assign flush       = (state == FLUSH) ? lane_hit : 4'b0000;
  assign abort_valid = state == FLUSH;
  assign abort_lane  = lane;
  assign word_valid  = state == WRITE;
  assign word_lane   = lane;
  assign word_addr   = addr;

endmodule
