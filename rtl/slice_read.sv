// Slice read sequencer, bank crossbar, read register and rotate stage.
module slice_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_enface,
  input  logic         read_bscan,
  input  logic         read_surface,
  input  logic [4:0]   read_index,     // depth z of an en-face slice, row y of a B-scan
  input  logic         read_room,      // one more beat will find room in the output FIFO
  output logic         beat_issue,
  output logic [7:0]   bank_read,
  output logic [8:0]   read_address,
  output logic         map_read,
  input  logic [255:0] bank_data,      // bank b in bits 32b+31 to 32b
  input  logic [7:0]   map_data_even,
  input  logic [7:0]   map_data_odd,
  output logic         beat_valid,
  output logic [31:0]  beat_data,
  output logic         beat_last
);

  // SEQUENCER STATE
  // A request is decoded in the cycle after it is accepted, and its first read is issued
  // in that same cycle, so the current view mixes the request with the stored state.

  logic       active;
  logic       mode_enface;
  logic       mode_bscan;
  logic       mode_surface;
  logic [4:0] index;
  logic [8:0] step;          // beat of a voxel slice, or read of the surface map

  logic       starting;
  logic       current_active;
  logic       current_enface;
  logic       current_bscan;
  logic       current_surface;
  logic [4:0] current_index;
  logic [8:0] current_step;
  logic       second_half;   // the read of map entries 4t+2 and 4t+3
  logic       issue;
  logic       final_step;

  assign starting = read_enface || read_bscan || read_surface;
  assign current_active = starting || active;
  assign current_enface = starting ? read_enface : mode_enface;
  assign current_bscan = starting ? read_bscan : mode_bscan;
  assign current_surface = starting ? read_surface : mode_surface;
  assign current_index = starting ? read_index : index;
  assign current_step = starting ? 9'd0 : step;

  assign second_half = current_surface && current_step[0];
  assign issue = current_active && (second_half || read_room);
  assign beat_issue = issue && !second_half;

  assign final_step = (current_enface && current_step[7:0] == 8'd255)
                   || (current_bscan && current_step[6:0] == 7'd127)
                   || (current_surface && current_step == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      mode_enface <= 1'b0;
      mode_bscan <= 1'b0;
      mode_surface <= 1'b0;
      index <= '0;
      step <= '0;
    end else begin
      active <= current_active && !(issue && final_step);
      mode_enface <= current_enface;
      mode_bscan <= current_bscan;
      mode_surface <= current_surface;
      index <= current_index;
      if (issue) begin
        step <= current_step + 9'd1;
      end else begin
        step <= current_step;
      end
    end
  end

  // VOXEL ADDRESS
  // Beat t covers x = 4(t mod 8) to +3. Its four words share the address {y, x[4:3], d}
  // and lie in the four banks from (x + y + d) mod 8 on.

  logic [4:0] row;
  logic [2:0] column_group;
  logic [3:0] depth;
  logic [2:0] first_bank;
  logic [2:0] bank_offset;
  logic [7:0] voxel_banks;

  always_comb begin
    if (current_enface) begin
      row = current_step[7:3];
      depth = current_index[3:0];
    end else begin
      row = current_index;
      depth = current_step[6:3];
    end
    column_group = current_step[2:0];
    first_bank = {column_group[0], 2'b00} + row[2:0] + {1'b0, depth[3:2]};
    for (int bank = 0; bank < 8; bank++) begin
      bank_offset = 3'(bank) - first_bank;
      voxel_banks[bank] = bank_offset < 3'd4;
    end
  end

  // READ ISSUE
  // Voxel beats fill all four slots in one read. A surface beat takes two reads, entries
  // 4t and 4t+1 into slots 0 and 1, then 4t+2 and 4t+3 into slots 2 and 3, and only the
  // second completes the beat. The map address on port 0 is {step, 0} and on port 1
  // {step, 1}.

  logic [1:0] byte_select;
  logic [1:0] rotate_select;
  logic       capture_low;
  logic       capture_high;
  logic       complete;
  logic       last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read <= '0;
      map_read <= 1'b0;
      read_address <= '0;
      byte_select <= '0;
      rotate_select <= '0;
      capture_low <= 1'b0;
      capture_high <= 1'b0;
      complete <= 1'b0;
      last <= 1'b0;
    end else begin
      bank_read <= issue && !current_surface ? voxel_banks : 8'd0;
      map_read <= issue && current_surface;
      if (current_surface) begin
        read_address <= current_step;
      end else begin
        read_address <= {row, column_group[2:1], depth[3:2]};
      end
      byte_select <= depth[1:0];
      rotate_select <= current_surface ? 2'd0 : first_bank[1:0];
      capture_low <= issue && !second_half;
      capture_high <= issue && (!current_surface || second_half);
      complete <= issue && (!current_surface || second_half);
      last <= issue && final_step;
    end
  end

  // CROSSBAR ENABLES
  // Every bank's output turns unknown after each rising edge, so each byte lane is gated
  // by its own registered enable before the OR.

  logic [3:0] byte_enable [8];
  logic       map_enable;
  logic       capture_low_data;
  logic       capture_high_data;
  logic       complete_data;
  logic       last_data;
  logic [1:0] rotate_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 8; bank++) begin
        byte_enable[bank] <= '0;
      end
      map_enable <= 1'b0;
      capture_low_data <= 1'b0;
      capture_high_data <= 1'b0;
      complete_data <= 1'b0;
      last_data <= 1'b0;
      rotate_data <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        byte_enable[bank] <= bank_read[bank] ? 4'd1 << byte_select : 4'd0;
      end
      map_enable <= map_read;
      capture_low_data <= capture_low;
      capture_high_data <= capture_high;
      complete_data <= complete;
      last_data <= last;
      rotate_data <= rotate_select;
    end
  end

  // CROSSBAR
  // Bank b drives slot b mod 4, so banks b and b+4 share a slot through an AND-OR.

  logic [7:0] slot [4];

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      slot[position] = '0;
      for (int half = 0; half < 2; half++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (byte_enable[position + 4*half][lane]) begin
            slot[position] = slot[position] | bank_data[32*(position + 4*half) + 8*lane +: 8];
          end
        end
      end
    end
    if (map_enable) begin
      slot[0][5:0] = slot[0][5:0] | map_data_even[5:0];
      slot[1][5:0] = slot[1][5:0] | map_data_odd[5:0];
      slot[2][5:0] = slot[2][5:0] | map_data_even[5:0];
      slot[3][5:0] = slot[3][5:0] | map_data_odd[5:0];
    end
  end

  // READ REGISTER
  // Captures on the rising edge after the read, half a cycle after the banks drive data.

  logic [15:0] read_low;     // slots 0 and 1
  logic [15:0] read_high;    // slots 2 and 3
  logic [31:0] read_word;
  logic        low_clk;
  logic       high_clk;
  logic        complete_read;
  logic        last_read;
  logic [1:0]  rotate_read;  // one copy steers the whole 32-bit rotate stage

  clock_gate u_read_low_gate (
    .clk    (clk),
    .enable (capture_low_data),
    .scan_en(scan_en),
    .gclk   (low_clk)
  );

  clock_gate u_read_high_gate (
    .clk    (clk),
    .enable (capture_high_data),
    .scan_en(scan_en),
    .gclk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    read_low <= {slot[1], slot[0]};
  end

  always_ff @(posedge high_clk) begin
    read_high <= {slot[3], slot[2]};
  end

  assign read_word = {read_high, read_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_read <= 1'b0;
      last_read <= 1'b0;
      rotate_read <= '0;
    end else begin
      complete_read <= complete_data;
      last_read <= last_data;
      rotate_read <= rotate_data;
    end
  end

  // ROTATE STAGE
  // Byte k of the beat is column x0 + k, which sits in slot (k + x0 + y + d) mod 4.

  logic [1:0]  source_slot;
  logic [31:0] rotated;
  logic        rotate_clk;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      source_slot = 2'(k) + rotate_read;
      rotated[8*k +: 8] = read_word[8*source_slot +: 8];
    end
  end

  clock_gate u_rotate_gate (
    .clk    (clk),
    .enable (complete_read),
    .scan_en(scan_en),
    .gclk   (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    beat_data <= rotated;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= complete_read;
      beat_last <= last_read;
    end
  end

endmodule
