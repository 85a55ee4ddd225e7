// Candidate FIFO of one lane

module ddu_top_cand (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        cand_valid,
  input  wire [61:0] cand_data,
  input  wire        pop,
  output wire        head_valid,
  output wire [61:0] head_data,
  output wire        taken,
  output wire        dropped
);

  wire [61:0] entry [0:3];
  reg [1:0]  write_ptr;
  reg [1:0]  read_ptr;
  reg [2:0]  count;

  // drop when four records are held at the arriving edge
  wire full  = count[2];
  wire write = cand_valid & ~full;

  // write each entry behind its own gate
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_entry
      localparam [1:0] SLOT = i;

      reg  [61:0] record;
      wire        entry_clk;

      ddu_clock_gate u_gate (
        .CLK  (clk),
        .EN   (write & (write_ptr == SLOT)),
        .TE   (scan_en),
        .GCLK (entry_clk)
      );

      always @(posedge entry_clk) begin
        record <= cand_data;
      end

      assign entry[i] = record;
    end
  endgenerate

  // pointers and fill count
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      count     <= 3'd0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      if (write != pop) begin
        count <= write ? count + 3'd1 : count - 3'd1;
      end
    end
  end

  assign head_valid = count != 3'd0;
  assign head_data  = entry[read_ptr];
  assign taken      = write;
  assign dropped    = cand_valid & full;

endmodule
