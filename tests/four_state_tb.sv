`timescale 1ns / 1ps

module four_state_tb #(
  parameter real CORE_PERIOD = 12.5   // ns, set by the make call
);

  localparam real LANE_PERIOD = 13.889;

  // DUT PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [3:0]  lane_clk = 4'd0;
  logic [3:0]  lane_rst_n = 4'd0;
  logic [31:0] lane_data = 32'hFFFF_FFFF;
  logic [3:0]  lane_ctrl = 4'hF;
  logic [31:0] req_data = '0;
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [31:0] slice_data;
  logic        slice_valid;
  logic        slice_last;
  logic        slice_ready = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  bottrop_vre dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .lane_clk   (lane_clk),
    .lane_rst_n (lane_rst_n),
    .lane_data  (lane_data),
    .lane_ctrl  (lane_ctrl),
    .req_data   (req_data),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .slice_data (slice_data),
    .slice_valid(slice_valid),
    .slice_last (slice_last),
    .slice_ready(slice_ready),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // The kit's memory models print every access. A synthesized netlist is flat, so there the macro
  // instances carry escaped names.
`ifdef FOUR_STATE_NETLIST
  defparam dut.\u_volume_store.u_bank0.u_macro .VERBOSE = 0;
  defparam dut.\u_volume_store.u_bank1.u_macro .VERBOSE = 0;
  defparam dut.\u_volume_store.u_bank2.u_macro .VERBOSE = 0;
  defparam dut.\u_volume_store.u_bank3.u_macro .VERBOSE = 0;
  defparam dut.\u_volume_store.u_bank4.u_macro .VERBOSE = 0;
  defparam dut.\u_volume_store.u_bank5.u_macro .VERBOSE = 0;
  defparam dut.\u_volume_store.u_bank6.u_macro .VERBOSE = 0;
  defparam dut.\u_volume_store.u_bank7.u_macro .VERBOSE = 0;
  defparam dut.\u_volume_store.u_surface_map.u_macro .VERBOSE = 0;
`else
  defparam dut.u_volume_store.u_bank0.u_macro.VERBOSE = 0;
  defparam dut.u_volume_store.u_bank1.u_macro.VERBOSE = 0;
  defparam dut.u_volume_store.u_bank2.u_macro.VERBOSE = 0;
  defparam dut.u_volume_store.u_bank3.u_macro.VERBOSE = 0;
  defparam dut.u_volume_store.u_bank4.u_macro.VERBOSE = 0;
  defparam dut.u_volume_store.u_bank5.u_macro.VERBOSE = 0;
  defparam dut.u_volume_store.u_bank6.u_macro.VERBOSE = 0;
  defparam dut.u_volume_store.u_bank7.u_macro.VERBOSE = 0;
  defparam dut.u_volume_store.u_surface_map.u_macro.VERBOSE = 0;
`endif

  // CLOCKS
  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(1.7 * lane + 0.9);
      forever begin
        lane_clk[lane] = 1'b1;
        #(LANE_PERIOD / 2);
        lane_clk[lane] = 1'b0;
        #(LANE_PERIOD / 2);
      end
    end
  end

  // CONTROL OUTPUT CHECK
  // Outputs are sampled just before each rising edge, once two edges have passed in reset.

  int  cycle = 0;
  int  unknown_cycles = 0;
  int  spare_cycles = 0;   // netlist spare flops only
  bit  checking = 1'b0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // In functional mode a stitched netlist's scan_out shows the last flop of each chain, and some chains
  // end on a data flop without reset, so scan_out is left out there.
`ifdef FOUR_STATE_STITCHED
  wire [7:0] scan_out_checked = '0;
`else
  wire [7:0] scan_out_checked = scan_out;
