// Request decode, configuration and status, and the slice output FIFO.
module packet_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] req_data,
  input  logic        req_valid,
  output logic        req_ready,
  output logic [31:0] slice_data,
  output logic        slice_valid,
  output logic        slice_last,
  input  logic        slice_ready,
  output logic        arm,
  output logic [9:0]  threshold,
  output logic [5:0]  default_depth,
  output logic        read_enface,
  output logic        read_bscan,
  output logic        read_surface,
  output logic [4:0]  read_index,
  output logic        read_room,
  input  logic        beat_issue,
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic        beat_last,
  input  logic        volume_busy,
  input  logic        status_done,
  input  logic        status_error,
  input  logic [3:0]  status_overflow,
  input  logic [3:0]  status_lane_reset,
  input  logic        status_sequence,
  input  logic        status_frame,
  input  logic        status_timeout,
  input  logic [10:0] status_profiles
);

  import bottrop_pkg::*;

  localparam int CAPACITY = OUTPUT_FIFO_DEPTH + 1;  // the storage and the output register

  function automatic logic known_opcode(input logic [3:0] opcode);
    return opcode >= OP_ARM && opcode <= OP_STATUS;
  endfunction

  // REQUEST REGISTER
  // The fields are sampled every cycle and used only in the cycle after an accept.
  // Reserved bits are not kept.

  logic [3:0] opcode;
  logic [5:0] request_depth;   // default depth of ARM
  logic [9:0] request_value;   // threshold of ARM, z or y of a slice
  logic       request_valid;

  always_ff @(posedge clk) begin
    opcode <= req_data[31:28];
    request_depth <= req_data[25:20];
    request_value <= req_data[9:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid && req_ready;
    end
  end

  // DECODE

  logic status_push;
  logic bad_request;

  assign arm = request_valid && opcode == OP_ARM;
  assign read_enface = request_valid && opcode == OP_ENFACE;
  assign read_bscan = request_valid && opcode == OP_BSCAN;
  assign read_surface = request_valid && opcode == OP_SURFACE;
  assign status_push = request_valid && opcode == OP_STATUS;
  assign bad_request = request_valid && !known_opcode(opcode);
  assign read_index = request_value[4:0];

  // CONFIGURATION

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
      default_depth <= '0;
    end else if (arm) begin
      threshold <= request_value;
      if (request_depth > 6'(MAX_SURFACE)) begin
        default_depth <= 6'(MAX_SURFACE);
      end else begin
        default_depth <= request_depth;
      end
    end
  end

  // STATUS WORD

  logic        bad_opcode;
  logic [31:0] status_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_opcode <= 1'b0;
    end else if (bad_request) begin
      bad_opcode <= 1'b1;
    end else if (status_push) begin
      bad_opcode <= 1'b0;
    end
  end

  // Bit 2 reads as 0, because the port does not accept a request while a volume is armed.
  assign status_word = {5'd0, status_profiles, 1'b0, status_timeout, status_frame,
                        status_sequence, status_lane_reset, status_overflow, bad_opcode,
                        1'b0, status_error, status_done};

  // REQUEST READY
  // One request is in progress at a time. An unknown opcode is dropped in the cycle after
  // its accept and leaves the port ready.

  logic response_busy;
  logic transfer;
  logic last_transfer;
  logic accept_known;

  assign transfer = slice_valid && slice_ready;
  assign last_transfer = transfer && slice_last;
  assign accept_known = req_valid && req_ready && known_opcode(req_data[31:28]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_busy <= 1'b0;
    end else if (read_enface || read_bscan || read_surface || status_push) begin
      response_busy <= 1'b1;
    end else if (last_transfer) begin
      response_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= !(accept_known
                     || (request_valid && known_opcode(opcode))
                     || volume_busy
                     || (response_busy && !last_transfer));
    end
  end

  // READ CREDITS
  // A beat is issued only with a credit, and its credit returns when it leaves the port,
  // so the FIFO never overflows and slice_ready can stall any beat.

  logic [3:0] credits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'(CAPACITY);
    end else begin
      credits <= credits - 4'(beat_issue || status_push) + 4'(transfer);
    end
  end

  assign read_room = credits != 4'd0;

  // OUTPUT FIFO
  // The output register is the head. A beat goes straight into it when the storage is
  // empty, and otherwise into the storage. Every push writes the entry at the write
  // pointer, which the credits keep free, and only the pointer depends on slice_ready.
  // This keeps the input port off the clock gate enables.

  logic        push;
  logic [32:0] push_beat;
  logic        head_free;
  logic        unload;
  logic        store;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [32:0] stored [OUTPUT_FIFO_DEPTH];

  assign push = beat_valid || status_push;
  assign push_beat = status_push ? {1'b1, status_word} : {beat_last, beat_data};
  assign head_free = !slice_valid || slice_ready;
  assign unload = head_free && count != 4'd0;
  assign store = push && !(head_free && count == 4'd0);

  for (genvar entry = 0; entry < OUTPUT_FIFO_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [32:0] held_beat;

    clock_gate u_gate (
      .clk    (clk),
      .enable (push && write_pointer == 3'(entry)),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held_beat <= push_beat;
    end

    assign stored[entry] = held_beat;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (unload) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(store) - 4'(unload);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(push && count == 4'(OUTPUT_FIFO_DEPTH)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_data <= '0;
      slice_last <= 1'b0;
    end else if (head_free) begin
      if (count != 4'd0) begin
        slice_valid <= 1'b1;
        {slice_last, slice_data} <= stored[read_pointer];
      end else if (push) begin
        slice_valid <= 1'b1;
        {slice_last, slice_data} <= push_beat;
      end else begin
        slice_valid <= 1'b0;
      end
    end
  end

endmodule
