// Power activity harness
module rlq_power_harness;

  rlq_tb u_tb ();

  // dump the design over one steady-state window
  // The scope of $dumpvars is ignored in Verilator, so the trace configuration
  // that the power script writes limits the dump to the part under test.
  initial begin
    int cycles;
    longint last;
    string file;
    if (!$value$plusargs("power_cycles=%d", cycles)) cycles = 800;
    if (!$value$plusargs("power_vcd=%s", file)) file = "slice.vcd";
    $timeformat(-12, 0, "", 0);
    wait (u_tb.measure_from >= 0);
    while (u_tb.cycle < u_tb.measure_from) @(posedge u_tb.clk);
    last = u_tb.measure_to;
    $dumpfile(file);
    $dumpvars(0, u_tb.dut);
    $display("POWER window_start_ps %0t cycle %0d", $realtime, u_tb.cycle);
    repeat (cycles) @(posedge u_tb.clk);

    // The window must end inside the bench's measured traffic, whose last cycle is measure_to - 1.
    if (u_tb.cycle > last) begin
      $display("POWER window of %0d cycles ends at cycle %0d, after the measured traffic that ends at cycle %0d",
               cycles, u_tb.cycle, last - 1);
    end else begin
      $display("POWER window_end_ps %0t cycle %0d", $realtime, u_tb.cycle);
    end
    $dumpflush;
  end

endmodule
