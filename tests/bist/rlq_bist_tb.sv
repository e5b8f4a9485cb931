// Memory BIST on the gate netlists
`timescale 1ns/1ps
module rlq_bist_tb;

  localparam int SLICES = 8;
  localparam int MACROS = 10;
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_BIST_START = 16'h0010;
  localparam bit [15:0] ADDR_BIST_STATUS = 16'h0014;
  localparam bit [15:0] ADDR_BIST_FAIL = 16'h0020;
  localparam bit [31:0] ID_VALUE = 32'h524C5131;
  localparam int BIST_CYCLES = 5124;
  localparam int ACK_TIMEOUT = 200;

  // every port of the top, inputs idle
  `include "ports.svh"

  rlq_top dut (.*);

  // clocks
  // reg_clk starts 3.1 ns late, so that its edges fall at no fixed place in
  // the clk cycle.
  initial begin
    #3.1;
    forever #5.0 reg_clk = ~reg_clk;
  end

  always #0.4715 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("bist: ERROR %s", message);
  endfunction

  // one four-phase register transfer
  task automatic register_access(input bit write, input bit [15:0] address, input bit [31:0] write_data,
                                 output bit [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = write_data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      if (++waited > ACK_TIMEOUT) $fatal(1, "bist: no reg_ack for address %04h after %0d reg_clk cycles", address, waited);
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (++waited > ACK_TIMEOUT) $fatal(1, "bist: reg_ack stays high for address %04h", address);
    end
  endtask

  task automatic register_read(input bit [15:0] address, output bit [31:0] value);
    register_access(1'b0, address, '0, value);
  endtask

  task automatic register_write(input bit [15:0] address, input bit [31:0] value);
    bit [31:0] unused;
    register_access(1'b1, address, value, unused);
  endtask

  // The fault plusargs are read by the macro models as well. The expected
  // fail bit follows the register map's numbering, which is the index of the
  // return buffer macro, or 8 plus that of the descriptor macro.
  int expected_slice = -1;
  int expected_bit = -1;

  task automatic read_expectation();
    string slice_name;
    string macro_name;
    string expect_text;
    int index;
    if (!$value$plusargs("expect=%s", expect_text)) $fatal(1, "bist: no +expect=clean or +expect=fault");
    if (expect_text == "clean") return;
    if (expect_text != "fault") $fatal(1, "bist: +expect=%s is neither clean nor fault", expect_text);
    if (!$value$plusargs("fault_slice=%s", slice_name) || !$value$plusargs("fault_macro=%s", macro_name))
      $fatal(1, "bist: +expect=fault without +fault_slice and +fault_macro");
    if ($sscanf(slice_name, "u_slice_%d", index) != 1 || index < 0 || index >= SLICES)
      $fatal(1, "bist: slice %s is not u_slice_0 to u_slice_7", slice_name);
    expected_slice = index;
    if ($sscanf(macro_name, "u_buffer_ram_%d", index) == 1 && index >= 0 && index < 8) expected_bit = index;
    else if ($sscanf(macro_name, "u_desc_ram_%d", index) == 1 && index >= 0 && index < 2) expected_bit = 8 + index;
    else $fatal(1, "bist: macro %s is not u_buffer_ram_0 to 7 or u_desc_ram_0 to 1", macro_name);
  endtask

  initial begin
    bit [31:0] value;
    bit [31:0] expected;
    longint start_cycle;
    longint end_cycle;
    int polls;

    read_expectation();
    if (expected_slice < 0) $display("bist: clean macros, every fail bit must stay clear");
    else $display("bist: fault planted in u_slice_%0d, fail bit %0d of BIST_FAIL_%0d expected alone",
                  expected_slice, expected_bit, expected_slice);

    // functional mode, idle ports, both resets together
    scan_en = 1'b0;
    test_mode = 1'b0;
    link_req_ready = 1'b1;
    sm0_drn_ready = 1'b1;
    sm1_drn_ready = 1'b1;
    sm2_drn_ready = 1'b1;
    sm3_drn_ready = 1'b1;
    sm4_drn_ready = 1'b1;
    sm5_drn_ready = 1'b1;
    sm6_drn_ready = 1'b1;
    sm7_drn_ready = 1'b1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (40) @(posedge clk);

    // check the register path
    register_read(ADDR_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID %08h, expected %08h", value, ID_VALUE));
    register_read(ADDR_BIST_STATUS, value);
    if (value !== 32'h0) fail($sformatf("BIST_STATUS %08h before BIST, expected 0", value));

    // start every slice and poll until none is busy
    $display("bist: start BIST on all eight slices at cycle %0d", cycle);
    start_cycle = cycle;
    register_write(ADDR_BIST_START, 32'hFF);
    polls = 0;
    do begin
      register_read(ADDR_BIST_STATUS, value);
      polls++;
      if (polls == 1 && value[7:0] !== 8'hFF) fail($sformatf("BIST_STATUS %08h after the start, expected every slice busy", value));
      if (cycle - start_cycle > 3 * BIST_CYCLES) $fatal(1, "bist: still busy after %0d cycles, BIST_STATUS %08h", cycle - start_cycle, value);
    end while (value[7:0] != 8'h00);
    end_cycle = cycle;
    $display("bist: BIST_STATUS %08h after %0d polls, %0d clk cycles from the start request", value, polls, end_cycle - start_cycle);
    if (end_cycle - start_cycle < BIST_CYCLES) fail($sformatf("BIST ended after %0d cycles, under the test's %0d", end_cycle - start_cycle, BIST_CYCLES));

    // check status and every slice's fail bits
    expected = 32'h0000FF00;
    if (expected_slice >= 0) expected[16 + expected_slice] = 1'b1;
    if (value !== expected) fail($sformatf("BIST_STATUS %08h, expected %08h", value, expected));
    for (int s = 0; s < SLICES; s++) begin
      bit [31:0] fail_bits;
      register_read(ADDR_BIST_FAIL + 16'(4 * s), fail_bits);
      expected = '0;
      if (s == expected_slice) expected[expected_bit] = 1'b1;
      $display("bist: BIST_FAIL_%0d = %03h, expected %03h", s, fail_bits, expected);
      if (fail_bits !== expected) fail($sformatf("BIST_FAIL_%0d %08h, expected %08h", s, fail_bits, expected));
    end

    if (errors == 0) $display("BIST PASS: %0d macros tested, BIST_STATUS %08h", SLICES * MACROS, value);
    else $display("BIST FAIL: %0d errors", errors);
    $finish;
  end

  // stop a hung run
  initial begin
    #200000;
    $fatal(1, "bist: time-out at 200 us");
  end

endmodule
