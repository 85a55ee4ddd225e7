// Candidate merge into the output crossing

module ddu_top_merge (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         link_up,
  input  wire [3:0]   head_valid,
  input  wire [247:0] head_data,
  output wire [3:0]   pop,
  output reg  [3:0]   write_gray,
  input  wire [3:0]   read_gray,
  input  wire [2:0]   read_addr,
  output wire [63:0]  read_data,
  output wire [3:0]   lost
);

  wire [63:0] entry [0:7];
  reg  [3:0]  write_ptr;
  reg  [1:0]  last_lane;
  reg  [3:0]  occupancy;
  reg  [3:0]  read_gray_late;
  reg         link_up_last;

  // synchronize the delivered pointer
  wire [3:0] read_gray_sync;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_sync
      ddu_sync u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (read_gray[i]),
        .q     (read_gray_sync[i])
      );
    end
  endgenerate

  // A third stage keeps a pointer torn by the far side's reset away from
  // the full flag and the loss count until the synchronized reset acts.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_gray_late <= 4'd0;
    end else begin
      read_gray_late <= read_gray_sync;
    end
  end

  wire [3:0] read_ptr;

  assign read_ptr[3] = read_gray_late[3];
  assign read_ptr[2] = read_ptr[3] ^ read_gray_late[2];
  assign read_ptr[1] = read_ptr[2] ^ read_gray_late[1];
  assign read_ptr[0] = read_ptr[1] ^ read_gray_late[0];

  // pick a lane
  wire [3:0] grant;
  wire [1:0] lane;

  ddu_top_rr4 u_rr (
    .request (head_valid),
    .last    (last_lane),
    .grant   (grant),
    .index   (lane)
  );

  wire       full  = (write_ptr[3] != read_ptr[3]) & (write_ptr[2:0] == read_ptr[2:0]);
  wire       write = link_up & ~full & (|head_valid);
  wire [3:0] write_ptr_next = write_ptr + {3'd0, write};

  assign pop = write ? grant : 4'b0000;

  // store the record with its lane number, each word behind its own gate
  wire [63:0] record = {lane, head_data[62 * lane +: 62]};

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_entry
      localparam [2:0] SLOT = i;

      reg  [63:0] word;
      wire        entry_clk;

      ddu_clock_gate u_gate (
        .CLK  (clk),
        .EN   (write & (write_ptr[2:0] == SLOT)),
        .TE   (scan_en),
        .GCLK (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= record;
      end

      assign entry[i] = word;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= 2'd3;
    end else if (write) begin
      last_lane <= lane;
    end
  end

  // clear the write side while the crossing is in reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr  <= 4'd0;
      write_gray <= 4'd0;
    end else if (!link_up) begin
      write_ptr  <= 4'd0;
      write_gray <= 4'd0;
    end else begin
      write_ptr  <= write_ptr_next;
      write_gray <= write_ptr_next ^ {1'b0, write_ptr_next[3:1]};
    end
  end

  // count undelivered records at the edge the crossing enters reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy    <= 4'd0;
      link_up_last <= 1'b0;
    end else begin
      occupancy    <= write_ptr_next - read_ptr;
      link_up_last <= link_up;
    end
  end

  assign lost      = (link_up_last & ~link_up) ? occupancy : 4'd0;
  assign read_data = entry[read_addr];

endmodule
