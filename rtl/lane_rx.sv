// Lane input register and elastic buffer from the lane clock into the core clock.
module lane_rx (
  input  logic       lane_clk,
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       core_rst_sync_n,
  input  logic       test_mode,
  input  logic       lane_rst_n,
  input  logic       lane_ctrl,
  input  logic [7:0] lane_data,
  input  logic       pop,
  output logic       head_valid,
  output logic [8:0] head_word,
  output logic       overflow_pulse,
  output logic       reset_seen
);

  localparam int INDEX_BITS = 5;                // 32 words
  localparam int POINTER_BITS = INDEX_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // LANE DOMAIN RESETS

  logic write_rst_n;   // core reset released on the lane clock
  logic lane_running;  // lane reset released, seen on the lane clock

  reset_sync u_write_reset (
    .clk      (lane_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(write_rst_n)
  );

  // The lane reset only stops writes, so the write pointer keeps its Gray sequence.
  sync_2ff u_lane_reset_sync (
    .clk  (lane_clk),
    .rst_n(write_rst_n),
    .d    (lane_rst_n),
    .q    (lane_running)
  );

  // PIN REGISTER

  logic [8:0] pin_word;
  logic       pin_valid;

  always_ff @(posedge lane_clk) begin
    pin_word <= {lane_ctrl, lane_data};
  end

  // Idle words dropped
  always_ff @(posedge lane_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= !(lane_ctrl && lane_data[7]);
    end
  end

  // WRITE SIDE

  logic [8:0]              storage [2**INDEX_BITS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_lane;
  logic       full;
  logic       write;
  logic       overflow_toggle;

  sync_2ff #(
    .WIDTH(POINTER_BITS)
  ) u_read_gray_sync (
    .clk  (lane_clk),
    .rst_n(write_rst_n),
    .d    (read_gray),
    .q    (read_gray_lane)
  );

  assign full = write_gray == {~read_gray_lane[POINTER_BITS-1:POINTER_BITS-2], read_gray_lane[POINTER_BITS-3:0]};
  assign write = pin_valid && lane_running && !full;

  always_ff @(posedge lane_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (write) begin
      storage[write_pointer[INDEX_BITS-1:0]] <= pin_word;
    end
  end

  // A full buffer drops the word and flips the toggle once per dropped word.
  always_ff @(posedge lane_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (pin_valid && lane_running && full) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  // CORE DOMAIN CROSSINGS

  logic [POINTER_BITS-1:0] write_gray_core;
  logic       overflow_core;
  logic       overflow_last;

  sync_2ff #(
    .WIDTH(POINTER_BITS)
  ) u_write_gray_sync (
    .clk  (core_clk),
    .rst_n(core_rst_sync_n),
    .d    (write_gray),
    .q    (write_gray_core)
  );

  sync_2ff u_overflow_sync (
    .clk  (core_clk),
    .rst_n(core_rst_sync_n),
    .d    (overflow_toggle),
    .q    (overflow_core)
  );

  sync_2ff u_reset_seen_sync (
    .clk  (core_clk),
    .rst_n(core_rst_sync_n),
    .d    (!lane_rst_n),
    .q    (reset_seen)
  );

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      overflow_last <= 1'b0;
    end else begin
      overflow_last <= overflow_core;
    end
  end

  assign overflow_pulse = overflow_core ^ overflow_last;

  // READ SIDE
  // The head register takes the word out of the storage as soon as it is seen, so the
  // only path from lane-clock storage into the core is the read mux, and the aligner
  // works on core-clock flops. While the lane reset is seen the head is hidden and every
  // word is taken, which reads the buffer empty.

  logic [INDEX_BITS-1:0]   read_index;
  logic [POINTER_BITS-1:0] read_next;       // read pointer plus one, ready before the load
  logic [POINTER_BITS-1:0] read_gray_next;
  logic       head_full;
  logic       empty;
  logic       take;
  logic       load;

  assign empty = read_gray == write_gray_core;
  assign take = head_full && (pop || reset_seen);
  assign load = !empty && (!head_full || take);

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      read_index <= '0;
      read_next <= POINTER_BITS'(1);
      read_gray <= '0;
      read_gray_next <= to_gray(POINTER_BITS'(1));
      head_word <= '0;
    end else if (load) begin
      read_index <= read_next[INDEX_BITS-1:0];
      read_next <= read_next + 1'b1;
      read_gray <= read_gray_next;
      read_gray_next <= to_gray(read_next + 1'b1);
      head_word <= storage[read_index];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      head_full <= 1'b0;
    end else if (load) begin
      head_full <= 1'b1;
    end else if (take) begin
      head_full <= 1'b0;
    end
  end

  assign head_valid = head_full && !reset_seen;

endmodule
