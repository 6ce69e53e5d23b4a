`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD = 50.0;     // scan shift clock, 20 MHz
  localparam int  CHAINS = 8;
  localparam int  MARGIN = 256;      // bits checked beyond the longest chain in each phase

  // DUT PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [3:0]  lane_clk = 4'd0;
  logic [3:0]  lane_rst_n = 4'hF;
  logic [31:0] lane_data = '0;
  logic [3:0]  lane_ctrl = '0;
  logic [31:0] req_data = '0;
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [31:0] slice_data;
  logic        slice_valid;
  logic        slice_last;
  logic        slice_ready = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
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

  // SRAM CLOCKS
  // The script writes sram_clocks.svh from the netlist: macro_clock holds every SRAM clock pin that is
  // not tied off, and the memory models, whose controls the shifted pattern reaches, print nothing.
  // Behind memory clock gates (+gated_macros=1) the macros must see no clock edge while scan_en is 1,
  // so that nothing is written during shift. Ungated, they take every core_clk edge.
  `include "sram_clocks.svh"

  int macro_edges [MACRO_CLOCKS];
  bit gated_macros;

  for (genvar pin = 0; pin < MACRO_CLOCKS; pin++) begin : g_macro_clock
    always @(posedge macro_clock[pin] or negedge macro_clock[pin]) begin
      if (scan_en && macro_clock[pin] !== 1'b0) begin
        macro_edges[pin]++;
      end
    end
  end

  // CLOCK
  // Lane clocks stay low: the clock muxes select core_clk while test_mode is high.
  always #(PERIOD / 2) core_clk = !core_clk;

  // CHAINS
  int    length [CHAINS];
  string root [CHAINS];
  int    longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("root%0d=%%s", chain), root[chain])
          || length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no length or root for chain %0d", chain);
        $error("chain %0d not given", chain);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    if (!$value$plusargs("gated_macros=%d", gated_macros)) begin
      $display("SCAN SHIFT FAIL: not told whether the SRAM clocks are gated");
      $error("gated_macros not given");
      $finish;
    end
  end

  // PATTERN
  // Each chain gets its own 32-bit Galois LFSR, stepped once a cycle.
  logic [31:0] lfsr [CHAINS];
  bit          pattern [CHAINS][$];
  logic        observed [CHAINS][$];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return state[0] ? ((state >> 1) ^ 32'h8020_0003) : (state >> 1);
  endfunction

  // FUNCTIONAL INPUTS
  // While toggling, every functional input takes a new random value once a cycle, at a random time
  // between the edges.
  bit toggling = 1'b0;
  int toggle_start;

  always @(posedge core_clk) begin
    if (toggling) begin
      #($urandom_range(1, 48));
      lane_data = $urandom;
      lane_ctrl = 4'($urandom);
      lane_rst_n = 4'($urandom);
      req_data = $urandom;
      req_valid = 1'($urandom);
      slice_ready = 1'($urandom);
    end
  end

  // SHIFT
  // The pattern bit driven in cycle t must be seen at scan_out in cycle t + length, with scan_out
  // sampled just before scan_in changes.
  int cycles;

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5679 * (chain + 1);
    end
    toggle_start = longest + MARGIN;
    cycles = toggle_start + 2 * longest + MARGIN;

    repeat (4) @(posedge core_clk);
    #10;
    core_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      #10;
      toggling = (cycle >= toggle_start);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        pattern[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = lfsr_step(lfsr[chain]);
      end
    end
    toggling = 1'b0;
    check();
    $finish;
  end

  // CHECK
  int failures = 0;
  bit macro_failed = 1'b0;

  // The delay from 1 to longest + 16 whose stream matches best, to tell a wrong length from noise
  function automatic int best_delay(int chain, output int best_errors);
    int best = 0;
    best_errors = cycles + 1;
    for (int delay = 1; delay <= longest + 16 && delay < cycles; delay++) begin
      int errors = 0;
      for (int cycle = delay; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] !== logic'(pattern[chain][cycle - delay])) begin
          errors++;
        end
      end
      if (errors < best_errors) begin
        best = delay;
        best_errors = errors;
      end
    end
    return best;
  endfunction

  task automatic check();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int checked = 0;
      int toggled = 0;
      int wrong = 0;
      int unknown = 0;
      int first_error = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        logic seen;
        int   entered;
        seen = observed[chain][cycle];
        entered = cycle - length[chain];
        checked++;
        if (entered >= toggle_start) begin
          toggled++;
        end
        if ($isunknown(seen)) begin
          unknown++;
        end else if (seen !== logic'(pattern[chain][entered])) begin
          wrong++;
        end
        if (first_error < 0 && seen !== logic'(pattern[chain][entered])) begin
          first_error = cycle;
        end
      end
      if (wrong == 0 && unknown == 0) begin
        $display("scan-shift: chain %0d %s %4d flops: %0d bits checked, %0d shifted wholly under toggling inputs, 0 mismatches, 0 unknown, PASS",
                 chain, root[chain], length[chain], checked, toggled);
      end else begin
        int delay;
        int delay_errors;
        failures++;
        delay = best_delay(chain, delay_errors);
        $display("scan-shift: chain %0d %s %4d flops: %0d bits checked, %0d shifted wholly under toggling inputs, %0d mismatches, %0d unknown, FAIL",
                 chain, root[chain], length[chain], checked, toggled, wrong, unknown);
        $display("scan-shift: chain %0d first bad bit out in cycle %0d (inputs toggle from cycle %0d), best matching delay %0d cycles with %0d errors",
                 chain, first_error, toggle_start, delay, delay_errors);
      end
    end
    begin
      int edges = 0;
      for (int pin = 0; pin < MACRO_CLOCKS; pin++) begin
        edges += macro_edges[pin];
      end
      macro_failed = gated_macros && edges != 0;
      $display("scan-shift: SRAM clocks %s, %0d edges or unknown values in shift on %0d pins%s",
               gated_macros ? "gated" : "ungated", edges, MACRO_CLOCKS, macro_failed ? ", FAIL" : "");
    end
    if (failures == 0 && !macro_failed) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains%s", failures, CHAINS,
               macro_failed ? ", and the gated SRAM clocks ran in shift" : "");
      $error("scan shift failed");
    end
  endtask

  // WATCHDOG
  initial begin
    #1ms;
    $display("SCAN SHIFT FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
