// BIST controller mutant miter
module mbist_miter (
  input  logic         rst_n,
  input  logic         run,
  input  logic [511:0] ram_rdata,
  input  logic [127:0] rf_rdata
);

  // drive the clock from the solver's global clock
  (* gclk *) logic step;
  logic clk = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge step) begin
    clk <= ~clk;
  end

  // hold the inputs between rising edges
  always_ff @(posedge step) begin
    if (!$rose(clk)) begin
      assume ($stable(rst_n));
      assume ($stable(run));
      assume ($stable(ram_rdata));
      assume ($stable(rf_rdata));
    end
  end

  // start in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  logic        busy [2];
  logic [9:0]  fail [2];
  logic        active [2];
  logic        ram_enable [2];
  logic        ram_write [2];
  logic [7:0]  ram_addr [2];
  logic [63:0] ram_wdata [2];
  logic        rf_read [2];
  logic [6:0]  rf_raddr [2];
  logic        rf_write [2];
  logic [6:0]  rf_waddr [2];
  logic [63:0] rf_wdata [2];

  rlq_mbist u_original (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .run (run),
    .busy (busy[0]), .fail (fail[0]), .active (active[0]),
    .ram_enable (ram_enable[0]), .ram_write (ram_write[0]), .ram_addr (ram_addr[0]),
    .ram_wdata (ram_wdata[0]), .ram_rdata (ram_rdata),
    .rf_read (rf_read[0]), .rf_raddr (rf_raddr[0]), .rf_write (rf_write[0]),
    .rf_waddr (rf_waddr[0]), .rf_wdata (rf_wdata[0]), .rf_rdata (rf_rdata)
  );

  rlq_mbist_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .run (run),
    .busy (busy[1]), .fail (fail[1]), .active (active[1]),
    .ram_enable (ram_enable[1]), .ram_write (ram_write[1]), .ram_addr (ram_addr[1]),
    .ram_wdata (ram_wdata[1]), .ram_rdata (ram_rdata),
    .rf_read (rf_read[1]), .rf_raddr (rf_raddr[1]), .rf_write (rf_write[1]),
    .rf_waddr (rf_waddr[1]), .rf_wdata (rf_wdata[1]), .rf_rdata (rf_rdata)
  );

  // compare every output once reset has acted, the macro pins while enabled
  always_comb begin
    if (reset_seen) begin
      assert (busy[0] == busy[1]);
      assert (fail[0] == fail[1]);
      assert (active[0] == active[1]);
      assert (ram_enable[0] == ram_enable[1]);
      assert (ram_write[0] == ram_write[1]);
      assert (rf_read[0] == rf_read[1]);
      assert (rf_write[0] == rf_write[1]);
      if (ram_enable[0]) begin
        assert (ram_addr[0] == ram_addr[1]);
      end
      if (ram_enable[0] & ram_write[0]) begin
        assert (ram_wdata[0] == ram_wdata[1]);
      end
      if (rf_read[0]) begin
        assert (rf_raddr[0] == rf_raddr[1]);
      end
      if (rf_write[0]) begin
        assert (rf_waddr[0] == rf_waddr[1]);
        assert (rf_wdata[0] == rf_wdata[1]);
      end
    end
  end

endmodule
