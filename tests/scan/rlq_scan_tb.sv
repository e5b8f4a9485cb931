// Scan shift and capture check
`timescale 1ns/1ps
module rlq_scan_tb;

  localparam real PERIOD = 10.0;
  localparam int WIDTH = `SCAN_WIDTH;
  localparam int MAX_CYCLES = 8192;
  localparam int MAX_FLOPS = 4096;
  localparam int ALONE_SHIFTS = 64;

  // every port of the block, other inputs at fixed random values
  `include "ports.svh"

  `DUT dut (.*);

  // chains under test, one line each: index, length, 1 when scan_out is inverted, clock
  int    length [WIDTH];
  bit    inverted [WIDTH];
  bit    active [WIDTH];
  int    clock_of [WIDTH];
  bit    pattern [WIDTH][MAX_CYCLES];
  int    shifted [WIDTH];
  int    compared [WIDTH];
  int    errors [WIDTH];
  int    longest = 0;
  int    chain_count = 0;
  string clock_names [$];

  // flip-flop pins around the capture edge, by chain and position
  logic data [WIDTH][MAX_FLOPS];
  logic state [WIDTH][MAX_FLOPS];
  logic clock_before [WIDTH][MAX_FLOPS];
  logic clock_edge [WIDTH][MAX_FLOPS];
  bit   tail [WIDTH][MAX_FLOPS];
  logic captured [WIDTH][MAX_FLOPS];

  `include "capture.svh"

  task automatic read_chains();
    string file_name;
    string clock_name;
    int handle;
    int index;
    int chain_length;
    int chain_inverted;
    if (!$value$plusargs("chains=%s", file_name)) $fatal(1, "scan: no +chains file");
    handle = $fopen(file_name, "r");
    if (handle == 0) $fatal(1, "scan: cannot open %s", file_name);
    while ($fscanf(handle, "%d %d %d %s", index, chain_length, chain_inverted, clock_name) == 4) begin
      if (index < 0 || index >= WIDTH || chain_length < 1 || chain_length > MAX_FLOPS)
        $fatal(1, "scan: bad chain line %0d %0d", index, chain_length);
      active[index] = 1'b1;
      length[index] = chain_length;
      inverted[index] = chain_inverted != 0;
      clock_of[index] = -1;
      foreach (clock_names[k]) if (clock_names[k] == clock_name) clock_of[index] = k;
      if (clock_of[index] < 0) begin
        clock_names.push_back(clock_name);
        clock_of[index] = clock_names.size() - 1;
      end
      if (chain_length > longest) longest = chain_length;
      chain_count++;
    end
    $fclose(handle);
    if (chain_count == 0) $fatal(1, "scan: no chains in %s", file_name);
    foreach (clock_names[k]) begin
`ifdef TOP
      if (clock_names[k] != "clk" && clock_names[k] != "reg_clk") $fatal(1, "scan: no clock port %s", clock_names[k]);
`else
      if (clock_names[k] != "clk") $fatal(1, "scan: no clock port %s", clock_names[k]);
`endif
    end
  endtask

  // One period with the given clocks pulsed, one bit for each entry of clock_names
  task automatic tick(input bit [1:0] clocks);
    #(PERIOD / 2);
    foreach (clock_names[k]) begin
      if (!clocks[k]) continue;
      if (clock_names[k] == "clk") clk = 1'b1;
`ifdef TOP
      if (clock_names[k] == "reg_clk") reg_clk = 1'b1;
`endif
    end
    #(PERIOD / 2);
    clk = 1'b0;
`ifdef TOP
    reg_clk = 1'b0;
`endif
  endtask

  // Compare each chain's scan_out after its own count of shifts. Until the
  // chain is full the output must still be unknown, which pins the length
  // down exactly. A chain whose clock did not run must hold its output.
  task automatic compare();
    logic expected;
    for (int i = 0; i < WIDTH; i++) begin
      if (!active[i]) continue;
      compared[i]++;
      if (shifted[i] < length[i]) begin
        if (!$isunknown(scan_out[i])) begin
          errors[i]++;
          if (errors[i] <= 3) $display("scan: chain %0d: scan_out known (%b) after %0d shifts, before the chain is full", i, scan_out[i], shifted[i]);
        end
      end else begin
        expected = pattern[i][shifted[i] - length[i]] ^ inverted[i];
        if (scan_out[i] !== expected) begin
          errors[i]++;
          if (errors[i] <= 3) $display("scan: chain %0d: scan_out %b after %0d shifts, expected %b", i, scan_out[i], shifted[i], expected);
        end
      end
    end
  endtask

  // Shift the chains of the given clocks, each by one bit of its pattern
  task automatic shift(input bit [1:0] clocks);
    tick(clocks);
    for (int i = 0; i < WIDTH; i++) begin
      if (active[i] && clocks[clock_of[i]]) shifted[i]++;
    end
    compare();
    for (int i = 0; i < WIDTH; i++) begin
      if (active[i]) scan_in[i] = pattern[i][shifted[i]];
    end
  endtask

  // One capture edge of every clock with scan_en low, then shift the result
  // out while a new random state is shifted in. The free inputs get new
  // random values for each capture. A flip-flop whose clock pin
  // rose must hold its D pin from before the edge, one whose pin stayed low
  // its old state, and the chain's polarity from that flip-flop applies on
  // the way out. Unknown values are counted, not compared.
  int  seed;
  int  capture_errors [WIDTH];
  int  capture_compared [WIDTH];
  bit  took [WIDTH][MAX_FLOPS];
  int  took_any = 0;
  int  flop_count = 0;

  task automatic capture_and_unload(input int round);
    bit [1:0] all_clocks;
    logic expected;
    int took_now;
    int held;
    int unknown;
    all_clocks = '1;
    took_now = 0;
    held = 0;
    unknown = 0;
    randomize_inputs(seed);
    scan_en = 1'b0;
    #1;
    sample_before();
    #(PERIOD / 2 - 1);
    clk = 1'b1;
