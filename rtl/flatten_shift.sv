// Byte shifter that keeps the 16 samples starting at the surface.
module flatten_shift (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [511:0] profile,        // sample k in byte k
  input  logic         surface_valid,
  input  logic [5:0]   surface,        // at most 48
  output logic         words_valid,
  output logic [127:0] words           // kept sample j in byte j, word d in bits 32d+31 to 32d
);

  function automatic logic [7:0] sample_at(input logic [511:0] samples, input int index);
    if (index < 64) begin
      return samples[8*index +: 8];
    end
    return 8'd0;
  endfunction

  // SELECT COPIES
  // Each select is registered once for every 32-bit group it steers, so that no copy
  // drives more than one group of muxes. They run freely, because the surface holds
  // between profiles.

  logic [1:0] select_sixteen [8];  // surface[5:4], bytes 0 to 30 of the first level
  logic [1:0] select_four [5];     // surface[3:2], bytes 0 to 18
  logic [1:0] select_one [4];      // surface[1:0], bytes 0 to 15
  logic       select_valid;
  logic       coarse_valid;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++) begin
      select_sixteen[group] <= surface[5:4];
    end
    for (int group = 0; group < 5; group++) begin
      select_four[group] <= surface[3:2];
    end
    for (int group = 0; group < 4; group++) begin
      select_one[group] <= surface[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      coarse_valid <= 1'b0;
      words_valid <= 1'b0;
    end else begin
      select_valid <= surface_valid;
      coarse_valid <= select_valid;
      words_valid <= coarse_valid;
    end
  end

  // COARSE STAGE, SHIFT BY 16 AND BY 4
  // A surface of 48 leaves surface[3:0] at zero, so bytes past sample 63 are never kept.

  logic [7:0] by_sixteen [31];
  logic [7:0] coarse_next [19];
  logic [7:0] coarse [19];
  logic       coarse_clk;

  always_comb begin
    for (int k = 0; k < 31; k++) begin
      case (select_sixteen[k/4])
        2'd0:    by_sixteen[k] = sample_at(profile, k);
        2'd1:    by_sixteen[k] = sample_at(profile, k + 16);
        2'd2:    by_sixteen[k] = sample_at(profile, k + 32);
        default: by_sixteen[k] = sample_at(profile, k + 48);
      endcase
    end
    for (int k = 0; k < 19; k++) begin
      case (select_four[k/4])
        2'd0:    coarse_next[k] = by_sixteen[k];
        2'd1:    coarse_next[k] = by_sixteen[k + 4];
        2'd2:    coarse_next[k] = by_sixteen[k + 8];
        default: coarse_next[k] = by_sixteen[k + 12];
      endcase
    end
  end

  clock_gate u_coarse_gate (
    .clk    (clk),
    .enable (select_valid),
    .scan_en(scan_en),
    .gclk   (coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse <= coarse_next;
  end

  // FINE STAGE, SHIFT BY 0 TO 3

  logic [127:0] words_next;
  logic         words_clk;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      case (select_one[j/4])
        2'd0:    words_next[8*j +: 8] = coarse[j];
        2'd1:    words_next[8*j +: 8] = coarse[j + 1];
        2'd2:    words_next[8*j +: 8] = coarse[j + 2];
        default: words_next[8*j +: 8] = coarse[j + 3];
      endcase
    end
  end

  clock_gate u_words_gate (
    .clk    (clk),
    .enable (coarse_valid),
    .scan_en(scan_en),
    .gclk   (words_clk)
  );

  always_ff @(posedge words_clk) begin
    words <= words_next;
  end

endmodule