`endif

  always @(negedge core_clk) begin
    #(CORE_PERIOD / 2 - 0.5);
    if (checking && ($isunknown(req_ready) || $isunknown(slice_valid) || $isunknown(slice_last)
                     || $isunknown(scan_out_checked))) begin
      unknown_cycles++;
      if (unknown_cycles <= 10) begin
        $display("UNKNOWN at cycle %0d (%0t): req_ready %b slice_valid %b slice_last %b scan_out %b",
                 cycle, $realtime, req_ready, slice_valid, slice_last, scan_out);
      end
    end
  end

  // SRAM CLOCKS
  // Both clock pins of every macro are watched, whether they run or are tied off. Behind a memory clock
  // gate a macro clock is low while core_clk is low, whatever the enable, so it is sampled in the high
  // phase, just before the falling edge, where an unknown enable shows.
  logic [17:0] macro_clock;   // clk1 and clk0 of the map, then of banks 7 to 0

`ifdef FOUR_STATE_NETLIST
  assign macro_clock = {dut.\u_volume_store.u_surface_map.u_macro .clk1,
                        dut.\u_volume_store.u_surface_map.u_macro .clk0,
                        dut.\u_volume_store.u_bank7.u_macro .clk1,
                        dut.\u_volume_store.u_bank7.u_macro .clk0,
                        dut.\u_volume_store.u_bank6.u_macro .clk1,
                        dut.\u_volume_store.u_bank6.u_macro .clk0,
                        dut.\u_volume_store.u_bank5.u_macro .clk1,
                        dut.\u_volume_store.u_bank5.u_macro .clk0,
                        dut.\u_volume_store.u_bank4.u_macro .clk1,
                        dut.\u_volume_store.u_bank4.u_macro .clk0,
                        dut.\u_volume_store.u_bank3.u_macro .clk1,
                        dut.\u_volume_store.u_bank3.u_macro .clk0,
                        dut.\u_volume_store.u_bank2.u_macro .clk1,
                        dut.\u_volume_store.u_bank2.u_macro .clk0,
                        dut.\u_volume_store.u_bank1.u_macro .clk1,
                        dut.\u_volume_store.u_bank1.u_macro .clk0,
                        dut.\u_volume_store.u_bank0.u_macro .clk1,
                        dut.\u_volume_store.u_bank0.u_macro .clk0};
`else
  assign macro_clock = {dut.u_volume_store.u_surface_map.u_macro.clk1,
                        dut.u_volume_store.u_surface_map.u_macro.clk0,
                        dut.u_volume_store.u_bank7.u_macro.clk1,
                        dut.u_volume_store.u_bank7.u_macro.clk0,
                        dut.u_volume_store.u_bank6.u_macro.clk1,
                        dut.u_volume_store.u_bank6.u_macro.clk0,
                        dut.u_volume_store.u_bank5.u_macro.clk1,
                        dut.u_volume_store.u_bank5.u_macro.clk0,
                        dut.u_volume_store.u_bank4.u_macro.clk1,
                        dut.u_volume_store.u_bank4.u_macro.clk0,
                        dut.u_volume_store.u_bank3.u_macro.clk1,
                        dut.u_volume_store.u_bank3.u_macro.clk0,
                        dut.u_volume_store.u_bank2.u_macro.clk1,
                        dut.u_volume_store.u_bank2.u_macro.clk0,
                        dut.u_volume_store.u_bank1.u_macro.clk1,
                        dut.u_volume_store.u_bank1.u_macro.clk0,
                        dut.u_volume_store.u_bank0.u_macro.clk1,
                        dut.u_volume_store.u_bank0.u_macro.clk0};
`endif

  always @(posedge core_clk) begin
    #(CORE_PERIOD / 2 - 0.5);
    if (checking && $isunknown(macro_clock)) begin
      unknown_cycles++;
      if (unknown_cycles <= 10) begin
        $display("UNKNOWN at cycle %0d (%0t): SRAM clocks %b (clk1 and clk0 of the map, then of banks 7 to 0)",
                 cycle, $realtime, macro_clock);
      end
    end
  end

  // SPARE FLOPS
  // The script lists the netlist's spare flops in spare_flops.svh. Their D is tied low, so only the
  // reset makes Q known before the first rising edge, and the check starts just ahead of that edge.
`ifdef FOUR_STATE_SPARE_FLOPS
  `include "spare_flops.svh"

  initial begin
    #(CORE_PERIOD / 2 - 0.5);
    forever begin
      if ($isunknown(spare_q)) begin
        spare_cycles++;
        for (int flop = 0; flop < SPARE_FLOPS; flop++) begin
          if ($isunknown(spare_q[flop]) && spare_cycles <= 10) begin
            $display("UNKNOWN at cycle %0d (%0t): spare flop %s Q %b", cycle, $realtime, SPARE_NAMES[flop],
                     spare_q[flop]);
          end
        end
      end
      #(CORE_PERIOD);
    end
  end
