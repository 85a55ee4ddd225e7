// Covariance unit with active entry and write-back

module ddu_lane_cov (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         init_go,
  input  wire         enable,
  input  wire [3:0]   rate,
  input  wire [15:0]  flush_pixels,
  input  wire [15:0]  idle_cycles,
  input  wire [15:0]  cov_init,
  input  wire         lane_busy,
  input  wire [7:0]   seg1,
  input  wire         valid7,
  input  wire         read7,
  input  wire [7:0]   seg7,
  input  wire         valid8,
  input  wire         read8,
  input  wire [7:0]   seg8,
  input  wire         update8,
  input  wire [13:0]  i8,
  input  wire [12:0]  qa8,
  input  wire [12:0]  qb8,
  input  wire [134:0] product8,
  input  wire [95:0]  load_word,
  output reg          wb_valid,
  output reg  [7:0]   wb_seg,
  output reg  [95:0]  wb_cov,
  output reg          macro_write,
  output wire         formation,
  output reg          flush_pending,
  output wire         idle_running,
  output wire         dirty_disabled,
  output wire         collide1,
  output reg          init_busy
);

  // Size the active entry for its reachable range (values times 16)
  // An update stays between the entry and its target, and both an unpacked word and a
  // product of deviations limited to 2047 stay below 2^26 in magnitude.
  reg [25:0]  c00;
  reg [25:0]  c11;
  reg [25:0]  c22;
  reg [26:0]  c01;
  reg [26:0]  c02;
  reg [26:0]  c12;
  reg [17:0]  mean_i;
  reg [16:0]  mean_qa;
  reg [16:0]  mean_qb;
  reg [7:0]   active_seg;
  reg         active_valid;
  reg         dirty;
  reg [15:0]  run_count;
  reg [15:0]  lfsr;
  reg [15:0]  pack_lfsr;
  reg [3:0]   shift;
  reg [11:0]  dither_mask;
  reg [15:0]  idle_count;
  reg         bypass8;
  reg [7:0]   init_addr;
  reg [25:0]  victim_c00;
  reg [25:0]  victim_c11;
  reg [25:0]  victim_c22;
  reg [26:0]  victim_c01;
  reg [26:0]  victim_c02;
  reg [26:0]  victim_c12;
  reg [17:0]  victim_mean_i;
  reg [16:0]  victim_mean_qa;
  reg [16:0]  victim_mean_qb;
  reg [7:0]   victim_seg;
  reg         victim_valid;
  reg         victim8;

  // Register the forgetting rate, limited to 2..12
  wire [3:0] rate_limited = (rate < 4'd2) ? 4'd2 : ((rate > 4'd12) ? 4'd12 : rate);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 4'd2;
      dither_mask <= 12'h003;
    end else begin
      shift <= rate_limited;
      dither_mask <= ~(12'hfff << rate_limited);
    end
  end

  // Select the starting entry of the pixel in L8
  wire [95:0]  start_word = bypass8 ? wb_cov : load_word;
  wire [158:0] start_entries;
  wire [51:0]  start_means;

  ddu_lane_unpack u_unpack (
    .word    (start_word),
    .entries (start_entries),
    .means   (start_means)
  );

  wire [158:0] active_entries = {c12, c02, c01, c22, c11, c00};
  wire [51:0]  active_means = {mean_qb, mean_qa, mean_i};
  wire [158:0] victim_entries = {victim_c12, victim_c02, victim_c01, victim_c22, victim_c11, victim_c00};
  wire [51:0]  victim_means = {victim_mean_qb, victim_mean_qa, victim_mean_i};

  // Start a segment from the entry that left last when it is that segment's, because the
  // stored word has lost the fractions and a requantized mean wanders at every reload
  wire [158:0] load_entries = victim8 ? victim_entries : start_entries;
  wire [51:0]  load_means = victim8 ? victim_means : start_means;
  wire [158:0] base_entries = read8 ? load_entries : active_entries;
  wire [51:0]  base_means = read8 ? load_means : active_means;

  // Apply the forgetting step to the diagonal entries
  wire [11:0]  dither = lfsr[11:0] & dither_mask;
  wire [158:0] next_entries;

  genvar n;

  generate
    for (n = 0; n < 3; n = n + 1) begin : g_diagonal
      ddu_lane_update #(
        .WIDTH     (27),
        .OUT_WIDTH (26)
      ) u_update (
        .base   ({1'b0, base_entries[26*n +: 26]}),
        .target ({1'b0, product8[22*n +: 22], 4'd0}),
        .dither (dither),
        .rate   (shift),
        .result (next_entries[26*n +: 26])
      );
    end

    // Apply it to the off-diagonal entries
    for (n = 0; n < 3; n = n + 1) begin : g_cross
      ddu_lane_update #(
        .WIDTH     (27),
        .OUT_WIDTH (27)
      ) u_update (
        .base   (base_entries[78 + 27*n +: 27]),
        .target ({product8[66 + 23*n +: 23], 4'd0}),
        .dither (dither),
        .rate   (shift),
        .result (next_entries[78 + 27*n +: 27])
      );
    end
  endgenerate

  // Apply the forgetting step to the three means
  wire [17:0] next_mean_i;
  wire [16:0] next_mean_qa;
  wire [16:0] next_mean_qb;

  ddu_lane_update #(
    .WIDTH     (19),
    .OUT_WIDTH (18)
  ) u_mean_i (
    .base   ({1'b0, base_means[17:0]}),
    .target ({1'b0, i8, 4'd0}),
    .dither (dither),
    .rate   (shift),
    .result (next_mean_i)
  );

  ddu_lane_update #(
    .WIDTH     (17),
    .OUT_WIDTH (17)
  ) u_mean_qa (
    .base   (base_means[34:18]),
    .target ({qa8, 4'd0}),
    .dither (dither),
    .rate   (shift),
    .result (next_mean_qa)
  );

  ddu_lane_update #(
    .WIDTH     (17),
    .OUT_WIDTH (17)
  ) u_mean_qb (
    .base   (base_means[51:35]),
    .target ({qb8, 4'd0}),
    .dither (dither),
    .rate   (shift),
    .result (next_mean_qb)
  );

  // Count the updates of the run and decide a flush
  wire [15:0] count_base = read8 ? 16'd0 : run_count;
  wire [15:0] count_next = (count_base == 16'hffff) ? count_base : count_base + 16'd1;
  wire flush_now = valid8 & update8 & (flush_pixels != 16'd0) & (count_next >= flush_pixels);

  // Decide the write-back of this cycle
  wire [15:0] idle_limit = (idle_cycles == 16'd0) ? 16'd1 : idle_cycles;
  wire [16:0] idle_seen = {1'b0, idle_count} + 17'd1;
  wire quiet = ~lane_busy & active_valid & dirty & (~enable | (idle_seen >= {1'b0, idle_limit}));
  wire change_back = valid8 & read8 & active_valid & dirty;

  assign formation = ~init_go & ~init_busy & (change_back | flush_pending | quiet);
  assign idle_running = enable & (idle_seen < {1'b0, idle_limit});
  assign dirty_disabled = ~enable & active_valid & dirty;

  // Flag a read of the segment written back now, because its macro write meets that read
  assign collide1 = formation & (active_seg == seg1);

  // Update the active entry
  always @(posedge clk) begin
    if (valid8) begin
      if (update8) begin
        c00 <= next_entries[25:0];
        c11 <= next_entries[51:26];
        c22 <= next_entries[77:52];
        c01 <= next_entries[104:78];
        c02 <= next_entries[131:105];
        c12 <= next_entries[158:132];
        mean_i <= next_mean_i;
        mean_qa <= next_mean_qa;
        mean_qb <= next_mean_qb;
      end else if (read8) begin
        c00 <= load_entries[25:0];
        c11 <= load_entries[51:26];
        c22 <= load_entries[77:52];
        c01 <= load_entries[104:78];
        c02 <= load_entries[131:105];
        c12 <= load_entries[158:132];
        mean_i <= load_means[17:0];
        mean_qa <= load_means[34:18];
        mean_qb <= load_means[51:35];
      end
      active_seg <= seg8;
    end
  end

  // Keep the entry that leaves at a segment change
  always @(posedge clk) begin
    if (valid8 & read8) begin
      victim_c00 <= c00;
      victim_c11 <= c11;
      victim_c22 <= c22;
      victim_c01 <= c01;
      victim_c02 <= c02;
      victim_c12 <= c12;
      victim_mean_i <= mean_i;
      victim_mean_qa <= mean_qa;
      victim_mean_qb <= mean_qb;
      victim_seg <= active_seg;
    end
  end

  // Decide in L7 whether the pixel's load in L8 takes the kept entry
  wire victim_next_valid = (valid8 & read8) ? active_valid : victim_valid;
  wire [7:0] victim_next_seg = (valid8 & read8) ? active_seg : victim_seg;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      victim_valid <= 1'b0;
      victim8 <= 1'b0;
    end else if (init_go) begin
      victim_valid <= 1'b0;
      victim8 <= 1'b0;
    end else begin
      victim_valid <= victim_next_valid;
      victim8 <= valid7 & read7 & victim_next_valid & (victim_next_seg == seg7);
    end
  end

  // Track the state of the active entry
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      dirty <= 1'b0;
      run_count <= 16'd0;
      flush_pending <= 1'b0;
      lfsr <= 16'hace1;
      bypass8 <= 1'b0;
    end else if (init_go) begin
      active_valid <= 1'b0;
      dirty <= 1'b0;
      run_count <= 16'd0;
      flush_pending <= 1'b0;
      lfsr <= 16'hace1;
      bypass8 <= 1'b0;
    end else begin
      flush_pending <= flush_now;
      bypass8 <= valid7 & read7 & formation & (active_seg == seg7);
      if (valid8) begin
        active_valid <= 1'b1;
        dirty <= ~flush_now & (update8 | (~read8 & dirty));
        if (flush_now) begin
          run_count <= 16'd0;
        end else if (update8) begin
          run_count <= count_next;
        end else begin
          run_count <= count_base;
        end
      end else if (formation) begin
        dirty <= 1'b0;
        run_count <= 16'd0;
      end
      if (valid8 & update8) begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      end
    end
  end

  // Step the pack LFSR after each write-back has used it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_lfsr <= 16'h1d0f;
    end else if (init_go) begin
      pack_lfsr <= 16'h1d0f;
    end else if (formation) begin
      pack_lfsr <= {pack_lfsr[14:0], pack_lfsr[15] ^ pack_lfsr[13] ^ pack_lfsr[12] ^ pack_lfsr[10]};
    end
  end

  // Count the empty cycles of the lane
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 16'd0;
    end else if (lane_busy) begin
      idle_count <= 16'd0;
    end else if (idle_seen < {1'b0, idle_limit}) begin
      idle_count <= idle_seen[15:0];
    end
  end

  // Pack the active entry for the write-back
  // Initialization sends cfg_cov_init through the first diagonal's path with the dither
  // forced to zero, so the pack's exponent search and shifter also form the initial word.
  wire [25:0] pack_c00 = init_busy ? {6'd0, cov_init, 4'd0} : c00;
  wire [15:0] pack_dither = init_busy ? 16'd0 : pack_lfsr;
  wire [95:0] packed_word;

  ddu_lane_pack u_pack (
    .entries ({c12, c02, c01, c22, c11, pack_c00}),
    .means   (active_means),
    .dither  (pack_dither),
    .word    (packed_word)
  );

  wire [95:0] init_word = {39'd0, 24'd0, {3{packed_word[16:9]}}, {3{packed_word[2:0]}}};

  // Sequence the initialization writes
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b0;
      init_addr <= 8'd0;
    end else if (init_go) begin
      init_busy <= 1'b1;
      init_addr <= 8'd0;
    end else if (init_busy) begin
      init_addr <= init_addr + 8'd1;
      if (init_addr == 8'd255) begin
        init_busy <= 1'b0;
      end
    end
  end

  // Drive the write-back port and the macro write
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      macro_write <= 1'b0;
      wb_seg <= 8'd0;
    end else begin
      wb_valid <= formation;
      macro_write <= formation | init_busy;
      if (init_busy) begin
        wb_seg <= init_addr;
      end else if (formation) begin
        wb_seg <= active_seg;
      end
    end
  end

  always @(posedge clk) begin
    if (init_busy) begin
      wb_cov <= init_word;
    end else if (formation) begin
      wb_cov <= packed_word;
    end
  end

endmodule