`ifdef TOP
    reg_clk = 1'b1;
`endif
    #(PERIOD / 4);
    sample_edge();
    #(PERIOD / 4);
    clk = 1'b0;
`ifdef TOP
    reg_clk = 1'b0;
`endif
    for (int i = 0; i < WIDTH; i++) begin
      if (!active[i]) continue;
      for (int p = 0; p < length[i]; p++) begin
        if (clock_before[i][p] === 1'b0 && clock_edge[i][p] === 1'b1) captured[i][p] = ~data[i][p];
        else if (clock_before[i][p] === 1'b0 && clock_edge[i][p] === 1'b0) captured[i][p] = state[i][p];
        else captured[i][p] = 1'bx;
        if (captured[i][p] !== 1'b0 && captured[i][p] !== 1'b1) begin
          unknown++;
        end else if (clock_edge[i][p] === 1'b1) begin
          took_now++;
          if (!took[i][p]) took_any++;
          took[i][p] = 1'b1;
        end else begin
          held++;
        end
      end
    end
    $display("scan: capture %0d: %0d flip-flops took D, %0d held with their clock gated, %0d unknown",
             round, took_now, held, unknown);

    #(PERIOD / 4);
    scan_en = 1'b1;
    for (int k = 0; k < longest; k++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (!active[i] || k >= length[i]) continue;
        expected = captured[i][length[i] - 1 - k];
        if ($isunknown(expected)) continue;
        expected = expected ^ tail[i][length[i] - 1 - k];
        capture_compared[i]++;
        if (scan_out[i] !== expected) begin
          capture_errors[i]++;
          if (capture_errors[i] <= 3)
            $display("scan: chain %0d: flip-flop %0d shifts out %b after capture %0d, expected %b",
                     i, length[i] - 1 - k, scan_out[i], round, expected);
        end
      end
      for (int i = 0; i < WIDTH; i++) begin
        if (active[i]) scan_in[i] = $random(seed);
      end
      tick(all_clocks);
    end
  endtask

  initial begin
    int shifts;
    int captures;
    int failed;
    bit [1:0] all_clocks;

    all_clocks = '1;
    failed = 0;
    read_chains();
    shifts = 2 * longest + 32;
    if (shifts + ALONE_SHIFTS * clock_names.size() >= MAX_CYCLES)
      $fatal(1, "scan: chains of %0d flip-flops are too long", longest);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("captures=%d", captures)) captures = 1;
    if (captures < 1) $fatal(1, "scan: %0d captures", captures);
    for (int i = 0; i < WIDTH; i++) begin
      for (int t = 0; t < MAX_CYCLES; t++) pattern[i][t] = $random(seed);
    end
    load_tails();
    $display("scan: %0d chains on %0d clocks, longest %0d flip-flops, %0d shifts", chain_count, clock_names.size(),
             longest, shifts);

    // shift mode, resets inactive
    scan_en = 1'b1;
    rst_n = 1'b1;
    clk = 1'b0;
`ifdef TOP
    reg_clk = 1'b0;
    test_mode = 1'b1;
    reg_rst_n = 1'b1;
`endif
    for (int i = 0; i < WIDTH; i++) scan_in[i] = pattern[i][0];
    #1 compare();

    // Shift every chain at once, comparing after each falling edge, with the
    // next bit driven while the clocks are low.
    for (int t = 1; t <= shifts; t++) begin
      shift(all_clocks);
      if (t % 500 == 0) $display("scan: shift %0d of %0d", t, shifts);
    end

    // Shift on one clock at a time, so that each chain is seen to move on
    // its own clock and to hold on the others.
    if (clock_names.size() > 1) begin
      foreach (clock_names[k]) begin
        $display("scan: %0d shifts on %s alone", ALONE_SHIFTS, clock_names[k]);
        repeat (ALONE_SHIFTS) shift(2'b01 << k);
      end
    end

    // Capture from the shifted pattern, then from each new random state
    if (CAPTURE_TRACED) begin
      for (int round = 1; round <= captures; round++) capture_and_unload(round);
      for (int i = 0; i < WIDTH; i++) flop_count += active[i] ? length[i] : 0;
      $display("scan: %0d of %0d flip-flops took D in at least one of %0d captures", took_any, flop_count, captures);
    end else begin
      $display("scan: capture skipped, since the chains differ from the report");
    end

    for (int i = 0; i < WIDTH; i++) begin
      string polarity;
      string verdict;
      if (!active[i]) continue;
      polarity = "true";
      if (inverted[i]) polarity = "inverted";
      verdict = "pass";
      if (errors[i] != 0 || capture_errors[i] != 0 || (CAPTURE_TRACED && capture_compared[i] == 0)) begin
        verdict = "FAIL";
        failed++;
      end
      $display("scan: chain %0d: %0d flip-flops on %s, scan_out %s, %0d shift compares, %0d errors, %0d capture compares, %0d errors, %s",
               i, length[i], clock_names[clock_of[i]], polarity, compared[i], errors[i], capture_compared[i],
               capture_errors[i], verdict);
    end
    if (CAPTURE_TRACED && took_any == 0) begin
      $display("scan: no flip-flop took its D pin in the capture cycle");
      failed++;
    end
    if (failed == 0) $display("SCAN PASS: %0d chains", chain_count);
    else $display("SCAN FAIL: %0d of %0d chains", failed, chain_count);
    $finish;
  end

endmodule
