// BOTTROP-VRE volume resectioning engine.
module bottrop_vre #(
  parameter int SEARCH_DEPTH = bottrop_pkg::SEARCH_DEPTH
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [3:0]  lane_clk,
  input  logic [3:0]  lane_rst_n,
  input  logic [31:0] lane_data,
  input  logic [3:0]  lane_ctrl,
  input  logic [31:0] req_data,
  input  logic        req_valid,
  output logic        req_ready,
  output logic [31:0] slice_data,
  output logic        slice_valid,
  output logic        slice_last,
  input  logic        slice_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after placement.
  assign scan_out = 8'd0;

  // CORE RESET

  logic core_rst_sync_n;

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_sync_n)
  );

  // LANE RECEIVERS

  logic [3:0]  lane_root;
  logic [3:0]  pop;
  logic [3:0]  head_valid;
  logic [35:0] head_word;
  logic [3:0]  lane_overflow;
  logic [3:0]  lane_reset;

  clock_mux u_lane_clock_mux0 (
    .clk_func (lane_clk[0]),
    .clk_test (core_clk),
    .test_mode(test_mode),
    .clk_out  (lane_root[0])
  );

  clock_mux u_lane_clock_mux1 (
    .clk_func (lane_clk[1]),
    .clk_test (core_clk),
    .test_mode(test_mode),
    .clk_out  (lane_root[1])
  );

  clock_mux u_lane_clock_mux2 (
    .clk_func (lane_clk[2]),
    .clk_test (core_clk),
    .test_mode(test_mode),
    .clk_out  (lane_root[2])
  );

  clock_mux u_lane_clock_mux3 (
    .clk_func (lane_clk[3]),
    .clk_test (core_clk),
    .test_mode(test_mode),
    .clk_out  (lane_root[3])
  );

  lane_rx u_lane_rx0 (
    .lane_clk       (lane_root[0]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_rst_sync_n(core_rst_sync_n),
    .test_mode      (test_mode),
    .lane_rst_n     (lane_rst_n[0]),
    .lane_ctrl      (lane_ctrl[0]),
    .lane_data      (lane_data[7:0]),
    .pop            (pop[0]),
    .head_valid     (head_valid[0]),
    .head_word      (head_word[8:0]),
    .overflow_pulse (lane_overflow[0]),
    .reset_seen     (lane_reset[0])
  );

  lane_rx u_lane_rx1 (
    .lane_clk       (lane_root[1]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_rst_sync_n(core_rst_sync_n),
    .test_mode      (test_mode),
    .lane_rst_n     (lane_rst_n[1]),
    .lane_ctrl      (lane_ctrl[1]),
    .lane_data      (lane_data[15:8]),
    .pop            (pop[1]),
    .head_valid     (head_valid[1]),
    .head_word      (head_word[17:9]),
    .overflow_pulse (lane_overflow[1]),
    .reset_seen     (lane_reset[1])
  );

  lane_rx u_lane_rx2 (
    .lane_clk       (lane_root[2]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_rst_sync_n(core_rst_sync_n),
    .test_mode      (test_mode),
    .lane_rst_n     (lane_rst_n[2]),
    .lane_ctrl      (lane_ctrl[2]),
    .lane_data      (lane_data[23:16]),
    .pop            (pop[2]),
    .head_valid     (head_valid[2]),
    .head_word      (head_word[26:18]),
    .overflow_pulse (lane_overflow[2]),
    .reset_seen     (lane_reset[2])
  );

  lane_rx u_lane_rx3 (
    .lane_clk       (lane_root[3]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_rst_sync_n(core_rst_sync_n),
    .test_mode      (test_mode),
    .lane_rst_n     (lane_rst_n[3]),
    .lane_ctrl      (lane_ctrl[3]),
    .lane_data      (lane_data[31:24]),
    .pop            (pop[3]),
    .head_valid     (head_valid[3]),
    .head_word      (head_word[35:27]),
    .overflow_pulse (lane_overflow[3]),
    .reset_seen     (lane_reset[3])
  );

  // LANE MERGE

  logic        merge_valid;
  logic [31:0] merge_data;
  logic        merge_start;
  logic [5:0]  merge_seq;
  logic        merge_frame;
  logic        merge_abort;
  logic        merge_skip;

  lane_align u_lane_align (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .head_valid (head_valid),
    .head_word  (head_word),
    .lane_reset (lane_reset),
    .pop        (pop),
    .merge_valid(merge_valid),
    .merge_data (merge_data),
    .merge_start(merge_start),
    .merge_seq  (merge_seq),
    .merge_frame(merge_frame),
    .merge_abort(merge_abort),
    .merge_skip (merge_skip)
  );

  // SURFACE AND FLATTENING

  logic [9:0]   threshold;
  logic [5:0]   default_depth;
  logic         profile_last;
  logic         take;
  logic [511:0] profile;
  logic         surface_valid;
  logic [5:0]   surface;
  logic         words_valid;
  logic [127:0] words;

  surface_detect #(
    .SEARCH_DEPTH(SEARCH_DEPTH)
  ) u_surface_detect (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .merge_valid  (merge_valid),
    .merge_data   (merge_data),
    .merge_start  (merge_start),
    .merge_abort  (merge_abort),
    .threshold    (threshold),
    .default_depth(default_depth),
    .profile_last (profile_last),
    .take         (take),
    .profile      (profile),
    .surface_valid(surface_valid),
    .surface      (surface)
  );

  flatten_shift u_flatten_shift (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .profile      (profile),
    .surface_valid(surface_valid),
    .surface      (surface),
    .words_valid  (words_valid),
    .words        (words)
  );

  // VOLUME WRITE

  logic        arm;
  logic        write_enable;
  logic [7:0]  write_bank;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        map_write;
  logic [9:0]  map_address;
  logic [5:0]  map_data;
  logic        volume_busy;
  logic        status_done;
  logic        status_error;
  logic [3:0]  status_overflow;
  logic [3:0]  status_lane_reset;
  logic        status_sequence;
  logic        status_frame;
  logic        status_timeout;
  logic [10:0] status_profiles;

  volume_write u_volume_write (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .arm              (arm),
    .merge_valid      (merge_valid),
    .merge_start      (merge_start),
    .merge_seq        (merge_seq),
    .merge_frame      (merge_frame),
    .merge_abort      (merge_abort),
    .merge_skip       (merge_skip),
    .profile_last     (profile_last),
    .take             (take),
    .lane_overflow    (lane_overflow),
    .lane_reset       (lane_reset),
    .words_valid      (words_valid),
    .words            (words),
    .surface          (surface),
    .write_enable     (write_enable),
    .write_bank       (write_bank),
    .write_address    (write_address),
    .write_data       (write_data),
    .map_write        (map_write),
    .map_address      (map_address),
    .map_data         (map_data),
    .busy             (volume_busy),
    .status_done      (status_done),
    .status_error     (status_error),
    .status_overflow  (status_overflow),
    .status_lane_reset(status_lane_reset),
    .status_sequence  (status_sequence),
    .status_frame     (status_frame),
    .status_timeout   (status_timeout),
    .status_profiles  (status_profiles)
  );

  // VOLUME STORE

  logic [7:0]   bank_read;
  logic [8:0]   read_address;
  logic         map_read;
  logic [255:0] bank_data;
  logic [7:0]   map_data_even;
  logic [7:0]   map_data_odd;

  volume_store u_volume_store (
    .clk          (core_clk),
    .write_enable (write_enable),
    .write_bank   (write_bank),
    .write_address(write_address),
    .write_data   (write_data),
    .map_write    (map_write),
    .map_address  (map_address),
    .map_data     (map_data),
    .bank_read    (bank_read),
    .read_address (read_address),
    .map_read     (map_read),
    .bank_data    (bank_data),
    .map_data_even(map_data_even),
    .map_data_odd (map_data_odd)
  );

  // SLICE READ

  logic        read_enface;
  logic        read_bscan;
  logic        read_surface;
  logic [4:0]  read_index;
  logic        read_room;
  logic        beat_issue;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_last;

  slice_read u_slice_read (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .read_enface  (read_enface),
    .read_bscan   (read_bscan),
    .read_surface (read_surface),
    .read_index   (read_index),
    .read_room    (read_room),
    .beat_issue   (beat_issue),
    .bank_read    (bank_read),
    .read_address (read_address),
    .map_read     (map_read),
    .bank_data    (bank_data),
    .map_data_even(map_data_even),
    .map_data_odd (map_data_odd),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last)
  );

  // PACKET PORT

  packet_port u_packet_port (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .req_data         (req_data),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .slice_data       (slice_data),
    .slice_valid      (slice_valid),
    .slice_last       (slice_last),
    .slice_ready      (slice_ready),
    .arm              (arm),
    .threshold        (threshold),
    .default_depth    (default_depth),
    .read_enface      (read_enface),
    .read_bscan       (read_bscan),
    .read_surface     (read_surface),
    .read_index       (read_index),
    .read_room        (read_room),
    .beat_issue       (beat_issue),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .volume_busy      (volume_busy),
    .status_done      (status_done),
    .status_error     (status_error),
    .status_overflow  (status_overflow),
    .status_lane_reset(status_lane_reset),
    .status_sequence  (status_sequence),
    .status_frame     (status_frame),
    .status_timeout   (status_timeout),
    .status_profiles  (status_profiles)
  );

endmodule
