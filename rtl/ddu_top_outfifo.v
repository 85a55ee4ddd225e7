// Output crossing read side and host-link register

module ddu_top_outfifo (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        link_up,
  input  wire [3:0]  write_gray,
  output reg  [3:0]  read_gray,
  output wire [2:0]  read_addr,
  input  wire [63:0] read_data,
  output reg         out_valid,
  output reg  [63:0] out_data,
  input  wire        out_ready
);

  reg [3:0] fetch_ptr;
  reg [3:0] delivered_ptr;
  reg [3:0] write_gray_late;

  // synchronize the write pointer
  wire [3:0] write_gray_sync;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_sync
      ddu_sync u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_gray[i]),
        .q     (write_gray_sync[i])
      );
    end
  endgenerate

  // A third stage keeps a pointer torn by the core reset away from the
  // empty flag until the synchronized reset clears this side.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_gray_late <= 4'd0;
    end else begin
      write_gray_late <= write_gray_sync;
    end
  end

  wire [3:0] write_ptr;

  assign write_ptr[3] = write_gray_late[3];
  assign write_ptr[2] = write_ptr[3] ^ write_gray_late[2];
  assign write_ptr[1] = write_ptr[2] ^ write_gray_late[1];
  assign write_ptr[0] = write_ptr[1] ^ write_gray_late[0];

  // A slot is released only when its record has been taken on the link,
  // so the far side counts the output register as occupied.
  wire       take      = out_valid & out_ready;
  wire       available = fetch_ptr != write_ptr;
  wire       load      = link_up & available & (~out_valid | out_ready);
  wire [3:0] delivered_next = delivered_ptr + {3'd0, take};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      fetch_ptr     <= 4'd0;
      delivered_ptr <= 4'd0;
      read_gray     <= 4'd0;
    end else if (!link_up) begin
      out_valid     <= 1'b0;
      fetch_ptr     <= 4'd0;
      delivered_ptr <= 4'd0;
      read_gray     <= 4'd0;
    end else begin
      if (load) begin
        out_valid <= 1'b1;
        fetch_ptr <= fetch_ptr + 4'd1;
      end else if (take) begin
        out_valid <= 1'b0;
      end
      delivered_ptr <= delivered_next;
      read_gray     <= delivered_next ^ {1'b0, delivered_next[3:1]};
    end
  end

  // load the link register behind its own gate
  wire data_clk;

  ddu_clock_gate u_data_gate (
    .CLK  (clk),
    .EN   (load),
    .TE   (scan_en),
    .GCLK (data_clk)
  );

  always @(posedge data_clk) begin
    out_data <= read_data;
  end

  assign read_addr = fetch_ptr[2:0];

endmodule
