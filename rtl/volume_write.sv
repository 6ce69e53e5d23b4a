// Volume acquisition control and the bank-mapped write sequence.
module volume_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arm,
  input  logic         merge_valid,
  input  logic         merge_start,
  input  logic [5:0]   merge_seq,
  input  logic         merge_frame,
  input  logic         merge_abort,
  input  logic         merge_skip,
  input  logic         profile_last,
  output logic         take,
  input  logic [3:0]   lane_overflow,
  input  logic [3:0]   lane_reset,
  input  logic         words_valid,
  input  logic [127:0] words,
  input  logic [5:0]   surface,
  output logic         write_enable,
  output logic [7:0]   write_bank,
  output logic [8:0]   write_address,
  output logic [31:0]  write_data,
  output logic         map_write,
  output logic [9:0]   map_address,
  output logic [5:0]   map_data,
  output logic         busy,
  output logic         status_done,
  output logic         status_error,
  output logic [3:0]   status_overflow,
  output logic [3:0]   status_lane_reset,
  output logic         status_sequence,
  output logic         status_frame,
  output logic         status_timeout,
  output logic [10:0]  status_profiles
);

  import bottrop_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    ACQUIRE,
    FLUSH
  } state_t;

  state_t state;
  logic   listening;
  logic   pending;      // a taken profile still has writes to make

  assign listening = state == ARMED || state == ACQUIRE;
  assign busy = state != IDLE;

  // PROFILE MARKER

  logic [5:0] profile_seq;
  logic       profile_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_seq <= '0;
      profile_frame <= 1'b0;
    end else if (merge_valid && merge_start) begin
      profile_seq <= merge_seq;
      profile_frame <= merge_frame;
    end
  end

  // ERROR CHECKS

  logic        have_previous;
  logic [5:0]  previous_seq;
  logic [11:0] quiet_cycles;  // since arming or the last whole profile
  logic [3:0]  overflow_now;
  logic [3:0]  reset_now;
  logic        break_now;
  logic        frame_now;
  logic        timeout_now;
  logic        error_now;
  logic        final_take;

  assign overflow_now = listening ? lane_overflow : 4'd0;
  assign reset_now = listening ? lane_reset : 4'd0;
  assign break_now = listening && (merge_abort || (merge_skip && state == ACQUIRE) ||
                                   (profile_last && have_previous && profile_seq != previous_seq + 6'd1));
  assign frame_now = listening && profile_last && state == ACQUIRE && profile_frame;
  assign timeout_now = listening && !profile_last && quiet_cycles == 12'(TIMEOUT_CYCLES - 1);
  assign error_now = overflow_now != 4'd0 || reset_now != 4'd0 || break_now || frame_now || timeout_now;

  assign take = profile_last && !error_now && (state == ACQUIRE || (state == ARMED && profile_frame));
  assign final_take = take && status_profiles == 11'(VOLUME_PROFILES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_previous <= 1'b0;
      previous_seq <= '0;
    end else if (state == IDLE) begin
      have_previous <= 1'b0;
    end else if (listening && profile_last) begin
      have_previous <= 1'b1;
      previous_seq <= profile_seq;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
    end else if (state == IDLE || profile_last) begin
      quiet_cycles <= '0;
    end else if (listening) begin
      quiet_cycles <= quiet_cycles + 12'd1;
    end
  end

  // VOLUME STATE
  // After an error or the last profile, the volume waits in FLUSH until the writes of a
  // profile already taken are done.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (arm) begin
            state <= ARMED;
          end
        end
        ARMED, ACQUIRE: begin
          if (error_now || final_take) begin
            state <= FLUSH;
          end else if (take) begin
            state <= ACQUIRE;
          end
        end
        default: begin
          if (!pending) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // STATUS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_done <= 1'b0;
      status_error <= 1'b0;
      status_overflow <= '0;
      status_lane_reset <= '0;
      status_sequence <= 1'b0;
      status_frame <= 1'b0;
      status_timeout <= 1'b0;
      status_profiles <= '0;
    end else if (state == IDLE && arm) begin
      status_done <= 1'b0;
      status_error <= 1'b0;
      status_overflow <= '0;
      status_lane_reset <= '0;
      status_sequence <= 1'b0;
      status_frame <= 1'b0;
      status_timeout <= 1'b0;
      status_profiles <= '0;
    end else begin
      status_overflow <= status_overflow | overflow_now;
      status_lane_reset <= status_lane_reset | reset_now;
      if (break_now) begin
        status_sequence <= 1'b1;
      end
      if (frame_now) begin
        status_frame <= 1'b1;
      end
      if (timeout_now) begin
        status_timeout <= 1'b1;
      end
      if (error_now) begin
        status_error <= 1'b1;
      end
      if (final_take) begin
        status_done <= 1'b1;
      end
      if (take) begin
        status_profiles <= status_profiles + 11'd1;
      end
    end
  end

  // WRITE SEQUENCE
  // Word d of column (x, y) goes to bank (x + y + d) mod 8 at {y, x[4:3], d}, one word a
  // cycle, and the surface map entry follows at {y, x}.

  logic [9:0] column;
  logic [3:0] write_phase;
  logic [3:0] issue_word;
  logic       issue_map;
  logic [1:0] word_index;
  logic [2:0] bank_index;
  logic [31:0] word_data;

  always_ff @(posedge clk) begin
    if (take) begin
      column <= status_profiles[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      write_phase <= '0;
    end else begin
      write_phase <= {write_phase[2:0], words_valid};
      if (take) begin
        pending <= 1'b1;
      end else if (issue_map) begin
        pending <= 1'b0;
      end
    end
  end

  assign issue_word = {write_phase[2:0], words_valid};
  assign issue_map = write_phase[3];
  assign word_index = {issue_word[2] || issue_word[3], issue_word[1] || issue_word[3]};
  assign bank_index = column[2:0] + column[7:5] + {1'b0, word_index};

  always_comb begin
    word_data = '0;
    for (int word = 0; word < 4; word++) begin
      word_data = word_data | (words[32*word +: 32] & {32{issue_word[word]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_bank <= '0;
      map_write <= 1'b0;
    end else begin
      write_enable <= issue_word != 4'd0;
      write_bank <= issue_word != 4'd0 ? 8'd1 << bank_index : 8'd0;
      map_write <= issue_map;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {column[9:5], column[4:3], word_index};
    write_data <= word_data;
    map_address <= column;
    map_data <= surface;
  end

  // Profiles come at least 16 cycles apart and a write sequence ends 12 cycles after
  // its take, so one column register is enough.
  assert property (@(posedge clk) disable iff (!rst_n) !(take && pending));

endmodule
