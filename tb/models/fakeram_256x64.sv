// fakeram_256x64 simulation model
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];
  bit          faulty;
  int          fault_bit;
  int          fault_addr;
  int          bridge_bit;
  string       path;

  // pick up a planted stuck-at-0 cell
  initial begin
    path = $sformatf("%m");
    faulty = rlq_fault_pkg::selected(path);
    if (!$value$plusargs("fault_bit=%d", fault_bit)) fault_bit = 0;
    if (!$value$plusargs("fault_addr=%d", fault_addr)) fault_addr = 0;
  end

  // one port: a write replaces the word, a read gives the old contents
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        bridge_bit = rlq_fault_pkg::bridged_bit(path, addr_in);
        if (bridge_bit > 0) mem[addr_in][bridge_bit] <= wd_in[bridge_bit] & wd_in[bridge_bit - 1];
        if (faulty && addr_in == fault_addr[7:0]) mem[addr_in][fault_bit] <= 1'b0;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