`endif

  // LANE WORDS
  // Each lane drives its next word 3 ns after its edge, which lies inside the PHY's window.

  logic [8:0] lane_queue [4][$];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_word
    always @(posedge lane_clk[lane]) begin
      logic [8:0] word;
      word = 9'h1FF;
      if (lane_queue[lane].size() != 0) begin
        word = lane_queue[lane].pop_front();
      end
      #3;
      {lane_ctrl[lane], lane_data[8*lane +: 8]} = word;
    end
  end

  // Profile `number`: marker with the frame flag, then 16 samples with an edge at sample 20
  task automatic queue_profile(int number, bit frame);
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].push_back({1'b1, 1'b0, frame, 6'(number)});
      for (int word = 0; word < 16; word++) begin
        lane_queue[lane].push_back({1'b0, (4 * word + lane < 20) ? 8'd10 : 8'd200});
      end
    end
  endtask

  // REQUESTS

  task automatic request(logic [31:0] word);
    int start;
    @(posedge core_clk);
    #1;
    req_valid = 1'b1;
    req_data = word;
    start = cycle;
    do begin
      @(posedge core_clk);
    end while (req_ready !== 1'b1 && cycle - start < 8000);
    if (req_ready !== 1'b1) begin
      $display("FAIL: request %h not accepted", word);
      unknown_cycles++;
    end
    #1;
    req_valid = 1'b0;
    req_data = '0;
  endtask

  task automatic await_ready(int limit);
    int start;
    start = cycle;
    while (req_ready !== 1'b1 && cycle - start < limit) begin
      @(posedge core_clk);
    end
    if (req_ready !== 1'b1) begin
      $display("FAIL: req_ready still low %0d cycles after the request", limit);
      unknown_cycles++;
    end
  endtask

  task automatic read_status();
    int start;
    request(32'h5000_0000);
    start = cycle;
    while (slice_valid !== 1'b1 && cycle - start < 20) begin
      @(posedge core_clk);
      #1;
    end
    $display("four-state: cycle %0d status word %h", cycle, slice_data);
    await_ready(20);
  endtask

  // SEQUENCE

  initial begin
    repeat (2) @(posedge core_clk);
    #1;
    checking = 1'b1;

    repeat (6) @(posedge core_clk);
    #2.3;
    lane_rst_n = 4'hF;
    repeat (3) @(posedge core_clk);
    #4.1;
    core_rst_n = 1'b1;
    await_ready(20);

    // reads of memories that were never written, with stalls on the slice port
    read_status();
    request(32'h2000_0003);
    repeat (40) begin
      @(posedge core_clk);
      #1;
      slice_ready = !slice_ready;
    end
    slice_ready = 1'b1;
    await_ready(400);
    request(32'h4000_0000);
    await_ready(700);
    request(32'h9000_0000);
    await_ready(10);

    // a short volume that ends on a misplaced frame flag
    request(32'h1280_0040);
    for (int number = 0; number < 5; number++) begin
      queue_profile(number, number == 0 || number == 4);
    end
    await_ready(6000);
    read_status();
    request(32'h3000_0000);
    await_ready(200);

    // a lane reset with the lanes idle
    lane_rst_n[2] = 1'b0;
    repeat (20) @(posedge core_clk);
    lane_rst_n[2] = 1'b1;
    repeat (20) @(posedge core_clk);

`ifdef FOUR_STATE_STITCHED
    $display("four-state: scan_out left out, since in functional mode it shows the last flop of each chain");
`endif
`ifdef FOUR_STATE_SPARE_FLOPS
    if (spare_cycles == 0) begin
      $display("four-state: Q of %0d spare flops known in every cycle from cycle 0 to %0d", SPARE_FLOPS, cycle);
    end else begin
      $display("FOUR STATE FAIL: %0d cycles with an unknown spare flop", spare_cycles);
    end
`endif
    if (unknown_cycles == 0) begin
      $display("four-state: control outputs and SRAM clocks known in every cycle from cycle 2 to %0d", cycle);
    end else begin
      $display("FOUR STATE FAIL: %0d cycles with an unknown control output or SRAM clock", unknown_cycles);
    end
    if (unknown_cycles == 0 && spare_cycles == 0) begin
      $display("FOUR STATE PASS");
    end else if (unknown_cycles != 0) begin
      $error("control output unknown");
    end else begin
      $error("spare flop unknown");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FOUR STATE FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
