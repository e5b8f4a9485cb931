// fakeregfile_128x64 simulation model
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];
  bit          faulty;
  int          fault_bit;
  int          fault_addr;
  int          bridge_bit;
  logic [63:0] written;
  string       path;

  // pick up a planted stuck-at-0 cell
  initial begin
    path = $sformatf("%m");
    faulty = rlq_fault_pkg::selected(path);
    if (!$value$plusargs("fault_bit=%d", fault_bit)) fault_bit = 0;
    if (!$value$plusargs("fault_addr=%d", fault_addr)) fault_addr = 0;
  end

  // masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      written = (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
      mem[waddr_in] <= written;
      bridge_bit = rlq_fault_pkg::bridged_bit(path, waddr_in);
      if (bridge_bit > 0) mem[waddr_in][bridge_bit] <= written[bridge_bit] & written[bridge_bit - 1];
      if (faulty && waddr_in == fault_addr[6:0]) mem[waddr_in][fault_bit] <= 1'b0;
    end
  end

  // a read in the cycle of a write to the same entry gives the old contents
  always_ff @(posedge rclk) begin
    if (ren_in) rdata_out <= mem[raddr_in];
    else rdata_out <= 'x;
  end

endmodule
