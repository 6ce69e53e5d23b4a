// Marker pairing and lock-step merge of the four lane buffers.
module lane_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  head_valid,
  input  logic [35:0] head_word,
  input  logic [3:0]  lane_reset,
  output logic [3:0]  pop,
  output logic        merge_valid,
  output logic [31:0] merge_data,
  output logic        merge_start,
  output logic [5:0]  merge_seq,
  output logic        merge_frame,
  output logic        merge_abort,
  output logic        merge_skip            // a profile passed unmerged, or the group broke up
);

  localparam int WAIT_LIMIT = 12;   // core cycles the group waits for a lane
  localparam int SHORT_WAIT = 1;    // core cycles it waits while its members hold backlog
  localparam int STALL_LIMIT = 4;   // core cycles without a sample before a member leaves
  localparam int SKIP_LIMIT = 4;    // skipped profiles before the group is rebuilt

  // HEAD DECODE

  logic [3:0] marker;
  logic [3:0] sample;
  logic [5:0] head_seq [4];
  logic       all_markers;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      marker[lane] = head_valid[lane] && head_word[9*lane+8];
      sample[lane] = head_valid[lane] && !head_word[9*lane+8];
      head_seq[lane] = head_word[9*lane +: 6];
    end
  end

  assign all_markers = &marker;

  // SEQUENCE COMPARE
  // Lane i is behind lane j when (j - i) mod 64 is 1 to 31. The result is registered and
  // used one cycle later, which is safe because a head only changes when it is popped.

  logic [3:0] behind;
  logic       equal;
  logic [5:0] distance;
  logic       compare_ready;
  logic [3:0] compare_behind;
  logic       compare_equal;
  logic       no_pop;

  always_comb begin
    behind = '0;
    distance = '0;
    for (int i = 0; i < 3; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        distance = head_seq[j] - head_seq[i];
        if (!distance[5] && distance[4:0] != '0) begin
          behind[i] = 1'b1;
        end
        if (distance[5] && distance[4:0] != '0) begin
          behind[j] = 1'b1;
        end
      end
    end
  end

  assign equal = head_seq[0] == head_seq[1] && head_seq[0] == head_seq[2] && head_seq[0] == head_seq[3];
  assign no_pop = pop == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_ready <= 1'b0;
      compare_behind <= '0;
      compare_equal <= 1'b0;
    end else begin
      compare_ready <= all_markers && no_pop;
      compare_behind <= behind;
      compare_equal <= equal;
    end
  end

  // GROUP STATE
  // The group is the set of lanes that pop in step. It passes every profile at the pace
  // of its slowest member, merged when all four lanes are in and their markers agree and
  // skipped otherwise. Member positions hold through a lost marker flag or a missing lane,
  // and a lane outside the group rejoins at a marker slot.

  logic [3:0] member;
  logic       grouped;
  logic       in_profile;       // inside a profile, else at the marker slot
  logic       merging;
  logic [3:0] beat_count;
  logic [5:0] next_seq;         // marker expected at the next slot
  logic [5:0] later_seq;        // the one after it
  logic [5:0] current_seq;      // marker of the profile in progress
  logic [2:0] skip_count;
  logic [3:0] awaiting;         // lanes that trail the group
  logic [3:0] drained;          // lanes that ran empty since the last slot
  logic [4:0] wait_count;
  logic       flushing;         // every lane discards until each has run empty
  logic [3:0] flushed;

  assign grouped = member != '0;

  // MEMBERS

  logic [3:0] present;
  logic       members_ready;
  logic       members_markers;
  logic       members_drained;
  logic [5:0] first_seq;

  assign present = member & ~lane_reset;
  assign members_ready = present != '0 && (present & head_valid) == present;
  assign members_markers = (present & marker) == present;
  assign members_drained = (present & ~drained) == '0;

  // First marker shown
  always_comb begin
    first_seq = head_seq[3];
    for (int lane = 2; lane >= 0; lane--) begin
      if (marker[lane]) begin
        first_seq = head_seq[lane];
      end
    end
  end

  // MARKERS AGAINST THE GROUP
  // A lane outside the group discards samples and holds the marker that the group expects
  // next. At the slot a lane may also hold the marker after the expected one (it lost its
  // marker for this slot), and the group then goes on without waiting for it. Any other
  // marker is dropped, also by a member, which then leaves the group.

  logic [3:0] expected;
  logic [3:0] ahead;
  logic [3:0] outside;
  logic [3:0] joining;
  logic [3:0] early;
  logic [3:0] trailed;          // shows the marker of the profile in progress
  logic [3:0] pending;          // trailing lane without a marker yet
  logic [3:0] absent;           // any lane without a marker yet
  logic [3:0] quiet;            // lane with an empty buffer, not freshly out of a lane reset
  logic [3:0] live;             // lane had words since its last lane reset

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      expected[lane] = marker[lane] && head_seq[lane] == next_seq;
      ahead[lane] = marker[lane] && !in_profile && head_seq[lane] == later_seq;
      outside[lane] = !member[lane] && !lane_reset[lane];
      joining[lane] = outside[lane] && expected[lane];
      early[lane] = outside[lane] && ahead[lane];
      trailed[lane] = outside[lane] && marker[lane] && in_profile && head_seq[lane] == current_seq;
      pending[lane] = outside[lane] && !marker[lane] && awaiting[lane];
      absent[lane] = outside[lane] && !marker[lane];
      quiet[lane] = outside[lane] && !head_valid[lane] && live[lane];
    end
  end

  // LEAVING THE GROUP
  // Inside a profile a member leaves on a lane reset, when it shows a marker where a sample
  // is due (it lost words), or when it brings no sample for a few cycles (its lane
  // stopped). A lane word comes every 1.1 core cycles, and the pointer synchronizer adds at
  // most one cycle. At the slot a member without a word leaves after the wait limit, which
  // covers 8 words of skew after an idle gap.

  logic [3:0] leaving;
  logic [3:0] staying;
  logic       stalled;
  logic       slot_stalled;
  logic       stall_out;
  logic       step;
  logic       beat;
  logic       abort;

  assign stalled = grouped && in_profile && (member & ~lane_reset & ~marker & head_valid) != (member & ~lane_reset & ~marker);
  assign slot_stalled = grouped && !in_profile && (present & marker) != '0 && !members_ready;
  assign stall_out = in_profile ? wait_count == 5'(STALL_LIMIT - 1) : slot_stalled && wait_count == 5'(WAIT_LIMIT - 1);
  assign leaving = member & (lane_reset | (in_profile ? marker : 4'h0) | (stall_out ? ~head_valid : 4'h0));
  assign staying = member & ~leaving;
  assign step = grouped && in_profile && staying != '0 && (staying & sample) == staying;
  assign beat = step && merging && leaving == '0;
  assign abort = merging && leaving != '0;

  // MARKER SLOT
  // A wait at the slot for a lane that does not come leaves every member with extra
  // backlog, which drains only at the rate margin of the core clock. The group therefore
  // waits up to the wait limit only for a lane that showed the marker of the profile the
  // group was in (it trails the group and will bring the next marker soon), and for a lane
  // with an empty buffer while every member has run empty since the last slot and so holds
  // no backlog (lanes idle between frames). A lane that discards samples at the slot has
  // as likely passed its marker already. Otherwise the group moves on after two cycles, as
  // long as the compare of a full slot takes.

  logic slot_waiting;
  logic slot_timeout;
  logic passable;
  logic compared;
  logic start_merge;
  logic start_skip;
  logic drop_behind;
  logic unordered;
  logic disband;
  logic form_group;
  logic [3:0] form_lane;
  logic [3:0] skip_member;
  logic       skip_due;
  logic       skip_go;

  assign slot_waiting = grouped && !in_profile && members_ready && members_markers && !all_markers &&
                        (pending != '0 ||
                         (quiet != '0 && members_drained) ||
                         (absent != '0 && wait_count < 5'(SHORT_WAIT)));
  assign slot_timeout = slot_waiting && wait_count == 5'(WAIT_LIMIT - 1);

  assign compared = compare_ready && all_markers && !in_profile;
  assign start_merge = compared && compare_equal && !flushing;

  // The group skips the profile when a member brings the expected marker and either not
  // all four markers are there or they disagree. The decision is registered and carried
  // out in the next cycle, while the members still stand at the slot, to keep it off the
  // pop path.
  assign passable = grouped && !in_profile && members_ready && (present & expected) != '0;
  assign start_skip = passable && !start_merge && !skip_go &&
                      ((!all_markers && (!members_markers || !slot_waiting || slot_timeout)) || (compared && !compare_equal));
  assign skip_go = skip_due && grouped && !in_profile && members_ready && !start_merge;
  assign skip_member = (present & ~marker) | (expected & ~lane_reset);

  // The group breaks up when no member brings the expected marker, or after too many
  // skipped profiles while every lane was out of reset. The lanes then stand at unknown
  // places with unknown backlog (most often after overflow), so every lane discards all
  // words until each has run empty, which takes at most some 170 cycles at the rate margin
  // of the core clock, and a new group starts from there.
  assign disband = grouped && !in_profile && members_ready && !start_merge && !skip_go &&
                   (((present & expected) == '0 && (!all_markers || compared)) ||
                    (start_skip && skip_count == 3'(SKIP_LIMIT)));

  // Without a group, lanes behind another drop their marker, and the first lane to show a
  // marker starts a group.
  assign drop_behind = !grouped && !flushing && compared && !compare_equal;
  assign unordered = drop_behind && compare_behind == '0;
  assign form_group = !grouped && !flushing && !all_markers && marker != '0;
  assign form_lane = marker & ~(marker - 4'd1);

  // POP CONTROL

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (member[lane]) begin
        pop[lane] = (step && staying[lane]) || start_merge || (skip_go && (skip_member[lane] || !ahead[lane]));
      end else begin
        pop[lane] = sample[lane] || start_merge || unordered || (drop_behind && compare_behind[lane]) ||
                    (flushing && marker[lane]) ||
                    (skip_go && joining[lane]) ||
                    (grouped && marker[lane] && !joining[lane] && !early[lane]);
      end
    end
  end

  // GROUP UPDATE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member <= '0;
      in_profile <= 1'b0;
      merging <= 1'b0;
      beat_count <= '0;
      next_seq <= '0;
      later_seq <= 6'd1;
      current_seq <= 6'd63;
      skip_count <= '0;
    end else if (start_merge) begin
      member <= 4'hF;
      in_profile <= 1'b1;
      merging <= 1'b1;
      beat_count <= '0;
      current_seq <= head_seq[0];
      next_seq <= head_seq[0] + 6'd1;
      later_seq <= head_seq[0] + 6'd2;
      skip_count <= '0;
    end else if (unordered || disband) begin
      member <= '0;
      in_profile <= 1'b0;
      merging <= 1'b0;
    end else if (skip_go) begin
      member <= skip_member;
      in_profile <= 1'b1;
      merging <= 1'b0;
      beat_count <= '0;
      current_seq <= next_seq;
      next_seq <= later_seq;
      later_seq <= later_seq + 6'd1;
      if (lane_reset == '0) begin
        skip_count <= skip_count + 3'd1;
      end
    end else if (form_group) begin
      member <= form_lane;
      in_profile <= 1'b0;
      merging <= 1'b0;
      current_seq <= first_seq - 6'd1;
      next_seq <= first_seq;
      later_seq <= first_seq + 6'd1;
      skip_count <= '0;
    end else begin
      member <= staying;
      if (staying == '0) begin
        in_profile <= 1'b0;
      end
      if (abort) begin
        merging <= 1'b0;
      end
      if (step) begin
        beat_count <= beat_count + 4'd1;
        if (beat_count == 4'd15) begin
          in_profile <= 1'b0;
          merging <= 1'b0;
        end
      end
    end
  end

  // WAIT STATE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
      skip_due <= 1'b0;
      awaiting <= '0;
      drained <= '0;
      flushing <= 1'b0;
      flushed <= '0;
      live <= 4'hF;
    end else begin
      if ((slot_waiting && !slot_timeout) || ((stalled || slot_stalled) && !stall_out)) begin
        wait_count <= wait_count + 5'd1;
      end else begin
        wait_count <= '0;
      end

      skip_due <= start_skip && !disband;

      if (start_merge || skip_go) begin
        drained <= '0;
      end else begin
        drained <= drained | ~head_valid;
      end

      live <= (live | head_valid) & ~lane_reset;

      if (disband) begin
        flushing <= 1'b1;
        flushed <= '0;
      end else if (flushing) begin
        flushed <= flushed | ~head_valid;
        if ((flushed | ~head_valid) == 4'hF) begin
          flushing <= 1'b0;
        end
      end

      for (int lane = 0; lane < 4; lane++) begin
        if (member[lane] || lane_reset[lane] || form_group) begin
          awaiting[lane] <= 1'b0;
        end else if (trailed[lane]) begin
          awaiting[lane] <= 1'b1;
        end else if (slot_timeout && pending[lane]) begin
          awaiting[lane] <= 1'b0;
        end
      end
    end
  end

  // MERGE OUTPUT
  // An abort is reported only once a beat of the profile has left.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_start <= 1'b0;
      merge_abort <= 1'b0;
      merge_skip <= 1'b0;
      merge_seq <= '0;
      merge_frame <= 1'b0;
    end else begin
      merge_valid <= beat;
      merge_start <= beat && beat_count == '0;
      merge_abort <= abort && beat_count != '0;
      merge_skip <= skip_go || disband;
      if (start_merge) begin
        merge_seq <= head_seq[0];
        merge_frame <= head_word[6];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      for (int lane = 0; lane < 4; lane++) begin
        merge_data[8*lane +: 8] <= head_word[9*lane +: 8];
      end
    end
  end

endmodule
