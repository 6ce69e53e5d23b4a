// Profile staging buffers and the first-edge surface search.
module surface_detect #(
  parameter int SEARCH_DEPTH = bottrop_pkg::SEARCH_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         merge_valid,
  input  logic [31:0]  merge_data,
  input  logic         merge_start,
  input  logic         merge_abort,
  input  logic [9:0]   threshold,
  input  logic [5:0]   default_depth,
  output logic         profile_last,   // merge_data holds the last beat of a whole profile
  input  logic         take,           // that profile goes into the volume
  output logic [511:0] profile,        // sample k in byte k
  output logic         surface_valid,
  output logic [5:0]   surface
);

  localparam int GROUPS = (SEARCH_DEPTH + 7) / 8;

  // BEAT COUNT

  logic       in_profile;
  logic [3:0] beat_count;
  logic [3:0] beat_index;
  logic       beat_write;

  assign beat_index = merge_start ? 4'd0 : beat_count;
  assign beat_write = merge_valid && (merge_start || in_profile);
  assign profile_last = beat_write && beat_index == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_profile <= 1'b0;
      beat_count <= '0;
    end else if (beat_write) begin
      in_profile <= beat_index != 4'd15;
      beat_count <= beat_index + 4'd1;
    end else if (merge_abort) begin
      in_profile <= 1'b0;
    end
  end

  // FILL BUFFER
  // Beats 0 to 14 wait here, and beat 15 goes straight into the hold buffer.

  logic [479:0] fill;

  for (genvar word = 0; word < 15; word++) begin : g_fill
    logic        word_clk;
    logic [31:0] stored;

    clock_gate u_gate (
      .clk    (clk),
      .enable (beat_write && beat_index == 4'(word)),
      .scan_en(scan_en),
      .gclk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= merge_data;
    end

    assign fill[32*word +: 32] = stored;
  end

  // HOLD BUFFER
  // Stays put until the next profile is taken, at least 16 cycles later, which covers the
  // search and the flattening shifter.

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk    (clk),
    .enable (take),
    .scan_en(scan_en),
    .gclk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    profile <= {merge_data, fill};
  end

  // STAGE VALIDS

  logic held;
  logic smooth_valid;
  logic hit_valid;
  logic group_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      smooth_valid <= 1'b0;
      hit_valid <= 1'b0;
      group_valid <= 1'b0;
      surface_valid <= 1'b0;
    end else begin
      held <= take;
      smooth_valid <= held;
      hit_valid <= smooth_valid;
      group_valid <= hit_valid;
      surface_valid <= group_valid;
    end
  end

  // SMOOTHING
  // s[i] = x[i-1] + 2 x[i] + x[i+1] for i = 0 to SEARCH_DEPTH, with x[-1] read as x[0].

  logic [7:0] sample [SEARCH_DEPTH + 2];
  logic [9:0] smooth [SEARCH_DEPTH + 1];
  logic       smooth_clk;

  always_comb begin
    for (int i = 0; i < SEARCH_DEPTH + 2; i++) begin
      sample[i] = profile[8*i +: 8];
    end
  end

  clock_gate u_smooth_gate (
    .clk    (clk),
    .enable (held),
    .scan_en(scan_en),
    .gclk   (smooth_clk)
  );

  always_ff @(posedge smooth_clk) begin
    smooth[0] <= {2'b00, sample[0]} + {1'b0, sample[0], 1'b0} + {2'b00, sample[1]};
    for (int i = 1; i <= SEARCH_DEPTH; i++) begin
      smooth[i] <= {2'b00, sample[i-1]} + {1'b0, sample[i], 1'b0} + {2'b00, sample[i+1]};
    end
  end

  // GRADIENT AGAINST THRESHOLD
  // g[i] > t is tested as s[i+1] - s[i-1] - (t+1) >= 0, and -(t+1) is the complement of
  // the unsigned threshold, so no incrementer is needed. s[-1] is 4 x[0], taken from the
  // hold buffer, which is still stable in this stage.

  logic [11:0]             limit;
  logic [11:0]             margin [SEARCH_DEPTH];
  logic [SEARCH_DEPTH-1:0] hit_next;
  logic [SEARCH_DEPTH-1:0] hits;
  logic                    hit_clk;

  assign limit = ~{2'b00, threshold};

  always_comb begin
    margin[0] = {2'b00, smooth[1]} - {2'b00, sample[0], 2'b00} + limit;
    for (int i = 1; i < SEARCH_DEPTH; i++) begin
      margin[i] = {2'b00, smooth[i+1]} - {2'b00, smooth[i-1]} + limit;
    end
    for (int i = 0; i < SEARCH_DEPTH; i++) begin
      hit_next[i] = !margin[i][11];
    end
  end

  clock_gate u_hit_gate (
    .clk    (clk),
    .enable (smooth_valid),
    .scan_en(scan_en),
    .gclk   (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    hits <= hit_next;
  end

  // FIRST HIT IN EACH GROUP OF EIGHT
  // These two stages run freely, because their inputs hold between profiles.

  logic [8*GROUPS-1:0] padded_hits;
  logic [GROUPS-1:0]   group_hit_next;
  logic [2:0]          group_first_next [GROUPS];
  logic [GROUPS-1:0]   group_hit;
  logic [2:0]          group_first [GROUPS];

  assign padded_hits = (8*GROUPS)'(hits);

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_hit_next[group] = |padded_hits[8*group +: 8];
      group_first_next[group] = 3'd0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (padded_hits[8*group + bit_index]) begin
          group_first_next[group] = 3'(bit_index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    group_hit <= group_hit_next;
    group_first <= group_first_next;
  end

  // FIRST GROUP OR DEFAULT

  logic [5:0] surface_next;

  always_comb begin
    surface_next = default_depth;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_hit[group]) begin
        surface_next = {3'(group), group_first[group]};
      end
    end
  end

  always_ff @(posedge clk) begin
    surface <= surface_next;
  end

endmodule
